-- Bank pipeline, cycle by cycle

const
  WORDS: 2;
  DATA_WORDS: 2;
  COUNT_MAX: 2;
  PWB_DEPTH: 3;
  PROBE_LIMIT: 3;
  ACCESS_LIMIT: 1;
  HOLD_MAX: 15;
  MAX_PROBES: 3;
  OTHER_BANK: true;

type
  word_t: 0..WORDS-1;
  count_t: 0..COUNT_MAX;
  entry_t: 0..PWB_DEPTH-1;
  occupancy_t: 0..15;
  level_t: 0..31;
  probe_age_t: 0..7;
  access_age_t: 0..3;
  window_t: 1..5;
  stage_t: 1..3;

  probe_t: record
    valid: boolean;
    word: word_t;
    bypass: boolean;
    value: count_t;
    snapshot: count_t;
    late: 0..2;
    resolved: boolean;
    pass: boolean;
  end;

  access_t: record
    valid: boolean;
    word: word_t;
    value: count_t;
  end;

  entry_rec_t: record
    valid: boolean;
    word: word_t;
    value: count_t;
  end;

  front_t: record
    valid: boolean;
    here: boolean;
    word: word_t;
    hole: boolean;
  end;

  request_t: record
    valid: boolean;
    word: word_t;
    overdue: boolean;
  end;

  result_t: record
    valid: boolean;
    word: word_t;
  end;

var
  r_ready: boolean;
  hole: boolean;
  hold_cycles: 0..HOLD_MAX;
  r_desc: front_t;
  hash: array [stage_t] of front_t;
  request: request_t;
  probes: array [probe_age_t] of probe_t;
  accesses: array [access_age_t] of access_t;
  results: array [window_t] of result_t;
  occupancy: occupancy_t;
  buffer: array [entry_t] of entry_rec_t;
  sram: array [word_t] of count_t;
  reference: array [word_t] of count_t;
  sequential: array [word_t] of count_t;

function is_data(w: word_t): boolean;
begin
  return w < DATA_WORDS;
end;

function decrement_due(p: probe_t): boolean;
begin
  return p.valid & (!p.resolved | p.pass);
end;

function probe_reads(p: probe_t): boolean;
begin
  return p.valid & !p.bypass;
end;

-- Step OCC from SRAM edge c - 1 to c + 8 with the worst case for the unknown
function bank_safe(limit: occupancy_t; claim_busy: boolean; claim_access: boolean;
                   claim_probe: boolean): boolean;
var
  level: level_t;
  busy: boolean;
  writes: 0..2;
begin
  level := occupancy;
  for t := 1 to 9 do
    busy := false;
    writes := 0;

    -- slot of SRAM edge c - 1 + t
    if t = 1 then
      busy := probe_reads(probes[1]) | accesses[1].valid;
    elsif t = 2 then
      busy := probe_reads(probes[0]) | accesses[0].valid;
    elsif t = 3 then
      busy := claim_busy;
    elsif t = 4 then
      busy := hash[2].valid;
    elsif t = 5 then
      busy := hash[1].valid;
    elsif t = 6 then
      busy := r_desc.valid;
    elsif t = 7 then
      busy := r_ready;
    elsif t = 8 then
      busy := true;
    endif;

    -- access writes at claim + 4
    if t <= 4 then
      if accesses[4 - t].valid then
        writes := writes + 1;
      endif;
    elsif t = 5 & claim_access then
      writes := writes + 1;
    endif;

    -- decrements at claim + 8
    if t <= 8 then
      if decrement_due(probes[8 - t]) then
        writes := writes + 1;
      endif;
    elsif claim_probe then
      writes := writes + 1;
    endif;

    if !busy & level > 0 then
      level := level - 1;
    endif;
    level := level + writes;
    if level > limit then
      return false;
    endif;
  endfor;
  return true;
end;

function probes_in_flight(): level_t;
var n: level_t;
begin
  n := 0;
  if r_desc.valid then
    n := n + 1;
  endif;
  for s: stage_t do
    if hash[s].valid then
      n := n + 1;
    endif;
  endfor;
  for a: probe_age_t do
    if probes[a].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function newest(w: word_t): count_t;
begin
  for e: entry_t do
    if buffer[e].valid & buffer[e].word = w then
      return buffer[e].value;
    endif;
  endfor;
  return sram[w];
end;

function buffer_count(): level_t;
var n: level_t;
begin
  n := 0;
  for e: entry_t do
    if buffer[e].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

