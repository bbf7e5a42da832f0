-- Header cache tag pipeline cycle by cycle at one set, leaving out the hash, header lengths below two beats and the ring timing.

const
  -- RULE SWITCHES
  TAG_BYPASS_EDGES : 2;              -- written words forwarded to a read at its edge (1) and the next (2)
  LEARN_CANCEL : true;
  AGING_CANCEL : true;
  SET_SCOREBOARD : true;
  BANK_CONFLICT_DROP : true;
  CLEAR_WALK : true;
  BEGIN_WAITS_FOR_HOLD : false;
  STATIC_WAITS_FOR_LOOKUP : false;
  VICTIM_SKIPS_PINNED_LRU : true;

  -- SIZES
  NUM_SLOTS : 2;
  AGE_LAST : 1;

type
  way_t : 0..1;
  bank_t : 0..1;
  slot_t : 0..NUM_SLOTS - 1;
  version_t : 0..1;
  age_t : 0..AGE_LAST;

  -- EMPTY marks a beat never written and is never a key.
  header_t : enum { EMPTY, FLOW1, FLOW2, FLOW3, STATIC };

  tag_t : record
    valid : boolean;
    pinned : boolean;
    key : header_t;
    age : age_t;
    version : version_t;                -- ghost: version of the header it points at
  end;

  beat_t : record
    source : header_t;
    version : version_t;
  end;

  tag_array_t : array [way_t] of tag_t;

  restore_phase_t : enum { R_IDLE, R_LOOKUP, R_READ };

  restore_t : record
    phase : restore_phase_t;
    key : header_t;
    way : way_t;
    ident : beat_t;
    bank : bank_t;
    late : boolean;                     -- ghost: key registered while a static command was pending
  end;

  learn_t : record
    valid : boolean;
    flow : header_t;
    way : way_t;
    drop : boolean;
    set_written : boolean;
  end;

  aging_phase_t : enum { A_IDLE, A_READ, A_PENDING };

  command_t : enum { CMD_BEGIN, CMD_ROW, CMD_END, CMD_REMOVE };
  next_command_t : enum { NEXT_START, NEXT_ROW0, NEXT_ROW1, NEXT_END };
  software_t : enum { SW_WAIT, SW_WAY0, SW_WAY1, SW_REMOVE };

var
  -- TABLES
  tag : tag_array_t;
  data : array [bank_t] of array [way_t] of beat_t;
  lru : way_t;
  write_version : array [way_t] of version_t;
  ram_out : tag_array_t;               -- only kept when the bypass is off

  -- RESTORE SLOTS, OLDEST FIRST
  restore : array [slot_t] of restore_t;

  -- LEARN STAGES
  learn_decide : learn_t;               -- tag read at the last edge
  learn_write : learn_t;                -- posted buffer loaded, writes at the next edge

  -- AGING
  aging_phase : aging_phase_t;
  aging_mask : array [way_t] of boolean;
  aging_word : tag_array_t;

  -- STATIC COMMANDS FROM THE RING
  command_busy : boolean;
  command : command_t;
  command_way : way_t;
  command_row : bank_t;
  next_command : next_command_t;
  static_published : boolean;           -- ghost: an END has made the header visible

  clearing : boolean;

-- HELPERS

procedure free_word(var word : tag_t);
begin
  word.valid := false;
  word.pinned := false;
  undefine word.key;
  undefine word.age;
  undefine word.version;
end;

function reserved(word : tag_t) : boolean;
begin
  return !word.valid & word.pinned;
end;

function same_beat(a : beat_t; b : beat_t) : boolean;
begin
  return a.source = b.source & a.version = b.version;
end;

function lookup_busy() : boolean;
begin
  for s : slot_t do
    if restore[s].phase = R_LOOKUP then return true; endif;
  endfor;
  return false;
end;

function way_read(w : way_t) : boolean;
begin
  for s : slot_t do
    if restore[s].phase = R_READ & restore[s].way = w then return true; endif;
  endfor;
  return false;
end;

function learn_held(w : way_t) : boolean;
begin
  return SET_SCOREBOARD & (lookup_busy() | way_read(w));
end;

function static_held(w : way_t) : boolean;
begin
  return SET_SCOREBOARD & ((STATIC_WAITS_FOR_LOOKUP & lookup_busy()) | way_read(w));
end;

