// Behavioural model of the 256 x 256 single-port SRAM macro, contents unknown at power-up.
module fakeram7_256x256 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [255:0] wd_in,
  output reg  [255:0] rd_out
);

  reg [255:0] memory [0:255];
  integer     word;

  // An unknown enable, write or address corrupts the output and, when a write may take place, every word.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
    else if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
      rd_out <= memory[addr_in];
    end
    else if (ce_in !== 1'b0) begin
      rd_out <= {256{1'bx}};
      if (we_in !== 1'b0) begin
        for (word = 0; word < 256; word = word + 1)
          memory[word] <= {256{1'bx}};
      end
    end
  end

endmodule