startstate
begin
  r_ready := false;
  hole := false;
  hold_cycles := 0;
  undefine r_desc;
  r_desc.valid := false;
  r_desc.hole := false;
  for s: stage_t do
    undefine hash[s];
    hash[s].valid := false;
    hash[s].hole := false;
  endfor;
  undefine request;
  request.valid := false;
  for a: probe_age_t do
    undefine probes[a];
    probes[a].valid := false;
  endfor;
  for a: access_age_t do
    undefine accesses[a];
    accesses[a].valid := false;
  endfor;
  for k: window_t do
    undefine results[k];
    results[k].valid := false;
  endfor;
  occupancy := 0;
  for e: entry_t do
    undefine buffer[e];
    buffer[e].valid := false;
  endfor;
  undefine sram;
  undefine reference;
  undefine sequential;
  for w: word_t do
    if is_data(w) then
      sram[w] := 0;
      reference[w] := 0;
      sequential[w] := 0;
    endif;
  endfor;
end;

-- arrival: 0 none, 1..WORDS a word of this bank, WORDS + 1 another bank
-- insert: 0 none, else a word of this bank
ruleset arrival: 0..WORDS+1; insert: 0..WORDS; others_pass: boolean; overdue: boolean do
rule "edge"
  (arrival = 0 | (r_ready & probes_in_flight() < MAX_PROBES)) &
  (arrival <= WORDS | OTHER_BANK) &
  (!others_pass | probes[4].valid) &
  (!overdue | (request.valid & !request.overdue))
==>
var
  claim_bypass: boolean;
  claim_read: boolean;
  granted: boolean;
  hole_start: boolean;
  ready_next: boolean;
  slot_free: boolean;
  drain: 0..PWB_DEPTH;
  found: boolean;
  write_access: boolean;
  write_decrement: boolean;
  access_word: word_t;
  access_value: count_t;
  decrement_word: word_t;
  decrement_value: count_t;
  hit: array [word_t] of boolean;
  hit_value: array [word_t] of count_t;
  access_hit: array [word_t] of boolean;
  target: 0..PWB_DEPTH;
  written: array [1..2] of boolean;
  write_word: array [1..2] of word_t;
  write_value: array [1..2] of count_t;
  adjusted: level_t;
  matches: level_t;
  expected: level_t;
  in_flight: level_t;
  writes: level_t;
  level: level_t;
  next_probes: array [probe_age_t] of probe_t;
  next_accesses: array [access_age_t] of access_t;
  next_results: array [window_t] of result_t;
  next_buffer: array [entry_t] of entry_rec_t;
  next_sram: array [word_t] of count_t;
  next_request: request_t;
  p: probe_t;
