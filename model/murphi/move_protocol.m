-- Cuckoo move protocol

const
  KEYS: 3;
  BANKS: 2;
  BUCKETS: 2;
  SLOTS: 2;
  MAX_MOVES: 2;
  CONTEXTS: 2;
  SEQUENCES: 4;

  -- Set true to write the new key first and walk the chain forwards.
  FORWARD_MOVES: false;

  -- Set true to answer the command when its last write is sent, not performed.
  EARLY_DONE: false;

  -- Set true to let an engine access take the bank ahead of a waiting lookup.
  ENGINE_FIRST: false;

  -- Set true to require a find for every lookup that starts while the key is
  -- present, even when a delete of the key is requested before it answers.
  START_ONLY_WINDOW: false;

type
  key_t: 1..KEYS;
  content_t: 0..KEYS+1;
  bank_t: 0..BANKS-1;
  bucket_t: 0..BUCKETS-1;
  slot_t: 0..SLOTS-1;
  step_t: 0..MAX_MOVES;
  context_t: 0..CONTEXTS-1;
  count_t: 0..CONTEXTS;
  sequence_t: 0..SEQUENCES-1;

  entry_t: record
    content: content_t;
    host: content_t;
  end;

  word_t: array [slot_t] of entry_t;

  place_t: record
    bank: bank_t;
    bucket: bucket_t;
    slot: slot_t;
  end;

  key_state_t: enum {absent, inserting, present, deleting};

  command_t: record
    valid: boolean;
    insert: boolean;
    key: key_t;
  end;

  response_t: record
    valid: boolean;
    ok: boolean;
  end;

  bank_request_t: record
    valid: boolean;
    write: boolean;
    bank: bank_t;
    bucket: bucket_t;
    word: word_t;
  end;

  bank_response_t: record
    valid: boolean;
    write_ack: boolean;
    word: word_t;
  end;

  engine_state_t: enum {engine_idle, wait_read, wait_write, wait_final_ack};

  lookup_state_t: enum {wait_bank, wait_verify, answered};

  lookup_t: record
    state: lookup_state_t;
    key: key_t;
    sequence: sequence_t;
    must_find: boolean;
    must_miss: boolean;
    candidate: content_t;
    host: content_t;
  end;

var
  table: array [bank_t] of array [bucket_t] of word_t;
  present_flag: array [key_t] of boolean;
  key_state: array [key_t] of key_state_t;

  command: command_t;
  response: response_t;
  bank_request: bank_request_t;
  bank_response: bank_response_t;

  engine_state: engine_state_t;
  engine_insert: boolean;
  engine_key: key_t;
  path_place: array [step_t] of place_t;
  path_entry: array [step_t] of entry_t;
  path_moves: step_t;
  path_step: step_t;

  lookups: array [context_t] of lookup_t;
  lookup_head: context_t;
  lookup_count: count_t;
  next_sequence: sequence_t;
  answer_sequence: sequence_t;

-- Key A uses buckets (0,0) and (1,1), key B (0,1) and (1,1), key C (0,0)
-- and (1,0). Fillers leave C's buckets full once A is in (0,0), so the
-- insert of C moves A, and B as well when B sits in (1,1).
function bucket_of(key: key_t; bank: bank_t): bucket_t;
begin
  if key = 1 then
    return bank = 0 ? 0 : 1;
  elsif key = 2 then
    return 1;
  else
    return 0;
  endif;
end;

function filler_place(bank: bank_t; bucket: bucket_t; slot: slot_t): boolean;
begin
  return (bank = 0 & bucket = 0 & slot = 1)
       | (bank = 1 & bucket = 0)
       | (bank = 1 & bucket = 1 & slot = 1);
end;

function holds(entry: entry_t; key: key_t): boolean;
begin
  return entry.content = key;
end;

function copies(key: key_t): 0..BANKS*SLOTS;
var count: 0..BANKS*SLOTS;
begin
  count := 0;
  for bank: bank_t do
    for slot: slot_t do
      if holds(table[bank][bucket_of(key, bank)][slot], key) then
        count := count + 1;
      endif;
    endfor;
  endfor;
  return count;
end;

function free_entry(entry: entry_t): boolean;
begin
  return entry.content = 0;
end;

procedure clear_entry(var entry: entry_t);
begin
  entry.content := 0;
  undefine entry.host;
end;

procedure clear_command();
begin
  command.valid := false;
  undefine command.insert;
  undefine command.key;
end;

procedure clear_response();
begin
  response.valid := false;
  undefine response.ok;
end;

procedure clear_bank_request();
begin
  bank_request.valid := false;
  undefine bank_request.write;
  undefine bank_request.bank;
  undefine bank_request.bucket;
  undefine bank_request.word;
