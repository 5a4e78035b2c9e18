..
   ===========================================================================
   protocol_models.rst    Murphi models of line order, pipeline and late change
   ===========================================================================

##########################
Tacora-VF protocol models
##########################

Three Murphi models check the ordering rules of Tacora-VF at the smallest
size at which requests collide. ``formal/line_order.m`` follows the requests
of one line from the north pins to the directory. ``formal/slice_pipeline.m``
follows the slice pipeline cycle by cycle, with its in-flight table, input
queue and decision credits. ``formal/late_change.m`` follows one slice cycle
by cycle with the late change of the Tacora-VF specification, section 13,
and the release procedure that software follows. All three are checked with
Rumur. ``make model`` runs them outside CI through ``formal/Makefile``,
which generates each verifier for 4 threads, compiles it with
``-O2 -mcx16``, runs it under a 300 s limit and fails on an error, a
deadlock, a crash or the time limit. Unused queue
slots, stage registers and word fields are undefined, so they add no states.

1 Line order model
==================

1.1 Content
-----------

The model holds the request path of one line on two channels into one
slice. Every request is for the same line, so every pair of requests
collides. The following table lists what the model contains.

.. table:: Line order model content

   ============================  =================================================
   Element                       Model
   ============================  =================================================
   Request channels              2, each accepting when its port register is empty
   Port register                 1 per channel
   Virtual output queue          2 entries per channel, for the line's slice
   Arrival-order queue           ``CHANNELS * 3`` entries, written at acceptance
   Router                        serves the head of the order queue while a
                                 request credit is held
   Input queue                   2 entries, credit-managed
   Directory state of the line   tracked, present and copy bits
   ============================  =================================================

Any set of ready channels may be accepted in one step, and the accepted
requests are written into the order queue in channel order. A request enters
its virtual output queue as soon as there is room, so only a full queue keeps
it in its port register. The router, the slice and the north pins otherwise
move in any interleaving, which covers every timing of the other slices'
traffic and of the credit loop.

The queues never look at the opcode. Each request's opcode is therefore
chosen when the slice executes it, among all eight, and the request that
acceptance order puts next gets its own opcode when it is the one executed.
When it is not, both opcodes are free, so every pair of operations is tried
at every reordering.

1.2 Checks
----------

The model keeps a record of the channel of every accepted request that has
not executed, in acceptance order, and a reference line state to which the
operations are applied in that order. The following table gives the checks.

.. table:: Line order checks

   =====================================  ==========================================
   Check                                  Failure reported
   =====================================  ==========================================
   decision equals that of the reference  ``decision differs from acceptance order``
   line state equals the reference        ``line state differs from acceptance order``
   executed request is the oldest         ``line executed out of acceptance order``
   order queue written while full         error statement
   input queue written without credit     error statement
   order queue names an empty channel     error statement
   no deadlock                            Rumur stuttering deadlock check
   =====================================  ==========================================

1.3 Result
----------

The design configuration (``ORDER_AT_ACCEPT`` true, ``ORDER_DEPTH`` 6) has
3,965 states and finishes in under 1 s. The rejected configuration, with
``ORDER_AT_ACCEPT`` false, is kept in the file to show the counterexample of
section 4.

1.4 What the cut-down leaves out
--------------------------------

The model has two channels, not four, and an input queue of 2 entries, not
64. With four channels and a 12-entry order queue the model does not finish
within five minutes. The order queue depth of the design (12 entries for four
channels) is still checked at two channels, where the same rule gives 6
entries. The router output register and the request station are first-in
first-out stages and are left out, and the request credit returns at once.
The model does not contain parity, replacement of the line's sector by
another line of its set, resets or the pending bits of the late change.

2 Slice pipeline model
======================

2.1 Content
-----------

The model runs the slice one clock cycle per step. In each cycle the
environment may present one request while the router holds a request credit,
and may return one decision credit while any is outstanding. The following
table lists what the model contains.

.. table:: Slice pipeline model content

   ============================  =================================================
   Element                       Model
   ============================  =================================================
   Input queue                   2 entries behind the port register, bypassed
                                 when empty, credit-managed
   IS                            set-hazard stall, SRAM port stall, table-full
                                 stall, entry allocation, SRAM and pseudo-LRU read
   In-flight table               3 entries in age order
   RD, DC, WR                    stage registers, decision into the entry at DC,
                                 pseudo-LRU write at DC, way write at WR
   Directory                     2 sets, 2 ways, 3 tags, one line per sector
   Pseudo-LRU                    1 bit per set
   Decision port                 2 credits, oldest decided lookup first
   ============================  =================================================