begin
  -- decide the claim at the coming edge
  claim_bypass := false;
  if hash[3].valid then
    for a := 0 to 3 do
      if probes[a].valid then
        if probes[a].word = hash[3].word then
          claim_bypass := true;
        endif;
      endif;
    endfor;
  endif;
  claim_read := hash[3].valid & !claim_bypass;

  -- grant the waiting access
  granted := false;
  if request.valid & !claim_read then
    if hash[3].hole & request.overdue then
      granted := bank_safe(PROBE_LIMIT, true, true, hash[3].valid);
    else
      granted := bank_safe(ACCESS_LIMIT, true, true, hash[3].valid);
    endif;
  endif;

  -- open an r_ready hole for an overdue access
  hole_start := request.valid & request.overdue & !granted & !hole &
                !r_desc.hole & !hash[1].hole & !hash[2].hole & !hash[3].hole;

  -- hold rule
  ready_next := bank_safe(PROBE_LIMIT, claim_read | granted, granted, hash[3].valid) &
                !hole_start;

  -- SRAM slot of this edge
  if probe_reads(probes[1]) & accesses[1].valid then
    error "two reads in one SRAM slot";
  endif;
  slot_free := !probe_reads(probes[1]) & !accesses[1].valid;
  drain := PWB_DEPTH;
  if slot_free then
    for e: entry_t do
      if buffer[e].valid & drain = PWB_DEPTH then
        drain := e;
      endif;
    endfor;
  endif;

  -- buffer writes of this edge
  write_access := accesses[3].valid;
  write_decrement := probes[7].valid & probes[7].pass;
  undefine access_word;
  undefine access_value;
  undefine decrement_word;
  undefine decrement_value;
  for w: word_t do
    hit[w] := false;
    access_hit[w] := false;
  endfor;
  undefine hit_value;
  undefine write_word;
  undefine write_value;
  if write_access then
    access_word := accesses[3].word;
    access_hit[access_word] := true;
    if is_data(access_word) then
      access_value := accesses[3].value;
      if access_value < COUNT_MAX then
        access_value := access_value + 1;
      endif;
    endif;
  endif;
  if write_decrement then
    decrement_word := probes[7].word;
    if is_data(decrement_word) then
      if write_access & access_word = decrement_word then
        decrement_value := access_value;
      else
        decrement_value := probes[7].value;
      endif;
      if decrement_value = 0 then
        error "decrement of a zero counter";
      endif;
      decrement_value := decrement_value - 1;
    endif;
  endif;

  -- combine an access and a decrement of one word
  if write_access & write_decrement then
    if access_word = decrement_word then
      write_access := false;
    endif;
  endif;

  -- drain frees its entry unless written at this edge
  next_buffer := buffer;
  next_sram := sram;
  if drain < PWB_DEPTH then
    if is_data(buffer[drain].word) then
      next_sram[buffer[drain].word] := buffer[drain].value;
    endif;
    undefine next_buffer[drain];
    next_buffer[drain].valid := false;
  endif;

  -- join entries of the same word first, so a drained entry that is written stays taken
  for n := 1 to 2 do
    written[n] := (n = 1 & write_access) | (n = 2 & write_decrement);
    if written[n] then
      if n = 1 then
        write_word[n] := access_word;
        if is_data(access_word) then
          write_value[n] := access_value;
        endif;
      else
        write_word[n] := decrement_word;
        if is_data(decrement_word) then
          write_value[n] := decrement_value;
        endif;
      endif;
      hit[write_word[n]] := true;
      if is_data(write_word[n]) then
        hit_value[write_word[n]] := write_value[n];
      endif;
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
        if is_data(write_word[n]) then
          next_buffer[target].value := write_value[n];
        endif;
        written[n] := false;
      endif;
    endif;
  endfor;

  -- then take the lowest free entry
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
      if is_data(write_word[n]) then
        next_buffer[target].value := write_value[n];
      else
        undefine next_buffer[target].value;
      endif;
    endif;
  endfor;

  -- probe word pipeline
  undefine next_probes[0];
  next_probes[0].valid := false;
  if hash[3].valid then
    next_probes[0].valid := true;
    next_probes[0].word := hash[3].word;
    next_probes[0].bypass := claim_bypass;
    next_probes[0].resolved := false;
  endif;
  next_probes[1] := probes[0];
  next_probes[2] := probes[1];
  if probe_reads(probes[1]) & is_data(probes[1].word) then
    next_probes[2].value := sram[probes[1].word];
  endif;

  -- merge at edge 7, or take the pipeline copy when bypassed
  p := probes[2];
  if p.valid & is_data(p.word) then
    if p.bypass then
      found := false;
      for a := 3 to 6 do
        if probes[a].valid & !found then
          if probes[a].word = p.word then
            p.value := probes[a].value;
            found := true;
          endif;
        endif;
      endfor;
      if !found then
        error "bypass finds no copy in stages 7 to 10";
      endif;
    else
      for e: entry_t do
        if buffer[e].valid then
          if buffer[e].word = p.word then
            p.value := buffer[e].value;
          endif;
        endif;
      endfor;
    endif;
    p.snapshot := p.value;
    p.late := 0;
    if access_hit[p.word] then
      p.late := 1;
    endif;
  elsif p.valid & p.bypass then
    found := false;
    for a := 3 to 6 do
      if probes[a].valid then
        if probes[a].word = p.word then
          found := true;
        endif;
      endif;
    endfor;
    if !found then
      error "bypass finds no copy in stages 7 to 10";
    endif;
  endif;
  next_probes[3] := p;

  p := probes[3];
  if p.valid & is_data(p.word) then
    if access_hit[p.word] then
      p.late := p.late + 1;
    endif;
  endif;
  next_probes[4] := p;

  -- resolve with the five-deep adjustment
  p := probes[4];
  undefine next_results[1];
  next_results[1].valid := false;
  if p.valid then
    p.resolved := true;
    if is_data(p.word) then
      matches := 0;
      for k: window_t do
        if results[k].valid then
          if results[k].word = p.word then
            matches := matches + 1;
          endif;
        endif;
      endfor;
      if p.snapshot > matches then
        adjusted := p.snapshot - matches;
      else
        adjusted := 0;
      endif;
      if sequential[p.word] < p.late then
        error "sequential reference below the late inserts";
      endif;
      expected := sequential[p.word] - p.late;
      if adjusted != expected then
        error "snapshot and adjustment differ from the reference";
      endif;
      p.pass := adjusted > 0 & others_pass;
      if p.pass then
        sequential[p.word] := sequential[p.word] - 1;
      endif;
    else
      p.pass := others_pass;
    endif;
    undefine p.snapshot;
    undefine p.late;
    if p.pass then
      next_results[1].valid := true;
      next_results[1].word := p.word;
    endif;
  endif;
  next_probes[5] := p;
  next_probes[6] := probes[5];
  next_probes[7] := probes[6];
  for k := 2 to 5 do
    next_results[k] := results[k - 1];
  endfor;

  -- sequential reference in write order, access before decrement
  if accesses[3].valid then
    if is_data(accesses[3].word) then
      if reference[accesses[3].word] < COUNT_MAX then
        reference[accesses[3].word] := reference[accesses[3].word] + 1;
        sequential[accesses[3].word] := sequential[accesses[3].word] + 1;
      endif;
    endif;
  endif;
  if probes[7].valid & probes[7].pass then
    if is_data(probes[7].word) then
      reference[probes[7].word] := reference[probes[7].word] - 1;
    endif;
  endif;

  -- access read, merge and merge register
  undefine next_accesses[0];
  next_accesses[0].valid := false;
  if granted then
    next_accesses[0].valid := true;
    next_accesses[0].word := request.word;
  endif;
  next_accesses[1] := accesses[0];
  next_accesses[2] := accesses[1];
  if accesses[1].valid & is_data(accesses[1].word) then
    next_accesses[2].value := sram[accesses[1].word];
  endif;
  next_accesses[3] := accesses[2];
  if accesses[2].valid & is_data(accesses[2].word) then
    for e: entry_t do
      if buffer[e].valid then
        if buffer[e].word = accesses[2].word then
          next_accesses[3].value := buffer[e].value;
        endif;
      endif;
    endfor;
  endif;

  -- snoop the buffer writes of this edge
  for a := 3 to 7 do
    if next_probes[a].valid then
      if is_data(next_probes[a].word) & hit[next_probes[a].word] then
        next_probes[a].value := hit_value[next_probes[a].word];
      endif;
    endif;
  endfor;
  if next_accesses[3].valid then
    if is_data(next_accesses[3].word) & hit[next_accesses[3].word] then
      next_accesses[3].value := hit_value[next_accesses[3].word];
    endif;
  endif;

  -- OCC at this SRAM edge
  writes := 0;
  if accesses[3].valid then
    writes := writes + 1;
  endif;
  if probes[7].valid & probes[7].pass then
    writes := writes + 1;
  endif;
  level := occupancy;
  if slot_free & level > 0 then
    level := level - 1;
  endif;
  level := level + writes;
  if level > 15 then
    error "OCC register overflow";
  endif;
  occupancy := level;

  -- waiting access
  next_request := request;
  if granted then
    undefine next_request;
    next_request.valid := false;
  elsif request.valid then
    if hash[3].hole then
      next_request.overdue := false;
    endif;
    if overdue then
      next_request.overdue := true;
    endif;
  endif;
  if insert > 0 & !next_request.valid then
    in_flight := 0;
    if is_data(insert - 1) then
      in_flight := reference[insert - 1];
      for a: access_age_t do
        if next_accesses[a].valid then
          if next_accesses[a].word = insert - 1 then
            in_flight := in_flight + 1;
          endif;
        endif;
      endfor;
    endif;
    if in_flight < COUNT_MAX then
      next_request.valid := true;
      next_request.word := insert - 1;
      next_request.overdue := false;
    endif;
  endif;

  -- probe front end
  hash[3] := hash[2];
  hash[2] := hash[1];
  undefine hash[1];
  hash[1].valid := r_desc.valid & r_desc.here;
  hash[1].hole := r_desc.hole;
  if hash[1].valid then
    hash[1].word := r_desc.word;
  endif;
  undefine r_desc;
  r_desc.valid := false;
  r_desc.hole := false;
  if r_ready & arrival > 0 then
    r_desc.valid := true;
    r_desc.here := arrival <= WORDS;
    if r_desc.here then
      r_desc.word := arrival - 1;
    endif;
  elsif hole then
    r_desc.hole := true;
  endif;

  -- hold count
  if !ready_next & !hole_start then
    if hold_cycles = HOLD_MAX then
      error "r_ready held too long";
    endif;
    hold_cycles := hold_cycles + 1;
  else
    hold_cycles := 0;
  endif;

  r_ready := ready_next;
  hole := hole_start;
  probes := next_probes;
  accesses := next_accesses;
  results := next_results;
  buffer := next_buffer;
  sram := next_sram;
  request := next_request;
end;
end;

invariant "newest value equals the reference"
  forall w: word_t do
    is_data(w) -> newest(w) = reference[w]
  end;

invariant "held copies equal the newest value"
  (forall a: probe_age_t do
     (a >= 3 & probes[a].valid) -> (is_data(probes[a].word) -> probes[a].value = reference[probes[a].word])
   end) &
  (accesses[3].valid -> (is_data(accesses[3].word) -> accesses[3].value = reference[accesses[3].word]));

invariant "OCC bounds the real occupancy"
  occupancy >= buffer_count();

invariant "OCC within the probe limit"
  occupancy <= PROBE_LIMIT;

invariant "sequential reference consistent"
  forall w: word_t do
    is_data(w) ->
      reference[w] = sequential[w] +
        (probes[5].valid & probes[5].pass & probes[5].word = w ? 1 : 0) +
        (probes[6].valid & probes[6].pass & probes[6].word = w ? 1 : 0) +
        (probes[7].valid & probes[7].pass & probes[7].word = w ? 1 : 0)
  end;
