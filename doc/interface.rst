..
   ===========================================================================
   interface.rst    Ports, registers and behaviour at the boundary
   ===========================================================================

##########################
Tacora-VF interface
##########################

Tacora-VF is the inclusive victim filter between the eight LLC slices and
the memory-cache controller of the SoC. It records which 64 B lines the LLC
holds and whether the memory cache holds a copy of each. For every lookup
it returns a hint that lets the controller skip a memory-cache fill of a line
the LLC already holds, and drop a clean victim whose copy is still in the
memory cache. Every decision is a hint. A line that the filter does not
track gets the default action, which is FILL for a fill and REINSERT for a
victim.

This document gives everything that can be seen at the ports and registers
of the top level ``vf_top``, and the interface of the hardened slice
``vf_slice`` as the top uses it. A testbench can be written from it alone.

1 Clocks and transfers
======================

The main clock ``clk`` runs at 900 MHz (1.111 ns). The ring clock
``ring_clk`` runs at 100 MHz and is asynchronous to ``clk``. All channel
signals are sampled on the rising edge of ``clk``. The ring signals are
sampled on the rising edge of ``ring_clk``.

A request or decision channel transfers one word on every rising edge at
which both ``valid`` and ``ready`` are 1. A sender never withdraws ``valid``
or changes the data before the transfer. A sender may raise ``valid``
without waiting for ``ready``, and ``ready`` may change whether or not
``valid`` is 1. ``req*_ready`` is driven from a register, gated only by the
reset. ``dec*_ready`` is registered inside the design before it reaches any
logic, so a bench may drive it at any time.

2 Top-level ports
=================

The following table lists the ports of ``vf_top``. Every input is driven by
BUFx4_ASAP7_75t_R in the system, and every output carries 5 fF on the
request channels, 20 fF on the decision channels and 10 fF elsewhere.

.. list-table:: ``vf_top`` ports
   :header-rows: 1
   :widths: 26 8 8 12 46

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - north
     - main clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - north
     - main reset, active low, asynchronous assertion
   * - ``req0_valid`` .. ``req3_valid``
     - in
     - 1
     - north
     - request valid, one channel per pair of LLC slices
   * - ``req0_data`` .. ``req3_data``
     - in
     - 56
     - north
     - request word (section 3)
   * - ``req0_ready`` .. ``req3_ready``
     - out
     - 1
     - north
     - request accepted when 1 with ``valid``
   * - ``dec0_valid``, ``dec1_valid``
     - out
     - 1
     - south
     - decision valid
   * - ``dec0_data``, ``dec1_data``
     - out
     - 48
     - south
     - decision word (section 4)
   * - ``dec0_ready``, ``dec1_ready``
     - in
     - 1
     - south
     - decision taken when 1 with ``valid``
   * - ``ring_clk``
     - in
     - 1
     - west
     - ring clock, 100 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - west
     - ring reset, active low, asynchronous assertion
   * - ``ring_in_data``
     - in
     - 8
     - west
     - ring byte into the design
   * - ``ring_in_valid``
     - in
     - 1
     - west
     - ring byte valid
   * - ``ring_out_data``
     - out
     - 8
     - west
     - ring byte out of the design
   * - ``ring_out_valid``
     - out
     - 1
     - west
     - ring byte valid
   * - ``test_mode``
     - in
     - 1
     - west
     - 0 in functional operation, 1 in scan
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 5
     - west
     - scan chain inputs, chains 0 to 3 on ``clk``, chain 4 on ``ring_clk``
   * - ``scan_out``
     - out
     - 5
     - west
     - scan chain outputs

``test_mode`` and ``scan_en`` must be 0 in functional operation. ``scan_in``
is then ignored. ``scan_out`` carries no functional meaning.

3 Request word
==============

A request is one operation on one 64 B line. Physical addresses have 46 bits
(PA[45:0]), and the request carries the line address PA[45:6]. The
following table gives the request word.

