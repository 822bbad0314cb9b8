-- Cuckoo bank pipeline

const
  KEYS: 3;
  BANKS: 2;
  BUCKETS: 2;
  SLOTS: 2;
  CONTEXTS: 2;
  SEQUENCES: 4;
  FILLER: 4;
  FILLER_TAG: 3;

  -- Set true to register only the first host index and read the bank again
  -- for every later candidate.
  REREAD_BANKS: false;

  -- Set true to let the engine write in a cycle that a lookup takes.
  NO_WRITE_STALL: false;

  -- Set true to build the write word from the bank output in the write cycle
  -- instead of the word captured after the read.
  LATE_MERGE: false;

type
  key_t: 1..KEYS;
  host_t: 0..FILLER;
  tag_t: 0..FILLER_TAG;
  bank_t: 0..BANKS-1;
  bucket_t: 0..BUCKETS-1;
  slot_t: 0..SLOTS-1;
  context_t: 0..CONTEXTS-1;
  count_t: 0..CONTEXTS;
  sequence_t: 0..SEQUENCES-1;
  step_t: 0..1;

  -- tag 0 is an empty slot
  entry_t: record
    tag: tag_t;
    host: host_t;
  end;

  word_t: array [slot_t] of entry_t;

  place_t: record
    bank: bank_t;
    bucket: bucket_t;
    slot: slot_t;
  end;

  key_state_t: enum {absent, inserting, present, deleting};

  engine_state_t: enum {engine_idle, engine_read, engine_merge, engine_write, engine_flag};

  lookup_state_t: enum {compare, verify, answered};

  lookup_t: record
    state: lookup_state_t;
    key: key_t;
    sequence: sequence_t;
    must_find: boolean;
    must_miss: boolean;
    hit: array [bank_t] of array [slot_t] of boolean;
    host: array [bank_t] of array [slot_t] of host_t;
    result: host_t;
  end;

var
  table: array [bank_t] of array [bucket_t] of word_t;
  intended: array [bank_t] of array [bucket_t] of word_t;
  bank_output: array [bank_t] of word_t;
  present_flag: array [key_t] of boolean;
  key_state: array [key_t] of key_state_t;

  engine_state: engine_state_t;
  engine_insert: boolean;
  engine_key: key_t;
  path_place: array [step_t] of place_t;
  path_entry: array [step_t] of entry_t;
  path_moves: step_t;
  path_step: step_t;
  merged_word: word_t;

  lookups: array [context_t] of lookup_t;
  lookup_head: context_t;
  lookup_count: count_t;
  next_sequence: sequence_t;
  answer_sequence: sequence_t;

-- Keys X and Y share bank 0 bucket 0 and the tag 1, so Y is an alias of X.
-- Y and Z find bank 1 bucket 0 full of fillers, so an insert of either into
-- a full bank 0 bucket moves X to bank 1 bucket 1.
function bucket_of(key: key_t; bank: bank_t): bucket_t;
begin
  return (key = 1 & bank = 1) ? 1 : 0;
end;

function tag_of(key: key_t): tag_t;
begin
  return key = 3 ? 2 : 1;
end;

function filler_place(bank: bank_t; bucket: bucket_t): boolean;
begin
  return bank = 1 & bucket = 0;
end;

function holds(entry: entry_t; key: key_t): boolean;
begin
  return entry.tag != 0 & entry.host = key;
end;

function free_entry(entry: entry_t): boolean;
begin
  return entry.tag = 0;
end;

function key_in(entry: entry_t): boolean;
begin
  return entry.tag != 0 & entry.host >= 1 & entry.host <= KEYS;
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

procedure clear_entry(var entry: entry_t);
begin
  entry.tag := 0;
  undefine entry.host;
end;

procedure clear_path();
begin
  undefine engine_insert;
  undefine engine_key;
  undefine path_place;
  undefine path_entry;
  undefine path_moves;
  undefine path_step;
  undefine merged_word;
end;

function has_free(key: key_t): boolean;
begin
  return exists bank: bank_t do exists slot: slot_t do
    free_entry(table[bank][bucket_of(key, bank)][slot])
  endexists endexists;
end;

-- Accept any free slot, else any single move
function plan_valid(key: key_t; bank: bank_t; slot: slot_t; free_slot: slot_t; moves: step_t): boolean;
var victim: entry_t;
begin
  if moves = 0 then
    return free_slot = 0 & free_entry(table[bank][bucket_of(key, bank)][slot]);
  endif;
  if has_free(key) then
    return false;
  endif;
  victim := table[bank][bucket_of(key, bank)][slot];
  return key_in(victim)
       & free_entry(table[1 - bank][bucket_of(victim.host, 1 - bank)][free_slot]);
end;

function no_plan(key: key_t): boolean;
begin
  return !exists bank: bank_t do exists slot: slot_t do
    exists free_slot: slot_t do exists moves: step_t do
      plan_valid(key, bank, slot, free_slot, moves)
    endexists endexists endexists endexists;
end;

function any_hit(context: context_t): boolean;
begin
  return exists bank: bank_t do exists slot: slot_t do
    lookups[context].hit[bank][slot]
  endexists endexists;
