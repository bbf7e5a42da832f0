// SID address words, kept beside the strip parser's compare and read back a byte a cycle.
module rsfp_sid_table #(
  parameter NUM_SIDS = 8
) (
  input  wire                    clk,
  input  wire                    rst,
  input  wire                    scan_en,

  // REGISTER ACCESS
  input  wire [NUM_SIDS*4-1:0]   select,       // one-hot SID_ADDR word of the access
  input  wire                    write,
  input  wire [31:0]             write_data,
  input  wire                    capture,
  input  wire                    shift,
  output wire [7:0]              read_byte,

  // STRIP PARSER
  output wire [NUM_SIDS*128-1:0] sid_address
);

  // ADDRESS WORDS
  // Word w holds bytes 4w to 4w + 3 with byte 4w in bits 31:24, while sid_address keeps tdata byte order.
  wire [NUM_SIDS*128-1:0] word_read;
  genvar                  word;

  generate
    for (word = 0; word < NUM_SIDS * 4; word = word + 1) begin : address_word
      wire       gated_clk;
      reg [31:0] value;

      rsfp_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (rst | (write & select[word])),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always @(posedge gated_clk) begin
        value <= rst ? 32'd0 : {write_data[7:0], write_data[15:8], write_data[23:16], write_data[31:24]};
      end

      assign sid_address[32*word+31:32*word] = value;
      assign word_read[32*word+31:32*word] = {value[7:0], value[15:8], value[23:16], value[31:24]};
    end
  endgenerate

  // READ WORD
  reg  [31:0] selected_word;
  reg  [31:0] read_word;
  wire        read_clk;
  integer     read_index;

  always @(*) begin
    selected_word = 32'd0;
    for (read_index = 0; read_index < NUM_SIDS * 4; read_index = read_index + 1) begin
      if (select[read_index]) begin
        selected_word = selected_word | word_read[32*read_index+:32];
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
    read_word <= capture ? selected_word : {8'd0, read_word[31:8]};
  end

  assign read_byte = read_word[7:0];

endmodule