.. list-table:: Request word ``req*_data[55:0]``
   :header-rows: 1
   :widths: 18 16 66

   * - Bits
     - Field
     - Content
   * - [55:53]
     - opcode
     - operation code (section 5)
   * - [52:50]
     - llc
     - LLC slice number, returned in the decision
   * - [49:40]
     - txn
     - transaction tag, returned in the decision
   * - [39:0]
     - line
     - line address PA[45:6]

The line address splits into the fields below. Bit numbers are those of
``req*_data``.

.. list-table:: Line address fields
   :header-rows: 1
   :widths: 18 18 64

   * - Bits
     - Address
     - Use
   * - [3:0]
     - PA[9:6]
     - line in sector, selects one of 16 present and copy bits
   * - [5:4]
     - PA[11:10]
     - slice select, slice k serves k
   * - [13:6]
     - PA[19:12]
     - set index, 256 sets in each slice
   * - [39:14]
     - PA[45:20]
     - sector tag, 26 bits

Each slice is a 4-way set-associative directory of 256 sets. Each way holds
one sector of 16 lines (1 KB) under one tag.

4 Decision word
===============

Every lookup returns exactly one decision. Updates and reserved opcodes
return none. The following table gives the decision word.

.. list-table:: Decision word ``dec*_data[47:0]``
   :header-rows: 1
   :widths: 18 16 66

   * - Bits
     - Field
     - Content
   * - [47:46]
     - action
     - 0 FILL, 1 SKIP, 2 REINSERT, 3 DROP
   * - [45]
     - tracked
     - 1 when the line's sector was found in the directory
   * - [44]
     - parity
     - 1 when any way of the set read by this lookup failed its parity check
   * - [43:41]
     - llc
     - the request's LLC slice number
   * - [40:31]
     - txn
     - the request's transaction tag
   * - [30:0]
     - line
     - the request's line address bits [30:0], which are PA[36:6]

5 Operations
============

The opcode selects one of eight operations. A lookup reads the set and
returns a decision, and it never changes the directory or the replacement
state. An update reads the set, changes at most one way, writes it back and
returns no decision. The following table gives the effect of each opcode
on the line (present bit p, copy bit c of the line in its sector).

.. list-table:: Operations
   :header-rows: 1
   :widths: 6 22 10 36 26

   * - Code
     - Name
     - Class
     - Effect on the line
     - Decision
   * - 0
     - LOOKUP_FILL
     - lookup
     - none
     - SKIP if tracked and p = 1, else FILL
   * - 1
     - LOOKUP_VICTIM
     - lookup
     - none
     - DROP if tracked and c = 1, else REINSERT
   * - 2
     - ALLOC_SKIPPED
     - update
     - p = 1, c = 0, sector allocated if absent
     - none
   * - 3
     - ALLOC_FILLED
     - update
     - p = 1, c = 1, sector allocated if absent
     - none
   * - 4
     - RELEASE_DROPPED
     - update
     - p = 0
     - none
   * - 5
     - RELEASE_REINSERTED
     - update
     - p = 0, c = 1
     - none
   * - 6
     - RELEASE_DIRTY
     - update
     - p = 0, c = 1
     - none
   * - 7
     - reserved
     - none
     - accepted and counted, no effect on the directory
     - none

5.1 Directory word
------------------

Each way of each set holds one 64-bit word, laid out as follows. Parity is
even, so each parity bit is the exclusive OR of the bits that it covers.

.. list-table:: Directory word
   :header-rows: 1
   :widths: 18 18 64

   * - Bits
     - Field
     - Content
   * - [25:0]
     - tag
     - sector tag PA[45:20]
   * - [26]
     - valid
     - the way holds a sector
   * - [42:27]
     - present
     - bit i set when line i of the sector is held by the LLC
   * - [58:43]
     - copy
     - bit i set when line i of the sector has a copy in the memory cache
   * - [59]
     - tag parity
     - parity of bits [26:0]
   * - [60]
     - present parity
     - parity of bits [42:27]
   * - [61]
     - copy parity
     - parity of bits [58:43]
   * - [63:62]
     - zero
     - written 0, not checked