end;

function busy_command(): boolean;
begin
  return exists key: key_t do
    key_state[key] = inserting | key_state[key] = deleting
  endexists;
end;

function oldest_verify(): count_t;
var found: count_t;
begin
  found := CONTEXTS;
  for i: 0..CONTEXTS-1 do
    if found = CONTEXTS & i < lookup_count
       & lookups[(lookup_head + i) % CONTEXTS].state = verify then
      found := (lookup_head + i) % CONTEXTS;
    endif;
  endfor;
  return found;
end;

startstate
begin
  for bank: bank_t do
    for bucket: bucket_t do
      for slot: slot_t do
        if filler_place(bank, bucket) then
          table[bank][bucket][slot].tag := FILLER_TAG;
          table[bank][bucket][slot].host := FILLER;
        else
          clear_entry(table[bank][bucket][slot]);
        endif;
      endfor;
    endfor;
  endfor;
  intended := table;
  undefine bank_output;
  for key: key_t do
    present_flag[key] := false;
    key_state[key] := absent;
  endfor;
  engine_state := engine_idle;
  clear_path();
  undefine lookups;
  lookup_head := 0;
  lookup_count := 0;
  next_sequence := 0;
  answer_sequence := 0;
end;

-- Management commands, taken between cycles

ruleset key: key_t; bank: bank_t; slot: slot_t; free_slot: slot_t; moves: step_t do
  rule "management starts insert"
    engine_state = engine_idle & !busy_command() & key_state[key] = absent
    & (no_plan(key)
       ? bank = 0 & slot = 0 & free_slot = 0 & moves = 0
       : plan_valid(key, bank, slot, free_slot, moves))
  ==>
  begin
    for context: context_t do
      if !isundefined(lookups[context].key) & lookups[context].key = key then
        lookups[context].must_miss := false;
      endif;
    endfor;
    if !no_plan(key) then
      key_state[key] := inserting;
      engine_insert := true;
      engine_key := key;
      path_entry[0].tag := tag_of(key);
      path_entry[0].host := key;
      path_place[0].bank := bank;
      path_place[0].bucket := bucket_of(key, bank);
      path_place[0].slot := slot;
      path_moves := moves;
      if moves = 1 then
        path_entry[1] := table[bank][bucket_of(key, bank)][slot];
        path_place[1].bank := 1 - bank;
        path_place[1].bucket := bucket_of(path_entry[1].host, 1 - bank);
        path_place[1].slot := free_slot;
      endif;
      path_step := moves;
      engine_state := engine_read;
    endif;
  end;
endruleset;

ruleset key: key_t do
  rule "management starts delete"
    engine_state = engine_idle & !busy_command() & key_state[key] = present
  ==>
  var found: boolean;
  begin
    for context: context_t do
      if !isundefined(lookups[context].key) & lookups[context].key = key then
        lookups[context].must_find := false;
      endif;
    endfor;
    key_state[key] := deleting;
    engine_insert := false;
    engine_key := key;
    found := false;
    for bank: bank_t do
      for slot: slot_t do
        if !found & holds(table[bank][bucket_of(key, bank)][slot], key) then
          found := true;
          path_place[0].bank := bank;
          path_place[0].bucket := bucket_of(key, bank);
          path_place[0].slot := slot;
        endif;
      endfor;
    endfor;
    assert found "delete finds no entry of a present key";
    clear_entry(path_entry[0]);
    path_moves := 0;
    path_step := 0;
    engine_state := engine_read;
  end;
endruleset;

-- One clock cycle

