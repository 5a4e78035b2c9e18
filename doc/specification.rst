..
   ===========================================================================
   specification.rst    Block specification with floorplan and clocking
   ===========================================================================

##########################
Tacora-VF specification
##########################

1 Design
========

Tacora-VF is the inclusive victim filter of the SoC's stacked-DRAM memory
cache. It sits between the eight LLC slices and the memory-cache controller
and records which 64 B lines the LLC holds and whether the memory cache holds
a copy of each. The controller uses its decisions to skip the fill of a line
that the LLC already holds and to reinsert a clean victim whose fill it
skipped. A decision is a hint, so a lost directory entry costs bandwidth and
not correctness. Everything seen at the ports and registers is given in the
Tacora-VF interface, and this document refers to it rather than repeating it.

The design is built in the ASAP7 PDK for a 900 MHz clock, in two levels. The
slice is hardened once and placed four times. The following table gives the
levels.

.. list-table:: Levels
   :header-rows: 1
   :widths: 10 12 8 48 22

   * - Level
     - Module
     - Copies
     - Content
     - Sign-off configuration
   * - slice
     - ``vf_slice``
     - 4
     - input queue, in-flight table, directory of four SRAM macros,
       compare, update path, pseudo-LRU state, ring node
     - ``signoff/vf_slice.toml``
   * - top
     - ``vf_top``
     - 1
     - request ingress, virtual output queues, router, spine stations,
       decision arbiter and egress, top ring node
     - ``signoff/vf_top.toml``

Slice k serves the lines whose slice-select field is k. The request word and
its address fields are given in the Tacora-VF interface, section 3, the
decision word in section 4 and the directory word in section 5.1.

2 Operations and throughput
===========================

The eight operations, their effect on a line and their decisions are given in
the Tacora-VF interface, section 5. Operations on one line, and likewise all
operations on one set, are executed in the order in which they were accepted
at the north pins, as section 6 of that document states. The design keeps
that order in two places: the router, which serves each slice in arrival
order (section 4.2), and the slice's in-flight table, which holds a later
operation on a set until the earlier update of that set has written (section
3.3).

A lookup occupies the four SRAMs of its slice for one cycle. An update
occupies them for two, because the single-ported macros take its read and
its write in separate cycles. On the even mix a slice therefore needs 1.5
SRAM cycles per operation, and four slices peak at 4 / 1.5 = 2.67 operations
per cycle. The required 2.6 operations per cycle leaves 2.5% of the peak for
router conflicts, set hazards and credit loops. Half of the mix is lookups, so
at the peak 1.33 decisions per cycle leave on the two decision channels.

The first throughput run at the top, with 8-entry slice input queues,
sustained only 2.46 operations per cycle (design review, row D1). With
uniformly random addresses each slice's share of the traffic drifts, and the
queue in front of a slice that is briefly favoured runs dry. A queueing model
of the router, the credit loop and the set hazards predicted the effect of a
deeper queue, and the RTL was then run at the top with the two candidate
depths. The following table gives the figures that set the depth at 64.

.. table:: Throughput against input-queue depth

   ===========  ==============  ===============================================
   Queue depth  Queueing model  RTL at the top, operations per cycle
   ===========  ==============  ===============================================
   8            2.47            2.46, first throughput run
   48           2.61            2.607, mean over seeds of 30,000-cycle runs
   64           2.62            2.616, mean over seeds of 30,000-cycle runs
   ===========  ==============  ===============================================

With 64 entries and the arbiter of section 4.4, the bench's workload run
(section 12.2) measures 2.6190 operations per cycle at its default seed. Over
seeds 1 to 10 at ten times the bench's window the design loses 1.49 to 1.93%
against the ideal rate of the drawn mix and sustains 2.6151 to 2.6281, within
the 2.5% loss that the required 2.6 allows. At the bench's own window of
about 20,000 cycles the figure spreads by 0.015 between seeds, so about one
seed in ten falls below 2.6 (2.5978 at ``+seed=2``). The seeds and lengths
are recorded in the Tacora-VF run record of workload seeds.

3 Slice
=======

3.1 Units
---------

The slice contains the following units, in pipeline order.

.. table:: Slice units

   ===========================  ==============================================================
   Unit                         Content
   ===========================  ==============================================================
   Request port                 port register on the spine-edge pins, credit return to the top
   Input queue                  64 entries, registered head and a circular buffer of gated
                                entries, credit-managed, bypassed when empty
   Issue and in-flight table    ``INFLIGHT_DEPTH`` entries (24), set-index match and
                                free-entry allocation in one cycle
   Directory                    four ``fakeram_256x64`` macros behind the wrapper
                                ``vf_sram``, one per way
   Lookup and compare           parity check of each way, tag and valid compare, hit vector,
                                victim choice
   Pseudo-LRU                   3-bit tree state for each of the 256 sets in flip-flops,
                                clock-gated in groups
   Update path                  new word and its parity, one write cycle taken from the read
                                port
   Decision port                port register on the spine-edge pins, credit input from the
                                top
   Ring node                    ``ring_clk`` domain, slice registers, crossings to and from
                                ``clk``
   Initialization               writes every set invalid in all four ways after a ``clk``
                                reset, before the first credit is returned
   ===========================  ==============================================================

The input queue holds 64 entries (``vf_pkg::InputQueueDepth``), the depth
derived in section 2. Its oldest entry is a head register of its own, and
the other 63 form a circular buffer in which each entry has its own clock
gate and is written only at the write index. IS therefore reads one
registered word whatever the depth, and the issue stage kept its timing when
the queue grew from 8 entries. A second copy of the port register writes the
buffer, so that the bypass into IS drives a single load. The slice-select
bits are the same in every request to a slice and are not stored.

The queue is managed by credits. After initialization the slice returns 64
``req_credit`` pulses, one per cycle, and afterwards one for each request
that leaves the queue or its bypass. The router holds 64 credits for each
slice (section 4.2).

3.2 Pipeline
------------

An operation passes the stages below. A request that finds the input queue
empty goes from the port register to IS in the same cycle, so IN, IQ and IS
take one cycle without contention. The cycles of the whole path are given in
section 5.

.. table:: Slice pipeline stages

   =====  ======================================================================
   Stage  Work
   =====  ======================================================================
   IN     request port register
   IQ     input queue, or its bypass when empty
   IS     set match against the in-flight table, entry allocation, stall
          decision, pseudo-LRU read, address and enable to the four macros
   RD     SRAM data, parity of each way, tag compare, hit vector and victim
          choice into the hit register
   DC     decision word for a lookup, or the new directory word with parity for
          an update, and the pseudo-LRU write for an update
   WR     write of one way, updates only
   =====  ======================================================================

The WR cycle of an update uses the macros' only port, so IS launches no read
in that cycle. This is why a slice takes a lookup in every cycle but an update
only in every second cycle. Every update reaches WR three cycles after its
read. A release that misses writes nothing, and the port is then left free,
so IS may read in that cycle. The slice pipeline model holds the port in
that cycle as well, which only adds a stall (decision D4 of the Tacora-VF
protocol models).

Only an update that writes a way changes the pseudo-LRU state, in DC. A
release that misses leaves it alone (D9). A lookup's decision goes from DC
to the decision port in the same cycle when it is the oldest decision
waiting and a decision credit is held. Otherwise it waits in its in-flight
entry, and waiting decisions leave oldest first (D8).

3.3 In-flight table and hazards
-------------------------------

An operation holds an in-flight entry from IS until its decision has left the
slice (lookup) or its write is done (update). An operation whose set index
matches an older update that has not yet written waits in IS, so every read
sees the writes of all earlier arrivals. An entry whose write is done does not
stall a later operation. Pseudo-LRU is read in IS, registered for RD and
written in DC, and only updates change it, so updates in set order need no
pseudo-LRU bypass. Reserved opcodes hold no entry.

The table has 24 entries, the depth that trial synthesis put nearest the
planned size of the slice (section 11). The following rules of the table
were settled in the slice pipeline model.

* An update frees its entry at the end of its WR cycle, so a read of the
  same set issues in the next cycle and sees the write (D5).