A way fails parity when any of its three parity bits disagrees with the
bits it covers, whether or not the way is valid. A way hits when it is
valid, passes parity and holds the request's tag. At most one way of a set
can hit. A line is tracked when its sector hits.

5.2 Lookups
-----------

A lookup returns the decision of the table in section 5 from the hit way's
present and copy bits of the line. Its ``tracked`` flag is 1 when a way
hits. Its ``parity`` flag is 1 when at least one of the four ways failed
parity. A way that fails parity counts as a miss.

When the ENABLE bit of the slice's CONTROL register is 0, every lookup of
that slice returns the default action (FILL or REINSERT) with ``tracked`` and
``parity`` both 0. The directory is still read, and the counters still
count, so a lookup that finds a way failing parity increments PARITY_ERRORS
although its decision's ``parity`` flag is 0. After the late change, a
LOOKUP_VICTIM that section 11.1 forces to DROP returns DROP whatever ENABLE
is.

5.3 Updates
-----------

An update that hits writes the hit way back with the line's present and copy
bits changed as the operation table gives, all other fields kept and the
parity bits recomputed.

An allocation (ALLOC_SKIPPED or ALLOC_FILLED) that misses takes a new way.
The new way is the lowest-numbered way that is invalid or fails parity, or
the pseudo-LRU way of the set when all four are valid and pass parity. The
new word holds the request's tag, valid 1, only the request's line present,
and its copy bit as the operation table gives. All lines of the sector that
the new word replaces become untracked.

A release (RELEASE_DROPPED, RELEASE_REINSERTED or RELEASE_DIRTY) that hits
writes its way and makes it the most recently used, like any update that
writes. A release that misses changes nothing, writes nothing and leaves the
replacement state alone. A
sector stays valid when its last present bit is cleared.

5.4 Replacement state
---------------------

Each set has a 3-bit tree pseudo-LRU state b[2:0], which is 0 after a
``clk`` reset. The pseudo-LRU way is way ``b[2] ? 3 : 2`` when b[0] is 1 and
way ``b[1] ? 1 : 0`` when b[0] is 0. Every update that writes a way w makes
w the most recently used, as follows:

* w = 0: b[0] = 1, b[1] = 1
* w = 1: b[0] = 1, b[1] = 0
* w = 2: b[0] = 0, b[2] = 1
* w = 3: b[0] = 0, b[2] = 0

Bits not named keep their value. Lookups and updates that write nothing
leave the state alone.

5.5 Parity injection
--------------------

A write of 1 to bit 0 of a slice's COMMAND register inverts the tag parity
bit (bit 59) of the next directory word that the slice writes, and of that
word only. Initialization writes are not counted as the next write. The
way then fails parity on every later read until an allocation replaces it.

5.6 Reserved opcode
-------------------

Opcode 7 is accepted like any other request, keeps its place in the order of
its line, reaches its slice and increments that slice's RESERVED_OPS counter.
It reads nothing, writes nothing, returns no decision and holds no in-flight
entry. After the late change it also clears a pending line or decrements the
overflow count (section 11.1).

6 Ordering
==========

Operations on one line are executed in the order in which they were accepted
at the north edge. Requests accepted in one cycle on different channels count
as accepted in channel order, lowest first. Since each set lives in one slice
and each slice executes its operations in that order, the same holds for all
operations on one set: every operation sees the directory and replacement
state that all earlier-accepted operations of its set have left, and none
that later ones leave. The outcome of any sequence is therefore fixed by the
acceptance order alone, as the reference model gives it.

The order of decisions is free. Two decisions may leave in any order, on
either decision channel, whether or not they come from one slice or one
line. The controller matches them by their LLC slice number and transaction
tag. A decision waits only for its own channel, so while one ``dec*_ready``
is held at 0 the other channel keeps taking decisions.

The following table gives the cases where two requests meet on one
resource.

