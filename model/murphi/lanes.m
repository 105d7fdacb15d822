-- Lane crossing and deskew

const
  LANES: 2;
  SKEW: 2;
  EB_DEPTH: 4;
  FIFO_DEPTH: 4;
  ALIGN_MIN: 8;
  ALIGN_MAX: 10;
  TAGS: 16;
  FAULTS: 2;
  MARKER_BOUND: 3;
  DESKEW_OVERFLOWS: 2;
  RESET_EDGES: 1;

  -- Rules under test (true is the rule that the model passes with)
  -- Lane reset also resets the read side, through a reset_sync on the core clock
  READ_RESET_ASYNC: true;
  -- Overflow discards the words ahead of the drop
  OVERFLOW_DISCARD: true;
  -- Lane reset leaves the overflow toggle as it is
  TOGGLE_KEPT: true;

type
  Lane: 0..LANES-1;
  Mask: 0..3;
  Tag: 0..TAGS-1;
  Kind: enum { ALIGN, DATA, SKIP, STALE };
  Word: record
    kind: Kind;
    tag: Tag;
  end;
  Pointer: 0..2*EB_DEPTH-1;
  Slot: 0..EB_DEPTH-1;
  Delay: 0..SKEW;
  Entry: 0..FIFO_DEPTH-1;
  Level: 0..FIFO_DEPTH;
  Spacing: 0..ALIGN_MAX;

var
  -- far end and lane wires
  since_align: Spacing;
  wire: array [Delay] of Word;
  skew: array [Lane] of Delay;

  -- lane write side
  in_reset: array [Lane] of boolean;
  reset_edges: array [Lane] of 0..RESET_EDGES;
  drop_next: array [Lane] of boolean;
  toggle: array [Lane] of boolean;
  eb: array [Lane] of array [Slot] of Word;
  wptr: array [Lane] of Pointer;
  glitch: array [Lane] of Pointer;

  -- core read side
  wsync1: array [Lane] of Pointer;
  wsync2: array [Lane] of Pointer;
  rptr: array [Lane] of Pointer;
  stage1: array [Lane] of Word;
  stage2: array [Lane] of Word;
  read_reset1: array [Lane] of boolean;
  read_reset2: array [Lane] of boolean;
  reset_prev: array [Lane] of boolean;
  view_prev: array [Lane] of boolean;
  rsync1: array [Lane] of boolean;
  rsync2: array [Lane] of boolean;
  tsync1: array [Lane] of boolean;
  tsync2: array [Lane] of boolean;
  tsync3: array [Lane] of boolean;

  -- deskew
  fifo: array [Lane] of array [Entry] of Word;
  level: array [Lane] of Level;
  aligned: boolean;

  -- checker
  expect: Tag;
  drops: array [Lane] of boolean;
  faults_left: 0..FAULTS;
  overflows: 0..DESKEW_OVERFLOWS;
  quiet: 0..MARKER_BOUND;
  progress: boolean;

function bit(mask: Mask; l: Lane): boolean;
begin
  if l = 0 then
    return mask % 2 = 1;
  else
    return mask / 2 = 1;
  end;
end;

-- Level that the deskew unit synchronizes to see a lane reset
function reset_view(l: Lane): boolean;
begin
  if READ_RESET_ASYNC then
    return read_reset2[l];
  else
    return in_reset[l];
  end;
end;

function reset_quiet(l: Lane): boolean;
begin
  return !in_reset[l] & !reset_prev[l] & !view_prev[l]
         & !read_reset1[l] & !read_reset2[l] & !rsync1[l] & !rsync2[l];
end;

function fault_pending(): boolean;
begin
  for l: Lane do
    if !reset_quiet(l) | drop_next[l] | drops[l] then
      return true;
    end;
  end;
  return false;
end;

function skip_on_wire(): boolean;
begin
  for d: Delay do
    if wire[d].kind = SKIP then
      return true;
    end;
  end;
  return false;
end;

procedure age(var w: Word);
begin
  if !isundefined(w.tag) then
    w.tag := (w.tag + 1) % TAGS;
  end;
