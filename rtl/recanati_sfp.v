// Recanati-SFP SRv6 service-function proxy, top level.
module recanati_sfp #(
  parameter NUM_SIDS = 4   // nearest 47,000 cells: 59,735 placed at 8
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

  // RESETS
  // input_state_rst is 1 only while the core reset and the ring reset, seen in core_clk, are asserted together.
  // The core logic takes the delayed copy, so both tready flops are already 0 in its first reset cycle.
  wire core_rst;
  wire core_rst_early;
  wire ring_rst;
  wire ring_rst_core;
  wire input_state_rst = core_rst & ring_rst_core;

  rsfp_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst         (core_rst_early),
    .rst_delayed (core_rst)
  );

  rsfp_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .rst         (ring_rst),
    .rst_delayed ()
  );

  rsfp_reset_sync u_ring_reset_core_sync (
    .clk         (core_clk),
    .rst_n_async (ring_rst_n),
    .rst         (ring_rst_core),
    .rst_delayed ()
  );

  // Chains are stitched by the flow.
  assign scan_out = 16'd0;

  // REGISTER RING
  wire                    cache_ready;
  wire                    ring_request;
  wire                    ring_write;
  wire [11:0]             ring_address;
  wire [31:0]             ring_write_data;
  wire                    core_acknowledge;
  wire [1:0]              core_status;
  wire [31:0]             core_read_data;

  rsfp_ring_node u_ring_node (
    .ring_clk         (ring_clk),
    .rst              (ring_rst),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .ring_node_id     (ring_node_id),
    .cache_ready      (cache_ready),
    .ring_request     (ring_request),
    .ring_write       (ring_write),
    .ring_address     (ring_address),
    .ring_write_data  (ring_write_data),
    .core_acknowledge (core_acknowledge),
    .core_status      (core_status),
    .core_read_data   (core_read_data)
  );

  // REGISTERS
  wire [NUM_SIDS*128-1:0] sid_address;
  wire [NUM_SIDS-1:0]     sid_valid;
  wire [NUM_SIDS-1:0]     sid_static;
  wire [NUM_SIDS*6-1:0]   sid_iface;
  wire                    strip_open;
  wire                    strip_idle;
  wire [63:0]             static_iface;
  wire                    restore_open;
  wire                    restore_idle;
  wire [23:0]             age_interval;
  wire                    static_cmd_valid;
  wire [1:0]              static_cmd_op;
  wire [5:0]              static_cmd_iface;
  wire                    static_cmd_way;
  wire [2:0]              static_cmd_row;
  wire [7:0]              static_cmd_length;
  wire                    static_cmd_done;
  wire [7:0]              static_row_write;
  wire [31:0]             static_row_write_data;
  wire [7:0]              static_row_read_select;
  wire [31:0]             static_row_read_data;
  wire                    register_write;
  wire [31:0]             register_write_data;
  wire                    read_capture;
  wire                    read_shift;
  wire [NUM_SIDS*4-1:0]   sid_word_select;
  wire [7:0]              sid_read_byte;
  wire [15:0]             counter_select;
  wire [7:0]              counter_read_byte;

  rsfp_regs #(
    .NUM_SIDS (NUM_SIDS)
  ) u_regs (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .ring_request      (ring_request),
    .ring_write        (ring_write),
    .ring_address      (ring_address),
    .ring_write_data   (ring_write_data),
    .core_acknowledge  (core_acknowledge),
    .core_status       (core_status),
    .core_read_data    (core_read_data),
    .sid_valid         (sid_valid),
    .sid_static        (sid_static),
    .sid_iface         (sid_iface),
    .strip_open        (strip_open),
    .strip_idle        (strip_idle),
    .static_iface      (static_iface),
    .restore_open      (restore_open),
    .restore_idle      (restore_idle),
    .cache_ready       (cache_ready),
    .age_interval      (age_interval),
    .static_cmd_valid  (static_cmd_valid),
    .static_cmd_op     (static_cmd_op),
    .static_cmd_iface  (static_cmd_iface),
    .static_cmd_way    (static_cmd_way),
    .static_cmd_row    (static_cmd_row),
    .static_cmd_length (static_cmd_length),
    .static_cmd_done   (static_cmd_done),
    .static_row_write       (static_row_write),
    .static_row_write_data  (static_row_write_data),
    .static_row_read_select (static_row_read_select),
    .static_row_read_data   (static_row_read_data),
    .register_write         (register_write),
    .register_write_data    (register_write_data),
    .read_capture           (read_capture),
    .read_shift             (read_shift),
    .sid_word_select        (sid_word_select),
    .sid_read_byte          (sid_read_byte),
    .counter_select         (counter_select),
    .counter_read_byte      (counter_read_byte)
  );

  // SID ADDRESS WORDS
  rsfp_sid_table #(
    .NUM_SIDS (NUM_SIDS)
  ) u_sid_table (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .select      (sid_word_select),
    .write       (register_write),
    .write_data  (register_write_data),
    .capture     (read_capture),
    .shift       (read_shift),
    .read_byte   (sid_read_byte),
    .sid_address (sid_address)
  );

  // STRIP PATH
  wire                    advance;
  wire                    beat_valid;
  wire [2:0]              beat_index;
  wire                    beat_last;
  wire [255:0]            beat_data;
  wire [31:0]             beat_keep;
  wire [1:0]              beat_slot;
  wire [31:0]             rotate_select;
  wire [3:0]              rotate_amount;
  wire [2:0]              header_last_beat;
  wire [2:0]              first_output_beat;
  wire                    beat_waiting;
  wire                    segment_here;
  wire                    segment_high;
  wire                    output_pass;
  wire [5:0]              output_iface;
  wire                    fire;
  wire [1:0]              fire_slot;
  wire                    fire_learn;
  wire [5:0]              fire_iface;
  wire [7:0]              fire_length;
  wire                    header_valid;
  wire [2:0]              header_beat;
  wire [1:0]              header_slot;
  wire                    header_segment;
  wire                    header_segment_high;
  wire [255:0]            header_data;
  wire                    learn_valid;
  wire                    learn_ready;
  wire [1:0]              learn_slot;
  wire [5:0]              learn_iface;
  wire [31:0]             learn_hash;
  wire [7:0]              learn_length;
  wire                    strip_rx_event;
  wire                    strip_tx_event;
  wire                    strip_no_match_event;
  wire                    strip_malformed_event;
  wire                    strip_discard_event;

  rsfp_strip_parser #(
    .NUM_SIDS (NUM_SIDS)
  ) u_strip_parser (
    .clk                (core_clk),
    .rst                (core_rst),
    .sid_address        (sid_address),
    .sid_valid          (sid_valid),
    .sid_static         (sid_static),
    .sid_iface          (sid_iface),
    .advance            (advance),
    .beat_valid         (beat_valid),
    .beat_index         (beat_index),
    .beat_last          (beat_last),
    .beat_data          (beat_data),
    .beat_keep          (beat_keep),
    .beat_slot          (beat_slot),
    .beat_waiting       (beat_waiting),
    .rotate_select      (rotate_select),
    .rotate_amount      (rotate_amount),
    .header_last_beat   (header_last_beat),
    .first_output_beat  (first_output_beat),
    .segment_here       (segment_here),
    .segment_high       (segment_high),
    .output_pass        (output_pass),
    .output_iface       (output_iface),
    .fire               (fire),
    .fire_slot          (fire_slot),
    .fire_learn         (fire_learn),
    .fire_iface         (fire_iface),
    .fire_length        (fire_length),
    .no_match_event     (strip_no_match_event),
    .malformed_event    (strip_malformed_event)
  );

  rsfp_strip_aligner u_strip_aligner (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .rst_early           (core_rst_early),
    .scan_en             (scan_en),
    .input_state_rst     (input_state_rst),
    .cache_ready         (cache_ready),
    .strip_open          (strip_open),
    .strip_idle          (strip_idle),
    .net_rx_tvalid       (net_rx_tvalid),
    .net_rx_tready       (net_rx_tready),
    .net_rx_tdata        (net_rx_tdata),
    .net_rx_tkeep        (net_rx_tkeep),
    .net_rx_tlast        (net_rx_tlast),
    .svc_tx_tvalid       (svc_tx_tvalid),
    .svc_tx_tready       (svc_tx_tready),
    .svc_tx_tdata        (svc_tx_tdata),
    .svc_tx_tkeep        (svc_tx_tkeep),
    .svc_tx_tlast        (svc_tx_tlast),
    .svc_tx_tuser        (svc_tx_tuser),
    .advance             (advance),
    .beat_valid          (beat_valid),
    .beat_index          (beat_index),
    .beat_last           (beat_last),
    .beat_data           (beat_data),
    .beat_keep           (beat_keep),
    .beat_slot           (beat_slot),
    .beat_waiting        (beat_waiting),
    .rotate_select       (rotate_select),
    .rotate_amount       (rotate_amount),
    .header_last_beat    (header_last_beat),
    .first_output_beat   (first_output_beat),
    .segment_here        (segment_here),
    .segment_high        (segment_high),
    .output_pass         (output_pass),
    .output_iface        (output_iface),
    .fire                (fire),
    .fire_slot           (fire_slot),
    .fire_learn          (fire_learn),
    .fire_iface          (fire_iface),
    .fire_length         (fire_length),
    .header_valid        (header_valid),
    .header_beat         (header_beat),
    .header_slot         (header_slot),
    .header_segment      (header_segment),
    .header_segment_high (header_segment_high),
    .header_data         (header_data),
    .learn_valid         (learn_valid),
    .learn_ready         (learn_ready),
    .learn_slot          (learn_slot),
    .learn_iface         (learn_iface),
    .learn_hash          (learn_hash),
    .learn_length        (learn_length),
    .rx_packet_event     (strip_rx_event),
    .tx_packet_event     (strip_tx_event),
    .discard_event       (strip_discard_event)
  );

  // HEADER CACHE
  wire                    lookup_valid;
  wire [6:0]              lookup_set;
  wire [30:0]             lookup_key;
  wire                    lookup_pinned;
  wire                    lookup_grant;
  wire                    lookup_hit;
  wire                    lookup_way;
  wire [7:0]              lookup_length;
  wire                    lookup_static;
  wire                    restore_release;
  wire                    read_valid;
  wire [2:0]              read_bank;
  wire [7:0]              read_address;
  wire [255:0]            read_bus;
  wire                    learn_write;
  wire [7:0]              learn_address;
  wire [5:0]              learn_banks;
  wire                    row_go;
  wire [2:0]              row_bank;
  wire [7:0]              row_address;
  wire [1535:0]           learn_data;
  wire                    learn_new_event;
  wire                    learn_update_event;
  wire                    learn_drop_bank_event;
  wire                    learn_drop_held_event;
  wire                    learn_drop_pinned_event;
  wire                    aged_out_event;

  rsfp_hcache_tag u_hcache_tag (
    .clk                     (core_clk),
    .rst                     (core_rst),
    .cache_ready             (cache_ready),
    .age_interval            (age_interval),
    .static_cmd_valid        (static_cmd_valid),
    .static_cmd_op           (static_cmd_op),
    .static_cmd_iface        (static_cmd_iface),
    .static_cmd_way          (static_cmd_way),
    .static_cmd_row          (static_cmd_row),
    .static_cmd_length       (static_cmd_length),
    .static_cmd_done         (static_cmd_done),
    .learn_valid             (learn_valid),
    .learn_ready             (learn_ready),
    .learn_iface             (learn_iface),
    .learn_hash              (learn_hash),
    .learn_length            (learn_length),
    .lookup_valid            (lookup_valid),
    .lookup_set              (lookup_set),
    .lookup_key              (lookup_key),
    .lookup_pinned           (lookup_pinned),
    .lookup_grant            (lookup_grant),
    .lookup_hit              (lookup_hit),
    .lookup_way              (lookup_way),
    .lookup_length           (lookup_length),
    .lookup_static           (lookup_static),
    .restore_release         (restore_release),
    .read_valid              (read_valid),
    .read_bank               (read_bank),
    .learn_write             (learn_write),
    .learn_address           (learn_address),
    .learn_banks             (learn_banks),
    .row_go                  (row_go),
    .row_bank                (row_bank),
    .row_address             (row_address),
    .event_learn_new         (learn_new_event),
    .event_learn_update      (learn_update_event),
    .event_learn_drop_bank   (learn_drop_bank_event),
    .event_learn_drop_held   (learn_drop_held_event),
    .event_learn_drop_pinned (learn_drop_pinned_event),
    .event_aged_out          (aged_out_event)
  );

  rsfp_hcache_post u_hcache_post (
    .clk                 (core_clk),
    .scan_en             (scan_en),
    .header_valid        (header_valid),
    .header_beat         (header_beat),
    .header_slot         (header_slot),
    .header_segment      (header_segment),
    .header_segment_high (header_segment_high),
    .header_data         (header_data),
    .learn_slot          (learn_slot),
    .learn_data          (learn_data)
  );

  rsfp_hcache_data u_hcache_data (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .read_valid      (read_valid),
    .read_bank       (read_bank),
    .read_address    (read_address),
    .read_bus        (read_bus),
    .learn_write     (learn_write),
    .learn_address   (learn_address),
    .learn_banks     (learn_banks),
    .learn_data      (learn_data),
    .row_go          (row_go),
    .row_bank        (row_bank),
    .row_address     (row_address),
    .static_row_write       (static_row_write),
    .static_row_write_data  (static_row_write_data),
    .static_row_read_select (static_row_read_select),
    .static_row_read_data   (static_row_read_data)
  );

  // RESTORE PATH
  wire                    inserter_idle;
  wire                    fifo_push;
  wire [255:0]            fifo_data;
  wire                    fifo_last;
  wire [4:0]              fifo_bytes;
  wire                    fifo_ready;
  wire                    desc_push;
  wire                    desc_drop;
  wire [6:0]              desc_set;
  wire                    desc_way;
  wire [7:0]              desc_length;
  wire [15:0]             desc_inner_length;
  wire                    restore_rx_event;
  wire                    restore_tx_event;
  wire                    restore_miss_event;
  wire                    restore_malformed_event;
  wire                    restore_static_event;
  wire                    restore_discard_event;

  rsfp_restore_lookup u_restore_lookup (
    .clk                     (core_clk),
    .rst                     (core_rst),
    .rst_early               (core_rst_early),
    .scan_en                 (scan_en),
    .input_state_rst         (input_state_rst),
    .cache_ready             (cache_ready),
    .restore_open            (restore_open),
    .static_iface            (static_iface),
    .inserter_idle           (inserter_idle),
    .restore_idle            (restore_idle),
    .svc_rx_tvalid           (svc_rx_tvalid),
    .svc_rx_tready           (svc_rx_tready),
    .svc_rx_tdata            (svc_rx_tdata),
    .svc_rx_tkeep            (svc_rx_tkeep),
    .svc_rx_tlast            (svc_rx_tlast),
    .svc_rx_tuser            (svc_rx_tuser),
    .fifo_push               (fifo_push),
    .fifo_data               (fifo_data),
    .fifo_last               (fifo_last),
    .fifo_bytes              (fifo_bytes),
    .fifo_ready              (fifo_ready),
    .lookup_valid            (lookup_valid),
    .lookup_set              (lookup_set),
    .lookup_key              (lookup_key),
    .lookup_pinned           (lookup_pinned),
    .lookup_grant            (lookup_grant),
    .lookup_hit              (lookup_hit),
    .lookup_way              (lookup_way),
    .lookup_length           (lookup_length),
    .lookup_static           (lookup_static),
    .desc_push               (desc_push),
    .desc_drop               (desc_drop),
    .desc_set                (desc_set),
    .desc_way                (desc_way),
    .desc_length             (desc_length),
    .desc_inner_length       (desc_inner_length),
    .event_restore_rx        (restore_rx_event),
    .event_restore_miss      (restore_miss_event),
    .event_restore_malformed (restore_malformed_event),
    .event_restore_static    (restore_static_event),
    .event_input_discard     (restore_discard_event)
  );

  rsfp_restore_inserter u_restore_inserter (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .inserter_idle     (inserter_idle),
    .fifo_push         (fifo_push),
    .fifo_data         (fifo_data),
    .fifo_last         (fifo_last),
    .fifo_bytes        (fifo_bytes),
    .fifo_ready        (fifo_ready),
    .desc_push         (desc_push),
    .desc_drop         (desc_drop),
    .desc_set          (desc_set),
    .desc_way          (desc_way),
    .desc_length       (desc_length),
    .desc_inner_length (desc_inner_length),
    .read_valid        (read_valid),
    .read_bank         (read_bank),
    .read_address      (read_address),
    .read_bus          (read_bus),
    .restore_release   (restore_release),
    .net_tx_tvalid     (net_tx_tvalid),
    .net_tx_tready     (net_tx_tready),
    .net_tx_tdata      (net_tx_tdata),
    .net_tx_tkeep      (net_tx_tkeep),
    .net_tx_tlast      (net_tx_tlast),
    .event_restore_tx  (restore_tx_event)
  );

  // EVENT COUNTERS
  // Each group sits with the unit whose events it counts. INPUT_DISCARDS is kept with the restore input and takes the
  // strip input's discards as its second event, because both inputs can discard in one cycle.
  wire [7:0] strip_counter_byte;
  wire [7:0] cache_counter_byte;
  wire [7:0] lookup_counter_byte;
  wire [7:0] output_counter_byte;

  rsfp_event_counters #(
    .COUNT (3)
  ) u_strip_counters (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .count_event  ({strip_malformed_event, strip_no_match_event, strip_rx_event}),
    .second_event (1'b0),
    .select       ({counter_select[3:2], counter_select[0]}),
    .write        (register_write),
    .capture      (read_capture),
    .shift        (read_shift),
    .read_byte    (strip_counter_byte)
  );

  rsfp_event_counters #(
    .COUNT (7)
  ) u_cache_counters (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .count_event  ({aged_out_event, learn_drop_pinned_event, learn_drop_held_event, learn_drop_bank_event,
                    learn_update_event, learn_new_event, strip_tx_event}),
    .second_event (1'b0),
    .select       ({counter_select[13], counter_select[8:4], counter_select[1]}),
    .write        (register_write),
    .capture      (read_capture),
    .shift        (read_shift),
    .read_byte    (cache_counter_byte)
  );

  rsfp_event_counters #(
    .COUNT  (5),
    .SECOND (4)
  ) u_lookup_counters (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .count_event  ({restore_discard_event, restore_static_event, restore_malformed_event, restore_miss_event,
                    restore_rx_event}),
    .second_event (strip_discard_event),
    .select       ({counter_select[15:14], counter_select[12:11], counter_select[9]}),
    .write        (register_write),
    .capture      (read_capture),
    .shift        (read_shift),
    .read_byte    (lookup_counter_byte)
  );

  rsfp_event_counters #(
    .COUNT (1)
  ) u_output_counters (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .count_event  (restore_tx_event),
    .second_event (1'b0),
    .select       (counter_select[10]),
    .write        (register_write),
    .capture      (read_capture),
    .shift        (read_shift),
    .read_byte    (output_counter_byte)
  );

  assign counter_read_byte = strip_counter_byte | cache_counter_byte | lookup_counter_byte | output_counter_byte;

endmodule
