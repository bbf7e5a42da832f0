// Header data bank, one 256 x 256 single-port SRAM macro.
module rsfp_data_bank (
  input  wire         clk,
  input  wire         enable,
  input  wire         write,
  input  wire [7:0]   address,
  input  wire [255:0] write_data,
  output wire [255:0] read_data
);

  fakeram7_256x256 u_sram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