end;

-- A tag counts non-skip columns back from the newest one, so every stored
-- tag grows by one when the far end sends such a column. Only differences
-- between tags carry meaning, which keeps the state count down.
procedure age_all();
begin
  for d: Delay do
    age(wire[d]);
  end;
  for l: Lane do
    for s: Slot do
      age(eb[l][s]);
    end;
    age(stage1[l]);
    age(stage2[l]);
    for e: Entry do
      age(fifo[l][e]);
    end;
  end;
  if !isundefined(expect) then
    expect := (expect + 1) % TAGS;
  end;
end;

procedure fault_injected();
begin
  faults_left := faults_left - 1;
  overflows := 0;
  quiet := 0;
  progress := false;
end;

procedure flush();
begin
  for l: Lane do
    undefine fifo[l];
    level[l] := 0;
  end;
  aligned := false;
  undefine expect;
end;

procedure pop_head(l: Lane);
begin
  for e := 0 to FIFO_DEPTH - 2 do
    fifo[l][e] := fifo[l][e + 1];
  end;
  undefine fifo[l][FIFO_DEPTH - 1];
  level[l] := level[l] - 1;
end;

procedure check_head(l: Lane);
begin
  switch fifo[l][0].kind
  case ALIGN, DATA:
  case STALE:
    error "a stale elastic-buffer word reached the deskew head";
  else
    error "a skip word reached the deskew head";
  end;
end;

procedure check_column();
begin
  if fifo[0][0].tag != fifo[1][0].tag then
    error "deskew passed a column of words from different far-end columns";
  end;
  if fifo[0][0].tag != expect then
    error "deskew passed a column out of order (lost or repeated words)";
  end;
  expect := (expect + TAGS - 1) % TAGS;
end;

-- Write one lane word on the lane clock
procedure lane_write(l: Lane; w: Word);
begin
  switch w.kind
  case SKIP:
  case ALIGN, DATA:
    if drop_next[l] then
      drop_next[l] := false;
      toggle[l] := !toggle[l];
      drops[l] := true;
    else
      if (wptr[l] + 2 * EB_DEPTH - rptr[l]) % (2 * EB_DEPTH) = EB_DEPTH then
        error "elastic-buffer entry overwritten before the core read it";
      end;
      eb[l][wptr[l] % EB_DEPTH] := w;
      wptr[l] := (wptr[l] + 1) % (2 * EB_DEPTH);
    end;
  else
    error "lane received a word that the far end never sends";
  end;
end;

-- Read one elastic-buffer word on the core clock
function eb_read(l: Lane): Word;
var
  w: Word;
begin
  if isundefined(eb[l][rptr[l] % EB_DEPTH].kind) then
    w.kind := STALE;
    undefine w.tag;
  else
    w := eb[l][rptr[l] % EB_DEPTH];
  end;
  return w;
end;

-- Forget a word once it is read. While a lane reset is still on its way
-- through the synchronizers the read pointer can still move back, so the
-- word is kept until then.
procedure eb_release(l: Lane);
begin
  if reset_quiet(l) then
    undefine eb[l][rptr[l] % EB_DEPTH];
  end;
end;

ruleset delay: Delay; phase: 0..ALIGN_MAX-1 do
  startstate "link up"
  begin
    for l: Lane do
      skew[l] := 0;
      in_reset[l] := false;
      reset_edges[l] := 0;
      drop_next[l] := false;
      toggle[l] := false;
      undefine eb[l];
      wptr[l] := 0;
      undefine glitch[l];
      wsync1[l] := 0;
      wsync2[l] := 0;
      rptr[l] := 0;
      undefine stage1[l];
      undefine stage2[l];
      read_reset1[l] := false;
      read_reset2[l] := false;
      reset_prev[l] := false;
      view_prev[l] := false;
      rsync1[l] := false;
      rsync2[l] := false;
      tsync1[l] := false;
      tsync2[l] := false;
      tsync3[l] := false;
      undefine fifo[l];
      level[l] := 0;
      drops[l] := false;
    end;

    -- Lanes are alike, so only the last lane is given the skew
    skew[LANES - 1] := delay;
    for d: Delay do
      wire[d].kind := SKIP;
      undefine wire[d].tag;
    end;
    since_align := phase;
    aligned := false;
    undefine expect;
    faults_left := FAULTS;
    overflows := 0;
    quiet := 0;
    progress := false;
  end;
