// Reset synchronizer with synchronized assertion and release, active-high output.
module rsfp_reset_sync (
  input  wire clk,
  input  wire rst_n_async,
  output wire rst
);

  reg reset_meta;
  reg reset_out;

  always @(posedge clk) begin
    reset_meta <= ~rst_n_async;
    reset_out <= reset_meta;
  end

  assign rst = reset_out;

endmodule
