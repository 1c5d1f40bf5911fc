-- Partition command messages

const
  WORDS: 2;
  COUNT_MAX: 2;
  MAX_PROBES: 2;
  TAGS: 4;
  PWB_DEPTH: 2;
  INIT_MAX: 6;

type
  word_t: 0..WORDS-1;
  count_t: 0..COUNT_MAX;
  slot_t: 0..1;
  tag_t: 0..TAGS-1;
  entry_t: 0..PWB_DEPTH-1;
  small_t: 0..15;
  value_t: array [slot_t] of count_t;
  top_phase_t: enum { top_reset, top_init, top_run };
  part_phase_t: enum { part_reset, part_init, part_ready };

  -- top to partition
  probe_msg_t: record
    valid: boolean;
    bypass: boolean;
    word: word_t;
    tag: tag_t;
  end;

  access_msg_t: record
    valid: boolean;
    sweep: boolean;
    word: word_t;
    slot: slot_t;
  end;

  decrement_msg_t: record
    valid: boolean;
    slot: slot_t;
    tag: tag_t;
  end;

  -- partition to top
  snapshot_msg_t: record
    valid: boolean;
    value: value_t;
    tag: tag_t;
  end;

  top_probe_t: record
    valid: boolean;
    word: word_t;
    tag: tag_t;
    snapshot: value_t;
    late: array [slot_t] of 0..2;
    pass: boolean;
    slot: slot_t;
  end;

  part_probe_t: record
    valid: boolean;
    bypass: boolean;
    word: word_t;
    tag: tag_t;
    value: value_t;
  end;

  part_access_t: record
    valid: boolean;
    sweep: boolean;
    word: word_t;
    slot: slot_t;
    value: value_t;
  end;

  entry_rec_t: record
    valid: boolean;
    word: word_t;
    value: value_t;
  end;

  result_t: record
    valid: boolean;
    word: word_t;
    slot: slot_t;
  end;

  request_t: record
    valid: boolean;
    word: word_t;
  end;

var
  -- top
  top_phase: top_phase_t;
  init_cycles: small_t;
  current: slot_t;
  rotated: boolean;
  sweep_next: 0..WORDS;
  next_tag: tag_t;
  request: request_t;
  top_probes: array [0..7] of top_probe_t;
  top_accesses: array [0..3] of access_msg_t;
  results: array [1..5] of result_t;

  -- messages
  init_msg: boolean;
  init_done_msg: boolean;
  probe_msg: probe_msg_t;
  access_msg: access_msg_t;
  decrement_msg: decrement_msg_t;
  snapshot_msg: snapshot_msg_t;

  -- partition
  part_phase: part_phase_t;
  init_word: 0..WORDS;
  part_probes: array [1..7] of part_probe_t;
  part_accesses: array [1..3] of part_access_t;
  part_decrement: decrement_msg_t;
  buffer: array [entry_t] of entry_rec_t;
  sram: array [word_t] of value_t;

  -- reference
  reference: array [word_t] of value_t;
  sequential: array [word_t] of value_t;

function newest(w: word_t): value_t;
begin
  for e: entry_t do
    if buffer[e].valid & buffer[e].word = w then
      return buffer[e].value;
    endif;
  endfor;
  return sram[w];
end;

function equals_reference(w: word_t): boolean;
var v: value_t;
begin
  v := newest(w);
  return v[0] = reference[w][0] & v[1] = reference[w][1];
end;

function retired_clean(w: word_t): boolean;
var v: value_t;
begin
  v := newest(w);
  return v[1] = 0;
end;

function in_flight(): small_t;
var n: small_t;
begin
  n := 0;
  for a := 0 to 7 do
    if top_probes[a].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function insert_busy(): boolean;
begin
  return request.valid |
         exists a: 0..3 do top_accesses[a].valid & !top_accesses[a].sweep end;
end;

