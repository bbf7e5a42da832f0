// Restore input stage, flow key and cache lookup of packets returning from the service.
module rsfp_restore_lookup (
  input  wire         clk,
  input  wire         rst,
  input  wire         rst_early,         // one cycle ahead of rst
  input  wire         scan_en,
  input  wire         input_state_rst,
  input  wire         cache_ready,
  input  wire         restore_open,
  input  wire [63:0]  static_iface,
  input  wire         inserter_idle,
  output reg          restore_idle,

  // SERVICE RECEIVE
  input  wire         svc_rx_tvalid,
  output wire         svc_rx_tready,
  input  wire [255:0] svc_rx_tdata,
  input  wire [31:0]  svc_rx_tkeep,
  input  wire         svc_rx_tlast,
  input  wire [5:0]   svc_rx_tuser,

  // PACKET FIFO
  output wire         fifo_push,
  output wire [255:0] fifo_data,
  output wire         fifo_last,
  output wire [4:0]   fifo_bytes,        // bytes in the beat less one
  input  wire         fifo_ready,

  // TAG LOOKUP
  output wire         lookup_valid,
  output wire [6:0]   lookup_set,
  output wire [30:0]  lookup_key,
  output wire         lookup_pinned,
  input  wire         lookup_grant,
  input  wire         lookup_hit,
  input  wire         lookup_way,
  input  wire [7:0]   lookup_length,
  input  wire         lookup_static,

  // PACKET DESCRIPTOR
  output wire         desc_push,
  output wire         desc_drop,
  output wire [6:0]   desc_set,
  output wire         desc_way,
  output wire [7:0]   desc_length,
  output wire [15:0]  desc_inner_length,

  // EVENTS
  output wire         event_restore_rx,
  output wire         event_restore_miss,
  output wire         event_restore_malformed,
  output wire         event_restore_static,
  output wire         event_input_discard
);

  integer i;

  // INPUT CONTROL
  reg  input_enable;
  reg  packet_open;
  reg  discard;
  wire skid_in_ready;

  // svc_rx_tready is one flop that predicts the skid's room, as on the strip input.
  reg  input_ready;
  wire beat_valid;
  reg  beat_ready;

  wire accept = svc_rx_tvalid & input_ready;
  wire packet_open_next = accept ? ~svc_rx_tlast : packet_open;
  wire skid_room_next = beat_ready | ~beat_valid | (skid_in_ready & ~accept);
  wire input_ready_next = cache_ready & (restore_open | packet_open_next) & skid_room_next;

  always @(posedge clk) begin
    if (rst)
      input_ready <= 1'b0;
    else
      input_ready <= input_ready_next & ~rst_early;
  end

  assign svc_rx_tready = input_ready;

  always @(posedge clk) begin
    if (input_state_rst)
      packet_open <= 1'b0;
    else
      packet_open <= packet_open_next;
  end

  always @(posedge clk) begin
    if (rst)
      input_enable <= 1'b0;
    else
      input_enable <= cache_ready & (restore_open | packet_open_next);
  end

  // INPUT REGISTER
  wire [294:0] beat_bundle;

  rsfp_axis_skid #(
    .WIDTH (295)
  ) u_input_skid (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (accept),
    .in_ready  (skid_in_ready),
    .in_data   ({svc_rx_tuser, svc_rx_tlast, svc_rx_tkeep, svc_rx_tdata}),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  (beat_bundle)
  );

  wire [255:0] beat_data = beat_bundle[255:0];
  wire [31:0]  beat_keep = beat_bundle[287:256];
  wire         beat_last = beat_bundle[288];
  wire [5:0]   beat_user = beat_bundle[294:289];
  reg  [255:0] beat_masked;
  reg  [4:0]   beat_bytes;

  always @* begin
    beat_bytes = 5'd0;
    for (i = 0; i < 32; i = i + 1) begin
      beat_masked[8*i +: 8] = beat_data[8*i +: 8] & {8{beat_keep[i]}};
      if (beat_keep[i])
        beat_bytes = i[4:0];
    end
  end

  // BEAT SEQUENCE
  reg  [1:0] position;                  // 0 first beat, 1 second, 2 later
  reg        single_pending;
  reg        key_valid;
  reg        key_malformed;
  wire       key_advance = key_valid & (key_malformed | lookup_grant);
  wire       key_free = ~key_valid | key_advance;
  wire       first_ok = (position != 2'd0) | ~single_pending | key_free;
  wire       second_ok = (position != 2'd1) | key_free;

  always @* begin
    if (discard)
      beat_ready = 1'b1;
    else
      beat_ready = fifo_ready & first_ok & second_ok;
  end

  wire beat_pop = beat_valid & beat_ready;
  wire packet_pop = beat_pop & ~discard;

  always @(posedge clk) begin
    if (rst)
      discard <= packet_open_next;
    else if (beat_pop & discard & beat_last)
      discard <= 1'b0;
  end

  always @(posedge clk) begin
    if (rst)
      position <= 2'd0;
    else if (packet_pop) begin
      if (beat_last)
        position <= 2'd0;
      else if (position != 2'd2)
        position <= position + 2'd1;
    end
  end

  assign fifo_push = packet_pop;
  assign fifo_data = beat_data;
  assign fifo_last = beat_last;
  assign fifo_bytes = beat_bytes;

  // FIRST BEAT CAPTURE
  wire         first_load = packet_pop & (position == 2'd0);
  wire         first_clk;
  reg  [255:0] first_beat;
  reg  [5:0]   first_user;

  rsfp_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (first_load),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  always @(posedge first_clk)
    first_beat <= beat_masked;

  always @(posedge clk) begin
    if (first_load)
      first_user <= beat_user;
  end

  wire produce_pair = packet_pop & (position == 2'd1);
  wire produce_single = single_pending & key_free;
  wire produce = produce_pair | produce_single;

  always @(posedge clk) begin
    if (rst)
      single_pending <= 1'b0;
    else if (first_load & beat_last)
      single_pending <= 1'b1;
    else if (produce_single)
      single_pending <= 1'b0;
  end

  // FLOW KEY
  wire [31:0]  hash;
  wire [255:0] second_beat = beat_masked & {256{position == 2'd1}};

  rsfp_flow_hash u_flow_hash (
    .beat0 (first_beat),
    .beat1 (second_beat),
    .hash  (hash)
  );

  wire [3:0]  version = first_beat[7:4];
  wire        malformed = (version != 4'd4) & (version != 4'd6);
  wire [15:0] length_v4 = {first_beat[23:16], first_beat[31:24]};
  wire [15:0] length_v6 = {first_beat[39:32], first_beat[47:40]} + 16'd40;
  wire        is_static = static_iface[first_user];

  reg [6:0]  key_set;
  reg [30:0] key_key;
  reg        key_static;
  reg [15:0] key_inner_length;

  always @(posedge clk) begin
    if (rst)
      key_valid <= 1'b0;
    else if (produce)
      key_valid <= 1'b1;
    else if (key_advance)
      key_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (produce) begin
      key_malformed <= malformed;
      key_set <= is_static ? {1'b0, first_user} : hash[6:0];
      key_key <= {(is_static ? 25'd0 : hash[31:7]), first_user};
      key_static <= is_static;
      key_inner_length <= (version == 4'd4) ? length_v4 : length_v6;
    end
  end

  assign lookup_valid = key_valid & ~key_malformed;
  assign lookup_set = key_set;
  assign lookup_key = key_key;
  assign lookup_pinned = key_static;

  // LOOKUP RESULT
  reg        resolve_valid;
  reg        resolve_malformed;
  reg [6:0]  resolve_set;
  reg [15:0] resolve_inner_length;

  always @(posedge clk) begin
    if (rst)
      resolve_valid <= 1'b0;
    else
      resolve_valid <= key_advance;
  end

  always @(posedge clk) begin
    if (key_advance) begin
      resolve_malformed <= key_malformed;
      resolve_set <= key_set;
      resolve_inner_length <= key_inner_length;
    end
  end

  assign desc_push = resolve_valid;
  assign desc_drop = resolve_malformed | ~lookup_hit;
  assign desc_set = resolve_set;
  assign desc_way = lookup_way;
  assign desc_length = lookup_length;
  assign desc_inner_length = resolve_inner_length;

  // EVENTS
  assign event_restore_rx = packet_pop & beat_last;
  assign event_restore_miss = resolve_valid & ~resolve_malformed & ~lookup_hit;
  assign event_restore_malformed = resolve_valid & resolve_malformed;
  assign event_restore_static = resolve_valid & ~resolve_malformed & lookup_hit & lookup_static;
  assign event_input_discard = beat_pop & discard & beat_last;

  // IDLE STATUS
  always @(posedge clk) begin
    if (rst)
      restore_idle <= 1'b0;
    else
      restore_idle <= ~restore_open & ~input_enable & ~packet_open & ~beat_valid & ~single_pending & ~key_valid &
                      ~resolve_valid & inserter_idle;
  end

endmodule