* The set match in IS compares against every update entry in the table,
  because every such entry is still unwritten. Lookup entries never stall
  another operation (D6).
* IS decides that the table is full from the entries valid at the start of
  the cycle. An entry freed in a cycle is reused from the next cycle (D7).

The table also holds decisions that the top has not yet taken. A stalled
decision channel therefore fills the table first, then the input queue, and
only then stops the request credits. Decisions leave the slice in arrival
order.

3.4 Parity and initialization
-----------------------------

The three parity bits of a directory word, the treatment of a way that fails
parity and the parity injection are given in the Tacora-VF interface,
sections 5.1, 5.2 and 5.5. Initialization takes 256 cycles (one set per
cycle, all four ways written together) and ends before the slice returns its
first request credit. With the two synchronizer stages at each level and the
64 credits returned one per cycle, ``req*_ready`` rises at the cycle that
the Tacora-VF interface, section 8.1, gives.

4 Top
=====

4.1 Ingress and virtual output queues
-------------------------------------

Each request channel has a port register at the north end of the spine and a
virtual output queue of two entries for each slice, 32 entries in all. A
request for a busy slice waits in its virtual output queue. It holds up the
channel's requests for other slices only when that queue is full and the
request has to wait in the port register. ``req*_ready`` is 1 while the port
register can take a word, and it is gated by the reset of the north edge's
own synchronizer (section 6.2). A first-in first-out ingress was rejected
because head-of-line blocking with uniform addresses saturates close to the
required rate. The queue depth is confirmed by the throughput run (section
12.2).

4.2 Router and arrival order
----------------------------

The router is a 4x4 crossbar from the virtual output queues to the four
slices. For each slice it keeps an arrival-order queue of channel numbers,
which it writes at the edge where a request is accepted at the north pins,
before the request reaches its port register or virtual output queue.
Requests accepted at one edge are written in channel order, lowest first. The
router serves each slice strictly in the order of its queue, and it takes a
request only once that request has reached its virtual output queue.

Each order queue has 12 entries of 2 bits. Up to two requests for one slice
can wait in each of the four channels' virtual output queues, and one more in
each channel's port register, so 4 x 2 + 4 = 12 requests for a slice can be
accepted and not yet routed. Writing the entry at acceptance rather than at
queue entry prevents a request held in a port register from being overtaken
by a later request for the same line on another channel.

The order queue never fills, so it needs no back-pressure of its own
(decision D1 of the Tacora-VF protocol models). When the head of a slice's
order queue is still in its port register, the router waits for it. That
request's virtual output queue is then empty, so it moves in the next cycle
and the wait cannot deadlock (D2). Line order does not depend on when a
request moves from its port register into its virtual output queue, and the
line order model passes also when that move is delayed without limit (D3).

The router holds 64 credits for each slice, one for each entry of the
slice's input queue, and registers its outputs. Opcode 7 takes the same path
as any request and keeps its place in the order of its slice.

4.3 Spine stations
------------------

Two stations sit at the middle of the spine. The request station carries
requests to the south slices and their request credits back to the router.
The decision station carries decisions from the north slices and their
decision credits back to them. Each path from the north pins to the south
pins crosses exactly one station.

4.4 Decision arbiter and egress
-------------------------------

The decision arbiter at the south end of the spine holds a queue of six
entries for each slice. The longest decision credit loop, that of a north
slice, is five cycles, and one more entry lets a slice return a decision in
every cycle. The arbiter takes up to two decisions per cycle by round robin
over the slices and registers them for ``dec0`` and ``dec1``. Both channels
have skid registers, so ``dec*_ready`` is registered before it reaches any
logic. The order of decisions across the two channels is free (Tacora-VF
interface, section 6).

An empty queue is bypassed only for the north slices, whose decisions come
from the decision station's registers. A south slice's decision is written
into its queue and offered from there one cycle later, so its pins meet only
the queue's write enables and count in the top. With the bypass, the round
robin, the egress multiplexer and its fan-out stood behind the south slices'
``dec_valid`` pins, and flat timing of slice run 7 and top run 6 gave the top
830 ps and 840 ps of its 667 ps share there (section 8.2). The south slices'
credit loop grows to four cycles, within the six entries.

4.5 Register ring
-----------------

The ring carries 8 data bits and a valid bit on ``ring_clk``, with one
register in each node. Its node order, packet format and registers are given
in the Tacora-VF interface, section 9. Each slice takes its node number from
the strap ``node_id[2:0]``, which the top ties to 1 to 4. The top node holds
the router and arbiter counters.

A node starts decoding only at a valid byte that follows a cycle without one.
Ring registers reach ``clk`` through two-stage synchronizers with a
handshake that qualifies the multi-bit value, and counters are read through a
snapshot handshake in the other direction.

The ring carries two kinds of slice register. A setting (CONTROL) is state
that has a copy in each domain. A one-shot command (the parity injection of
COMMAND, and after the late change the arm and the release of section 13.4)
is an event. It is raised only when a ring write to it is decoded, and it
crosses to ``clk`` as a separate transfer that is not part of any settings
copy.

5 Latency
=========

The following table gives the cycle in which each register holds an operation
that was accepted at the north pins in cycle 0, without contention. A north
slice has its station on the decision side and a south slice on the request
side.

.. table:: Uncontended latency

   ===============================================  =====  ===========  ===========
   Register                                         Level  North slice  South slice
   ===============================================  =====  ===========  ===========
   North port register                              top    1            1
   Router output                                    top    2            2
   Request station                                  top    none         3
   Slice request port, IS launches the SRAM read    slice  3            4
   SRAM output, RD                                  macro  4            5
   Hit register, DC                                 slice  5            6
   Decision port                                    slice  6            7
   Decision station                                 top    7            none
   Arbiter queue                                    top    none         8
   Arbiter output and south port register           top    8            9
   ===============================================  =====  ===========  ===========

The decision is valid on the south pins in cycle 8 for a north slice and in
cycle 9 for a south slice, whose decision waits one cycle in the arbiter's
queue (section 4.4). The limit is 11 cycles (Tacora-VF interface, section
7), and the two spare cycles are kept for a station or queue cycle that
placement may need. The latency run (section 12.2) measures 9 cycles under
``signoff`` bench at both levels.

6 Clocks and resets
===================

6.1 Clocks
----------

The two clocks are asynchronous to each other. The following table gives
them.

.. table:: Clocks

   ==============  ==================  ====================================================
   Clock           Frequency           Use
   ==============  ==================  ====================================================
   ``clk``         900 MHz (1.111 ns)  the LLC's clock, all request, decision and directory
                                       logic
   ``ring_clk``    100 MHz (10 ns)     register ring, slice registers, counter snapshots
   ==============  ==================  ====================================================

Setup is timed at the SS corner (0.63 V, 100 C) with 5% OCV and 33 ps of
uncertainty. Hold is timed at the SS and FF corners with 8 ps of uncertainty.
Each level builds its own clock trees. The top drives the ``clk`` and
``ring_clk`` pins of each slice early by the slice's internal insertion
delay, which the slice's slow timing model gives, so that the registers on
both sides of a slice pin see the clock at nearly the same time. Each slice
clock pin has a branch of its own from the clock port, built after the top's
own tree, and delay buffers ahead of the top's tree or of a branch bring the
slice's registers to within 15 ps of the mean arrival of the top's registers
at the slow corner. The tree builder's own handling of the insertion delay
is not used, because it delayed the top's registers by about 1.9 ns in the
first trial. Clock gates are the kit's ICG cell behind ``vf_clock_gate``,
with ``test_mode`` on the test enable.

The tree builder clusters only the sinks of the trees from the clock ports,
and the trees behind the top's clock gates end in leaves of up to 18 sinks.
At the top, every leaf with more than 10 sinks, or whose sinks span more than
40 um in half the perimeter of their box, is cut into stretches. Each
stretch is driven by a copy of the leaf buffer from the same net, so that
its sinks stay at the depth of the leaf. Stretches of equal sink count can
still reach a lone sink far from the rest, so a stretch that spans more
than 40 um is halved at its median along the longer side of its box until
none does.

