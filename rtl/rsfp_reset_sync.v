// Reset synchronizer with synchronized assertion and release, active-high outputs.
module rsfp_reset_sync (
  input  wire clk,
  input  wire rst_n_async,
  output wire rst,
  output wire rst_delayed   // one cycle after rst, so port ready flops fall before the logic resets
);

  reg reset_meta;
  reg reset_out;
  reg reset_delayed;

  always @(posedge clk) begin
    reset_meta <= ~rst_n_async;
    reset_out <= reset_meta;
    reset_delayed <= reset_out;
  end

  assign rst = reset_out;
  assign rst_delayed = reset_delayed;

endmodule