startstate
begin
  top_phase := top_reset;
  init_cycles := 0;
  current := 1;
  rotated := false;
  sweep_next := WORDS;
  next_tag := 0;
  undefine request;
  request.valid := false;
  for a := 0 to 7 do
    undefine top_probes[a];
    top_probes[a].valid := false;
  endfor;
  for a := 0 to 3 do
    undefine top_accesses[a];
    top_accesses[a].valid := false;
  endfor;
  for k := 1 to 5 do
    undefine results[k];
    results[k].valid := false;
  endfor;
  init_msg := false;
  init_done_msg := false;
  undefine probe_msg;
  probe_msg.valid := false;
  undefine access_msg;
  access_msg.valid := false;
  undefine decrement_msg;
  decrement_msg.valid := false;
  undefine snapshot_msg;
  snapshot_msg.valid := false;
  part_phase := part_reset;
  init_word := 0;
  for a := 1 to 7 do
    undefine part_probes[a];
    part_probes[a].valid := false;
  endfor;
  for a := 1 to 3 do
    undefine part_accesses[a];
    part_accesses[a].valid := false;
  endfor;
  undefine part_decrement;
  part_decrement.valid := false;
  for e: entry_t do
    undefine buffer[e];
    buffer[e].valid := false;
  endfor;
  -- SRAM contents are unknown until init
  undefine sram;
  for w: word_t do
    for s: slot_t do
      reference[w][s] := 0;
      sequential[w][s] := 0;
    endfor;
  endfor;
end;

-- arrival: 0 none, else a probe of word arrival - 1
-- insert: 0 none, else an insert of word insert - 1
ruleset arrival: 0..WORDS; insert: 0..WORDS; others_pass: boolean; rotate: boolean do
rule "edge"
  (arrival = 0 | (top_phase = top_run & in_flight() < MAX_PROBES)) &
  (insert = 0 | (top_phase = top_run & !request.valid)) &
  (!others_pass | top_probes[4].valid) &
  (!rotate | (top_phase = top_run & !rotated & !insert_busy() & insert = 0))
==>
var
  bypass: boolean;
  probe_read: boolean;
  found: boolean;
  drain: 0..PWB_DEPTH;
  target: 0..PWB_DEPTH;
  hit: array [word_t] of boolean;
  hit_value: array [word_t] of value_t;
  insert_hit: array [word_t] of array [slot_t] of boolean;
  written: array [1..2] of boolean;
  write_word: array [1..2] of word_t;
  write_value: array [1..2] of value_t;
  access_value: value_t;
  decrement_value: value_t;
  write_access: boolean;
  write_decrement: boolean;
  matches: small_t;
  adjusted: small_t;
  expected: small_t;
  next_buffer: array [entry_t] of entry_rec_t;
  next_sram: array [word_t] of value_t;
  next_part_probes: array [1..7] of part_probe_t;
  next_part_accesses: array [1..3] of part_access_t;
  next_top_probes: array [0..7] of top_probe_t;
  next_top_accesses: array [0..3] of access_msg_t;
  next_snapshot: snapshot_msg_t;
  next_init_done: boolean;
  tp: top_probe_t;
  pp: part_probe_t;
  decrement_now: decrement_msg_t;
  pa: part_access_t;
