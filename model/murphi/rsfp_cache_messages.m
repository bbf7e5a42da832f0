-- Header cache messages at one set, each request and reply taken whole, without cycle timing or same-edge hazards.

const
  -- RULE SWITCHES
  LEARN_CANCEL : true;
  AGING_CANCEL : true;
  SET_SCOREBOARD : true;
  BEGIN_WAITS_FOR_HOLD : false;
  COMPARE_PINNED : true;               -- a lookup matches only entries of its own kind
  STATIC_KEY_LEARN_DROP : true;        -- a learn of a static entry's key is dropped

  -- SIZES
  NUM_SLOTS : 2;
  AGE_LAST : 1;

type
  way_t : 0..1;
  bank_t : 0..1;
  slot_t : scalarset(NUM_SLOTS);
  age_t : 0..AGE_LAST;
  holds_t : 0..NUM_SLOTS;

  -- FLOW_ALIAS is a dynamic flow of the static interface whose hash equals the set index.
  key_t : enum { KEY_FLOW, KEY_STATIC };
  source_t : enum { NOBODY, FLOW, FLOW_ALIAS, STATIC_HEADER };

  way_state_t : enum { W_FREE, W_DYNAMIC, W_RESERVED, W_STATIC };

  entry_t : record
    state : way_state_t;
    key : key_t;
    source : source_t;
    age : age_t;
    rows : 0..2;
    holds : holds_t;
  end;


  -- Requests to the cache and the requester's state after the reply
  restore_state_t : enum { RS_IDLE, RS_LOOKUP_SENT, RS_READING, RS_DONE };
  restore_t : record
    state : restore_state_t;
    static_lookup : boolean;
    source : source_t;                  -- flow of the packet
    way : way_t;
    ident : source_t;
    bank : bank_t;
    late : boolean;
  end;

  learn_state_t : enum { LS_IDLE, LS_READ_SENT, LS_WRITE_SENT };
  aging_state_t : enum { AS_IDLE, AS_READ_SENT, AS_WRITE_SENT };
  command_t : enum { CMD_NONE, CMD_BEGIN, CMD_ROW0, CMD_ROW1, CMD_END, CMD_REMOVE };

var
  entry : array [way_t] of entry_t;
  data : array [bank_t] of array [way_t] of source_t;
  lru : way_t;
  static_iface : boolean;

  restore : array [slot_t] of restore_t;

  learn_state : learn_state_t;
  learn_source : source_t;
  learn_way : way_t;
  learn_stale : boolean;

  aging_state : aging_state_t;
  aging_mask : array [way_t] of boolean;
  aging_stale : boolean;

  command : command_t;
  command_way : way_t;
  command_sent : boolean;

-- HELPERS

function key_of(source : source_t) : key_t;
begin
  switch source
  case FLOW: return KEY_FLOW;
  else return KEY_STATIC;
  endswitch;
end;

function valid(w : way_t) : boolean;
begin
  return entry[w].state = W_DYNAMIC | entry[w].state = W_STATIC;
end;

function pinned(w : way_t) : boolean;
begin
  return entry[w].state = W_RESERVED | entry[w].state = W_STATIC;
end;

function matches(w : way_t; key : key_t; static_lookup : boolean) : boolean;
begin
  return valid(w) & entry[w].key = key
         & (!COMPARE_PINNED | (entry[w].state = W_STATIC) = static_lookup);
end;

function static_key_held(key : key_t) : boolean;
begin
  return exists w : way_t do entry[w].state = W_STATIC & entry[w].key = key endexists;
end;

function held(w : way_t) : boolean;
begin
  return SET_SCOREBOARD & entry[w].holds > 0;
end;

procedure clear_entry(w : way_t);
var holds : holds_t;
begin
  holds := entry[w].holds;
  entry[w].state := W_FREE;
  undefine entry[w].key;
  undefine entry[w].source;
  undefine entry[w].age;
  undefine entry[w].rows;
  entry[w].holds := holds;
end;

-- Beats that no valid tag and no reading restore can reach are set to NOBODY to keep the state space small.
procedure forget_unreachable_beats();
begin
  for w : way_t do
    if entry[w].holds = 0 then
      for b : bank_t do
        if entry[w].state = W_FREE | (entry[w].state = W_RESERVED & b >= entry[w].rows) then
          data[b][w] := NOBODY;
        endif;
      endfor;
    endif;
  endfor;
end;

procedure tag_written();
begin
  learn_stale := true;
  aging_stale := true;
  forget_unreachable_beats();
end;

procedure idle_restore(s : slot_t);
begin
  restore[s].state := RS_IDLE;
  undefine restore[s].static_lookup;
  undefine restore[s].source;
  undefine restore[s].way;
  undefine restore[s].ident;
  undefine restore[s].bank;
  restore[s].late := false;
end;

procedure idle_learn();
begin
  learn_state := LS_IDLE;
  undefine learn_source;
  undefine learn_way;
  learn_stale := false;
end;

procedure idle_aging();
begin
  aging_state := AS_IDLE;
  aging_mask[0] := false;
  aging_mask[1] := false;
  aging_stale := false;