end;

ruleset l: Lane; g: Pointer do
  rule "lane reset asserted"
    faults_left > 0 & !in_reset[l]
    & (g = 0 | (wptr[l] != 0 & !READ_RESET_ASYNC))
  ==>
  begin
    fault_injected();
    in_reset[l] := true;
    reset_edges[l] := 0;
    drop_next[l] := false;
    if !TOGGLE_KEPT then
      toggle[l] := false;
    end;
    if READ_RESET_ASYNC then
      read_reset1[l] := true;
      read_reset2[l] := true;
      rptr[l] := 0;
      undefine stage1[l];
      undefine stage2[l];
    end;

    -- The jump of the write pointer to zero is not a Gray step, so the
    -- first capture after it may hold any value. With the read side held
    -- in reset that value is never used, and one value stands for all.
    if wptr[l] != 0 then
      glitch[l] := g;
    end;
    wptr[l] := 0;
    undefine eb[l];
  end;
end;

ruleset l: Lane do
  rule "lane reset released"
    in_reset[l] & reset_edges[l] = RESET_EDGES
  ==>
  begin
    in_reset[l] := false;
  end;

  rule "elastic-buffer overflow"
    faults_left > 0 & !in_reset[l] & !drop_next[l] & !drops[l]
  ==>
  begin
    fault_injected();
    drop_next[l] := true;
  end;
end;