-- A static command that waits only behind restores looked up after it was issued can wait for ever.
procedure check_static_wait(w : way_t);
var early : boolean;
begin
  early := false;
  for s : slot_t do
    if restore[s].phase = R_LOOKUP & STATIC_WAITS_FOR_LOOKUP & !restore[s].late then early := true; endif;
    if restore[s].phase = R_READ & restore[s].way = w & !restore[s].late then early := true; endif;
  endfor;
  assert early "static command waits behind a restore looked up after it";
end;

procedure retire_oldest();
begin
  restore[0] := restore[1];
  restore[1].phase := R_IDLE;
  undefine restore[1].key;
  undefine restore[1].way;
  undefine restore[1].ident;
  undefine restore[1].bank;
  restore[1].late := false;
end;

procedure idle_learn(var stage : learn_t);
begin
  stage.valid := false;
  undefine stage.flow;
  undefine stage.way;
  stage.drop := false;
  stage.set_written := false;
end;

procedure idle_aging();
begin
  aging_phase := A_IDLE;
  for w : way_t do
    aging_mask[w] := false;
    undefine aging_word[w];
  endfor;
end;

procedure idle_pipeline();
begin
  for s : slot_t do
    restore[s].phase := R_IDLE;
    undefine restore[s].key;
    undefine restore[s].way;
    undefine restore[s].ident;
    undefine restore[s].bank;
    restore[s].late := false;
  endfor;
  idle_learn(learn_decide);
  idle_learn(learn_write);
  idle_aging();
  undefine ram_out;
  command_busy := false;
  undefine command;
  undefine command_way;
  undefine command_row;
  next_command := NEXT_START;
end;

procedure write_bank(b : bank_t; w : way_t; source : header_t; version : version_t);
begin
  for s : slot_t do
    assert !(restore[s].phase = R_READ & restore[s].way = w & restore[s].bank <= b)
      "bank written while a restore that hit it still reads it";
  endfor;
  data[b][w].source := source;
  data[b][w].version := version;
end;

-- POWER-UP AND RESET

ruleset valid0 : boolean; pinned0 : boolean; key0 : header_t;
        valid1 : boolean; pinned1 : boolean; key1 : header_t do
  startstate "power-up"
  begin
    idle_pipeline();
    for b : bank_t do
      for w : way_t do
        data[b][w].source := EMPTY;
        data[b][w].version := 0;
      endfor;
    endfor;
    tag[0].valid := valid0;
    tag[0].pinned := pinned0;
    tag[0].key := key0;
    tag[0].age := 0;
    tag[0].version := 0;
    tag[1].valid := valid1;
    tag[1].pinned := pinned1;
    tag[1].key := key1;
    tag[1].age := 0;
    tag[1].version := 0;
    lru := 0;
    write_version[0] := 0;
    write_version[1] := 0;
    static_published := false;
    clearing := true;
  end;
endruleset;

rule "core reset"
  !clearing
==>
begin
  idle_pipeline();
  static_published := false;
  clearing := true;
end;

-- Bank contents are don't-care after a clear, because no valid tag points at them.
rule "clear walk"
  clearing
==>
begin
  if CLEAR_WALK then
    free_word(tag[0]);
    free_word(tag[1]);
    for b : bank_t do
      for w : way_t do
        data[b][w].source := EMPTY;
        data[b][w].version := 0;
      endfor;
    endfor;
    write_version[0] := 0;
    write_version[1] := 0;
  endif;
  lru := 0;
  clearing := false;
end;

-- ONE CORE CLOCK EDGE

