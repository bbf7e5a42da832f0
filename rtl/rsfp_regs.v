// Configuration and status registers, SID bindings, static header commands and register access in core_clk.
module rsfp_regs #(
  parameter NUM_SIDS = 8
) (
  input  wire                    clk,
  input  wire                    rst,
  input  wire                    scan_en,

  // RING NODE HANDSHAKE
  input  wire                    ring_request,
  input  wire                    ring_write,
  input  wire [11:0]             ring_address,
  input  wire [31:0]             ring_write_data,
  output wire                    core_acknowledge,
  output wire [1:0]              core_status,
  output wire [31:0]             core_read_data,

  // STRIP PATH
  output wire [NUM_SIDS-1:0]     sid_valid,
  output wire [NUM_SIDS-1:0]     sid_static,
  output wire [NUM_SIDS*6-1:0]   sid_iface,
  output wire                    strip_open,
  input  wire                    strip_idle,

  // RESTORE PATH
  output wire [63:0]             static_iface,
  output wire                    restore_open,
  input  wire                    restore_idle,

  // HEADER CACHE
  input  wire                    cache_ready,
  output wire [23:0]             age_interval,
  output wire                    static_cmd_valid,
  output wire [1:0]              static_cmd_op,
  output wire [5:0]              static_cmd_iface,
  output wire                    static_cmd_way,
  output wire [2:0]              static_cmd_row,
  output wire [7:0]              static_cmd_length,
  input  wire                    static_cmd_done,

  // STATIC ROW COPIES
  output wire [7:0]              static_row_write,        // one-hot word of STATIC_ROW written in this cycle
  output wire [31:0]             static_row_write_data,
  output wire [7:0]              static_row_read_select,  // one-hot word of STATIC_ROW being read
  input  wire [31:0]             static_row_read_data,

  // SID ADDRESS WORDS AND COUNTERS
  output wire                    register_write,          // write of the decoded access in this cycle
  output wire [31:0]             register_write_data,
  output wire                    read_capture,            // read word captured at the end of this cycle
  output wire                    read_shift,              // one byte of the read word taken in this cycle
  output wire [NUM_SIDS*4-1:0]   sid_word_select,         // one-hot SID_ADDR word
  input  wire [7:0]              sid_read_byte,
  output wire [15:0]             counter_select,          // one-hot COUNTER
  input  wire [7:0]              counter_read_byte
);

  localparam STATE_IDLE        = 3'd0;
  localparam STATE_DECODE      = 3'd1;
  localparam STATE_EXECUTE     = 3'd2;
  localparam STATE_STATIC      = 3'd3;
  localparam STATE_ACKNOWLEDGE = 3'd4;
  localparam STATE_REMOTE      = 3'd5;

  localparam [7:0] INFO_NUM_SIDS = NUM_SIDS;

  localparam integer ADDRESS_INFO         = 'h0;
  localparam integer ADDRESS_CONTROL      = 'h1;
  localparam integer ADDRESS_STATUS       = 'h2;
  localparam integer ADDRESS_AGE_INTERVAL = 'h3;
  localparam integer ADDRESS_STATIC_IFACE = 'h8;
  localparam integer ADDRESS_SID          = 'h10;
  localparam integer ADDRESS_STATIC_ROW   = 'hA0;
  localparam integer ADDRESS_STATIC_CMD   = 'hA8;
  localparam integer ADDRESS_COUNTER      = 'hC0;

  // REQUEST CROSSING
  wire request_sync;

  rsfp_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (ring_request),
    .q   (request_sync)
  );

  // ACCESS STATE
  // A request is taken only after it has been seen low since reset, so one raised before a core reset is never
  // carried out half-way. A request that falls during an access is finished without an acknowledge.
  reg  [2:0]  state;
  reg         request_seen_low;
  reg         request_dropped;
  reg         acknowledge;
  reg         access_write;
  reg  [11:0] access_address;
  reg  [31:0] access_data;
  reg  [1:0]  status;
  reg  [31:0] read_data;
  reg         command_valid;
  reg  [1:0]  command_op;
  reg  [5:0]  command_iface;
  reg         command_way;
  reg  [2:0]  command_row;
  reg  [7:0]  command_length;

  wire        accept = (state == STATE_IDLE) & request_sync & request_seen_low & cache_ready;
  wire        write_strobe = (state == STATE_EXECUTE) & access_write;
  wire        request_kept = request_sync & ~request_dropped;
  wire        static_command_issue;
  wire        remote_read;
  reg  [1:0]  remote_count;
  wire        remote_last = (remote_count == 2'd3);
  wire        mapped;
  wire [31:0] read_value;

  always @(posedge clk) begin
    if (rst) begin
      request_seen_low <= 1'b0;
    end
    else if (!request_sync) begin
      request_seen_low <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      request_dropped <= 1'b0;
    end
    else begin
      request_dropped <= (state != STATE_IDLE) & (request_dropped | ~request_sync);
    end
  end

  always @(posedge clk) begin
    if (accept) begin
      access_write <= ring_write;
      access_address <= ring_address;
      access_data <= ring_write_data;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
    end
    else begin
      case (state)
        STATE_IDLE: begin
          if (accept) begin
            state <= STATE_DECODE;
          end
        end
        STATE_DECODE: begin
          state <= STATE_EXECUTE;
        end
        STATE_EXECUTE: begin
          if (static_command_issue) begin
            state <= STATE_STATIC;
          end
          else if (remote_read) begin
            state <= STATE_REMOTE;
          end
          else if (request_kept) begin
            state <= STATE_ACKNOWLEDGE;
          end
          else begin
            state <= STATE_IDLE;
          end
        end
        STATE_STATIC: begin
          if (static_cmd_done && request_kept) begin
            state <= STATE_ACKNOWLEDGE;
          end
          else if (static_cmd_done) begin
            state <= STATE_IDLE;
          end
        end
        STATE_REMOTE: begin
          if (remote_last && request_kept) begin
            state <= STATE_ACKNOWLEDGE;
          end
          else if (remote_last) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          if (!request_sync) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
    end
    else if (state == STATE_EXECUTE && !static_command_issue && !remote_read) begin
      acknowledge <= request_kept;
    end
    else if (state == STATE_STATIC && static_cmd_done) begin
      acknowledge <= request_kept;
    end
    else if (state == STATE_REMOTE && remote_last) begin
      acknowledge <= request_kept;
    end
    else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (state == STATE_EXECUTE) begin
      status <= mapped ? 2'd0 : 2'd2;
    end
  end

  always @(posedge clk) begin
    if (state == STATE_EXECUTE) begin
      read_data <= read_value;
    end
    else if (state == STATE_REMOTE) begin
      read_data <= {sid_read_byte | counter_read_byte, read_data[31:8]};
    end
  end

  assign core_acknowledge = acknowledge;
  assign core_status = status;
  assign core_read_data = read_data;

  // ADDRESS DECODE
  reg                    select_info;
  reg                    select_control;
  reg                    select_status;
  reg                    select_age_interval;
  reg  [1:0]             select_static_iface;
  reg  [NUM_SIDS*4-1:0]  select_sid_address;
  reg  [NUM_SIDS-1:0]    select_sid_control;
  reg  [7:0]             select_static_row;
  reg                    select_static_cmd;
  reg  [15:0]            select_counter;
  integer                decode_index;

  wire [31:0]            address_value = {20'd0, access_address};

  always @(posedge clk) begin
    if (state == STATE_DECODE) begin
      select_info <= (address_value == ADDRESS_INFO);
      select_control <= (address_value == ADDRESS_CONTROL);
      select_status <= (address_value == ADDRESS_STATUS);
      select_age_interval <= (address_value == ADDRESS_AGE_INTERVAL);
      select_static_cmd <= (address_value == ADDRESS_STATIC_CMD);
      for (decode_index = 0; decode_index < 2; decode_index = decode_index + 1)
        select_static_iface[decode_index] <= (address_value == ADDRESS_STATIC_IFACE + decode_index);
      for (decode_index = 0; decode_index < NUM_SIDS * 4; decode_index = decode_index + 1)
        select_sid_address[decode_index] <= (address_value == ADDRESS_SID + 8 * (decode_index / 4) + (decode_index % 4));
      for (decode_index = 0; decode_index < NUM_SIDS; decode_index = decode_index + 1)
        select_sid_control[decode_index] <= (address_value == ADDRESS_SID + 8 * decode_index + 4);
      for (decode_index = 0; decode_index < 8; decode_index = decode_index + 1)
        select_static_row[decode_index] <= (address_value == ADDRESS_STATIC_ROW + decode_index);
      for (decode_index = 0; decode_index < 16; decode_index = decode_index + 1)
        select_counter[decode_index] <= (address_value == ADDRESS_COUNTER + decode_index);
    end
  end

  assign mapped = select_info | select_control | select_status | select_age_interval | (|select_static_iface) |
                  (|select_sid_address) | (|select_sid_control) | (|select_static_row) | select_static_cmd |
                  (|select_counter);

  // A ROW above row 5, or an END whose length is not a multiple of 8 from 40 to 192, is acknowledged at once and
  // never reaches the cache.
  wire [1:0]  command_field_op = access_data[31:30];
  wire [2:0]  command_field_row = access_data[18:16];
  wire [7:0]  command_field_length = access_data[7:0];
  wire        command_row_bad = (command_field_op == 2'd1) & (command_field_row > 3'd5);
  wire        command_length_bad = (command_field_op == 2'd2) & ((command_field_length[2:0] != 3'd0) |
                                   (command_field_length < 8'd40) | (command_field_length > 8'd192));

  assign static_command_issue = select_static_cmd & access_write & ~command_row_bad & ~command_length_bad;

  // CONTROL AND AGING
  reg  [1:0]  control;
  reg  [23:0] age_interval_value;

  always @(posedge clk) begin
    if (rst) begin
      control <= 2'd0;
    end
    else if (write_strobe && select_control) begin
      control <= access_data[1:0];
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      age_interval_value <= 24'd0;
    end
    else if (write_strobe && select_age_interval) begin
      age_interval_value <= access_data[23:0];
    end
  end

  assign strip_open = control[0];
  assign restore_open = control[1];
  assign age_interval = age_interval_value;

  // STATIC INTERFACE BITS
  genvar word;

  generate
    for (word = 0; word < 2; word = word + 1) begin : static_iface_word
      wire       gated_clk;
      reg [31:0] value;

      rsfp_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (rst | (write_strobe & select_static_iface[word])),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always @(posedge gated_clk) begin
        value <= rst ? 32'd0 : access_data;
      end

      assign static_iface[32*word+31:32*word] = value;
    end
  endgenerate

  // REMOTE REGISTERS
  // SID address words and counters are kept beside the logic that uses them. A read of one captures the word there
  // at the end of the execute cycle, as a local read would, and brings it back a byte a cycle before the acknowledge.
  assign remote_read = ~access_write & ((|select_sid_address) | (|select_counter));

  always @(posedge clk) begin
    if (state == STATE_REMOTE) begin
      remote_count <= remote_count + 2'd1;
    end
    else begin
      remote_count <= 2'd0;
    end
  end

  assign register_write = write_strobe;
  assign register_write_data = access_data;
  assign read_capture = (state == STATE_EXECUTE) & remote_read;
  assign read_shift = (state == STATE_REMOTE);
  assign sid_word_select = select_sid_address;
  assign counter_select = select_counter;

  // SID BINDINGS
  genvar sid;
  wire [NUM_SIDS*32-1:0]  sid_control_read;

  generate
    for (sid = 0; sid < NUM_SIDS; sid = sid + 1) begin : sid_entry
      reg       valid;
      reg       static_bit;
      reg [5:0] iface;

      always @(posedge clk) begin
        if (rst) begin
          valid <= 1'b0;
          static_bit <= 1'b0;
          iface <= 6'd0;
        end
        else if (write_strobe && select_sid_control[sid]) begin
          valid <= access_data[0];
          static_bit <= access_data[1];
          iface <= access_data[13:8];
        end
      end

      assign sid_valid[sid] = valid;
      assign sid_static[sid] = static_bit;
      assign sid_iface[6*sid+5:6*sid] = iface;
      assign sid_control_read[32*sid+31:32*sid] = {18'd0, iface, 6'd0, static_bit, valid};
    end
  endgenerate

  // STATIC ROW
  // The row register is kept as one copy at each pin channel of the data banks. Only the 32-bit word and its write
  // enable cross the band, and the read of a word comes back 32 bits wide from the copy at banks 2 and 3.
  assign static_row_write = {8{write_strobe}} & select_static_row;
  assign static_row_write_data = access_data;
  assign static_row_read_select = select_static_row;

  // STATIC COMMAND
  // The command stays valid until the cache reports it done, and the ring access is acknowledged after that.
  always @(posedge clk) begin
    if (rst) begin
      command_valid <= 1'b0;
    end
    else if (state == STATE_EXECUTE && static_command_issue) begin
      command_valid <= 1'b1;
    end
    else if (static_cmd_done) begin
      command_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (state == STATE_EXECUTE && static_command_issue) begin
      command_op <= command_field_op;
      command_iface <= access_data[29:24];
      command_way <= access_data[20];
      command_row <= command_field_row;
      command_length <= command_field_length;
    end
  end

  assign static_cmd_valid = command_valid;
  assign static_cmd_op = command_op;
  assign static_cmd_iface = command_iface;
  assign static_cmd_way = command_way;
  assign static_cmd_row = command_row;
  assign static_cmd_length = command_length;

  // READ MULTIPLEXER
  // Every select is one-hot and registered, so the read is a plain AND-OR tree.
  reg [31:0] read_or;
  integer    read_index;

  always @(*) begin
    read_or = 32'd0;
    if (select_info) begin
      read_or = read_or | {24'd0, INFO_NUM_SIDS};
    end
    if (select_control) begin
      read_or = read_or | {30'd0, control};
    end
    if (select_status) begin
      read_or = read_or | {30'd0, restore_idle, strip_idle};
    end
    if (select_age_interval) begin
      read_or = read_or | {8'd0, age_interval_value};
    end
    for (read_index = 0; read_index < 2; read_index = read_index + 1) begin
      if (select_static_iface[read_index]) begin
        read_or = read_or | static_iface[32*read_index+:32];
      end
    end
    for (read_index = 0; read_index < NUM_SIDS; read_index = read_index + 1) begin
      if (select_sid_control[read_index]) begin
        read_or = read_or | sid_control_read[32*read_index+:32];
      end
    end
    read_or = read_or | static_row_read_data;
  end

  assign read_value = read_or;

endmodule
