// Recanati-SFP SRv6 service-function proxy, top level.
module recanati_sfp #(
  parameter NUM_SIDS = 8
) (
  // CLOCKS, RESETS AND SCAN
  input  wire         core_clk,
  input  wire         ring_clk,
  input  wire         core_rst_n,
  input  wire         ring_rst_n,
  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out,

  // NETWORK RECEIVE, STRIP INPUT
  input  wire         net_rx_tvalid,
  output wire         net_rx_tready,
  input  wire [255:0] net_rx_tdata,
  input  wire [31:0]  net_rx_tkeep,
  input  wire         net_rx_tlast,

  // NETWORK TRANSMIT, RESTORE OUTPUT
  output wire         net_tx_tvalid,
  input  wire         net_tx_tready,
  output wire [255:0] net_tx_tdata,
  output wire [31:0]  net_tx_tkeep,
  output wire         net_tx_tlast,

  // SERVICE TRANSMIT, STRIP OUTPUT
  output wire         svc_tx_tvalid,
  input  wire         svc_tx_tready,
  output wire [255:0] svc_tx_tdata,
  output wire [31:0]  svc_tx_tkeep,
  output wire         svc_tx_tlast,
  output wire [5:0]   svc_tx_tuser,

  // SERVICE RECEIVE, RESTORE INPUT
  input  wire         svc_rx_tvalid,
  output wire         svc_rx_tready,
  input  wire [255:0] svc_rx_tdata,
  input  wire [31:0]  svc_rx_tkeep,
  input  wire         svc_rx_tlast,
  input  wire [5:0]   svc_rx_tuser,

  // REGISTER RING
  input  wire         ring_in_valid,
  input  wire [31:0]  ring_in_data,
  output wire         ring_out_valid,
  output wire [31:0]  ring_out_data,
  input  wire [3:0]   ring_node_id
);

endmodule