end;

procedure clear_bank_response();
begin
  bank_response.valid := false;
  undefine bank_response.write_ack;
  undefine bank_response.word;
end;

procedure clear_path();
begin
  undefine engine_insert;
  undefine engine_key;
  undefine path_place;
  undefine path_entry;
  undefine path_moves;
  undefine path_step;
end;

procedure set_place(step: step_t; bank: bank_t; bucket: bucket_t; slot: slot_t);
begin
  path_place[step].bank := bank;
  path_place[step].bucket := bucket;
  path_place[step].slot := slot;
end;

procedure send_read(step: step_t);
begin
  bank_request.valid := true;
  bank_request.write := false;
  bank_request.bank := path_place[step].bank;
  bank_request.bucket := path_place[step].bucket;
  undefine bank_request.word;
end;

procedure send_response(ok: boolean);
begin
  assert !response.valid "response channel overrun";
  response.valid := true;
  response.ok := ok;
end;

function lookup_waiting(): boolean;
begin
  return exists i: 0..CONTEXTS-1 do
    i < lookup_count & lookups[(lookup_head + i) % CONTEXTS].state = wait_bank
  endexists;
end;

function key_in(content: content_t): boolean;
begin
  return content >= 1 & content <= KEYS;
end;

function has_free(key: key_t): boolean;
begin
  return exists bank: bank_t do exists slot: slot_t do
    free_entry(table[bank][bucket_of(key, bank)][slot])
  endexists endexists;
end;

-- Accept any free slot, else any path of up to two moves, so that every
-- fixed search order of the engine is covered
function plan_valid(key: key_t; bank: bank_t; slot: slot_t; victim_slot: slot_t;
                    free_slot: slot_t; moves: step_t): boolean;
var
  victim: content_t;
  victim_bucket: bucket_t;
  second: content_t;
begin
  if moves = 0 then
    return victim_slot = 0 & free_slot = 0
         & free_entry(table[bank][bucket_of(key, bank)][slot]);
  endif;
  if has_free(key) then
    return false;
  endif;
  victim := table[bank][bucket_of(key, bank)][slot].content;
  if !key_in(victim) then
    return false;
  endif;
  victim_bucket := bucket_of(victim, 1 - bank);
  if moves = 1 then
    return victim_slot = 0
         & free_entry(table[1 - bank][victim_bucket][free_slot]);
  endif;
  second := table[1 - bank][victim_bucket][victim_slot].content;
  return key_in(second)
       & free_entry(table[bank][bucket_of(second, bank)][free_slot]);
end;

function no_plan(key: key_t): boolean;
begin
  return !exists bank: bank_t do exists slot: slot_t do
    exists victim_slot: slot_t do exists free_slot: slot_t do exists moves: step_t do
      plan_valid(key, bank, slot, victim_slot, free_slot, moves)
    endexists endexists endexists endexists endexists;
end;

procedure plan_insert(key: key_t; bank: bank_t; slot: slot_t; victim_slot: slot_t;
                      free_slot: slot_t; moves: step_t);
var
  victim_bucket: bucket_t;
  second_bucket: bucket_t;
begin
  path_entry[0].content := key;
  path_entry[0].host := key;
  set_place(0, bank, bucket_of(key, bank), slot);
  path_moves := moves;
  if moves >= 1 then
    victim_bucket := bucket_of(table[bank][bucket_of(key, bank)][slot].content, 1 - bank);
    path_entry[1] := table[bank][bucket_of(key, bank)][slot];
    if moves = 1 then
      set_place(1, 1 - bank, victim_bucket, free_slot);
    else
      set_place(1, 1 - bank, victim_bucket, victim_slot);
      path_entry[2] := table[1 - bank][victim_bucket][victim_slot];
      second_bucket := bucket_of(path_entry[2].content, bank);
      set_place(2, bank, second_bucket, free_slot);
    endif;
  endif;
end;

procedure plan_delete(key: key_t);
var found: boolean;
begin
  found := false;
  for bank: bank_t do
    for slot: slot_t do
      if !found & holds(table[bank][bucket_of(key, bank)][slot], key) then
        found := true;
        set_place(0, bank, bucket_of(key, bank), slot);
      endif;
    endfor;
  endfor;
  assert found "delete finds no entry of a present key";
  clear_entry(path_entry[0]);
  path_moves := 0;
end;

-- Give the first write: the free end, or the new key for a forward chain
function first_step(): step_t;
begin
  return FORWARD_MOVES ? 0 : path_moves;
end;

function last_step(step: step_t): boolean;
begin
  return FORWARD_MOVES ? step = path_moves : step = 0;
end;

function following_step(step: step_t): step_t;
begin
  return FORWARD_MOVES ? step + 1 : step - 1;