The tree builder balances the trees behind clock gates against the free
tree only coarsely, and global routing slows the long leaves of the gated
trees further. In top run 6 the router's gated registers saw ``clk`` at
413 ps and the input queues' at up to 502 ps, around a mean of 467 ps, and
in slice run 7 the skew grew from 47.5 ps after the tree to 99.1 ps at global
route. At both levels, once the trees (and at the top the slice branches)
are built, and again on the global routes, every leaf net of registers and
every slice is therefore brought within 15 ps of the target arrival by a
clock buffer ahead of its registers. Buffers can only delay, so the target
is 15 ps under the mean arrival of the leaf that 95% of the registers
reach, or the mean of all where that is later.

That balance of the slice branches is made on global-route estimates, and
on extracted parasitics the signed-off top reaches its four slices' ``clk``
pins over a span of 52 ps at SS, which puts a slice's registers up to
31.8 ps from the top's mean. With the late change (section 13) the top is
kept as signed off but for its slice branches: each branch buffer may take
the same cell in another threshold flavor (R, L or SL), which has the same
footprint and pins, so that placement and wires stay as they are, and the
flavors are chosen on extracted parasitics to bring the four pin arrivals
together at SS.

The following table gives the clock targets of ``clk`` at the SS corner with
extracted parasitics, counted at the flip-flops of each level as flat timing
of both levels sees them. Clock gates and macros are left out.

.. table:: Clock targets

   =====================================  ================  ===========================
   Figure                                 Target            Derived from
   =====================================  ================  ===========================
   skew within a level                    at most 55.5 ps   5% of the period
   mean of a slice against the top's      within 15 ps      half a clock buffer
   top insertion delay                    330 to 500 ps     slice latency, OCV
   slice insertion delay                  150 to 440 ps     tree depth, top branch
   =====================================  ================  ===========================

Skew within a level takes at most 5% of the period from a path's setup, the
share that the sign-off command already allows a port register from the
mean. At FF the spread is about 0.6 times that at SS, about 33 ps, which the
repairs' hold margin of 10 ps and the 20 ps more at boundary registers
(section 8.1) cover together. The top's registers must be reached no earlier
than the slice's own latency (263 ps in its slow model) plus a branch of at
least a driver and a buffer from the clock port (about 65 ps), so the top's
insertion delay is at least 330 ps. Paths from the ports have no common
clock path, and the early and late derates of 5% then act on the whole
insertion delay. At 500 ps that is 50 ps at SS and about 30 ps at FF, again
what the boundary hold margin covers, which sets the top's upper bound. The
slice must stay at least one branch under that bound (440 ps), and its
6,224 flip-flops in leaves of 20 need at least three levels of tree (about
150 ps). scripts/check_targets.py measures every figure from flat timing in
``func`` at SS.

The crossings between the domains are the settings transfer, the one-shot
commands and the counter snapshots of section 4.5, and the reset inputs.
Each is built from ``vf_sync`` or ``vf_reset_sync``, and each crossing and
asynchronous input is bounded by a maximum delay of 1.0 ns.

6.2 Resets
----------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Both are active low, asserted asynchronously and released through a
two-stage ``vf_reset_sync`` in each level and domain, so a slice
resynchronizes the reset that the top has already synchronized. Every other
register has a synchronous reset or none, because the kit's scan flip-flops
have no asynchronous reset. For the same reason each reset must be held low
for at least two rising edges of its clock, with the clock running.

The gates on ``req*_ready`` and ``dec*_valid`` at the pins take the ``clk``
reset from two small synchronizers of their own, ``u_north_reset`` at the
north edge and ``u_south_reset`` at the south edge of the top. Both are
driven from ``rst_n`` like the main synchronizer ``u_clk_reset``, so they
assert and release with it. They exist because the output of the main reset
tree is too late for the port budgets of section 8.1. In the trial timing of
the top, ``dec0_valid`` used 468 ps of its 523 ps after the main tree.
Synthesis keeps every synchronizer stage apart, since it would otherwise
merge these two into the main one, whose inputs they share.

The following table gives what a reset of one domain alone does. The
behaviour at the ports is given in the Tacora-VF interface, section 8.

.. list-table:: Reset of one domain
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_n``
     - Empties the port registers, virtual output queues, order queues,
       stations, arbiter queues, input queues and in-flight tables, clears
       the pseudo-LRU state and the ``clk`` counters, and reruns
       initialization. ``req*_ready`` falls with the asynchronous assertion
       of the synchronized reset, so no request is accepted at the edge where
       the reset begins, and it stays 0 until all four slices have finished
       initialization. The ring keeps working.
   * - ``ring_rst_n``
     - Returns the ring nodes to idle and the slice registers to their
       defaults, which keep the filter operating. Requests, decisions and
       the ``clk`` counters are not affected.

When either side of the settings crossing leaves reset, it starts one
transfer of every setting, so that the copies in both domains agree again.
One-shot commands are not part of this transfer. A reset of either domain
cancels a one-shot command that has not yet taken effect, and no command is
raised again by the transfer that follows the reset.

After ``ring_rst_n`` is released, the top's ring input passes nothing to the
first node until the third ``ring_clk`` edge after the release has passed and
``ring_in_valid`` has been sampled 0 at the pin since then. The tail of a
packet cut by the reset is therefore never decoded. When a packet may start
is given in the Tacora-VF interface, section 8.2.

7 Modes and test
================

7.1 Modes
---------

The design has two modes, whose names are fixed because the sign-off limits
use them, and each level has one SDC for each mode. The following table
gives them.

.. table:: Modes

   ==========  =======  ============  ===============  =============
   Mode        ``clk``  ``ring_clk``  ``test_mode``    ``scan_en``
   ==========  =======  ============  ===============  =============
   ``func``    900 MHz  100 MHz       0                0
   ``shift``   100 MHz  100 MHz       1                1
   ==========  =======  ============  ===============  =============

In test mode the reset synchronizers are bypassed, so the reset pins act
directly, and the clock gates are held open.

7.2 Scan chains
---------------

Full scan uses the kit's SDFH flip-flops. They are inserted and stitched by
the project's own scripts after synthesis, and the scan ports are declared in
the RTL of both levels. A chain holds registers of one clock only, so no
lockup latch is needed. The two stages of each reset synchronizer stay out of
the chains. The SDFH flip-flop has only an inverted output, so a chain inverts
at every stage, and the order and inversion of each chain are written to the
chains file of the level by the stitching step. Within a level the
registers are stitched by location after global placement.

The slice has four ``clk`` chains (0 to 3) of nearly equal length and one
``ring_clk`` chain (4). At the top each chain enters at ``scan_in[k]``,
passes chain k of slices 0, 1, 2 and 3 in turn, then the top's own registers
of that clock, and leaves at ``scan_out[k]``. The following table gives the
chain lengths of the placed netlists, from the first placement runs of both
levels and the scan shift simulation on them.

.. table:: Scan chains

   ======  ============  ===========  =============  ==============
   Chain   Clock         Each slice   Top's own      Whole chain
   ======  ============  ===========  =============  ==============
   0       ``clk``       1,556        1,066          7,290
   1       ``clk``       1,555        1,065          7,285
   2       ``clk``       1,556        1,066          7,290
   3       ``clk``       1,555        1,065          7,285
   4       ``ring_clk``  135          131            671
   ======  ============  ===========  =============  ==============

8 Port budgets
==============

8.1 Top
-------

The top's budgets are the specification's limits. Every input is driven by
BUFx4_ASAP7_75t_R, and every input and output delay has a minimum of 0. The
following table gives the budgets in ``func`` and the time that each leaves
inside the top between the pin and its port register, after the setup
uncertainty of section 6.1.

