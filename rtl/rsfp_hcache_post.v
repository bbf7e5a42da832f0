// Posted header buffer, loaded in the learn decision cycle and written to the banks in the next cycle.
module rsfp_hcache_post (
  input  wire          clk,
  input  wire          scan_en,
  input  wire          learn_ready,
  input  wire [7:0]    learn_length,
  input  wire [1535:0] learn_header,
  output wire [1535:0] post_data
);

  // BEAT 0
  wire beat_clk_0;
  reg [255:0] beat_0;

  rsfp_clock_gate u_beat_gate_0 (
    .clk       (clk),
    .enable    (learn_ready),
    .scan_en   (scan_en),
    .gated_clk (beat_clk_0)
  );

  always @(posedge beat_clk_0)
    beat_0 <= learn_header[255:0];

  // BEAT 1
  wire beat_clk_1;
  reg [255:0] beat_1;

  rsfp_clock_gate u_beat_gate_1 (
    .clk       (clk),
    .enable    (learn_ready),
    .scan_en   (scan_en),
    .gated_clk (beat_clk_1)
  );

  always @(posedge beat_clk_1)
    beat_1 <= learn_header[511:256];

  // BEAT 2
  wire beat_clk_2;
  reg [255:0] beat_2;

  rsfp_clock_gate u_beat_gate_2 (
    .clk       (clk),
    .enable    (learn_ready & (learn_length > 8'd64)),
    .scan_en   (scan_en),
    .gated_clk (beat_clk_2)
  );

  always @(posedge beat_clk_2)
    beat_2 <= learn_header[767:512];

  // BEAT 3
  wire beat_clk_3;
  reg [255:0] beat_3;

  rsfp_clock_gate u_beat_gate_3 (
    .clk       (clk),
    .enable    (learn_ready & (learn_length > 8'd96)),
    .scan_en   (scan_en),
    .gated_clk (beat_clk_3)
  );

  always @(posedge beat_clk_3)
    beat_3 <= learn_header[1023:768];

  // BEAT 4
  wire beat_clk_4;
  reg [255:0] beat_4;

  rsfp_clock_gate u_beat_gate_4 (
    .clk       (clk),
    .enable    (learn_ready & (learn_length > 8'd128)),
    .scan_en   (scan_en),
    .gated_clk (beat_clk_4)
  );

  always @(posedge beat_clk_4)
    beat_4 <= learn_header[1279:1024];

  // BEAT 5
  wire beat_clk_5;
  reg [255:0] beat_5;

  rsfp_clock_gate u_beat_gate_5 (
    .clk       (clk),
    .enable    (learn_ready & (learn_length > 8'd160)),
    .scan_en   (scan_en),
    .gated_clk (beat_clk_5)
  );

  always @(posedge beat_clk_5)
    beat_5 <= learn_header[1535:1280];

  assign post_data = {beat_5, beat_4, beat_3, beat_2, beat_1, beat_0};

endmodule
