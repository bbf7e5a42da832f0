// Register ring node: forwards frames, takes requests for this node to the core and inserts their responses.
module rsfp_ring_node (
  input  wire        ring_clk,
  input  wire        rst,

  // RING
  input  wire        ring_in_valid,
  input  wire [31:0] ring_in_data,
  output wire        ring_out_valid,
  output wire [31:0] ring_out_data,
  input  wire [3:0]  ring_node_id,

  // CORE HANDSHAKE
  input  wire        cache_ready,
  output wire        ring_request,
  output wire        ring_write,
  output wire [11:0] ring_address,
  output wire [31:0] ring_write_data,
  input  wire        core_acknowledge,
  input  wire [1:0]  core_status,
  input  wire [31:0] core_read_data
);

  localparam RUN_DISCARD = 2'd0;
  localparam RUN_FORWARD = 2'd1;
  localparam RUN_TAKE    = 2'd2;

  localparam STATE_IDLE        = 3'd0;
  localparam STATE_ISSUE       = 3'd1;
  localparam STATE_WAIT        = 3'd2;
  localparam STATE_RESPOND     = 3'd3;
  localparam STATE_SEND_HEADER = 3'd4;
  localparam STATE_SEND_DATA   = 3'd5;

  // CROSSINGS FROM THE CORE
  wire acknowledge_sync;
  wire cache_ready_sync;

  rsfp_sync #(.WIDTH(2)) u_sync (
    .clk (ring_clk),
    .d   ({core_acknowledge, cache_ready}),
    .q   ({acknowledge_sync, cache_ready_sync})
  );

  // INPUT CAPTURE
  // Every ring input is taken into a flop beside its pin before any logic, so a forwarded word leaves two cycles
  // after it is on ring_in.
  reg         input_valid;
  reg  [31:0] input_data;

  always @(posedge ring_clk) begin
    input_valid <= ring_in_valid;
    input_data <= ring_in_data;
  end

  // INPUT RUN TRACKING
  // Runs are tracked in reset too, because the synchronized reset ends two cycles after the pin. A run that starts
  // while the synchronized reset is asserted, to this node or to be forwarded, is discarded whole: no request taken
  // in reset is carried out, and no partial frame leaves the node.
  reg  [3:0]  node_id;
  reg         previous_in_valid;
  reg  [1:0]  run_class;
  reg  [1:0]  run_length;
  reg  [2:0]  state;

  wire        run_start = input_valid & ~previous_in_valid;
  wire        for_this_node = ~input_data[31] & (input_data[27:24] == node_id);
  wire        start_class_take = for_this_node & (state == STATE_IDLE) & ~rst;
  wire [1:0]  start_class = for_this_node ? (start_class_take ? RUN_TAKE : RUN_DISCARD) : (rst ? RUN_DISCARD : RUN_FORWARD);
  wire [1:0]  word_class = run_start ? start_class : run_class;
  wire        forward_valid = input_valid & (word_class == RUN_FORWARD);
  wire        take_word = input_valid & (word_class == RUN_TAKE);
  wire        frame_complete = ~input_valid & previous_in_valid & (run_class == RUN_TAKE) & (run_length == 2'd2);

  always @(posedge ring_clk) begin
    node_id <= ring_node_id;
    previous_in_valid <= input_valid;
  end

  always @(posedge ring_clk) begin
    if (rst && !input_valid) begin
      run_class <= RUN_DISCARD;
    end
    else if (run_start) begin
      run_class <= start_class;
    end
  end

  always @(posedge ring_clk) begin
    if (rst && !input_valid) begin
      run_length <= 2'd0;
    end
    else if (run_start) begin
      run_length <= 2'd1;
    end
    else if (input_valid && run_length != 2'd3) begin
      run_length <= run_length + 2'd1;
    end
  end

  // REQUEST CAPTURE
  // Header fields and data load only while the node is idle, so they stay stable while ring_request is 1.
  // The data word is replaced by the read data when the core answers a read.
  reg         request_write;
  reg  [27:0] request_fields;
  reg  [31:0] request_data;
  reg  [1:0]  response_status;
  reg         request_valid;

  wire        header_load = take_word & run_start;
  wire        data_load = take_word & ~run_start & (run_length == 2'd1);
  wire        answer_reset = (state == STATE_ISSUE || state == STATE_WAIT) & ~cache_ready_sync;
  wire        answer_core = (state == STATE_WAIT) & cache_ready_sync & acknowledge_sync;

  always @(posedge ring_clk) begin
    if (header_load) begin
      request_write <= input_data[30];
      request_fields <= input_data[27:0];
    end
  end

  always @(posedge ring_clk) begin
    if (data_load) begin
      request_data <= input_data;
    end
    else if ((answer_reset || answer_core) && !request_write) begin
      request_data <= answer_core ? core_read_data : 32'd0;
    end
  end

  always @(posedge ring_clk) begin
    if (answer_reset) begin
      response_status <= 2'd1;
    end
    else if (answer_core) begin
      response_status <= core_status;
    end
  end

  // ACCESS STATE
  wire output_busy;
  wire response_start = (state == STATE_RESPOND) & ~output_busy;

  always @(posedge ring_clk) begin
    if (rst) begin
      state <= STATE_IDLE;
    end
    else begin
      case (state)
        STATE_IDLE: begin
          if (frame_complete) begin
            state <= STATE_ISSUE;
          end
        end
        STATE_ISSUE: begin
          if (answer_reset) begin
            state <= STATE_RESPOND;
          end
          else if (!acknowledge_sync) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (answer_reset || answer_core) begin
            state <= STATE_RESPOND;
          end
        end
        STATE_RESPOND: begin
          if (response_start) begin
            state <= STATE_SEND_HEADER;
          end
        end
        STATE_SEND_HEADER: begin
          state <= STATE_SEND_DATA;
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  always @(posedge ring_clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end
    else if (state == STATE_ISSUE && !answer_reset && !acknowledge_sync) begin
      request_valid <= 1'b1;
    end
    else if (answer_reset || answer_core) begin
      request_valid <= 1'b0;
    end
  end

  assign ring_request = request_valid;
  assign ring_write = request_write;
  assign ring_address = request_fields[11:0];
  assign ring_write_data = request_data;

  // FORWARD BUFFER
  // Words that arrive while a response is inserted wait here, one entry per ring cycle with idle cycles kept
  // between runs. A response starts only with the buffer empty and takes three output cycles (header, data, gap),
  // so three entries are enough. Runs of idle cycles are shortened to one to drain the buffer.
  reg  [2:0]  buffer_valid;
  reg  [31:0] buffer_data_0;
  reg  [31:0] buffer_data_1;
  reg  [31:0] buffer_data_2;
  reg  [1:0]  buffer_count;
  reg         tail_idle;
  reg         out_valid;
  reg  [31:0] out_data;

  wire        sending = (state == STATE_SEND_HEADER) | (state == STATE_SEND_DATA);
  wire        buffer_empty = (buffer_count == 2'd0);
  wire        buffered = response_start | sending | ~buffer_empty;
  wire        tail_before = response_start | tail_idle;
  wire        skip_idle = ~forward_valid & tail_before;
  wire        push = buffered & ~skip_idle;
  wire        pop = ~buffer_empty & ~response_start & ~sending;
  wire [1:0]  push_slot = pop ? buffer_count - 2'd1 : buffer_count;

  assign output_busy = out_valid | ~buffer_empty;

  always @(posedge ring_clk) begin
    if (rst) begin
      buffer_count <= 2'd0;
    end
    else if (push && !pop) begin
      buffer_count <= buffer_count + 2'd1;
    end
    else if (pop && !push) begin
      buffer_count <= buffer_count - 2'd1;
    end
  end

  always @(posedge ring_clk) begin
    if (rst) begin
      tail_idle <= 1'b1;
    end
    else if (!buffered || !skip_idle) begin
      tail_idle <= ~forward_valid;
    end
    else begin
      tail_idle <= 1'b1;
    end
  end

  always @(posedge ring_clk) begin
    if (push && push_slot == 2'd0) begin
      buffer_valid[0] <= forward_valid;
      buffer_data_0 <= input_data;
    end
    else if (pop) begin
      buffer_valid[0] <= buffer_valid[1];
      buffer_data_0 <= buffer_data_1;
    end
  end

  always @(posedge ring_clk) begin
    if (push && push_slot == 2'd1) begin
      buffer_valid[1] <= forward_valid;
      buffer_data_1 <= input_data;
    end
    else if (pop) begin
      buffer_valid[1] <= buffer_valid[2];
      buffer_data_1 <= buffer_data_2;
    end
  end

  always @(posedge ring_clk) begin
    if (push && push_slot == 2'd2) begin
      buffer_valid[2] <= forward_valid;
      buffer_data_2 <= input_data;
    end
  end

  // RING OUTPUT
  always @(posedge ring_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end
    else if (response_start || state == STATE_SEND_HEADER) begin
      out_valid <= 1'b1;
    end
    else if (state == STATE_SEND_DATA) begin
      out_valid <= 1'b0;
    end
    else if (!buffer_empty) begin
      out_valid <= buffer_valid[0];
    end
    else begin
      out_valid <= forward_valid;
    end
  end

  always @(posedge ring_clk) begin
    if (response_start) begin
      out_data <= {1'b1, request_write, response_status, request_fields};
    end
    else if (state == STATE_SEND_HEADER) begin
      out_data <= request_data;
    end
    else if (!buffer_empty) begin
      out_data <= buffer_data_0;
    end
    else begin
      out_data <= input_data;
    end
  end

  assign ring_out_valid = out_valid;
  assign ring_out_data = out_data;

endmodule