.. list-table:: Requests that meet
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - two requests for one line, any channels
     - executed in acceptance order, later sees the earlier's effect
   * - two requests for one set, different lines
     - executed in acceptance order, including replacement
   * - two requests in one cycle, one line
     - lower channel number first
   * - two requests for one slice, no common set
     - order of execution not visible, only their decisions
   * - two decisions ready in one cycle
     - order and channel free
   * - allocation into a full set
     - pseudo-LRU way, replaced lines become untracked

The cases that the late change adds are given in section 11.3.

7 Throughput and latency
========================

A slice accepts a lookup in every cycle, or an update in every second cycle,
because a single-ported SRAM gives the update its read and its write in two
different cycles. The even mix is half lookups and half updates that change
the directory, each at an independent, uniformly random line address, with
every ``req*_valid`` held at 1 and both ``dec*_ready`` held at 1. Its updates
are allocations (ALLOC_SKIPPED and ALLOC_FILLED in equal parts), because an
allocation at a random address always changes the directory while a release
at a random address almost always misses. On the even mix the four slices
sustain at least 2.6 operations per cycle, against a peak of 2.67. At most two decisions leave per cycle.

Each channel holds up to three requests for one slice, one in its port
register and two in its virtual output queue for that slice. While a slice
takes no request, a channel that presents requests for it back to back
accepts exactly three of them, in consecutive cycles, and then holds its
``req*_ready`` at 0 until the slice takes one.

Without contention, a decision is valid on the south pins 8 cycles after the
cycle in which its request was accepted at the north pins for a line of
slice 0 or 1, and 9 cycles after it for a line of slice 2 or 3, and never
more than 11. A stream of lookups to one slice, with both ``dec*_ready`` at 1,
returns one decision per cycle in steady state.

8 Resets
========

Both resets are active low. Each asserts asynchronously and is released
through a two-stage synchronizer in each level.

8.1 Main reset ``rst_n``
------------------------

While ``rst_n`` is 0, every ``req*_ready`` and every ``dec*_valid`` is 0.
``req*_ready`` falls asynchronously with ``rst_n``, so no request is accepted
at the edge where the reset begins. A request that was accepted before the
reset and has not produced its decision or update is lost. This is allowed,
since every decision is a hint.

A ``clk`` reset alone empties every queue, in-flight table and station, clears
the pseudo-LRU state and every ``clk``-domain counter, and marks every way of
every set invalid (initialization). Initialization takes 256 cycles after the
reset synchronizer releases, and every ``req*_ready`` stays 0 until all four
slices have finished it and returned their 64 request credits, 329 ``clk``
cycles after ``rst_n`` rises (one more when the release meets a synchronizer
edge). The first request may then be accepted at the first edge at which
``req*_ready`` is 1. The ring keeps working throughout. The ``clk``-domain
copy of every slice setting returns to its default and is then reloaded from
the ring-domain copy, so the setting that software last wrote is back in force
within 8 ``ring_clk`` cycles of the reset's release. A pending parity
injection is cancelled. After the late change the reset also sets the hold of
section 11.2.

8.2 Ring reset ``ring_rst_n``
-----------------------------

While ``ring_rst_n`` is 0, ``ring_out_valid`` is 0. A ``ring_clk`` reset alone
returns every ring node to idle and every slice register to its default
(ENABLE 1), and the default is then copied into the ``clk`` domain within 8
``ring_clk`` cycles after ``ring_rst_n`` rises. A pending parity injection is
cancelled. Requests and decisions continue without a break, and counters in
the ``clk`` domain keep their values.

After ``ring_rst_n`` is released, the ring input ignores every byte until
both of the following hold: the third rising edge of ``ring_clk`` after the
release has passed, and ``ring_in_valid`` has since been sampled 0 at least
once. A packet that was under way at the release, or that begins before
these conditions hold, is therefore ignored whole. The first packet that
counts is the first one whose first byte follows a sampled 0 of
``ring_in_valid`` after the third edge. A 0 sampled at the third edge itself
does not count.