Lookups, allocations and releases are modelled. An allocation sets the
present bit and takes the hit way, the lowest invalid way or the pseudo-LRU
way. A release clears the present bit of a hit way and writes nothing on a
miss. Only the stalls and bypasses of the specification are modelled: the
input-queue bypass, the set-hazard stall against older updates that have not
written, the stall of IS in the cycle in which WR holds the port, and the
stall on a full table. Pseudo-LRU has no bypass.

2.2 Checks
----------

A reference directory receives every operation at IS, in arrival order, and
a reference list holds the expected decisions. The following table gives the
checks.

.. table:: Slice pipeline checks

   =====================================  ==============================================
   Check                                  Failure reported
   =====================================  ==============================================
   SRAM read equals the reference         ``read misses the write of an earlier arrival``
   pseudo-LRU read equals the reference   ``pseudo-LRU read misses an earlier update``
   decision equals the expected one       ``decision differs from arrival order``
   no older lookup still in the table     ``decision leaves ahead of an older lookup``
   table never overflows                  error statement
   SRAM never read and written at once    error statement
   input queue written without credit     error statement
   no deadlock                            Rumur stuttering deadlock check
   =====================================  ==============================================

2.3 Result
----------

The design configuration (``SET_HAZARD_STALL`` true) has 7,044,438 states and
finishes in about 60 s at 4 threads, using about 390 MB. With decision
credits that never return, the deadlock check fires after 10 cycles, which
shows that it is active. The rejected configuration, with
``SET_HAZARD_STALL`` false, is kept in the file to show the counterexample of
section 4.

2.4 What the cut-down leaves out
--------------------------------

A first version with the words of both sets modelled passed 87 million states
in ten minutes without finishing. The words of only one set are therefore
modelled. The other set carries lookups and updates that take entries, stall
on set hazards and hold the port like any other, but it has no data, and its
lookups always return FILL. Because the pipeline treats every set alike, the
read check on one set covers both. The model has 2 ways with a 1-bit
pseudo-LRU instead of 4 ways with the 3-bit tree, one line per sector with
the present bit only, a table of 3 entries instead of 24, an input queue of
2 entries instead of 64 and 2 decision credits instead of 6. It does not
contain parity, the copy bit, opcode 7, initialization, the credit return
delay or the pending bits of the late change.

3 Late change model
===================

3.1 Content
-----------

The model runs one slice cycle by cycle with the pending lines, cap, hold and
release of the Tacora-VF specification, section 13, and with the release
procedure of the Tacora-VF interface, section 11.2. Requests wait in one
queue from acceptance to IS, because the router keeps acceptance order for
each slice, which the line order model checks. The following table lists
what the model contains.

.. list-table:: Late change model content
   :header-rows: 1
   :widths: 28 72

   * - Element
     - Model
   * - Request path
     - one queue of 2 requests from acceptance to IS, whose head can be held
       back for any number of cycles
   * - Requests
     - LOOKUP_VICTIM, RELEASE_DIRTY that hits or misses, and opcode 7, of 2
       lines in one set
   * - In-flight table
     - 2 entries, the lowest free entry allocated, each with its update
       flag, pending bit and a record that has no reset
   * - IS
     - set-hazard, SRAM port and full-table stalls, cap decision, arm
       cleared by a RELEASE_DIRTY, opcode 7 issued without a stall
   * - RD, DC, WR
     - line compare in RD registered for DC, pending bits set, cleared and
       tested in DC, update entries freed from WR on
   * - Cap count
     - cap of 1, standing for 18
   * - Overflow count
     - stops at 2, standing for 255
   * - LLC and controller
     - up to 3 writebacks, each queued or with its opcode 7 owed, leaving
       the controller in any order, opcode 7 accepted only after its
       RELEASE_DIRTY
   * - Release procedure
     - arm (step 1), no opcode 7 owed (step 2), RESERVED_OPS read before
       the transfer count (step 3), release crossing at least 2 ``clk``
       cycles after the arm has taken effect

Every start state follows a ``clk`` reset. The table is empty and the hold
is set, while the records hold any line, writebacks may be queued or have
their opcode 7 owed, and software may be at any step short of a release in
flight, which the reset cancels. From there the LLC, the controller, the
slice and software move in any interleaving, and the LLC sends requests of
both lines in any order that its rule of interface section 11.1 allows.