end;

startstate
begin
  for bank: bank_t do
    for bucket: bucket_t do
      for slot: slot_t do
        if filler_place(bank, bucket, slot) then
          table[bank][bucket][slot].content := KEYS + 1;
          table[bank][bucket][slot].host := KEYS + 1;
        else
          clear_entry(table[bank][bucket][slot]);
        endif;
      endfor;
    endfor;
  endfor;
  for key: key_t do
    present_flag[key] := false;
    key_state[key] := absent;
  endfor;
  clear_command();
  clear_response();
  clear_bank_request();
  clear_bank_response();
  engine_state := engine_idle;
  clear_path();
  undefine lookups;
  lookup_head := 0;
  lookup_count := 0;
  next_sequence := 0;
  answer_sequence := 0;
end;

-- Management path

ruleset key: key_t do
  rule "management sends insert"
    key_state[key] = absent & !command.valid
    & forall other: key_t do key_state[other] != inserting & key_state[other] != deleting endforall
  ==>
  begin
    command.valid := true;
    command.insert := true;
    command.key := key;
    key_state[key] := inserting;
    for context: context_t do
      if !isundefined(lookups[context].key) & lookups[context].key = key then
        lookups[context].must_miss := false;
      endif;
    endfor;
  end;

  rule "management sends delete"
    key_state[key] = present & !command.valid
    & forall other: key_t do key_state[other] != inserting & key_state[other] != deleting endforall
  ==>
  begin
    command.valid := true;
    command.insert := false;
    command.key := key;
    key_state[key] := deleting;
    if !START_ONLY_WINDOW then
      for context: context_t do
        if !isundefined(lookups[context].key) & lookups[context].key = key then
          lookups[context].must_find := false;
        endif;
      endfor;
    endif;
  end;
endruleset;

rule "management takes response"
  response.valid
==>
begin
  if !exists other: key_t do key_state[other] = inserting | key_state[other] = deleting endexists then
    error "unexpected command response";
  endif;
  for other: key_t do
    if key_state[other] = inserting then
      key_state[other] := response.ok ? present : absent;
    elsif key_state[other] = deleting then
      assert response.ok "delete of a present key fails";
      key_state[other] := absent;
    endif;
  endfor;
  clear_response();
end;

-- Insert engine

ruleset bank: bank_t; slot: slot_t; victim_slot: slot_t; free_slot: slot_t; moves: step_t do
  rule "engine takes command"
    command.valid
    & (engine_state != engine_idle | !command.insert | no_plan(command.key)
       ? bank = 0 & slot = 0 & victim_slot = 0 & free_slot = 0 & moves = 0
       : plan_valid(command.key, bank, slot, victim_slot, free_slot, moves))
  ==>
  begin
    if engine_state != engine_idle then
      error "command while the engine is busy";
    endif;
    engine_insert := command.insert;
    engine_key := command.key;
    if !command.insert then
      plan_delete(command.key);
    elsif !no_plan(command.key) then
      plan_insert(command.key, bank, slot, victim_slot, free_slot, moves);
    endif;
    clear_command();
    if isundefined(path_moves) then
      clear_path();
      send_response(false);
    else
      path_step := first_step();
      send_read(path_step);
      engine_state := wait_read;
    endif;
  end;
endruleset;

rule "engine takes bank response"
  bank_response.valid
==>
var word: word_t;
begin
  switch engine_state
  case wait_read:
    if bank_response.write_ack then
      error "write acknowledge while waiting for read data";
    endif;
    word := bank_response.word;
    word[path_place[path_step].slot] := path_entry[path_step];
    bank_request.valid := true;
    bank_request.write := true;
    bank_request.bank := path_place[path_step].bank;
    bank_request.bucket := path_place[path_step].bucket;
    bank_request.word := word;
    if EARLY_DONE & last_step(path_step) then
      if engine_insert then
        present_flag[engine_key] := true;
      else
        present_flag[engine_key] := false;
      endif;
      send_response(true);
      engine_state := wait_final_ack;
    else
      engine_state := wait_write;
    endif;
  case wait_write:
    if !bank_response.write_ack then
      error "read data while waiting for a write acknowledge";
    endif;
    if last_step(path_step) then
      if engine_insert then
        present_flag[engine_key] := true;
      else
        present_flag[engine_key] := false;
      endif;
      send_response(true);
      engine_state := engine_idle;
      clear_path();
    else
      path_step := following_step(path_step);
      send_read(path_step);
      engine_state := wait_read;
    endif;
  case wait_final_ack:
    if !bank_response.write_ack then
      error "read data while waiting for the final acknowledge";
    endif;
    engine_state := engine_idle;
    clear_path();
  else
    error "bank response while the engine is idle";
  endswitch;
  clear_bank_response();
