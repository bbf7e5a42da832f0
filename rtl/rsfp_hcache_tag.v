// Tag pipeline of the header cache: lookups, learns, aging, static commands, clear walk and set scoreboard.
module rsfp_hcache_tag (
  input  wire        clk,
  input  wire        rst,
  output reg         cache_ready,
  input  wire [23:0] age_interval,

  // STATIC COMMANDS
  input  wire        static_cmd_valid,
  input  wire [1:0]  static_cmd_op,
  input  wire [5:0]  static_cmd_iface,
  input  wire        static_cmd_way,
  input  wire [2:0]  static_cmd_row,
  input  wire [7:0]  static_cmd_length,
  output reg         static_cmd_done,

  // LEARN REQUEST
  input  wire        learn_valid,
  output wire        learn_ready,
  input  wire [5:0]  learn_iface,
  input  wire [31:0] learn_hash,
  input  wire [7:0]  learn_length,

  // RESTORE LOOKUP
  input  wire        lookup_valid,
  input  wire [6:0]  lookup_set,
  input  wire [30:0] lookup_key,        // {hash[31:7], interface}
  input  wire        lookup_pinned,     // static key, matches pinned entries only
  output wire        lookup_grant,
  output wire        lookup_hit,
  output wire        lookup_way,
  output wire [7:0]  lookup_length,
  output wire        lookup_static,
  input  wire        restore_release,

  // BANK SCHEDULE
  input  wire        read_valid,
  input  wire [2:0]  read_bank,
  output wire        learn_write,
  output reg  [7:0]  learn_address,
  output reg  [5:0]  learn_banks,
  output wire        row_go,
  output wire [2:0]  row_bank,
  output wire [7:0]  row_address,

  // EVENTS
  output wire        event_learn_new,
  output wire        event_learn_update,
  output wire        event_learn_drop_bank,
  output wire        event_learn_drop_held,
  output wire        event_learn_drop_pinned,
  output wire        event_aged_out
);

  localparam OP_BEGIN  = 2'd0;
  localparam OP_ROW    = 2'd1;
  localparam OP_END    = 2'd2;
  localparam OP_REMOVE = 2'd3;
  localparam SB_DEPTH  = 8;

  integer i;
  integer beat;

  // CLEAR WALK
  reg       clear_active;
  reg [6:0] clear_index;

  always @(posedge clk) begin
    if (rst) begin
      clear_active <= 1'b1;
      clear_index <= 7'd0;
      cache_ready <= 1'b0;
    end
    else if (clear_active) begin
      clear_index <= clear_index + 7'd1;
      if (clear_index == 7'd127) begin
        clear_active <= 1'b0;
        cache_ready <= 1'b1;
      end
    end
  end

  // READ STAGE STATE
  reg         read_lookup;
  reg         read_learn;
  reg         read_end;
  reg         read_age;
  reg [6:0]   read_set;
  reg [30:0]  read_key;
  reg         read_pinned;
  reg         learn_wait;
  reg         end_wait;

  assign learn_ready = read_learn;

  // SCOREBOARD
  reg [SB_DEPTH-1:0] sb_valid;
  reg [6:0]          sb_set [0:SB_DEPTH-1];
  reg [SB_DEPTH-1:0] sb_way;
  reg [2:0]          sb_head;
  reg [2:0]          sb_tail;
  reg [3:0]          sb_count;

  // STATIC COMMAND STATE
  reg        static_issued;
  reg        row_pending;
  wire [6:0] static_set = {1'b0, static_cmd_iface};
  wire       static_active = static_cmd_valid & ~static_issued & cache_ready;
  wire       end_length_ok = (static_cmd_length[2:0] == 3'd0) & (static_cmd_length >= 8'd40) &
                             (static_cmd_length <= 8'd192);

  // LEARN WRITE STAGE STATE
  reg         learn_pending;
  reg         learn_way;
  reg [6:0]   learn_set;
  reg [44:0]  learn_word;
  reg         learn_is_new;
  reg         learn_conflict;
  reg         learn_cancel;
  reg         learn_pinned_drop;

  // AGING STATE
  reg [23:0]  age_timer;
  reg [6:0]   age_pointer;
  reg         age_second;

  // HOLD CHECKS
  // A restore holds its whole set from its key register until its tag read resolves, then only the way that hit.
  // Static rows wait only for restores that hit their way, because a reserved way never hits and a wait on the
  // whole set could last as long as lookups of that set keep coming.
  reg held_learn;
  reg held_static;

  always @* begin
    held_learn = (lookup_valid & (lookup_set == learn_set)) | (read_lookup & (read_set == learn_set));
    held_static = 1'b0;
    for (i = 0; i < SB_DEPTH; i = i + 1) begin
      if (sb_valid[i] & (sb_set[i] == learn_set) & (sb_way[i] == learn_way))
        held_learn = 1'b1;
      if (sb_valid[i] & (sb_set[i] == static_set) & (sb_way[i] == static_cmd_way))
        held_static = 1'b1;
    end
  end

  // LEARN WRITE DECISION
  assign learn_write = learn_pending & ~learn_cancel & ~learn_conflict & ~held_learn;

  assign event_learn_new = learn_write & learn_is_new;
  assign event_learn_update = learn_write & ~learn_is_new;
  assign event_learn_drop_held = learn_pending & (learn_cancel | held_learn);
  assign event_learn_drop_bank = learn_pending & ~learn_cancel & ~held_learn & learn_conflict;
  assign event_learn_drop_pinned = learn_pinned_drop;

  // STATIC WRITES WITHOUT A READ
  // BEGIN and REMOVE use the write port only in a cycle that no learn or read-modify-write owns. BEGIN does not
  // wait for restores of its way: it writes only the tag, and a steady flow of hits could hold the way for ever.
  wire write_port_free = ~learn_pending & ~read_end & ~read_age & ~clear_active;
  wire static_simple = static_active & ((static_cmd_op == OP_BEGIN) | (static_cmd_op == OP_REMOVE));
  wire static_simple_go = static_simple & write_port_free;
  wire row_invalid = static_active & (static_cmd_op == OP_ROW) & (static_cmd_row > 3'd5);
  wire end_invalid = static_active & (static_cmd_op == OP_END) & ~end_length_ok;

  // STATIC ROW SCHEDULE
  // The row write is decided a cycle ahead so the bank controls come from registers at the bank.
  assign row_go = static_active & (static_cmd_op == OP_ROW) & (static_cmd_row <= 3'd5) & ~row_pending &
                  ~(read_valid & (read_bank == static_cmd_row)) & ~read_learn & ~held_static;
  assign row_bank = static_cmd_row;
  assign row_address = {static_set, static_cmd_way};

  // AGING SCHEDULE
  wire age_due = (age_interval != 24'd0) & (age_timer >= age_interval) & ~read_age & ~age_second;

  // READ PORT ARBITRATION
  wire learn_request = learn_valid & ~read_learn & cache_ready;
  wire end_request = static_active & (static_cmd_op == OP_END) & end_length_ok & ~read_end & ~read_learn;
  wire lookup_request = lookup_valid & cache_ready & ((sb_count + {3'd0, read_lookup}) < SB_DEPTH);
  wire age_request = age_due & ~read_learn & cache_ready & ~clear_active;

  wire grant_learn_first = learn_request & learn_wait;
  wire grant_end_first = end_request & end_wait & ~grant_learn_first;
  wire grant_lookup = lookup_request & ~grant_learn_first & ~grant_end_first;
  wire grant_learn = grant_learn_first | (learn_request & ~grant_end_first & ~grant_lookup);
  wire grant_end = grant_end_first | (end_request & ~grant_learn & ~grant_lookup);
  wire grant_age = age_request & ~grant_learn & ~grant_end & ~grant_lookup;
  wire grant_any = grant_learn | grant_end | grant_lookup | grant_age;

  assign lookup_grant = grant_lookup;

  reg [6:0] tag_read_address;

  always @* begin
    if (grant_lookup)
      tag_read_address = lookup_set;
    else if (grant_learn)
      tag_read_address = learn_hash[6:0];
    else if (grant_end)
      tag_read_address = static_set;
    else
      tag_read_address = age_pointer;
  end

  always @(posedge clk) begin
    if (rst) begin
      read_lookup <= 1'b0;
      read_learn <= 1'b0;
      read_end <= 1'b0;
      read_age <= 1'b0;
      learn_wait <= 1'b0;
      end_wait <= 1'b0;
    end
    else begin
      read_lookup <= grant_lookup;
      read_learn <= grant_learn;
      read_end <= grant_end;
      read_age <= grant_age;
      learn_wait <= learn_request & ~grant_learn;
      end_wait <= end_request & ~grant_end;
    end
  end

  always @(posedge clk) begin
    read_set <= tag_read_address;
    read_key <= lookup_key;
    read_pinned <= lookup_pinned;
  end

  // TAG WRITE PORT
  reg        tag_write_0;
  reg        tag_write_1;
  reg [6:0]  tag_write_address;
  reg [44:0] tag_write_word_0;
  reg [44:0] tag_write_word_1;

  wire [63:0] tag_read_data_0;
  wire [63:0] tag_read_data_1;

  // BYPASS
  // The tag RAM returns the old word when one edge reads and writes a set, so the written word is kept for the reader.
  reg        bypass_0;
  reg        bypass_1;
  reg [44:0] bypass_word_0;
  reg [44:0] bypass_word_1;

  always @(posedge clk) begin
    bypass_0 <= tag_write_0 & grant_any & (tag_write_address == tag_read_address);
    bypass_1 <= tag_write_1 & grant_any & (tag_write_address == tag_read_address);
    bypass_word_0 <= tag_write_word_0;
    bypass_word_1 <= tag_write_word_1;
  end

  wire [44:0] word_0 = bypass_0 ? bypass_word_0 : tag_read_data_0[44:0];
  wire [44:0] word_1 = bypass_1 ? bypass_word_1 : tag_read_data_1[44:0];

  wire       valid_0 = word_0[0];
  wire       valid_1 = word_1[0];
  wire       pinned_0 = word_0[1];
  wire       pinned_1 = word_1[1];

  // LOOKUP RESOLVE
  // The pinned bit is part of the key, so a dynamic flow whose hash equals a static key never meets that entry.
  wire lookup_hit_0 = valid_0 & (pinned_0 == read_pinned) & (word_0[32:2] == read_key);
  wire lookup_hit_1 = valid_1 & (pinned_1 == read_pinned) & (word_1[32:2] == read_key);

  assign lookup_hit = lookup_hit_0 | lookup_hit_1;
  assign lookup_way = ~lookup_hit_0;
  assign lookup_length = lookup_hit_0 ? word_0[44:37] : word_1[44:37];
  assign lookup_static = lookup_hit_0 ? pinned_0 : pinned_1;

  // LRU BITS
  reg [127:0] lru;

  always @(posedge clk) begin
    if (rst)
      lru <= 128'd0;
    else begin
      if (read_lookup & lookup_hit)
        lru[read_set] <= ~lookup_way;
      if (learn_write)
        lru[learn_set] <= ~learn_way;
    end
  end

  // LEARN DECISION
  wire [30:0] learn_key = {learn_hash[31:7], learn_iface};
  wire        learn_match_0 = valid_0 & (word_0[32:2] == learn_key);
  wire        learn_match_1 = valid_1 & (word_1[32:2] == learn_key);
  wire        learn_hit_0 = learn_match_0 & ~pinned_0;
  wire        learn_hit_1 = learn_match_1 & ~pinned_1;
  wire        free_0 = ~valid_0 & ~pinned_0;
  wire        free_1 = ~valid_1 & ~pinned_1;
  wire        dynamic_0 = valid_0 & ~pinned_0;
  wire        dynamic_1 = valid_1 & ~pinned_1;
  wire        lru_way = lru[read_set];
  wire        lru_dynamic = lru_way ? dynamic_1 : dynamic_0;
  wire        other_dynamic = lru_way ? dynamic_0 : dynamic_1;

  reg learn_choice_ok;
  reg learn_choice_way;
  reg learn_choice_new;

  always @* begin
    learn_choice_ok = 1'b1;
    learn_choice_way = 1'b0;
    learn_choice_new = 1'b1;
    if ((learn_match_0 & pinned_0) | (learn_match_1 & pinned_1))
      learn_choice_ok = 1'b0;
    else if (learn_hit_0 | learn_hit_1) begin
      learn_choice_way = ~learn_hit_0;
      learn_choice_new = 1'b0;
    end
    else if (free_0)
      learn_choice_way = 1'b0;
    else if (free_1)
      learn_choice_way = 1'b1;
    else if (lru_dynamic)
      learn_choice_way = lru_way;
    else if (other_dynamic)
      learn_choice_way = ~lru_way;
    else
      learn_choice_ok = 1'b0;
  end

  wire [2:0] learn_beat_count = learn_length[7:5] + {2'd0, (learn_length[4:0] != 5'd0)};
  reg  [5:0] learn_beat_mask;

  always @* begin
    for (beat = 0; beat < 6; beat = beat + 1)
      learn_beat_mask[beat] = (beat < learn_beat_count);
  end

  always @(posedge clk) begin
    if (rst) begin
      learn_pending <= 1'b0;
      learn_pinned_drop <= 1'b0;
    end
    else begin
      learn_pending <= read_learn & learn_choice_ok;
      learn_pinned_drop <= read_learn & ~learn_choice_ok;
    end
  end

  always @(posedge clk) begin
    learn_way <= learn_choice_way;
    learn_set <= read_set;
    learn_address <= {read_set, learn_choice_way};
    learn_word <= {learn_length, 4'd0, learn_hash[31:7], learn_iface, 1'b0, 1'b1};
    learn_banks <= learn_beat_mask;
    learn_is_new <= learn_choice_new;
    learn_conflict <= read_valid & learn_beat_mask[read_bank];
    learn_cancel <= static_simple_go & (static_set == read_set);
  end

  // AGING WRITE-BACK
  wire       age_out_0 = dynamic_0 & (word_0[36:33] == 4'd15);
  wire       age_out_1 = dynamic_1 & (word_1[36:33] == 4'd15);
  wire [3:0] age_next_0 = word_0[36:33] + 4'd1;
  wire [3:0] age_next_1 = word_1[36:33] + 4'd1;

  assign event_aged_out = (read_age & (age_out_0 | age_out_1)) | age_second;

  always @(posedge clk) begin
    if (rst) begin
      age_timer <= 24'd0;
      age_pointer <= 7'd0;
      age_second <= 1'b0;
    end
    else begin
      age_second <= read_age & age_out_0 & age_out_1;
      if (grant_age) begin
        age_timer <= 24'd1;
        age_pointer <= age_pointer + 7'd1;
      end
      else if (age_timer < age_interval)
        age_timer <= age_timer + 24'd1;
    end
  end

  // END WRITE
  wire [44:0] static_word = {static_cmd_length, 4'd0, 25'd0, static_cmd_iface, 1'b1, 1'b1};
  wire [44:0] other_word = static_cmd_way ? word_0 : word_1;
  wire        other_old_static = other_word[0] & other_word[1] & (other_word[7:2] == static_cmd_iface);

  // TAG WRITE SELECT
  always @* begin
    tag_write_0 = 1'b0;
    tag_write_1 = 1'b0;
    tag_write_address = learn_set;
    tag_write_word_0 = learn_word;
    tag_write_word_1 = learn_word;
    if (clear_active) begin
      tag_write_0 = 1'b1;
      tag_write_1 = 1'b1;
      tag_write_address = clear_index;
      tag_write_word_0 = 45'd0;
      tag_write_word_1 = 45'd0;
    end
    else if (learn_pending) begin
      tag_write_0 = learn_write & ~learn_way;
      tag_write_1 = learn_write & learn_way;
    end
    else if (read_end) begin
      tag_write_address = static_set;
      tag_write_0 = ~static_cmd_way | other_old_static;
      tag_write_1 = static_cmd_way | other_old_static;
      tag_write_word_0 = static_cmd_way ? 45'd0 : static_word;
      tag_write_word_1 = static_cmd_way ? static_word : 45'd0;
    end
    else if (read_age) begin
      tag_write_address = read_set;
      tag_write_0 = dynamic_0;
      tag_write_1 = dynamic_1;
      tag_write_word_0 = age_out_0 ? 45'd0 : {word_0[44:37], age_next_0, word_0[32:0]};
      tag_write_word_1 = age_out_1 ? 45'd0 : {word_1[44:37], age_next_1, word_1[32:0]};
    end
    else if (static_simple_go) begin
      tag_write_address = static_set;
      tag_write_0 = ~static_cmd_way;
      tag_write_1 = static_cmd_way;
      tag_write_word_0 = (static_cmd_op == OP_BEGIN) ? 45'd2 : 45'd0;
      tag_write_word_1 = (static_cmd_op == OP_BEGIN) ? 45'd2 : 45'd0;
    end
  end

  // STATIC COMMAND COMPLETION
  wire static_carried_out = static_simple_go | read_end | row_pending | row_invalid | end_invalid;

  always @(posedge clk) begin
    if (rst) begin
      static_issued <= 1'b0;
      row_pending <= 1'b0;
      static_cmd_done <= 1'b0;
    end
    else begin
      row_pending <= row_go;
      static_cmd_done <= static_carried_out;
      if (static_carried_out)
        static_issued <= 1'b1;
      else if (~static_cmd_valid)
        static_issued <= 1'b0;
    end
  end

  // SCOREBOARD UPDATE
  always @(posedge clk) begin
    if (rst) begin
      sb_valid <= {SB_DEPTH{1'b0}};
      sb_head <= 3'd0;
      sb_tail <= 3'd0;
      sb_count <= 4'd0;
    end
    else begin
      if (read_lookup & lookup_hit) begin
        sb_valid[sb_tail] <= 1'b1;
        sb_tail <= sb_tail + 3'd1;
      end
      if (restore_release) begin
        sb_valid[sb_head] <= 1'b0;
        sb_head <= sb_head + 3'd1;
      end
      sb_count <= sb_count + {3'd0, read_lookup & lookup_hit} - {3'd0, restore_release};
    end
  end

  always @(posedge clk) begin
    if (read_lookup & lookup_hit) begin
      sb_set[sb_tail] <= read_set;
      sb_way[sb_tail] <= lookup_way;
    end
  end

  // TAG MEMORIES
  rsfp_tag_ram u_tag_ram_0 (
    .clk           (clk),
    .read_enable   (grant_any),
    .read_address  (tag_read_address),
    .read_data     (tag_read_data_0),
    .write_enable  (tag_write_0),
    .write_address (tag_write_address),
    .write_data    ({19'd0, tag_write_word_0})
  );

  rsfp_tag_ram u_tag_ram_1 (
    .clk           (clk),
    .read_enable   (grant_any),
    .read_address  (tag_read_address),
    .read_data     (tag_read_data_1),
    .write_enable  (tag_write_1),
    .write_address (tag_write_address),
    .write_data    ({19'd0, tag_write_word_1})
  );

endmodule