ruleset arrival : header_t; ready : boolean; learn_flow : header_t; aging_step : boolean;
        software : software_t do
  rule "edge"
    !clearing
    & (ready -> restore[0].phase = R_READ)
    & learn_flow != STATIC
    & (learn_flow != EMPTY -> (!learn_decide.valid & arrival = EMPTY))
    & (aging_step -> (aging_phase != A_IDLE | (arrival = EMPTY & learn_flow = EMPTY)))
    & (arrival != EMPTY -> (restore[1].phase = R_IDLE | ready))
    & (software != SW_WAIT -> !command_busy)
    & (software = SW_REMOVE -> (next_command = NEXT_START & static_published))
    & (software = SW_WAY1 -> next_command = NEXT_START)
  ==>
  var
    before : tag_array_t;
    view : tag_array_t;
    reading : boolean;
    read_bank : bank_t;
    read_way : way_t;
    got : beat_t;
    tag_written : boolean;
    learn_banks : boolean;
    hit : boolean;
    hit_way : way_t;
    new_learn : learn_t;
    other : way_t;
    v : version_t;
    target : way_t;
    command_done : boolean;
    retire : boolean;
    place : slot_t;
  begin
    before := tag;
    tag_written := false;
    learn_banks := false;
    command_done := false;
    retire := false;

    -- Bank read of the oldest restore
    reading := ready;
    if reading then
      read_bank := restore[0].bank;
      read_way := restore[0].way;
      got := data[read_bank][read_way];
      assert same_beat(got, restore[0].ident) "restored packet gets a beat of another header";
    endif;

    -- Learn write from the posted buffer
    if learn_write.valid & !learn_write.drop then
      if (BANK_CONFLICT_DROP & reading) | learn_held(learn_write.way)
         | (LEARN_CANCEL & learn_write.set_written) then
        -- dropped whole
      else
        target := learn_write.way;
        assert !tag[target].pinned "learn replaces a pinned or reserved entry";
        assert !reading "bank read and written in one cycle";
        write_version[target] := 1 - write_version[target];
        v := write_version[target];
        for b : bank_t do
          write_bank(b, target, learn_write.flow, v);
        endfor;
        tag[target].valid := true;
        tag[target].pinned := false;
        tag[target].key := learn_write.flow;
        tag[target].age := 0;
        tag[target].version := v;
        lru := 1 - target;
        tag_written := true;
        learn_banks := true;
      endif;
    endif;

    -- Static command
    if command_busy then
      target := command_way;
      switch command
      case CMD_BEGIN:
        if BEGIN_WAITS_FOR_HOLD & static_held(target) then
          check_static_wait(target);
        elsif !tag_written then
          assert !(tag[target].valid & tag[target].pinned) "BEGIN on the way of the current static header";
          free_word(tag[target]);
          tag[target].pinned := true;
          write_version[target] := 1 - write_version[target];
          tag_written := true;
          command_done := true;
        endif;
      case CMD_ROW:
        if static_held(target) then
          check_static_wait(target);
        elsif !(reading & read_bank = command_row) & !learn_banks then
          assert reserved(tag[target]) "ROW written into a way that is not reserved";
          write_bank(command_row, target, STATIC, write_version[target]);
          command_done := true;
        endif;
      case CMD_END:
        if !tag_written then
          other := 1 - target;
          if tag[other].valid & tag[other].pinned & tag[other].key = STATIC then
            free_word(tag[other]);
          endif;
          tag[target].valid := true;
          tag[target].pinned := true;
          tag[target].key := STATIC;
          tag[target].age := 0;
          tag[target].version := write_version[target];
          static_published := true;
          tag_written := true;
          command_done := true;
        endif;
      case CMD_REMOVE:
        if !tag_written then
          free_word(tag[target]);
          static_published := false;
          tag_written := true;
          command_done := true;
        endif;
      endswitch;
    endif;

    -- Aging write-back, cancelled by a tag write after its read
    if aging_phase != A_IDLE & tag_written & AGING_CANCEL then
      idle_aging();
    endif;
    if aging_phase = A_PENDING & aging_step & !tag_written then
      for w : way_t do
        if aging_mask[w] then
          assert !tag[w].pinned "aging writes a pinned or reserved entry";
          tag[w] := aging_word[w];
        endif;
      endfor;
      tag_written := true;
      idle_aging();
    endif;

    -- View of a read at the last edge
    if TAG_BYPASS_EDGES = 2 then
      view := tag;
    elsif TAG_BYPASS_EDGES = 1 then
      view := before;
    else
      view := ram_out;
    endif;

    -- Restore bank advance
    if reading then
      if restore[0].bank = 1 then
        retire := true;
      else
        restore[0].bank := restore[0].bank + 1;
      endif;
    endif;

    -- Restore lookup resolves
    for s : slot_t do
      if restore[s].phase = R_LOOKUP then
        hit := false;
        for w : way_t do
          if view[w].valid & view[w].key = restore[s].key then
            hit := true;
            hit_way := w;
          endif;
        endfor;
        if hit then
          restore[s].phase := R_READ;
          restore[s].way := hit_way;
          restore[s].ident.source := view[hit_way].key;
          restore[s].ident.version := view[hit_way].version;
          restore[s].bank := 0;
          undefine restore[s].key;
          lru := 1 - hit_way;
        else
          restore[s].phase := R_IDLE;
          undefine restore[s].key;
          restore[s].late := false;
          if s = 0 then retire := true; endif;
        endif;
      endif;
    endfor;
    if retire then
      retire_oldest();
    endif;

    -- Learn decision, posted buffer loaded
    idle_learn(learn_write);
    if learn_decide.valid then
      new_learn := learn_decide;
      new_learn.drop := false;
      new_learn.set_written := tag_written;
      hit := false;
      for w : way_t do
        if view[w].valid & view[w].key = new_learn.flow then
          hit := true;
          hit_way := w;
        endif;
      endfor;
      if hit then
        new_learn.way := hit_way;
        new_learn.drop := view[hit_way].pinned;
      elsif !view[0].valid & !view[0].pinned then
        new_learn.way := 0;
      elsif !view[1].valid & !view[1].pinned then
        new_learn.way := 1;
      elsif !view[lru].pinned then
        new_learn.way := lru;
      elsif VICTIM_SKIPS_PINNED_LRU & !view[1 - lru].pinned then
        new_learn.way := 1 - lru;
      else
        assert view[0].pinned & view[1].pinned "learn dropped as pinned while a way may be replaced";
        new_learn.drop := true;
      endif;
      learn_write := new_learn;
      idle_learn(learn_decide);
    endif;

    -- Aging read resolves
    if aging_phase = A_READ then
      aging_phase := A_IDLE;
      for w : way_t do
        if view[w].valid & !view[w].pinned then
          aging_mask[w] := true;
          aging_phase := A_PENDING;
          aging_word[w] := view[w];
          if view[w].age = AGE_LAST then
            free_word(aging_word[w]);
          else
            aging_word[w].age := view[w].age + 1;
          endif;
        endif;
      endfor;
    endif;

    -- Tag reads at this edge, restore first
    if TAG_BYPASS_EDGES = 0 then
      ram_out := before;
    endif;
    if arrival != EMPTY then
      if restore[0].phase = R_IDLE then
        place := 0;
      else
        place := 1;
      endif;
      if restore[place].phase = R_IDLE then
        restore[place].phase := R_LOOKUP;
        restore[place].key := arrival;
        restore[place].late := command_busy & !command_done;
      endif;
    elsif learn_flow != EMPTY then
      learn_decide.valid := true;
      learn_decide.flow := learn_flow;
    elsif aging_step & aging_phase = A_IDLE then
      aging_phase := A_READ;
    endif;
    if TAG_BYPASS_EDGES = 0 & arrival = EMPTY & learn_flow = EMPTY & aging_phase != A_READ then
      undefine ram_out;
    endif;

    -- Static command acknowledged, next one issued
    if command_done then
      command_busy := false;
      undefine command;
      undefine command_row;
      if next_command = NEXT_START then
        undefine command_way;
      endif;
      for s : slot_t do
        restore[s].late := false;
      endfor;
    elsif software != SW_WAIT then
      command_busy := true;
      switch next_command
      case NEXT_START:
        if software = SW_REMOVE then
          command := CMD_REMOVE;
          command_way := (tag[0].valid & tag[0].pinned) ? 0 : 1;
        else
          command := CMD_BEGIN;
          command_way := (software = SW_WAY0) ? 0 : 1;
          if tag[command_way].valid & tag[command_way].pinned then
            command_way := 1 - command_way;
          endif;
          next_command := NEXT_ROW0;
        endif;
      case NEXT_ROW0:
        command := CMD_ROW;
        command_row := 0;
        next_command := NEXT_ROW1;
      case NEXT_ROW1:
        command := CMD_ROW;
        command_row := 1;
        next_command := NEXT_END;
      case NEXT_END:
        command := CMD_END;
        next_command := NEXT_START;
      endswitch;
    endif;
  end;
endruleset;

-- CHECKS

invariant "valid tag points at its whole header"
  clearing | forall w : way_t do
    tag[w].valid -> forall b : bank_t do
      data[b][w].source = tag[w].key & data[b][w].version = tag[w].version
    endforall
  endforall;

invariant "one key in one way"
  clearing | !(tag[0].valid & tag[1].valid & tag[0].key = tag[1].key);

invariant "pinned entries are static"
  clearing | forall w : way_t do
    (tag[w].valid & tag[w].pinned) = (tag[w].valid & tag[w].key = STATIC)
  endforall;

invariant "published static header is in exactly one way"
  clearing | static_published = exists w : way_t do tag[w].valid & tag[w].key = STATIC endexists;

liveness "restores and static commands finish"
  restore[0].phase = R_IDLE & !command_busy;