-- One core clock period. The lane edge inside it comes first, then the
-- core edge. A synchronizer whose input changed in the period may capture
-- the old value (bit of late set).
ruleset kind: Kind; late: Mask do
  rule "core cycle"
    kind != STALE
    & (kind != ALIGN | since_align + 1 >= ALIGN_MIN)
    & (kind != DATA | since_align + 1 < ALIGN_MAX)
    & (kind != SKIP | !skip_on_wire())
    & (!bit(late, 0) | in_reset[0] != reset_prev[0]
       | reset_view(0) != view_prev[0] | drop_next[0])
    & (!bit(late, 1) | in_reset[1] != reset_prev[1]
       | reset_view(1) != view_prev[1] | drop_next[1])
  ==>
  var
    old_toggle: array [Lane] of boolean;
    view: array [Lane] of boolean;
    reset_now: array [Lane] of boolean;
    overflow_now: array [Lane] of boolean;
    not_empty: array [Lane] of boolean;
    read_held: array [Lane] of boolean;
    incoming: array [Lane] of Word;
    fault: boolean;
    all_align: boolean;
    all_data: boolean;
    any_empty: boolean;
  begin
    for l: Lane do
      view[l] := reset_view(l);
      reset_now[l] := rsync2[l];
      overflow_now[l] := tsync2[l] != tsync3[l];
      not_empty[l] := wsync2[l] != rptr[l];
      read_held[l] := read_reset2[l];
    end;

    -- Send one far-end column on both lanes
    if kind != SKIP then
      age_all();
    end;
    for d := SKEW to 1 by -1 do
      wire[d] := wire[d - 1];
    end;
    wire[0].kind := kind;
    if kind = SKIP then
      undefine wire[0].tag;
    else
      wire[0].tag := 0;
    end;
    if kind = ALIGN then
      since_align := 0;
      if !progress & !fault_pending() & quiet < MARKER_BOUND then
        quiet := quiet + 1;
      end;
    elsif kind = DATA then
      since_align := since_align + 1;
    end;
    for l: Lane do
      old_toggle[l] := toggle[l];
      if !in_reset[l] then
        lane_write(l, wire[skew[l]]);
      end;
    end;

    -- Clock the synchronizers
    for l: Lane do
      tsync3[l] := tsync2[l];
      tsync2[l] := tsync1[l];
      tsync1[l] := bit(late, l) ? old_toggle[l] : toggle[l];
      rsync2[l] := rsync1[l];
      rsync1[l] := bit(late, l) ? view_prev[l] : view[l];
      if READ_RESET_ASYNC then
        read_reset2[l] := read_reset1[l];
        read_reset1[l] := in_reset[l] | (bit(late, l) & reset_prev[l]);
      end;
      reset_prev[l] := in_reset[l];
      view_prev[l] := reset_view(l);
      wsync2[l] := wsync1[l];
      if !isundefined(glitch[l]) then
        wsync1[l] := glitch[l];
        undefine glitch[l];
      else
        wsync1[l] := wptr[l];
      end;
      if in_reset[l] & reset_edges[l] < RESET_EDGES then
        reset_edges[l] := reset_edges[l] + 1;
      end;
    end;

    -- Read each elastic buffer through its two output stages
    for l: Lane do
      if read_held[l] then
        undefine incoming[l];
      elsif reset_now[l] & !READ_RESET_ASYNC then
        rptr[l] := 0;
        undefine incoming[l];
        undefine stage1[l];
        undefine stage2[l];
      elsif overflow_now[l] & OVERFLOW_DISCARD then
        while rptr[l] != wsync2[l] do
          eb_release(l);
          rptr[l] := (rptr[l] + 1) % (2 * EB_DEPTH);
        end;
        undefine incoming[l];
        undefine stage1[l];
        undefine stage2[l];
      else
        incoming[l] := stage2[l];
        stage2[l] := stage1[l];
        if not_empty[l] then
          stage1[l] := eb_read(l);
          eb_release(l);
          rptr[l] := (rptr[l] + 1) % (2 * EB_DEPTH);
        else
          undefine stage1[l];
        end;
      end;
    end;

    -- Collect the lane faults seen this cycle
    fault := false;
    for l: Lane do
      if overflow_now[l] then
        if !drops[l] then
          error "core counted an elastic-buffer overflow that never happened";
        end;
        drops[l] := false;
        fault := true;
      end;
      if reset_now[l] then
        fault := true;
      end;
    end;

    -- Deskew one cycle
    if fault then
      flush();
    else
      any_empty := false;
      for l: Lane do
        if level[l] = 0 then
          any_empty := true;
        end;
      end;
      if aligned then
        if !any_empty then
          all_align := true;
          all_data := true;
          for l: Lane do
            check_head(l);
            if fifo[l][0].kind != ALIGN then
              all_align := false;
            end;
            if fifo[l][0].kind != DATA then
              all_data := false;
            end;
          end;
          if all_align | all_data then
            check_column();
            if all_data then
              progress := true;
              quiet := 0;
            end;
            for l: Lane do
              pop_head(l);
            end;
          else
            fault := true;
          end;
        end;
      else
        all_align := !any_empty;
        for l: Lane do
          if level[l] > 0 then
            check_head(l);
            if fifo[l][0].kind != ALIGN then
              all_align := false;
              pop_head(l);
            end;
          end;
        end;
        if all_align then
          expect := (fifo[0][0].tag + TAGS - 1) % TAGS;
          for l: Lane do
            pop_head(l);
          end;
          aligned := true;
        end;
      end;

      -- Push the arriving words and flush on a full FIFO
      if !fault then
        for l: Lane do
          if !isundefined(incoming[l].kind) then
            if level[l] = FIFO_DEPTH then
              if !fault then
                if overflows = DESKEW_OVERFLOWS then
                  error "a fault was followed by too many deskew FIFO overflows";
                end;
                overflows := overflows + 1;
              end;
              fault := true;
            else
              fifo[l][level[l]] := incoming[l];
              level[l] := level[l] + 1;
            end;
          end;
        end;
      end;
      if fault then
        flush();
      end;
    end;
  end;
end;

invariant "alignment and a data column follow every fault"
  quiet < MARKER_BOUND;