end;

procedure idle_command();
begin
  command := CMD_NONE;
  undefine command_way;
  command_sent := false;
end;

procedure write_bank(b : bank_t; w : way_t; source : source_t);
begin
  for s : slot_t do
    assert !(restore[s].state = RS_READING & restore[s].way = w)
      "bank written while a restore that hit it still reads it";
  endfor;
  data[b][w] := source;
end;

procedure reset_all();
begin
  for w : way_t do
    entry[w].holds := 0;
    clear_entry(w);
    for b : bank_t do
      data[b][w] := NOBODY;
    endfor;
  endfor;
  lru := 0;
  static_iface := false;
  for s : slot_t do
    idle_restore(s);
  endfor;
  idle_learn();
  idle_aging();
  idle_command();
end;

-- A static command that waits only behind restores that hit after it was sent can wait for ever.
procedure check_static_wait(w : way_t);
var early : boolean;
begin
  early := false;
  for s : slot_t do
    if restore[s].state = RS_READING & restore[s].way = w & !restore[s].late then early := true; endif;
  endfor;
  assert early "static command waits behind a restore that hit after it";
end;

startstate "after clear walk"
begin
  reset_all();
end;

-- CORE RESET

rule "core reset and clear walk"
  true
==>
begin
  reset_all();
end;

-- RESTORE

ruleset s : slot_t; source : source_t do
  rule "restore lookup sent"
    restore[s].state = RS_IDLE & source != NOBODY & source != STATIC_HEADER
  ==>
  begin
    restore[s].state := RS_LOOKUP_SENT;
    restore[s].static_lookup := static_iface;
    restore[s].source := static_iface ? STATIC_HEADER : source;
    restore[s].late := command_sent;
  end;
endruleset;

ruleset s : slot_t do
  rule "restore lookup taken"
    restore[s].state = RS_LOOKUP_SENT
  ==>
  var key : key_t; hit : boolean; hit_way : way_t;
  begin
    key := key_of(restore[s].source);
    hit := false;
    for w : way_t do
      if matches(w, key, restore[s].static_lookup) then
        assert !hit "lookup hits two ways";
        hit := true;
        hit_way := w;
      endif;
    endfor;
    if hit then
      assert (entry[hit_way].state = W_STATIC) = restore[s].static_lookup
        "restore gets a header of the other kind";
      restore[s].state := RS_READING;
      restore[s].way := hit_way;
      restore[s].ident := entry[hit_way].source;
      restore[s].bank := 0;
      undefine restore[s].source;
      undefine restore[s].static_lookup;
      entry[hit_way].holds := entry[hit_way].holds + 1;
      lru := 1 - hit_way;
    else
      idle_restore(s);
    endif;
  end;

  rule "restore bank read"
    restore[s].state = RS_READING
  ==>
  var w : way_t; b : bank_t;
  begin
    w := restore[s].way;
    b := restore[s].bank;
    assert entry[w].holds > 0 "bank read of a way that is not held";
    assert data[b][w] = restore[s].ident
      "restored packet gets a beat of another header";
    if b = 1 then
      entry[w].holds := entry[w].holds - 1;
      idle_restore(s);
      forget_unreachable_beats();
    else
      restore[s].bank := b + 1;
    endif;
  end;
endruleset;

-- LEARN

ruleset source : source_t do
  rule "learn read sent"
    learn_state = LS_IDLE & source != NOBODY & source != STATIC_HEADER
  ==>
  begin
    learn_state := LS_READ_SENT;
    learn_source := source;
  end;
endruleset;

rule "learn read taken"
  learn_state = LS_READ_SENT
==>
var key : key_t; hit : boolean; hit_way : way_t; drop : boolean;
begin
  key := key_of(learn_source);
  hit := false;
  drop := false;
  for w : way_t do
    if valid(w) & entry[w].key = key & (!COMPARE_PINNED | entry[w].state = W_DYNAMIC) then
      hit := true;
      hit_way := w;
    endif;
  endfor;
  if STATIC_KEY_LEARN_DROP & static_key_held(key) then
    drop := true;
  elsif hit then
    learn_way := hit_way;
    drop := pinned(hit_way);
  elsif entry[0].state = W_FREE then
    learn_way := 0;
  elsif entry[1].state = W_FREE then
    learn_way := 1;
  elsif !pinned(lru) then
    learn_way := lru;
  elsif !pinned(1 - lru) then
    learn_way := 1 - lru;
  else
    drop := true;
  endif;
  if drop then
    idle_learn();
  else
    learn_state := LS_WRITE_SENT;
    learn_stale := false;
  endif;
end;

