`timescale 1ns/1ps

package rsfp_model_pkg;

  typedef byte unsigned bytes_t[$];

  // COUNTERS
  localparam int STRIP_RX_PACKETS   = 0;
  localparam int STRIP_TX_PACKETS   = 1;
  localparam int STRIP_NO_MATCH     = 2;
  localparam int STRIP_MALFORMED    = 3;
  localparam int LEARN_NEW          = 4;
  localparam int LEARN_UPDATE       = 5;
  localparam int LEARN_DROP_BANK    = 6;
  localparam int LEARN_DROP_HELD    = 7;
  localparam int LEARN_DROP_PINNED  = 8;
  localparam int RESTORE_RX_PACKETS = 9;
  localparam int RESTORE_TX_PACKETS = 10;
  localparam int RESTORE_MISS       = 11;
  localparam int RESTORE_MALFORMED  = 12;
  localparam int AGED_OUT           = 13;
  localparam int RESTORE_STATIC     = 14;
  localparam int INPUT_DISCARDS     = 15;
`ifdef RSFP_MASQ
  localparam int STRIP_MASQ             = 16;
  localparam int RESTORE_MASQ           = 17;
  localparam int RESTORE_MASQ_MALFORMED = 18;
  localparam int NUM_COUNTERS           = 19;
`else
  localparam int NUM_COUNTERS       = 16;
`endif

  function automatic string counter_name(int n);
    case (n)
      STRIP_RX_PACKETS:   return "STRIP_RX_PACKETS";
      STRIP_TX_PACKETS:   return "STRIP_TX_PACKETS";
      STRIP_NO_MATCH:     return "STRIP_NO_MATCH";
      STRIP_MALFORMED:    return "STRIP_MALFORMED";
      LEARN_NEW:          return "LEARN_NEW";
      LEARN_UPDATE:       return "LEARN_UPDATE";
      LEARN_DROP_BANK:    return "LEARN_DROP_BANK";
      LEARN_DROP_HELD:    return "LEARN_DROP_HELD";
      LEARN_DROP_PINNED:  return "LEARN_DROP_PINNED";
      RESTORE_RX_PACKETS: return "RESTORE_RX_PACKETS";
      RESTORE_TX_PACKETS: return "RESTORE_TX_PACKETS";
      RESTORE_MISS:       return "RESTORE_MISS";
      RESTORE_MALFORMED:  return "RESTORE_MALFORMED";
      AGED_OUT:           return "AGED_OUT";
      RESTORE_STATIC:     return "RESTORE_STATIC";
