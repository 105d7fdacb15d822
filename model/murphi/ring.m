-- Window buffer ring, write queue and fetch pipelines

const
  CARRIERS: 2;
  RING: 4;
  BANKS: 2;
  QUEUE: 3;
  CACHE: 2;
  TAPS: 2;
  LATENCY: 4;
  GAP_MAX: 3;
  LEAD: 5;
  WAIT_MAX: 10;

  -- Rules under test (the model passes with NAIVE_WP, GRANT_ANY_READ,
  -- CHOSEN_GRANT and READY_GRANT false and the others true, and with
  -- CHOSEN_GRANT and READY_GRANT both true)
  -- WP is one past the last word written
  NAIVE_WP: false;
  -- Overrun and full-queue drops join the gap record
  DROP_TO_GAP: true;
  -- A word that arrives behind FP is counted late but still queued and
  -- written, because a move of the position backwards can fetch it again
  LATE_WRITTEN: true;
  -- A read returns unwritten when its own word waits in the queue, not
  -- when an earlier word does, so that a late word waiting for its bank
  -- holds back no read of the words after it
  EXACT_PROBE: true;
  -- Only a read with status valid takes its bank
  VALID_READS_ONLY: true;
  -- A granted word waits in the write register and is written in the next cycle
  REGISTERED_WRITE: true;
  -- The grant keeps free the bank of the read decided in its cycle, which
  -- is accessed in the next cycle, not the bank being read
  LOOKAHEAD_GRANT: true;
  -- The look-ahead grant tests the bank of the slot's next word even when
  -- that word is not read or its read takes no bank
  GRANT_ANY_READ: false;
  -- Grant against the chosen carrier. The pipeline chooses its carrier in
  -- the cycle before the slot and reads only if that carrier still wants
  -- the word, and the grant keeps free the bank of the chosen carrier's FP
  -- whether or not the read goes ahead or takes its bank.
  CHOSEN_GRANT: false;
  -- Ready flag of the RTL, with CHOSEN_GRANT. The flag is registered in the
  -- cycle before the slot and is set when the carrier's word at FP had
  -- arrived and did not wait in the queue. The grant keeps the chosen
  -- carrier's bank free, and a read takes its bank, only while the flag is
  -- set, and a read without it returns unwritten.
  READY_GRANT: false;

type
  Carrier: 0..CARRIERS-1;
  Bank: 0..BANKS-1;
  Offset: -8..12;
  Position: 0..RING-1;
  Status: enum { VALID, GAP, UNWRITTEN };
  Stage: 1..LATENCY;

  -- Word numbers are offsets from the carrier's keep pointer KP
  Pending: record
    carrier: Carrier;
    word: Offset;
    late: boolean;
    wait: 0..WAIT_MAX;
  end;
  Read: record
    word: Offset;
    status: Status;
  end;

var
  parity: 0..1;
  phase: array [Carrier] of Bank;
  next_word: array [Carrier] of Offset;
  fp: array [Carrier] of 0..CACHE;
  gap_lo: array [Carrier] of Offset;
  gap_hi: array [Carrier] of Offset;
  naive_wp: array [Carrier] of Offset;
  stored: array [Carrier] of array [Position] of boolean;
  queue: array [0..QUEUE-1] of Pending;
  queued: 0..QUEUE;
  held: Pending;
  choice: boolean;
  ready: boolean;
  taken: boolean;
  reads: array [Stage] of Read;

-- Pipeline p reads in cycles whose parity is p, so the carrier of the
-- read in stage s follows from the parity.
function stage_carrier(s: Stage): Carrier;
begin
  return (parity + s) % 2;
end;

function bank(c: Carrier; w: Offset): Bank;
begin
  return ((phase[c] + w + c) % BANKS + BANKS) % BANKS;
end;

-- Every word before the written pointer has completed its bank write or
-- has been dropped, so a word waiting in the queue holds it back. A word
-- in the write register has left the queue and no longer does.
function written_pointer(c: Carrier): Offset;
var
  wp: Offset;
begin
  if NAIVE_WP then
    return naive_wp[c];
  end;
  wp := next_word[c];
  for i := 0 to QUEUE - 1 do
    if i < queued then
      if queue[i].carrier = c & queue[i].word < wp then
        wp := queue[i].word;
      end;
    end;
  end;
  return wp;
