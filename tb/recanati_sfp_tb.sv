`timescale 1ns/1ps

module recanati_sfp_tb;
  import rsfp_model_pkg::*;

  // RUN SETTINGS
  string       test_name;
  int unsigned seed;
  real         period_ns;
  real         drive_skew_ns;
  real         ring_half_ns;
  real         ring_phase_ns;
  localparam real RING_SKEW_NS = 2.5;
  localparam longint WATCHDOG_CYCLES = 600000;

  // CLOCKS AND PORTS
  logic         core_clk = 0;
  logic         ring_clk = 0;
  logic         core_rst_n = 0;
  logic         ring_rst_n = 0;
  logic         scan_en = 0;
  logic [15:0]  scan_in = 0;
  wire  [15:0]  scan_out;

  logic         net_rx_tvalid = 0;
  wire          net_rx_tready;
  logic [255:0] net_rx_tdata = 0;
  logic [31:0]  net_rx_tkeep = 0;
  logic         net_rx_tlast = 0;

  wire          net_tx_tvalid;
  logic         net_tx_tready = 0;
  wire  [255:0] net_tx_tdata;
  wire  [31:0]  net_tx_tkeep;
  wire          net_tx_tlast;

  wire          svc_tx_tvalid;
  logic         svc_tx_tready = 0;
  wire  [255:0] svc_tx_tdata;
  wire  [31:0]  svc_tx_tkeep;
  wire          svc_tx_tlast;
  wire  [5:0]   svc_tx_tuser;

  logic         svc_rx_tvalid = 0;
  wire          svc_rx_tready;
  logic [255:0] svc_rx_tdata = 0;
  logic [31:0]  svc_rx_tkeep = 0;
  logic         svc_rx_tlast = 0;
  logic [5:0]   svc_rx_tuser = 0;

  logic         ring_in_valid = 0;
  logic [31:0]  ring_in_data = 0;
  wire          ring_out_valid;
  wire  [31:0]  ring_out_data;
  logic [3:0]   ring_node_id = 0;

  recanati_sfp dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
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
    .ring_node_id   (ring_node_id)
  );

  // RANDOM NUMBERS
  // A private generator keeps every run repeatable from +seed alone
  int unsigned random_state = 32'h2545f491;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic logic [127:0] random_address(logic [15:0] prefix);
    return {prefix, random32()[15:0], random32(), random32(), random32()};
  endfunction

  // CYCLE COUNTS AND FAILURE
  longint cycle = 0;
  longint ring_cycle = 0;
  bit     checks_on = 0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  function automatic void fail(string message);
    $display("BENCH FAIL %s (test %s, seed %0d, core cycle %0d, time %0t)", message, test_name, seed, cycle,
             $realtime);
    $fatal(1, "bench failure");
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // REGISTER MAP
  localparam int ADDR_INFO         = 12'h000;
  localparam int ADDR_CONTROL      = 12'h001;
  localparam int ADDR_STATUS       = 12'h002;
  localparam int ADDR_AGE_INTERVAL = 12'h003;
  localparam int ADDR_STATIC_IFACE = 12'h008;
  localparam int ADDR_SID          = 12'h010;
  localparam int ADDR_STATIC_ROW   = 12'h0a0;
  localparam int ADDR_STATIC_CMD   = 12'h0a8;
  localparam int ADDR_COUNTER      = 12'h0c0;

  localparam int CMD_BEGIN  = 0;
  localparam int CMD_ROW    = 1;
  localparam int CMD_END    = 2;
  localparam int CMD_REMOVE = 3;

  // PACKETS ON THE INPUTS
  class packet_item;
    bytes_t      data;
    bit [5:0]    user;
    bit          probe;
    bit          tail;          // rest of a packet cut by a core reset, discarded by the block
    longint      first_accept = -1;
    longint      last_accept = -1;
    strip_result result;        // strip input only
    bit          restore_malformed;
  endclass

  class stream_source;
    packet_item queue[$];
    packet_item current;
    int         beat;
    bit         presenting;
    bit         open;           // the last accepted beat had tlast clear
    int         gap_percent;
    longint     beats_accepted;

    function bit idle();
      return current == null && queue.size() == 0 && !presenting;
    endfunction
  endclass

  stream_source strip_source = new();
  stream_source restore_source = new();

  function automatic void beat_of(packet_item item, int beat, output logic [255:0] data, output logic [31:0] keep,
                                  output logic last);
    int bytes_left = item.data.size() - 32 * beat;
    for (int b = 0; b < 32; b++) begin
      if (b < bytes_left) begin
        data[8 * b +: 8] = item.data[32 * beat + b];
        keep[b] = 1;
      end else begin
        data[8 * b +: 8] = random32()[7:0];
        keep[b] = 0;
      end
    end
    last = bytes_left <= 32;
  endfunction

  // OUTPUT SINKS AND PROTOCOL CHECKS
  localparam int READY_ALWAYS  = 0;
  localparam int READY_RANDOM  = 1;
  localparam int READY_PATTERN = 2;

  class stream_sink;
    string        name;
    bytes_t       data;
    bit [5:0]     user;
    bit           waiting_first = 1;
    longint       first_valid;
    int           ready_mode;
    int           ready_percent = 100;
    int           pattern_on = 1;
    int           pattern_off = 0;
    int           pattern_position;
    longint       beats_sent;
    longint       last_beat_cycle;
    bit           previous_valid;
    bit           previous_ready;
    logic [255:0] previous_data;
    logic [31:0]  previous_keep;
    logic         previous_last;
    logic [5:0]   previous_user;
    bit [5:0]     packet_user;

    function new(string port);
      name = port;
    endfunction

    function void drop_partial();
      data = {};
      waiting_first = 1;
    endfunction

    // Returns an empty string when the beat keeps the stream rules
    function string check(logic valid, logic ready, logic [255:0] tdata, logic [31:0] keep, logic last,
                          logic [5:0] tuser, bit hold_check, bit has_user);
      string error = "";
      if ($isunknown(valid))
        error = $sformatf("%s_tvalid is unknown", name);
      else if (valid && ($isunknown(tdata) || $isunknown(keep) || $isunknown(last) || $isunknown(tuser)))
        error = $sformatf("%s has an unknown tdata, tkeep, tlast or tuser bit while tvalid is 1", name);
      else if (hold_check && previous_valid && !previous_ready) begin
        if (!valid)
          error = $sformatf("%s_tvalid fell before the handshake", name);
        else if (tdata !== previous_data || keep !== previous_keep || last !== previous_last ||
                 (has_user && tuser !== previous_user))
          error = $sformatf("%s changed tdata, tkeep, tlast or tuser while held", name);
      end
      if (error == "" && valid) begin
        if (!last && keep !== 32'hffffffff)
          error = $sformatf("%s_tkeep is %h on a beat without tlast", name, keep);
        else if (last && (keep == 0 || ((keep & (keep + 1)) != 0)))
          error = $sformatf("%s_tkeep is %h on a last beat", name, keep);
        else if (has_user && !waiting_first && data.size() > 0 && tuser !== packet_user)
          error = $sformatf("%s_tuser changed inside a packet", name);
      end
      previous_valid = valid;
      previous_ready = ready;
      previous_data = tdata;
      previous_keep = keep;
      previous_last = last;
      previous_user = tuser;
      return error;
    endfunction

    function bit next_ready();
      case (ready_mode)
        READY_ALWAYS: return 1;
        READY_RANDOM: return random_percent(ready_percent);
        default: begin
          pattern_position = (pattern_position + 1) % (pattern_on + pattern_off);
          return pattern_position < pattern_on;
        end
      endcase
    endfunction
  endclass

  stream_sink strip_sink = new("svc_tx");
  stream_sink restore_sink = new("net_tx");

  // CONFIGURATION AS WRITTEN
  int        num_sids = 0;
  int        revision = 0;
  sid_entry  sids[$];
  bit [63:0] static_iface = 0;
  int        age_interval = 0;
  bit        strip_open_sent = 0;
  bit        restore_open_sent = 0;
  bit        strip_closed_done = 0;
  bit        restore_closed_done = 0;

  header_cache cache = new();

  // EXPECTED COUNTERS
  longint expected_count[NUM_COUNTERS];
  bit     learn_exact = 1;
  longint learn_attempts = 0;
  longint strip_rx_events = 0;      // never cleared, for counters read while counting

  // SCOREBOARD
  class strip_expect;
    bytes_t     out;
    bit [5:0]   iface;
    packet_item source;
  endclass

  class restore_expect;
    bytes_t     alternatives[$];
    bit         alternative_static[$];
    bit         may_drop;
    packet_item source;
    int         matched = -2;     // -1 dropped, else the alternative that came out
    int         label;
  endclass

  strip_expect   strip_expected[$];
  restore_expect restore_expected[$];
  restore_expect restore_history[$];
  bit     keep_history = 0;
  longint strip_latency_max = -1;
  longint restore_latency_max = -1;
  int     strip_probes = 0;
  int     restore_probes = 0;

  function automatic void strip_output(input bytes_t data, input bit [5:0] user, input longint first_valid);
    strip_expect e;
    int difference;
    if (strip_expected.size() == 0)
      fail($sformatf("svc_tx sent a packet of %0d bytes that was not expected: %s", data.size(),
                     hex_bytes(data, 0, 48)));
    e = strip_expected.pop_front();
    difference = first_difference(e.out, data);
    if (difference >= 0)
      fail($sformatf("svc_tx packet differs at byte %0d (got %0d bytes, expected %0d): got %s expected %s",
                     difference, data.size(), e.out.size(), hex_bytes(data, difference & ~15, 32),
                     hex_bytes(e.out, difference & ~15, 32)));
    if (user != e.iface)
      fail($sformatf("svc_tx tuser %0d, expected %0d", user, e.iface));
    expected_count[STRIP_TX_PACKETS]++;
    if (e.source.probe) begin
      longint latency = first_valid - e.source.first_accept;
      strip_probes++;
      if (latency > strip_latency_max)
        strip_latency_max = latency;
      if (latency > 11)
        fail($sformatf("strip latency %0d cycles, above 11", latency));
    end
  endfunction

  function automatic void resolve_drop(restore_expect e);
    e.matched = -1;
    if (e.source.restore_malformed)
      expected_count[RESTORE_MALFORMED]++;
    else
      expected_count[RESTORE_MISS]++;
    if (keep_history)
      restore_history.push_back(e);
  endfunction

  function automatic void restore_output(input bytes_t data, input longint first_valid);
    int skipped = 0;
    forever begin
      restore_expect e;
      if (restore_expected.size() == 0)
        fail($sformatf("net_tx sent a packet of %0d bytes that was not expected, after %0d taken as dropped: %s",
                       data.size(), skipped, hex_bytes(data, 0, 48)));
      e = restore_expected[0];
      foreach (e.alternatives[i]) begin
        if (first_difference(e.alternatives[i], data) < 0) begin
          e.matched = i;
          void'(restore_expected.pop_front());
          expected_count[RESTORE_TX_PACKETS]++;
          if (e.alternative_static[i])
            expected_count[RESTORE_STATIC]++;
          if (keep_history)
            restore_history.push_back(e);
          if (e.source.probe) begin
            longint latency = first_valid - e.source.first_accept;
            restore_probes++;
            if (latency > restore_latency_max)
              restore_latency_max = latency;
            if (latency > 11)
              fail($sformatf("restore latency %0d cycles, above 11", latency));
          end
          return;
        end
      end
      if (!e.may_drop) begin
        int difference = (e.alternatives.size() > 0) ? first_difference(e.alternatives[0], data) : 0;
        if (e.alternatives.size() == 0)
          fail($sformatf("net_tx sent a packet of %0d bytes where a drop was expected, after %0d taken as dropped: %s",
                         data.size(), skipped, hex_bytes(data, 0, 48)));
        fail($sformatf("net_tx packet differs at byte %0d (got %0d bytes, expected %0d, after %0d taken as dropped): got %s expected %s",
                       difference, data.size(), e.alternatives[0].size(), skipped, hex_bytes(data, difference & ~15, 32),
                       hex_bytes(e.alternatives[0], difference & ~15, 32)));
      end
      skipped++;
      void'(restore_expected.pop_front());
      resolve_drop(e);
    end
  endfunction

  // CORE RESET STATE SEEN BY THE CHECKS
  int core_low_cycles = 0;
  int core_high_cycles = 0;
  int ring_low_cycles = 0;

  // STRIP INPUT DRIVER
  function automatic void strip_accepted(packet_item item, int beat, bit last);
    if (beat == 0)
      item.first_accept = cycle;
    if (!last)
      return;
    item.last_accept = cycle;
    if (item.tail) begin
      expected_count[INPUT_DISCARDS]++;
      return;
    end
    expected_count[STRIP_RX_PACKETS]++;
    strip_rx_events++;
    case (item.result.verdict)
      STRIP_DROP_NO_MATCH:  expected_count[STRIP_NO_MATCH]++;
      STRIP_DROP_MALFORMED: expected_count[STRIP_MALFORMED]++;
      default: begin
        if (!item.result.is_static) begin
          learn_attempts++;
          if (learn_exact) begin
            learn_outcome_e outcome = cache.learn(item.result.iface, item.result.hash, item.result.learned);
            case (outcome)
              LEARNED_NEW:    expected_count[LEARN_NEW]++;
              LEARNED_UPDATE: expected_count[LEARN_UPDATE]++;
              default:        expected_count[LEARN_DROP_PINNED]++;
            endcase
          end
        end
      end
    endcase
  endfunction

  initial forever begin
    bit accepted;
    @(posedge core_clk);
    accepted = net_rx_tvalid && net_rx_tready === 1'b1;
    if (checks_on && $isunknown(net_rx_tready))
      fail("net_rx_tready is unknown");
    if (checks_on && core_low_cycles >= 4 && net_rx_tready)
      fail("net_rx_tready is 1 while core_rst_n is asserted");
    if (checks_on && core_rst_n && core_high_cycles < 128 && net_rx_tready)
      fail("net_rx_tready is 1 before the cache clear after a core reset has ended");
    if (checks_on && core_rst_n && !strip_open_sent && !strip_source.open && net_rx_tready)
      fail("net_rx_tready is 1 while the strip input is closed in CONTROL");
    if (checks_on && strip_closed_done && !strip_source.open && net_rx_tready)
      fail("net_rx_tready is 1 after the strip input was closed at a packet boundary");
    if (accepted) begin
      strip_source.beats_accepted++;
      strip_source.open = !net_rx_tlast;
      strip_accepted(strip_source.current, strip_source.beat, net_rx_tlast);
      strip_source.beat++;
      if (net_rx_tlast)
        strip_source.current = null;
    end
    #(drive_skew_ns);
    if (!strip_source.presenting || accepted) begin
      if (strip_source.current == null && strip_source.queue.size() > 0) begin
        strip_source.current = strip_source.queue.pop_front();
        strip_source.beat = 0;
      end
      if (strip_source.current != null && !random_percent(strip_source.gap_percent)) begin
        beat_of(strip_source.current, strip_source.beat, net_rx_tdata, net_rx_tkeep, net_rx_tlast);
        net_rx_tvalid = 1;
        strip_source.presenting = 1;
      end else begin
        net_rx_tvalid = 0;
        net_rx_tdata = {8{random32()}};
        strip_source.presenting = 0;
      end
    end
  end

  // RESTORE INPUT DRIVER
  function automatic void restore_accepted(packet_item item, int beat, bit last);
    if (beat == 0)
      item.first_accept = cycle;
    if (!last)
      return;
    item.last_accept = cycle;
    if (item.tail)
      expected_count[INPUT_DISCARDS]++;
    else
      expected_count[RESTORE_RX_PACKETS]++;
  endfunction

  initial forever begin
    bit accepted;
    @(posedge core_clk);
    accepted = svc_rx_tvalid && svc_rx_tready === 1'b1;
    if (checks_on && $isunknown(svc_rx_tready))
      fail("svc_rx_tready is unknown");
    if (checks_on && core_low_cycles >= 4 && svc_rx_tready)
      fail("svc_rx_tready is 1 while core_rst_n is asserted");
    if (checks_on && core_rst_n && core_high_cycles < 128 && svc_rx_tready)
      fail("svc_rx_tready is 1 before the cache clear after a core reset has ended");
    if (checks_on && core_rst_n && !restore_open_sent && !restore_source.open && svc_rx_tready)
      fail("svc_rx_tready is 1 while the restore input is closed in CONTROL");
    if (checks_on && restore_closed_done && !restore_source.open && svc_rx_tready)
      fail("svc_rx_tready is 1 after the restore input was closed at a packet boundary");
    if (accepted) begin
      restore_source.beats_accepted++;
      restore_source.open = !svc_rx_tlast;
      restore_accepted(restore_source.current, restore_source.beat, svc_rx_tlast);
      restore_source.beat++;
      if (svc_rx_tlast)
        restore_source.current = null;
    end
    #(drive_skew_ns);
    if (!restore_source.presenting || accepted) begin
      if (restore_source.current == null && restore_source.queue.size() > 0) begin
        restore_source.current = restore_source.queue.pop_front();
        restore_source.beat = 0;
      end
      if (restore_source.current != null && !random_percent(restore_source.gap_percent)) begin
        beat_of(restore_source.current, restore_source.beat, svc_rx_tdata, svc_rx_tkeep, svc_rx_tlast);
        svc_rx_tuser = restore_source.current.user;
        svc_rx_tvalid = 1;
        restore_source.presenting = 1;
      end else begin
        svc_rx_tvalid = 0;
        svc_rx_tdata = {8{random32()}};
        svc_rx_tuser = random32()[5:0];
        restore_source.presenting = 0;
      end
    end
  end

  // STRIP OUTPUT SINK
  initial forever begin
    string error;
    bit hold_check;
    @(posedge core_clk);
    hold_check = core_low_cycles == 0 && core_rst_n;
    if (checks_on) begin
      error = strip_sink.check(svc_tx_tvalid, svc_tx_tready, svc_tx_tdata, svc_tx_tkeep, svc_tx_tlast,
                               svc_tx_tuser, hold_check, 1);
      if (error != "")
        fail(error);
      if (core_low_cycles >= 4 && svc_tx_tvalid)
        fail("svc_tx_tvalid is 1 while core_rst_n is asserted");
    end
    if (checks_on && svc_tx_tvalid && strip_sink.waiting_first) begin
      strip_sink.first_valid = cycle;
      strip_sink.waiting_first = 0;
    end
    if (checks_on && svc_tx_tvalid && svc_tx_tready) begin
      strip_sink.beats_sent++;
      strip_sink.last_beat_cycle = cycle;
      if (strip_sink.data.size() == 0)
        strip_sink.packet_user = svc_tx_tuser;
      for (int b = 0; b < 32; b++)
        if (svc_tx_tkeep[b])
          strip_sink.data.push_back(svc_tx_tdata[8 * b +: 8]);
      if (svc_tx_tlast) begin
        strip_output(strip_sink.data, strip_sink.packet_user, strip_sink.first_valid);
        strip_sink.drop_partial();
      end
    end
    #(drive_skew_ns);
    svc_tx_tready = strip_sink.next_ready();
  end

  // RESTORE OUTPUT SINK
  initial forever begin
    string error;
    bit hold_check;
    @(posedge core_clk);
    hold_check = core_low_cycles == 0 && core_rst_n;
    if (checks_on) begin
      error = restore_sink.check(net_tx_tvalid, net_tx_tready, net_tx_tdata, net_tx_tkeep, net_tx_tlast, 6'd0,
                                 hold_check, 0);
      if (error != "")
        fail(error);
      if (core_low_cycles >= 4 && net_tx_tvalid)
        fail("net_tx_tvalid is 1 while core_rst_n is asserted");
    end
    if (checks_on && net_tx_tvalid && restore_sink.waiting_first) begin
      restore_sink.first_valid = cycle;
      restore_sink.waiting_first = 0;
    end
    if (checks_on && net_tx_tvalid && net_tx_tready) begin
      restore_sink.beats_sent++;
      restore_sink.last_beat_cycle = cycle;
      for (int b = 0; b < 32; b++)
        if (net_tx_tkeep[b])
          restore_sink.data.push_back(net_tx_tdata[8 * b +: 8]);
      if (net_tx_tlast) begin
        restore_output(restore_sink.data, restore_sink.first_valid);
        restore_sink.drop_partial();
      end
    end
    #(drive_skew_ns);
    net_tx_tready = restore_sink.next_ready();
  end

  // RESET WATCH
  always @(posedge core_clk)
    core_low_cycles <= core_rst_n ? 0 : core_low_cycles + 1;

  always @(posedge core_clk)
    core_high_cycles <= core_rst_n ? core_high_cycles + 1 : 0;

  always @(posedge ring_clk)
    ring_low_cycles <= ring_rst_n ? 0 : ring_low_cycles + 1;

  // REGISTER RING MASTER
  class ring_run;
    int unsigned words[$];
  endclass

  ring_run     forward_expected[$];
  ring_run     receiving = new();
  bit          ring_tx_busy = 0;
  bit          ring_master_busy = 0;
  bit          ring_outstanding = 0;
  int unsigned outstanding_header = 0;
  bit          response_ready = 0;
  int unsigned response_words[2];
  bit          ring_aborted = 0;
  int          ring_accesses = 0;
  longint      ring_release_edge = 0;     // ring_cycle at the last rise of ring_rst_n
  longint      ring_first_word_edge = 0;  // ring_cycle at which the last access's header was on the pins
  bit          ring_lost_pending = 0;
  int unsigned ring_lost_header = 0;       // a request that must get no response

  function automatic bit runs_equal(ring_run a, ring_run b);
    if (a.words.size() != b.words.size())
      return 0;
    foreach (a.words[i])
      if (a.words[i] != b.words[i])
        return 0;
    return 1;
  endfunction

  function automatic void ring_run_seen(ring_run run);
    if (forward_expected.size() > 0 && runs_equal(run, forward_expected[0])) begin
      void'(forward_expected.pop_front());
      return;
    end
    if (ring_outstanding && !response_ready && run.words.size() == 2 &&
        (run.words[0] & 32'hcfffffff) == (outstanding_header | 32'h80000000)) begin
      response_words[0] = run.words[0];
      response_words[1] = run.words[1];
      response_ready = 1;
      return;
    end
    if (ring_lost_pending && run.words.size() > 0 &&
        (run.words[0] & 32'hcfffffff) == (ring_lost_header | 32'h80000000))
      fail($sformatf("ring_out answered request %h, which reached the pins while ring_rst_n was low or at the first ring_clk edge after it rose",
                     ring_lost_header));
    fail($sformatf("ring_out sent a frame that was not expected: %0d words, first %h", run.words.size(),
                   run.words.size() > 0 ? run.words[0] : 0));
  endfunction

  initial forever begin
    @(posedge ring_clk);
    if (!checks_on)
      continue;
    if (ring_low_cycles > 0 || !ring_rst_n) begin
      receiving = new();
      if (ring_low_cycles >= 3 && ring_out_valid !== 1'b0)
        fail("ring_out_valid is not 0 while ring_rst_n is asserted");
      continue;
    end
    if ($isunknown(ring_out_valid))
      fail("ring_out_valid is unknown");
    if (ring_out_valid) begin
      if ($isunknown(ring_out_data))
        fail("ring_out_data is unknown while ring_out_valid is 1");
      receiving.words.push_back(ring_out_data);
    end else if (receiving.words.size() > 0) begin
      ring_run_seen(receiving);
      receiving = new();
    end
  end

  class flow_info;
    int           sid;
    bit [5:0]     iface;
    int           version;
    logic [127:0] source6;
    logic [127:0] destination6;
    logic [31:0]  source4;
    logic [31:0]  destination4;
    int           protocol;
    int           source_port;
    int           destination_port;
    logic [127:0] outer_source;
    logic [127:0] segments[$];
    int           segments_left;
    int           tlv_bytes;
    int           flow_label;
    logic [31:0]  hash;
    bytes_t       learned;
    int           header_length;
  endclass

  // One packet of a back-to-back stream, by header length and size
  class stream_step;
    int         header_length;
    int         size_class;
    int         sid = -1;       // set for a one-byte packet, whose key is its interface alone
    bit [5:0]   iface;
    bytes_t     inner;          // bytes after the header, as sent on net_rx
    bytes_t     learned;
    packet_item item;

    function new(int length, int size);
      header_length = length;
      size_class = size;
    endfunction
  endclass

  // PROCEDURES
  // Kept in a class, so that Verilator does not inline them at every call
  class bench;

    task automatic ring_send(int unsigned words[$]);
      while (ring_tx_busy)
        @(posedge ring_clk);
      ring_tx_busy = 1;
      foreach (words[i]) begin
        @(posedge ring_clk);
        #(RING_SKEW_NS);
        ring_in_valid = 1;
        ring_in_data = words[i];
        if (i == 0)
          ring_first_word_edge = ring_cycle + 1;
      end
      @(posedge ring_clk);
      #(RING_SKEW_NS);
      ring_in_valid = 0;
      ring_in_data = random32();
      ring_tx_busy = 0;
    endtask

    function automatic int unsigned ring_header(bit write, int address, int node);
      return {1'b0, write, 2'b00, node[3:0], 12'h000, address[11:0]};
    endfunction

    // One access; status is -1 when a ring reset cut it off
    task automatic ring_access(bit write, int address, int unsigned data, output int status,
                               output int unsigned read_data);
      int waited = 0;
      int unsigned words[$];
      while (ring_master_busy)
        @(posedge ring_clk);
      ring_master_busy = 1;
      outstanding_header = ring_header(write, address, ring_node_id);
      response_ready = 0;
      ring_aborted = 0;
      ring_outstanding = 1;
      ring_accesses++;
      words = {outstanding_header, write ? data : random32()};
      ring_send(words);
      while (!response_ready && !ring_aborted) begin
        @(posedge ring_clk);
        waited++;
        if (waited > 3000)
          fail($sformatf("ring access to %03h timed out", address));
      end
      ring_outstanding = 0;
      ring_master_busy = 0;
      if (!response_ready) begin
        status = -1;
        read_data = 0;
        return;
      end
      status = (response_words[0] >> 28) & 3;
      read_data = response_words[1];
      if (status == 3)
        fail($sformatf("ring response to %03h has status 3", address));
      if (write && read_data != data)
        fail($sformatf("ring write response to %03h carries %h, written %h", address, read_data, data));
      if (!write && status == 2 && read_data != 0)
        fail($sformatf("ring read of unmapped %03h returned %h", address, read_data));
    endtask

    task automatic ring_write(int address, int unsigned data);
      int status;
      int unsigned echo;
      ring_access(1, address, data, status, echo);
      if (status != 0)
        fail($sformatf("ring write to %03h answered with status %0d", address, status));
    endtask

    task automatic ring_read(int address, output int unsigned data);
      int status;
      ring_access(0, address, 0, status, data);
      if (status != 0)
        fail($sformatf("ring read of %03h answered with status %0d", address, status));
    endtask

    task automatic ring_expect(int address, int unsigned expected, string what);
      int unsigned data;
      ring_read(address, data);
      if (data != expected)
        fail($sformatf("%s: register %03h reads %h, expected %h", what, address, data, expected));
    endtask

    // CONFIGURATION
    localparam int USED_SIDS = 4;

    function automatic bit [5:0] sid_iface(int s);
      bit [5:0] table_iface[12] = '{3, 9, 17, 40, 22, 33, 50, 63, 5, 12, 27, 61};
      return table_iface[s % 12];
    endfunction

    function automatic logic [127:0] sid_address(int s);
      return 128'hfc00_0000_0000_0000_0000_0000_0000_0100 | (128'(s) << 16);
    endfunction

    task automatic wait_core_ready();
      int status;
      int unsigned data;
      for (int attempt = 0; attempt < 200; attempt++) begin
        ring_access(0, ADDR_INFO, 0, status, data);
        if (status == 0) begin
          num_sids = data[7:0];
          revision = data[15:8];
          if (data[31:16] != 0)
            fail($sformatf("INFO reads %h, bits 31:16 are not 0", data));
          if (num_sids < 1 || num_sids > 16)
            fail($sformatf("INFO gives NUM_SIDS %0d", num_sids));
          if (revision != 0)
            fail($sformatf("INFO gives revision %0d, which this bench does not model", revision));
          return;
        end
        if (status != 1)
          fail($sformatf("INFO read answered with status %0d while the core starts", status));
      end
      fail("the core never left reset and its cache clear");
    endtask

    task automatic write_sid(int s);
      for (int w = 0; w < 4; w++)
        ring_write(ADDR_SID + 8 * s + w, sids[s].address[127 - 32 * w -: 32]);
      ring_write(ADDR_SID + 8 * s + 4, {18'd0, sids[s].iface, 6'd0, sids[s].is_static, sids[s].valid});
    endtask

    task automatic write_static_iface();
      ring_write(ADDR_STATIC_IFACE, static_iface[31:0]);
      ring_write(ADDR_STATIC_IFACE + 1, static_iface[63:32]);
    endtask

    // SIDs beyond USED_SIDS stay at their reset value (invalid)
    task automatic configure_registers(int age);
      sids = {};
      for (int s = 0; s < num_sids; s++) begin
        sid_entry entry = new();
        entry.valid = s < USED_SIDS;
        entry.is_static = s == 1;
        entry.iface = (s < USED_SIDS) ? sid_iface(s) : 0;
        entry.address = (s < USED_SIDS) ? sid_address(s) : 0;
        sids.push_back(entry);
      end
      for (int s = 0; s < num_sids && s < USED_SIDS; s++)
        write_sid(s);
      if (static_iface != 0)
        write_static_iface();
      age_interval = age;
      if (age != 0)
        ring_write(ADDR_AGE_INTERVAL, age);
    endtask

    task automatic set_control(bit strip_open, bit restore_open);
      if (strip_open) begin
        strip_open_sent = 1;
        strip_closed_done = 0;
      end
      if (restore_open) begin
        restore_open_sent = 1;
        restore_closed_done = 0;
      end
      ring_write(ADDR_CONTROL, {30'd0, restore_open, strip_open});
      if (!strip_open)
        strip_closed_done = 1;
      if (!restore_open)
        restore_closed_done = 1;
    endtask

    // RESETS
    // Registers and the cache go back to their reset values, so the bench copy does too
    function automatic void forget_core_state();
      foreach (sids[s]) begin
        sids[s].valid = 0;
        sids[s].is_static = 0;
        sids[s].iface = 0;
        sids[s].address = 0;
      end
      static_iface = 0;
      age_interval = 0;
      cache.clear();
      foreach (expected_count[n])
        expected_count[n] = 0;
      learn_attempts = 0;
    endfunction

    function automatic void cut_source(stream_source source, bit both);
      source.queue = {};
      if (source.current != null && source.open && !both)
        source.current.tail = 1;
      else begin
        source.current = null;
        source.presenting = 0;
        source.beat = 0;
      end
      if (both)
        source.open = 0;
    endfunction

    function automatic void core_reset_start(bit both);
      core_rst_n = 0;
      strip_open_sent = 0;
      restore_open_sent = 0;
      strip_closed_done = 0;
      restore_closed_done = 0;
      cut_source(strip_source, both);
      cut_source(restore_source, both);
      if (strip_source.current == null)
        net_rx_tvalid = 0;
      if (restore_source.current == null)
        svc_rx_tvalid = 0;
    endfunction

    function automatic void core_reset_end();
      core_rst_n = 1;
      strip_expected = {};
      restore_expected = {};
      strip_sink.drop_partial();
      restore_sink.drop_partial();
      forget_core_state();
    endfunction

    function automatic void ring_reset_start();
      ring_rst_n = 0;
      if (ring_outstanding)
        ring_aborted = 1;
      forward_expected = {};
    endfunction

    task automatic core_reset_pulse(int length_cycles);
      #(period_ns * random_range(0, 99) / 100.0);
      core_reset_start(0);
      #(period_ns * length_cycles);
      core_reset_end();
    endtask

    // The first frame that must be taken has its first word on the pins at the third ring_clk edge after the rise,
    // so the first access after a ring reset is driven after the first edge. The rise is kept off the edges, where
    // the synchronizer could take it one edge late.
    task automatic ring_reset_pulse(int length_cycles);
      #(2.0 * ring_half_ns * random_range(1, 99) / 100.0);
      ring_reset_start();
      #(2.0 * ring_half_ns * length_cycles);
      ring_rst_n = 1;
      ring_release_edge = ring_cycle;
      ring_cycles(1);
    endtask

    task automatic both_reset_pulse();
      real length_ns = 2.0 * ring_half_ns * 4;
      if (period_ns * 8 > length_ns)
        length_ns = period_ns * 8;
      #(period_ns * random_range(0, 99) / 100.0);
      ring_reset_start();
      core_reset_start(1);
      #(length_ns + period_ns * random_range(0, 20) / 10.0);
      ring_rst_n = 1;
      core_reset_end();
      ring_cycles(2);
    endtask

    // Both resets, so that a run can start a second test from the state after a first
    task automatic start_up(int age = 0, bit configure = 1);
      core_rst_n = 0;
      ring_rst_n = 0;
      strip_open_sent = 0;
      restore_open_sent = 0;
      strip_closed_done = 0;
      restore_closed_done = 0;
      ring_cycles(6);
      core_cycles(random_range(1, 20));
      ring_rst_n = 1;
      ring_cycles(2);
      #(period_ns * random_range(1, 99) / 100.0);
      core_reset_end();
      checks_on = 1;
      wait_core_ready();
      if (num_sids < USED_SIDS)
        fail($sformatf("NUM_SIDS %0d is below the %0d SIDs this bench uses", num_sids, USED_SIDS));
      if (!configure)
        return;
      configure_registers(age);
      set_control(1, 1);
    endtask

    // FLOWS

    // Other versions hash bytes 0 to 11 only, so their packets keep those bytes fixed
    function automatic bytes_t flow_inner(flow_info f, int payload, int unsigned packet_seed, int ttl = 64,
                                          int tos = 0);
      bytes_t p;
      if (payload < 4)
        payload = 4;
      if (f.version == 4)
        p = inner_ipv4(f.source4, f.destination4, f.protocol, f.source_port, f.destination_port, payload, tos, ttl,
                       packet_seed);
      else
        p = inner_ipv6(f.source6, f.destination6, f.protocol, f.source_port, f.destination_port, payload, tos, ttl,
                       packet_seed);
      if (f.version != 4 && f.version != 6) begin
        p[0] = f.version << 4;
        p[1] = 8'h00;
        p[2] = 8'h5a;
        p[3] = 8'ha5;
      end
      return p;
    endfunction

    function automatic bytes_t flow_packet(flow_info f, input bytes_t inner);
      return outer_srv6(f.outer_source, sids[f.sid].address, f.segments, f.segments_left, f.tlv_bytes,
                        (f.version == 4) ? 4 : 41, f.flow_label, inner);
    endfunction

    function automatic flow_info make_flow(int sid, int version, int segment_count, int tlv_bytes, int set_low,
                                           int set_high);
      flow_info f = new();
      bytes_t inner;
      bytes_t packet;
      strip_result r;
      int tries = 0;
      f.sid = sid;
      f.iface = sids[sid].iface;
      f.version = version;
      f.source6 = random_address(16'h2001);
      f.destination6 = random_address(16'h2001);
      f.source4 = random32();
      f.destination4 = random32();
      f.protocol = random_percent(50) ? 6 : 17;
      f.destination_port = random_range(1, 65535);
      f.outer_source = random_address(16'h2a02);
      for (int s = 0; s < segment_count; s++)
        f.segments.push_back(random_address(16'hfd00));
      f.segments_left = random_range(1, segment_count);
      f.tlv_bytes = tlv_bytes;
      f.flow_label = random32() & 32'hfffff;
      forever begin
        f.source_port = random_range(1024, 65535);
        f.destination_port = random_range(1, 65535);
        f.source6 = random_address(16'h2001);
        f.source4 = random32();
        inner = flow_inner(f, 64, 1);
        f.hash = flow_hash(inner);
        if (f.hash[6:0] >= set_low && f.hash[6:0] <= set_high && f.hash[31:7] != 0)
          break;
        tries++;
        if (tries > 20000)
          fail("no flow found for the set range");
      end
      packet = flow_packet(f, inner);
      r = strip(packet, sids);
      if (r.verdict != STRIP_PASS)
        fail("a generated flow does not pass the strip rules");
      f.learned = r.learned;
      f.header_length = r.header_length;
      return f;
    endfunction

    // A header length of 64 to 192 bytes from segments and TLVs
    function automatic flow_info make_flow_hl(int sid, int version, int header_length, int set_low, int set_high);
      int body = header_length - 48;
      int most = body / 16;
      int segment_count;
      if (most > 8)
        most = 8;
      segment_count = random_range(1, most);
      return make_flow(sid, version, segment_count, body - 16 * segment_count, set_low, set_high);
    endfunction

    function automatic int random_dynamic_sid();
      int choices[3] = '{0, 2, 3};
      return choices[random_range(0, 2)];
    endfunction

    // SUBMISSION
    function automatic packet_item send_strip(input bytes_t packet, input bit probe = 0);
      packet_item item = new();
      item.data = packet;
      item.probe = probe;
      item.result = strip(packet, sids);
      if (item.result.verdict == STRIP_PASS) begin
        strip_expect e = new();
        e.out = item.result.out;
        e.iface = item.result.iface;
        e.source = item;
        strip_expected.push_back(e);
      end
      strip_source.queue.push_back(item);
      return item;
    endfunction

    function automatic packet_item send_flow_strip(flow_info f, int payload, input bit probe = 0);
      bytes_t inner = flow_inner(f, payload, random32());
      bytes_t packet = flow_packet(f, inner);
      return send_strip(packet, probe);
    endfunction

    function automatic restore_expect send_restore(input bytes_t inner, input bit [5:0] iface,
                                                   input bytes_t alternatives[$], input bit statics[$],
                                                   input bit may_drop, input bit probe = 0, input int label = 0);
      packet_item item = new();
      restore_expect e = new();
      item.data = inner;
      item.user = iface;
      item.probe = probe;
      item.restore_malformed = !inner_is_ip(inner);
      e.alternatives = alternatives;
      e.alternative_static = statics;
      e.may_drop = may_drop || item.restore_malformed;
      if (item.restore_malformed) begin
        e.alternatives = {};
        e.alternative_static = {};
      end
      e.source = item;
      e.label = label;
      restore_expected.push_back(e);
      restore_source.queue.push_back(item);
      return e;
    endfunction

    // Expectation from the cache model, exact while no learn is in doubt
    function automatic restore_expect send_restore_model(input bytes_t inner, input bit [5:0] iface,
                                                         input bit probe = 0);
      bytes_t out;
      bit from_static;
      bytes_t alternatives[$];
      bit statics[$];
      restore_outcome_e outcome = cache.restore(iface, static_iface[iface], inner, out, from_static);
      if (outcome == RESTORE_HIT) begin
        alternatives.push_back(out);
        statics.push_back(from_static);
      end
      return send_restore(inner, iface, alternatives, statics, outcome != RESTORE_HIT, probe);
    endfunction

    function automatic restore_expect send_restore_flow(flow_info f, int payload, bit must_hit,
                                                        input bit probe = 0);
      bytes_t inner = flow_inner(f, payload, random32(), random_range(1, 255), random_range(0, 255));
      bytes_t alternatives[$];
      bit statics[$];
      alternatives.push_back(restored_packet(f.learned, inner));
      statics.push_back(0);
      return send_restore(inner, f.iface, alternatives, statics, !must_hit, probe);
    endfunction

    // WAITING AND COUNTERS
    task automatic wait_idle(int limit = 60000);
      int quiet = 0;
      int waited = 0;
      while (quiet < 100) begin
        @(posedge core_clk);
        waited++;
        if (waited > limit)
          fail($sformatf("traffic did not drain: %0d strip and %0d restore packets queued, %0d and %0d expected",
                         strip_source.queue.size(), restore_source.queue.size(), strip_expected.size(),
                         restore_expected.size()));
        if (strip_source.idle() && restore_source.idle() && !svc_tx_tvalid && !net_tx_tvalid &&
            strip_sink.data.size() == 0 && restore_sink.data.size() == 0)
          quiet++;
        else
          quiet = 0;
      end
      if (strip_expected.size() > 0)
        fail($sformatf("%0d stripped packets never came out on svc_tx, the first of %0d bytes",
                       strip_expected.size(), strip_expected[0].out.size()));
      while (restore_expected.size() > 0) begin
        restore_expect e = restore_expected.pop_front();
        if (!e.may_drop)
          fail($sformatf("a restored packet of %0d bytes never came out on net_tx (%0d missing)",
                         e.alternatives[0].size(), restore_expected.size() + 1));
        resolve_drop(e);
      end
    endtask

    task automatic read_counters(output longint values[NUM_COUNTERS]);
      for (int n = 0; n < NUM_COUNTERS; n++) begin
        int unsigned data;
        ring_read(ADDR_COUNTER + n, data);
        values[n] = data;
      end
    endtask

    task automatic read_learn_counters(output longint values[NUM_COUNTERS]);
      for (int n = LEARN_NEW; n <= LEARN_DROP_PINNED; n++) begin
        int unsigned data;
        ring_read(ADDR_COUNTER + n, data);
        values[n] = data;
      end
    endtask

    task automatic check_counters(string where);
      longint values[NUM_COUNTERS];
      longint learn_sum = 0;
      read_counters(values);
      for (int n = 0; n < NUM_COUNTERS; n++) begin
        bit learn_counter = n >= LEARN_NEW && n <= LEARN_DROP_PINNED;
        if (learn_counter)
          learn_sum += values[n];
        if ((!learn_counter || learn_exact) && values[n] != (expected_count[n] & 64'hffffffff))
          fail($sformatf("%s: counter %s reads %0d, expected %0d", where, counter_name(n), values[n],
                         expected_count[n]));
      end
      if (learn_sum != learn_attempts)
        fail($sformatf("%s: learn counters add up to %0d for %0d learns", where, learn_sum, learn_attempts));
      if (!learn_exact)
        for (int n = LEARN_NEW; n <= LEARN_DROP_PINNED; n++)
          expected_count[n] = values[n];
      $display("counters %s: strip rx %0d tx %0d, learn new %0d update %0d drop bank %0d held %0d pinned %0d, restore rx %0d tx %0d miss %0d",
               where, values[0], values[1], values[4], values[5], values[6], values[7], values[8], values[9],
               values[10], values[11]);
    endtask

    // STATIC HEADERS
    // Row and length values that ROW and END would reject, put where a command does not use them
    bit fill_unused_fields = 0;

    function automatic int unsigned static_command(int command, int iface, int way, int row, int header_length);
      if (fill_unused_fields && command != CMD_ROW)
        row = random_range(6, 7);
      if (fill_unused_fields && command != CMD_END)
        header_length = 2 * random_range(0, 127) + 1;
      return {command[1:0], iface[5:0], 3'd0, way[0], 1'b0, row[2:0], 8'd0, header_length[7:0]};
    endfunction

    task automatic static_write(int iface, int way, input bytes_t header, output longint end_sent,
                                output longint end_done);
      int rows = (header.size() + 31) / 32;
      ring_write(ADDR_STATIC_CMD, static_command(CMD_BEGIN, iface, way, 0, 0));
      cache.static_begin(iface, way);
      for (int r = 0; r < rows; r++) begin
        logic [255:0] bits;
        for (int b = 0; b < 32; b++)
          bits[8 * b +: 8] = get8(header, 32 * r + b);
        for (int w = 0; w < 8; w++)
          ring_write(ADDR_STATIC_ROW + w, bits[32 * w +: 32]);
        ring_write(ADDR_STATIC_CMD, static_command(CMD_ROW, iface, way, r, 0));
        cache.static_row(iface, way, r, bits);
      end
      end_sent = cycle;
      ring_write(ADDR_STATIC_CMD, static_command(CMD_END, iface, way, 0, header.size()));
      end_done = cycle;
      cache.static_end(iface, way, header.size());
    endtask

    task automatic static_remove(int iface, int way);
      ring_write(ADDR_STATIC_CMD, static_command(CMD_REMOVE, iface, way, 0, 0));
      cache.static_remove(iface, way);
    endtask

    // LATENCY PROBES
    // Each probe runs alone on an idle path with tready held at 1 and no input gaps
    task automatic probe_strip(flow_info f, int payload);
      int ready_mode = strip_sink.ready_mode;
      int gap = strip_source.gap_percent;
      packet_item item;
      wait_idle();
      strip_sink.ready_mode = READY_ALWAYS;
      strip_source.gap_percent = 0;
      core_cycles(4);
      item = send_flow_strip(f, payload, 1);
      wait_idle();
      strip_sink.ready_mode = ready_mode;
      strip_source.gap_percent = gap;
    endtask

    task automatic probe_restore(flow_info f, int payload);
      int ready_mode = restore_sink.ready_mode;
      int gap = restore_source.gap_percent;
      restore_expect e;
      wait_idle();
      restore_sink.ready_mode = READY_ALWAYS;
      restore_source.gap_percent = 0;
      core_cycles(4);
      e = send_restore_flow(f, payload, 1, 1);
      wait_idle();
      restore_sink.ready_mode = ready_mode;
      restore_source.gap_percent = gap;
    endtask

    // A strip probe learns the flow on a quiet path, so the restore probe that follows must hit
    task automatic latency_probes(flow_info flows[$]);
      foreach (flows[i]) begin
        probe_strip(flows[i], 8 + 37 * i);
        probe_restore(flows[i], 100 + 53 * i);
      end
    endtask

    // Probe flows have sets 124 to 127 to themselves, so a probe never evicts a flow of the test
    localparam int PROBE_SETS = 124;

    task automatic standard_probes();
      flow_info flows[$];
      flows.push_back(make_flow_hl(0, 4, 64, PROBE_SETS, PROBE_SETS));
      flows.push_back(make_flow_hl(2, 6, 112, PROBE_SETS + 1, PROBE_SETS + 1));
      flows.push_back(make_flow_hl(3, 6, 176, PROBE_SETS + 2, PROBE_SETS + 2));
      flows.push_back(make_flow_hl(0, 4, 192, PROBE_SETS + 3, PROBE_SETS + 3));
      latency_probes(flows);
    endtask

    // TEST HELPERS
    function automatic int random_header_length();
      return 64 + 8 * random_range(0, 16);
    endfunction

    function automatic flow_info random_flow(int set_low, int set_high);
      return make_flow_hl(random_dynamic_sid(), random_percent(50) ? 4 : 6, random_header_length(), set_low,
                          set_high);
    endfunction

    typedef flow_info flow_list_t[$];

    // One flow in each set from set_low, with a stride that keeps neighbours in different sets
    function automatic flow_list_t make_flow_list(int count, int set_low, int set_count);
      flow_info flows[$];
      for (int i = 0; i < count; i++) begin
        int set = set_low + (i * 37) % set_count;
        flows.push_back(random_flow(set, set));
      end
      return flows;
    endfunction

    // Learns one flow with aging running, and repeats a learn that an aging write-back dropped
    task automatic learn_one(flow_info f, output longint learned_at);
      bit saved_exact = learn_exact;
      for (int attempt = 0; attempt < 4; attempt++) begin
        longint previous_count[NUM_COUNTERS];
        longint next_count[NUM_COUNTERS];
        int way = cache.learn_way(f.iface, f.hash);
        bit update = cache.find(f.hash[6:0], f.iface, f.hash[31:7]) >= 0;
        packet_item item;
        wait_idle();
        read_learn_counters(previous_count);
        learn_exact = 0;
        item = send_flow_strip(f, random_range(20, 100));
        wait_idle();
        learn_exact = saved_exact;
        read_learn_counters(next_count);
        learned_at = item.last_accept;
        for (int n = LEARN_NEW; n <= LEARN_DROP_PINNED; n++)
          expected_count[n] = next_count[n];
        if (next_count[LEARN_DROP_HELD] == previous_count[LEARN_DROP_HELD] + 1)
          continue;
        if (way < 0) begin
          if (next_count[LEARN_DROP_PINNED] != previous_count[LEARN_DROP_PINNED] + 1)
            fail("a learn into a set without a replaceable way was not counted as LEARN_DROP_PINNED");
          return;
        end
        if (update && next_count[LEARN_UPDATE] != previous_count[LEARN_UPDATE] + 1)
          fail("a learn of a cached key was not counted as LEARN_UPDATE");
        if (!update && next_count[LEARN_NEW] != previous_count[LEARN_NEW] + 1)
          fail("a learn of a new key was not counted as LEARN_NEW");
        void'(cache.learn(f.iface, f.hash, f.learned));
        return;
      end
      fail("four learns in a row were dropped as LEARN_DROP_HELD with aging running");
    endtask

    task automatic restore_all_model(flow_info flows[$]);
      foreach (flows[i]) begin
        bytes_t inner = flow_inner(flows[i], random_range(10, 300), random32(), random_range(1, 255),
                                   random_range(0, 255));
        void'(send_restore_model(inner, flows[i].iface));
      end
    endtask

    task automatic measure_rates(output real strip_gbps, output real restore_gbps);
      longint rx_start;
      longint tx_start;
      longint window;
      @(posedge core_clk);
      #(drive_skew_ns / 2);
      rx_start = strip_source.beats_accepted;
      tx_start = restore_sink.beats_sent;
      window = 0;
      while (window < 3000 && strip_source.queue.size() > 4 && restore_source.queue.size() > 4) begin
        @(posedge core_clk);
        #(drive_skew_ns / 2);
        window++;
      end
      if (window < 1000)
        fail($sformatf("the steady window lasted only %0d cycles", window));
      strip_gbps = 256.0 * (strip_source.beats_accepted - rx_start) / window;
      restore_gbps = 256.0 * (restore_sink.beats_sent - tx_start) / window;
      $display("steady window of %0d cycles: %0d beats accepted on net_rx, %0d beats sent on net_tx", window,
               strip_source.beats_accepted - rx_start, restore_sink.beats_sent - tx_start);
    endtask

    // WORKLOAD
    real strip_gbps = -1;
    real restore_gbps = -1;

    task automatic test_workload();
      flow_info old_flows[$];
      flow_info new_flows[$];
      start_up();
      old_flows = make_flow_list(48, 0, 64);
      new_flows = make_flow_list(60, 64, 60);
      foreach (old_flows[i])
        void'(send_flow_strip(old_flows[i], random_range(20, 200)));
      wait_idle();
      check_counters("after learning");
      standard_probes();

      // Old flows come back at line rate while new flows are stripped and learned
      learn_exact = 0;
      for (int i = 0; i < 500; i++) begin
        void'(send_flow_strip(new_flows[random_range(0, new_flows.size() - 1)], random_range(30, 300)));
        void'(send_restore_flow(old_flows[random_range(0, old_flows.size() - 1)], random_range(40, 400), 1));
      end
      wait (strip_source.beats_accepted > 0 && restore_sink.beats_sent > 0);
      core_cycles(300);
      measure_rates(strip_gbps, restore_gbps);
      wait_idle();
      check_counters("after the workload");
      if (strip_gbps < 256.0)
        fail($sformatf("strip input rate %.1f Gb/s, below 256", strip_gbps));
      if (restore_gbps < 256.0)
        fail($sformatf("restore output rate %.1f Gb/s, below 256", restore_gbps));

      foreach (new_flows[i])
        void'(send_restore_flow(new_flows[i], random_range(40, 200), 0));
      wait_idle();
      check_counters("after restoring the new flows");
    endtask

    // R1: BACK-TO-BACK LEARNS
    task automatic test_learn_back_to_back();
      flow_info flows[$];
      flow_info second[$];
      flow_info strangers[$];
      int header_lengths[3] = '{64, 96, 192};
      start_up();
      for (int i = 0; i < 96; i++) begin
        int set = (i * 37) % 120;
        flows.push_back(make_flow_hl(random_dynamic_sid(), (i % 2) ? 6 : 4, header_lengths[i % 3], set, set));
      end

      // Shortest inner packets first, then whole packets of 96, 128 and 192 bytes
      foreach (flows[i])
        void'(send_flow_strip(flows[i], 8));
      wait_idle();
      check_counters("after back-to-back learns of short packets");
      foreach (flows[i]) begin
        int totals[3] = '{96, 128, 192};
        int inner_header = (flows[i].version == 4) ? 20 : 40;
        int payload = totals[(i / 3) % 3] - flows[i].header_length - inner_header;
        if (payload < 4)
          payload = 4 + i % 29;
        void'(send_flow_strip(flows[i], payload));
      end
      wait_idle();
      check_counters("after back-to-back learns of the same flows");
      if (expected_count[LEARN_NEW] != 96 || expected_count[LEARN_UPDATE] != 96)
        fail("the model did not see 96 new and 96 updated learns");
      restore_all_model(flows);
      wait_idle();
      if (expected_count[RESTORE_TX_PACKETS] != 96)
        fail($sformatf("%0d of 96 flows were restored", expected_count[RESTORE_TX_PACKETS]));
      check_counters("after restoring every flow");

      // Back-to-back learns of new flows into the free ways while restore misses of sets 120 to 123 take tag
      // reads. A miss reads no header bank and holds no set of a learn, so still no learn may be dropped.
      strangers = make_flow_list(8, 120, 4);
      second = {};
      for (int i = 0; i < 64; i++) begin
        int set = (i * 37) % 120;
        second.push_back(make_flow_hl(random_dynamic_sid(), (i % 2) ? 6 : 4, (i % 4) ? 64 : 96, set, set));
      end
      restore_source.gap_percent = 30;
      foreach (second[i]) begin
        void'(send_flow_strip(second[i], random_range(1, 12)));
        for (int k = 0; k < 2; k++) begin
          flow_info f = strangers[random_range(0, strangers.size() - 1)];
          bytes_t inner = flow_inner(f, random_range(1, 60), random32());
          bytes_t none[$];
          bit no_statics[$];
          void'(send_restore(inner, f.iface, none, no_statics, 1));
        end
      end
      wait_idle();
      restore_source.gap_percent = 0;
      check_counters("after back-to-back learns beside restore misses");
      if (expected_count[LEARN_NEW] != 96 + 64)
        fail("the model did not see 64 more new learns");
      restore_all_model(second);
      restore_all_model(flows);
      wait_idle();
      check_counters("after restoring both ways of every set");
      standard_probes();
    endtask

    // C1: BACK-TO-BACK HEADER LENGTHS
    localparam int SIZE_ONE_BYTE   = 0;   // header and one byte, the shortest packet that passes
    localparam int SIZE_SHORT_FLOW = 1;   // header and 16 bytes, the fewest that give a flow a key of its own
    localparam int SIZE_ONE_BEAT   = 2;   // one beat longer than the shortest
    localparam int SIZE_224        = 3;
    localparam int SIZE_LONGEST    = 4;   // the longest strip packet of the workload run
    localparam int SIZE_CLASSES    = 5;
    localparam int HEADER_LENGTHS  = 17;  // 64 to 192 bytes in steps of 8

    function automatic int step_length(stream_step step);
      case (step.size_class)
        SIZE_ONE_BYTE:   return step.header_length + 1;
        SIZE_SHORT_FLOW: return step.header_length + 16;
        SIZE_ONE_BEAT:   return step.header_length + 33;
        SIZE_224:        return 224;
        default:         return 532;
      endcase
    endfunction

    function automatic stream_step make_step(int header_length, int size_class);
      stream_step step = new(header_length, size_class);
      return step;
    endfunction

    typedef int int_list_t[$];

    // Symbols 0 to count - 1 in an order that has every ordered pair, repeats included, as neighbours once.
    // Taking the largest unused successor each time gives a de Bruijn sequence of order 2.
    function automatic int_list_t pair_order(int count);
      bit used[32][32];
      int order[$];
      for (int a = 0; a < 32; a++)
        for (int b = 0; b < 32; b++)
          used[a][b] = 0;
      order.push_back(0);
      forever begin
        int last = order[order.size() - 1];
        int next = -1;
        for (int s = count - 1; s >= 0 && next < 0; s--)
          if (!used[last][s])
            next = s;
        if (next < 0)
          return order;
        used[last][next] = 1;
        order.push_back(next);
      end
    endfunction

    bit     round_sets[SETS];   // sets taken by a flow of the round
    longint header_beats = 0;
    longint header_stalls = 0;

    // The inner packet is an IPv4 or IPv6 packet cut to the size, with flow fields that give a set no other flow
    // of the round has. A one-byte inner packet hashes to 0, so its key is its interface alone, in set 0.
    function automatic void build_step(stream_step step);
      int inner_bytes = step_length(step) - step.header_length;
      flow_info f;
      bytes_t packet;
      if (step.sid >= 0) begin
        f = make_flow_hl(step.sid, 4, step.header_length, 0, SETS - 1);
        step.inner = {8'h45};
      end else begin
        int version = random_percent(50) ? 4 : 6;
        int header = (version == 4) ? 20 : 40;
        int payload = (inner_bytes - header > 4) ? inner_bytes - header : 4;
        logic [31:0] hash;
        f = make_flow_hl(random_dynamic_sid(), version, step.header_length, 0, SETS - 1);
        forever begin
          bytes_t whole;
          f.source6 = random_address(16'h2001);
          f.source4 = random32();
          f.source_port = random_range(1024, 65535);
          whole = flow_inner(f, payload, random32());
          step.inner = whole[0:inner_bytes - 1];
          hash = flow_hash(step.inner);
          if (!round_sets[hash[6:0]] && hash[31:7] != 0)
            break;
        end
        round_sets[hash[6:0]] = 1;
      end
      packet = flow_packet(f, step.inner);

      // TLV bodies are the same in every flow, so they get bytes of their own, or a beat taken from another
      // packet of the same shape could pass unseen
      for (int i = 48 + 16 * f.segments.size() + 2; i < step.header_length; i++)
        packet[i] = random32() & 8'hff;
      step.item = send_strip(packet);
      if (step.item.result.verdict != STRIP_PASS || step.item.result.out.size() != inner_bytes)
        fail($sformatf("a packet of %0d bytes with a %0d-byte header does not pass the strip rules", packet.size(),
                       step.header_length));
      step.iface = step.item.result.iface;
      step.learned = step.item.result.learned;
    endfunction

    // An IP packet with the flow hash of a cut one: the bytes that were sent stay, and flow fields past them are 0
    function automatic bytes_t returned_inner(input bytes_t sent);
      int version = sent[0] >> 4;
      int header = (version == 4) ? 20 : 40;
      int payload = random_range(4, 60);
      bytes_t p;
      p = {};
      for (int i = 0; i < header + payload; i++) begin
        if (i < sent.size())
          p.push_back(sent[i]);
        else if (i < header + 4)
          p.push_back(0);
        else
          p.push_back(random32() & 8'hff);
      end
      if (version == 4)
        put16(p, 2, header + payload);
      else
        put16(p, 4, payload);
      if (flow_hash(p) != flow_hash(sent))
        fail("a returned packet does not keep the flow hash of its stripped packet");
      return p;
    endfunction

    // Strip every packet of the round back to back, then return every flow
    task automatic header_round(stream_step steps[$], int round);
      longint beats = 0;
      longint span;
      for (int s = 0; s < SETS; s++)
        round_sets[s] = s == 0 || s >= PROBE_SETS;
      foreach (steps[i]) begin
        build_step(steps[i]);
        beats += (steps[i].item.data.size() + 31) / 32;
      end
      wait_idle();

      // Stall cycles are counted and printed but do not fail the run. The block drops net_rx_tready for a cycle
      // in some of these streams, which is listed as an open miss of the strip input rate.
      span = steps[steps.size() - 1].item.last_accept - steps[0].item.first_accept + 1;
      header_beats += beats;
      header_stalls += span - beats;
      $display("header round %0d: %0d packets, %0d beats taken on net_rx in %0d cycles", round, steps.size(), beats,
               span);
      check_counters($sformatf("after header round %0d", round));

      foreach (steps[i]) begin
        bytes_t inner = returned_inner(steps[i].inner);
        restore_expect e = send_restore_model(inner, steps[i].iface);
        if (e.may_drop || first_difference(e.alternatives[0], restored_packet(steps[i].learned, inner)) >= 0)
          fail($sformatf("header round %0d: the cache model does not hold the header of packet %0d", round, i));
      end
      wait_idle();
      check_counters($sformatf("after restoring header round %0d", round));
    endtask

    task automatic test_header_pairs();
      stream_step schedule[$];
      int lengths[$];
      int flow_sizes[4] = '{SIZE_SHORT_FLOW, SIZE_ONE_BEAT, SIZE_224, SIZE_LONGEST};
      int order[$];
      int rounds = (HEADER_LENGTHS + 1) / 2;
      int chunk;
      int at = 0;
      int packets = 0;
      int singles = 0;
      bit pair_seen[HEADER_LENGTHS][HEADER_LENGTHS];
      bit size_seen[HEADER_LENGTHS][SIZE_CLASSES];
      bit extreme_seen[2][SIZE_CLASSES][SIZE_CLASSES];
      start_up();
      for (int h = 0; h < HEADER_LENGTHS; h++)
        lengths.push_back(64 + 8 * h);
      foreach (pair_seen[a, b])
        pair_seen[a][b] = 0;
      foreach (size_seen[h, k])
        size_seen[h][k] = 0;
      foreach (extreme_seen[d, a, b])
        extreme_seen[d][a][b] = 0;

      // Runs of three flows at every header length and size
      foreach (lengths[h])
        foreach (flow_sizes[k])
          repeat (3)
            schedule.push_back(make_step(lengths[h], flow_sizes[k]));

      // Every ordered pair of header lengths, at the shortest size that has a flow of its own
      order = pair_order(HEADER_LENGTHS);
      foreach (order[i])
        schedule.push_back(make_step(lengths[order[i]], SIZE_SHORT_FLOW));

      // 192 and 64-byte headers in turn, with every ordered pair of sizes in both orders
      order = pair_order(4);
      for (int start = 0; start < 2; start++)
        foreach (order[i])
          schedule.push_back(make_step(((i + start) % 2) ? 64 : 192, flow_sizes[order[i]]));

      // Rounds of about 60 packets, each starting with the size and length the last one ended with. The key of a
      // one-byte packet is its interface alone, in set 0, which holds two, so a round takes one of interface 3 and
      // one of interface 17, far apart, each between two packets with a header at the other end of the range.
      chunk = (schedule.size() + rounds - 1) / rounds;
      for (int r = 0; r < rounds; r++) begin
        stream_step steps[$];
        int stop = (at + chunk < schedule.size()) ? at + chunk : schedule.size();
        if (r > 0)
          steps.push_back(make_step(schedule[at - 1].header_length, schedule[at - 1].size_class));
        for (int i = at; i < stop; i++) begin
          steps.push_back(make_step(schedule[i].header_length, schedule[i].size_class));
          for (int slot = 0; slot < 2; slot++) begin
            int h = 2 * r + slot;
            if (i == at + (1 + slot) * chunk / 3 && h < HEADER_LENGTHS) begin
              int other = (lengths[h] > 128) ? 64 : 192;
              stream_step single = make_step(lengths[h], SIZE_ONE_BYTE);
              single.sid = slot ? 2 : 0;
              steps.push_back(make_step(other, SIZE_SHORT_FLOW));
              steps.push_back(single);
              steps.push_back(make_step(other, SIZE_SHORT_FLOW));
              steps.push_back(make_step(schedule[i].header_length, schedule[i].size_class));
              singles++;
            end
          end
        end
        at = stop;

        foreach (steps[i]) begin
          int h = (steps[i].header_length - 64) / 8;
          size_seen[h][steps[i].size_class] = 1;
          if (i > 0) begin
            int previous = (steps[i - 1].header_length - 64) / 8;
            pair_seen[previous][h] = 1;
            if (steps[i - 1].header_length + steps[i].header_length == 256 && h % 16 == 0)
              extreme_seen[h / 16][steps[i - 1].size_class][steps[i].size_class] = 1;
          end
        end
        packets += steps.size();
        header_round(steps, r);
      end

      // The schedule must hold what the run claims
      foreach (pair_seen[a, b])
        if (!pair_seen[a][b])
          fail($sformatf("headers of %0d and %0d bytes never came back to back", lengths[a], lengths[b]));
      foreach (size_seen[h, k])
        if (!size_seen[h][k])
          fail($sformatf("no packet of size class %0d with a %0d-byte header was sent", k, lengths[h]));
      foreach (extreme_seen[d, a, b])
        if (a != SIZE_ONE_BYTE && b != SIZE_ONE_BYTE && !extreme_seen[d][a][b])
          fail($sformatf("size classes %0d and %0d never came back to back in order %0d of 192 and 64", a, b, d));
      if (expected_count[LEARN_NEW] + expected_count[LEARN_UPDATE] != packets)
        fail($sformatf("the model counted %0d learns for %0d packets", expected_count[LEARN_NEW] +
                       expected_count[LEARN_UPDATE], packets));
      if (expected_count[LEARN_UPDATE] != singles - 2)
        fail($sformatf("the model counted %0d updates for %0d one-byte packets, all but two of them updates",
                       expected_count[LEARN_UPDATE], singles));
      $display("header pairs: %0d packets in %0d rounds, %0d of them one byte long, %0d new and %0d updated learns",
               packets, rounds, singles, expected_count[LEARN_NEW], expected_count[LEARN_UPDATE]);
      $display("header pairs: net_rx stalled %0d cycles in %0d back-to-back beats", header_stalls, header_beats);
      if (header_stalls != 0)
        fail($sformatf("net_rx stalled %0d cycles behind back-to-back packets of 64 bytes or more", header_stalls));
      standard_probes();
    endtask

    // LATE LEARNS
    // Learn sets come first, then the flows that restores hit during a burst, then those that miss
    localparam int LATE_SETS      = 96;
    localparam int RESIDENT_FIRST = 96;
    localparam int RESIDENTS      = 16;
    localparam int STRANGER_FIRST = 112;
    localparam int STRANGERS      = 12;

    // A dynamic packet of a random interface, cut to inner_bytes past the header, in a learn set of its own
    function automatic stream_step late_step(int header_length, int inner_bytes);
      stream_step step = new(header_length, -1);
      int version = random_percent(50) ? 4 : 6;
      int header = (version == 4) ? 20 : 40;
      int payload = (inner_bytes - header > 4) ? inner_bytes - header : 4;
      flow_info f = make_flow_hl(random_dynamic_sid(), version, header_length, 0, SETS - 1);
      logic [31:0] hash;
      bytes_t packet;
      forever begin
        bytes_t whole;
        f.source6 = random_address(16'h2001);
        f.source4 = random32();
        f.source_port = random_range(1024, 65535);
        whole = flow_inner(f, payload, random32());
        step.inner = whole[0:inner_bytes - 1];
        hash = flow_hash(step.inner);
        if (!round_sets[hash[6:0]] && hash[31:7] != 0)
          break;
      end
      round_sets[hash[6:0]] = 1;
      packet = flow_packet(f, step.inner);
      for (int i = 48 + 16 * f.segments.size() + 2; i < header_length; i++)
        packet[i] = random32() & 8'hff;
      step.item = send_strip(packet);
      if (step.item.result.verdict != STRIP_PASS || step.item.result.is_static)
        fail($sformatf("a late-learn packet of %0d bytes with a %0d-byte header is not a dynamic pass",
                       packet.size(), header_length));
      step.iface = step.item.result.iface;
      step.learned = step.item.result.learned;
      return step;
    endfunction

    int late_hits;
    int late_misses;

    // One beat of restore traffic for every beat of the burst, each a miss or, with hits on, a hit in one case
    // of four
    task automatic late_restores(int beats, bit hits, flow_info residents[$], flow_info strangers[$]);
      for (int k = 0; k < beats; k++) begin
        if (hits && random_percent(25)) begin
          flow_info f = residents[random_range(0, residents.size() - 1)];
          restore_expect e = send_restore_model(flow_inner(f, random_range(4, 12), random32()), f.iface);
          if (e.may_drop)
            fail("a resident flow is not in the cache model");
          late_hits++;
        end else begin
          flow_info f = strangers[random_range(0, strangers.size() - 1)];
          restore_expect e = send_restore_model(flow_inner(f, random_range(4, 12), random32()), f.iface);
          if (!e.may_drop)
            fail("a flow that must miss is in the cache model");
          late_misses++;
        end
      end
    endtask

    // A burst of back-to-back learns beside a stream of restore keys, then every learned flow returned
    task automatic late_round(int round, bit hits, flow_info residents[$], flow_info strangers[$]);
      stream_step steps[$];
      restore_expect returns[$];
      int three_beat = 0;
      int neighbours = 0;
      int written = 0;
      int dropped = 0;
      for (int s = 0; s < SETS; s++)
        round_sets[s] = s >= LATE_SETS;
      late_hits = 0;
      late_misses = 0;
      learn_exact = !hits;

      // Three-beat packets of 64 to 80-byte headers among short packets of every header length
      for (int i = 0; i < LATE_SETS; i++) begin
        stream_step step;
        if (random_percent(60)) begin
          int header_length = 64 + 8 * random_range(0, 2);
          step = late_step(header_length, random_range(16, 96 - header_length));
        end else
          step = late_step(random_header_length(), random_range(16, 40));
        steps.push_back(step);
        late_restores((step.item.data.size() + 31) / 32, hits, residents, strangers);
      end
      // Counted in a loop of their own, because Verilator 5.046 lost the counts made in the loop above
      foreach (steps[i])
        if (steps[i].item.data.size() <= 96) begin
          three_beat++;
          if (i > 0 && steps[i - 1].item.data.size() <= 96 &&
              (steps[i - 1].header_length != steps[i].header_length || steps[i - 1].iface != steps[i].iface))
            neighbours++;
        end
      if (neighbours < 10)
        fail($sformatf("late-learn round %0d: only %0d three-beat packets follow another of another header or interface",
                       round, neighbours));

      // The restore keys must still be coming when the last learn is requested
      while (steps[steps.size() - 1].item.last_accept < 0)
        @(posedge core_clk);
      if (restore_source.queue.size() == 0)
        fail($sformatf("late-learn round %0d: the restore stream ended before the last learn", round));
      wait_idle();

      // Without hits no learn may be dropped. With hits a learn may meet a bank read, so each flow that misses
      // is counted as a bank drop and each that hits as a new learn, which the counters must match exactly.
      foreach (steps[i]) begin
        bytes_t inner = returned_inner(steps[i].inner);
        bytes_t expected = restored_packet(steps[i].learned, inner);
        restore_expect e;
        if (hits) begin
          bytes_t alternatives[$];
          bit statics[$];
          alternatives.push_back(expected);
          statics.push_back(0);
          e = send_restore(inner, steps[i].iface, alternatives, statics, 1);
        end else begin
          e = send_restore_model(inner, steps[i].iface);
          if (e.may_drop || first_difference(e.alternatives[0], expected) >= 0)
            fail($sformatf("late-learn round %0d: the cache model does not hold the header of packet %0d", round, i));
        end
        returns.push_back(e);
      end
      wait_idle();
      if (hits) begin
        foreach (steps[i]) begin
          if (returns[i].matched == 0) begin
            bytes_t out;
            bit from_static;
            if (cache.learn(steps[i].iface, steps[i].item.result.hash, steps[i].learned) != LEARNED_NEW)
              fail($sformatf("late-learn round %0d: packet %0d is not a new learn in the cache model", round, i));
            void'(cache.restore(steps[i].iface, 0, returns[i].source.data, out, from_static));
            expected_count[LEARN_NEW]++;
            written++;
          end else begin
            expected_count[LEARN_DROP_BANK]++;
            dropped++;
          end
        end
        learn_exact = 1;
        if (written == 0)
          fail($sformatf("late-learn round %0d: no learn was written, so no header was checked", round));
      end else
        written = LATE_SETS;
      check_counters($sformatf("after late-learn round %0d", round));
      $display("late-learn round %0d: %0d packets, %0d of three beats, %0d behind another of another header or interface, restores %0d hits %0d misses, learns %0d written %0d dropped",
               round, steps.size(), three_beat, neighbours, late_hits, late_misses, written, dropped);
    endtask

    // Learns answered late: the tag read port is taken by restore keys in most cycles
    task automatic test_late_learns();
      flow_info residents[$];
      flow_info strangers[$];
      start_up();
      residents = make_flow_list(RESIDENTS, RESIDENT_FIRST, RESIDENTS);
      strangers = make_flow_list(STRANGERS, STRANGER_FIRST, STRANGERS);
      foreach (residents[i])
        void'(send_flow_strip(residents[i], random_range(20, 100)));
      wait_idle();
      check_counters("after learning the resident flows");

      // Round 0 meets misses only, the others misses and hits, on the same sets, so the later rounds also fill
      // the second way and then replace the least recently used one
      for (int round = 0; round < 4; round++)
        late_round(round, round > 0, residents, strangers);
      standard_probes();
    endtask

    // R2: LEARNS AND RESTORES OF ONE SET
    task automatic test_same_set();
      flow_info flows[$];
      int set = random_range(0, 119);
      start_up();
      for (int i = 0; i < 4; i++)
        flows.push_back(make_flow_hl((i == 1) ? 2 : ((i == 3) ? 3 : 0), (i % 2) ? 6 : 4, 64 + 32 * i, set, set));
      void'(send_flow_strip(flows[0], 40));
      wait_idle();
      void'(send_flow_strip(flows[1], 40));
      wait_idle();
      check_counters("after learning two flows of one set");

      // Both ways stay cached, since updates cannot evict, so every restore must hit
      learn_exact = 0;
      restore_sink.ready_mode = READY_PATTERN;
      restore_sink.pattern_on = 1;
      restore_sink.pattern_off = 3;
      for (int i = 0; i < 80; i++) begin
        void'(send_flow_strip(flows[i % 2], random_range(20, 120)));
        void'(send_restore_flow(flows[(i / 2) % 2], random_range(20, 200), 1));
      end
      wait_idle();
      check_counters("after updates under net_tx backpressure");

      // Four flows in two ways: restores hit their own header or miss
      restore_sink.ready_mode = READY_RANDOM;
      restore_sink.ready_percent = 40;
      for (int i = 0; i < 100; i++) begin
        void'(send_flow_strip(flows[random_range(0, 3)], random_range(20, 120)));
        void'(send_restore_flow(flows[random_range(0, 3)], random_range(20, 200), 0));
      end
      wait_idle();
      check_counters("after replacements under net_tx backpressure");
      $display("same set %0d: %0d restored, %0d missed", set, expected_count[RESTORE_TX_PACKETS],
               expected_count[RESTORE_MISS]);
      restore_sink.ready_mode = READY_ALWAYS;
      learn_exact = 1;
      held_way_scenario((set == sids[2].iface) ? sids[3].iface : sids[2].iface);
      standard_probes();
    endtask

    // Scenario C7: a learn whose only victim is the way of a restore held by net_tx. The learn is swept over the
    // cycles after the restore's lookup. It must be dropped while the restore still reads the way, and may replace
    // the way once every header beat has been read, so the restored packet must be whole in both cases.
    task automatic held_way_scenario(int iface);
      flow_info first = make_flow_hl(0, 6, 192, iface, iface);
      flow_info other = make_flow_hl(0, 4, 64, iface, iface);
      bytes_t header = make_flow_hl(1, 6, 64, 0, 119).learned;
      longint end_sent;
      longint end_done;
      bytes_t inner;
      int held_before;
      wait_idle();
      static_write(iface, 1, header, end_sent, end_done);
      held_before = held;
      for (int delay = 0; delay <= 24; delay += 3) begin
        longint previous_count[NUM_COUNTERS];
        longint next_count[NUM_COUNTERS];
        restore_expect e;
        void'(send_flow_strip(first, 40));
        wait_idle();
        read_learn_counters(previous_count);
        restore_sink.ready_mode = READY_PATTERN;
        restore_sink.pattern_on = 0;
        restore_sink.pattern_off = 1;
        e = send_restore_flow(first, 100, 1);
        while (e.source.first_accept < 0)
          @(posedge core_clk);
        core_cycles(delay);
        learn_exact = 0;
        void'(send_flow_strip(other, 30));
        while (strip_expected.size() > 0)
          @(posedge core_clk);
        core_cycles(60);
        restore_sink.ready_mode = READY_ALWAYS;
        wait_idle();
        learn_exact = 1;
        read_learn_counters(next_count);
        for (int n = LEARN_NEW; n <= LEARN_DROP_PINNED; n++)
          expected_count[n] = next_count[n];
        if (next_count[LEARN_DROP_HELD] == previous_count[LEARN_DROP_HELD] + 1)
          held++;
        else if (next_count[LEARN_NEW] == previous_count[LEARN_NEW] + 1)
          void'(cache.learn(other.iface, other.hash, other.learned));
        else
          fail("a learn into the way of a held restore was neither dropped as held nor written as new");
        inner = flow_inner(first, 60, random32());
        void'(send_restore_model(inner, first.iface));
        inner = flow_inner(other, 60, random32());
        void'(send_restore_model(inner, other.iface));
        wait_idle();
      end
      static_remove(iface, 1);
      check_counters("after the held-way case");
      $display("held-way case: %0d of 9 learns dropped as held", held - held_before);
    endtask

    // R3: LRU AND AGING
    task automatic test_lru_aging();
      flow_info first[$];
      flow_info second[$];
      flow_info last_flow;
      flow_info static_flow;
      bytes_t inner;
      restore_expect e;
      longint learned_at;
      longint end_sent;
      longint end_done;
      int set = random_range(0, 59);
      int set_aging = random_range(60, 119);
      int static_iface_id;
      flow_info last_list[$];
      start_up();
      static_iface_id = sids[1].iface;
      for (int i = 0; i < 3; i++) begin
        first.push_back(make_flow_hl(random_dynamic_sid(), 6, 64 + 8 * i, set, set));
        second.push_back(make_flow_hl(random_dynamic_sid(), 4, 96 + 8 * i, set_aging, set_aging));
      end

      // Aging off: F1 and F2 fill the set, a hit on F1 makes F2 the victim of F3
      void'(send_flow_strip(first[0], 30));
      wait_idle();
      void'(send_flow_strip(first[1], 30));
      wait_idle();
      restore_all_model(first[0:0]);
      wait_idle();
      void'(send_flow_strip(first[2], 30));
      wait_idle();
      if (cache.find(set, first[1].iface, first[1].hash[31:7]) >= 0)
        fail("the model kept F2");
      restore_all_model(first);
      wait_idle();
      if (expected_count[RESTORE_MISS] != 1)
        fail("the model expects other than one miss");
      check_counters("after the LRU case without aging");

      // Nothing ages while AGE_INTERVAL is 0
      core_cycles(2500);
      restore_all_model(first);
      wait_idle();
      check_counters("after idle time with aging off");

      // The same case with aging running
      ring_write(ADDR_AGE_INTERVAL, 64);
      learn_one(second[0], learned_at);
      learn_one(second[1], learned_at);
      restore_all_model(second[0:0]);
      wait_idle();
      learn_one(second[2], learned_at);
      if (cache.find(set_aging, second[1].iface, second[1].hash[31:7]) >= 0)
        fail("the model kept F2 of the second set");
      restore_all_model(second);
      wait_idle();
      check_counters("after the LRU case with aging running");

      // A static entry never ages
      static_flow = make_flow_hl(1, 6, 112, 0, 119);
      static_iface[static_iface_id] = 1;
      write_static_iface();
      static_write(static_iface_id, 0, static_flow.learned, end_sent, end_done);

      // Aging every 4 cycles: an entry goes between 15 and 16 passes of 128 visits after its learn
      ring_write(ADDR_AGE_INTERVAL, 4);
      last_flow = make_flow_hl(0, 6, 80, 0, 119);
      learn_one(last_flow, learned_at);
      while (cycle < learned_at + 14 * 512 - 150)
        @(posedge core_clk);
      inner = flow_inner(last_flow, 50, random32());
      e = send_restore_model(inner, last_flow.iface);
      if (e.may_drop)
        fail("the model expects the last flow to be gone");
      inner = flow_inner(static_flow, 50, random32());
      void'(send_restore_model(inner, static_iface_id));
      wait_idle();
      while (cycle < learned_at + 17 * 512 + 200)
        @(posedge core_clk);
      expected_count[AGED_OUT] = cache.valid_dynamic_entries();
      for (int s = 0; s < SETS; s++)
        for (int w = 0; w < WAYS; w++)
          if (!cache.entry[s][w].pinned)
            cache.entry[s][w].valid = 0;
      restore_all_model(first);
      restore_all_model(second);
      last_list.push_back(last_flow);
      restore_all_model(last_list);
      inner = flow_inner(static_flow, 70, random32());
      void'(send_restore_model(inner, static_iface_id));
      wait_idle();
      ring_write(ADDR_AGE_INTERVAL, 0);
      check_counters("after aging out");
      if (expected_count[AGED_OUT] < 5)
        fail($sformatf("only %0d entries were expected to age out", expected_count[AGED_OUT]));
      standard_probes();
    endtask

    // R4 AND S1, S2: STATIC REWRITE UNDER RESTORE TRAFFIC
    bit feeder_running;

    // Counts kept across a loop that declares variables and waits are members, read as a difference after the
    // loop, because Verilator 5.046 was seen to read such a count as the constant set before the loop
    int          held;
    int          written;
    longint      previous[2];
    int unsigned row_value[8];

    task automatic test_static_rewrite();
      localparam int REWRITES = 10;
      flow_info dynamic_flows[$];
      bytes_t headers[$];
      longint end_sent[REWRITES + 1];
      longint end_done[REWRITES + 1];
      longint remove_sent;
      longint remove_done;
      int iface;
      int last_index = 0;
      int seen[REWRITES + 2];
      start_up();
      iface = sids[1].iface;
      for (int i = 0; i <= REWRITES; i++) begin
        flow_info f = make_flow_hl(1, 6, (i == 0) ? 112 : ((i == REWRITES) ? 192 : 64 + 8 * (i % 5)), 0, 119);
        headers.push_back(f.learned);
      end
      dynamic_flows = make_flow_list(8, 64, 56);
      foreach (dynamic_flows[i])
        void'(send_flow_strip(dynamic_flows[i], 40));
      wait_idle();
      static_iface[iface] = 1;
      write_static_iface();
      static_write(iface, 0, headers[0], end_sent[0], end_done[0]);
      for (int i = 0; i < 6; i++) begin
        bytes_t inner = flow_inner(random_flow(0, 119), random_range(20, 200), random32());
        void'(send_restore_model(inner, iface));
      end
      wait_idle();
      check_counters("after the first static header");

      // Full restore traffic with random net_tx_tready while the header is rewritten and then removed
      keep_history = 1;
      feeder_running = 1;
      restore_sink.ready_mode = READY_RANDOM;
      restore_sink.ready_percent = 80;
      fork
        while (feeder_running) begin
          if (restore_source.queue.size() < 6) begin
            if (random_percent(67)) begin
              flow_info inner_flow = random_flow(0, 119);
              bytes_t inner = flow_inner(inner_flow, random_range(4, 200), random32());
              bytes_t alternatives[$];
              bit statics[$];
              foreach (headers[h]) begin
                alternatives.push_back(restored_packet(headers[h], inner));
                statics.push_back(1);
              end
              void'(send_restore(inner, iface, alternatives, statics, 1, 0, 1));
            end else
              void'(send_restore_flow(dynamic_flows[random_range(0, dynamic_flows.size() - 1)],
                                      random_range(20, 200), 1));
          end
          @(posedge core_clk);
        end
      join_none

      // Every second rewrite carries row and length values in the fields its commands do not use
      for (int k = 1; k <= REWRITES; k++) begin
        core_cycles(random_range(50, 250));
        fill_unused_fields = k % 2;
        static_write(iface, k % 2, headers[k], end_sent[k], end_done[k]);
      end
      fill_unused_fields = 0;
      core_cycles(200);
      remove_sent = cycle;
      static_remove(iface, REWRITES % 2);
      remove_done = cycle;
      core_cycles(300);
      feeder_running = 0;
      restore_sink.ready_mode = READY_ALWAYS;
      wait_idle();
      keep_history = 0;

      // Header k from the acknowledge of its END, never an older one, and no miss before the REMOVE
      foreach (restore_history[i]) begin
        restore_expect r = restore_history[i];
        longint accepted = r.source.first_accept;
        int index = (r.matched < 0) ? REWRITES + 1 : r.matched;
        int low = 0;
        int high = 0;
        if (r.label != 1)
          continue;
        for (int k = 1; k <= REWRITES; k++) begin
          if (accepted > end_done[k])
            low = k;
          if (accepted >= end_sent[k])
            high = k;
        end
        if (accepted > remove_done)
          low = REWRITES + 1;
        if (accepted >= remove_sent)
          high = REWRITES + 1;
        if (index < low || index > high || index < last_index)
          fail($sformatf("a static packet accepted at cycle %0d got %s, allowed %0d to %0d after %0d",
                         accepted, (index > REWRITES) ? "a miss" : $sformatf("header %0d", index), low, high,
                         last_index));
        last_index = index;
        seen[index]++;
      end
      for (int k = 0; k <= REWRITES + 1; k++)
        if (seen[k] == 0)
          fail($sformatf("no static packet saw %s", (k > REWRITES) ? "the removal" : $sformatf("header %0d", k)));
      $display("static packets: %0d with the first header, %0d with the last, %0d missed after the removal",
               seen[0], seen[REWRITES], seen[REWRITES + 1]);
      check_counters("after the static rewrites");
      static_iface[iface] = 0;
      write_static_iface();
      static_under_streams();
      check_counters("after static commands under restore streams");
      standard_probes();
    endtask

    // Scenarios C1 and C2: static commands to the set of a restore stream always finish
    task automatic static_under_streams();
      int set = sids[2].iface;
      flow_info cached = make_flow_hl(0, 4, 64, set, set);
      flow_info strangers[$];
      bytes_t header = make_flow_hl(1, 6, 64, 0, 119).learned;
      bytes_t second_header = make_flow_hl(1, 4, 96, 0, 119).learned;
      longint begin_sent;
      longint begin_done;
      longint end_sent;
      longint end_done;
      int hits_after = 0;
      for (int i = 0; i < 4; i++)
        strangers.push_back(make_flow_hl(3, 4, 64, set, set));
      void'(send_flow_strip(cached, 20));
      wait_idle();

      // C1: BEGIN on the way of a flow whose one-beat restores keep coming, with net_tx held in stretches
      keep_history = 1;
      restore_history = {};
      feeder_running = 1;
      restore_sink.ready_mode = READY_PATTERN;
      restore_sink.pattern_on = 2;
      restore_sink.pattern_off = 12;
      fork
        while (feeder_running) begin
          if (restore_source.queue.size() < 2)
            void'(send_restore_flow(cached, 4, 0));
          @(posedge core_clk);
        end
      join_none
      core_cycles(200);
      begin_sent = cycle;
      ring_write(ADDR_STATIC_CMD, static_command(CMD_BEGIN, set, 0, 0, 0));
      begin_done = cycle;
      cache.static_begin(set, 0);
      for (int r = 0; r < 2; r++) begin
        logic [255:0] bits;
        for (int b = 0; b < 32; b++)
          bits[8 * b +: 8] = header[32 * r + b];
        for (int w = 0; w < 8; w++)
          ring_write(ADDR_STATIC_ROW + w, bits[32 * w +: 32]);
        ring_write(ADDR_STATIC_CMD, static_command(CMD_ROW, set, 0, r, 0));
        cache.static_row(set, 0, r, bits);
      end
      end_sent = cycle;
      ring_write(ADDR_STATIC_CMD, static_command(CMD_END, set, 0, 0, 64));
      end_done = cycle;
      cache.static_end(set, 0, 64);
      while (cycle < begin_done + 2000)
        @(posedge core_clk);
      feeder_running = 0;
      restore_sink.ready_mode = READY_ALWAYS;
      wait_idle();
      keep_history = 0;
      foreach (restore_history[i]) begin
        longint accepted = restore_history[i].source.first_accept;
        if (accepted < begin_sent && restore_history[i].matched < 0)
          fail($sformatf("a restore accepted at cycle %0d before the BEGIN missed", accepted));
        if (accepted > begin_done && restore_history[i].matched >= 0)
          fail($sformatf("a restore accepted at cycle %0d after the BEGIN hit the reserved way", accepted));
      end

      // C2: ROW and END while every cycle brings a lookup of the set that misses
      feeder_running = 1;
      fork
        while (feeder_running) begin
          if (restore_source.queue.size() < 2) begin
            flow_info f = strangers[random_range(0, strangers.size() - 1)];
            bytes_t inner = flow_inner(f, 4, random32());
            bytes_t none[$];
            bit no_statics[$];
            void'(send_restore(inner, f.iface, none, no_statics, 1));
          end
          @(posedge core_clk);
        end
      join_none
      core_cycles(100);
      fill_unused_fields = 1;
      static_write(set, 1, second_header, end_sent, end_done);
      fill_unused_fields = 0;
      core_cycles(100);
      feeder_running = 0;
      wait_idle();

      // The interface now gets the second header
      static_iface[set] = 1;
      write_static_iface();
      void'(send_restore_model(flow_inner(strangers[0], 30, random32()), set));
      wait_idle();
      static_iface[set] = 0;
      write_static_iface();
      static_remove(set, 0);
      static_remove(set, 1);
      $display("static commands under restore streams: BEGIN took %0d cycles", begin_done - begin_sent);
    endtask

    function automatic void refresh_flow(flow_info f);
      bytes_t inner = flow_inner(f, 64, 1);
      bytes_t packet;
      strip_result r;
      f.hash = flow_hash(inner);
      packet = flow_packet(f, inner);
      r = strip(packet, sids);
      f.learned = r.learned;
      f.header_length = r.header_length;
    endfunction

    // R5: FLOWS THAT DIFFER BEYOND THE FIRST BEAT
    task automatic test_flows();
      flow_info pair[$];
      flow_info ipv4_pair[$];
      flow_info other;
      logic [127:0] source = random_address(16'h2001);
      logic [31:0] source4 = random32();
      start_up();
      for (int i = 0; i < 2; i++) begin
        flow_info f = make_flow((i == 0) ? 0 : 2, 6, 2 + 3 * i, 8 * i, 0, 119);
        f.source6 = source;
        f.destination6 = 128'h20 + i;
        f.source_port = 40000;
        f.destination_port = 443;
        f.protocol = 6;
        refresh_flow(f);
        pair.push_back(f);
        f = make_flow((i == 0) ? 3 : 0, 4, 1 + i, 16, 0, 119);
        f.source4 = source4;
        f.destination4 = 32'h0a000020 + i;
        f.source_port = 40000;
        f.destination_port = 443;
        f.protocol = 17;
        refresh_flow(f);
        ipv4_pair.push_back(f);
      end
      // Each pair shares a set by design, and the two pairs must not share one
      while (ipv4_pair[0].hash[6:0] == pair[0].hash[6:0] || ipv4_pair[1].hash[6:0] == pair[0].hash[6:0]) begin
        source4 = random32();
        foreach (ipv4_pair[i]) begin
          ipv4_pair[i].source4 = source4;
          refresh_flow(ipv4_pair[i]);
        end
      end
      if (pair[0].hash == pair[1].hash || ipv4_pair[0].hash == ipv4_pair[1].hash)
        fail("the two flows of a pair have one hash in the model");
      $display("IPv6 pair in sets %0d and %0d, IPv4 pair in sets %0d and %0d", pair[0].hash[6:0],
               pair[1].hash[6:0], ipv4_pair[0].hash[6:0], ipv4_pair[1].hash[6:0]);
      foreach (pair[i]) begin
        void'(send_flow_strip(pair[i], 60));
        void'(send_flow_strip(ipv4_pair[i], 60));
      end
      wait_idle();

      // Hop limit, TTL, ECN, identification and checksums change on the way back
      for (int round = 0; round < 4; round++) begin
        restore_all_model(pair);
        restore_all_model(ipv4_pair);
      end
      wait_idle();
      if (expected_count[RESTORE_TX_PACKETS] != 16)
        fail("the model did not restore all 16 packets of the pairs");
      check_counters("after the flow pairs");

      // Another IP version hashes bytes 0 to 11 only and is malformed on restore
      other = make_flow(0, 5, 2, 0, 0, 119);
      void'(send_flow_strip(other, 64));
      wait_idle();
      other.destination6 = random_address(16'h2001);
      other.destination_port = random_range(1, 65535);
      void'(send_flow_strip(other, 64));
      wait_idle();
      if (expected_count[LEARN_UPDATE] != 1)
        fail("the model did not take the second packet of the other version as an update");
      begin
        bytes_t inner = flow_inner(other, 64, random32());
        void'(send_restore_model(inner, other.iface));
      end
      wait_idle();
      check_counters("after a flow of another IP version");

      // Such a flow is learned into the set its first twelve bytes name, where it replaces the LRU way. Sets 120 to
      // 123 hold no other flow of this run.
      for (int k = 0; k < 3; k++) begin
        int versions[3] = '{5, 8, 15};
        int set = 120 + k;
        flow_info older = make_flow_hl(2, 4, 64 + 8 * k, set, set);
        flow_info newer = make_flow_hl(3, 6, 96 + 8 * k, set, set);
        flow_info version_flow = make_flow(0, versions[k], 1 + k, 0, set, set);
        flow_info both[$];
        void'(send_flow_strip(older, 40));
        wait_idle();
        void'(send_flow_strip(newer, 40));
        wait_idle();
        void'(send_flow_strip(version_flow, 64));
        wait_idle();
        if (cache.find(set, older.iface, older.hash[31:7]) >= 0 ||
            cache.find(set, newer.iface, newer.hash[31:7]) < 0)
          fail("the model did not replace the older flow with the flow of another IP version");
        both = '{older, newer};
        restore_all_model(both);
        wait_idle();
      end
      check_counters("after flows of other IP versions in full sets");

      latency_probes(pair);
      latency_probes(ipv4_pair);
      standard_probes();
    endtask

    // R6: BACKPRESSURE AND INPUT GAPS
    bit mode_changer_running;

    task automatic change_modes();
      stream_sink sinks[2];
      sinks[0] = strip_sink;
      sinks[1] = restore_sink;
      foreach (sinks[i]) begin
        case (random_range(0, 2))
          0: sinks[i].ready_mode = READY_ALWAYS;
          1: begin
            sinks[i].ready_mode = READY_RANDOM;
            sinks[i].ready_percent = random_range(15, 90);
          end
          default: begin
            sinks[i].ready_mode = READY_PATTERN;
            sinks[i].pattern_on = random_range(1, 4);
            sinks[i].pattern_off = random_range(1, 5);
          end
        endcase
      end
      strip_source.gap_percent = random_range(0, 50);
      restore_source.gap_percent = random_range(0, 50);
    endtask

    task automatic test_backpressure();
      flow_info old_flows[$];
      flow_info new_flows[$];
      flow_info unknown_flows[$];
      flow_info static_flow;
      start_up();
      old_flows = make_flow_list(32, 0, 64);
      new_flows = make_flow_list(40, 64, 56);
      unknown_flows = make_flow_list(16, 0, 120);
      static_flow = make_flow_hl(1, 4, 88, 0, 119);
      foreach (old_flows[i])
        void'(send_flow_strip(old_flows[i], random_range(20, 100)));
      wait_idle();
      check_counters("after learning");

      learn_exact = 0;
      mode_changer_running = 1;
      fork
        while (mode_changer_running) begin
          change_modes();
          core_cycles(random_range(100, 600));
        end
      join_none
      for (int i = 0; i < 260; i++) begin
        int pick = random_range(0, 99);
        if (pick < 45)
          void'(send_flow_strip(new_flows[random_range(0, new_flows.size() - 1)], random_range(1, 300)));
        else if (pick < 65)
          void'(send_flow_strip(old_flows[random_range(0, old_flows.size() - 1)], random_range(1, 300)));
        else if (pick < 75)
          void'(send_flow_strip(static_flow, random_range(1, 300)));
        else begin
          bytes_t inner = flow_inner(new_flows[0], random_range(1, 200), random32());
          bytes_t packet = flow_packet(new_flows[0], inner);
          if (pick < 87)
            put_addr(packet, 24, random_address(16'hfc01));
          else
            packet[43] = 0;
          void'(send_strip(packet));
        end
        pick = random_range(0, 99);
        if (pick < 70)
          void'(send_restore_flow(old_flows[random_range(0, old_flows.size() - 1)], random_range(1, 400), 1));
        else if (pick < 90) begin
          flow_info f = unknown_flows[random_range(0, unknown_flows.size() - 1)];
          bytes_t inner = flow_inner(f, random_range(1, 300), random32());
          bytes_t none[$];
          bit no_statics[$];
          void'(send_restore(inner, f.iface, none, no_statics, 1));
        end else begin
          bytes_t inner = flow_inner(old_flows[0], random_range(1, 300), random32());
          bytes_t none[$];
          bit no_statics[$];
          inner[0] = random_percent(50) ? 8'h00 : 8'h75;
          void'(send_restore(inner, old_flows[0].iface, none, no_statics, 1));
        end
      end
      wait_idle(400000);
      mode_changer_running = 0;
      core_cycles(700);
      strip_sink.ready_mode = READY_ALWAYS;
      restore_sink.ready_mode = READY_ALWAYS;
      strip_source.gap_percent = 0;
      restore_source.gap_percent = 0;
      wait_idle();
      check_counters("after backpressure");
      standard_probes();
    endtask

    // BANK CONFLICTS AND COUNTERS WHILE COUNTING
    task automatic test_bank_conflict();
      flow_info old_flows[$];
      flow_info new_flows[$];
      longint clear_before;
      longint clear_after;
      longint values[NUM_COUNTERS];
      int counters_read[2] = '{STRIP_RX_PACKETS, RESTORE_RX_PACKETS};
      start_up();
      old_flows = make_flow_list(24, 0, 64);
      new_flows = make_flow_list(40, 64, 56);
      foreach (old_flows[i])
        void'(send_flow_strip(old_flows[i], random_range(20, 100)));
      wait_idle();
      check_counters("after learning");

      // Learns of other sets meet restore bank reads in most cycles
      learn_exact = 0;
      for (int i = 0; i < 300; i++) begin
        void'(send_flow_strip(new_flows[random_range(0, new_flows.size() - 1)], random_range(10, 120)));
        void'(send_restore_flow(old_flows[random_range(0, old_flows.size() - 1)], random_range(10, 200), 1));
      end

      // Counters read while they count lie between the events before the request and after the response
      previous = '{0, 0};
      for (int k = 0; k < 6; k++) begin
        foreach (counters_read[j]) begin
          int n = counters_read[j];
          longint low = expected_count[n];
          longint high;
          int unsigned data;
          ring_read(ADDR_COUNTER + n, data);
          high = expected_count[n];
          if (data < low || data > high || data < previous[j])
            fail($sformatf("%s read %0d while counting, between %0d and %0d expected", counter_name(n), data, low,
                           high));
          previous[j] = data;
        end
      end

      // A clearing write loses at most the event of its own cycle
      clear_before = expected_count[STRIP_RX_PACKETS];
      ring_write(ADDR_COUNTER + STRIP_RX_PACKETS, 32'hffffffff);
      clear_after = expected_count[STRIP_RX_PACKETS];
      wait_idle();
      read_counters(values);
      if (values[STRIP_RX_PACKETS] > expected_count[STRIP_RX_PACKETS] - clear_before ||
          values[STRIP_RX_PACKETS] < expected_count[STRIP_RX_PACKETS] - clear_after - 1)
        fail($sformatf("STRIP_RX_PACKETS reads %0d after a clear during traffic, expected %0d to %0d",
                       values[STRIP_RX_PACKETS], expected_count[STRIP_RX_PACKETS] - clear_after - 1,
                       expected_count[STRIP_RX_PACKETS] - clear_before));
      expected_count[STRIP_RX_PACKETS] = values[STRIP_RX_PACKETS];
      check_counters("after learns against restores");
      if (expected_count[LEARN_DROP_BANK] == 0)
        $display("note: no learn met a restore bank read in this run");

      foreach (new_flows[i])
        void'(send_restore_flow(new_flows[i], random_range(10, 100), 0));
      wait_idle();
      check_counters("after restoring the new flows");

      learn_edge_scenario();

      // Clearing every counter
      for (int n = 0; n < NUM_COUNTERS; n++) begin
        ring_write(ADDR_COUNTER + n, random32());
        expected_count[n] = 0;
      end
      learn_attempts = 0;
      check_counters("after clearing every counter");
      standard_probes();
    endtask

    // Scenario C11: a restore of a flow swept over the cycles around the flow's first learn. Each restore misses or
    // has the whole header, and once LEARN_NEW shows the learn written, a later restore must hit.
    task automatic learn_edge_scenario();
      int written_before = written;
      learn_exact = 0;
      for (int delay = 0; delay <= 30; delay++) begin
        int set = 64 + delay;
        flow_info f = make_flow_hl(random_dynamic_sid(), (delay % 2) ? 4 : 6, 64 + 8 * (delay % 17), set, set);
        packet_item item;
        restore_expect e;
        int unsigned learned_before;
        int unsigned learned_after;
        wait_idle();
        ring_read(ADDR_COUNTER + LEARN_NEW, learned_before);
        item = send_flow_strip(f, 20);
        while (item.first_accept < 0)
          @(posedge core_clk);
        core_cycles(delay);
        e = send_restore_flow(f, 4, 0);
        wait_idle();
        ring_read(ADDR_COUNTER + LEARN_NEW, learned_after);
        if (learned_after == learned_before + 1) begin
          written++;
          e = send_restore_flow(f, 4, 1);
          wait_idle();
        end
      end
      $display("learn edge case: %0d of 31 learns written with a restore swept over them", written - written_before);
    endtask

    // HEADERS, RULES AND REGISTERS
    task automatic ring_expect_status(bit write, int address, int unsigned data, int expected_status);
      int status;
      int unsigned read_data;
      ring_access(write, address, data, status, read_data);
      if (status != expected_status)
        fail($sformatf("%s of %03h answered with status %0d, expected %0d", write ? "write" : "read", address,
                       status, expected_status));
    endtask

    task automatic send_forwarded(int unsigned words[$]);
      ring_run run = new();
      run.words = words;
      forward_expected.push_back(run);
      ring_send(words);
    endtask

    task automatic check_registers_after_reset();
      ring_expect(ADDR_CONTROL, 0, "reset value");
      ring_expect(ADDR_STATUS, 3, "reset value");
      ring_expect(ADDR_AGE_INTERVAL, 0, "reset value");
      ring_expect(ADDR_STATIC_IFACE, 0, "reset value");
      ring_expect(ADDR_STATIC_IFACE + 1, 0, "reset value");
      for (int s = 0; s < num_sids; s++)
        for (int w = 0; w < 5; w++)
          ring_expect(ADDR_SID + 8 * s + w, 0, "reset value");
      for (int w = 0; w < 8; w++)
        ring_expect(ADDR_STATIC_ROW + w, 0, "reset value");
      ring_expect(ADDR_STATIC_CMD, 0, "STATIC_CMD read");
      for (int n = 0; n < NUM_COUNTERS; n++)
        ring_expect(ADDR_COUNTER + n, 0, "reset value");
    endtask

    task automatic check_register_map();
      int unmapped[$] = '{12'h004, 12'h007, 12'h00a, 12'h00f, 12'h015, 12'h016, 12'h017, 12'h09f, 12'h0a9, 12'h0bf,
                          12'h0d0, 12'h100, 12'h7ff, 12'hfff};
      int unsigned info = {16'd0, revision[7:0], num_sids[7:0]};
      int last = num_sids - 1;
      unmapped.push_back(ADDR_SID + 8 * num_sids);
      unmapped.push_back(ADDR_SID + 8 * last + 5);
      foreach (unmapped[i]) begin
        ring_expect_status(0, unmapped[i], 0, 2);
        ring_expect_status(1, unmapped[i], random32(), 2);
      end

      // Unused bits read 0
      ring_write(ADDR_AGE_INTERVAL, 32'hffffffff);
      ring_expect(ADDR_AGE_INTERVAL, 32'h00ffffff, "AGE_INTERVAL width");
      ring_write(ADDR_AGE_INTERVAL, 0);
      ring_write(ADDR_SID + 8 * last + 4, 32'hffffffff);
      ring_expect(ADDR_SID + 8 * last + 4, 32'h00003f03, "SID_CTRL fields");
      ring_write(ADDR_SID + 8 * last + 4, 0);
      for (int w = 0; w < 4; w++) begin
        int unsigned pattern = random32();
        ring_write(ADDR_SID + 8 * last + w, pattern);
        ring_expect(ADDR_SID + 8 * last + w, pattern, "SID_ADDR word");
        ring_write(ADDR_SID + 8 * last + w, 0);
      end
      for (int w = 0; w < 2; w++) begin
        ring_write(ADDR_STATIC_IFACE + w, 32'hffffffff);
        ring_expect(ADDR_STATIC_IFACE + w, 32'hffffffff, "STATIC_IFACE word");
        ring_write(ADDR_STATIC_IFACE + w, 0);
      end
      for (int w = 0; w < 8; w++) begin
        int unsigned pattern = random32();
        ring_write(ADDR_STATIC_ROW + w, pattern);
        ring_expect(ADDR_STATIC_ROW + w, pattern, "STATIC_ROW word");
      end
      strip_open_sent = 1;
      restore_open_sent = 1;
      ring_write(ADDR_CONTROL, 32'hffffffff);
      ring_expect(ADDR_CONTROL, 3, "CONTROL fields");
      set_control(0, 0);
      ring_expect(ADDR_STATUS, 3, "STATUS with both inputs closed and idle");

      // Read-only registers ignore writes and answer with status 0
      ring_write(ADDR_INFO, ~info);
      ring_expect(ADDR_INFO, info, "INFO after a write");
      ring_write(ADDR_STATUS, 0);
      ring_expect(ADDR_STATUS, 3, "STATUS after a write");
    endtask

    task automatic check_ring_frames();
      int own = ring_node_id;
      int other = (own + random_range(1, 15)) % 16;
      int status;
      int unsigned data;
      int unsigned words[$];

      // Frames for other nodes and responses pass unchanged
      send_forwarded('{ring_header(0, ADDR_INFO, other), random32()});
      send_forwarded('{ring_header(1, ADDR_AGE_INTERVAL, other), random32()});
      send_forwarded('{ring_header(0, ADDR_COUNTER, own) | 32'h80000000, random32()});
      send_forwarded('{ring_header(1, ADDR_CONTROL, other) | 32'h90000000, random32()});
      send_forwarded('{ring_header(1, ADDR_AGE_INTERVAL, other)});
      send_forwarded('{ring_header(1, ADDR_AGE_INTERVAL, other), random32(), random32()});

      // Runs of other lengths for this node are discarded
      words = '{ring_header(1, ADDR_AGE_INTERVAL, own)};
      ring_send(words);
      words = '{ring_header(1, ADDR_AGE_INTERVAL, own), 5, 6};
      ring_send(words);
      ring_cycles(40);
      if (forward_expected.size() != 0)
        fail($sformatf("%0d ring frames for other nodes were not forwarded", forward_expected.size()));
      ring_expect(ADDR_AGE_INTERVAL, 0, "AGE_INTERVAL after discarded runs");

      // A second request before the first is answered gets no response and has no effect
      fork
        ring_access(0, ADDR_INFO, 0, status, data);
        begin
          ring_cycles(1);
          while (ring_tx_busy)
            @(posedge ring_clk);
          words = '{ring_header(1, ADDR_AGE_INTERVAL, own), 7};
          ring_send(words);
        end
      join
      if (status != 0)
        fail($sformatf("INFO read with a second request behind it answered with status %0d", status));
      ring_cycles(40);
      ring_expect(ADDR_AGE_INTERVAL, 0, "AGE_INTERVAL after a discarded second request");

      // Frames for other nodes that keep arriving while this node inserts its response wait behind it, swept over
      // the ring cycles of one access
      for (int k = 0; k < 8; k++) begin
        fork
          ring_access(k % 2, (k % 2) ? ADDR_STATIC_ROW + k : ADDR_INFO, random32(), status, data);
          begin
            ring_cycles(1 + k);
            for (int f = 0; f < 6; f++)
              send_forwarded('{ring_header(f % 2, random_range(0, 4095), (own + 1 + f % 15) % 16), random32()});
          end
        join
        if (status != 0)
          fail($sformatf("an access among forwarded frames answered with status %0d", status));
        ring_cycles(40);
        if (forward_expected.size() != 0)
          fail($sformatf("%0d ring frames for other nodes were not forwarded around a response",
                         forward_expected.size()));
      end
    endtask

    task automatic test_headers();
      flow_info flows[$];
      flow_info base;
      flow_info other;
      flow_info static_flow;
      flow_info blocked;
      bytes_t inner;
      bytes_t packet;
      int set_index = 0;
      int iface;
      longint end_sent;
      longint end_done;
      start_up(0, 0);
      check_registers_after_reset();
      check_register_map();
      check_ring_frames();
      configure_registers(0);
      set_control(1, 1);
      iface = sids[1].iface;

      // Every segment count, with and without TLVs, every Segments Left from 1 to Last Entry + 1
      for (int segments = 1; segments <= 8; segments++) begin
        for (int variant = 0; variant < 4; variant++) begin
          int most = 144 - 16 * segments;
          int tlv = (variant == 0) ? 0 : ((variant == 1) ? 8 : ((variant == 2) ? most : 8 * random_range(0, most / 8)));
          int set = (37 * set_index++) % 120;
          flow_info f = make_flow(random_dynamic_sid(), (variant % 2) ? 4 : 6, segments, tlv, set, set);
          f.segments_left = (variant < 2) ? variant + 1 : ((variant == 2) ? segments : random_range(1, segments));
          if (f.segments_left > segments)
            f.segments_left = segments;
          refresh_flow(f);
          flows.push_back(f);
          void'(send_flow_strip(f, random_range(1, 160)));
        end
      end

      // Each rule in its order
      wait_idle();
      base = make_flow(0, 6, 3, 0, (37 * set_index) % 120, (37 * set_index) % 120);
      set_index++;
      for (int rule = 0; rule < 16; rule++) begin
        flow_info f = base;
        inner = flow_inner(f, random_range(8, 100), random32());
        if (rule == 6 || rule == 7) begin
          f = make_flow(0, 6, 8, 16, 0, 119);
          inner = flow_inner(f, random_range(8, 100), random32());
        end
        packet = flow_packet(f, inner);
        case (rule)
          0: packet[0] = 8'h45;
          1: begin
            packet[0] = 8'h45;
            put_addr(packet, 24, random_address(16'hfc02));
          end
          2: put_addr(packet, 24, random_address(16'hfc02));
          3: begin
            put_addr(packet, 24, random_address(16'hfc02));
            packet[6] = 17;
          end
          4: packet[6] = 0;
          5: packet[42] = 3;
          6: packet[44] = 8;
          7: packet[41] = 19;
          8: packet[41] = 5;
          9: packet[43] = 0;
          10: packet[43] = 4;
          11: packet[40] = 6;
          12: packet = packet[0:f.header_length - 1];
          13: packet = packet[0:f.header_length - 17];
          14: packet[44] = 7;
          default: packet = packet[0:f.header_length];
        endcase
        void'(send_strip(packet));
      end

      // Short packets that match nothing
      for (int length = 48; length < 64; length += 5) begin
        packet = {};
        for (int i = 0; i < length; i++)
          packet.push_back(random32()[7:0]);
        packet[0] = 8'h60;
        void'(send_strip(packet));
      end

      // Packets that end in their first two beats with a matching SID and valid SRH fields are not longer than
      // their header, and the good packet right behind each one is stripped and learned as usual
      begin
        int short_lengths[7] = '{64, 63, 57, 48, 45, 41, 33};
        flow_info short_flow = make_flow(2, 6, 1, 0, 0, 119);
        foreach (short_lengths[i]) begin
          int set = (37 * set_index++) % 120;
          flow_info f = make_flow_hl(random_dynamic_sid(), (i % 2) ? 4 : 6, 64 + 16 * (i % 4), set, set);
          inner = flow_inner(short_flow, 40, random32());
          packet = flow_packet(short_flow, inner);
          packet = packet[0:short_lengths[i] - 1];
          void'(send_strip(packet));
          flows.push_back(f);
          void'(send_flow_strip(f, random_range(1, 80)));
        end
      end

      // A packet of the static SID is stripped and never learned
      static_flow = make_flow_hl(1, 6, 120, 0, 119);
      void'(send_flow_strip(static_flow, 77));
      wait_idle();
      check_counters("after the strip rules");

      // The lowest matching SID wins, and an invalid SID matches nothing
      sids[3].address = sids[2].address;
      write_sid(3);
      begin
        int set = (37 * set_index++) % 120;
        flows.push_back(make_flow(2, 6, 2, 0, set, set));
        void'(send_flow_strip(flows[flows.size() - 1], 33));
      end
      sids[3].address = random_address(16'hfc03);
      sids[3].valid = 0;
      write_sid(3);
      begin
        flow_info f = make_flow(2, 4, 1, 0, 0, 119);
        inner = flow_inner(f, 40, random32());
        packet = flow_packet(f, inner);
        put_addr(packet, 24, sids[3].address);
        void'(send_strip(packet));
      end
      wait_idle();
      sids[3].address = sid_address(3);
      sids[3].valid = 1;
      write_sid(3);
      check_counters("after SID priority and validity");

      // Hdr Ext Len values out of range, each in the last packet before the strip input is closed, after which
      // STATUS must show the strip path idle
      begin
        int bad_lengths[$] = '{0, 1, 5, 64, 127, 255};
        for (int value = 19; value < 32; value++)
          bad_lengths.push_back(value);
        foreach (bad_lengths[i]) begin
          int bytes = 32 * random_range(2, 6);
          inner = flow_inner(base, 140, random32());
          packet = flow_packet(base, inner);
          packet[41] = bad_lengths[i];
          packet = packet[0:bytes - 1];
          void'(send_strip(packet));
          wait_idle();
          set_control(0, 1);
          wait_status_bit(0);
          set_control(1, 1);
        end
      end

      // Restore of every flow, misses, malformed packets and inner lengths that differ from the bytes sent
      restore_all_model(flows);
      for (int i = 0; i < 6; i++) begin
        inner = flow_inner(random_flow(0, 119), random_range(1, 100), random32());
        void'(send_restore_model(inner, flows[i].iface));
      end
      inner = flow_inner(flows[0], 20, random32());
      put16(inner, (flows[0].version == 4) ? 2 : 4, 1000);
      void'(send_restore_model(inner, flows[0].iface));
      inner = flow_inner(flows[1], 20, random32());
      put16(inner, (flows[1].version == 4) ? 2 : 4, 65500);
      void'(send_restore_model(inner, flows[1].iface));
      inner = flow_inner(flows[2], 30, random32());
      inner[0] = 8'h05;
      void'(send_restore_model(inner, flows[2].iface));
      other = make_flow(0, 7, 1, 0, 0, 119);
      void'(send_flow_strip(other, 30));
      wait_idle();
      inner = flow_inner(other, 30, random32());
      void'(send_restore_model(inner, other.iface));
      for (int length = 1; length <= 32; length++) begin
        flow_info f = flows[length % flows.size()];
        inner = flow_inner(f, length + ((f.version == 4) ? 12 : 0), random32());
        void'(send_restore_model(inner, f.iface));
      end
      wait_idle();
      check_counters("after the restore rules");

      // A reserved way and a pinned way leave nothing to replace
      blocked = make_flow_hl(0, 6, 64, iface, iface);
      static_iface[iface] = 1;
      write_static_iface();
      static_write(iface, 0, static_flow.learned, end_sent, end_done);
      ring_write(ADDR_STATIC_CMD, static_command(CMD_BEGIN, iface, 1, 0, 0));
      cache.static_begin(iface, 1);
      void'(send_flow_strip(blocked, 40));
      wait_idle();
      if (expected_count[LEARN_DROP_PINNED] != 1)
        fail("the model did not drop the learn into a pinned and reserved set");
      inner = flow_inner(blocked, 40, random32());
      void'(send_restore_model(inner, blocked.iface));
      inner = flow_inner(static_flow, 40, random32());
      void'(send_restore_model(inner, iface));
      wait_idle();
      static_write(iface, 1, flows[5].learned, end_sent, end_done);
      void'(send_flow_strip(blocked, 40));
      wait_idle();
      inner = flow_inner(blocked, 50, random32());
      void'(send_restore_model(inner, blocked.iface));
      inner = flow_inner(static_flow, 50, random32());
      void'(send_restore_model(inner, iface));
      wait_idle();
      static_remove(iface, 1);
      inner = flow_inner(static_flow, 50, random32());
      void'(send_restore_model(inner, iface));
      wait_idle();
      check_counters("after static entries");
      static_key_scenarios();
      static_command_limits();
      standard_probes();
    endtask

    // Commands outside the rules are ignored, and a BEGIN on the current entry's way makes the interface miss
    task automatic static_command_limits();
      int iface = sids[1].iface;
      bytes_t header = make_flow_hl(1, 4, 136, 0, 119).learned;
      flow_info inner_flow = random_flow(0, 119);
      int bad_lengths[4] = '{32, 44, 196, 200};
      longint end_sent;
      longint end_done;
      bytes_t inner;
      static_iface[iface] = 1;
      write_static_iface();
      static_write(iface, 0, header, end_sent, end_done);
      for (int row = 6; row < 8; row++)
        ring_write(ADDR_STATIC_CMD, static_command(CMD_ROW, iface, 0, row, 0));
      foreach (bad_lengths[i])
        ring_write(ADDR_STATIC_CMD, static_command(CMD_END, iface, 0, 0, bad_lengths[i]));
      inner = flow_inner(inner_flow, 60, random32());
      void'(send_restore_model(inner, iface));
      wait_idle();
      ring_write(ADDR_STATIC_CMD, static_command(CMD_BEGIN, iface, 0, 0, 0));
      cache.static_begin(iface, 0);
      inner = flow_inner(inner_flow, 61, random32());
      void'(send_restore_model(inner, iface));
      wait_idle();
      ring_write(ADDR_STATIC_CMD, static_command(CMD_END, iface, 0, 0, header.size()));
      cache.static_end(iface, 0, header.size());
      inner = flow_inner(inner_flow, 62, random32());
      void'(send_restore_model(inner, iface));
      wait_idle();
      static_remove(iface, 0);

      // Fields that a command does not use are ignored
      fill_unused_fields = 1;
      static_write(iface, 1, header, end_sent, end_done);
      inner = flow_inner(inner_flow, 63, random32());
      void'(send_restore_model(inner, iface));
      wait_idle();
      static_remove(iface, 1);
      fill_unused_fields = 0;
      inner = flow_inner(inner_flow, 64, random32());
      void'(send_restore_model(inner, iface));
      wait_idle();
      static_iface[iface] = 0;
      write_static_iface();
      check_counters("after static commands outside the rules");
    endtask

    // An IPv4 flow whose hash is exactly the given value, by solving for the destination address
    function automatic flow_info flow_with_hash(int sid, logic [31:0] target);
      flow_info f = make_flow(sid, 4, 1, 0, 0, 127);
      logic [31:0] rest;
      logic [31:0] word;
      logic [63:0] doubled;
      f.destination4 = 0;
      refresh_flow(f);
      rest = f.hash ^ target;
      doubled = {rest, rest} << 4;
      word = doubled[63:32];
      f.destination4 = {word[7:0], word[15:8], word[23:16], word[31:24]};
      refresh_flow(f);
      if (f.hash != target)
        fail($sformatf("no flow found with hash %h", target));
      return f;
    endfunction

    // Scenarios C3 and C4 of the header cache
    task automatic static_key_scenarios();
      int iface = sids[0].iface;
      flow_info key_flow = flow_with_hash(0, iface);
      flow_info second;
      flow_info third;
      bytes_t header = make_flow_hl(1, 6, 96, 0, 119).learned;
      bytes_t inner;
      bytes_t packet;
      longint end_sent;
      longint end_done;

      // C3: a learned flow with the static key of its interface and that interface's static entry in one set
      void'(send_flow_strip(key_flow, 30));
      wait_idle();
      static_write(iface, 1, header, end_sent, end_done);
      inner = flow_inner(key_flow, 30, random32());
      void'(send_restore_model(inner, iface));
      wait_idle();
      static_iface[iface] = 1;
      write_static_iface();
      inner = flow_inner(key_flow, 40, random32());
      void'(send_restore_model(inner, iface));
      wait_idle();
      static_iface[iface] = 0;
      write_static_iface();

      // C4: with the LRU bit naming the static way, a learn replaces the dynamic way
      second = make_flow_hl(0, 6, 72, iface, iface);
      third = make_flow_hl(2, 4, 80, iface, iface);
      void'(send_flow_strip(second, 30));
      wait_idle();
      if (cache.find(iface, second.iface, second.hash[31:7]) != 0)
        fail("the model did not put the second flow in way 0");
      inner = flow_inner(second, 30, random32());
      void'(send_restore_model(inner, second.iface));
      inner = flow_inner(key_flow, 30, random32());
      void'(send_restore_model(inner, key_flow.iface));
      wait_idle();

      // The same with the other way reserved by a BEGIN
      static_remove(iface, 1);
      ring_write(ADDR_STATIC_CMD, static_command(CMD_BEGIN, iface, 1, 0, 0));
      cache.static_begin(iface, 1);
      void'(send_flow_strip(third, 30));
      wait_idle();
      inner = flow_inner(third, 30, random32());
      void'(send_restore_model(inner, third.iface));
      inner = flow_inner(second, 30, random32());
      void'(send_restore_model(inner, second.iface));
      wait_idle();
      static_remove(iface, 1);

      // Learn of the static key with the static entry in way 0 and way 1 free
      static_write(iface, 0, header, end_sent, end_done);
      if (cache.entry[iface][1].valid || cache.entry[iface][1].reserved)
        fail("way 1 of the static key's set is not free");
      packet = flow_packet(key_flow, flow_inner(key_flow, 30, random32()));
      static_key_learn(packet, "after a learn of the static key beside a free way");
      static_key_restores(key_flow);
      static_remove(iface, 0);

      // The same with the key learned in way 0 before the static entry was written into way 1. The second learn
      // has a new outer source, so that an update in place would show in the restore.
      void'(send_flow_strip(key_flow, 30));
      wait_idle();
      if (cache.find(iface, iface, 0) != 0)
        fail("the model did not learn the flow with the static key into way 0");
      static_write(iface, 1, header, end_sent, end_done);
      inner = flow_inner(key_flow, 30, random32());
      packet = outer_srv6(random_address(16'h2a02), sids[key_flow.sid].address, key_flow.segments,
                          key_flow.segments_left, key_flow.tlv_bytes, 4, key_flow.flow_label, inner);
      static_key_learn(packet, "after a learn of the static key beside its learned entry");
      static_key_restores(key_flow);
      static_remove(iface, 1);
      check_counters("after the static key scenarios");
    endtask

    // Learn of a static entry's key
    // The counters are compared before the model's outcome, so a model that learns the key fails against the RTL.
    task automatic static_key_learn(input bytes_t packet, string where);
      longint dropped = expected_count[LEARN_DROP_PINNED];
      void'(send_strip(packet));
      wait_idle();
      check_counters(where);
      if (expected_count[LEARN_DROP_PINNED] != dropped + 1)
        fail($sformatf("%s: the model did not drop the learn as pinned", where));
    endtask

    // One dynamic and one static restore of the flow
    task automatic static_key_restores(flow_info key_flow);
      int iface = key_flow.iface;
      void'(send_restore_model(flow_inner(key_flow, 40, random32()), iface));
      wait_idle();
      static_iface[iface] = 1;
      write_static_iface();
      void'(send_restore_model(flow_inner(key_flow, 40, random32()), iface));
      wait_idle();
      static_iface[iface] = 0;
      write_static_iface();
    endtask

    // RESETS
    task automatic learn_flows(flow_info flows[$]);
      foreach (flows[i])
        void'(send_flow_strip(flows[i], random_range(10, 120)));
      wait_idle();
    endtask

    task automatic wait_status_bit(int bit_index);
      int unsigned data;
      for (int attempt = 0; attempt < 100; attempt++) begin
        ring_read(ADDR_STATUS, data);
        if (data[bit_index])
          return;
      end
      fail($sformatf("STATUS bit %0d never rose after the input was closed", bit_index));
    endtask

    // An open packet with more than four beats still to send, so the reset lands before its tlast
    function automatic bit long_tail(stream_source source);
      return source.open && source.current != null && source.current.data.size() - 32 * source.beat > 128;
    endfunction

    task automatic wait_mid_packet(int limit);
      for (int i = 0; i < limit; i++) begin
        if (long_tail(strip_source) && long_tail(restore_source))
          return;
        @(posedge core_clk);
      end
    endtask

    // SID s bound as configure_registers binds it, and every other SID left at its reset value (invalid)
    task automatic configure_sid_only(int s);
      sids = {};
      for (int n = 0; n < num_sids; n++) begin
        sid_entry entry = new();
        entry.valid = n == s;
        entry.is_static = (n == s) && (n == 1);
        entry.iface = (n == s) ? sid_iface(n) : 0;
        entry.address = (n == s) ? sid_address(n) : 0;
        sids.push_back(entry);
      end
      write_sid(s);
    endtask

    task automatic test_reset_core();
      flow_info flows[$];
      int unsigned info;
      start_up();
      flows = make_flow_list(16, 0, 120);
      learn_flows(flows);
      check_counters("after learning");

      // Mid-traffic, with both inputs inside a packet where possible
      learn_exact = 0;
      strip_source.gap_percent = 20;
      restore_source.gap_percent = 20;
      restore_sink.ready_mode = READY_RANDOM;
      restore_sink.ready_percent = 70;
      for (int i = 0; i < 150; i++) begin
        void'(send_flow_strip(flows[random_range(0, flows.size() - 1)], random_range(100, 400)));
        void'(send_restore_flow(flows[random_range(0, flows.size() - 1)], random_range(100, 400), 1));
      end
      core_cycles(random_range(100, 300));
      wait_mid_packet(2000);
      core_reset_pulse(8);
      learn_exact = 1;
      strip_source.gap_percent = 0;
      restore_source.gap_percent = 0;
      restore_sink.ready_mode = READY_ALWAYS;

      // An access in the first ring cycle after the reset is answered with status 1 and opens nothing
      strip_open_sent = 1;
      restore_open_sent = 1;
      ring_expect_status(1, ADDR_CONTROL, 3, 1);
      strip_open_sent = 0;
      restore_open_sent = 0;
      wait_core_ready();
      ring_expect(ADDR_CONTROL, 0, "CONTROL after a core reset");
      ring_expect(ADDR_SID + 4, 0, "SID_CTRL after a core reset");
      ring_expect(ADDR_COUNTER + STRIP_RX_PACKETS, 0, "STRIP_RX_PACKETS after a core reset");
      configure_registers(0);

      // Tails are discarded, and packets waiting at the inputs go in the first cycle they open
      foreach (flows[i])
        void'(send_flow_strip(flows[i], random_range(10, 120)));
      set_control(1, 1);
      wait_idle();
      restore_all_model(flows);
      wait_idle();
      check_counters("after a core reset in mid-traffic");
      $display("core reset in mid-traffic: %0d packet tails discarded", expected_count[INPUT_DISCARDS]);
      if (expected_count[INPUT_DISCARDS] == 0)
        fail("the core reset cut no packet, so the discard rule was not exercised");

      // The reset swept over the cycles of one ring access
      info = {16'd0, revision[7:0], num_sids[7:0]};
      for (int k = 0; k < 12; k++) begin
        int status;
        int unsigned data;
        fork
          ring_access(0, ADDR_INFO, 0, status, data);
          begin
            core_cycles(7 * k);
            core_reset_pulse(8);
          end
        join
        if (status != 0 && status != 1)
          fail($sformatf("an access met by a core reset answered with status %0d", status));
        if (status == 0 && data != info)
          fail($sformatf("INFO read met by a core reset returned %h", data));
        // The write lands in the cache clear or just after it, and must act only when answered with status 0
        ring_access(1, ADDR_AGE_INTERVAL, 5, status, data);
        if (status != 0 && status != 1)
          fail($sformatf("a write after a core reset answered with status %0d", status));
        wait_core_ready();
        ring_expect(ADDR_AGE_INTERVAL, (status == 0) ? 5 : 0, "AGE_INTERVAL after a write near the cache clear");
        ring_write(ADDR_AGE_INTERVAL, 0);
      end

      // The reset swept over each cycle of one ring write, from 45 to 84 core cycles after the access starts, which
      // hold the cycles in which the request reaches the core registers (about 62). The core
      // takes a request only after it has seen it low since its reset ended, so a write that a reset meets acts
      // before the reset or not at all, and the register reads its reset value afterwards whatever the answer was.
      for (int k = 45; k < 85; k++) begin
        int status;
        int unsigned data;
        fork
          ring_access(1, ADDR_AGE_INTERVAL, 5, status, data);
          begin
            core_cycles(k);
            core_reset_pulse(8);
          end
        join
        if (status != 0 && status != 1)
          fail($sformatf("a write met by a core reset %0d cycles after it started answered with status %0d", k,
                         status));
        wait_core_ready();
        ring_expect(ADDR_AGE_INTERVAL, 0,
                    $sformatf("AGE_INTERVAL after a write met by a core reset %0d cycles after it started", k));
      end

      // The reset swept over each of the first 16 cycles of one strip packet with a 64-byte header, from its first
      // beat on, which hold its learn (about 6 cycles after that beat). A learn that a reset meets is written and
      // counted before the reset or not at all, so the learn counters read 0 afterwards. Only SID 0, the flow's, is
      // bound again after each reset, to keep the sweep short.
      begin
        flow_info fresh;
        configure_sid_only(0);
        set_control(1, 1);
        fresh = make_flow_hl(0, 6, 64, 40, 40);
        for (int d = 0; d < 16; d++) begin
          longint values[NUM_COUNTERS];
          void'(send_flow_strip(fresh, 40));
          do
            @(posedge core_clk);
          while (!(net_rx_tvalid && net_rx_tready));
          core_cycles(d);
          core_reset_pulse(8);
          wait_core_ready();
          configure_sid_only(0);
          set_control(1, 1);
          read_learn_counters(values);
          for (int n = LEARN_NEW; n <= LEARN_DROP_PINNED; n++)
            if (values[n] != 0)
              fail($sformatf("counter %s reads %0d after a core reset %0d cycles into a learn", counter_name(n),
                             values[n], d));
          wait_idle();
        end
      end

      // Planned lossless reset: close the strip input, drain, close the restore input, drain, reset
      configure_registers(0);
      set_control(1, 1);
      learn_flows(flows);
      learn_exact = 0;
      for (int i = 0; i < 40; i++) begin
        void'(send_flow_strip(flows[random_range(0, flows.size() - 1)], random_range(20, 300)));
        void'(send_restore_flow(flows[random_range(0, flows.size() - 1)], random_range(20, 300), 1));
      end
      core_cycles(150);
      while (strip_source.queue.size() > 0)
        @(posedge core_clk);
      set_control(0, 1);
      for (int i = 0; i < 4; i++) begin
        packet_item held = new();
        held.data = flow_packet(flows[i], flows[i].learned);
        held.result = strip(held.data, sids);
        strip_source.queue.push_back(held);
      end
      wait_status_bit(0);
      if (strip_expected.size() != 0)
        fail($sformatf("STATUS shows the strip path idle with %0d packets still to come out", strip_expected.size()));
      while (!restore_source.idle())
        @(posedge core_clk);
      set_control(0, 0);
      wait_status_bit(1);
      if (restore_expected.size() != 0)
        fail($sformatf("STATUS shows the restore path idle with %0d packets still to come out",
                       restore_expected.size()));
      core_reset_pulse(8);
      learn_exact = 1;
      wait_core_ready();
      configure_registers(0);
      set_control(1, 1);
      learn_flows(flows);
      restore_all_model(flows);
      wait_idle();
      check_counters("after a planned reset");
      if (expected_count[INPUT_DISCARDS] != 0)
        fail("the planned reset discarded a packet");
      standard_probes();
    endtask

    bit       ring_feeder_running;
    flow_info feeder_flows[$];

    // Traffic on both paths until ring_feeder_running is cleared
    task automatic start_feeder(flow_info flows[$]);
      feeder_flows = flows;
      ring_feeder_running = 1;
      fork
        while (ring_feeder_running) begin
          if (strip_source.queue.size() < 3)
            void'(send_flow_strip(feeder_flows[random_range(0, feeder_flows.size() - 1)], random_range(10, 300)));
          if (restore_source.queue.size() < 3)
            void'(send_restore_flow(feeder_flows[random_range(0, feeder_flows.size() - 1)], random_range(10, 300),
                                    1));
          @(posedge core_clk);
        end
      join_none
    endtask

    function automatic void check_release_access();
      if (ring_first_word_edge != ring_release_edge + 3)
        fail($sformatf("the first access after a ring reset reached the pins at edge %0d after the rise, not 3",
                       ring_first_word_edge - ring_release_edge));
    endfunction

    // A ring reset while a static command waits in the core. A ROW on the way that a restore held by net_tx still
    // reads waits for that restore (interface note, Static headers), so the ring reset drops the request while the
    // command is pending. The command is then carried out without an acknowledge, and the first access after the
    // reset must be answered. The flow is learned in set 63, which no other flow of the run uses, and its way is
    // removed after the ROW, which wrote row 0 of its header.
    task automatic ring_reset_held_command(int unsigned info);
      flow_info f = make_flow_hl(0, 6, 192, 63, 63);
      restore_expect e;
      int status;
      int unsigned echo;
      bit saved_exact = learn_exact;
      wait_idle();
      learn_exact = 1;
      void'(send_flow_strip(f, 40));
      wait_idle();
      if (cache.find(f.hash[6:0], f.iface, f.hash[31:7]) != 0)
        fail("the flow for the held command was not learned into way 0 of set 63");
      restore_sink.ready_mode = READY_PATTERN;
      restore_sink.pattern_on = 0;
      restore_sink.pattern_off = 1;
      for (int i = 0; i < 3; i++)
        e = send_restore_flow(f, 100, 1);
      for (int i = 0; i < 400 && restore_source.queue.size() > 0; i++)
        @(posedge core_clk);
      core_cycles(20);
      fork
        ring_access(1, ADDR_STATIC_CMD, static_command(CMD_ROW, 63, 0, 0, 64), status, echo);
        begin
          core_cycles(300);
          ring_reset_pulse(4);
          core_cycles(100);
          restore_sink.ready_mode = READY_ALWAYS;
        end
      join
      if (status != -1)
        fail($sformatf("a ROW waiting for a restore held by net_tx was answered with status %0d before the ring reset",
                       status));
      wait_idle();
      ring_expect(ADDR_INFO, info, "INFO after a ring reset dropped a waiting static command");
      static_remove(63, 0);
      learn_exact = saved_exact;
    endtask

    task automatic test_reset_ring();
      flow_info flows[$];
      int unsigned words[$];
      int unsigned info;
      start_up();
      flows = make_flow_list(16, 0, 120);
      learn_flows(flows);
      check_counters("after learning");
      info = {16'd0, revision[7:0], num_sids[7:0]};

      // Traffic runs through every ring reset and must not notice
      learn_exact = 0;
      start_feeder(flows);

      // The reset swept over the cycles of one access, then an access at the first edge that must take it
      for (int k = 0; k < 14; k++) begin
        int w = k % 8;
        int unsigned value = random32();
        int status;
        int unsigned echo;
        int unsigned data;
        bit is_read = (k % 4) == 3;
        fork
          if (is_read)
            ring_access(0, ADDR_INFO, 0, status, echo);
          else
            ring_access(1, ADDR_STATIC_ROW + w, value, status, echo);
          begin
            ring_cycles(k);
            ring_reset_pulse(4);
          end
        join
        if (status != 0 && status != -1)
          fail($sformatf("an access met by a ring reset answered with status %0d", status));
        if (is_read) begin
          if (status == 0 && echo != info)
            fail($sformatf("INFO read met by a ring reset returned %h", echo));
          ring_expect(ADDR_INFO, info, "INFO in the first access after a ring reset");
          check_release_access();
          continue;
        end
        ring_read(ADDR_STATIC_ROW + w, data);
        check_release_access();
        if (data != value && (status == 0 || data != row_value[w]))
          fail($sformatf("STATIC_ROW word %0d reads %h after a ring reset, written %h over %h (status %0d)", w,
                         data, value, row_value[w], status));
        row_value[w] = data;
      end

      // Frames that arrive during a ring reset are lost
      ring_reset_start();
      words = '{ring_header(0, ADDR_INFO, (ring_node_id + 1) % 16), random32()};
      ring_send(words);
      ring_cycles(4);
      ring_rst_n = 1;
      ring_cycles(20);

      ring_feeder_running = 0;
      ring_reset_held_command(info);
      wait_idle();
      ring_expect(ADDR_CONTROL, 3, "CONTROL after ring resets");
      for (int s = 0; s < USED_SIDS; s++)
        ring_expect(ADDR_SID + 8 * s + 4, {18'd0, sids[s].iface, 6'd0, sids[s].is_static, sids[s].valid},
                    "SID_CTRL after ring resets");
      check_counters("after ring resets under traffic");
      standard_probes();
    endtask

    // RING RESET RELEASE
    // Each call drives the word that is on the pins at the next ring_clk edge but one
    task automatic ring_pins(bit valid, int unsigned data);
      @(posedge ring_clk);
      #(RING_SKEW_NS);
      ring_in_valid = valid;
      ring_in_data = valid ? data : random32();
    endtask

    // Write frames for this node around the rise of ring_rst_n, counted in ring_clk edges from edge 0, the last
    // with ring_rst_n low. A frame whose first word is at edge 0 or 1 is lost, and one at edge 2 or 3 is taken.
    // The rise comes 3 to 9 ns after edge 0, well outside the synchronizer's setup window at edge 1, so the frame
    // at edge 2 must be taken too.
    task automatic test_reset_ring_edges();
      flow_info flows[$];
      start_up();
      flows = make_flow_list(16, 0, 120);
      learn_flows(flows);
      learn_exact = 0;
      start_feeder(flows);

      for (int k = 0; k < 9; k++) begin
        int first_edge = k % 3;
        int length = 4 + k / 3;
        real rise_ns = 3.0 + (random32() % 601) / 100.0;
        int unsigned old_values[3];
        int unsigned new_values[3];
        int unsigned first_header = ring_header(1, ADDR_STATIC_ROW + 1, ring_node_id);
        int unsigned second_header = ring_header(1, ADDR_STATIC_ROW + 2, ring_node_id);
        bit pin_valid[$];
        int unsigned pin_data[$];
        int waited = 0;
        int unsigned data;

        for (int w = 1; w <= 2; w++) begin
          old_values[w] = random32();
          new_values[w] = ~old_values[w];
          ring_write(ADDR_STATIC_ROW + w, old_values[w]);
        end

        // Words on the pins from edge 0 on
        for (int e = 0; e < first_edge; e++) begin
          pin_valid.push_back(0);
          pin_data.push_back(0);
        end
        pin_valid = {pin_valid, 1'b1, 1'b1, 1'b0};
        pin_data = {pin_data, first_header, new_values[1], 0};
        if (first_edge == 0) begin
          pin_valid = {pin_valid, 1'b1, 1'b1, 1'b0};
          pin_data = {pin_data, second_header, new_values[2], 0};
        end

        // The frame at edge 0 or 1 must stay unanswered, and the one at edge 2 or 3 must be answered
        ring_master_busy = 1;
        ring_tx_busy = 1;
        response_ready = 0;
        ring_outstanding = first_edge != 1;
        outstanding_header = (first_edge == 0) ? second_header : first_header;
        ring_lost_pending = first_edge < 2;
        ring_lost_header = first_header;

        ring_pins(0, 0);
        ring_reset_start();
        for (int e = 1; e < length; e++)
          ring_pins(e == length - 1 && pin_valid[0], pin_data[0]);
        @(posedge ring_clk);
        fork
          begin
            #(rise_ns);
            ring_rst_n = 1;
            ring_release_edge = ring_cycle;
          end
          begin
            #(RING_SKEW_NS);
            ring_in_valid = pin_valid[1];
            ring_in_data = pin_valid[1] ? pin_data[1] : random32();
          end
        join
        for (int e = 2; e < pin_valid.size(); e++)
          ring_pins(pin_valid[e], pin_data[e]);
        ring_tx_busy = 0;

        if (first_edge != 1) begin
          while (!response_ready) begin
            @(posedge ring_clk);
            waited++;
            if (waited > 300)
              fail($sformatf("the write request at ring_clk edge %0d after ring_rst_n rose got no response",
                             first_edge == 0 ? 3 : 2));
          end
          if (((response_words[0] >> 28) & 3) != 0 || response_words[1] != new_values[first_edge == 0 ? 2 : 1])
            fail($sformatf("the write request after a ring reset was answered with %h %h", response_words[0],
                           response_words[1]));
        end
        ring_cycles(60);
        ring_outstanding = 0;
        ring_lost_pending = 0;
        ring_master_busy = 0;

        ring_read(ADDR_STATIC_ROW + 1, data);
        if (data != ((first_edge == 2) ? new_values[1] : old_values[1]))
          fail($sformatf("STATIC_ROW word 1 reads %h after a write frame at ring_clk edge %0d of a ring reset of %0d cycles (%h before, %h written)",
                         data, first_edge, length, old_values[1], new_values[1]));
        ring_read(ADDR_STATIC_ROW + 2, data);
        if (data != ((first_edge == 0) ? new_values[2] : old_values[2]))
          fail($sformatf("STATIC_ROW word 2 reads %h after a write frame at ring_clk edge 3 of a ring reset of %0d cycles (%h before, %h written)",
                         data, length, old_values[2], new_values[2]));
      end

      ring_feeder_running = 0;
      wait_idle();
      check_counters("after frames around ring resets");
      standard_probes();
    endtask

    // CORE RESET WITH THE INPUTS CLOSED
    // A packet of the flow with low to high bytes
    function automatic bytes_t sized_packet(flow_info f, int low, int high);
      int target = random_range(low, high);
      int overhead = flow_packet(f, flow_inner(f, 100, 0)).size() - 100;
      bytes_t packet = flow_packet(f, flow_inner(f, target - overhead, random32()));
      if (packet.size() < low || packet.size() > high)
        fail($sformatf("a packet built for %0d to %0d bytes has %0d", low, high, packet.size()));
      return packet;
    endfunction

    // Both inputs are cut by a core reset with 1 to 4 beats of their packet left, and the senders offer the rest
    // from two cycles after the release. CONTROL keeps its reset value until the tails are gone.
    task automatic test_reset_core_closed();
      flow_info flows[$];
      start_up();
      flows = make_flow_list(8, 0, 120);
      learn_flows(flows);

      for (int remaining = 1; remaining <= 4; remaining++) begin
        packet_item strip_item;
        restore_expect returned;
        int strip_stop;
        int restore_stop;
        int waited = 0;
        longint strip_beats;
        longint restore_beats;
        int strip_ready_after = -1;
        int restore_ready_after = -1;
        string tail_length = $sformatf("%0d beats", remaining);

        if (remaining == 1)
          tail_length = "1 beat";
        strip_item = send_strip(sized_packet(flows[random_range(0, flows.size() - 1)], 300, 600));
        returned = send_restore_flow(flows[random_range(0, flows.size() - 1)], random_range(260, 560), 1);
        strip_stop = (strip_item.data.size() + 31) / 32 - remaining;
        restore_stop = (returned.source.data.size() + 31) / 32 - remaining;

        // Beats back to back until the tails are left
        while (strip_source.gap_percent != 100 || restore_source.gap_percent != 100) begin
          @(posedge core_clk);
          #(drive_skew_ns / 2.0);
          if (strip_source.current == strip_item && strip_source.beat >= strip_stop)
            strip_source.gap_percent = 100;
          if (restore_source.current == returned.source && restore_source.beat >= restore_stop)
            restore_source.gap_percent = 100;
          waited++;
          if (waited > 2000)
            fail("the packets to be cut by the core reset never reached their tails");
        end
        core_cycles(random_range(1, 6));
        core_reset_pulse(8);
        strip_beats = strip_sink.beats_sent;
        restore_beats = restore_sink.beats_sent;
        core_cycles(2);
        strip_source.gap_percent = 0;
        restore_source.gap_percent = 0;

        // Both tready outputs rise when the cache clear ends, with CONTROL still 0
        for (int count = 3; count <= 600 && (strip_ready_after < 0 || restore_ready_after < 0); count++) begin
          @(posedge core_clk);
          if (strip_ready_after < 0 && net_rx_tready === 1'b1)
            strip_ready_after = core_high_cycles;
          if (restore_ready_after < 0 && svc_rx_tready === 1'b1)
            restore_ready_after = core_high_cycles;
        end
        if (strip_ready_after < 0)
          fail($sformatf("net_rx_tready stayed 0 for 600 cycles after a core reset cut a packet %s before its end, with CONTROL at 0",
                         tail_length));
        if (restore_ready_after < 0)
          fail($sformatf("svc_rx_tready stayed 0 for 600 cycles after a core reset cut a packet %s before its end, with CONTROL at 0",
                         tail_length));
        $display("core reset %s before the packets' ends: net_rx_tready rose %0d and svc_rx_tready %0d cycles after the release",
                 tail_length, strip_ready_after, restore_ready_after);
        if (strip_ready_after > 140 || restore_ready_after > 140)
          fail($sformatf("net_rx_tready rose %0d and svc_rx_tready %0d cycles after the release, not with the end of the cache clear",
                         strip_ready_after, restore_ready_after));

        // The tails are discarded and counted with both inputs still closed, and nothing comes out
        waited = 0;
        while (strip_source.current != null || restore_source.current != null) begin
          @(posedge core_clk);
          waited++;
          if (waited > 200)
            fail("the tails cut by a core reset were not taken with the inputs closed in CONTROL");
        end
        core_cycles(40);
        if (strip_sink.beats_sent != strip_beats || !strip_sink.waiting_first)
          fail("svc_tx sent a beat after a core reset that left only a tail on net_rx");
        if (restore_sink.beats_sent != restore_beats || !restore_sink.waiting_first)
          fail("net_tx sent a beat after a core reset that left only a tail on svc_rx");
        if (expected_count[INPUT_DISCARDS] != 2)
          fail($sformatf("%0d tails were discarded, both inputs were inside a packet", expected_count[INPUT_DISCARDS]));
        ring_expect(ADDR_CONTROL, 0, "CONTROL after the tails were discarded");
        ring_expect(ADDR_STATUS, 3, "STATUS after the tails were discarded with both inputs closed");
        check_counters($sformatf("after tails of %s were discarded with the inputs closed", tail_length));

        configure_registers(0);
        set_control(1, 1);
        learn_flows(flows);
      end

      restore_all_model(flows);
      wait_idle();
      check_counters("after core resets with the inputs closed");
      standard_probes();
    endtask

    task automatic test_reset_both();
      flow_info flows[$];
      start_up();
      flows = make_flow_list(12, 0, 120);
      learn_flows(flows);
      for (int iteration = 0; iteration < 4; iteration++) begin
        int status;
        int unsigned data;
        learn_exact = 0;
        strip_source.gap_percent = random_range(0, 40);
        restore_source.gap_percent = random_range(0, 40);
        restore_sink.ready_mode = READY_RANDOM;
        restore_sink.ready_percent = random_range(30, 100);
        for (int i = 0; i < 20; i++) begin
          void'(send_flow_strip(flows[random_range(0, flows.size() - 1)], random_range(10, 400)));
          void'(send_restore_flow(flows[random_range(0, flows.size() - 1)], random_range(10, 400), 0));
        end
        core_cycles(random_range(50, 400));
        fork
          ring_access(0, ADDR_INFO, 0, status, data);
          begin
            ring_cycles(2 * iteration);
            both_reset_pulse();
          end
        join
        if (status != -1 && status != 0 && status != 1)
          fail($sformatf("an access met by both resets answered with status %0d", status));
        strip_source.gap_percent = 0;
        restore_source.gap_percent = 0;
        restore_sink.ready_mode = READY_ALWAYS;
        ring_expect_status(0, ADDR_INFO, 0, 1);
        wait_core_ready();
        learn_exact = 1;
        configure_registers(0);

        // Both resets clear the packet state, so the first beat after them starts a packet
        foreach (flows[i])
          void'(send_flow_strip(flows[i], random_range(10, 120)));
        set_control(1, 1);
        wait_idle();
        restore_all_model(flows);
        wait_idle();
        if (iteration == 3)
          check_counters("after resets of both domains");
        else if (expected_count[INPUT_DISCARDS] != 0)
          fail("a packet was discarded after a reset of both domains");
      end
      standard_probes();
    endtask

  endclass

  bench tests = new();

  // WATCHDOG
  always @(posedge core_clk)
    if (cycle > WATCHDOG_CYCLES)
      fail($sformatf("watchdog: the run passed %0d core cycles", WATCHDOG_CYCLES));

  // RUN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    random_state = random_state ^ (seed * 32'h9e3779b9);
    if (random_state == 0)
      random_state = 1;
    repeat (8)
      void'(random32());
    drive_skew_ns = period_ns / 4.0;
    ring_half_ns = 5.0 + (random32() % 20) / 1000.0;
    ring_phase_ns = (random32() % 1000) / 100.0;
    ring_node_id = random32() % 16;
    $display("test %s, seed %0d, core_clk period %.3f ns, ring_clk period %.3f ns, node %0d", test_name, seed,
             period_ns, 2.0 * ring_half_ns, ring_node_id);
    fork
      forever begin
        #(period_ns / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #(ring_phase_ns);
        forever begin
          #(ring_half_ns);
          ring_clk = ~ring_clk;
        end
      end
    join_none

    // A run may name several tests, separated by commas, and each starts from its own reset. Each reset test is
    // followed by its edge case, so that the entries of the design files name the reset tests alone.
    begin
      string names[$];
      int start = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          names.push_back(test_name.substr(start, i - 1));
          if (names[$] == "reset_core")
            names.push_back("reset_core_closed");
          else if (names[$] == "reset_ring")
            names.push_back("reset_ring_edges");
          start = i + 1;
        end
      foreach (names[n]) begin
        learn_exact = 1;
        keep_history = 0;
        tests.fill_unused_fields = 0;
        strip_source.gap_percent = 0;
        restore_source.gap_percent = 0;
        strip_sink.ready_mode = READY_ALWAYS;
        restore_sink.ready_mode = READY_ALWAYS;
        case (names[n])
          "workload":           tests.test_workload();
          "learn_back_to_back": tests.test_learn_back_to_back();
          "header_pairs":       tests.test_header_pairs();
          "late_learns":        tests.test_late_learns();
          "same_set":           tests.test_same_set();
          "lru_aging":          tests.test_lru_aging();
          "static_rewrite":     tests.test_static_rewrite();
          "flows":              tests.test_flows();
          "backpressure":       tests.test_backpressure();
          "headers":            tests.test_headers();
          "bank_conflict":      tests.test_bank_conflict();
          "reset_core_closed":  tests.test_reset_core_closed();
          "reset_ring_edges":   tests.test_reset_ring_edges();
          "reset_core":         tests.test_reset_core();
          "reset_ring":         tests.test_reset_ring();
          "reset_both":         tests.test_reset_both();
          default:              fail($sformatf("unknown test %s", names[n]));
        endcase
      end
    end

    if (strip_probes == 0 || restore_probes == 0)
      fail("the run measured no latency");
    $display("FIGURE strip_latency_cycles %0d", strip_latency_max);
    $display("FIGURE restore_latency_cycles %0d", restore_latency_max);
    if (tests.strip_gbps >= 0) begin
      $display("FIGURE strip_gbps %.1f", tests.strip_gbps);
      $display("FIGURE restore_gbps %.1f", tests.restore_gbps);
    end
    $display("FIGURE cycles %0d", cycle);
    $display("%0d ring accesses", ring_accesses);
    $display("BENCH PASS");
    $finish;
  end

endmodule