9 Register ring
===============

The ring is a chain of nodes, each one ``ring_clk`` register stage, in the
order: west input pin, top node (node 0), slice 0 (node 1), slice 1 (node
2), slice 2 (node 3), slice 3 (node 4), the top node's output stage, west
output pin. A byte therefore leaves ``ring_out_*`` 6 ``ring_clk`` cycles after
it entered ``ring_in_*``. A node forwards every byte, changing only the bytes
of a packet addressed to it.

9.1 Packets
-----------

A packet is three valid bytes in consecutive cycles, preceded by at least
one cycle with ``ring_in_valid`` 0. A node starts decoding only at a valid
byte that follows a cycle without one. A run of fewer than three valid
bytes has no effect. Its acknowledge bit may still be set, because a node
marks byte 0 before it can see the length of the run. Bytes after the third of a run pass unchanged and are
ignored.

.. list-table:: Packet bytes
   :header-rows: 1
   :widths: 12 18 70

   * - Byte
     - Bits
     - Content
   * - 0
     - [7]
     - acknowledge, sent as 0 and set to 1 by the addressed node
   * - 0
     - [6]
     - 1 for a write, 0 for a read
   * - 0
     - [5:3]
     - sent as 0, passed unchanged
   * - 0
     - [2:0]
     - node number, 0 for the top and 1 to 4 for slices 0 to 3
   * - 1
     - [7:0]
     - register address
   * - 2
     - [7:0]
     - write data, or for a read any value, replaced by the register value

A write stores byte 2 in the register and forwards byte 2 unchanged. A read
replaces byte 2 with the register's value. A packet to a node number that no
node has returns with its acknowledge bit 0 and its bytes unchanged. Writes
to read-only or unused addresses are acknowledged and have no effect, and
reads of unused addresses return 0.

9.2 Slice registers
-------------------

Every slice (nodes 1 to 4) has the registers below. The settings live in
the ring domain, and a copy of each is kept in the ``clk`` domain. A
setting takes effect in the ``clk`` domain within 8 ``ring_clk`` cycles
after the packet's last byte passes the node.

.. list-table:: Slice registers
   :header-rows: 1
   :widths: 10 20 10 10 50

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - read
     - node
     - [2:0] node number from the ``node_id`` strap, [7:3] 0
   * - 0x01
     - CONTROL
     - read, write
     - 0x01
     - [0] ENABLE, 1 to use the directory for lookups, [7:1] read 0
   * - 0x02
     - COMMAND
     - write
     - none
     - [0] 1 arms one parity injection (section 5.5), after the late
       change [1] 1 arms the release and [2] 1 releases (section 11.2),
       reads 0
   * - 0x03
     - STATUS
     - read
     - 0x00, 0x02 after the late change
     - [0] initialization finished in the ``clk`` domain, after the late
       change [1] hold set and [2] overflow count above 0 (section 11),
       other bits 0
   * - 0x04, 0x05
     - LOOKUPS
     - read
     - 0
     - lookups executed, low and high byte
   * - 0x06, 0x07
     - UPDATES
     - read
     - 0
     - updates executed, low and high byte
   * - 0x08, 0x09
     - PARITY_ERRORS
     - read
     - 0
     - lookups and updates that found at least one way failing parity
   * - 0x0A, 0x0B
     - RESERVED_OPS
     - read
     - 0
     - reserved opcodes received

STATUS shows the ``clk``-domain state through two-stage synchronizers, no
more than 4 ``ring_clk`` cycles old when the read byte passes the node.

COMMAND is a one-shot event. It acts once, only when a ring write to it is
decoded, and it is never repeated by the copy of settings that follows a reset
of either domain. Each bit acts on its own, so one write can carry several
commands, and a later COMMAND write never cancels a command of an earlier one.
A COMMAND write that passes the node while ``rst_n`` is 0 is cancelled, and
one that passes it 3 ``ring_clk`` cycles or more after ``rst_n`` rises acts.
When one write sets bits 1 and 2, the release is decided on the earlier arm
and the write then arms the slice again. A write of 1 to bit 0 arms the
injection within 8 ``ring_clk`` cycles after the packet's last byte passes the
node. The injection stays armed until the slice writes a directory word, and
arming it again before then adds no second injection.