end;

function read_status(c: Carrier; w: Offset): Status;
begin
  if !isundefined(gap_hi[c]) then
    if gap_lo[c] <= w & w < gap_hi[c] then
      return GAP;
    end;
  end;
  if EXACT_PROBE then
    if w >= next_word[c] then
      return UNWRITTEN;
    end;
    for i := 0 to QUEUE - 1 do
      if i < queued then
        if queue[i].carrier = c & queue[i].word = w then
          return UNWRITTEN;
        end;
      end;
    end;
    return VALID;
  end;
  if w >= written_pointer(c) then
    return UNWRITTEN;
  end;
  return VALID;
end;

procedure add_gap(c: Carrier; lo: Offset; hi: Offset);
begin
  if isundefined(gap_hi[c]) then
    gap_lo[c] := lo;
  end;
  gap_hi[c] := hi;
end;

-- Write a granted word to its bank. FP can pass a word while it waits in
-- the write register, and its write then changes nothing that is read.
procedure write_word(entry: Pending; fp_now: 0..CACHE);
begin
  if entry.word >= RING then
    error "a write would overwrite a sample before its release";
  end;
  if entry.word >= fp_now then
    stored[entry.carrier][entry.word] := true;
    if NAIVE_WP then
      naive_wp[entry.carrier] := entry.word + 1;
    end;
  end;
end;

procedure remove_entry(i: 0..QUEUE-1);
begin
  for j := 0 to QUEUE - 2 do
    if j >= i then
      queue[j] := queue[j + 1];
    end;
  end;
  undefine queue[QUEUE - 1];
  queued := queued - 1;
end;

-- Move the carrier's frame of reference one word on when KP advances
procedure advance_kp(c: Carrier);
begin
  phase[c] := (phase[c] + 1) % BANKS;
  next_word[c] := next_word[c] - 1;
  fp[c] := fp[c] - 1;
  for i := 0 to QUEUE - 1 do
    if i < queued then
      if queue[i].carrier = c then
        queue[i].word := queue[i].word - 1;
      end;
    end;
  end;
  if !isundefined(held.word) then
    if held.carrier = c then
      held.word := held.word - 1;
    end;
  end;
  for s: Stage do
    if !isundefined(reads[s].word) & stage_carrier(s) = c then
      reads[s].word := reads[s].word - 1;
    end;
  end;
  if !isundefined(gap_hi[c]) then
    gap_hi[c] := gap_hi[c] - 1;
    gap_lo[c] := gap_lo[c] - 1;
  end;
  if NAIVE_WP then
    naive_wp[c] := naive_wp[c] - 1;
  end;

  -- The ring word that KP leaves holds an old lap of the word now last
  for k := 0 to RING - 2 do
    stored[c][k] := stored[c][k + 1];
  end;
  stored[c][RING - 1] := false;
end;

-- Forget what no later cycle can observe. Words before FP are never
-- fetched or written again, because the model takes no move of the
-- position backwards, so the gap record can be forgotten once FP passes
-- GAP_HI, and a written pointer behind FP acts like one at FP. A late word waiting
-- in the queue keeps only its bank. A read of a word behind FP still takes
-- its bank in the next cycle, and is forgotten after that, because its
-- response will be dropped.
procedure forget_idle(c: Carrier);
begin
  for k: Position do
    if k < fp[c] then
      stored[c][k] := false;
    end;
  end;
  if !isundefined(gap_hi[c]) then
    if gap_hi[c] <= fp[c] then
      undefine gap_lo[c];
      undefine gap_hi[c];
    elsif gap_lo[c] < fp[c] then
      gap_lo[c] := fp[c];
    end;
  end;
  if NAIVE_WP then
    if naive_wp[c] < fp[c] then
      naive_wp[c] := fp[c];
    end;
  end;
  for i := 0 to QUEUE - 1 do
    if i < queued then
      if queue[i].carrier = c & queue[i].word < -BANKS then
        queue[i].word := queue[i].word + BANKS;
      end;
    end;
  end;
  for s := 2 to LATENCY do
    if !isundefined(reads[s].word) & stage_carrier(s) = c then
      if reads[s].word < fp[c] then
        undefine reads[s];
      end;
    end;
  end;
end;