The slice is scaled down. Two entries stand for 24, a cap of
``TABLE_DEPTH`` minus 1 for ``INFLIGHT_DEPTH`` minus 6, and an overflow
count that stops at 2 for one that stops at 255. At a cap of 1 the free
choice at 16 or 17 earlier releases (Tacora-VF interface, section 11.1)
cannot come up, so the cap count is checked as an exact account of the kept
releases instead.

3.2 Checks
----------

A victim lookup in DC must be forced to DROP when more writebacks of its
line are queued than there are RELEASE_DIRTY requests of the line behind it,
because one of the queued writebacks then belongs to a RELEASE_DIRTY
accepted ahead of the lookup. The model tests this against the writebacks
that it holds for the LLC and controller, apart from the slice's own pending
state. The following table gives the checks.

.. list-table:: Late change checks
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Failure reported
   * - lookup in DC forced while a writeback of its line is queued whose
       RELEASE_DIRTY was accepted ahead of it
     - ``victim reinserted while its writeback is queued``
   * - pending entry never freed
     - ``pending entry freed``
   * - pending bit cleared only by an opcode 7 of its line
     - ``pending bit cleared by an opcode 7 of another line``
   * - pending bit cleared only by an opcode 7 accepted after its release
     - ``pending bit cleared by an opcode 7 accepted before its release``
   * - every pending bit has an opcode 7 of its line still to come
     - ``line pending with no opcode 7 owed``
   * - cap count equals the kept releases counted and not yet cleared
     - ``cap count differs from the kept releases``
   * - cap count at most the cap
     - ``cap count above the cap``
   * - no RELEASE_DIRTY in RD or DC when a release acts
     - ``release acts with a RELEASE_DIRTY in RD or DC``
   * - no deadlock
     - Rumur stuttering deadlock check

3.3 Result
----------

With the rules of specification section 13 the model finds no fault. It has
7,325,089 states and fires 35,432,371 rules in 70 s at 4 threads, with
123 bits of state and a peak of 377 MB. ``make model`` runs the three models
in 2 min 24 s.

Each rejected rule is a constant of the model.
``make -C formal late_change-switches`` builds a verifier for each of 17
settings and fails unless each reports its expected first error, or no error
for ``COUNT_CHECK`` false. It passes in 3 min 38 s at 4 threads. The target
reports a failure for a constant that does not exist, for a wrong expected
error (``NO_HOLD`` expecting a deadlock) and on a time-out (``LIMIT=1``).
The following table gives each setting, the row of the Tacora-VF design
review, section 2, or the rule that it breaks, and the first error.

.. list-table:: Rejected settings of the late change model
   :header-rows: 1
   :widths: 30 25 45

   * - Setting
     - Review row or rule
     - First error
   * - ``SET_IN_IS`` true
     - E1
     - ``pending bit cleared by an opcode 7 accepted before its release``
   * - ``OPCODE7_STAGE`` ``STAGE_IS``
     - clear stage (specification, section 13.3)
     - ``line pending with no opcode 7 owed``
   * - ``OPCODE7_STAGE`` ``STAGE_RD``
     - clear stage (specification, section 13.3)
     - ``line pending with no opcode 7 owed``
   * - ``RECORD_LOOKUPS_ONLY`` true
     - E6
     - ``pending bit cleared by an opcode 7 of another line``
   * - ``CAP_COUNTS_OVERFLOW`` true
     - N1
     - ``cap count above the cap``
   * - ``FLAG_UNTIL_FREE`` true
     - E2
     - deadlock
   * - ``FREE_ONLY_IF_WRITTEN`` true
     - E3, N4
     - deadlock
   * - ``FREE_AT_WR`` true
     - decision D5 (section 5), frozen design
     - ``pending entry freed``
   * - ``PENDING_ONLY_ON_HIT`` true
     - R4
     - ``victim reinserted while its writeback is queued``
   * - ``NO_HOLD`` true
     - R4
     - ``victim reinserted while its writeback is queued``
   * - ``LLC_OPCODE7_EARLY`` true
     - N2
     - ``line pending with no opcode 7 owed``, the outcome that interface
       section 11.3 states
   * - ``RELEASE_WITHOUT_ARM`` true
     - E4
     - ``cap count differs from the kept releases``
   * - ``RELEASE_BESIDE_IS`` true
     - release rule (specification, section 13.4)
     - ``cap count differs from the kept releases``
   * - ``WAIT_OWED`` false
     - E4
     - ``victim reinserted while its writeback is queued``
   * - ``CAP`` = ``TABLE_DEPTH``
     - R3
     - deadlock
   * - ``ARM_SETTLE`` 1
     - timing of the release (specification, section 13.4)
     - ``release acts with a RELEASE_DIRTY in RD or DC``
   * - ``COUNT_CHECK`` false
     - step 3 of the release procedure and its read order
     - none

