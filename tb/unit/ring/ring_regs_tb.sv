// Unit testbench of the ring node, the register block, the SID address words and the event counters, with a
// stand-in for the header cache.
`timescale 1ns/1ps

module ring_regs_tb;

  localparam NUM_SIDS = 8;
  localparam [3:0] NODE_ID = 4'h5;

  // CLOCKS AND RESETS
  reg core_clk = 1'b0;
  reg ring_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg ring_rst_n = 1'b0;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #1.37;
    forever #5 ring_clk = ~ring_clk;
  end

  wire core_rst;
  wire ring_rst;

  rsfp_reset_sync u_core_reset_sync (.clk(core_clk), .rst_n_async(core_rst_n), .rst(core_rst));
  rsfp_reset_sync u_ring_reset_sync (.clk(ring_clk), .rst_n_async(ring_rst_n), .rst(ring_rst));

  // DEVICES UNDER TEST
  reg         ring_in_valid = 1'b0;
  reg  [31:0] ring_in_data = 32'd0;
  wire        ring_out_valid;
  wire [31:0] ring_out_data;
  wire        ring_request;
  wire        ring_write;
  wire [11:0] ring_address;
  wire [31:0] ring_write_data;
  wire        core_acknowledge;
  wire [1:0]  core_status;
  wire [31:0] core_read_data;
  reg         cache_ready = 1'b0;

  wire [NUM_SIDS*128-1:0] sid_address;
  wire [NUM_SIDS-1:0]     sid_valid;
  wire [NUM_SIDS-1:0]     sid_static;
  wire [NUM_SIDS*6-1:0]   sid_iface;
  wire                    strip_open;
  wire                    restore_open;
  reg                     strip_idle = 1'b0;
  reg                     restore_idle = 1'b0;
  wire [63:0]             static_iface;
  wire [23:0]             age_interval;
  wire                    static_cmd_valid;
  wire [1:0]              static_cmd_op;
  wire [5:0]              static_cmd_iface;
  wire                    static_cmd_way;
  wire [2:0]              static_cmd_row;
  wire [7:0]              static_cmd_length;
  wire [7:0]              static_row_write;
  wire [31:0]             static_row_write_data;
  wire [7:0]              static_row_read_select;
  reg  [31:0]             static_row_read_data;
  reg  [255:0]            static_row_data;
  reg                     static_cmd_done = 1'b0;
  reg  [16:0]             counter_event = 17'd0;
  wire                    register_write;
  wire [31:0]             register_write_data;
  wire                    read_capture;
  wire                    read_shift;
  wire [NUM_SIDS*4-1:0]   sid_word_select;
  wire [7:0]              sid_read_byte;
  wire [15:0]             counter_select;
  wire [7:0]              counter_read_byte;
  wire [31:0]             counter_group_bytes;

  rsfp_ring_node u_ring_node (
    .ring_clk         (ring_clk),
    .rst              (ring_rst),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .ring_node_id     (NODE_ID),
    .cache_ready      (cache_ready),
    .ring_request     (ring_request),
    .ring_write       (ring_write),
    .ring_address     (ring_address),
    .ring_write_data  (ring_write_data),
    .core_acknowledge (core_acknowledge),
    .core_status      (core_status),
    .core_read_data   (core_read_data)
  );

  rsfp_regs #(.NUM_SIDS(NUM_SIDS)) u_regs (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (1'b0),
    .ring_request      (ring_request),
    .ring_write        (ring_write),
    .ring_address      (ring_address),
    .ring_write_data   (ring_write_data),
    .core_acknowledge  (core_acknowledge),
    .core_status       (core_status),
    .core_read_data    (core_read_data),
    .sid_valid         (sid_valid),
    .sid_static        (sid_static),
    .sid_iface         (sid_iface),
    .strip_open        (strip_open),
    .strip_idle        (strip_idle),
    .static_iface      (static_iface),
    .restore_open      (restore_open),
    .restore_idle      (restore_idle),
    .cache_ready       (cache_ready),
    .age_interval      (age_interval),
    .static_cmd_valid  (static_cmd_valid),
    .static_cmd_op     (static_cmd_op),
    .static_cmd_iface  (static_cmd_iface),
    .static_cmd_way    (static_cmd_way),
    .static_cmd_row    (static_cmd_row),
    .static_cmd_length (static_cmd_length),
    .static_cmd_done   (static_cmd_done),
    .static_row_write       (static_row_write),
    .static_row_write_data  (static_row_write_data),
    .static_row_read_select (static_row_read_select),
    .static_row_read_data   (static_row_read_data),
    .register_write         (register_write),
    .register_write_data    (register_write_data),
    .read_capture           (read_capture),
    .read_shift             (read_shift),
    .sid_word_select        (sid_word_select),
    .sid_read_byte          (sid_read_byte),
    .counter_select         (counter_select),
    .counter_read_byte      (counter_read_byte)
  );

  rsfp_sid_table #(.NUM_SIDS(NUM_SIDS)) u_sid_table (
    .clk (core_clk), .rst (core_rst), .scan_en (1'b0), .select (sid_word_select), .write (register_write),
    .write_data (register_write_data), .capture (read_capture), .shift (read_shift), .read_byte (sid_read_byte),
    .sid_address (sid_address)
  );

  // COUNTER GROUPS
  // Grouped and wired as at the top level.
  rsfp_event_counters #(.COUNT(3)) u_strip_counters (
    .clk (core_clk), .rst (core_rst), .scan_en (1'b0), .count_event ({counter_event[3:2], counter_event[0]}),
    .second_event (1'b0), .select ({counter_select[3:2], counter_select[0]}), .write (register_write),
    .capture (read_capture), .shift (read_shift), .read_byte (counter_group_bytes[7:0])
  );

  rsfp_event_counters #(.COUNT(7)) u_cache_counters (
    .clk (core_clk), .rst (core_rst), .scan_en (1'b0),
    .count_event ({counter_event[13], counter_event[8:4], counter_event[1]}), .second_event (1'b0),
    .select ({counter_select[13], counter_select[8:4], counter_select[1]}), .write (register_write),
    .capture (read_capture), .shift (read_shift), .read_byte (counter_group_bytes[15:8])
  );

  rsfp_event_counters #(.COUNT(5), .SECOND(4)) u_lookup_counters (
    .clk (core_clk), .rst (core_rst), .scan_en (1'b0),
    .count_event ({counter_event[16], counter_event[14], counter_event[12:11], counter_event[9]}),
    .second_event (counter_event[15]), .select ({counter_select[15:14], counter_select[12:11], counter_select[9]}),
    .write (register_write), .capture (read_capture), .shift (read_shift), .read_byte (counter_group_bytes[23:16])
  );

  rsfp_event_counters #(.COUNT(1)) u_output_counters (
    .clk (core_clk), .rst (core_rst), .scan_en (1'b0), .count_event (counter_event[10]), .second_event (1'b0),
    .select (counter_select[10]), .write (register_write), .capture (read_capture), .shift (read_shift),
    .read_byte (counter_group_bytes[31:24])
  );

  assign counter_read_byte = counter_group_bytes[7:0] | counter_group_bytes[15:8] | counter_group_bytes[23:16] |
                             counter_group_bytes[31:24];

  integer errors = 0;

  task automatic fail(input [8*80-1:0] message);
    begin
      errors = errors + 1;
      $display("ERROR %0t: %0s", $time, message);
    end
  endtask

  // STATIC ROW STAND-IN
  // One copy of the row as the data banks keep it, written a word at a time and read through the select.
  integer row_index;

  always @(posedge core_clk) begin
    if (core_rst === 1'b0 && (static_row_write & (static_row_write - 8'd1)) !== 8'd0)
      fail("more than one static row word written");
    if (core_rst) begin
      static_row_data <= 256'd0;
    end
    else begin
      for (row_index = 0; row_index < 8; row_index = row_index + 1)
        if (static_row_write[row_index])
          static_row_data[32*row_index+:32] <= static_row_write_data;
    end
  end

  always @(*) begin
    static_row_read_data = 32'd0;
    for (row_index = 0; row_index < 8; row_index = row_index + 1)
      if (static_row_read_select[row_index])
        static_row_read_data = static_row_read_data | static_row_data[32*row_index+:32];
  end

  // CACHE STAND-IN
  // cache_ready falls with the core reset and rises 128 cycles after its release, like the clear walk.
  integer walk_count = 0;
  integer walk_length = 128;
  integer done_delay = 5;
  integer command_wait = 0;
  integer commands_done = 0;
  reg     done_previous = 1'b0;
  reg [31:0] last_command;
  integer command_starts = 0;
  reg     command_valid_previous = 1'b0;

  always @(posedge core_clk) begin
    command_valid_previous <= static_cmd_valid;
    if (static_cmd_valid === 1'b1 && command_valid_previous !== 1'b1)
      command_starts <= command_starts + 1;
  end

  always @(posedge core_clk) begin
    if (core_rst) begin
      cache_ready <= 1'b0;
      walk_count <= 0;
    end
    else if (!cache_ready) begin
      walk_count <= walk_count + 1;
      if (walk_count >= walk_length - 1)
        cache_ready <= 1'b1;
    end
  end

  always @(posedge core_clk) begin
    done_previous <= static_cmd_done;
    if (done_previous && static_cmd_valid)
      fail("static_cmd_valid still 1 the cycle after done");
    if (core_rst) begin
      static_cmd_done <= 1'b0;
      command_wait <= 0;
    end
    else if (static_cmd_valid && !static_cmd_done && !done_previous) begin
      if (command_wait >= done_delay) begin
        static_cmd_done <= 1'b1;
        command_wait <= 0;
        commands_done <= commands_done + 1;
        last_command <= {static_cmd_op, static_cmd_iface, 3'd0, static_cmd_way, 1'b0, static_cmd_row, 8'd0,
                         static_cmd_length};
      end
      else begin
        command_wait <= command_wait + 1;
      end
    end
    else begin
      static_cmd_done <= 1'b0;
    end
  end

  // RING MONITOR
  // Input words that the node must forward are queued with their edge; output runs are matched against the queue
  // or taken as this node's responses.
  integer ring_edge = 0;
  reg     previous_in_valid = 1'b0;
  reg     input_forward_run = 1'b0;
  reg     previous_out_valid = 1'b0;
  reg     output_mode_response = 1'b0;
  integer output_run_length = 0;
  reg     strict_latency = 1'b1;

  reg [31:0] expected_word [0:4095];
  reg        expected_start [0:4095];
  integer    expected_edge [0:4095];
  integer    expected_count = 0;
  integer    expected_pointer = 0;

  reg [31:0] response_header [0:1023];
  reg [31:0] response_data [0:1023];
  integer    response_count = 0;

  integer buffer_peak = 0;

  always @(posedge ring_clk) begin
    ring_edge = ring_edge + 1;
    if (u_ring_node.buffer_count > buffer_peak)
      buffer_peak = u_ring_node.buffer_count;

    if (ring_in_valid) begin
      if (!previous_in_valid)
        input_forward_run = ring_in_data[31] | (ring_in_data[27:24] != NODE_ID);
      if (input_forward_run && !ring_rst && ring_rst_n) begin
        expected_word[expected_count] = ring_in_data;
        expected_start[expected_count] = !previous_in_valid;
        expected_edge[expected_count] = ring_edge;
        expected_count = expected_count + 1;
      end
    end
    previous_in_valid = ring_in_valid;

    if (ring_out_valid === 1'bx || (ring_out_valid && ^ring_out_data === 1'bx))
      if (!ring_rst)
        fail("unknown value on the ring output");

    if (ring_out_valid === 1'b1) begin
      if (!previous_out_valid) begin
        output_run_length = 0;
        if (expected_pointer < expected_count && expected_start[expected_pointer] &&
            expected_word[expected_pointer] == ring_out_data)
          output_mode_response = 1'b0;
        else if (ring_out_data[31] && ring_out_data[27:24] == NODE_ID)
          output_mode_response = 1'b1;
        else begin
          $display("ERROR %0t: unexpected run on ring output, word %h", $time, ring_out_data);
          errors = errors + 1;
          output_mode_response = 1'b0;
        end
      end
      output_run_length = output_run_length + 1;
      if (output_mode_response) begin
        if (output_run_length == 1)
          response_header[response_count] = ring_out_data;
        else if (output_run_length == 2) begin
          response_data[response_count] = ring_out_data;
          response_count = response_count + 1;
        end
        else
          fail("response longer than two words");
      end
      else begin
        if (expected_pointer >= expected_count || expected_word[expected_pointer] != ring_out_data ||
            expected_start[expected_pointer] != (output_run_length == 1)) begin
          $display("ERROR %0t: forwarded word %h does not match", $time, ring_out_data);
          errors = errors + 1;
        end
        else if (strict_latency && ring_edge != expected_edge[expected_pointer] + 2) begin
          $display("ERROR %0t: forwarded after %0d cycles", $time, ring_edge - expected_edge[expected_pointer]);
          errors = errors + 1;
        end
        expected_pointer = expected_pointer + 1;
      end
    end
    else if (previous_out_valid === 1'b1 && !ring_rst) begin
      if (output_mode_response && output_run_length != 2)
        fail("response shorter than two words");
      if (!output_mode_response && expected_pointer < expected_count && !expected_start[expected_pointer])
        fail("forwarded run cut short");
    end
    previous_out_valid = ring_out_valid;
  end

  // RING MASTER
  task automatic ring_idle(input integer cycles);
    integer i;
    begin
      for (i = 0; i < cycles; i = i + 1) begin
        @(posedge ring_clk);
        #1;
        ring_in_valid = 1'b0;
        ring_in_data = $random;
      end
    end
  endtask

  task automatic ring_word(input [31:0] word);
    begin
      @(posedge ring_clk);
      #1;
      ring_in_valid = 1'b1;
      ring_in_data = word;
    end
  endtask

  task automatic send_frame(input [31:0] header, input [31:0] data);
    begin
      ring_word(header);
      ring_word(data);
      ring_idle(1);
    end
  endtask

  function automatic [31:0] request_header(input write, input [3:0] node, input [11:0] address);
    request_header = {1'b0, write, 2'b00, node, 12'd0, address};
  endfunction

  task automatic wait_response(input integer count_before, input integer limit, output reg got);
    integer i;
    begin
      got = 1'b0;
      for (i = 0; i < limit && !got; i = i + 1) begin
        @(posedge ring_clk);
        if (response_count > count_before)
          got = 1'b1;
      end
    end
  endtask

  task automatic access(input write, input [11:0] address, input [31:0] data, output [1:0] status,
                        output [31:0] read_data);
    integer count_before;
    reg     got;
    reg [31:0] header;
    begin
      count_before = response_count;
      header = request_header(write, NODE_ID, address);
      send_frame(header, data);
      wait_response(count_before, 4000, got);
      if (!got) begin
        $display("ERROR %0t: no response to access of %h", $time, address);
        errors = errors + 1;
        status = 2'bxx;
        read_data = 32'hxxxxxxxx;
      end
      else begin
        status = response_header[count_before][29:28];
        read_data = response_data[count_before];
        if (response_count != count_before + 1)
          fail("more than one response");
        if ((response_header[count_before] & 32'hCFFF_FFFF) != (header | 32'h8000_0000))
          fail("response header does not match the request");
        if (write && read_data != data)
          fail("write response does not carry the written data");
      end
    end
  endtask

  task automatic write_register(input [11:0] address, input [31:0] data, input [1:0] expected_status);
    reg [1:0]  status;
    reg [31:0] read_data;
    begin
      access(1'b1, address, data, status, read_data);
      if (status !== expected_status) begin
        $display("ERROR %0t: write %h status %0d, expected %0d", $time, address, status, expected_status);
        errors = errors + 1;
      end
    end
  endtask

  task automatic check_register(input [11:0] address, input [31:0] expected, input [1:0] expected_status);
    reg [1:0]  status;
    reg [31:0] read_data;
    begin
      access(1'b0, address, 32'd0, status, read_data);
      if (status !== expected_status || read_data !== expected) begin
        $display("ERROR %0t: read %h gave %h status %0d, expected %h status %0d", $time, address, read_data,
                 status, expected, expected_status);
        errors = errors + 1;
      end
    end
  endtask

  task automatic core_cycles(input integer cycles);
    integer i;
    begin
      for (i = 0; i < cycles; i = i + 1)
        @(posedge core_clk);
    end
  endtask

  task automatic wait_cache_ready;
    begin
      while (!cache_ready)
        @(posedge core_clk);
      ring_idle(4);
    end
  endtask

  // EVENT DRIVER
  task automatic pulse_events(input [16:0] bits, input integer count);
    integer i;
    begin
      for (i = 0; i < count; i = i + 1) begin
        @(posedge core_clk);
        #0.1;
        counter_event = bits;
        @(posedge core_clk);
        #0.1;
        counter_event = 17'd0;
      end
    end
  endtask

  // TESTS
  reg [1:0]  status;
  reg [31:0] read_data;
  reg        got;
  integer    i;
  integer    s;
  integer    w;
  integer    count_before;
  integer    offset;
  integer    commands_before;
  reg [31:0] word;

  initial begin
    #0.01;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_idle(6);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_idle(2);

    // status 1 while the cache is cleared
    walk_length = 3000;
    check_register(12'h001, 32'd0, 2'd1);
    write_register(12'h001, 32'd3, 2'd1);
    walk_length = 128;
    wait_cache_ready;
    check_register(12'h001, 32'd0, 2'd0);

    // info, control, status, aging
    check_register(12'h000, NUM_SIDS, 2'd0);
    write_register(12'h000, 32'hFFFF_FFFF, 2'd0);
    check_register(12'h000, NUM_SIDS, 2'd0);
    write_register(12'h001, 32'hFFFF_FFFE, 2'd0);
    check_register(12'h001, 32'd2, 2'd0);
    if (strip_open !== 1'b0 || restore_open !== 1'b1)
      fail("CONTROL outputs");
    strip_idle = 1'b1;
    check_register(12'h002, 32'd1, 2'd0);
    restore_idle = 1'b1;
    strip_idle = 1'b0;
    check_register(12'h002, 32'd2, 2'd0);
    write_register(12'h002, 32'd0, 2'd0);
    write_register(12'h003, 32'hABCD_EF12, 2'd0);
    check_register(12'h003, 32'h00CD_EF12, 2'd0);
    if (age_interval !== 24'hCDEF12)
      fail("age_interval output");

    // static interface bits
    write_register(12'h008, 32'h8000_0001, 2'd0);
    write_register(12'h009, 32'h0001_0002, 2'd0);
    check_register(12'h008, 32'h8000_0001, 2'd0);
    check_register(12'h009, 32'h0001_0002, 2'd0);
    if (static_iface !== 64'h0001_0002_8000_0001)
      fail("static_iface output");

    // SID table
    for (s = 0; s < NUM_SIDS; s = s + 1) begin
      for (w = 0; w < 4; w = w + 1)
        write_register(12'h010 + 8 * s + w, {s[3:0], w[3:0], 24'h102030} + s * 32'h0101_0101, 2'd0);
      write_register(12'h014 + 8 * s, {18'd0, s[5:0] + 6'd40, 6'd0, s[0], 1'b1}, 2'd0);
    end
    for (s = 0; s < NUM_SIDS; s = s + 1) begin
      for (w = 0; w < 4; w = w + 1) begin
        word = {s[3:0], w[3:0], 24'h102030} + s * 32'h0101_0101;
        check_register(12'h010 + 8 * s + w, word, 2'd0);
        if (sid_address[128*s+32*w+:32] !== {word[7:0], word[15:8], word[23:16], word[31:24]})
          fail("sid_address byte order");
      end
      check_register(12'h014 + 8 * s, {18'd0, s[5:0] + 6'd40, 6'd0, s[0], 1'b1}, 2'd0);
      if (sid_valid[s] !== 1'b1 || sid_static[s] !== s[0] || sid_iface[6*s+:6] !== s[5:0] + 6'd40)
        fail("SID control outputs");
      check_register(12'h015 + 8 * s, 32'd0, 2'd2);
      check_register(12'h017 + 8 * s, 32'd0, 2'd2);
    end
    write_register(12'h014, 32'hFFFF_C0FC, 2'd0);
    check_register(12'h014, 32'd0, 2'd0);

    // unmapped addresses
    check_register(12'h004, 32'd0, 2'd2);
    check_register(12'h00A, 32'd0, 2'd2);
    check_register(12'h010 + 8 * NUM_SIDS, 32'd0, 2'd2);
    check_register(12'h0A9, 32'd0, 2'd2);
    check_register(12'h0D0, 32'd0, 2'd2);
    check_register(12'hFFF, 32'd0, 2'd2);
    write_register(12'h0BF, 32'h1234_5678, 2'd2);
    write_register(12'h800, 32'h1234_5678, 2'd2);

    // static row and command
    for (w = 0; w < 8; w = w + 1)
      write_register(12'h0A0 + w, 32'h1111_1111 * (w + 1), 2'd0);
    for (w = 0; w < 8; w = w + 1) begin
      check_register(12'h0A0 + w, 32'h1111_1111 * (w + 1), 2'd0);
      if (static_row_data[32*w+:32] !== 32'h1111_1111 * (w + 1))
        fail("static_row_data bit order");
    end
    check_register(12'h0A8, 32'd0, 2'd0);
    done_delay = 300;
    count_before = commands_done;
    write_register(12'h0A8, {2'd1, 6'd37, 3'd0, 1'b1, 1'b0, 3'd5, 8'd0, 8'd112}, 2'd0);
    if (commands_done != count_before + 1 || last_command !== {2'd1, 6'd37, 3'd0, 1'b1, 1'b0, 3'd5, 8'd0, 8'd112})
      fail("static command not carried out as written");
    done_delay = 2;
    write_register(12'h0A8, {2'd2, 6'd63, 3'd0, 1'b0, 1'b0, 3'd0, 8'd0, 8'd192}, 2'd0);
    if (last_command !== {2'd2, 6'd63, 3'd0, 1'b0, 1'b0, 3'd0, 8'd0, 8'd192})
      fail("END command fields");

    // commands outside the allowed rows and lengths are answered without reaching the cache
    commands_before = command_starts;
    write_register(12'h0A8, {2'd1, 6'd3, 3'd0, 1'b0, 1'b0, 3'd6, 8'd0, 8'd0}, 2'd0);
    write_register(12'h0A8, {2'd1, 6'd3, 3'd0, 1'b0, 1'b0, 3'd7, 8'd0, 8'd0}, 2'd0);
    write_register(12'h0A8, {2'd2, 6'd3, 3'd0, 1'b0, 1'b0, 3'd0, 8'd0, 8'd32}, 2'd0);
    write_register(12'h0A8, {2'd2, 6'd3, 3'd0, 1'b0, 1'b0, 3'd0, 8'd0, 8'd200}, 2'd0);
    write_register(12'h0A8, {2'd2, 6'd3, 3'd0, 1'b0, 1'b0, 3'd0, 8'd0, 8'd44}, 2'd0);
    if (command_starts != commands_before)
      fail("an ignored static command reached the cache");
    write_register(12'h0A8, {2'd2, 6'd3, 3'd0, 1'b0, 1'b0, 3'd0, 8'd0, 8'd40}, 2'd0);
    write_register(12'h0A8, {2'd1, 6'd3, 3'd0, 1'b0, 1'b0, 3'd5, 8'd0, 8'd0}, 2'd0);
    write_register(12'h0A8, {2'd0, 6'd3, 3'd0, 1'b0, 1'b0, 3'd7, 8'd0, 8'd1}, 2'd0);
    write_register(12'h0A8, {2'd3, 6'd3, 3'd0, 1'b0, 1'b0, 3'd7, 8'd0, 8'd1}, 2'd0);
    if (command_starts != commands_before + 4)
      fail("an allowed static command did not reach the cache");

    // counters
    for (i = 0; i < 16; i = i + 1)
      write_register(12'h0C0 + i, 32'hFFFF_FFFF, 2'd0);
    for (i = 0; i < 16; i = i + 1)
      check_register(12'h0C0 + i, 32'd0, 2'd0);
    for (i = 0; i < 16; i = i + 1)
      pulse_events(17'd1 << i, i + 1);
    pulse_events(17'h1_0000, 4);
    pulse_events(17'h1_A000, 2);
    core_cycles(4);
    for (i = 0; i < 16; i = i + 1) begin
      if (i == 13)
        check_register(12'h0C0 + i, i + 1 + 2, 2'd0);
      else if (i == 15)
        check_register(12'h0C0 + i, i + 1 + 4 + 4, 2'd0);
      else
        check_register(12'h0C0 + i, i + 1, 2'd0);
    end
    write_register(12'h0C4, 32'd0, 2'd0);
    check_register(12'h0C4, 32'd0, 2'd0);
    check_register(12'h0C5, 32'd6, 2'd0);

    // counting while a counter is read and cleared
    fork
      pulse_events(17'h0_0100, 2000);
      begin
        ring_idle(20);
        write_register(12'h0C8, 32'd0, 2'd0);
      end
    join
    core_cycles(4);
    access(1'b0, 12'h0C8, 32'd0, status, read_data);
    if (status != 2'd0 || read_data == 0 || read_data > 2000)
      fail("counter 8 after clear under traffic");

    // forwarding: requests and responses of other nodes, odd runs
    ring_idle(3);
    send_frame(request_header(1'b1, 4'h3, 12'h001), 32'hDEAD_0001);
    send_frame(32'h8000_0000 | request_header(1'b0, NODE_ID, 12'h002), 32'hDEAD_0002);
    ring_word(32'h0123_4567);
    ring_idle(2);
    ring_word(request_header(1'b0, 4'hA, 12'h003));
    ring_word(32'h1);
    ring_word(32'h2);
    ring_word(32'h3);
    ring_idle(1);
    count_before = response_count;
    ring_word(request_header(1'b1, NODE_ID, 12'h001));
    ring_idle(1);
    ring_word(request_header(1'b1, NODE_ID, 12'h001));
    ring_word(32'h3);
    ring_word(32'h3);
    ring_idle(40);
    if (response_count != count_before)
      fail("a run of the wrong length to this node was answered");
    check_register(12'h001, 32'd2, 2'd0);

    // a second request while one is outstanding is discarded
    done_delay = 400;
    count_before = response_count;
    send_frame(request_header(1'b1, NODE_ID, 12'h0A8), {2'd3, 6'd1, 24'd0});
    ring_idle(3);
    send_frame(request_header(1'b1, NODE_ID, 12'h001), 32'd1);
    wait_response(count_before, 4000, got);
    ring_idle(20);
    if (!got || response_count != count_before + 1 || response_header[count_before][11:0] != 12'h0A8)
      fail("second outstanding request was not discarded");
    check_register(12'h001, 32'd2, 2'd0);

    // forwarded frames during a response insertion wait in the buffer
    strict_latency = 1'b0;
    done_delay = 50;
    count_before = response_count;
    send_frame(request_header(1'b1, NODE_ID, 12'h0A8), {2'd3, 6'd2, 24'd0});
    for (i = 0; i < 80; i = i + 1)
      send_frame(request_header(1'b0, 4'h1, i[11:0]), i);
    for (i = 0; i < 40; i = i + 1) begin
      ring_word(32'h8000_0000 | request_header(1'b0, 4'h2, i[11:0]));
      ring_word(i);
      ring_word(~i);
      ring_idle(1 + i % 3);
    end
    ring_idle(30);
    if (response_count != count_before + 1)
      fail("response lost in forwarded traffic");
    if (expected_pointer != expected_count)
      fail("forwarded words lost");
    if (buffer_peak != 3)
      fail("forward buffer never filled");
    strict_latency = 1'b1;
    send_frame(request_header(1'b0, 4'h1, 12'h000), 32'd0);
    ring_idle(4);

    // ring reset in each cycle of an access
    done_delay = 3;
    access(1'b0, 12'h003, 32'd0, status, word);
    for (offset = 0; offset < 24; offset = offset + 1) begin
      count_before = response_count;
      send_frame(request_header(1'b1, NODE_ID, 12'h003), 32'h100 + offset);
      ring_idle(offset);
      ring_rst_n = 1'b0;
      ring_idle(4);
      ring_rst_n = 1'b1;
      access(1'b0, 12'h003, 32'd0, status, read_data);
      if (status != 2'd0 || (read_data != word && read_data != 32'h100 + offset))
        fail("register after a ring reset during its write");
      word = read_data;
    end
    expected_pointer = expected_count;

    // ring reset while a static command waits for the cache
    done_delay = 600;
    commands_before = commands_done;
    send_frame(request_header(1'b1, NODE_ID, 12'h0A8), {2'd0, 6'd9, 24'd0});
    ring_idle(10);
    count_before = response_count;
    ring_rst_n = 1'b0;
    ring_idle(4);
    ring_rst_n = 1'b1;
    send_frame(request_header(1'b0, NODE_ID, 12'h001), 32'd0);
    wait_response(count_before, 4000, got);
    if (!got || response_count != count_before + 1 || response_header[count_before][11:0] != 12'h001 ||
        response_data[count_before] != 32'd2 || response_header[count_before][29:28] != 2'd0)
      fail("access after a ring reset during a static command");
    if (commands_done != commands_before + 1)
      fail("static command cut by a ring reset was not finished once");
    done_delay = 3;

    // core reset in each cycle of an access
    for (offset = 0; offset < 40; offset = offset + 1) begin
      count_before = response_count;
      send_frame(request_header(1'b1, NODE_ID, 12'h001), 32'd1);
      core_cycles(offset * 5);
      core_rst_n = 1'b0;
      core_cycles(8);
      core_rst_n = 1'b1;
      wait_response(count_before, 4000, got);
      if (!got || (response_header[count_before][29:28] != 2'd0 && response_header[count_before][29:28] != 2'd1))
        fail("access cut by a core reset");
      wait_cache_ready;
      check_register(12'h001, 32'd0, 2'd0);
      check_register(12'h0C5, 32'd0, 2'd0);
    end

    // core reset while a static command waits
    done_delay = 2000;
    count_before = response_count;
    send_frame(request_header(1'b1, NODE_ID, 12'h0A8), {2'd1, 6'd4, 24'd0});
    core_cycles(300);
    core_rst_n = 1'b0;
    core_cycles(8);
    core_rst_n = 1'b1;
    wait_response(count_before, 4000, got);
    if (!got || response_header[count_before][29:28] != 2'd1)
      fail("static command cut by a core reset is not answered with status 1");
    if (static_cmd_valid !== 1'b0)
      fail("static command still valid after the core reset");
    wait_cache_ready;
    done_delay = 3;
    check_register(12'h0A0, 32'd0, 2'd0);

    // a request still up after a short core reset is not carried out again
    walk_length = 12;
    done_delay = 3000;
    count_before = response_count;
    send_frame(request_header(1'b1, NODE_ID, 12'h0A8), {2'd0, 6'd5, 24'd0});
    core_cycles(200);
    commands_before = command_starts;
    core_rst_n = 1'b0;
    core_cycles(8);
    core_rst_n = 1'b1;
    wait_response(count_before, 4000, got);
    if (!got || response_header[count_before][29:28] != 2'd1)
      fail("access cut by a short core reset is not answered with status 1");
    if (command_starts != commands_before)
      fail("request raised before a core reset was carried out after it");
    walk_length = 128;
    done_delay = 3;
    wait_cache_ready;

    // both resets, then an access in the first cycle after release
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_idle(4);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    check_register(12'h000, 32'd0, 2'd1);
    wait_cache_ready;
    check_register(12'h000, NUM_SIDS, 2'd0);

    ring_idle(10);
    if (expected_pointer != expected_count)
      fail("forwarded words left over");
    if (errors == 0)
      $display("RING UNIT PASS");
    else
      $display("RING UNIT FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("RING UNIT FAIL: watchdog");
    $finish;
  end

endmodule