startstate "carriers enabled"
begin
  parity := 0;
  for c: Carrier do
    phase[c] := 0;
    next_word[c] := 0;
    fp[c] := 0;
    undefine gap_lo[c];
    undefine gap_hi[c];
    if NAIVE_WP then
      naive_wp[c] := 0;
    else
      undefine naive_wp[c];
    end;
    for k: Position do
      stored[c][k] := false;
    end;
  end;
  undefine queue;
  queued := 0;
  undefine held;
  if CHOSEN_GRANT then
    choice := false;
  else
    undefine choice;
  end;
  if READY_GRANT then
    ready := false;
  else
    undefine ready;
  end;
  undefine taken;
  undefine reads;
end;

-- One core cycle. The parser hands carrier pc a word (op 1) or a gap of
-- op - 1 words, and each pipeline may release a sample, which moves its
-- carrier's KP on by one word.
ruleset pc: Carrier; op: 0..GAP_MAX+1; release0: boolean; release1: boolean do
  rule "cycle"
    (op > 0 | pc = 0)
    & (op != 1 | next_word[pc] < LEAD)
    & (op < 2 | next_word[pc] + op - 1 <= LEAD)
    & (!release0 | next_word[0] > 0)
    & (!release1 | next_word[1] > 0)
  ==>
  var
    pipe: Carrier;
    release: array [Carrier] of boolean;
    fp_start: array [Carrier] of 0..CACHE;
    fp_next: array [Carrier] of 0..CACHE;
    fetch: Read;
    fetch_taken: boolean;
    ready_next: boolean;
    response: Read;
    responder: Carrier;
    busy: Bank;
    busy_valid: boolean;
    blocked: Bank;
    blocked_valid: boolean;
    chosen: 0..QUEUE;
    entry: Pending;
    word: Offset;
  begin
    pipe := parity;
    release[0] := release0;
    release[1] := release1;
    for c: Carrier do
      fp_start[c] := fp[c];
      fp_next[c] := fp[c];
    end;

    -- Register the ready flag that the next slot uses, from the state at
    -- the start of the cycle
    if READY_GRANT then
      ready_next := fp_start[1 - pipe] < next_word[1 - pipe];
      for i := 0 to QUEUE - 1 do
        if i < queued then
          if queue[i].carrier = 1 - pipe & queue[i].word = fp_start[1 - pipe] then
            ready_next := false;
          end;
        end;
      end;
    end;

    -- Decide this slot's fetch from the state at the start of the cycle
    undefine fetch;
    undefine fetch_taken;
    if fp_start[pipe] < CACHE & (!CHOSEN_GRANT | choice) then
      fetch.word := fp_start[pipe];
      fetch.status := read_status(pipe, fetch.word);
      if READY_GRANT then
        if !ready & fetch.status = VALID then
          fetch.status := UNWRITTEN;
        end;
        fetch_taken := ready;
      end;
    end;

    -- Access the bank for the read decided in the last cycle
    busy_valid := false;
    if !isundefined(reads[1].word) then
      if READY_GRANT then
        busy_valid := taken;
      else
        busy_valid := reads[1].status = VALID | !VALID_READS_ONLY;
      end;
      if busy_valid then
        busy := bank(stage_carrier(1), reads[1].word);
      end;
      if reads[1].status = VALID & reads[1].word >= fp_start[stage_carrier(1)] then
        if !stored[stage_carrier(1)][reads[1].word] then
          error "a read with status valid returned a word of another lap";
        end;
      end;
    end;

    -- Write the word granted in the last cycle
    if !isundefined(held.word) then
      if busy_valid & bank(held.carrier, held.word) = busy then
        error "a bank is read and written in one cycle";
      end;
      write_word(held, fp_start[held.carrier]);
      undefine held;
    end;

    -- Take the response that completes this cycle
    response := reads[LATENCY];
    responder := stage_carrier(LATENCY);
    if !isundefined(response.word) then
      if response.word = fp_start[responder] & response.status != UNWRITTEN then
        fp_next[responder] := fp_start[responder] + 1;
      end;
    end;

    -- Release samples, giving up taps that are not yet fetched
    for c: Carrier do
      if release[c] & fp_next[c] < TAPS then
        fp_next[c] := TAPS;
      end;
    end;

    -- Choose the bank that the grant keeps free
    if CHOSEN_GRANT then
      blocked_valid := choice & (!READY_GRANT | ready);
      if blocked_valid then
        blocked := bank(pipe, fp_start[pipe]);
      end;
    elsif LOOKAHEAD_GRANT & GRANT_ANY_READ then
      blocked := bank(pipe, fp_start[pipe]);
      blocked_valid := true;
    elsif LOOKAHEAD_GRANT then
      blocked_valid := false;
      if !isundefined(fetch.word) then
        if fetch.status = VALID | !VALID_READS_ONLY then
          blocked := bank(pipe, fetch.word);
          blocked_valid := true;
        end;
      end;
    else
      blocked_valid := busy_valid;
      if busy_valid then
        blocked := busy;
      end;
    end;

    -- Grant the oldest queued write whose bank is free, or that is marked
    -- late and will not be written
    chosen := QUEUE;
    for i := QUEUE - 1 to 0 by -1 do
      if i < queued then
        if !blocked_valid | bank(queue[i].carrier, queue[i].word) != blocked | (queue[i].late & !LATE_WRITTEN) then
          chosen := i;
        end;
      end;
    end;
    if chosen < QUEUE then
      entry := queue[chosen];
      remove_entry(chosen);
      if entry.word >= fp_start[entry.carrier] | LATE_WRITTEN then
        if REGISTERED_WRITE then
          held := entry;
        else
          if busy_valid & bank(entry.carrier, entry.word) = busy then
            error "a bank is read and written in one cycle";
          end;
          write_word(entry, fp_start[entry.carrier]);
        end;
      end;
    end;

    -- Count the cycles a write waits while no sample is released. A run of
    -- releases can move both fetch pointers along one bank, so only the
    -- quiet cycles are bounded. A late write is left out: its carrier's
    -- reads of the words after it can keep its bank, and no read waits
    -- for it.
    if !release0 & !release1 then
      for i := 0 to QUEUE - 1 do
        if i < queued then
          if !LATE_WRITTEN | queue[i].word >= fp_start[queue[i].carrier] then
            if queue[i].wait = WAIT_MAX then
              error "a queued write waited too long for its bank";
            end;
            queue[i].wait := queue[i].wait + 1;
          end;
        end;
      end;
      if !isundefined(held.word) then
        if held.wait = WAIT_MAX then
          error "a queued write waited too long for its bank";
        end;
      end;
    end;

    -- Drop the register's wait count and late mark, which no later cycle
    -- reads
    undefine held.wait;
    undefine held.late;

    -- Test the word arriving from the parser and queue it
    if op = 1 then
      word := next_word[pc];
      next_word[pc] := word + 1;
      if word < fp_start[pc] & !LATE_WRITTEN then
      elsif word >= RING | queued = QUEUE then
        if DROP_TO_GAP then
          add_gap(pc, word, word + 1);
        end;
      else
        queue[queued].carrier := pc;
        queue[queued].word := word;
        queue[queued].late := word < fp_start[pc] & !LATE_WRITTEN;
        queue[queued].wait := 0;
        queued := queued + 1;
      end;
    elsif op > 1 then
      add_gap(pc, next_word[pc], next_word[pc] + op - 1);
      next_word[pc] := next_word[pc] + op - 1;
    end;

    -- Mark the entries that FP has passed, for the grant of the next cycle
    for i := 0 to QUEUE - 1 do
      if i < queued then
        if queue[i].word < fp_start[queue[i].carrier] & !LATE_WRITTEN then
          queue[i].late := true;
        end;
      end;
    end;

    -- Choose the other pipeline's carrier for its slot in the next cycle
    if CHOSEN_GRANT then
      choice := fp_start[1 - pipe] < CACHE;
    end;

    -- Hold the ready flag for the next slot
    if READY_GRANT then
      ready := ready_next;
    end;

    -- Shift the read pipeline
    for s := LATENCY to 2 by -1 do
      reads[s] := reads[s - 1];
    end;
    reads[1] := fetch;
    if isundefined(fetch_taken) then
      undefine taken;
    else
      taken := fetch_taken;
    end;
    parity := 1 - parity;

    -- Write FP, then move KP
    for c: Carrier do
      fp[c] := fp_next[c];
      if release[c] then
        advance_kp(c);
      end;
      forget_idle(c);
    end;
  end;
end;
