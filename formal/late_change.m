-- ============================================================================
-- late_change.m    Pending lines, cap and release procedure of one slice
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and configuration
-- ----------------------------------------------------------------------------

-- The slice is scaled down: 2 in-flight entries for 24, a cap of
-- TABLE_DEPTH - 1 for INFLIGHT_DEPTH - 6 and an overflow count that stops at
-- 2 for 255. Requests wait in one queue from acceptance to IS, because the
-- router keeps acceptance order for each slice. The start states are written
-- for 2 lines and 2 entries.
const
  TABLE_DEPTH  : 2;
  CAP          : TABLE_DEPTH - 1;
  OVERFLOW_MAX : 2;
  QUEUE_DEPTH  : 2;
  WRITEBACKS   : 3;
  LINES        : 2;

-- The release crosses at least ARM_SETTLE clk cycles after the arm has taken
-- effect. The real gap is far longer, because the counter reads and the
-- release packet between them take ring_clk cycles of 9 clk cycles each.
  ARM_SETTLE   : 2;

  STAGE_IS     : 0;
  STAGE_RD     : 1;
  STAGE_DC     : 2;

-- Rejected rules. The design has every switch false, OPCODE7_STAGE at DC and
-- both procedure checks true. Each other setting gives a counterexample,
-- except COUNT_CHECK false, which gives none.
  SET_IN_IS            : false;     -- E1, pending bit set in IS
  OPCODE7_STAGE        : STAGE_DC;  -- opcode 7 clears in IS or RD
  RECORD_LOOKUPS_ONLY  : false;     -- E6, no record written for updates
  CAP_COUNTS_OVERFLOW  : false;     -- N1, overflow releases counted
  FLAG_UNTIL_FREE      : false;     -- E2, update flag kept until free
  FREE_ONLY_IF_WRITTEN : false;     -- E3 and N4, misses never freed
  FREE_AT_WR           : false;     -- D5 of the frozen design
  PENDING_ONLY_ON_HIT  : false;     -- R4, misses ignored
  NO_HOLD              : false;     -- R4, clk reset without the hold
  LLC_OPCODE7_EARLY    : false;     -- N2, opcode 7 ahead of its release
  RELEASE_WITHOUT_ARM  : false;     -- E4, release acts unarmed
  RELEASE_BESIDE_IS    : false;     -- release acts beside one in IS
  WAIT_OWED            : true;      -- E4, step 2 waits for owed opcode 7s
  COUNT_CHECK          : true;      -- step 3 compares the counters

type
  Entry      : 0..TABLE_DEPTH - 1;
  EntryIndex : 0..TABLE_DEPTH;
  Line       : scalarset(LINES);
  Count      : 0..WRITEBACKS;
  Kind       : enum { LOOKUP_VICTIM, RELEASE_DIRTY, OPCODE_7 };
  Matches    : array [Entry] of boolean;

  Request    : record
    kind : Kind;
    line : Line;
  end;

  -- kept and writes belong to a RELEASE_DIRTY, match to the DC register
  Stage      : record
    valid   : boolean;
    request : Request;
    entry   : Entry;
    kept    : boolean;
    writes  : boolean;
    match   : Matches;
  end;

  -- compare_line is the record that the line compare reads, and it has no
  -- reset. line and decided (past DC) are the model's own bookkeeping.
  TableEntry : record
    valid        : boolean;
    kind         : Kind;
    update       : boolean;
    pending      : boolean;
    compare_line : Line;
    line         : Line;
    decided      : boolean;
    wrote        : boolean;
  end;

  Table      : array [Entry] of TableEntry;

  -- writebacks of one line: queued at the controller after their
  -- RELEASE_DIRTY, left with the opcode 7 owed, or (N2 only) left with the
  -- opcode 7 sent and the RELEASE_DIRTY still owed
  Writebacks : record
    queued : Count;
    left   : Count;
    early  : Count;
  end;

  Step       : enum { IDLE, DRAINING, COUNTING, RELEASING };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  queue        : record count: 0..QUEUE_DEPTH; entry: array [0..QUEUE_DEPTH - 1] of Request; end;
  rd           : Stage;
  dc           : Stage;
  wr           : Stage;
  table        : Table;
  cap_count    : 0..CAP;
  overflow     : 0..OVERFLOW_MAX;
  hold         : boolean;
  arm          : boolean;

  -- LLC and controller
  writebacks   : array [Line] of Writebacks;

  -- release procedure
  software     : Step;
  settle       : 0..ARM_SETTLE;
  counts_match : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function make_request(k: Kind; l: Line): Request;
