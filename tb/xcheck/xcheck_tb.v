// Four-state reset check of the top level from unknown flops and SRAM contents.
`timescale 1ns/1ps

module xcheck_tb;

  // CLOCKS
  reg core_clk = 1'b0;
  reg ring_clk = 1'b0;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #2.3;
    forever #5 ring_clk = ~ring_clk;
  end

  // STIMULUS
  reg          core_rst_n = 1'b0;
  reg          ring_rst_n = 1'b0;
  reg          net_rx_tvalid = 1'b0;
  reg  [255:0] net_rx_tdata = 256'd0;
  reg  [31:0]  net_rx_tkeep = 32'd0;
  reg          net_rx_tlast = 1'b0;
  reg          svc_rx_tvalid = 1'b0;
  reg  [255:0] svc_rx_tdata = 256'd0;
  reg  [31:0]  svc_rx_tkeep = 32'd0;
  reg          svc_rx_tlast = 1'b0;
  reg  [5:0]   svc_rx_tuser = 6'd0;
  reg          net_tx_tready = 1'b1;
  reg          svc_tx_tready = 1'b1;
  reg          ring_in_valid = 1'b0;
  reg  [31:0]  ring_in_data = 32'd0;

  wire         net_rx_tready;
  wire         net_tx_tvalid;
  wire [255:0] net_tx_tdata;
  wire [31:0]  net_tx_tkeep;
  wire         net_tx_tlast;
  wire         svc_tx_tvalid;
  wire [255:0] svc_tx_tdata;
  wire [31:0]  svc_tx_tkeep;
  wire         svc_tx_tlast;
  wire [5:0]   svc_tx_tuser;
  wire         svc_rx_tready;
  wire         ring_out_valid;
  wire [31:0]  ring_out_data;
  wire [15:0]  scan_out;

  recanati_sfp dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .net_rx_tvalid  (net_rx_tvalid),
    .net_rx_tready  (net_rx_tready),
    .net_rx_tdata   (net_rx_tdata),
    .net_rx_tkeep   (net_rx_tkeep),
    .net_rx_tlast   (net_rx_tlast),
    .net_tx_tvalid  (net_tx_tvalid),
    .net_tx_tready  (net_tx_tready),
    .net_tx_tdata   (net_tx_tdata),
    .net_tx_tkeep   (net_tx_tkeep),
    .net_tx_tlast   (net_tx_tlast),
    .svc_tx_tvalid  (svc_tx_tvalid),
    .svc_tx_tready  (svc_tx_tready),
    .svc_tx_tdata   (svc_tx_tdata),
    .svc_tx_tkeep   (svc_tx_tkeep),
    .svc_tx_tlast   (svc_tx_tlast),
    .svc_tx_tuser   (svc_tx_tuser),
    .svc_rx_tvalid  (svc_rx_tvalid),
    .svc_rx_tready  (svc_rx_tready),
    .svc_rx_tdata   (svc_rx_tdata),
    .svc_rx_tkeep   (svc_rx_tkeep),
    .svc_rx_tlast   (svc_rx_tlast),
    .svc_rx_tuser   (svc_rx_tuser),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (4'h2)
  );

  // CONTROL OUTPUT CHECK
  // Checking starts once each reset has been held for its minimum length, and stops while a reset of that
  // domain is being applied again.
  reg     core_checking = 1'b0;
  reg     ring_checking = 1'b0;
  integer core_failures = 0;
  integer ring_failures = 0;
  integer core_checks = 0;
  integer ring_checks = 0;
  integer strip_ready_cycles = 0;
  integer restore_ready_cycles = 0;

  wire [5:0] core_controls = {net_rx_tready, net_tx_tvalid, net_tx_tlast, svc_tx_tvalid, svc_tx_tlast, svc_rx_tready};

  always @(posedge core_clk) begin
    if (core_checking) begin
      core_checks = core_checks + 1;
      if (net_rx_tready === 1'b1)
        strip_ready_cycles = strip_ready_cycles + 1;
      if (svc_rx_tready === 1'b1)
        restore_ready_cycles = restore_ready_cycles + 1;
      if (^core_controls === 1'bx) begin
        core_failures = core_failures + 1;
        if (core_failures <= 10)
          $display("XCHECK ERROR %0t: core control outputs net_rx_tready net_tx_tvalid net_tx_tlast svc_tx_tvalid svc_tx_tlast svc_rx_tready = %b",
                   $time, core_controls);
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_checking) begin
      ring_checks = ring_checks + 1;
      if (^ring_out_valid === 1'bx) begin
        ring_failures = ring_failures + 1;
        if (ring_failures <= 10)
          $display("XCHECK ERROR %0t: ring_out_valid = %b", $time, ring_out_valid);
      end
    end
  end

  // RING WRITE
  task ring_write(input [11:0] address, input [31:0] data);
    integer cycle;
    begin
      @(posedge ring_clk);
      #1;
      ring_in_valid = 1'b1;
      ring_in_data = {1'b0, 1'b1, 2'b00, 4'h2, 12'd0, address};
      @(posedge ring_clk);
      #1;
      ring_in_data = data;
      @(posedge ring_clk);
      #1;
      ring_in_valid = 1'b0;
      for (cycle = 0; cycle < 100; cycle = cycle + 1)
        @(posedge ring_clk);
    end
  endtask

  // ONE PACKET ON EACH INPUT
  task send_packets;
    integer beat;
    begin
      for (beat = 0; beat < 3; beat = beat + 1) begin
        @(posedge core_clk);
        #0.1;
        net_rx_tvalid = 1'b1;
        net_rx_tdata = {8{32'h6000_0000 + beat}};
        net_rx_tkeep = 32'hFFFF_FFFF;
        net_rx_tlast = (beat == 2);
        svc_rx_tvalid = 1'b1;
        svc_rx_tdata = {8{32'h4500_0040 + beat}};
        svc_rx_tkeep = 32'hFFFF_FFFF;
        svc_rx_tlast = (beat == 2);
        svc_rx_tuser = 6'd7;
        @(posedge core_clk);
        while (!(net_rx_tready === 1'b1 || net_rx_tvalid === 1'b0) || !(svc_rx_tready === 1'b1 || svc_rx_tvalid === 1'b0)) begin
          if (net_rx_tready === 1'b1)
            net_rx_tvalid = 1'b0;
          if (svc_rx_tready === 1'b1)
            svc_rx_tvalid = 1'b0;
          @(posedge core_clk);
        end
        #0.1;
        net_rx_tvalid = 1'b0;
        svc_rx_tvalid = 1'b0;
      end
    end
  endtask

  integer cycle;

  initial begin
    // both resets at their minimum lengths from an unknown start
    for (cycle = 0; cycle < 4; cycle = cycle + 1)
      @(posedge ring_clk);
    #1;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_checking = 1'b1;
    ring_checking = 1'b1;

    // clear walk and some idle time
    for (cycle = 0; cycle < 400; cycle = cycle + 1)
      @(posedge core_clk);

    // open both inputs and send a packet into each
    ring_write(12'h001, 32'd3);
    send_packets;
    for (cycle = 0; cycle < 200; cycle = cycle + 1)
      @(posedge core_clk);

    // core reset alone at its minimum length
    @(posedge core_clk);
    #0.1;
    core_checking = 1'b0;
    core_rst_n = 1'b0;
    for (cycle = 0; cycle < 8; cycle = cycle + 1)
      @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    core_checking = 1'b1;
    for (cycle = 0; cycle < 400; cycle = cycle + 1)
      @(posedge core_clk);

    // ring reset alone at its minimum length
    @(posedge ring_clk);
    #1;
    ring_checking = 1'b0;
    ring_rst_n = 1'b0;
    for (cycle = 0; cycle < 4; cycle = cycle + 1)
      @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    ring_checking = 1'b1;
    ring_write(12'h001, 32'd3);
    for (cycle = 0; cycle < 200; cycle = cycle + 1)
      @(posedge core_clk);

    if (core_checks == 0 || ring_checks == 0)
      $display("XCHECK FAIL: no cycle was checked");
    else if (strip_ready_cycles == 0 || restore_ready_cycles == 0)
      $display("XCHECK FAIL: an input never became ready after it was opened over the ring");
    else if (core_failures != 0 || ring_failures != 0)
      $display("XCHECK FAIL: %0d core cycles and %0d ring cycles with an unknown control output", core_failures,
               ring_failures);
    else
      $display("XCHECK PASS: %0d core cycles and %0d ring cycles checked", core_checks, ring_checks);
    $finish;
  end

endmodule