`ifdef RSFP_MASQ
      STRIP_MASQ:             return "STRIP_MASQ";
      RESTORE_MASQ:           return "RESTORE_MASQ";
      RESTORE_MASQ_MALFORMED: return "RESTORE_MASQ_MALFORMED";
`endif
      default:            return "INPUT_DISCARDS";
    endcase
  endfunction

  // BYTE HELPERS
  function automatic int get8(const ref bytes_t p, input int i);
    if (i < 0 || i >= p.size())
      return 0;
    return p[i];
  endfunction

  function automatic int get16(const ref bytes_t p, input int i);
    return (get8(p, i) << 8) | get8(p, i + 1);
  endfunction

  function automatic void put16(ref bytes_t p, input int i, input int value);
    p[i] = (value >> 8) & 8'hff;
    p[i + 1] = value & 8'hff;
  endfunction

  function automatic void put_addr(ref bytes_t p, input int i, input logic [127:0] addr);
    for (int b = 0; b < 16; b++)
      p[i + b] = addr[127 - 8 * b -: 8];
  endfunction

  function automatic logic [127:0] get_addr(const ref bytes_t p, input int i);
    logic [127:0] addr;
    for (int b = 0; b < 16; b++)
      addr[127 - 8 * b -: 8] = get8(p, i + b);
    return addr;
  endfunction

  function automatic string hex_bytes(input bytes_t p, input int first, input int count);
    string s = "";
    for (int i = first; i < first + count && i < p.size(); i++)
      s = {s, $sformatf("%02x", p[i])};
    return s;
  endfunction

  // First byte index at which two packets differ, -1 when equal
  function automatic int first_difference(input bytes_t a, input bytes_t b);
    int n = (a.size() < b.size()) ? a.size() : b.size();
    for (int i = 0; i < n; i++)
      if (a[i] != b[i])
        return i;
    if (a.size() != b.size())
      return n;
    return -1;
  endfunction

  // PACKET BUILDERS
  // Payload bytes follow a seed so that every packet of a test is distinct
  function automatic void fill_payload(ref bytes_t p, input int first, input int count, input int unsigned seed);
    int unsigned x = seed * 32'h9e3779b1 + 32'h7f4a7c15;
    for (int i = 0; i < count; i++) begin
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      p[first + i] = x[7:0];
    end
  endfunction

  function automatic bytes_t inner_ipv6(logic [127:0] source, logic [127:0] destination, int protocol,
                                        int source_port, int destination_port, int payload_bytes,
                                        int traffic_class, int hop_limit, int unsigned seed);
    bytes_t p;
    p = {};
    for (int i = 0; i < 40 + payload_bytes; i++)
      p.push_back(0);
    p[0] = 8'h60 | ((traffic_class >> 4) & 8'h0f);
    p[1] = (traffic_class << 4) & 8'hf0;
    p[2] = seed[7:0];
    p[3] = seed[15:8];
    put16(p, 4, payload_bytes);
    p[6] = protocol;
    p[7] = hop_limit;
    put_addr(p, 8, source);
    put_addr(p, 24, destination);
    fill_payload(p, 40, payload_bytes, seed);
    if (payload_bytes >= 4) begin
      put16(p, 40, source_port);
      put16(p, 42, destination_port);
    end
    return p;
  endfunction

  function automatic bytes_t inner_ipv4(logic [31:0] source, logic [31:0] destination, int protocol,
                                        int source_port, int destination_port, int payload_bytes,
                                        int tos, int ttl, int unsigned seed);
    bytes_t p;
    p = {};
    for (int i = 0; i < 20 + payload_bytes; i++)
      p.push_back(0);
    p[0] = 8'h45;
    p[1] = tos;
    put16(p, 2, 20 + payload_bytes);
    put16(p, 4, seed[15:0]);
    p[8] = ttl;
    p[9] = protocol;
    put16(p, 10, seed[31:16]);
    for (int b = 0; b < 4; b++) begin
      p[12 + b] = source[31 - 8 * b -: 8];
      p[16 + b] = destination[31 - 8 * b -: 8];
    end
    fill_payload(p, 20, payload_bytes, seed);
    if (payload_bytes >= 4) begin
      put16(p, 20, source_port);
      put16(p, 22, destination_port);
    end
    return p;
  endfunction

  // Outer IPv6 header and SRH around an inner packet. Segment List[0] is the last segment.
  function automatic bytes_t outer_srv6(logic [127:0] source, logic [127:0] destination,
                                        input logic [127:0] segments[$], input int segments_left,
                                        input int tlv_bytes, input int srh_next_header, input int flow_label,
                                        input bytes_t inner);
    bytes_t p;
    int last_entry = segments.size() - 1;
    int hdr_ext_len = (16 * segments.size() + tlv_bytes) / 8;
    int header_length = 40 + 8 * (hdr_ext_len + 1);
    p = {};
    for (int i = 0; i < header_length; i++)
      p.push_back(0);
    p[0] = 8'h60;
    p[1] = (flow_label >> 16) & 8'h0f;
    p[2] = (flow_label >> 8) & 8'hff;
    p[3] = flow_label & 8'hff;
    put16(p, 4, header_length - 40 + inner.size());
    p[6] = 43;
    p[7] = 64;
    put_addr(p, 8, source);
    put_addr(p, 24, destination);
    p[40] = srh_next_header;
    p[41] = hdr_ext_len;
    p[42] = 4;
    p[43] = segments_left;
    p[44] = last_entry;
    p[45] = 0;
    put16(p, 46, flow_label & 16'hffff);
    for (int s = 0; s < segments.size(); s++)
      put_addr(p, 48 + 16 * s, segments[s]);

    // TLVs: one PadN-style TLV filling the space, with a recognisable body
    if (tlv_bytes > 0) begin
      int at = 48 + 16 * segments.size();
      p[at] = 4;
      p[at + 1] = tlv_bytes - 2;
      for (int i = 2; i < tlv_bytes; i++)
        p[at + i] = 8'ha0 + i;
    end

    foreach (inner[i])
      p.push_back(inner[i]);
    return p;
  endfunction

  // FLOW HASH
  function automatic logic [31:0] flow_hash(input bytes_t inner);
    byte unsigned field[48];
    int version = get8(inner, 0) >> 4;
    logic [31:0] hash = 0;
    for (int i = 0; i < 48; i++) begin
      bit used;
      if (version == 6)
        used = (i == 6) || (i >= 8 && i <= 43);
      else if (version == 4)
        used = (i == 9) || (i >= 12 && i <= 23);
      else
        used = (i <= 11);
      field[i] = used ? get8(inner, i) : 0;
    end
    for (int k = 0; k < 12; k++) begin
      logic [31:0] word = {field[4 * k + 3], field[4 * k + 2], field[4 * k + 1], field[4 * k]};
      int amount = (7 * k) % 32;
      logic [63:0] doubled = {word, word} << amount;
      hash = hash ^ doubled[63:32];
    end
    return hash;
  endfunction

`ifdef RSFP_MASQ
  // MASQUERADING
  // Beat that holds byte HL, or the last beat when the packet ends before it. No rule is open after it.
  function automatic int decision_beat(const ref bytes_t p, input int header_length);
    int last_beat = (p.size() - 1) / 32;
    int length_beat = header_length / 32;
    return (last_beat < length_beat) ? last_beat : length_beat;
  endfunction

  // Segments Left decremented and Segment List[0] into the destination, nothing else changed
  function automatic bytes_t masq_strip_edit(input bytes_t p, input int segments_left);
    bytes_t out = p;
    out[43] = segments_left - 1;
    for (int b = 0; b < 16; b++)
      out[24 + b] = p[48 + b];
    return out;
  endfunction
`endif

  // STRIP RULES
  typedef enum int {STRIP_PASS, STRIP_DROP_NO_MATCH, STRIP_DROP_MALFORMED} strip_verdict_e;

  class sid_entry;
    bit          valid;
    bit          is_static;
`ifdef RSFP_MASQ
    bit          is_masq;       // SID_CTRL bit 2, wins over the static bit
`endif
    bit [5:0]    iface;
    logic [127:0] address;
  endclass

  class strip_result;
    strip_verdict_e verdict;
    int             sid;
    bit [5:0]       iface;
    bit             is_static;
    int             header_length;
    bytes_t         out;        // bytes sent on svc_tx
    bytes_t         learned;    // header as stored by a learn
    logic [31:0]    hash;       // flow hash of the inner packet
`ifdef RSFP_MASQ
    bit             is_masq;    // sent whole, never learned
    int             decision_beat;
`endif
  endclass

  function automatic strip_result strip(input bytes_t p, input sid_entry sids[$]);
    strip_result r = new();
    logic [127:0] destination = get_addr(p, 24);
    int last_entry;
    int hdr_ext_len;
    int segments_left;
    bytes_t inner;
    r.sid = -1;
    r.verdict = STRIP_DROP_MALFORMED;

    if ((get8(p, 0) >> 4) != 6)
      return r;

    for (int s = 0; s < sids.size(); s++)
      if (r.sid < 0 && sids[s].valid && sids[s].address == destination)
        r.sid = s;
    if (r.sid < 0) begin
      r.verdict = STRIP_DROP_NO_MATCH;
      return r;
    end
    r.iface = sids[r.sid].iface;
    r.is_static = sids[r.sid].is_static;
`ifdef RSFP_MASQ
    r.is_masq = sids[r.sid].is_masq;
    r.decision_beat = -1;
`endif

    last_entry = get8(p, 44);
    hdr_ext_len = get8(p, 41);
    segments_left = get8(p, 43);
    if (get8(p, 6) != 43 || get8(p, 42) != 4)
      return r;
    if (last_entry > 7)
      return r;
    if (hdr_ext_len < 2 * (last_entry + 1) || hdr_ext_len > 18)
      return r;
    if (segments_left < 1 || segments_left > last_entry + 1)
      return r;
    if (get8(p, 40) != 4 && get8(p, 40) != 41)
      return r;
    r.header_length = 40 + 8 * (hdr_ext_len + 1);
`ifdef RSFP_MASQ
    if (r.is_masq)
      r.decision_beat = decision_beat(p, r.header_length);
`endif
    if (p.size() <= r.header_length)
      return r;

    r.verdict = STRIP_PASS;
`ifdef RSFP_MASQ
    if (r.is_masq) begin
      r.out = masq_strip_edit(p, segments_left);
      r.learned = {};
      return r;
    end
`endif
    r.out = p[r.header_length:$];
    r.learned = p[0:r.header_length - 1];
    r.learned[43] = segments_left - 1;
    for (int b = 0; b < 16; b++)
      r.learned[24 + b] = p[48 + 16 * (segments_left - 1) + b];
    inner = r.out;
    r.hash = flow_hash(inner);
    return r;
  endfunction

`ifdef RSFP_MASQ
  // MASQUERADING RETURN
  // An interface is masquerading while a valid masquerading SID names it, whatever STATIC_IFACE holds
  function automatic bit masq_iface(input sid_entry sids[$], input bit [5:0] iface);
    foreach (sids[s])
      if (sids[s].valid && sids[s].is_masq && sids[s].iface == iface)
        return 1;
    return 0;
  endfunction

  class masq_return_result;
    bit     pass;
    int     header_length;
    int     segments_left;
    int     segment_beat;       // beat that holds Segment List[SL]
    int     decision_beat;
    bytes_t out;                // bytes sent on net_tx
  endclass

  // Return of a packet on a masquerading interface: the destination becomes Segment List[SL]
  function automatic masq_return_result masq_return(input bytes_t p);
    masq_return_result r = new();
    int last_entry = get8(p, 44);
    int hdr_ext_len = get8(p, 41);
    r.segments_left = get8(p, 43);
    r.segment_beat = -1;
    r.decision_beat = -1;
    r.pass = 0;

    if ((get8(p, 0) >> 4) != 6)
      return r;
    if (get8(p, 6) != 43 || get8(p, 42) != 4)
      return r;
    if (last_entry > 7)
      return r;
    if (hdr_ext_len < 2 * (last_entry + 1) || hdr_ext_len > 18)
      return r;
    if (r.segments_left > last_entry)
      return r;
    if (get8(p, 40) != 4 && get8(p, 40) != 41)
      return r;
    r.header_length = 40 + 8 * (hdr_ext_len + 1);
    r.segment_beat = (48 + 16 * r.segments_left) / 32;
    r.decision_beat = decision_beat(p, r.header_length);
    if (p.size() <= r.header_length)
      return r;

    r.pass = 1;
    r.out = p;
    for (int b = 0; b < 16; b++)
      r.out[24 + b] = p[48 + 16 * r.segments_left + b];
    return r;
  endfunction
`endif

  // RESTORE RULES
  function automatic int inner_length(input bytes_t inner);
    if ((get8(inner, 0) >> 4) == 4)
      return get16(inner, 2);
    return get16(inner, 4) + 40;
  endfunction

  function automatic bit inner_is_ip(input bytes_t inner);
    int version = get8(inner, 0) >> 4;
    return version == 4 || version == 6;
  endfunction

  function automatic bytes_t restored_packet(input bytes_t header, input bytes_t inner);
    bytes_t p = header;
    put16(p, 4, (header.size() - 40 + inner_length(inner)) & 16'hffff);
    foreach (inner[i])
      p.push_back(inner[i]);
    return p;
  endfunction

  // HEADER CACHE
  localparam int SETS = 128;
  localparam int WAYS = 2;

  typedef enum int {LEARNED_NEW, LEARNED_UPDATE, LEARN_DROPPED_PINNED} learn_outcome_e;
  typedef enum int {RESTORE_HIT, RESTORE_MISSED, RESTORE_BAD} restore_outcome_e;

  class cache_entry;
    bit       valid;
    bit       pinned;
    bit       reserved;
    bit [5:0] iface;
    bit [24:0] tag_hash;
    int       age;
    bytes_t   header;
    bytes_t   rows;       // static rows as written, 192 bytes
  endclass

  class header_cache;
    cache_entry entry[SETS][WAYS];
    bit         lru[SETS];

    function new();
      clear();
    endfunction

    function void clear();
      for (int s = 0; s < SETS; s++) begin
        lru[s] = 0;
        for (int w = 0; w < WAYS; w++) begin
          entry[s][w] = new();
          entry[s][w].rows = {};
          for (int i = 0; i < 192; i++)
            entry[s][w].rows.push_back(0);
        end
      end
    endfunction

    // A static key matches only pinned entries and a dynamic key only dynamic ones
    function int find(int set, bit [5:0] iface, bit [24:0] tag_hash, bit static_key = 0);
      for (int w = 0; w < WAYS; w++)
        if (entry[set][w].valid && !entry[set][w].reserved && entry[set][w].pinned == static_key &&
            entry[set][w].iface == iface && entry[set][w].tag_hash == tag_hash)
          return w;
      return -1;
    endfunction

    // Way that a learn of this key would write, -1 when it would be dropped
    function int learn_way(bit [5:0] iface, logic [31:0] hash);
      int set = hash[6:0];
      int way;

      // A flow of interface i whose hash is i has the static key of i. Its learn is dropped while that static entry
      // is valid.
      if (find(set, iface, hash[31:7], 1) >= 0)
        return -1;

      way = find(set, iface, hash[31:7]);
      if (way >= 0)
        return way;
      for (int w = 0; w < WAYS; w++)
        if (!entry[set][w].valid && !entry[set][w].reserved && !entry[set][w].pinned)
          return w;
      if (!entry[set][lru[set]].pinned && !entry[set][lru[set]].reserved)
        return lru[set];
      if (!entry[set][!lru[set]].pinned && !entry[set][!lru[set]].reserved)
        return !lru[set];
      return -1;
    endfunction

    function learn_outcome_e learn(bit [5:0] iface, logic [31:0] hash, input bytes_t header);
      int set = hash[6:0];
      bit update = find(set, iface, hash[31:7]) >= 0;
      int way = learn_way(iface, hash);
      if (way < 0)
        return LEARN_DROPPED_PINNED;
      entry[set][way].valid = 1;
      entry[set][way].pinned = 0;
      entry[set][way].reserved = 0;
      entry[set][way].iface = iface;
      entry[set][way].tag_hash = hash[31:7];
      entry[set][way].age = 0;
      entry[set][way].header = header;
      lru[set] = !way;
      return update ? LEARNED_UPDATE : LEARNED_NEW;
    endfunction

    function void lookup_key(bit [5:0] iface, bit static_iface, logic [31:0] hash,
                             output int set, output bit [24:0] tag_hash);
      if (static_iface) begin
        set = iface;
        tag_hash = 0;
      end else begin
        set = hash[6:0];
        tag_hash = hash[31:7];
      end
    endfunction

    // Restore of one packet; the output is valid on a hit
    function restore_outcome_e restore(bit [5:0] iface, bit static_iface, input bytes_t inner,
                                       output bytes_t out, output bit from_static);
      int set;
      bit [24:0] tag_hash;
      int way;
      out = {};
      from_static = 0;
      if (!inner_is_ip(inner))
        return RESTORE_BAD;
      lookup_key(iface, static_iface, flow_hash(inner), set, tag_hash);
      way = find(set, iface, tag_hash, static_iface);
      if (way < 0)
        return RESTORE_MISSED;
      lru[set] = !way;
      from_static = entry[set][way].pinned;
      out = restored_packet(entry[set][way].header, inner);
      return RESTORE_HIT;
    endfunction

    // One aging visit; returns the number of entries aged out
    function int age_visit(int set);
      int removed = 0;
      for (int w = 0; w < WAYS; w++) begin
        cache_entry e = entry[set][w];
        if (e.valid && !e.pinned && !e.reserved) begin
          if (e.age == 15) begin
            e.valid = 0;
            removed++;
          end else begin
            e.age++;
          end
        end
      end
      return removed;
    endfunction

    function void static_begin(int iface, int way);
      entry[iface][way].valid = 0;
      entry[iface][way].pinned = 0;
      entry[iface][way].reserved = 1;
    endfunction

    function void static_row(int iface, int way, int row, logic [255:0] bits);
      for (int b = 0; b < 32; b++)
        entry[iface][way].rows[32 * row + b] = bits[8 * b +: 8];
    endfunction

    function void static_end(int iface, int way, int header_length);
      cache_entry e = entry[iface][way];
      cache_entry other = entry[iface][!way];
      if (other.valid && other.pinned && other.iface == iface) begin
        other.valid = 0;
        other.pinned = 0;
      end
      e.valid = 1;
      e.pinned = 1;
      e.reserved = 0;
      e.iface = iface;
      e.tag_hash = 0;
      e.age = 0;
      e.header = e.rows[0:header_length - 1];
    endfunction

    function void static_remove(int iface, int way);
      entry[iface][way].valid = 0;
      entry[iface][way].pinned = 0;
      entry[iface][way].reserved = 0;
    endfunction

    function int valid_dynamic_entries();
      int n = 0;
      for (int s = 0; s < SETS; s++)
        for (int w = 0; w < WAYS; w++)
          if (entry[s][w].valid && !entry[s][w].pinned && !entry[s][w].reserved)
            n++;
      return n;
    endfunction
  endclass

endpackage
