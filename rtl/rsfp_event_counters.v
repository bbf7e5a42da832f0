// Event counters kept beside the unit whose events they count, read back a byte a cycle.
module rsfp_event_counters #(
  parameter COUNT  = 1,
  parameter SECOND = COUNT   // counter that also counts second_event, COUNT for none
) (
  input  wire             clk,
  input  wire             rst,
  input  wire             scan_en,

  // EVENTS
  input  wire [COUNT-1:0] count_event,
  input  wire             second_event,

  // REGISTER ACCESS
  input  wire [COUNT-1:0] select,         // one-hot counter of the access, from the register file's decode
  input  wire             write,          // a write clears the selected counter
  input  wire             capture,
  input  wire             shift,
  output wire [7:0]       read_byte
);

  // EVENT REGISTERS
  reg [COUNT-1:0] event_registered;
  reg             second_registered;

  always @(posedge clk) begin
    if (rst) begin
      event_registered <= {COUNT{1'b0}};
      second_registered <= 1'b0;
    end
    else begin
      event_registered <= count_event;
      second_registered <= second_event;
    end
  end

  // COUNTERS
  // A clearing write wins over an event in the same cycle.
  wire [32*COUNT-1:0] counter_value;
  genvar              counter;

  generate
    for (counter = 0; counter < COUNT; counter = counter + 1) begin : event_counter
      wire [1:0] increment;
      wire       clear = write & select[counter];
      wire       gated_clk;
      reg [31:0] value;

      if (counter == SECOND) begin : two_events
        assign increment = {1'b0, event_registered[counter]} + {1'b0, second_registered};
      end
      else begin : one_event
        assign increment = {1'b0, event_registered[counter]};
      end

      rsfp_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (rst | clear | (|increment)),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always @(posedge gated_clk) begin
        if (rst || clear) begin
          value <= 32'd0;
        end
        else begin
          value <= value + {30'd0, increment};
        end
      end

      assign counter_value[32*counter+31:32*counter] = value;
    end
  endgenerate

  // READ WORD
  // The selected counter is captured whole in one cycle and then shifted out, so the four bytes of a read come from
  // one value while the counter goes on counting. Groups without the selected counter capture zero.
  reg  [31:0] selected_value;
  reg  [31:0] read_word;
  wire        read_clk;
  integer     read_index;

  always @(*) begin
    selected_value = 32'd0;
    for (read_index = 0; read_index < COUNT; read_index = read_index + 1) begin
      if (select[read_index]) begin
        selected_value = selected_value | counter_value[32*read_index+:32];
      end
    end
  end

  rsfp_clock_gate u_read_clock_gate (
    .clk       (clk),
    .enable    (capture | shift),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always @(posedge read_clk) begin
    read_word <= capture ? selected_value : {8'd0, read_word[31:8]};
  end

  assign read_byte = read_word[7:0];

endmodule