ruleset arrival: 0..KEYS; record_free: boolean do
  rule "clock"
    arrival = 0 | lookup_count < CONTEXTS
  ==>
  var
    context: context_t;
    oldest: count_t;
    lookup_port: boolean;
    loaded: array [bank_t] of boolean;
    key: key_t;
    host: host_t;
    chosen: boolean;
    chosen_bank: bank_t;
    chosen_slot: slot_t;
    place: place_t;
    word: word_t;
  begin
    lookup_port := arrival != 0;
    for bank: bank_t do
      loaded[bank] := false;
    endfor;

    -- retire the oldest answer
    if lookup_count > 0 & lookups[lookup_head].state = answered then
      context := lookup_head;
      if lookups[context].sequence != answer_sequence then
        error "lookup answered out of arrival order";
      endif;
      if lookups[context].must_find & lookups[context].result = 0 then
        error "present key not verified";
      endif;
      if lookups[context].must_miss & lookups[context].result != 0 then
        error "deleted key verified";
      endif;
      if lookups[context].result != 0 & lookups[context].result != lookups[context].key then
        error "lookup verified another key's host";
      endif;
      undefine lookups[context];
      lookup_head := (lookup_head + 1) % CONTEXTS;
      lookup_count := lookup_count - 1;
      answer_sequence := (answer_sequence + 1) % SEQUENCES;
    endif;

    -- verify one candidate when the record port is free
    oldest := oldest_verify();
    if record_free & oldest < CONTEXTS then
      context := oldest;
      key := lookups[context].key;
      chosen := false;
      for bank: bank_t do
        for slot: slot_t do
          if !chosen & lookups[context].hit[bank][slot] then
            chosen := true;
            chosen_bank := bank;
            chosen_slot := slot;
          endif;
        endfor;
      endfor;
      if isundefined(lookups[context].host[chosen_bank][chosen_slot]) then
        -- read the bank again for this candidate
        lookup_port := true;
        word := table[chosen_bank][bucket_of(key, chosen_bank)];
        host := free_entry(word[chosen_slot]) ? 0 : word[chosen_slot].host;
      else
        host := lookups[context].host[chosen_bank][chosen_slot];
      endif;
      lookups[context].hit[chosen_bank][chosen_slot] := false;
      undefine lookups[context].host[chosen_bank][chosen_slot];
      if host = key & present_flag[key] then
        lookups[context].result := host;
      elsif !any_hit(context) then
        lookups[context].result := 0;
      endif;
      if !isundefined(lookups[context].result) then
        lookups[context].state := answered;
        undefine lookups[context].hit;
        undefine lookups[context].host;
      endif;
    endif;

    -- compare the bank outputs and register the hits
    for i: 0..CONTEXTS-1 do
      if i < lookup_count then
        context := (lookup_head + i) % CONTEXTS;
        if lookups[context].state = compare then
          key := lookups[context].key;
          for bank: bank_t do
            for slot: slot_t do
              lookups[context].hit[bank][slot] :=
                bank_output[bank][slot].tag = tag_of(key);
              if lookups[context].hit[bank][slot]
                 & (!REREAD_BANKS | !exists b: bank_t do exists s: slot_t do
                      (b < bank | (b = bank & s < slot)) & lookups[context].hit[b][s]
                    endexists endexists) then
                lookups[context].host[bank][slot] := bank_output[bank][slot].host;
              else
                undefine lookups[context].host[bank][slot];
              endif;
            endfor;
          endfor;
          if any_hit(context) then
            lookups[context].state := verify;
          else
            lookups[context].result := 0;
            lookups[context].state := answered;
            undefine lookups[context].hit;
            undefine lookups[context].host;
          endif;
        endif;
      endif;
    endfor;

    -- run the insert engine in a cycle that no lookup takes
    switch engine_state
    case engine_read:
      if !lookup_port then
        place := path_place[path_step];
        bank_output[place.bank] := table[place.bank][place.bucket];
        loaded[place.bank] := true;
        engine_state := engine_merge;
      endif;
    case engine_merge, engine_write:
      place := path_place[path_step];
      if engine_state = engine_merge | LATE_MERGE then
        merged_word := bank_output[place.bank];
        merged_word[place.slot] := path_entry[path_step];
      endif;
      if !lookup_port | NO_WRITE_STALL then
        if !lookup_port then
          table[place.bank][place.bucket] := merged_word;
        endif;
        intended[place.bank][place.bucket][place.slot] := path_entry[path_step];
        undefine merged_word;
        if path_step = 0 then
          undefine path_place;
          undefine path_entry;
          undefine path_step;
          undefine path_moves;
          engine_state := engine_flag;
        else
          path_step := path_step - 1;
          engine_state := engine_read;
        endif;
      else
        engine_state := engine_write;
      endif;
    case engine_flag:
      present_flag[engine_key] := engine_insert;
      key_state[engine_key] := engine_insert ? present : absent;
      engine_state := engine_idle;
      clear_path();
    else
    endswitch;

    -- start a lookup: read its bucket of every bank
    if arrival != 0 then
      for bank: bank_t do
        bank_output[bank] := table[bank][bucket_of(arrival, bank)];
        loaded[bank] := true;
      endfor;
      context := (lookup_head + lookup_count) % CONTEXTS;
      lookups[context].state := compare;
      lookups[context].key := arrival;
      lookups[context].sequence := next_sequence;
      lookups[context].must_find := key_state[arrival] = present;
      lookups[context].must_miss := key_state[arrival] = absent;
      lookup_count := lookup_count + 1;
      next_sequence := (next_sequence + 1) % SEQUENCES;
    endif;

    -- drop bank outputs that nothing reads
    if !LATE_MERGE then
      for bank: bank_t do
        if !loaded[bank] then
          undefine bank_output[bank];
        endif;
      endfor;
    endif;
  end;
endruleset;

-- Properties

invariant "engine writes land"
  table = intended;

invariant "present key findable"
  forall key: key_t do
    key_state[key] = present -> copies(key) >= 1
  endforall;

invariant "entries in own buckets"
  forall bank: bank_t do forall bucket: bucket_t do forall slot: slot_t do
    filler_place(bank, bucket)
    | free_entry(table[bank][bucket][slot])
    | (key_in(table[bank][bucket][slot])
       & bucket_of(table[bank][bucket][slot].host, bank) = bucket
       & table[bank][bucket][slot].tag = tag_of(table[bank][bucket][slot].host))
  endforall endforall endforall;

invariant "one copy at rest"
  engine_state = engine_idle ->
  forall key: key_t do
    copies(key) = (key_state[key] = present ? 1 : 0)
  endforall;