.. list-table:: Top port budgets in func
   :header-rows: 1
   :widths: 38 16 12 34

   * - Ports
     - External delay
     - Load
     - Left inside
   * - ``req*_valid``, ``req*_data`` (in), ``req*_ready`` (out)
     - 400 ps
     - 5 fF
     - 1,111 - 400 - 33 = 678 ps
   * - ``dec*_valid``, ``dec*_data`` (out), ``dec*_ready`` (in)
     - 555 ps
     - 20 fF
     - 1,111 - 555 - 33 = 523 ps
   * - ``ring_in_*`` (in), ``ring_out_*`` (out)
     - 4 ns
     - 10 fF
     - 10 - 4 - 0.033 = 5.967 ns
   * - ``scan_in``, ``scan_out`` (``shift`` only)
     - 4 ns
     - 10 fF
     - 5.967 ns
   * - ``rst_n``, ``ring_rst_n``
     - asynchronous
     - none
     - bound of section 6.1

``test_mode`` and ``scan_en`` are held at 0 in ``func``, where ``scan_in``
and ``scan_out`` are static and fall under the bound of section 6.1. The
path from ``rst_n`` through the synchronizer's asynchronous clear to
``req*_ready`` falls under the same bound.

A path from an input or from a slice's output shares no clock path with the
register that captures it, and flat timing counts the slices' registers in
the mean arrival that the budgets refer to. The flow therefore repairs hold
at the registers that capture from the top's data inputs or from the slices'
outputs with 20 ps more margin than the 10 ps elsewhere, and it puts no
delay cell between a data input and its port buffer.

8.2 Slice
---------

Every signal between the levels is registered on both sides. The first split
of the period at a ``clk`` pin of the slice gives the slice 40% for its own
pin-to-register or register-to-pin path and the top 60% for the register,
the wire and the buffers on its side. The slice's constraints model the
top's share as the external delay at each pin. The 10 ns paths of the ring
and of scan shift are short at both levels, so their pins keep the top's
external delay of 4 ns instead. The following table gives the budgets.

.. table:: Slice pin budgets

   ==================================================  ========  ==============  ===========
   Pins                                                Period    External delay  Slice share
   ==================================================  ========  ==============  ===========
   channel, credit and chain 0 to 3 scan pins (func)   1.111 ns  0.667 ns (60%)  0.444 ns
   ring and chain 4 scan pins (func)                   10 ns     4 ns            6 ns
   scan inputs (shift)                                 10 ns     4.5 ns          5.5 ns
   all other timed pins (shift)                        10 ns     4 ns            6 ns
   ==================================================  ========  ==============  ===========

The scan inputs of slice 0 come straight from the top's ``scan_in`` ports,
whose own external delay is 4 ns, so the top's side of those pins holds the
4 ns, the port buffer and the wire to slice 0 (84 to 106 ps in flat timing
of slice run 7 and top run 6). The top therefore takes 4.5 ns at every scan
input in ``shift``, and the slice 5.5 ns, which its paths of under 0.3 ns
meet easily.

Both levels subtract the 33 ps uncertainty from their share, so the slice
keeps 0.444 - 0.033 = 0.411 ns and the top 0.667 - 0.033 = 0.634 ns at a
``clk`` pin, and the split is conservative by one uncertainty. The slice's
inputs are driven by BUFx4_ASAP7_75t_R and its outputs carry 10 fF. The
strap ``node_id``, which the top ties to a constant, and the reset pins, which
enter the slice's own synchronizers, fall under the bound of section 6.1 in
``func``. The split is checked again against placed wire lengths and by flat
timing across both levels (section 12.4), which divides the worst setup path
through each pin group of each slice at the pin and fails when either side
exceeds its share. Both sides count from the mean arrival of ``clk`` at all
registers of the flat design, so a slice whose clock arrives early or late
against that mean moves time from one side to the other. The budget table
with the measured delays is part of the Tacora-VF integration notes.

9 Floorplan
===========

9.1 Slice
---------

The slice is a rectangle with its long side on the spine and all its pins on
the spine-facing edge (west, in R0). It routes on M1 to M6. Its outline is
its die, because it has no power ring and the top reaches its pins and
supply straps directly. Utilization is counted as the standard cells and
macros of the scan-inserted netlist over the core area. The core is 650 rows
high, which holds the macro column with room at both ends, and its width
follows from the 54% starting utilization, rounded up to whole sites of
0.054 um. One empty row above and one below the core keep the outer supply
rails inside the die, which is therefore 652 row heights high. The following
table derives the size from the scan-inserted netlist of the first slice
placement run and from the macro abstract.

.. table:: Slice size

   ==========================================================================  =======================
   Item                                                                        Value
   ==========================================================================  =======================
   standard cells, scan-inserted                                               3,730.8 um2
   macros, 4 x 16.72 um x 42 um (abstract)                                     2,808.96 um2
   core area at 54%, (3,730.8 + 2,808.96) / 0.54                               12,110.7 um2
   core height, 650 rows of 0.27 um                                            175.5 um
   core width, 12,110.7 / 175.5 = 69.007 um, up to 1,278 sites                 69.012 um
   core area and utilization                                                   12,111.6 um2, 54.0%
   die, with one empty row at the north and south edges                        69.012 um x 176.04 um
   macro column, 4 x 42 um + 2 x 0.27 um                                       168.54 um
   logic region beside the macro column, 69.012 - 16.72                        52.292 um
   ==========================================================================  =======================

The floorplan script computes the width in the same way from the area of the
scan-inserted netlist, so the outline follows the RTL until it is frozen
(section 14). The outline is fixed at RTL freeze and kept by the late change.

The four macros stand in one column flush with the east edge, away from the
spine, with their pins (west edge, M4) facing the logic. The pins of a macro
lie every 0.288 um from 0.060 um above its origin, so they fall on the M4
tracks (0.012 um plus multiples of 0.048 um) when a macro in R0 has its
origin on a multiple of 0.048 um, and when one in MX has it 0.024 um off
that. Each macro stands on the nearest such step at least one row (0.27 um)
from its neighbour, starting from way 1 at the middle of the die. The
following table gives their places in R0 coordinates of the slice die.

.. table:: Macro column

   ========  ===========  ==========  ==========================================
   Macro     Orientation  Lower edge  Neighbour above
   ========  ===========  ==========  ==========================================
   way 3     MX           3.384 um    gap of 0.288 um
   way 2     MX           45.672 um   gap of 0.312 um, ground rail facing
                                      ground rail
   way 1     R0           87.984 um   gap of 0.288 um
   way 0     R0           130.272 um  3.498 um of rows to the core edge
   ========  ===========  ==========  ==========================================

All four lie at x = 52.292 um. Below the lowest macro 3.114 um of rows
remain. The read-data pins occupy the lower 18 um of a macro in R0, so with
the lower pair in MX the four read-data fields lie between y = 27.4 um and
y = 148.3 um, around the compare stage near the middle of the core. Two
macros of like orientation that abutted would put a supply rail 48 nm from a
ground rail on M4, which is why no two macros touch. The gaps are covered by
placement blockages. With the first column, which had the middle pair
abutted, three macros had every pin off the tracks and the router reported
them unreachable (DRT-0418).

The column has a placement halo of 1.08 um (20 sites) on the logic side. The
3.24 um strip beside the halo is filled to at most 50% in global placement,
so that the hold buffers for the macros' 50 ps hold requirement can be
placed next to the pins. The legalizer takes any partial blockage as a full
one, so detailed placement removes the strip's blockage once global
placement has spread the cells. The in-flight table and issue logic sit
between the compare stage and the pins, with room left beside them for the
late change.

The slice leaves horizontal bands of M6 to the top, which it blocks for
itself and leaves open in its abstract. The bands and pins lie on a 0.192 um
grid, the common pitch of M4 (0.048 um) and M6 (0.064 um). The nominal 4 um
of every 12 um is therefore set to a band of 4.032 um (21 grid steps, 63 M6
tracks) in every 12.096 um (63 grid steps, 189 tracks), which is one third
of each period. A whole period does not divide the 176.04 um height, so
the bands start at 1.152 um, the lowest start on the grid from which 15
whole bands fit, and the last band ends at 174.528 um. The M6 supply straps
keep their place between the bands, two pairs in each gap, so their pattern
starts at 6.048 um. The following table gives the bands as built.

.. table:: M6 bands of the slice

   ===========================================  =======================  ==========
   Item                                         Value                    Share
   ===========================================  =======================  ==========
   bands, k = 0 to 14                           15, from 1.152 +         34.4% of
                                                12.096 k, 4.032 high     the height
   M6 tracks in the bands                       945 of 2,751             34.4%
   one third of the M6 tracks                   917                      33.3%
   ===========================================  =======================  ==========