begin
  ---------------------------------------------------------------- partition

  decrement_now := part_decrement;

  -- accept messages registered by the top at the last edge
  if init_msg then
    if part_phase != part_reset then
      error "init while the partition runs";
    endif;
    part_phase := part_init;
    init_word := 0;
  endif;
  if (probe_msg.valid | access_msg.valid | decrement_msg.valid) & part_phase != part_ready then
    error "command before init done";
  endif;
  if probe_msg.valid & !probe_msg.bypass & access_msg.valid then
    error "two reads in one SRAM slot";
  endif;
  if decrement_msg.valid then
    if !part_probes[6].valid then
      error "decrement without a probe at stage 11";
    elsif part_probes[6].tag != decrement_msg.tag then
      error "decrement out of order";
    endif;
  endif;

  -- init walker owns every slot
  next_sram := sram;
  next_buffer := buffer;
  next_init_done := false;
  if part_phase = part_init & !init_msg then
    for s: slot_t do
      next_sram[init_word][s] := 0;
    endfor;
    if init_word = WORDS - 1 then
      part_phase := part_ready;
      next_init_done := true;
    endif;
    init_word := init_word + 1;
  endif;

  -- SRAM slot of this edge: read, or drain when nothing reads
  drain := PWB_DEPTH;
  if part_phase = part_ready &
     !(part_probes[1].valid & !part_probes[1].bypass) & !part_accesses[1].valid then
    for e: entry_t do
      if buffer[e].valid & drain = PWB_DEPTH then
        drain := e;
      endif;
    endfor;
  endif;
  if drain < PWB_DEPTH then
    next_sram[buffer[drain].word] := buffer[drain].value;
    undefine next_buffer[drain];
    next_buffer[drain].valid := false;
  endif;

  -- writes of this edge: access at claim + 4, decrement at claim + 8
  write_access := part_accesses[3].valid;
  write_decrement := part_decrement.valid;
  for w: word_t do
    hit[w] := false;
    for s: slot_t do
      insert_hit[w][s] := false;
    endfor;
  endfor;
  undefine hit_value;
  undefine write_word;
  undefine write_value;
  undefine access_value;
  undefine decrement_value;
  if write_access then
    pa := part_accesses[3];
    access_value := pa.value;
    if pa.sweep then
      access_value[pa.slot] := 0;
    else
      insert_hit[pa.word][pa.slot] := true;
      if access_value[pa.slot] < COUNT_MAX then
        access_value[pa.slot] := access_value[pa.slot] + 1;
      endif;
    endif;
  endif;
  if write_decrement then
    pp := part_probes[7];
    if write_access & part_accesses[3].word = pp.word then
      decrement_value := access_value;
      write_access := false;
    else
      decrement_value := pp.value;
    endif;
    if decrement_value[part_decrement.slot] > 0 then
      decrement_value[part_decrement.slot] := decrement_value[part_decrement.slot] - 1;
    endif;
  endif;
  written[1] := write_access;
  written[2] := write_decrement;
  if write_access then
    write_word[1] := part_accesses[3].word;
    write_value[1] := access_value;
  endif;
  if write_decrement then
    write_word[2] := part_probes[7].word;
    write_value[2] := decrement_value;
  endif;

  -- join entries first, then take the lowest free entry
  for n := 1 to 2 do
    if written[n] then
      hit[write_word[n]] := true;
      hit_value[write_word[n]] := write_value[n];
      target := PWB_DEPTH;
      for e: entry_t do
        if buffer[e].valid & target = PWB_DEPTH then
          if buffer[e].word = write_word[n] then
            target := e;
          endif;
        endif;
      endfor;
      if target < PWB_DEPTH then
        next_buffer[target].valid := true;
        next_buffer[target].word := write_word[n];
        next_buffer[target].value := write_value[n];
        written[n] := false;
      endif;
    endif;
  endfor;
  for n := 1 to 2 do
    if written[n] then
      target := PWB_DEPTH;
      for e: entry_t do
        if !next_buffer[e].valid & target = PWB_DEPTH then
          target := e;
        endif;
      endfor;
      if target = PWB_DEPTH then
        error "pending-write buffer overflow";
      endif;
      next_buffer[target].valid := true;
      next_buffer[target].word := write_word[n];
      next_buffer[target].value := write_value[n];
    endif;
  endfor;

  -- probe word pipeline with snooping
  undefine next_part_probes[1];
  next_part_probes[1].valid := false;
  if probe_msg.valid then
    next_part_probes[1].valid := true;
    next_part_probes[1].bypass := probe_msg.bypass;
    next_part_probes[1].word := probe_msg.word;
    next_part_probes[1].tag := probe_msg.tag;
  endif;
  next_part_probes[2] := part_probes[1];
  if part_probes[1].valid & !part_probes[1].bypass then
    next_part_probes[2].value := sram[part_probes[1].word];
  endif;
  pp := part_probes[2];
  undefine next_snapshot;
  next_snapshot.valid := false;
  if pp.valid then
    if pp.bypass then
      found := false;
      for a := 3 to 6 do
        if part_probes[a].valid & !found then
          if part_probes[a].word = pp.word then
            pp.value := part_probes[a].value;
            found := true;
          endif;
        endif;
      endfor;
      if !found then
        error "bypassed probe finds no copy";
      endif;
    else
      for e: entry_t do
        if buffer[e].valid then
          if buffer[e].word = pp.word then
            pp.value := buffer[e].value;
          endif;
        endif;
      endfor;
    endif;
    next_snapshot.valid := true;
    next_snapshot.value := pp.value;
    next_snapshot.tag := pp.tag;
  endif;
  next_part_probes[3] := pp;
  for a := 4 to 7 do
    next_part_probes[a] := part_probes[a - 1];
  endfor;
  for a := 3 to 7 do
    if next_part_probes[a].valid then
      if hit[next_part_probes[a].word] then
        next_part_probes[a].value := hit_value[next_part_probes[a].word];
      endif;
    endif;
  endfor;
  part_decrement := decrement_msg;

  -- access read, merge and merge register
  undefine next_part_accesses[1];
  next_part_accesses[1].valid := false;
  if access_msg.valid then
    next_part_accesses[1].valid := true;
    next_part_accesses[1].sweep := access_msg.sweep;
    next_part_accesses[1].word := access_msg.word;
    next_part_accesses[1].slot := access_msg.slot;
  endif;
  next_part_accesses[2] := part_accesses[1];
  if part_accesses[1].valid then
    next_part_accesses[2].value := sram[part_accesses[1].word];
  endif;
  pa := part_accesses[2];
  if pa.valid then
    for e: entry_t do
      if buffer[e].valid then
        if buffer[e].word = pa.word then
          pa.value := buffer[e].value;
        endif;
      endif;
    endfor;
    if hit[pa.word] then
      pa.value := hit_value[pa.word];
    endif;
  endif;
  next_part_accesses[3] := pa;

  ---------------------------------------------------------------- top

  -- init handshake
  if init_done_msg then
    if top_phase != top_init then
      error "unexpected init done";
    endif;
    top_phase := top_run;
  endif;
  if top_phase = top_init then
    if init_cycles = INIT_MAX then
      error "init does not finish";
    endif;
    init_cycles := init_cycles + 1;
  endif;
  init_msg := top_phase = top_reset;
  if top_phase = top_reset then
    top_phase := top_init;
  endif;

  -- snapshot arrives for the probe claimed four edges ago
  tp := top_probes[3];
  if snapshot_msg.valid then
    if !tp.valid then
      error "unexpected snapshot";
    elsif tp.tag != snapshot_msg.tag then
      error "snapshot out of order";
    endif;
    tp.snapshot := snapshot_msg.value;
    for s: slot_t do
      if insert_hit[tp.word][s] then
        tp.late[s] := tp.late[s] + 1;
      endif;
    endfor;
  elsif tp.valid then
    error "snapshot missing";
  endif;
  next_top_probes[4] := tp;

  -- inserts landing after edge 6 are not in the snapshot
  tp := top_probes[2];
  if tp.valid then
    for s: slot_t do
      tp.late[s] := 0;
      if insert_hit[tp.word][s] then
        tp.late[s] := 1;
      endif;
    endfor;
  endif;
  next_top_probes[3] := tp;

  -- resolve on the current slot with the five-deep adjustment
  tp := top_probes[4];
  if tp.valid then
    matches := 0;
    for k := 1 to 5 do
      if results[k].valid then
        if results[k].word = tp.word & results[k].slot = current then
          matches := matches + 1;
        endif;
      endif;
    endfor;
    if tp.snapshot[current] > matches then
      adjusted := tp.snapshot[current] - matches;
    else
      adjusted := 0;
    endif;
    if sequential[tp.word][current] < tp.late[current] then
      error "reference below the late inserts";
    endif;
    expected := sequential[tp.word][current] - tp.late[current];
    if adjusted != expected then
      error "snapshot and adjustment differ from the reference";
    endif;
    tp.pass := adjusted > 0 & others_pass;
    tp.slot := current;
    if tp.pass then
      sequential[tp.word][current] := sequential[tp.word][current] - 1;
    endif;
    undefine tp.snapshot;
    undefine tp.late;
  endif;
  next_top_probes[5] := tp;
  for k := 5 to 2 by -1 do
    results[k] := results[k - 1];
  endfor;
  undefine results[1];
  results[1].valid := false;
  if tp.valid & tp.pass then
    results[1].valid := true;
    results[1].word := tp.word;
    results[1].slot := tp.slot;
  endif;
  next_top_probes[6] := top_probes[5];
  next_top_probes[7] := top_probes[6];
  next_top_probes[1] := top_probes[0];
  next_top_probes[2] := top_probes[1];

  -- reference in write order, access before decrement
  if part_accesses[3].valid then
    pa := part_accesses[3];
    if pa.sweep then
      reference[pa.word][pa.slot] := 0;
      sequential[pa.word][pa.slot] := 0;
    elsif reference[pa.word][pa.slot] < COUNT_MAX then
      reference[pa.word][pa.slot] := reference[pa.word][pa.slot] + 1;
      sequential[pa.word][pa.slot] := sequential[pa.word][pa.slot] + 1;
    endif;
  endif;
  if decrement_now.valid then
    pp := part_probes[7];
    if reference[pp.word][decrement_now.slot] = 0 then
      if decrement_now.slot = current then
        error "decrement of a zero live counter";
      endif;
    else
      reference[pp.word][decrement_now.slot] := reference[pp.word][decrement_now.slot] - 1;
    endif;
  endif;

  -- decrement command for the probe resolved at the last edge
  undefine decrement_msg;
  decrement_msg.valid := false;
  if top_probes[5].valid & top_probes[5].pass then
    decrement_msg.valid := true;
    decrement_msg.slot := top_probes[5].slot;
    decrement_msg.tag := top_probes[5].tag;
  endif;

  -- claim: probe read first, then the insert, then the sweep
  undefine next_top_probes[0];
  next_top_probes[0].valid := false;
  undefine probe_msg;
  probe_msg.valid := false;
  probe_read := false;
  if arrival > 0 then
    bypass := exists a: 0..3 do top_probes[a].valid & top_probes[a].word = arrival - 1 end;
    next_top_probes[0].valid := true;
    next_top_probes[0].word := arrival - 1;
    next_top_probes[0].tag := next_tag;
    next_tag := (next_tag + 1) % TAGS;
    probe_msg.valid := true;
    probe_msg.bypass := bypass;
    probe_msg.word := arrival - 1;
    probe_msg.tag := next_top_probes[0].tag;
    probe_read := !bypass;
  endif;
  undefine access_msg;
  access_msg.valid := false;
  if !probe_read & top_phase = top_run then
    if request.valid then
      access_msg.valid := true;
      access_msg.sweep := false;
      access_msg.word := request.word;
      access_msg.slot := current;
      undefine request;
      request.valid := false;
    elsif sweep_next < WORDS then
      access_msg.valid := true;
      access_msg.sweep := true;
      access_msg.word := sweep_next;
      access_msg.slot := 1 - current;
      sweep_next := sweep_next + 1;
    endif;
  endif;
  next_top_accesses[0] := access_msg;
  for a := 1 to 3 do
    next_top_accesses[a] := top_accesses[a - 1];
  endfor;

  -- environment: a new insert and the one rotation
  if insert > 0 then
    matches := reference[insert - 1][current];
    for a := 0 to 3 do
      if next_top_accesses[a].valid then
        if !next_top_accesses[a].sweep & next_top_accesses[a].word = insert - 1 then
          matches := matches + 1;
        endif;
      endif;
    endfor;
    if request.valid then
      matches := COUNT_MAX;
    endif;
    if matches < COUNT_MAX then
      request.valid := true;
      request.word := insert - 1;
    endif;
  endif;
  if rotate then
    rotated := true;
    current := 0;
    sweep_next := 0;
  endif;

  top_probes := next_top_probes;
  top_accesses := next_top_accesses;
  part_probes := next_part_probes;
  part_accesses := next_part_accesses;
  buffer := next_buffer;
  sram := next_sram;
  snapshot_msg := next_snapshot;
  init_done_msg := next_init_done;
end;
end;

invariant "newest value equals the reference"
  part_phase = part_ready ->
    forall w: word_t do equals_reference(w) end;

invariant "held copies equal the newest value"
  (forall a: 3..7 do
     part_probes[a].valid -> part_probes[a].value = reference[part_probes[a].word]
   end) &
  (part_accesses[3].valid -> part_accesses[3].value = reference[part_accesses[3].word]);

invariant "live reference consistent"
  forall w: word_t do
    reference[w][current] = sequential[w][current] +
      (top_probes[5].valid & top_probes[5].pass & top_probes[5].word = w & top_probes[5].slot = current ? 1 : 0) +
      (top_probes[6].valid & top_probes[6].pass & top_probes[6].word = w & top_probes[6].slot = current ? 1 : 0) +
      (top_probes[7].valid & top_probes[7].pass & top_probes[7].word = w & top_probes[7].slot = current ? 1 : 0)
  end;

invariant "retired slot clean after the sweep"
  (rotated & sweep_next = WORDS &
   !exists a: 0..3 do top_accesses[a].valid end) ->
    forall w: word_t do reference[w][1] = 0 & retired_clean(w) end;