-- A restore that is reading can take a bank in the cycle of the write.
ruleset conflict : boolean do
  rule "learn write taken"
    learn_state = LS_WRITE_SENT
    & (conflict -> exists s : slot_t do restore[s].state = RS_READING endexists)
  ==>
  var w : way_t;
  begin
    w := learn_way;
    if conflict | held(w) | (LEARN_CANCEL & learn_stale) then
      idle_learn();
    else
      assert entry[w].state = W_FREE | entry[w].state = W_DYNAMIC "learn write to a reserved or static way";
      assert !static_key_held(key_of(learn_source)) "learn writes the key of a static entry";
      for b : bank_t do
        write_bank(b, w, learn_source);
      endfor;
      entry[w].state := W_DYNAMIC;
      entry[w].key := key_of(learn_source);
      entry[w].source := learn_source;
      entry[w].age := 0;
      undefine entry[w].rows;
      lru := 1 - w;
      tag_written();
      idle_learn();
    endif;
  end;
endruleset;

-- AGING

rule "aging read sent"
  aging_state = AS_IDLE
==>
begin
  aging_state := AS_READ_SENT;
end;

rule "aging read taken"
  aging_state = AS_READ_SENT
==>
begin
  aging_mask[0] := entry[0].state = W_DYNAMIC;
  aging_mask[1] := entry[1].state = W_DYNAMIC;
  if aging_mask[0] | aging_mask[1] then
    aging_state := AS_WRITE_SENT;
    aging_stale := false;
  else
    idle_aging();
  endif;
end;

rule "aging write taken"
  aging_state = AS_WRITE_SENT
==>
begin
  if !(AGING_CANCEL & aging_stale) then
    for w : way_t do
      if aging_mask[w] then
        assert entry[w].state = W_DYNAMIC "aging write to a reserved or static way";
        if entry[w].age = AGE_LAST then
          clear_entry(w);
        else
          entry[w].age := entry[w].age + 1;
        endif;
      endif;
    endfor;
    tag_written();
  endif;
  idle_aging();
end;

-- RING: STATIC COMMANDS AND THE STATIC INTERFACE BIT

rule "static interface bit toggled"
  true
==>
begin
  static_iface := !static_iface;
end;

ruleset w : way_t do
  rule "static BEGIN sent"
    command = CMD_NONE & entry[w].state != W_STATIC
  ==>
  begin
    command := CMD_BEGIN;
    command_way := w;
    command_sent := true;
    for s : slot_t do
      restore[s].late := false;
    endfor;
  end;

  rule "static REMOVE sent"
    command = CMD_NONE & entry[w].state = W_STATIC
  ==>
  begin
    command := CMD_REMOVE;
    command_way := w;
    command_sent := true;
    for s : slot_t do
      restore[s].late := false;
    endfor;
  end;
endruleset;

rule "static next command sent"
  command != CMD_NONE & !command_sent
==>
begin
  switch command
  case CMD_BEGIN: command := CMD_ROW0;
  case CMD_ROW0: command := CMD_ROW1;
  case CMD_ROW1: command := CMD_END;
  endswitch;
  command_sent := true;
  for s : slot_t do
    restore[s].late := false;
  endfor;
end;

rule "static command taken"
  command_sent
==>
var w : way_t; other : way_t; done : boolean;
begin
  w := command_way;
  done := true;
  switch command
  case CMD_BEGIN:
    if BEGIN_WAITS_FOR_HOLD & held(w) then
      check_static_wait(w);
      done := false;
    else
      assert entry[w].state = W_FREE | entry[w].state = W_DYNAMIC "BEGIN on a reserved or static way";
      clear_entry(w);
      entry[w].state := W_RESERVED;
      entry[w].rows := 0;
      tag_written();
    endif;
  case CMD_ROW0, CMD_ROW1:
    if held(w) then
      check_static_wait(w);
      done := false;
    else
      assert entry[w].state = W_RESERVED "ROW to a way that is not reserved";
      write_bank((command = CMD_ROW0) ? 0 : 1, w, STATIC_HEADER);
      entry[w].rows := entry[w].rows + 1;
    endif;
  case CMD_END:
    assert entry[w].state = W_RESERVED & entry[w].rows = 2 "END before every row is written";
    other := 1 - w;
    if entry[other].state = W_STATIC then
      clear_entry(other);
    endif;
    entry[w].state := W_STATIC;
    entry[w].key := KEY_STATIC;
    entry[w].source := STATIC_HEADER;
    entry[w].age := 0;
    undefine entry[w].rows;
    tag_written();
  case CMD_REMOVE:
    assert entry[w].state = W_STATIC "REMOVE of a way that holds no static header";
    clear_entry(w);
    tag_written();
  endswitch;
  if done then
    command_sent := false;
    if command = CMD_END | command = CMD_REMOVE then
      idle_command();
    endif;
  endif;
end;

-- CHECKS

invariant "valid entry points at its whole header"
  forall w : way_t do
    valid(w) -> forall b : bank_t do
      data[b][w] = entry[w].source
    endforall
  endforall;

invariant "one key in one way"
  !(valid(0) & valid(1) & entry[0].key = entry[1].key
    & (!COMPARE_PINNED | entry[0].state = entry[1].state));

invariant "held ways are read"
  forall w : way_t do
    (entry[w].holds > 0) = (exists s : slot_t do restore[s].state = RS_READING & restore[s].way = w endexists)
  endforall;

liveness "restores and static commands finish"
  command = CMD_NONE & forall s : slot_t do restore[s].state = RS_IDLE endforall;