The first placement runs started the bands at 7.296 um, which left 14 bands
and 32.1% of the tracks, and the floorplan check now holds the share of the
height to at least one third. The slice's M6 pins lie in the gaps.

The pins are on M4 and M6 only, so that they stay on the top's tracks in
both R0 and MY. Every 0.192 um step of the edge holds an M4 pin, and an M6
pin where M6 is clear of the bands and straps. ``clk`` stands alone on step
458 (y = 87.948 um), with ``rst_n`` one step below. The request group starts
four steps above ``clk`` and the decision group four steps below
``rst_n``, and the ring group 24 steps below the decisions. The following
table gives the 145 signal pins as placed in the first slice placement run.

.. table:: Slice pin groups

   ==================================================  =====  ====  ====  =====================
   Group                                               Pins   M4    M6    y of pin centres (um)
   ==================================================  =====  ====  ====  =====================
   ``req_valid``, ``req_data``, ``req_credit``         58     42    16    88.716 to 96.592
   ``clk``, ``rst_n``                                  2      2     0     87.948, 87.756
   ``dec_valid``, ``dec_data``, ``dec_credit``         50     38    12    79.884 to 86.992
   ring, ``node_id``, test and scan                    35     22    13    71.052 to 75.088
   ==================================================  =====  ====  ====  =====================

With the bands from 1.152 um, more M6 places are free near the middle, so
the groups are shorter. The request group ends at 95.244 um and the decision
group starts at 81.228 um.

9.2 Top
-------

The top places the slices in mirrored pairs on either side of a north-south
spine. The west slices are in MY, so that their pins face the spine, and the
east slices in R0. Slice offsets in y lie on the 0.192 um grid, so that the
slice pins stay on the top's tracks, and offsets in x on the site grid. The
spine is the nominal 28 um rounded up to 519 sites, and the plain channel
between the north and south slices is at most 12 um. The following table
derives the die from the slice outline of section 9.1.

.. table:: Top die

   ==========================================================================  ======================
   Item                                                                        Value
   ==========================================================================  ======================
   spine, 519 sites                                                            28.026 um
   die width, 2 x 69.012 + 28.026                                              166.050 um
   north slice offset, 176.04 + 12 = 188.04 down to 979 x 0.192 um             187.968 um
   channel, 187.968 - 176.04                                                   11.928 um
   die height, 187.968 + 176.04                                                364.008 um
   die area                                                                    60,443 um2 (0.0604 mm2)
   spine and channel, 28.026 x 364.008 + 2 x 69.012 x 11.928                   11,848 um2
   ==========================================================================  ======================

The first top placement run built this die, and the top's own cells filled
23.7% of the spine and channel. The slices lie on the die edges, so the die
has no margin outside them. The top's core is its die, and the rows at the
north and south edges are removed, because their rails would stand half
outside it. The following table gives the places of the slices.

.. table:: Slice placement

   =====  ==========  ===========  ===================  =====================
   Slice  Position    Orientation  x (um)               y (um)
   =====  ==========  ===========  ===================  =====================
   0      north-west  MY           0 to 69.012          187.968 to 364.008
   1      north-east  R0           97.038 to 166.050    187.968 to 364.008
   2      south-west  MY           0 to 69.012          0 to 176.04
   3      south-east  R0           97.038 to 166.050    0 to 176.04
   =====  ==========  ===========  ===================  =====================

The spine is not a plain channel. It holds the ingress and router at its
north end, the stations at its middle and the arbiter and egress at its south
end. The top routes on M1 to M7. The request channels enter across the north
edge over the spine, next to the ingress and router, and the decision
channels leave across the south edge over the spine, next to the arbiter
and egress. ``clk`` and ``rst_n`` enter at the north end of the spine. The
ring, test and scan pins are on the west edge within the channel between the
west slices, on M4 and M6 in turn. The exact pin places are those of the
top's abstract.

Over a slice the top has only M7 and the slice's M6 bands. In the first top
placement run the request and decision pins stood over the slices, and the
global route overflowed on 8,317 edges, 8,242 of them over the slices, most
within 24 um of the north edge where the request wires crowd the two nearest
bands. With the pins over the spine the channel buses stay within it.

10 Power
========

The supply nets are VDD and VSS. Each SRAM is assumed to draw 3 mW, which is
an assumption of the requirements and not a property of the macro model.

The slice grid has M1 and M2 rails, M5 straps that also cross the macros' M4
rails, and M6 straps that are its supply pins and avoid the bands. The top
grid is a mesh on M8 and M9, fed at the SoC's bump positions on M9, with via
stacks to the spine and channel rows and to the slices' M6 straps. Until the
package drawing gives the bumps, they are assumed at a pitch of 50 um for
each rail, with pads of 16 um.

The static IR-drop limit of 3% per rail is shared between the levels because
their drops add. The following table gives the shares at the typical corner,
at which the drop is analysed, with a 0.7 V supply.

.. table:: IR-drop shares

   ==============================================  =====  =======  ======================
   Path                                            Share  Drop     Checked by
   ==============================================  =====  =======  ======================
   slice M6 pins to any cell or macro pin          0.5%   3.5 mV   ``signoff`` ir, slice
   bumps to the slice M6 pins and the top's rows   2.5%   17.5 mV  ``signoff`` ir, top
   sum per rail                                    3.0%   21 mV    summed IR-drop script
   ==============================================  =====  =======  ======================

The SRAMs alone draw 16 x 3 = 48 mW, and the clock trees at least a further
13 mW (estimate). Over the 0.0604 mm2 of the die that is about 1.0 W/mm2,
or 87 mA at 0.7 V before data activity. At this density the top's share
needs a dense M8 and M9 mesh and a bump model of feed points spread over
each pad on the M9 straps, because a single point per bump overstates the
drop.

11 Budgets
==========

The plan's first estimates were corrected by synthesis of the current RTL
with the project's synthesis script at the slow corner. The slice was
synthesized as a trial at two in-flight table depths with the 8-entry input
queue, giving 11,729 cells at 16 entries and 14,033 at 24. The depth was set
to 24, the largest allowed and the nearest to the planned 22,000 cells.
With the 64-entry input queue the slice gave 20,752 cells, of which 6,357
are flip-flops and 97 clock gates, in 3,267 um2 of standard cells before
scan replacement and about 3,730 um2 after it. The top's own netlist gave
15,559 cells, the four slice instances among them, with 4,393 flip-flops.
The following table keeps the plan's figure beside the measured one, and
the Tacora-VF run index lists the runs.

.. table:: Budgets

   ========================  ======================  ======================  =====================
   Item                      Slice                   Top                     All levels
   ========================  ======================  ======================  =====================
   cells, plan               22,000                  14,000                  102,000
   cells, synthesis          20,752                  15,555 own              about 98,600
   flip-flops, plan          about 3,100             about 4,100             about 16,500
   flip-flops, synthesis     6,357                   4,393                   29,821
   standard-cell area, plan  about 2,800 um2         none given              none given
   standard-cell area,       3,267 um2, about 3,730  2,351 um2               none given
   synthesis                 um2 with scan
   macros                    4                       none                    16
   SLVT cells, at most 25%   11.4%                   9.0%                    per level
   routing layers            M1 to M6, two thirds    M1 to M7                supply on M8 and M9
                             of M6
   IR drop                   0.5%                    2.5%                    3%
   ========================  ======================  ======================  =====================

The sign-off limits set the cell count of each level at twice the plan's
estimate (44,000 and 28,000), and ``signoff`` size allows 1.5 times that, so
both levels are within them. The slice has twice the planned flip-flops,
because the 63 buffer entries of its input queue alone hold 3,402 (54 bits
each). Its standard-cell area grew by about a third, which widened the slice
and the die (section 9).

