// Strip aligner with the net_rx input, header bus, byte rotator, transit stage, svc_tx output and learn request.
module rsfp_strip_aligner (
  input  wire          clk,
  input  wire          rst,
  input  wire          rst_early,         // one cycle ahead of rst
  input  wire          scan_en,
  input  wire          input_state_rst,
  input  wire          cache_ready,
  input  wire          strip_open,
  output reg           strip_idle,

  // NETWORK RECEIVE
  input  wire          net_rx_tvalid,
  output wire          net_rx_tready,
  input  wire [255:0]  net_rx_tdata,
  input  wire [31:0]   net_rx_tkeep,
  input  wire          net_rx_tlast,

  // SERVICE TRANSMIT
  output wire          svc_tx_tvalid,
  input  wire          svc_tx_tready,
  output wire [255:0]  svc_tx_tdata,
  output wire [31:0]   svc_tx_tkeep,
  output wire          svc_tx_tlast,
  output wire [5:0]    svc_tx_tuser,

  // BEATS TO THE PARSER
  output wire          advance,
  output wire          beat_valid,
  output wire [2:0]    beat_index,
  output wire          beat_last,
  output wire [255:0]  beat_data,
  output wire [31:0]   beat_keep,
  output wire [1:0]    beat_slot,
  output wire          beat_waiting,

  // PARSER RESULTS
  input  wire [31:0]   rotate_select,
  input  wire [3:0]    rotate_amount,
  input  wire [2:0]    header_last_beat,
  input  wire [2:0]    first_output_beat,
  input  wire          segment_here,
  input  wire          segment_high,
  input  wire          output_pass,
  input  wire [5:0]    output_iface,
  input  wire          fire,
  input  wire [1:0]    fire_slot,
  input  wire          fire_learn,
  input  wire [5:0]    fire_iface,
  input  wire [7:0]    fire_length,

  // HEADER BUS TO THE BANKS
  output wire          header_valid,
  output wire [2:0]    header_beat,
  output wire [1:0]    header_slot,
  output wire          header_segment,
  output wire          header_segment_high,
  output wire [255:0]  header_data,

  // LEARN REQUEST
  output reg           learn_valid,
  input  wire          learn_ready,
  output reg  [1:0]    learn_slot,
  output wire [5:0]    learn_iface,
  output wire [31:0]   learn_hash,
  output wire [7:0]    learn_length,

  // COUNTER EVENTS
  output reg           rx_packet_event,
  output reg           tx_packet_event,
  output reg           discard_event
);

  genvar i;
  genvar a;
  genvar s;

  // INPUT ACCEPT
  // net_rx_tready is one flop that predicts the skid's room, so closing at a boundary needs no gate after it.
  reg  input_ready;
  reg  packet_open;
  reg  discard;

  wire         skid_in_ready;
  wire         input_valid;
  wire [288:0] input_word;
  wire         consume_ready;

  wire port_accept = net_rx_tvalid & input_ready;
  wire skid_in_valid = port_accept & ~discard;
  wire packet_open_next = port_accept ? ~net_rx_tlast : packet_open;
  wire discard_next = discard & ~(port_accept & net_rx_tlast);
  wire skid_room_next = consume_ready | ~input_valid | (skid_in_ready & ~skid_in_valid);
  wire input_ready_next = cache_ready & (packet_open_next | strip_open) & skid_room_next;

  // Only a reset of both domains clears the packet-open bit, so the tail of a packet cut off by a core reset is taken
  // once the cache is clear, whether or not the input is open in CONTROL, and discarded.
  always @(posedge clk) begin
    if (input_state_rst) begin
      packet_open <= 1'b0;
    end else begin
      packet_open <= packet_open_next;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      input_ready <= 1'b0;
      discard <= packet_open_next & ~input_state_rst;
    end else begin
      input_ready <= input_ready_next & ~rst_early;
      discard <= discard_next;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      rx_packet_event <= 1'b0;
      discard_event <= 1'b0;
    end else begin
      rx_packet_event <= port_accept & net_rx_tlast & ~discard;
      discard_event <= port_accept & net_rx_tlast & discard;
    end
  end

  assign net_rx_tready = input_ready;

  rsfp_axis_skid #(
    .WIDTH (289)
  ) u_input_skid (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (skid_in_valid),
    .in_ready  (skid_in_ready),
    .in_data   ({net_rx_tlast, net_rx_tkeep, net_rx_tdata}),
    .out_valid (input_valid),
    .out_ready (consume_ready),
    .out_data  (input_word)
  );

  wire [255:0] input_data = input_word[255:0];
  wire [31:0]  input_keep = input_word[287:256];
  wire         input_last = input_word[288];

  // BEAT TRACKING AND HEADER SLOT ALLOCATION
  // Packets take the three header slots in turn. A first beat waits in the input register until its slot is free,
  // and the input skid keeps taking beats meanwhile.
  reg  [2:0] beat_count;
  reg  [1:0] capture_slot;
  reg  [1:0] packet_slot;               // slot of the packet after its first beat
  reg  [2:0] slot_busy;

  wire packet_start = (beat_count == 3'd0);
  wire hold = input_valid & packet_start & slot_busy[capture_slot];
  wire consume = input_valid & advance & ~hold;

  assign consume_ready = advance & ~hold;

  always @(posedge clk) begin
    if (rst) begin
      beat_count <= 3'd0;
      capture_slot <= 2'd0;
    end else if (consume) begin
      if (input_last) begin
        beat_count <= 3'd0;
      end else if (beat_count != 3'd7) begin
        beat_count <= beat_count + 3'd1;
      end
      if (packet_start) begin
        capture_slot <= (capture_slot == 2'd2) ? 2'd0 : capture_slot + 2'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (consume && packet_start) begin
      packet_slot <= capture_slot;
    end
  end

  wire [1:0] current_slot = packet_start ? capture_slot : packet_slot;

  assign beat_valid = consume;
  assign beat_index = beat_count;
  assign beat_last = input_last;
  assign beat_data = input_data;
  assign beat_keep = input_keep;
  assign beat_slot = current_slot;
  assign beat_waiting = input_valid & ~hold;

  // PREVIOUS BEAT
  wire         previous_clk;
  reg  [255:64] previous_data;           // bytes 0 to 7 never reach the output
  reg  [31:8]   previous_keep;

  rsfp_clock_gate u_previous_gate (
    .clk       (clk),
    .enable    (consume),
    .scan_en   (scan_en),
    .gated_clk (previous_clk)
  );

  always @(posedge previous_clk) begin
    previous_data <= input_data[255:64];
    previous_keep <= input_keep[31:8];
  end

  // OUTPUT BEAT SELECTION
  reg        flush_pending;
  reg  [1:0] output_count;

  wire keep_at_offset = (rotate_amount[0] & input_keep[8]) | (rotate_amount[1] & input_keep[16]) |
                        (rotate_amount[2] & input_keep[24]) | (rotate_amount[3] & input_keep[0]);
  wire inner_beat = (beat_count >= 3'd2);
  wire produce = consume & inner_beat & (beat_count >= first_output_beat);

  // The last beat still holds inner bytes past the rotate offset, so it goes out alone in the next cycle.
  wire flush_next = consume & inner_beat & input_last & ~rotate_amount[3] & keep_at_offset &
                    (beat_count >= header_last_beat);
  wire flush = advance & flush_pending;
  wire rotate_load = produce | flush;

  always @(posedge clk) begin
    if (rst) begin
      flush_pending <= 1'b0;
    end else if (advance) begin
      flush_pending <= flush_next;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      output_count <= 2'd0;
    end else if (consume && packet_start) begin
      output_count <= 2'd0;
    end else if (rotate_load && output_count != 2'd2) begin
      output_count <= output_count + 2'd1;
    end
  end

  // BYTE ROTATOR
  // Output byte i is byte i + amount of the previous and current beat pair, amount 8, 16, 24 or 32.
  wire [255:0] rotated_data;
  wire [31:0]  rotated_keep;
  wire [31:0]  keep_high = flush ? 32'd0 : input_keep;

  generate
    for (i = 0; i < 32; i = i + 1) begin : rotate_byte
      wire [31:0] source_data;
      wire [3:0]  source_keep;
      for (a = 0; a < 4; a = a + 1) begin : amount
        if (i + 8 * (a + 1) < 32) begin : from_previous
          assign source_data[8*a+7:8*a] = previous_data[8*(i+8*(a+1))+7:8*(i+8*(a+1))];
          assign source_keep[a] = previous_keep[i+8*(a+1)];
        end else begin : from_current
          assign source_data[8*a+7:8*a] = input_data[8*(i+8*(a+1)-32)+7:8*(i+8*(a+1)-32)];
          assign source_keep[a] = keep_high[i+8*(a+1)-32];
        end
      end
      wire [3:0] select = rotate_select[4*(i/4)+3:4*(i/4)];
      assign rotated_data[8*i+7:8*i] = ({8{select[0]}} & source_data[7:0]) | ({8{select[1]}} & source_data[15:8]) |
                                       ({8{select[2]}} & source_data[23:16]) | ({8{select[3]}} & source_data[31:24]);
      assign rotated_keep[i] = (rotate_amount[0] & source_keep[0]) | (rotate_amount[1] & source_keep[1]) |
                               (rotate_amount[2] & source_keep[2]) | (rotate_amount[3] & source_keep[3]);
    end
  endgenerate

  // ROTATOR OUTPUT REGISTER
  reg         rotated_valid;
  reg         rotated_last;
  reg         rotated_first;
  reg         rotated_second;
  reg  [1:0]  rotated_slot;
  reg [255:0] rotated_data_q;
  reg [31:0]  rotated_keep_q;
  wire        rotated_clk;

  always @(posedge clk) begin
    if (rst) begin
      rotated_valid <= 1'b0;
    end else if (advance) begin
      rotated_valid <= rotate_load;
    end
  end

  always @(posedge clk) begin
    if (rotate_load) begin
      rotated_last <= flush | (input_last & ~flush_next);
      rotated_first <= (output_count == 2'd0);
      rotated_second <= (output_count == 2'd1);
      rotated_slot <= packet_slot;
    end
  end

  rsfp_clock_gate u_rotated_gate (
    .clk       (clk),
    .enable    (rotate_load),
    .scan_en   (scan_en),
    .gated_clk (rotated_clk)
  );

  always @(posedge rotated_clk) begin
    rotated_data_q <= rotated_data;
    rotated_keep_q <= rotated_keep;
  end

  // TRANSIT REGISTER
  reg         transit_valid;
  reg         transit_last;
  reg [5:0]   transit_user;
  reg [255:0] transit_data;
  reg [31:0]  transit_keep;
  wire        transit_load = advance & rotated_valid;
  wire        transit_clk;

  always @(posedge clk) begin
    if (rst) begin
      transit_valid <= 1'b0;
    end else if (advance) begin
      transit_valid <= rotated_valid & output_pass;
    end
  end

  always @(posedge clk) begin
    if (transit_load) begin
      transit_last <= rotated_last;
      transit_user <= output_iface;
    end
  end

  rsfp_clock_gate u_transit_gate (
    .clk       (clk),
    .enable    (transit_load),
    .scan_en   (scan_en),
    .gated_clk (transit_clk)
  );

  always @(posedge transit_clk) begin
    transit_data <= rotated_data_q;
    transit_keep <= rotated_keep_q;
  end

  // SERVICE TRANSMIT OUTPUT
  wire [294:0] output_word;

  rsfp_axis_skid #(
    .WIDTH    (295),
    .LAST_BIT (288)
  ) u_output_skid (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (transit_valid),
    .in_ready  (advance),
    .in_data   ({transit_user, transit_last, transit_keep, transit_data}),
    .out_valid (svc_tx_tvalid),
    .out_ready (svc_tx_tready),
    .out_data  (output_word)
  );

  assign svc_tx_tdata = output_word[255:0];
  assign svc_tx_tkeep = output_word[287:256];
  assign svc_tx_tlast = output_word[288];
  assign svc_tx_tuser = output_word[294:289];

  always @(posedge clk) begin
    if (rst) begin
      tx_packet_event <= 1'b0;
    end else begin
      tx_packet_event <= svc_tx_tvalid & svc_tx_tready & svc_tx_tlast;
    end
  end

  // FLOW HASH OF INNER BEATS 0 AND 1
  reg  [255:0] hash_first_data;
  reg  [31:0]  hash_first_keep;
  wire         hash_first_clk;
  wire         hash_first_load = rotate_load & (output_count == 2'd0);

  rsfp_clock_gate u_hash_first_gate (
    .clk       (clk),
    .enable    (hash_first_load),
    .scan_en   (scan_en),
    .gated_clk (hash_first_clk)
  );

  always @(posedge hash_first_clk) begin
    hash_first_data <= rotated_data;
    hash_first_keep <= rotated_keep;
  end

  wire [255:0] hash_beat0;
  wire [255:0] hash_beat1;

  generate
    for (i = 0; i < 32; i = i + 1) begin : hash_mask
      assign hash_beat0[8*i+7:8*i] = hash_first_data[8*i+7:8*i] & {8{hash_first_keep[i]}};
      assign hash_beat1[8*i+7:8*i] = rotated_data_q[8*i+7:8*i] & {8{rotated_keep_q[i] & rotated_second}};
    end
  endgenerate

  wire [31:0] hash_value;

  rsfp_flow_hash u_flow_hash (
    .beat0 (hash_beat0),
    .beat1 (hash_beat1),
    .hash  (hash_value)
  );

  wire hash_done = advance & rotated_valid & (rotated_second | (rotated_first & rotated_last));

  // HEADER BUS
  // The input register drives the header bus east past the banks, and bank b takes beat b into the packet's slot. A
  // beat is taken in every cycle it waits in the register, which writes the same bytes again, so the banks need no
  // advance. Beats from the first output beat on hold no header bytes and are not taken, so the slot of a waiting
  // request never changes.
  assign header_valid = beat_waiting & (~inner_beat | (beat_count < first_output_beat));
  assign header_beat = beat_count;
  assign header_slot = current_slot;
  assign header_segment = segment_here;
  assign header_segment_high = segment_high;
  assign header_data = input_data;

  // HEADER SLOTS
  // Each slot holds one packet from its first beat until its learn is taken or it is not learned.
  reg  [2:0]    slot_learn;
  reg  [2:0]    slot_hashed;
  reg  [17:0]   slot_iface;
  reg  [23:0]   slot_length;
  reg  [95:0]   slot_hash;
  wire [2:0]    slot_busy_next;
  wire [2:0]    slot_learn_next;
  wire [2:0]    slot_hashed_next;

  generate
    for (s = 0; s < 3; s = s + 1) begin : slot
      wire allocate = consume & packet_start & (capture_slot == s);
      wire fired = fire & (fire_slot == s);
      wire hashed = hash_done & (rotated_slot == s) & slot_learn_next[s];
      wire taken = learn_valid & learn_ready & (learn_slot == s);

      // Only a packet to be learned writes its hash, because the slot of a dropped or static packet may
      // already belong to the next packet when its hash completes.
      assign slot_busy_next[s] = allocate | (slot_busy[s] & ~(fired & ~fire_learn) & ~taken);
      assign slot_learn_next[s] = ~allocate & (slot_learn[s] | (fired & fire_learn));
      assign slot_hashed_next[s] = ~allocate & (slot_hashed[s] | hashed);

      always @(posedge clk) begin
        if (rst) begin
          slot_busy[s] <= 1'b0;
          slot_learn[s] <= 1'b0;
          slot_hashed[s] <= 1'b0;
        end else begin
          slot_busy[s] <= slot_busy_next[s];
          slot_learn[s] <= slot_learn_next[s];
          slot_hashed[s] <= slot_hashed_next[s];
        end
      end

      always @(posedge clk) begin
        if (fired) begin
          slot_iface[6*s+5:6*s] <= fire_iface;
          slot_length[8*s+7:8*s] <= fire_length;
        end
      end

      always @(posedge clk) begin
        if (hashed) begin
          slot_hash[32*s+31:32*s] <= hash_value;
        end
      end
    end
  endgenerate

  // LEARN REQUEST
  // Only a hash write makes a slot ready, so slots become ready one at a time and in packet order. A slot can become
  // ready behind a request that waits, so the next request takes the first ready slot after learn_slot in slot
  // order. The pick is learn_slot itself when neither other slot is ready.
  wire [2:0] slot_ready_next = slot_busy_next & slot_learn_next & slot_hashed_next;
  reg  [1:0] slot_first;
  reg  [1:0] slot_second;
  reg  [1:0] slot_third;

  always @(*) begin
    case (learn_slot)
      2'd0: begin
        slot_first = 2'd1;
        slot_second = 2'd2;
        slot_third = 2'd0;
      end
      2'd1: begin
        slot_first = 2'd2;
        slot_second = 2'd0;
        slot_third = 2'd1;
      end
      default: begin
        slot_first = 2'd0;
        slot_second = 2'd1;
        slot_third = 2'd2;
      end
    endcase
  end

  wire [1:0] learn_pick = slot_ready_next[slot_first] ? slot_first :
                          (slot_ready_next[slot_second] ? slot_second : slot_third);

  always @(posedge clk) begin
    if (rst) begin
      learn_valid <= 1'b0;
    end else if (!learn_valid || learn_ready) begin
      learn_valid <= |slot_ready_next;
    end
  end

  always @(posedge clk) begin
    if (!learn_valid || learn_ready) begin
      learn_slot <= learn_pick;
    end
  end

  assign learn_iface = slot_iface[6*learn_slot +: 6];
  assign learn_length = slot_length[8*learn_slot +: 8];
  assign learn_hash = slot_hash[32*learn_slot +: 32];

  // IDLE STATUS
  always @(posedge clk) begin
    if (rst) begin
      strip_idle <= 1'b0;
    end else begin
      strip_idle <= ~strip_open & ~packet_open & ~input_valid & ~flush_pending & ~rotated_valid & ~transit_valid &
                    ~svc_tx_tvalid & (slot_busy == 3'b000) & ~learn_valid;
    end
  end

endmodule