Two packets to one node are at least 4 ``ring_clk`` cycles apart (section
9.1). Two COMMAND writes to one slice arm the injection twice at any spacing,
down to these 4 cycles between the last bytes of their packets. When the
slice writes at least one directory word in every ``ring_clk`` cycle from the
first packet's last byte until 8 ``ring_clk`` cycles after the second's, two
words are written with an inverted tag parity bit. When it writes none in
that time, only the next word that it writes is inverted. With directory
writes in part of that time, the count is 1 or 2. For three or more COMMAND
writes that follow each other at less than 8 ``ring_clk`` cycles, the number
of injections is free.

9.3 Top registers
-----------------

The top node (node 0) has the registers below.

.. list-table:: Top registers
   :header-rows: 1
   :widths: 10 22 10 10 48

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - read
     - 0x00
     - node number 0
   * - 0x04, 0x05
     - ACCEPTED
     - read
     - 0
     - requests accepted on all four channels
   * - 0x06, 0x07
     - DECISIONS
     - read
     - 0
     - decisions sent on both channels
   * - 0x08, 0x09
     - BLOCKED_CYCLES
     - read
     - 0
     - cycles in which some request waited for a full virtual output queue
   * - 0x0A, 0x0B
     - STALL_CYCLES
     - read
     - 0
     - cycles in which some decision channel had ``valid`` 1 and ``ready`` 0

9.4 Counters
------------

Every counter is 16 bits wide, counts in the ``clk`` domain, wraps at
65,536, and is cleared by a ``clk`` reset only. The ring domain keeps a
snapshot of every counter, refreshed continuously by a handshake. A read
returns a value no older than 16 ``ring_clk`` cycles before the read byte
passes the node. A read that passes a slice's node within 10 ``ring_clk``
cycles after ``ring_rst_n`` rises may return the value from when the reset
began. A read of a low byte also stores the high byte of the same
snapshot, and a following read of the high byte returns that stored value,
so a read of the low byte then the high byte gives one consistent 16-bit
value. A high byte read without a preceding low-byte read returns the stored
value of the last low-byte read of that counter, or 0 when there was none
since the last ``ring_clk`` reset.

10 Slice interface
==================

The top instantiates ``vf_slice`` four times. Every signal between the levels
is registered on both sides. The following table lists the slice ports.

.. list-table:: ``vf_slice`` ports
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - main clock, and the top's synchronized main reset
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     - ring clock, and the top's synchronized ring reset
   * - ``node_id``
     - in
     - 3
     - strap, tied to 1 to 4 by the top
   * - ``req_valid``, ``req_data``
     - in
     - 1, 56
     - request from the router or request station, request word layout
   * - ``req_credit``
     - out
     - 1
     - one pulse for each input-queue entry freed
   * - ``dec_valid``, ``dec_data``
     - out
     - 1, 48
     - decision to the arbiter or decision station, decision word layout
   * - ``dec_credit``
     - in
     - 1
     - one pulse for each arbiter queue entry freed
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - ring bytes from the previous node
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - ring bytes to the next node
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5
     - chains 0 to 3 on ``clk``, chain 4 on ``ring_clk``

The request channel has no ready. The sender keeps a count of free entries
in the slice's 64-entry input queue, which is 0 after a ``clk`` reset. Once
initialization is finished, the slice sends 64 ``req_credit`` pulses, one per
cycle, and
then one pulse for each request that leaves the input queue or its bypass. A request may be
sent only while the count is above 0.