Two of these results bear on the documents.

The read order of step 3 gives no counterexample. The Tacora-VF interface,
section 11.2, requires RESERVED_OPS to be read before the LLC's transfer
count, because otherwise an opcode 7 could reach a slice after the release
and a victim would be reinserted while its writeback is still queued. With
step 3 removed entirely (``COUNT_CHECK`` false) the model still passes every
check, with 6,650,007 states. A probe run shows that the case the interface
describes does occur, an opcode 7 still in the request path when a release
acts, but it has no harmful effect. Step 2 waits until no opcode 7 is owed,
so every such opcode 7 was accepted ahead of any RELEASE_DIRTY sent later,
and a RELEASE_DIRTY that reaches IS before the release disarms the slice.
The reinsertion that the interface describes therefore cannot happen under
the model's assumptions (section 3.4). Step 3 still matters for timing,
because its counter reads put ring packets between the arm and the release.

The claim of specification section 13.4 that no RELEASE_DIRTY is in RD or DC
when a release acts holds only when the release crosses at least 2 ``clk``
cycles after the arm has taken effect. At 1 cycle (``ARM_SETTLE`` 1) the
model finds a counterexample. Were the claim to fail, the release would
clear the cap count while a counted release still sets its pending bit
afterwards. The procedure leaves at least one ring packet (27 ``clk``
cycles) between the arm and the release, so the procedure meets the bound,
and no bench test is planned for it.

3.4 What the cut-down leaves out
--------------------------------

The model has no directory, ENABLE, parity, decision port, request kinds
other than the three above, or second slice. A victim lookup that is not
forced counts as REINSERT, which is the worst case, and lookup entries are
freed at DC. The four channels are reduced to acceptance order, which rests
on the line order model, and step 3 counts the opcode 7s of one slice only.
The start states are written for exactly 2 lines and 2 entries, and the
band of 16 and 17 earlier releases is not exercised at this size.

Ring timing is simplified. The arm takes effect at step 1, and the counters
are read live, which allows more orders than the snapshots of the design. A
``clk`` reset in mid-run and a ring reset alone are covered only as start
states or by paths with the same effect.

Two conditions are argued and not checked. A writeback enters the
controller's queue when its RELEASE_DIRTY is transferred, so the empty queue
of step 2 follows from no opcode 7 owed and is not checked on its own. The
reinsert check looks at the decision in DC rather than at the full outcome
in acceptance order of interface section 11.3, and its count-based test can
miss a case only when writebacks of one line leave the controller out of
order.

Only the first error of each rejected setting is shown, so a setting can
break further checks that the table does not list.

4 Counterexamples and test cases
================================

Every counterexample of the line order and slice pipeline models is covered
by a directed case in ``tests/cases``, which the ``+test=cases`` run checks
against the reference model. Those of the late change model are to be tests
of the late change's ECO bench (Tacora-VF specification, section 13.5) and
are not yet in ``tests/cases``. In these tests the cycles are acceptance
cycles at the north pins, and the slice is otherwise idle with its hold
already released unless stated. X and Y are untracked lines of one slice and
set, and ENABLE is 1. The following table lists the counterexamples.