var
  r : Request;
begin
  r.kind := k;
  r.line := l;
  return r;
end;

procedure push(r: Request);
begin
  queue.entry[queue.count] := r;
  queue.count := queue.count + 1;
end;

procedure pop();
begin
  for i := 0 to QUEUE_DEPTH - 2 do
    if i + 1 < queue.count then
      queue.entry[i] := queue.entry[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.entry[queue.count];
end;

function queued(k: Kind; l: Line): 0..QUEUE_DEPTH;
var
  n : 0..QUEUE_DEPTH;
begin
  n := 0;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queue.count then
      if queue.entry[i].kind = k & queue.entry[i].line = l then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function queued_opcode7s(): 0..LINES * QUEUE_DEPTH;
var
  n : 0..LINES * QUEUE_DEPTH;
begin
  n := 0;
  for l: Line do
    n := n + queued(OPCODE_7, l);
  end;
  return n;
end;

function outstanding(): 0..LINES * WRITEBACKS;
var
  n : 0..LINES * WRITEBACKS;
begin
  n := 0;
  for l: Line do
    n := n + writebacks[l].queued + writebacks[l].left + writebacks[l].early;
  end;
  return n;
end;

function holds(s: Stage; k: Kind; l: Line): boolean;
begin
  return s.valid & s.request.kind = k & s.request.line = l;
end;

-- A lookup in DC must drop when more writebacks of its line are queued than
-- there are RELEASE_DIRTY of the line behind it, because at least one queued
-- writeback then had its RELEASE_DIRTY accepted ahead of the lookup.
function released_ahead(l: Line): boolean;
var
  behind : 0..QUEUE_DEPTH + 1;
begin
  behind := queued(RELEASE_DIRTY, l);
  if holds(rd, RELEASE_DIRTY, l) then
    behind := behind + 1;
  end;
  return writebacks[l].queued > behind;
end;

-- opcode 7s of a line that have not reached the stage that clears
function owed_of(l: Line): 0..WRITEBACKS + QUEUE_DEPTH + 2;
var
  n : 0..WRITEBACKS + QUEUE_DEPTH + 2;
begin
  n := writebacks[l].queued + writebacks[l].left + queued(OPCODE_7, l);
  if OPCODE7_STAGE >= STAGE_RD & holds(rd, OPCODE_7, l) then
    n := n + 1;
  end;
  if OPCODE7_STAGE >= STAGE_DC & holds(dc, OPCODE_7, l) then
    n := n + 1;
  end;
  return n;
end;

function pending_of(l: Line): 0..TABLE_DEPTH;
var
  n : 0..TABLE_DEPTH;
begin
  n := 0;
  for e: Entry do
    if table[e].valid & table[e].pending then
      if table[e].line = l then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- kept RELEASE_DIRTY requests that are counted and not yet pending
function kept_in_flight(s: Stage): 0..1;
begin
  if s.valid & s.request.kind = RELEASE_DIRTY then
    if s.kept & !table[s.entry].pending then
      return 1;
    end;
  end;
  return 0;
end;

function pending_entries(): 0..TABLE_DEPTH;
var
  n : 0..TABLE_DEPTH;
begin
  n := 0;
  for e: Entry do
    if table[e].valid & table[e].pending then
      n := n + 1;
    end;
  end;
  return n;
end;

function compare(l: Line; t: Table): Matches;
var
  m : Matches;
begin
  for e: Entry do
    if isundefined(t[e].compare_line) then
      m[e] := false;
    else
      m[e] := t[e].compare_line = l;
    end;
  end;
  return m;
end;

function lowest_pending(m: Matches; t: Table): EntryIndex;
begin
  for e: Entry do
    if m[e] & t[e].pending then
      return e;
    end;
  end;
  return TABLE_DEPTH;
end;

procedure free_entry(e: Entry);
begin
  if table[e].pending then
    error "pending entry freed";
  end;
  table[e].valid  := false;
  table[e].update := false;
  undefine table[e].kind;
  undefine table[e].line;
  undefine table[e].decided;
  undefine table[e].wrote;
end;

procedure clear_stage(var s: Stage);
begin
  undefine s;
  s.valid := false;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

-- Every start state follows a clk reset. The LLC may still owe the opcode 7
-- of RELEASE_DIRTY requests sent before it, whose writebacks are queued or
-- have left, and software may be at any step short of a release in flight,
-- which the reset cancels.
ruleset queued_a: Count; left_a: Count; queued_b: Count; left_b: Count;
        record_0: 0..LINES; record_1: 0..LINES; step: Step do
  startstate "clk reset"
  var
    index : 1..LINES;
  begin
    undefine queue;
    queue.count := 0;
    clear_stage(rd);
    clear_stage(dc);
    clear_stage(wr);
    undefine table;
    for e: Entry do
      table[e].valid   := false;
      table[e].update  := false;
      table[e].pending := false;
    end;

    index := 1;
    for l: Line do
      writebacks[l].queued := (index = 1) ? queued_a : queued_b;
      writebacks[l].left   := (index = 1) ? left_a : left_b;
      writebacks[l].early  := 0;
      if record_0 = index then
        table[0].compare_line := l;
      end;
      if record_1 = index then
        table[1].compare_line := l;
      end;
      if index < LINES then
        index := index + 1;
      end;
    end;

    cap_count    := 0;
    overflow     := 0;
    hold         := !NO_HOLD;
    arm          := false;
    software     := (step = RELEASING) ? IDLE : step;
    settle       := (step = IDLE) ? 0 : ARM_SETTLE;
    counts_match := false;
    assume queued_a + left_a + queued_b + left_b <= WRITEBACKS;
  end;
end;

-- ----------------------------------------------------------------------------
-- LLC and controller
-- ----------------------------------------------------------------------------

ruleset l: Line do
  rule "accept victim lookup"
    queue.count < QUEUE_DEPTH
  ==>
  begin
    push(make_request(LOOKUP_VICTIM, l));
  end;

  rule "accept dirty release"
    queue.count < QUEUE_DEPTH & outstanding() < WRITEBACKS
  ==>
  begin
    push(make_request(RELEASE_DIRTY, l));
    writebacks[l].queued := writebacks[l].queued + 1;
  end;

  rule "writeback leaves the controller"
    writebacks[l].queued > 0
  ==>
  begin
    writebacks[l].queued := writebacks[l].queued - 1;
    writebacks[l].left   := writebacks[l].left + 1;
  end;

  rule "accept opcode 7"
    writebacks[l].left > 0 & queue.count < QUEUE_DEPTH
  ==>
  begin
    push(make_request(OPCODE_7, l));
    writebacks[l].left := writebacks[l].left - 1;
    counts_match := false;
  end;

  rule "accept opcode 7 ahead of its release"
    LLC_OPCODE7_EARLY & queue.count < QUEUE_DEPTH & outstanding() < WRITEBACKS
  ==>
  begin
    push(make_request(OPCODE_7, l));
    writebacks[l].early := writebacks[l].early + 1;
    counts_match := false;
  end;

  rule "accept release after its opcode 7"
    writebacks[l].early > 0 & queue.count < QUEUE_DEPTH
  ==>
  begin
    push(make_request(RELEASE_DIRTY, l));
    writebacks[l].early := writebacks[l].early - 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Release procedure
-- ----------------------------------------------------------------------------

-- Step 2 starts after the arm has crossed, so the arm is set here.
rule "step 1, arm"
  software = IDLE
==>
begin
  arm      := true;
  software := DRAINING;
  settle   := 0;
end;

-- A writeback is queued here only once its RELEASE_DIRTY has been sent, so
-- an empty writeback queue follows from no opcode 7 owed. WAIT_OWED false
-- leaves the queue condition alone.
rule "step 2, writebacks drained and no opcode 7 owed"
  software = DRAINING &
  forall l: Line do
    writebacks[l].queued = 0 & (!WAIT_OWED | writebacks[l].left = 0)
  end
==>
begin
  if COUNT_CHECK then
    software     := COUNTING;
    counts_match := queued_opcode7s() = 0;
  else
    software := RELEASING;
  end;
end;

-- RESERVED_OPS is read first, so the transfer count read afterwards matches
-- only when no opcode 7 was waiting then and none has been sent since.
rule "step 3, read the counters"
  software = COUNTING
==>
begin
  counts_match := queued_opcode7s() = 0;
end;

rule "step 4, release"
  software = COUNTING & counts_match
==>
begin
  software     := RELEASING;
  counts_match := false;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- delayed keeps the queue head in the request path, writes is the hit of a
-- RELEASE_DIRTY that issues, and cross is the cycle in which the release
-- command crosses into clk. Every stage reads the state at the start of the
-- cycle, kept in before.
ruleset delayed: boolean; writes: boolean; cross: boolean do
  rule "cycle"
    (!delayed | queue.count > 0) &
    (!writes | (!delayed & queue.count > 0 & queue.entry[0].kind = RELEASE_DIRTY)) &
    (!cross | (software = RELEASING & settle = ARM_SETTLE))
  ==>
  var
    before      : Table;
    must_drop   : boolean;
    head        : Request;
    release_in  : boolean;
    issue       : boolean;
    slot        : EntryIndex;
    next_rd     : Stage;
    next_cap    : -1..CAP + 1;
    next_over   : 0..OVERFLOW_MAX;
    clearing    : boolean;
    clear_line  : Line;
    clear_match : Matches;
    target      : EntryIndex;
    forced      : boolean;
  begin
    before    := table;
    next_cap  := cap_count;
    next_over := overflow;
    clearing  := false;
    must_drop := false;
    if dc.valid then
      if dc.request.kind = LOOKUP_VICTIM then
        must_drop := released_ahead(dc.request.line);
      end;
    end;

    -- IS
    clear_stage(next_rd);
    release_in := false;
    issue      := false;
    if queue.count > 0 & !delayed then
      head := queue.entry[0];
      if head.kind = OPCODE_7 then
        issue := true;
        next_rd.valid   := true;
        next_rd.request := head;
        if OPCODE7_STAGE = STAGE_IS then
          clearing    := true;
          clear_line  := head.line;
          clear_match := compare(head.line, before);
        end;
      else
        release_in := head.kind = RELEASE_DIRTY;
        issue := !(wr.valid & wr.writes) &
                 !(exists e: Entry do before[e].valid & before[e].update end) &
                 (exists e: Entry do !before[e].valid end);
      end;

      if issue & head.kind != OPCODE_7 then
        slot := TABLE_DEPTH;
        for e: Entry do
          if slot = TABLE_DEPTH & !before[e].valid then
            slot := e;
          end;
        end;
        table[slot].valid   := true;
        table[slot].kind    := head.kind;
        table[slot].update  := head.kind = RELEASE_DIRTY;
        table[slot].pending := false;
        table[slot].line    := head.line;
        table[slot].decided := false;
        if !(RECORD_LOOKUPS_ONLY & head.kind = RELEASE_DIRTY) then
          table[slot].compare_line := head.line;
        end;
        next_rd.valid   := true;
        next_rd.request := head;
        next_rd.entry   := slot;

        if head.kind = RELEASE_DIRTY then
          next_rd.writes := writes;
          next_rd.kept   := cap_count < CAP & (writes | !PENDING_ONLY_ON_HIT);
          if next_rd.kept | (CAP_COUNTS_OVERFLOW & cap_count = CAP) then
            next_cap := next_cap + 1;
          end;
          if SET_IN_IS & next_rd.kept then
            table[slot].pending := true;
          end;
        end;
      end;

      if issue then
        pop();
      end;
    end;

    -- RD: line compare, registered for DC
    if rd.valid then
      if rd.request.kind != RELEASE_DIRTY then
        rd.match := compare(rd.request.line, before);
        if rd.request.kind = OPCODE_7 & OPCODE7_STAGE = STAGE_RD then
          clearing    := true;
          clear_line  := rd.request.line;
          clear_match := rd.match;
        end;
      end;
    end;

    -- DC
    if dc.valid then
      switch dc.request.kind
        case LOOKUP_VICTIM:
          forced := hold | overflow > 0 |
                    exists e: Entry do dc.match[e] & before[e].pending end;
          if !forced & must_drop then
            error "victim reinserted while its writeback is queued";
          end;
          free_entry(dc.entry);

        case RELEASE_DIRTY:
          if dc.kept then
            if !SET_IN_IS then
              table[dc.entry].pending := true;
            end;
          elsif (dc.writes | !PENDING_ONLY_ON_HIT) & overflow < OVERFLOW_MAX then
            next_over := next_over + 1;
          end;
          table[dc.entry].decided := true;

        case OPCODE_7:
          if OPCODE7_STAGE = STAGE_DC then
            clearing    := true;
            clear_line  := dc.request.line;
            clear_match := dc.match;
          end;
      end;
    end;

    -- Opcode 7 clear
    if clearing then
      target := lowest_pending(clear_match, before);
      if target < TABLE_DEPTH then
        if table[target].line != clear_line then
          error "pending bit cleared by an opcode 7 of another line";
        end;
        if !before[target].decided then
          error "pending bit cleared by an opcode 7 accepted before its release";
        end;
        table[target].pending := false;
        next_cap := next_cap - 1;
      elsif overflow > 0 & overflow < OVERFLOW_MAX then
        next_over := next_over - 1;
      end;
    end;

    -- WR
    if wr.valid then
      if !FLAG_UNTIL_FREE then
        table[wr.entry].update := false;
      end;
      if FREE_ONLY_IF_WRITTEN then
        table[wr.entry].wrote := wr.writes;
      end;
      if FREE_AT_WR then
        free_entry(wr.entry);
      end;
    end;

    -- Release command. It acts at the end of the cycle, after everything
    -- that DC did in it, and it disarms the slice whether or not it acts.
    if cross then
      if RELEASE_WITHOUT_ARM | (arm & (RELEASE_BESIDE_IS | !release_in)) then
        if (rd.valid & rd.request.kind = RELEASE_DIRTY) |
           (dc.valid & dc.request.kind = RELEASE_DIRTY) then
          error "release acts with a RELEASE_DIRTY in RD or DC";
        end;
        for e: Entry do
          table[e].pending := false;
        end;
        next_cap  := 0;
        next_over := 0;
        hold      := false;
      end;
      arm      := false;
      software := IDLE;
    end;

    if release_in then
      arm := false;
    end;

    if software = IDLE then
      settle := 0;
    elsif settle < ARM_SETTLE then
      settle := settle + 1;
    end;

    -- Entry freeing: an update from its WR cycle on, once it is not pending
    for e: Entry do
      if before[e].valid & table[e].valid & table[e].kind = RELEASE_DIRTY then
        if before[e].decided & !table[e].pending &
           (!FREE_ONLY_IF_WRITTEN | table[e].wrote) then
          free_entry(e);
        end;
      end;
    end;

    if next_cap > CAP then
      error "cap count above the cap";
    end;
    cap_count := next_cap;
    overflow  := next_over;

    -- Stage registers
    if dc.valid & dc.request.kind = RELEASE_DIRTY then
      wr := dc;
      undefine wr.match;
    else
      clear_stage(wr);
    end;
    dc := rd;
    rd := next_rd;
  end;
end;

-- ----------------------------------------------------------------------------
-- Invariants
-- ----------------------------------------------------------------------------

invariant "line pending with no opcode 7 owed"
  forall l: Line do pending_of(l) <= owed_of(l) end;

invariant "cap count differs from the kept releases"
  cap_count = pending_entries() + kept_in_flight(rd) + kept_in_flight(dc);