The decision channel has no ready either. The slice counts free entries in
its 6-entry queue in the top's arbiter, starting at 6 after a ``clk`` reset,
and sends a decision only while the count is above 0. The top sends one
``dec_credit`` pulse for each of the slice's decisions that leaves the
arbiter, including one that passed the empty queue without being stored.

11 Late change
==============

The late change lets a dirty writeback still queued at the controller block
the reinsertion of its line. It is specified here for an ECO and is not part
of the frozen design. Sections 1 to 10 hold for it except where this section
says otherwise.

11.1 Pending lines
------------------

A RELEASE_DIRTY makes its line pending in its slice, whether it hits, misses
or finds a parity error, and it changes the directory as section 5 gives.
Opcode 7 clears one RELEASE_DIRTY of its line that is still pending. When
its line has none, it decrements the slice's overflow count if that is above
0 and below 255. It still reads and writes nothing, holds no in-flight
entry, returns no decision and increments RESERVED_OPS. A line stays pending
while at least one of its releases is pending.

The LLC sends exactly one opcode 7 of the same line for every RELEASE_DIRTY
that it transfers, once the writeback has left the controller's queue, and
never before that RELEASE_DIRTY has been transferred. This holds also when a
``clk`` reset of the filter comes between them. An opcode 7 is owed from the
transfer of its RELEASE_DIRTY until its own transfer, so one that the LLC
presents while ``req*_ready`` is 0 is still owed. The LLC counts its opcode
7 transfers since the last ``clk`` reset, modulo 65,536, for the release
procedure of section 11.2.

A slice keeps at most 18 releases pending. For each RELEASE_DIRTY, let n be
the number of the slice's earlier pending releases that no earlier opcode 7
or release has cleared. The release is pending when n is 15 or less and is
an overflow release when n is 18 or more. When n is 16 or 17 either is
allowed. An overflow release does not make its line pending and increments
the overflow count instead. The count is 8 bits wide. At 255 it no longer
changes until a release (section 11.2) or a ``clk`` reset clears it.

A LOOKUP_VICTIM is forced to DROP when its line is pending, when the
overflow count of its slice is above 0 or when the hold of its slice is set,
each as the requests accepted before it have left them. The force acts after
the ENABLE rule of section 5.2 and replaces only the action. The following
table gives the decision of a LOOKUP_VICTIM.

.. list-table:: Victim lookup after the late change
   :header-rows: 1
   :widths: 30 10 20 20 20

   * - Case
     - ENABLE
     - action
     - ``tracked``
     - ``parity``
   * - forced
     - 1
     - DROP
     - as section 5.2
     - as section 5.2
   * - forced
     - 0
     - DROP
     - 0
     - 0
   * - not forced
     - 1
     - as section 5
     - as section 5.2
     - as section 5.2
   * - not forced
     - 0
     - REINSERT
     - 0
     - 0

Pending lines, the overflow count and the hold do not depend on ENABLE. The
throughput and latency of section 7 hold with 18 releases pending in every
slice.

11.2 Hold and release
---------------------

Every ``clk`` reset clears the pending lines and the overflow count of every
slice and sets its hold. While a slice's hold is set, every LOOKUP_VICTIM of
the slice is forced to DROP. A release clears the hold, the overflow count
and every pending line of its slice. It also recovers a slice whose overflow
count has stopped at 255, or whose line was left pending by an opcode 7 that
came ahead of its RELEASE_DIRTY (section 11.3). Software writes every
release, whether or not the hold is set, by the following procedure.

1. Write 1 to bit 1 of the slice's COMMAND register, which arms the slice.
2. From 8 ``ring_clk`` cycles after that packet's last byte has passed the
   node, wait until the controller's writeback queue is empty and the LLC
   owes no opcode 7, whether still inside the LLC or presented while
   ``req*_ready`` is 0.
3. Then read the RESERVED_OPS counters of the four slices, and after them
   the LLC's count of opcode 7 transfers. Go on only when that count equals
   the sum of the four counters modulo 65,536, and otherwise repeat this
   step.