The critical cycles are RD and IS. In RD, 1,111 - 33 = 1,078 ps are
available. The macro's clock-to-output of 218 ps is raised by 10% to 240 ps
because the macro has a typical view only, which leaves 838 ps, before the
5% derate, for the read bus, parity, compare and the hit register's setup.
This figure rests on the typical-only model and is an estimate. IS holds the
queue head register, the set match over 24 entries, the stall decision and
the macro address and enable. The macros need 50 ps of hold at their inputs.

12 Verification
===============

12.1 Models
-----------

A Python reference model (``model/vf_model.py``) is written from this
document and the Tacora-VF interface, apart from the RTL, and gives the
outcome of any request sequence from its acceptance order. Because ordering
is a main job of the block, three small Murphi models check it. One covers
the request ordering on one line and one the slice pipeline with its
in-flight table, cycle by cycle. These two were written alongside the first
RTL, not ahead of it. The third covers one slice with the late change of
section 13 and its release procedure, cycle by cycle. Their sizes, what they
leave out and what they found are given in the Tacora-VF protocol models. The rules settled while
writing the first two, decisions D1 to D9 of that document, are stated in
sections 3.2, 3.3 and 4.2. These are not the rows of the design review,
whose row D1 is the throughput finding of section 2. Each counterexample of
the first two models is a case in ``tests/cases``, and those of the third
are to become tests of the ECO bench (section 13.5). ``make model`` runs
the three models outside CI.

12.2 Testbench runs
-------------------

The self-checking top-level testbench ``tb/vf_tb.sv`` is written from the
interface document alone, apart from the RTL and without reading it. It checks every
decision against the reference model, matching decisions by LLC slice number
and transaction tag. The slice is tested where it stands, in all four copies.
The runs are selected by plusarg and together take less than 40 s. The
following table gives them.

