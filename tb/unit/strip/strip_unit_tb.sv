// Unit testbench of the strip parser, aligner and header staging against a byte-level reference of the strip rules.
`timescale 1ns/1ps

module strip_unit_tb;

  localparam int NUM_SIDS = 8;

  typedef byte unsigned bytes_t[$];

  // PACKET RECORDS
  class packet_item;
    bytes_t     data;
    bit         pass;
    bit         no_match;
    bit         malformed;
    bit         learn;
    bit         tail;             // rest of a packet cut by a core reset, discarded
    bit [5:0]   iface;
    int         header_length;
    bytes_t     inner;
    bytes_t     learned;
    logic [31:0] hash;
    longint     first_accept;
    bit         probe;            // latency is checked for this packet
  endclass

  // CLOCK AND RESET
  logic clk = 0;
  logic rst = 1;
  logic input_state_rst = 1;
  logic cache_ready = 0;
  logic strip_open = 0;
  logic scan_en = 0;
  longint cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // SID TABLE
  logic [NUM_SIDS*128-1:0] sid_address = '0;
  logic [NUM_SIDS-1:0]     sid_valid = '0;
  logic [NUM_SIDS-1:0]     sid_static = '0;
  logic [NUM_SIDS*6-1:0]   sid_iface = '0;

  // PORTS
  logic          net_rx_tvalid = 0;
  logic          net_rx_tready;
  logic [255:0]  net_rx_tdata = '0;
  logic [31:0]   net_rx_tkeep = '0;
  logic          net_rx_tlast = 0;
  logic          svc_tx_tvalid;
  logic          svc_tx_tready = 1;
  logic [255:0]  svc_tx_tdata;
  logic [31:0]   svc_tx_tkeep;
  logic          svc_tx_tlast;
  logic [5:0]    svc_tx_tuser;
  logic          strip_idle;
  logic          header_valid;
  logic [2:0]    header_beat;
  logic [1:0]    header_slot;
  logic          header_segment;
  logic          header_segment_high;
  logic [255:0]  header_data;
  logic          learn_valid;
  logic          learn_ready = 0;
  logic [1:0]    learn_slot;
  logic [5:0]    learn_iface;
  logic [31:0]   learn_hash;
  logic [7:0]    learn_length;
  logic [1535:0] learn_data;
  logic          rx_packet_event;
  logic          tx_packet_event;
  logic          discard_event;
  logic          no_match_event;
  logic          malformed_event;

  // PARSER TO ALIGNER
  logic          advance;
  logic          beat_valid;
  logic [2:0]    beat_index;
  logic          beat_last;
  logic [255:0]  beat_data;
  logic [31:0]   beat_keep;
  logic [1:0]    beat_slot;
  logic [31:0]   rotate_select;
  logic [3:0]    rotate_amount;
  logic [2:0]    header_last_beat;
  logic [2:0]    first_output_beat;
  logic          beat_waiting;
  logic          segment_here;
  logic          segment_high;
  logic          output_pass;
  logic [5:0]    output_iface;
  logic          fire;
  logic [1:0]    fire_slot;
  logic          fire_learn;
  logic [5:0]    fire_iface;
  logic [7:0]    fire_length;

  rsfp_strip_parser #(
    .NUM_SIDS (NUM_SIDS)
  ) u_parser (
    .clk                (clk),
    .rst                (rst),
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
    .no_match_event     (no_match_event),
    .malformed_event    (malformed_event)
  );

  rsfp_strip_aligner u_aligner (
    .clk                 (clk),
    .rst                 (rst),
    .rst_early           (1'b0),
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
    .rx_packet_event     (rx_packet_event),
    .tx_packet_event     (tx_packet_event),
    .discard_event       (discard_event)
  );

  rsfp_hcache_post u_post (
    .clk                 (clk),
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

  // CHECK BOOKKEEPING
  int errors = 0;
  int expected_rx = 0;
  int expected_tx = 0;
  int expected_no_match = 0;
  int expected_malformed = 0;
  int expected_discards = 0;
  int count_rx = 0;
  int count_tx = 0;
  int count_no_match = 0;
  int count_malformed = 0;
  int count_discards = 0;
  int latency_max = 0;
  int latency_probes = 0;
  int latency_by_length[int];
  int learns_checked = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  always @(posedge clk) begin
    if (!rst) begin
      count_rx += rx_packet_event;
      count_tx += tx_packet_event;
      count_no_match += no_match_event;
      count_malformed += malformed_event;
      count_discards += discard_event;
    end
  end

  // REFERENCE MODEL
  function automatic int get8(const ref bytes_t p, input int i);
    if (i < 0 || i >= p.size())
      return 0;
    return p[i];
  endfunction

  function automatic logic [31:0] flow_hash(const ref bytes_t inner);
    logic [31:0] hash = 0;
    int version = get8(inner, 0) >> 4;
    byte unsigned field[48];
    for (int i = 0; i < 48; i++) begin
      bit used;
      if (version == 6)
        used = (i == 6) || (i >= 8 && i <= 43);
      else if (version == 4)
        used = (i == 9) || (i >= 12 && i <= 23);
      else
        used = (i <= 11);
      field[i] = used ? byte'(get8(inner, i)) : 8'd0;
    end
    for (int k = 0; k < 12; k++) begin
      logic [31:0] word = {field[4 * k + 3], field[4 * k + 2], field[4 * k + 1], field[4 * k]};
      int amount = (7 * k) % 32;
      hash ^= (amount == 0) ? word : ((word << amount) | (word >> (32 - amount)));
    end
    return hash;
  endfunction

  function automatic void reference(packet_item item);
    bytes_t p = item.data;
    int sid = -1;
    int last_entry;
    int hdr_ext_len;
    int segments_left;
    item.pass = 0;
    item.no_match = 0;
    item.malformed = 1;
    item.learn = 0;
    if ((get8(p, 0) >> 4) != 6)
      return;
    for (int s = 0; s < NUM_SIDS; s++) begin
      bit equal = sid_valid[s];
      for (int b = 0; b < 16; b++)
        if (get8(p, 24 + b) != sid_address[128 * s + 8 * b +: 8])
          equal = 0;
      if (equal && sid < 0)
        sid = s;
    end
    if (sid < 0) begin
      item.malformed = 0;
      item.no_match = 1;
      return;
    end
    last_entry = get8(p, 44);
    hdr_ext_len = get8(p, 41);
    segments_left = get8(p, 43);
    if (get8(p, 6) != 43 || get8(p, 42) != 4)
      return;
    if (last_entry > 7)
      return;
    if (hdr_ext_len < 2 * (last_entry + 1) || hdr_ext_len > 18)
      return;
    if (segments_left < 1 || segments_left > last_entry + 1)
      return;
    if (get8(p, 40) != 4 && get8(p, 40) != 41)
      return;
    item.header_length = 40 + 8 * (hdr_ext_len + 1);
    if (p.size() <= item.header_length)
      return;
    item.malformed = 0;
    item.pass = 1;
    item.iface = sid_iface[6 * sid +: 6];
    item.inner = p[item.header_length:$];
    item.learn = !sid_static[sid];
    item.learned = p[0:item.header_length - 1];
    item.learned[43] = segments_left - 1;
    for (int b = 0; b < 16; b++)
      item.learned[24 + b] = p[48 + 16 * (segments_left - 1) + b];
    item.hash = flow_hash(item.inner);
  endfunction

  // PACKET BUILDERS
  int unsigned seed_state = 32'h1234_5678;

  function automatic int unsigned random32();
    seed_state ^= seed_state << 13;
    seed_state ^= seed_state >> 17;
    seed_state ^= seed_state << 5;
    return seed_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bytes_t inner_packet(int version, int length);
    bytes_t p;
    for (int i = 0; i < length; i++)
      p.push_back(byte'(random32()));
    if (length > 0)
      p[0] = (version << 4) | (p[0] & 8'h0f);
    return p;
  endfunction

  // Outer header with the segments given, TLV bytes after them, then the inner packet
  function automatic bytes_t srv6_packet(int sid, int segments, int segments_left, int tlv_bytes,
                                         const ref bytes_t inner);
    bytes_t p;
    int hdr_ext_len = (16 * segments + tlv_bytes) / 8;
    int header_length = 40 + 8 * (hdr_ext_len + 1);
    for (int i = 0; i < header_length; i++)
      p.push_back(byte'(random32()));
    p[0] = 8'h60 | (p[0] & 8'h0f);
    p[6] = 43;
    for (int b = 0; b < 16; b++)
      p[24 + b] = sid_address[128 * sid + 8 * b +: 8];
    p[40] = (random32() % 2) ? 4 : 41;
    p[41] = hdr_ext_len;
    p[42] = 4;
    p[43] = segments_left;
    p[44] = segments - 1;
    foreach (inner[i])
      p.push_back(inner[i]);
    return p;
  endfunction

  // STRIP INPUT DRIVER
  // Expectations move to the checker queues at the last beat, so a packet cut by a reset leaves none behind
  packet_item send_queue[$];
  packet_item expected_out[$];
  packet_item expect_learn[$];
  packet_item current;
  int         current_beat = 0;
  int         gap_percent = 0;
  int         accepted_beats = 0;

  function automatic void queue_packet(packet_item item);
    reference(item);
    send_queue.push_back(item);
  endfunction

  function automatic void load_beat(packet_item item, int beat);
    int count = item.data.size() - 32 * beat;
    if (count > 32)
      count = 32;
    net_rx_tdata <= {8{random32()}};
    for (int i = 0; i < count; i++)
      net_rx_tdata[8 * i +: 8] <= item.data[32 * beat + i];
    net_rx_tkeep <= (count == 32) ? 32'hffff_ffff : ((32'd1 << count) - 1);
    net_rx_tlast <= (32 * beat + count == item.data.size());
  endfunction

  logic reset_seen = 1;
  logic closed_seen = 1;

  always @(posedge clk) begin
    bit accepted;
    accepted = net_rx_tvalid && net_rx_tready;
    if (net_rx_tready !== 1'b0 && ((rst && reset_seen) || (!cache_ready && closed_seen)))
      fail("net_rx_tready is 1 in reset or before cache_ready");
    reset_seen <= rst;
    closed_seen <= !cache_ready;
    if (accepted) begin
      accepted_beats++;
      if (current_beat == 0)
        current.first_accept = cycle;
      if (current_beat == 0 && current.pass) begin
        expected_out.push_back(current);
        if (current.learn)
          expect_learn.push_back(current);
      end
      if (net_rx_tlast) begin
        if (current.tail) begin
          expected_discards++;
        end else begin
          expected_rx++;
          expected_tx += current.pass;
          expected_no_match += current.no_match;
          expected_malformed += current.malformed;
        end
        current = null;
        current_beat = 0;
      end else begin
        current_beat++;
      end
    end
    if (!net_rx_tvalid || accepted) begin
      if (current == null && send_queue.size() > 0)
        current = send_queue.pop_front();
      if (current != null && random_range(0, 99) >= gap_percent) begin
        load_beat(current, current_beat);
        net_rx_tvalid <= 1;
      end else begin
        net_rx_tvalid <= 0;
      end
    end
  end

  // SERVICE OUTPUT CHECKER
  int       ready_percent = 100;
  bytes_t   received;
  longint   first_valid = -1;
  logic [294:0] held_word;
  bit       held = 0;

  always @(posedge clk) begin
    if (rst) begin
      received = {};
      first_valid = -1;
      held = 0;
    end else begin
      if (held && svc_tx_tvalid !== 1'b1)
        fail("svc_tx_tvalid fell before the handshake");
      if (held && {svc_tx_tuser, svc_tx_tlast, svc_tx_tkeep, svc_tx_tdata} !== held_word)
        fail("svc_tx changed while tvalid was held");
      if (svc_tx_tvalid && first_valid < 0)
        first_valid = cycle;
      if (svc_tx_tvalid && svc_tx_tready) begin
        packet_item e;
        int count;
        count = $countones(svc_tx_tkeep);
        if (expected_out.size() == 0) begin
          fail("svc_tx beat with no packet expected");
        end else begin
          e = expected_out[0];
          if (!svc_tx_tlast && svc_tx_tkeep !== 32'hffff_ffff)
            fail("svc_tx beat before the last has tkeep not all ones");
          if (svc_tx_tkeep !== ((count == 32) ? 32'hffff_ffff : ((32'd1 << count) - 1)) || count == 0)
            fail($sformatf("svc_tx tkeep %h is not contiguous from bit 0", svc_tx_tkeep));
          if (svc_tx_tuser !== e.iface)
            fail($sformatf("svc_tx tuser %0d, expected %0d", svc_tx_tuser, e.iface));
          for (int i = 0; i < count; i++)
            received.push_back(svc_tx_tdata[8 * i +: 8]);
          if (svc_tx_tlast) begin
            int latency;
            latency = int'(first_valid - e.first_accept);
            void'(expected_out.pop_front());
            if (received != e.inner)
              fail($sformatf("svc_tx packet of %0d bytes differs from the expected %0d bytes (HL %0d)",
                             received.size(), e.inner.size(), e.header_length));
            if (e.probe) begin
              latency_probes++;
              latency_by_length[e.header_length] = latency;
              if (latency > latency_max)
                latency_max = latency;
              if (latency > 10)
                fail($sformatf("strip latency %0d cycles for HL %0d", latency, e.header_length));
            end
            received = {};
            first_valid = -1;
          end
        end
      end
      held = svc_tx_tvalid && !svc_tx_tready;
      held_word = {svc_tx_tuser, svc_tx_tlast, svc_tx_tkeep, svc_tx_tdata};
      svc_tx_tready <= (random_range(0, 99) < ready_percent);
    end
  end

  // LEARN RESPONDER
  // The banks take a learn's header at the edge after the one that ends the handshake, so it is checked there.
  int       learn_delay_max = 2;
  int       learn_delay_fixed = -1;
  int       learn_wait = -1;
  logic [47:0] learn_word;
  bit       learn_held = 0;
  packet_item written = null;

  always @(posedge clk) begin
    if (rst) begin
      learn_ready <= 0;
      learn_wait = -1;
      learn_held = 0;
      written = null;
    end else begin
      if (written != null) begin
        for (int i = 0; i < written.header_length; i++)
          if (learn_data[8 * i +: 8] !== written.learned[i]) begin
            fail($sformatf("learned header byte %0d is %h, expected %h (HL %0d)", i, learn_data[8 * i +: 8],
                           written.learned[i], written.header_length));
            break;
          end
        written = null;
      end
      if (learn_held && learn_valid !== 1'b1)
        fail("learn_valid fell before learn_ready");
      if (learn_held && {learn_iface, learn_hash, learn_length, learn_slot} !== learn_word)
        fail($sformatf("learn request changed while waiting: iface %0d hash %0d length %0d slot %0d",
                       learn_iface !== learn_word[47:42], learn_hash !== learn_word[41:10],
                       learn_length !== learn_word[9:2], learn_slot !== learn_word[1:0]));
      if (learn_valid && learn_ready) begin
        packet_item e;
        learn_wait = -1;
        learn_ready <= 0;
        if (expect_learn.size() == 0) begin
          fail("learn request with no learn expected");
        end else begin
          e = expect_learn.pop_front();
          learns_checked++;
          if (learn_iface !== e.iface)
            fail($sformatf("learn_iface %0d, expected %0d", learn_iface, e.iface));
          if (learn_length !== e.header_length)
            fail($sformatf("learn_length %0d, expected %0d", learn_length, e.header_length));
          if (learn_hash !== e.hash)
            fail($sformatf("learn_hash %h, expected %h (HL %0d, inner %0d bytes)", learn_hash, e.hash,
                           e.header_length, e.inner.size()));
          written = e;
        end
      end else if (learn_valid) begin
        if (learn_wait < 0)
          learn_wait = (learn_delay_fixed >= 0) ? learn_delay_fixed : random_range(0, learn_delay_max);
        if (learn_wait == 0)
          learn_ready <= 1;
        else
          learn_wait--;
      end
      learn_held = learn_valid && !learn_ready;
      learn_word = {learn_iface, learn_hash, learn_length, learn_slot};
    end
  end

  // TEST SEQUENCES
  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_drained();
    int quiet = 0;
    int limit = 0;
    while (quiet < 40) begin
      @(posedge clk);
      limit++;
      if (limit > 200000) begin
        fail("traffic did not drain");
        break;
      end
      if (send_queue.size() == 0 && current == null && !svc_tx_tvalid && !learn_valid)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  task automatic start_up();
    rst <= 1;
    input_state_rst <= 1;
    cache_ready <= 0;
    strip_open <= 0;
    wait_cycles(8);
    rst <= 0;
    input_state_rst <= 0;
    wait_cycles(20);
    cache_ready <= 1;
    wait_cycles(3);
    strip_open <= 1;
  endtask

  function automatic packet_item make(int sid, int segments, int segments_left, int tlv_bytes, int version,
                                      int inner_length);
    packet_item item = new();
    bytes_t inner = inner_packet(version, inner_length);
    item.data = srv6_packet(sid, segments, segments_left, tlv_bytes, inner);
    return item;
  endfunction

  function automatic void configure_sids();
    for (int s = 0; s < NUM_SIDS; s++) begin
      for (int w = 0; w < 4; w++)
        sid_address[128 * s + 32 * w +: 32] = random32();
      sid_valid[s] = (s != 6);
      sid_static[s] = (s == 1) || (s == 4);
      sid_iface[6 * s +: 6] = 6'(5 + 9 * s);
    end
    // SID 3 shares its low eight bytes with SID 2, so only the high half tells them apart
    sid_address[128 * 3 +: 64] = sid_address[128 * 2 +: 64];
  endfunction

  task automatic directed_packets();
    packet_item item;
    int header_tlv[7] = '{0, 8, 16, 24, 32, 40, 48};

    // One segment and eight segments, every rotate offset, SL at both ends
    for (int t = 0; t < 7; t++) begin
      for (int inner = 1; inner <= 70; inner += 23) begin
        item = make(0, 1, 1, header_tlv[t] % 24, 6, inner + 40);
        queue_packet(item);
        item = make(2, 8, 1 + t, (header_tlv[t] <= 16) ? header_tlv[t] : 16, 4, inner + 20);
        queue_packet(item);
        item = make(3, 5, 5, header_tlv[t], 4, inner);
        queue_packet(item);
      end
    end

    // Static SID, no match, invalid SID, SL 0, SL above Last Entry + 1, bad SRH next header
    queue_packet(make(1, 2, 2, 0, 6, 60));
    queue_packet(make(6, 2, 2, 0, 6, 60));
    item = make(0, 2, 2, 0, 6, 60);
    item.data[24] ^= 8'h01;
    queue_packet(item);
    item = make(0, 2, 2, 0, 6, 60);
    item.data[39] ^= 8'h80;
    queue_packet(item);
    queue_packet(make(0, 2, 0, 0, 6, 60));
    queue_packet(make(0, 2, 3, 0, 6, 60));
    item = make(0, 2, 1, 0, 6, 60);
    item.data[40] = 17;
    queue_packet(item);
    item = make(0, 2, 1, 0, 6, 60);
    item.data[0] = 8'h45;
    queue_packet(item);
    item = make(0, 2, 1, 0, 6, 60);
    item.data[6] = 17;
    queue_packet(item);
    item = make(0, 2, 1, 0, 6, 60);
    item.data[42] = 3;
    queue_packet(item);
    item = make(0, 2, 1, 0, 6, 60);
    item.data[44] = 8;
    queue_packet(item);
    item = make(0, 3, 1, 0, 6, 60);
    item.data[41] = 4;
    queue_packet(item);
    queue_packet(make(0, 2, 1, 120, 6, 60));
    queue_packet(make(0, 8, 8, 16, 6, 60));

    // Packets that end at or before HL, and packets of one and two beats
    for (int t = 0; t < 4; t++) begin
      item = make(2, 1 + t, 1, 8 * t, 6, 0);
      queue_packet(item);
    end
    item = make(0, 1, 1, 0, 6, 40);
    while (item.data.size() > 20)
      void'(item.data.pop_back());
    queue_packet(item);
    item = make(0, 1, 1, 0, 6, 40);
    while (item.data.size() > 45)
      void'(item.data.pop_back());
    queue_packet(item);
    item = make(0, 1, 1, 0, 6, 40);
    while (item.data.size() > 63)
      void'(item.data.pop_back());
    queue_packet(item);

    // A long packet
    queue_packet(make(5, 4, 2, 8, 6, 1400));
  endtask

  // Each probe runs alone on an idle path, one for every header length and a few inner lengths
  task automatic latency_probes_alone();
    for (int hdr_ext_len = 2; hdr_ext_len <= 18; hdr_ext_len++) begin
      for (int inner = 1; inner <= 101; inner += 50) begin
        int segments = (hdr_ext_len / 2 > 8) ? 8 : hdr_ext_len / 2;
        packet_item item = make(0, segments, segments, 8 * hdr_ext_len - 16 * segments, 6, inner);
        item.probe = 1;
        queue_packet(item);
        wait_drained();
      end
    end
  endtask

  task automatic random_packets(int count);
    for (int n = 0; n < count; n++) begin
      packet_item item;
      int segments = random_range(1, 8);
      int tlv = 8 * random_range(0, 18 - 2 * segments);
      int sid = random_range(0, NUM_SIDS - 1);
      int shape = random_range(0, 19);
      int inner_length = (shape < 3) ? random_range(0, 8) : ((shape < 17) ? random_range(1, 140) : random_range(140, 600));
      item = make(sid, segments, random_range(1, segments), tlv, random_range(0, 1) ? 6 : 4, inner_length);
      if (shape == 19)
        item.data[43] = random_range(0, 12);
      if (shape == 18 && item.data.size() > 8) begin
        int cut;
        cut = random_range(1, item.data.size());
        while (item.data.size() > cut)
          void'(item.data.pop_back());
      end
      queue_packet(item);
    end
  endtask

  // Cycles from the first beat of the queued packets to their last, against their beat count
  task automatic measure_rate(int total_beats, bit check);
    longint start_cycle;
    int start_beats;
    while (current == null)
      @(posedge clk);
    start_cycle = cycle;
    start_beats = accepted_beats;
    while (accepted_beats - start_beats < total_beats)
      @(posedge clk);
    $display("line rate: %0d beats in %0d cycles", total_beats, cycle - start_cycle);
    if (check && cycle - start_cycle > total_beats + 2)
      fail($sformatf("back-to-back packets took %0d cycles for %0d beats", cycle - start_cycle, total_beats));
  endtask

  // Back-to-back dynamic packets with 64, 96 and 192-byte headers and short inner packets
  task automatic line_rate(bit check);
    int total_beats = 0;
    for (int n = 0; n < 96; n++) begin
      int segments = (n % 3 == 0) ? 1 : ((n % 3 == 1) ? 3 : 8);
      int tlv = (n % 3 == 0) ? 0 : ((n % 3 == 1) ? 8 : 16);
      packet_item item = make((n % 2) ? 0 : 2, segments, segments, tlv, (n % 2) ? 6 : 4, (n % 2) ? 48 : 28);
      queue_packet(item);
      total_beats += (item.data.size() + 31) / 32;
    end
    measure_rate(total_beats, check);
  endtask

  // Three-beat dynamic packets back to back at every header length from 64 to 88 bytes, in runs of three and in
  // pairs ahead of a packet with a longer header. A packet two places behind a three-beat packet arrives in the
  // cycle that packet's learn is taken, so it needs the third slot. Learns answered three cycles late come one in
  // four cycles, slower than these packets, so that case checks only that ready slots are requested in order.
  task automatic three_beat_rate(bit check);
    int total_beats = 0;
    for (int n = 0; n < 96; n++) begin
      packet_item item;
      int hdr_ext_len = 2 + (n / 3) % 4;
      int segments = 1 + n % (hdr_ext_len / 2);
      int header_length = 48 + 8 * hdr_ext_len;
      if (n >= 48 && n % 3 == 2) begin
        hdr_ext_len = 6 + (n / 3) % 13;
        segments = (hdr_ext_len / 2 > 8) ? 8 : hdr_ext_len / 2;
        item = make((n % 2) ? 0 : 3, segments, segments, 8 * hdr_ext_len - 16 * segments, 6, 16);
      end else begin
        item = make((n % 2) ? 0 : 3, segments, segments, 8 * hdr_ext_len - 16 * segments, 4,
                    random_range(1, 96 - header_length));
      end
      queue_packet(item);
      total_beats += (item.data.size() + 31) / 32;
    end
    measure_rate(total_beats, check);
  endtask

  // Dynamic packets of every header length, each followed at once by one of the same length, with 32 inner bytes
  // (224 bytes at HL 192), so the next header passes the banks while the first one's learn is decided.
  task automatic back_to_back_every_length();
    for (int hdr_ext_len = 2; hdr_ext_len <= 18; hdr_ext_len++) begin
      int segments = (hdr_ext_len / 2 > 8) ? 8 : hdr_ext_len / 2;
      for (int n = 0; n < 3; n++)
        queue_packet(make((n == 1) ? 2 : 0, segments, 1 + (n + hdr_ext_len) % segments, 8 * hdr_ext_len - 16 * segments,
                          6, 32));
    end
  endtask

  // Core reset in mid-packet: the tail is discarded, counted once, and the next packet is stripped
  task automatic core_reset_mid_packet(bit both);
    packet_item item = make(0, 2, 1, 0, 6, 600);
    queue_packet(item);
    queue_packet(make(2, 3, 2, 8, 4, 90));
    while (!(current == item && current_beat == 6))
      @(posedge clk);
    rst <= 1;
    input_state_rst <= both;
    cache_ready <= 0;
    strip_open <= 0;
    item.tail = !both;
    expected_out = {};
    expect_learn = {};
    wait_cycles(8);
    if (both) begin
      current = null;
      current_beat = 0;
      net_rx_tvalid <= 0;
    end
    rst <= 0;
    input_state_rst <= 0;
    wait_cycles(30);
    cache_ready <= 1;

    // The tail goes in with the input still closed, and the packet behind it waits
    for (int waited = 0; current == item && waited < 100; waited++)
      @(posedge clk);
    if (current == item)
      fail("the tail cut by a core reset was not taken while the strip input is closed");
    wait_cycles(5);
    if (net_rx_tready)
      fail("net_rx_tready is 1 while the strip input is closed");
    strip_open <= 1;
    wait_drained();
  endtask

  // Closing the input in mid-packet takes effect at the packet boundary
  task automatic close_at_boundary();
    packet_item item = make(0, 2, 1, 0, 6, 400);
    queue_packet(item);
    queue_packet(make(0, 2, 1, 0, 6, 100));
    while (!(current == item && current_beat == 3))
      @(posedge clk);
    strip_open <= 0;
    while (current == item)
      @(posedge clk);
    wait_cycles(50);
    if (current_beat != 0 || net_rx_tready)
      fail("the strip input took a beat after it was closed");
    if (!strip_idle)
      fail("strip_idle is 0 with the input closed and the path empty");
    strip_open <= 1;
    wait_drained();
  endtask

  initial begin
    configure_sids();
    start_up();

    $display("latency probes");
    latency_probes_alone();
    foreach (latency_by_length[length])
      $display("  HL %0d: %0d cycles", length, latency_by_length[length]);

    $display("directed packets, no backpressure");
    directed_packets();
    wait_drained();

    $display("directed packets with input gaps, svc_tx backpressure and slow learns");
    gap_percent = 30;
    ready_percent = 60;
    learn_delay_max = 2;
    directed_packets();
    wait_drained();

    $display("random packets");
    random_packets(400);
    wait_drained();

    $display("back-to-back packets at line rate");
    gap_percent = 0;
    ready_percent = 100;
    learn_delay_max = 0;
    line_rate(1);
    wait_drained();

    $display("back-to-back packets at line rate, every learn answered 3 cycles after learn_valid");
    learn_delay_fixed = 2;
    line_rate(1);
    wait_drained();
    learn_delay_fixed = -1;

    $display("three-beat packets back to back, learns answered at once, after 2 cycles and after 3 cycles");
    learn_delay_max = 0;
    three_beat_rate(1);
    wait_drained();
    learn_delay_fixed = 1;
    three_beat_rate(1);
    wait_drained();
    learn_delay_fixed = 2;
    three_beat_rate(0);
    wait_drained();
    learn_delay_fixed = -1;

    $display("back-to-back pairs at every header length, learns answered at once and after 3 cycles");
    learn_delay_max = 0;
    back_to_back_every_length();
    wait_drained();
    learn_delay_fixed = 2;
    back_to_back_every_length();
    wait_drained();
    learn_delay_fixed = -1;

    $display("back-to-back packets with learns answered after 3 cycles");
    learn_delay_max = 2;
    random_packets(200);
    wait_drained();

    $display("core reset in mid-packet, then both resets");
    core_reset_mid_packet(0);
    core_reset_mid_packet(1);

    $display("close at a packet boundary");
    close_at_boundary();

    if (expected_out.size() != 0)
      fail($sformatf("%0d packets never left on svc_tx", expected_out.size()));
    if (expect_learn.size() != 0)
      fail($sformatf("%0d learns never requested", expect_learn.size()));
    if (count_rx != expected_rx || count_tx != expected_tx || count_no_match != expected_no_match ||
        count_malformed != expected_malformed || count_discards != expected_discards)
      fail($sformatf("counters rx %0d/%0d tx %0d/%0d no match %0d/%0d malformed %0d/%0d discards %0d/%0d",
                     count_rx, expected_rx, count_tx, expected_tx, count_no_match, expected_no_match,
                     count_malformed, expected_malformed, count_discards, expected_discards));
    $display("packets %0d, stripped %0d, learns checked %0d, worst probed latency %0d cycles over %0d probes",
             expected_rx, expected_tx, learns_checked, latency_max, latency_probes);
    $display("FIGURE strip_unit_latency_cycles %0d", latency_max);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #2000000;
    $display("ERROR watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
