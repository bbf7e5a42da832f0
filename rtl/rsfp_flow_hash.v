// Inner-flow hash over the flow fields of the first 48 bytes of a packet.
module rsfp_flow_hash (
  input  wire [255:0] beat0,
  input  wire [255:0] beat1,
  output wire [31:0]  hash
);

  localparam [47:0] FIELDS_IPV6  = 48'h0fff_ffff_ff40;
  localparam [47:0] FIELDS_IPV4  = 48'h0000_00ff_f200;
  localparam [47:0] FIELDS_OTHER = 48'h0000_0000_0fff;

  wire [383:0] bytes = {beat1[127:0], beat0};
  wire [3:0]   version = beat0[7:4];
  wire         is_ipv6 = (version == 4'd6);
  wire         is_ipv4 = (version == 4'd4);
  wire         is_other = ~is_ipv6 & ~is_ipv4;

  // FIELD SELECT
  wire [383:0] fields;

  genvar i;
  generate
    for (i = 0; i < 48; i = i + 1) begin : field_byte
      wire used = (is_ipv6 & FIELDS_IPV6[i]) | (is_ipv4 & FIELDS_IPV4[i]) | (is_other & FIELDS_OTHER[i]);
      assign fields[8*i+7:8*i] = bytes[8*i+7:8*i] & {8{used}};
    end
  endgenerate

  // WORD ROTATE AND FOLD
  wire [32*13-1:0] fold;

  assign fold[31:0] = 32'd0;

  genvar k;
  generate
    for (k = 0; k < 12; k = k + 1) begin : word
      localparam integer AMOUNT = (7 * k) % 32;
      wire [31:0] value = fields[32*k+31:32*k];
      wire [63:0] doubled = {value, value};
      wire [31:0] rotated = doubled[63-AMOUNT:32-AMOUNT];
      assign fold[32*k+63:32*k+32] = fold[32*k+31:32*k] ^ rotated;
    end
  endgenerate

  assign hash = fold[32*12+31:32*12];

endmodule