end;

-- Cuckoo banks

rule "bank serves engine"
  bank_request.valid & !bank_response.valid & (ENGINE_FIRST | !lookup_waiting())
==>
begin
  bank_response.valid := true;
  if bank_request.write then
    table[bank_request.bank][bank_request.bucket] := bank_request.word;
    bank_response.write_ack := true;
    undefine bank_response.word;
  else
    bank_response.write_ack := false;
    bank_response.word := table[bank_request.bank][bank_request.bucket];
  endif;
  clear_bank_request();
end;

-- Lookups

ruleset key: key_t do
  rule "lookup arrives"
    lookup_count < CONTEXTS
  ==>
  var context: context_t;
  begin
    context := (lookup_head + lookup_count) % CONTEXTS;
    lookups[context].state := wait_bank;
    lookups[context].key := key;
    lookups[context].sequence := next_sequence;
    lookups[context].must_find := key_state[key] = present;
    lookups[context].must_miss := key_state[key] = absent;
    undefine lookups[context].candidate;
    undefine lookups[context].host;
    lookup_count := lookup_count + 1;
    next_sequence := (next_sequence + 1) % SEQUENCES;
  end;
endruleset;

-- Read both banks of the oldest waiting lookup in one cycle
rule "bank serves lookup"
  lookup_waiting()
==>
var
  context: context_t;
  key: key_t;
  chosen: boolean;
begin
  chosen := false;
  for i: 0..CONTEXTS-1 do
    if !chosen & i < lookup_count then
      context := (lookup_head + i) % CONTEXTS;
      if lookups[context].state = wait_bank then
        chosen := true;
      endif;
    endif;
  endfor;
  key := lookups[context].key;
  lookups[context].candidate := 0;
  for bank: bank_t do
    for slot: slot_t do
      if lookups[context].candidate = 0 & holds(table[bank][bucket_of(key, bank)][slot], key) then
        lookups[context].candidate := table[bank][bucket_of(key, bank)][slot].host;
      endif;
    endfor;
  endfor;
  lookups[context].state := wait_verify;
end;

-- Records verify in any order, as alias retries take extra cycles
ruleset context: context_t do
  rule "record verifies lookup"
    !isundefined(lookups[context].state) & lookups[context].state = wait_verify
  ==>
  var candidate: content_t;
  begin
    candidate := lookups[context].candidate;
    if candidate != 0 & candidate = lookups[context].key & present_flag[lookups[context].key] then
      lookups[context].host := candidate;
    else
      lookups[context].host := 0;
    endif;
    undefine lookups[context].candidate;
    lookups[context].state := answered;
  end;
endruleset;

rule "lookup answers"
  lookup_count > 0 & lookups[lookup_head].state = answered
==>
var context: context_t;
begin
  context := lookup_head;
  if lookups[context].sequence != answer_sequence then
    error "lookup answered out of arrival order";
  endif;
  if lookups[context].must_find & lookups[context].host = 0 then
    error "present key missed";
  endif;
  if lookups[context].must_miss & lookups[context].host != 0 then
    error "deleted key found";
  endif;
  if lookups[context].host != 0 & lookups[context].host != lookups[context].key then
    error "lookup returned another key's host";
  endif;
  undefine lookups[context];
  lookup_head := (lookup_head + 1) % CONTEXTS;
  lookup_count := lookup_count - 1;
  answer_sequence := (answer_sequence + 1) % SEQUENCES;
end;

-- Properties

invariant "present key findable"
  forall key: key_t do
    key_state[key] = present -> copies(key) >= 1
  endforall;

invariant "entries carry own host"
  forall bank: bank_t do forall bucket: bucket_t do forall slot: slot_t do
    table[bank][bucket][slot].content = 0
    | table[bank][bucket][slot].host = table[bank][bucket][slot].content
  endforall endforall endforall;

invariant "entries in own buckets"
  forall bank: bank_t do forall bucket: bucket_t do forall slot: slot_t do
    filler_place(bank, bucket, slot)
    | table[bank][bucket][slot].content = 0
    | (table[bank][bucket][slot].content <= KEYS
       & bucket_of(table[bank][bucket][slot].content, bank) = bucket)
  endforall endforall endforall;

invariant "fillers kept"
  forall bank: bank_t do forall bucket: bucket_t do forall slot: slot_t do
    filler_place(bank, bucket, slot) -> table[bank][bucket][slot].content = KEYS + 1
  endforall endforall endforall;

invariant "one copy at rest"
  (engine_state = engine_idle & !command.valid & !response.valid) ->
  forall key: key_t do
    copies(key) = (key_state[key] = present ? 1 : 0)
  endforall;