4. Write 1 to bit 2 of the slice's COMMAND register, which releases it.
5. From 12 ``ring_clk`` cycles after that packet's last byte has passed the
   node, read STATUS. When bit 1 or bit 2 is still 1, software starts
   again at step 1.

Step 2 needs a pause in dirty writebacks, and until a release acts every
LOOKUP_VICTIM of the slice returns DROP.

RESERVED_OPS is read before the transfer count, so that a match shows that
every opcode 7 transferred before the read has passed IS. Step 2 alone
already keeps an opcode 7 that is still on its way harmless. The router
serves each slice in arrival order, so such an opcode 7 reaches IS ahead of
any RELEASE_DIRTY of its slice sent later, and a RELEASE_DIRTY that reaches
IS before the release disarms the slice. Step 3 is kept as a second guard,
and its reads leave at least one ring packet between the arm and the
release.

The arm takes effect within 8 ``ring_clk`` cycles after its packet's last
byte passes the node. The slice then stays armed until a release, a
RELEASE_DIRTY of the slice or a reset of either domain. Every RELEASE_DIRTY
of the slice accepted after the arm has taken effect disarms it, and one
accepted earlier may disarm it or not. The release takes effect within 8
``ring_clk`` cycles after its packet's last byte passes the node. It acts
only when the slice is armed at that time, and it disarms the slice whether
or not it acts. A release that does not act changes nothing else. A release
written less than 8 ``ring_clk`` cycles after the arm may find the slice not
yet armed.

A release that acts does so at one point in the slice's acceptance order.
A LOOKUP_VICTIM of the slice accepted more than 8 ``ring_clk`` cycles after
the release's packet has passed the node is not forced by what the release
cleared, and one whose decision left the south pins before that packet
reached the node was forced as before. Between the two either is allowed,
but once one LOOKUP_VICTIM of the slice is not forced by what the release
cleared, no later-accepted one is.

The arm and the release are one-shot commands like bit 0 (section 9.2).
Neither is repeated by the copy of settings after a reset, and a reset of
either domain cancels one that has not yet taken effect and disarms the
slice. A ``ring_rst_n`` reset alone neither sets nor ends the hold and
leaves pending lines and the overflow count alone. STATUS bits 1 and 2 show
the hold and an overflow count above 0 (section 9.2).

11.3 Requests that meet
-----------------------

The ordering rules of section 6 apply to pending lines, the overflow count
and the hold as to the directory. The following table gives the cases that
the late change adds, for requests of one slice on any channels and at any
spacing.

.. list-table:: Requests that meet after the late change
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - RELEASE_DIRTY of line X, then LOOKUP_VICTIM of X
     - DROP
   * - LOOKUP_VICTIM of X, then RELEASE_DIRTY of X
     - the lookup is not forced by the release
   * - RELEASE_DIRTY of X, opcode 7 of X, then LOOKUP_VICTIM of X
     - the lookup is not forced by the release
   * - RELEASE_DIRTY of X, LOOKUP_VICTIM of X, then opcode 7 of X
     - DROP
   * - two RELEASE_DIRTY of X, one opcode 7 of X, then LOOKUP_VICTIM of X
     - DROP
   * - opcode 7 of X with no pending release of X
     - overflow count decremented when it is from 1 to 254, otherwise no
       effect beyond RESERVED_OPS
   * - opcode 7 of X, then RELEASE_DIRTY of X, against the LLC's rule of
       section 11.1
     - the opcode 7 acts as one with no pending release of X, and X stays
       pending until another opcode 7 of X, a release or a ``clk`` reset
   * - RELEASE_DIRTY of X, then another update or lookup of its set
     - the later request sees the release's write, as section 6 gives
   * - RELEASE_DIRTY with 16 or 17 earlier releases still pending
     - pending or overflow release, either allowed (section 11.1)
   * - opcode 7 owed for a writeback queued before a ``clk`` reset
     - acts like any opcode 7 on the releases pending at its acceptance,
       and the procedure of section 11.2 keeps it ahead of any release that
       acts