.. list-table:: Counterexamples
   :header-rows: 1
   :widths: 22 34 44

   * - Configuration
     - Counterexample
     - Case
   * - line order, ``ORDER_AT_ACCEPT`` false
     - Channel 0 fills its virtual output queue, then channels 0 and 1 are
       accepted in one cycle. Channel 1 enters its queue first and executes
       before the channel 0 request, which was accepted in the same cycle on a
       lower channel.
     - ``line_race_full_voq.mem``
   * - line order, ``ORDER_DEPTH`` of 2 per channel (8 for four channels)
     - Channel 0 holds three requests and channel 1 two, and the fifth write
       finds the order queue full. With four channels an 8-entry queue
       overflows at the ninth request waiting for one slice.
     - ``order_queue_full.mem``
   * - slice pipeline, ``SET_HAZARD_STALL`` false
     - An allocation issues and a lookup of the same sector issues one cycle
       later, reading the set two cycles before the write.
     - ``set_hazard_back_to_back.mem``
   * - late change, ``SET_IN_IS`` true
     - The release sets its pending bit in IS, before an earlier opcode 7
       or lookup of its line has reached DC.
     - ECO bench, not yet in ``tests/cases``. LOOKUP_VICTIM X on channel 0
       in cycle 0 is followed by RELEASE_DIRTY X on channel 0 in cycle 1, or
       on channel 1 in cycle 0, and returns REINSERT. In a variant, opcode 7
       X on channel 0 in cycle 0 with nothing pending, RELEASE_DIRTY X on
       channel 0 in cycle 1 and LOOKUP_VICTIM X in cycle 8 give DROP.
   * - late change, ``OPCODE7_STAGE`` ``STAGE_IS`` or ``STAGE_RD``
     - Opcode 7 clears before the pending bit of the release issued one
       cycle ahead of it is set, and the line stays pending.
     - ECO bench, not yet in ``tests/cases``. RELEASE_DIRTY X in cycle 0,
       opcode 7 X in cycle 1 and LOOKUP_VICTIM X in cycle 10. The lookup
       returns REINSERT, and all 24 entries are free.
   * - late change, ``RECORD_LOOKUPS_ONLY`` true
     - A release leaves the record of its entry unwritten, so the entry
       compares with the line of its previous lookup.
     - ECO bench, not yet in ``tests/cases``. X and Y differ in one bit of
       line[39:31]. LOOKUP_VICTIM Y in cycle 0, RELEASE_DIRTY X in cycle 4,
       RELEASE_DIRTY Y in cycle 8, opcode 7 Y in cycle 12 and LOOKUP_VICTIM
       X in cycle 16. The last lookup returns DROP. The test assumes that
       the lowest free entry is allocated.
   * - late change, ``CAP_COUNTS_OVERFLOW`` true
     - Overflow releases are counted in the cap count.
     - ECO bench, not yet in ``tests/cases``. 18 kept and at least 1
       overflow RELEASE_DIRTY, then opcode 7 for each, then a new
       RELEASE_DIRTY Z and a LOOKUP_VICTIM of an untracked line W. W returns
       REINSERT and Z DROP.
   * - late change, ``FLAG_UNTIL_FREE`` true
     - The update flag stays set until the entry is freed, so a pending
       release stalls its set ahead of its own opcode 7.
     - ECO bench, not yet in ``tests/cases``. RELEASE_DIRTY X on channel 0
       in cycle 0, LOOKUP_VICTIM X on channel 0 in cycle 1 and opcode 7 X on
       channel 1 in cycle 2. The lookup returns DROP with no stall, and a
       later lookup of X returns REINSERT.
   * - late change, ``FREE_ONLY_IF_WRITTEN`` true
     - A release that misses or finds a parity error never writes and so is
       never freed.
     - ECO bench, not yet in ``tests/cases``. 24 RELEASE_DIRTY to untracked
       lines or to ways with a parity error, each followed by its opcode 7,
       then 24 lookups with both ``dec*_ready`` at 0. All 24 lookups are
       absorbed.
   * - late change, ``FREE_AT_WR`` true
     - A pending entry is freed at the end of its WR cycle, as in the frozen
       design.
     - ECO bench, not yet in ``tests/cases``. RELEASE_DIRTY X, then 30 other
       operations to the slice, then LOOKUP_VICTIM X, which returns DROP,
       with 23 free entries counted from the pins.
   * - late change, ``PENDING_ONLY_ON_HIT`` true
     - Only a release that hits makes its line pending.
     - ECO bench, not yet in ``tests/cases``. RELEASE_DIRTY X that misses in
       cycle 0 and LOOKUP_VICTIM X in cycle 1. The lookup returns DROP.
   * - late change, ``NO_HOLD`` true
     - A ``clk`` reset leaves the hold clear.
     - ECO bench, not yet in ``tests/cases``. RELEASE_DIRTY X, then a
       ``clk`` reset alone before its opcode 7, then LOOKUP_VICTIM X once
       the slice is ready, which returns DROP with STATUS bit 1 at 1.
   * - late change, ``LLC_OPCODE7_EARLY`` true
     - The LLC sends an opcode 7 ahead of its RELEASE_DIRTY, and the line
       stays pending.
     - ECO bench, not yet in ``tests/cases``. Opcode 7 X in cycle 0 on
       channel 3 and RELEASE_DIRTY X in cycle 1 on channel 0, after which
       LOOKUP_VICTIM X returns DROP with 23 free entries, and a release
       recovers both.
   * - late change, ``RELEASE_WITHOUT_ARM`` true
     - A release acts on a slice that is not armed.
     - ECO bench, not yet in ``tests/cases``. A ``clk`` reset after step 2,
       then RELEASE_DIRTY X, then the release written without a new arm. The
       release does not act, STATUS bit 1 stays 1 and every victim lookup
       returns DROP.
   * - late change, ``RELEASE_BESIDE_IS`` true
     - A release acts in a cycle in which a RELEASE_DIRTY is in IS.
     - ECO bench, not yet in ``tests/cases``. RELEASE_DIRTY X swept across
       the release's crossing. With X in IS in that cycle the release does
       not act, and 18 new releases are kept afterwards.
   * - late change, ``WAIT_OWED`` false
     - Step 2 of the release procedure waits for the empty writeback queue
       but not for owed opcode 7s.
     - ECO bench, not yet in ``tests/cases``. A ``clk`` reset with a
       RELEASE_DIRTY X outstanding whose writeback has left and whose
       opcode 7 the LLC holds. Software arms and finds the queue empty and
       the counters equal. A new RELEASE_DIRTY X is held back by a stalled
       slice and the release crosses. The old opcode 7 X is then sent, and
       LOOKUP_VICTIM X follows while the new writeback is queued. The lookup
       returns DROP, and the bench's procedure check reports step 2 passed
       with an opcode 7 owed.
   * - late change, ``CAP`` = ``TABLE_DEPTH``
     - Pending entries fill the table, and the opcode 7 that would free one
       waits behind an operation that needs an entry.
     - ECO bench, not yet in ``tests/cases``. 18 kept and 40 overflow
       releases, then their opcode 7s, with traffic to the slice. Nothing
       stalls.
   * - late change, ``ARM_SETTLE`` 1
     - The release crosses 1 ``clk`` cycle after the arm has taken effect
       and acts with a RELEASE_DIRTY in RD or DC.
     - none, because the ring's packet spacing rules it out (section 3.3)