.. table:: Testbench runs

   ===========================  ===============================================================
   Run                          What it checks
   ===========================  ===============================================================
   ``+test=workload``           sustained even mix, prints ``FIGURE ops_per_cycle`` and gives
                                the activity for power
   ``+test=latency``            uncontended single requests, prints
                                ``FIGURE uncontended_latency_cycles``
   ``+test=stream``             back-to-back lookups to one north slice, then one south
                                slice, one decision per cycle in steady state
   ``+test=races``              same-line races across channels with a backlog in one
                                channel, order written at acceptance
   ``+test=ring_reset``         ``ring_rst_n`` alone in mid-packet, a packet starting in the
                                first cycle after release, the tail of a cut packet
   ``+test=resets``             each reset alone in mid-traffic, every register read back and
                                its behaviour checked, an access in the first cycle after
                                each reset ends, COMMAND not repeated by the copy after a
                                reset
   ``+test=reset_edge``         ``rst_n`` asserted with every channel valid, no accepted
                                request lost
   ``+test=stalls``             random ``dec*_ready`` stalls, in-flight tables and queues
                                filled
   ``+test=parity``             parity errors injected over the ring, parity flag,
                                PARITY_ERRORS, replacement of a bad way
   ``+test=reserved``           opcode 7 mixed with traffic, RESERVED_OPS, lookups with
                                ENABLE 0
   ``+test=cases``              directed cases from ``tests/cases/*.mem``, model
                                counterexamples and review cases
   ``+test=random +seed=N``     random mixed traffic concentrated on few sets
   ===========================  ===============================================================

The uncontended latency is counted from the cycle in which the request is
accepted at the north pins to the cycle in which the decision is valid at the
south pins. The workload run measures over 20,132 or 20,133 cycles, two
halves of 10,000 around a ring read, after 3,000 cycles of warm-up. The sign-off goals ``bench_ops_per_cycle`` and
``bench_max_uncontended_latency_cycles`` take their figures from the first two
runs and hold them to the bounds of sections 2 and 5.

12.3 Sign-off
-------------

Each level is signed off by the ``signoff`` command on its own configuration,
the slice first and then the top. ``make signoff`` rebuilds every level from
a clean checkout to GDS, the late change included, and runs the command and
the scripts of section 12.4. The design is signed off when one such run gives
SIGNOFF PASS at every level and those scripts pass. Until then each miss
stands in ``signoff/pending`` with its figure. CI runs ``make check``, which
holds the lock, the reference model's own tests, ``signoff run --only
lock,design,bench,mutants`` on every level, the trace replay of four bench
runs through the reference model, the flow of the slice through global
placement and stitching with the floorplan check, the SLVT share and
``signoff run --early`` on every level.

12.4 Project scripts
--------------------

The project's own scripts cover what ``signoff`` does not measure. Each fails
when it cannot run. The following table gives them.

.. table:: Project checks

   ===========================  =======================================================  =====
   Check                        Rule                                                     Level
   ===========================  =======================================================  =====
   scan shift simulation        a pattern shifted through every chain in ``shift``       both
                                comes out unchanged after the chain's length
   four-state reset simulation  in Icarus, no control output is unknown after reset      top
   flat timing                  setup and hold slack not negative across both levels,    both
                                from each level's final netlist and extracted
                                parasitics, in both modes at the slow and fast corners,
                                and each side of every slice pin group within its
                                share (section 8.2)
   clock targets                skew, slice offset and insertion delay of ``clk`` as     both
                                section 6.1 gives them, from flat timing
   utilization                  starting utilization of the slice 54%, within the        slice
                                rounding of the width to one site
   SLVT share                   SLVT cells at most 25% of the cells of each level        both
   channel width                plain channel between the north and south slices at      top
                                most 12 um
   M6 bands                     bands of section 9.1 free of slice wires, straps and     slice
                                pins, and open in the abstract
   summed IR drop               slice drop plus top drop at most 3% on each rail         both
   ===========================  =======================================================  =====

A CI script also holds the placed design and the flow's settings to the
floorplan and scan targets: utilization, keep-outs, pin sides, macro
orientation, chains and routing layers.

13 Late change
==============

13.1 Function
-------------

A dirty writeback still queued at the controller must block the reinsertion
of its line. The change is specified here for the ECO and is not part of the
frozen design. Its behaviour at the ports and registers, the LLC's rule for
sending opcode 7 and the procedure by which software releases a slice are
given in the Tacora-VF interface, section 11. This section gives how a slice
carries them out. Dropping a clean victim is always safe, so every uncertain
case returns DROP.

The following table gives the state that the change adds to each slice.

.. list-table:: Late change state
   :header-rows: 1
   :widths: 22 12 36 30

   * - State
     - Flip-flops
     - Set or changed by
     - Cleared by
   * - pending bit of each entry
     - 24
     - a kept RELEASE_DIRTY in DC
     - opcode 7 in DC, a release, a ``clk`` reset
   * - line[39:31] of each record
     - 216
     - every allocation, updates included
     - none
   * - line match of each entry
     - 24
     - the line compare in RD, registered for DC
     - none
   * - cap count, 0 to 18
     - 5
     - a kept RELEASE_DIRTY in IS (+1), the clear of a pending bit (-1)
     - a release, a ``clk`` reset
   * - overflow count, 0 to 255
     - 8
     - an overflow release in DC (+1), opcode 7 in DC (-1)
     - a release, a ``clk`` reset
   * - hold
     - 1
     - a ``clk`` reset
     - a release
   * - arm
     - 1
     - COMMAND bit 1
     - a release, a RELEASE_DIRTY in IS, a reset of either domain

13.2 Cap and overflow count
---------------------------

At most ``INFLIGHT_DEPTH`` minus 6 entries (18 of 24) are pending. Pending
entries must never fill the table, because the opcode 7 that would free one
can be queued behind an operation waiting for an entry. They must also leave
enough entries for the required rate. IS issues at most one operation per
cycle, and an entry that is not pending lives 3 cycles for a lookup (IS to
DC) and 4 for an update (IS to WR). While decisions flow, a slice therefore
never has more than 4 entries busy besides its pending ones, and the even mix
reaches 3 to 4 at its peaks. The six entries that the cap leaves cover that,
so pending entries at the cap never hold up issue. A cap of
``INFLIGHT_DEPTH`` minus 2 would leave two, and at the mean entry life of 3.5
cycles a slice could then issue at most 2 / 3.5 = 0.57 operations per cycle,
or 2.29 over four slices, below the required 2.6.

The cap count holds the kept releases only. A RELEASE_DIRTY in IS compares
the count at the start of the cycle with 18. Below 18 the release is kept,
and it is counted from that cycle until the end of the cycle in which its
pending bit is cleared. Otherwise it is an overflow release, which is never
counted. It holds its entry like any other update, frees it at the end of its
WR cycle and increments the overflow count in its DC cycle. The cap count
therefore stays within 0 to 18. An opcode 7 issued in one of the two cycles
before a release clears in DC at the end of the release's IS cycle or later,
so the count can exceed the number of uncleared releases in acceptance order
by up to 2. This is why the Tacora-VF interface, section 11.1, leaves the
outcome free at 16 and 17.

The overflow count stops at 255, and opcode 7 then leaves it there, because
later overflow releases are no longer counted and the count must not reach
0 while their writebacks are queued. The slice then drops every victim until
a release clears the count.

13.3 Pipeline and in-flight table
---------------------------------

Pending state is set, cleared and tested in one stage, DC, so that the
outcome on a line follows acceptance order at any spacing of its requests.
IS issues at most one operation in each cycle, opcode 7 included, so DC
takes the operations of a slice one per cycle in acceptance order. A
release's pending bit is first seen by the operation that enters DC after
it, and an opcode 7's clear likewise. The following table gives what each
operation of the change does in each stage.

.. list-table:: Late change by stage
   :header-rows: 1
   :widths: 16 24 18 24 18

   * - Operation
     - IS
     - RD
     - DC
     - WR
   * - RELEASE_DIRTY
     - takes an entry with its update flag set, kept or overflow by the cap
       count, clears the arm
     - SRAM read, line compare
     - new word, and the pending bit set (kept) or the overflow count
       incremented (overflow)
     - write if it hits, update flag cleared
   * - opcode 7
     - leaves the queue head without an entry, counted in RESERVED_OPS
     - line compare
     - pending bit of the lowest-numbered matching pending entry cleared,
       or else the overflow count decremented
     - none
   * - LOOKUP_VICTIM
     - as section 3.2
     - SRAM read, way compare, line compare
     - action forced to DROP when a matching entry is pending, the
       overflow count is above 0 or the hold is set
     - none

The force is applied after the enable gate of the lookup result and replaces
only the action. Opcode 7 clears one matching pending entry, the one with the
lowest number. Which entry of a line it clears is not visible at the ports,
and the choice needs no record of age.

Opcode 7 waits in IS only behind older operations. It takes no entry, reads
no SRAM and is held up by no set hazard, full table or busy port. The
following rules replace the first sentence of section 3.3 (an update holds
its entry until its write is done) and rules D5 and D6 of that section. The
other rules of section 3.3 still hold.

* The set match in IS compares against every entry whose update flag is
  set. The flag is the entry's existing update bit, set at allocation and
  now cleared at the end of the update's WR cycle, whether or not the update
  writes. A pending entry that has written therefore never stalls its set,
  and one that has not yet written stalls it like any update.
* An update entry is freed at the end of its WR cycle, or of any later
  cycle, in which its pending bit is clear or is being cleared. This holds
  whether or not the update writes, so a RELEASE_DIRTY that misses or finds
  a parity error is freed like one that hits, and an update that is not
  pending is freed at the end of its WR cycle as before. A release in IS in
  cycle t is in DC in cycle t + 2 and in WR in cycle t + 3, so an opcode 7
  issued in cycle t + 1 clears and frees its entry at the end of cycle t + 3.

Pending entries are busy for the full-table decision of D7 like any other.

The records hold line[30:0] for the decision, and the change adds
line[39:31] to every entry, so that the pending compare covers the full
line address. The compare starts from flip-flops in RD, the operation's line
in the RD register against the records, and its 24 match bits are registered
for DC, where they are combined with the pending bits. The record of an entry
is written at every allocation, updates included, so a reused entry never
compares with the line of its previous operation. A record written in the
compare's own cycle belongs to a later operation, whose pending bit is set
only after the compared operation's DC, so the compare needs no bypass. IS
and its set match are unchanged, no stage is added and the uncontended
latency of section 5 is unchanged.

13.4 Hold and release
---------------------

After a ``clk`` reset alone the tables are empty while writebacks may still
be queued at the controller, so every ``clk`` reset sets the hold in every
slice. Software ends it with a release, which clears the hold, the overflow
count and every pending bit of the slice, and the cap count with them. The
release acts only when the slice is armed, and any RELEASE_DIRTY that
reaches IS after the arm clears the arm. The procedure that software follows
and the times seen at the ring are given in the Tacora-VF interface,
section 11.2.

The arm (COMMAND bit 1) and the release (COMMAND bit 2) are one-shot
commands (section 4.5). Each COMMAND bit has its own pending flag on the
ring side of the command crossing, so that commands of successive writes
are merged and none is lost, and a reset of either domain cancels a command
that has not yet crossed. In ``clk`` the arm sets the slice's arm bit. The
bit is cleared by a RELEASE_DIRTY in IS, by every release, by a ``clk``
reset and by a ring reset, which reaches ``clk`` through the command
crossing as it does for the armed parity injection. The crossed commands
are registered once in ``clk`` before they act, to keep the crossing's
flip-flops off the release's wide fan-out. A release acts in the cycle after
it crosses when the arm bit is set and no RELEASE_DIRTY is at the head of IS
in that cycle, issued or stalled. Otherwise it only clears the arm bit. When one crossing carries both commands, the release is decided first,
on the earlier arm. STATUS bit 1 is the hold and bit 2 is set while the
overflow count is above 0, each through a two-stage synchronizer into
``ring_clk``.

A release that acts clears its state at the end of its cycle. An opcode 7
in DC in that cycle then has no effect, and the entries whose pending bits
the release clears are freed by the rule of section 13.3. No RELEASE_DIRTY
can be in RD or DC in that cycle, because it would have cleared the arm bit
in IS and the arm crosses at least one ring packet (27 ``clk`` cycles)
before any later release, where 2 cycles are enough (Tacora-VF protocol
models, section 3). A LOOKUP_VICTIM in DC in that cycle is tested against the state before the
release and every later one against the cleared state, so the release acts
at one point in the slice's acceptance order.

The procedure must keep two kinds of request away from what a release
clears. A RELEASE_DIRTY whose writeback may still be queued must not be
cleared, and an opcode 7 of an earlier writeback must not reach DC after the
release, where it would clear the pending bit of a newer RELEASE_DIRTY of its
line or decrement an overflow count that belongs to a later writeback. The
LLC sends every opcode 7 after the RELEASE_DIRTY that it belongs to. When
software, after the arm, finds the writeback queue empty and no opcode 7
owed, every RELEASE_DIRTY transferred until then has had its opcode 7
transferred. Any later RELEASE_DIRTY either reaches IS after the release,
which leaves its pending bit to be set afterwards, or reaches it before and
clears the arm, so the release does not act. RESERVED_OPS counts an opcode 7
in IS, two cycles before it clears in DC, and never exceeds the number of
opcode 7 transfers. A sum of counters read first that equals a transfer count
read afterwards therefore shows that every opcode 7 transferred before that
count was read has passed IS, while the opposite order can match with an
opcode 7 still waiting in a virtual output queue or in a stalled slice's
input queue. The release crosses only after its own packet, later than any
counter snapshot, so those opcode 7s have taken effect before it acts.

13.5 ECO
--------

The change is made as an ECO on the frozen slice database, with the outline,
pins and macros kept. The frozen design's RTL and scripts stay as they are,
so that make rebuilds its database. The ECO is a script on that database, and
the RTL and testbench changes are a patch in ``eco/`` that make applies to a
copy. The ECO has its own sign-off configuration with the same limits, a
``[frozen]`` table and its own targets, and the ECO'd design must sign off at
both levels and in flat timing. Opcode 7 already passes the router in
arrival order and reaches the slice decoder, and the floorplan leaves room
beside the in-flight table, so the top's RTL is not changed.

The 216 flip-flops of line[39:31], as SDFHx1 cells of 0.3645 um2, take
79 um2. The rest of the state of section 13.1 (63 flip-flops) and the
crossings of the two new COMMAND bits and STATUS bits add about 80
flip-flops, or about 29 um2. With the line compare of 24 entries over 38
bits (line[5:4] selects the slice and is the same for every request that
reaches it) and its control, the change needs about 300 um2 (estimate).
Synthesis of the patched RTL with the frozen design's script gives 303
flip-flops and 354 um2 more than the frozen RTL (20,752 to 23,444 cells),
most of the logic being the compare's 790 exclusive-OR cells. The routed
slice of run 7 leaves about 4,900 um2 of its core free of cells and macros
(12,111.6 - 2,809.0 - 4,371.3 um2). The compare runs in RD in parallel
with the SRAM read path, whose budget section 11 gives, and setup in RD is
checked by ``signoff`` on the ECO'd slice.

The ECO's own targets are goals of its sign-off configuration, as the
following table gives. The patch copies the changed registers' cones with
2,896 cells, and repair after placement and route may add a quarter more, as
the frozen slice grew by about 30% from synthesis to its final database
(20,752 cells to 27,108 instances, taps and clock tree included). The change
connects about 4,300 nets (its 2,896 new cells' outputs and the 1,385 frozen
nets whose pins it changes), and the detailed router moves neighbouring wires
to make room, for which 40% more is allowed. No frozen cell moves.

.. table:: ECO targets

   ================  ==========  ==========================================
   Figure            Target      Derived from
   ================  ==========  ==========================================
   cells added       3,700       cones of the patch and a quarter for repair
   nets rerouted     6,000       nets of the change and 40% for neighbours
   cells moved       0           frozen placement
   ================  ==========  ==========================================

The new flip-flops join the frozen ``clk`` and ``ring_clk`` trees without
moving the frozen registers' clock arrivals, and the changed slice is held
to the clock targets of section 6.1 like the frozen one. Each new flip-flop
takes the nearest leaf of its clock source that drives flip-flops only, is
within 15 um and has fewer than 24 of them, and whose arrival lies within
30 ps of the median of that source's frozen registers; where no such leaf
is free, new leaf buffers of the leaves' own master take groups of up to 24
beside them. A leaf that feeds clock gates is no register leaf, since the
gated trees below it make it early by their depth. On the routed change,
each new buffer that a frozen net feeds, and whose flip-flops then reach
outside the span of the frozen registers' arrivals, is fed instead from the
frozen net of the same tree that brings their mean nearest the frozen
median. The frozen trees' cells, places and sinks are otherwise kept.

The line order and slice pipeline models are left as they are. A third
Murphi model, ``formal/late_change.m``, runs one slice cycle by cycle with
its pending bits, update flags, entry freeing, cap and overflow counts, hold
and arm, together with the release procedure of the Tacora-VF interface,
section 11.2, and ``make model`` runs it with the other two. Its content,
checks and result are given in the Tacora-VF protocol models, section 3, and
its counterexamples in section 4. With the rules of this section it finds no
fault, and of the 17 changes that it tries, only leaving out step 3 of the
release procedure gives no counterexample. Its counterexamples are tests of
the ECO bench, which is a patch of the testbench and the reference models in
``eco/`` and adds the runs in the following table. After every ``clk`` reset
the bench's software follows the release procedure, and its model of the
LLC sends one opcode 7 for each RELEASE_DIRTY. The sign-off command allows
twelve runs, so the new runs share entries with the frozen ones, for example
``+test=stalls,entry_freeing,sender_order``.

.. list-table:: ECO bench runs
   :header-rows: 1
   :widths: 24 76

   * - Run
     - What it checks
   * - same-line spacing
     - RELEASE_DIRTY, opcode 7 and LOOKUP_VICTIM of one line at spacings
       of 0 to 4 cycles across channels, spacing 0 on channels 0 and 1 and
       on channels 2 and 3 in both orders, against the model in acceptance
       order
   * - kept entries
     - a dirty release followed at one and two cycles by updates and
       lookups of the same sector and set, and an update of that set 100
       cycles later with the release still pending, which must not stall
   * - entry freeing
     - releases that hit, miss and find a parity error, each followed by
       opcode 7 at spacings of 1 to 5 cycles, up to and past the release's
       WR cycle, with the free entries counted from the pins before and
       after as the lookups that the slice absorbs with both ``dec*_ready``
       at 0
   * - line aliasing
     - a pending line and victim lookups of lines that differ from it in
       one bit of line[39:31], line[30:14] or line[3:0]
   * - missed releases
     - RELEASE_DIRTY to an untracked line and to a way with a parity error
   * - cap
     - 18 kept and 40 overflow releases, then opcode 7 for each, with
       traffic to the same slice throughout, STATUS bit 2 read, then a new
       release that must be kept and a LOOKUP_VICTIM of another untracked
       line that must return REINSERT
   * - cap window
     - releases at 15 to 18 pending with up to three opcode 7s in flight,
       each either kept or counted as overflow at 16 and 17 as the
       Tacora-VF interface, section 11.1, allows, the model following the
       outcome that STATUS bit 2 shows, then victim lookups of the released
       line and of an untracked line
   * - sender order
     - opcode 7 of a line accepted on channel 3 one cycle ahead of its
       RELEASE_DIRTY on channel 0, the line still pending afterwards and the
       free entries counted from the pins, then a release that recovers both
   * - reset hold
     - a ``clk`` reset alone with releases outstanding, opcode 7s presented
       at ``req*_ready`` 0 across the drain of the writeback queue, the hold
       released by the procedure with STATUS bit 1 read before and after,
       a ``clk`` reset after a release and a ``ring_rst_n`` reset after an
       arm, and in each slice a ``clk`` reset 0.4 to 1.6 ns after an arm's
       packet has passed the node, after which a release without a new arm
       must not act
   * - release procedure
     - counters read in the wrong order while one slice's decisions are
       stalled, which the bench's procedure check must report, and a kept
       and an overflow release between the empty writeback queue and the
       release, after which STATUS bit 1 stays 1 and victims return DROP
   * - release window
     - victim lookups streamed across a release that acts, with the forced
       decisions ending at one point in acceptance order within the time
       of the Tacora-VF interface, section 11.2
   * - commands
     - a release and a parity injection written 4 ``ring_clk`` cycles apart
       in both orders and in one write, each acting once
   * - enable
     - ENABLE 0 with a pending line, an overflow count above 0 and the
       hold, and ENABLE toggled while a line is pending
   * - workload at the cap
     - the even mix of section 2 with pending entries held at the cap,
       at least 2.6 operations per cycle

14 RTL status
=============

The slice's RTL is frozen at commit 973422f, with ``INFLIGHT_DEPTH`` at 24
and 64 entries in each slice's input queue. The top's RTL changed once after
that, at commit d81722b, where the arbiter stopped bypassing its queue for
the south slices' decisions (section 4.4), because flat timing showed the
round robin behind their ``dec_valid`` pins. From here an RTL change needs a
reason from a report, a review row or a failing test, and its commit gives
that reason. The cell, area and floorplan figures in this document come from
the RTL and the runs that the Tacora-VF run index lists. The slice outline
(69.012 um x 176.040 um) is computed from the scan-inserted netlist as in
section 9.1 and is kept by the late change, whose start is the routed slice
that ``make`` builds from the frozen RTL and the current scripts.

The following table gives the points that are still open.

.. list-table:: Open points
   :header-rows: 1
   :widths: 24 60 16

   * - Point
     - State
     - Section
   * - late change
     - The dirty-release change of section 13 is taken as an ECO on the
       routed slice and passes every design check at both levels, but the
       goal of nets rerouted (22,665 against 6,000 on build E) is missed,
       since the route lays out every net again.
     - 13
   * - clock targets
     - In flat timing the frozen slices' skew (56.5 ps) and the changed
       slices' (59.2 ps on build E, the frozen gated registers' span
       widened in the rerouted slice) miss 55.5 ps. With the late change
       the top's slice branches are balanced on extracted parasitics by
       buffer flavor, and the changed slices lie within 2.6 ps of the top's
       mean; the frozen design's offset (up to -28.9 ps) still misses 15 ps.
     - 6.1
