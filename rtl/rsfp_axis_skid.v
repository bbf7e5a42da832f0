// Two-entry stream register slice with registered ready, valid and data.
module rsfp_axis_skid #(
  parameter WIDTH    = 32,
  parameter LAST_BIT = WIDTH - 1   // tlast position, reset so the port is never unknown
) (
  input  wire             clk,
  input  wire             rst,

  input  wire             in_valid,
  output wire             in_ready,
  input  wire [WIDTH-1:0] in_data,

  output wire             out_valid,
  input  wire             out_ready,
  output wire [WIDTH-1:0] out_data
);

  reg             output_valid;
  reg [WIDTH-1:0] output_data;
  reg             skid_valid;
  reg [WIDTH-1:0] skid_data;
  reg             ready;
  reg             output_last;

  // out_ready is allowed to be a raw port, so it only selects the hold of the two entries
  wire output_load = out_ready | ~output_valid;
  wire accept = in_valid & ready;

  // CONTROL
  always @(posedge clk) begin
    if (rst) begin
      output_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (output_load) begin
        output_valid <= skid_valid | accept;
        skid_valid <= 1'b0;
        ready <= 1'b1;
      end else begin
        skid_valid <= skid_valid | accept;
        ready <= ready & ~accept;
      end
    end
  end

  // DATA
  always @(posedge clk) begin
    if (output_load) begin
      if (skid_valid) begin
        output_data <= skid_data;
      end else if (accept) begin
        output_data <= in_data;
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      output_last <= 1'b0;
    end else if (output_load) begin
      if (skid_valid) begin
        output_last <= skid_data[LAST_BIT];
      end else if (accept) begin
        output_last <= in_data[LAST_BIT];
      end
    end
  end

  // The skid entry loads on every accept, so out_ready drives only the output register's hold.
  always @(posedge clk) begin
    if (accept) begin
      skid_data <= in_data;
    end
  end

  assign in_ready = ready;
  assign out_valid = output_valid;
  wire [WIDTH-1:0] last_mask = {{(WIDTH - 1){1'b0}}, 1'b1} << LAST_BIT;

  assign out_data = (output_data & ~last_mask) | (last_mask & {WIDTH{output_last}});

endmodule