The reordering of the rejected line order configuration is reported with
two lookups, which give no visible difference, because the order check fails
at the first request executed out of turn. The case uses ALLOC_FILLED
followed by LOOKUP_VICTIM instead, so that the reordering changes a decision
that the scoreboard sees.

5 Decisions
===========

The following rules were settled while writing the models, and the
specification states them.

.. table:: Decisions taken in the models

   ====  ========================================================================
   No.   Decision
   ====  ========================================================================
   D1    The arrival-order queue is written when the north port register loads,
         in channel order within one cycle, and holds 12 entries per slice
         (port register and two virtual-output-queue entries in each of four
         channels), so it never fills and needs no back-pressure.
   D2    When the head of a slice's order queue is still in its port register,
         the router waits for it. That request's virtual output queue is then
         empty, so it moves in the next cycle and the wait cannot deadlock.
   D3    Line order does not depend on when a request moves from its port
         register into its virtual output queue. A version of the model in
         which the move may be delayed without limit also passes.
   D4    Every update passes WR three cycles after its read. The model holds
         the SRAM port in that cycle even for a release that misses and writes
         nothing, and IS launches no read then. The RTL frees the port when
         nothing is written, which only removes a stall. The model does not
         cover that difference.
   D5    An update frees its in-flight entry at the end of its WR cycle, so a
         read of its set issues in the next cycle and sees the write.
   D6    The set-hazard match in IS compares against every update entry in the
         table, since every such entry is still unwritten. Lookup entries never
         stall another operation.
   D7    IS decides on a full table from the entries valid at the start of the
         cycle. An entry freed in a cycle is reused from the next cycle.
   D8    A lookup's decision goes from DC to the decision port in the same
         cycle when it is the oldest waiting decision and a credit is held.
         Otherwise it waits in its entry, and decisions leave oldest first.
   D9    Only an update that writes changes the pseudo-LRU state, in DC. A
         release that misses leaves it alone.
   ====  ========================================================================
