..
   ===========================================================================
   index.rst    Runs of synthesis and the physical flow
   ===========================================================================

######################
Tacora-VF run index
######################

1 Runs
======

Both levels have been taken from synthesis to GDS and sign-off with the RTL
that is now frozen. The slice was first synthesized as a trial with the
8-entry input queue, at two in-flight table depths, and again once the queue
had grown to 64 entries. Synthesis ran at the slow
corner with the project's synthesis script. A trial synthesis left no record
of its own, so its figures are those of the commit that set the design from
it. The following table gives every run so far and names its record.

.. list-table:: Runs
   :header-rows: 1
   :widths: 22 11 11 8 16 9 6 17

   * - Run and record
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC count
     - Area
   * - slice, ``INFLIGHT_DEPTH`` 16, 8-entry queue (commit 0f3fdb6)
     - synthesis
     - not recorded
     - not recorded
     - not recorded
     - none routed
     - not run
     - not recorded, 11,729 cells
   * - slice, ``INFLIGHT_DEPTH`` 24, 8-entry queue (commit 0f3fdb6)
     - synthesis
     - not recorded
     - not recorded
     - not recorded
     - none routed
     - not run
     - not recorded, 14,033 cells
   * - slice, ``INFLIGHT_DEPTH`` 24, 64-entry queue (commit 176d334)
     - synthesis
     - not recorded
     - not recorded
     - not recorded
     - none routed
     - not run
     - 3,267 um2 of cells, 20,752 cells
   * - slice placement (``runs/vf_slice_placement.rst``)
     - detailed placement
     - +96.0 ps slow, estimate
     - 0.0 ps
     - +19.3 ps slow, -5.4 ps fast, estimate
     - 0
     - not run
     - die 69.012 um x 176.040 um
   * - top placement (``runs/vf_top_placement.rst``)
     - detailed placement
     - +5.4 ps slow, estimate
     - 0.0 ps
     - +1.7 ps slow, -4.9 ps fast, estimate
     - 8,317
     - not run
     - die 166.050 um x 364.008 um
   * - top placement, pins over the spine (``runs/vf_top_placement.rst``)
     - detailed placement
     - +17.0 ps slow, estimate
     - 0.0 ps
     - +33.2 ps slow, +9.8 ps fast, estimate
     - 0
     - not run
     - die 166.050 um x 364.008 um
   * - slice clock tree and routing, run 1 (``runs/vf_slice_route.rst``)
     - detailed route, pass 3 of an unfinished run
     - +0.3 ps slow at global route
     - 0.0 ps
     - +9.8 ps fast at global route
     - 0
     - 9,986, 1,811 and 1,078 router markers after passes 0 to 2
     - 4,310 um2 of cells, 27,811 instances
   * - slice clock tree and routing, run 2 (``runs/vf_slice_route.rst``)
     - global route
     - +53.3 ps slow
     - 0.0 ps
     - +6.6 ps fast
     - 0
     - not run
     - 28,037 instances
   * - both levels, 15 M6 bands (``runs/placement_bands.rst``)
     - detailed placement, top global route
     - slice +95.7 ps, top +34.0 ps slow, estimate
     - 0.0 ps
     - slice -2.1 ps, top +4.3 ps fast, estimate
     - 0 and 0
     - not run
     - dies unchanged
   * - slice run 3, macros on the M4 tracks (``runs/vf_slice_route.rst``)
     - detailed route, pass 6 of 8, stopped
     - +25.3 ps slow at global route
     - 0.0 ps
     - +7.6 ps fast at global route
     - 0
     - 8,519 router markers after pass 0, 5 after passes 4 and 5
     - 27,908 instances
   * - slice run 4, delay cells free in every repair
     - detailed route, pass 4, stopped
     - +4.9 ps slow at global route
     - 0.0 ps
     - +10.1 ps fast at global route
     - 0
     - 8,844, 1,061, 645 and 13 after passes 0 to 3
     - HB3xp67 on all 143 port buffers, so the run was dropped
   * - slice run 6 (``runs/vf_slice_route.rst``, ``runs/signoff.rst``)
     - GDS, views and sign-off
     - +38.8 ps slow, sign-off
     - 0.0 ps
     - +7.9 ps, sign-off
     - 0
     - 0 router markers after pass 6, 0 DRC markers judged
     - 4,320 um2 of cells, 26,808 instances, SIGNOFF PASS
   * - top run 1 (``runs/signoff.rst``)
     - GDS, views and sign-off
     - +12.7 ps slow, flow extraction
     - 0.0 ps
     - +2.1 ps fast, flow extraction
     - 0
     - 0 router markers after pass 6
     - 3,314 um2 of cells, 23,047 instances
   * - top run 3, stitch and grid fixed (``runs/signoff.rst``)
     - GDS, views and sign-off
     - +35.9 ps slow, sign-off
     - 0.0 ps
     - -0.085 ps fast at one input, sign-off
     - 0
     - 0 router markers after pass 5, 0 DRC markers judged
     - 3,220 um2 of cells, 23,138 instances
   * - slice run 7, clean checkout (``runs/vf_slice_route.rst``, ``runs/signoff.rst``)
     - GDS, views and sign-off
     - +48.6 ps slow, sign-off
     - 0.0 ps
     - +7.2 ps, sign-off
     - 0
     - 0 router markers after pass 6
     - 4,371 um2 of cells, 26,750 instances, SIGNOFF PASS
   * - top run 4, leaves cut, boundary margin (``runs/vf_top_repair.rst``)
     - flow extraction
     - +38.9 ps slow, flow extraction
     - 0.0 ps
     - -3.0 ps fast on 15 scan connections, flow extraction
     - 0
     - 0 router markers after pass 5
     - 3,466 um2 of cells, 24,253 instances
   * - top run 5, hold margin 20 ps (``runs/vf_top_repair.rst``)
     - clock tree, stopped
     - not reached
     - not reached
     - hold repair stopped at 4,068 buffers
     - not reached
     - not run
     - dropped
   * - top run 6, clean checkout, ECO and swap (``runs/vf_top_repair.rst``, ``runs/signoff.rst``)
     - GDS, views and sign-off
     - +53.0 ps slow, sign-off
     - 0.0 ps
     - +5.2 ps fast, sign-off
     - 0
     - 0 router markers after pass 4 of the ECO's route, 0 DRC markers judged
     - 3,355 um2 of cells, 24,159 instances, SIGNOFF PASS with ``--record``
   * - top trial on trial slice views (``runs/vf_top_clock_trial.rst``)
     - detailed route
     - +5.4 ps slow at global route
     - 0.0 ps
     - +10.0 ps fast at global route
     - 0
     - 6,027 after pass 0, 0 after pass 3
     - 23,456 instances

   * - slice build A, commit 5fba67f (``runs/signoff.rst``, section 1)
     - GDS, views and sign-off
     - +62.3 ps slow, sign-off
     - 0.0 ps
     - +9.0 ps fast, sign-off
     - 0
     - 0 router markers after the ECO stage's pass 7, 0 DRC markers judged
     - 4,379 um2 of cells, SIGNOFF PASS with ``--record``
   * - top build A, commit 5fba67f (``runs/signoff.rst``, section 1)
     - sign-off, fails clock pin slew (63.6 ps at one pin, TT)
     - +45.7 ps sign-off
     - 0.0 ps
     - +9.3 ps sign-off
     - 0
     - 0
     - 3,476.3 um2, ``clk`` skew 42.6 ps
   * - slice build B, commit 5fba67f (``runs/repeatability.rst``, section 3)
     - ECO stage killed (out of memory), run again to its end; swap and later running
     - not reached
     - not reached
     - -2.9 ps fast before the ECO stage, as build A
     - 0
     - 8,561 after the ECO stage's pass 0, as build A
     - same as A up to the route, but 8 bytes of the global route database
   * - slice ECO of the late change on build A (``runs/vf_slice_eco.rst``)
     - ECO placement
     - -41.8 ps slow, placement parasitics
     - -41.8 ps
     - +10.0 ps fast, placement parasitics
     - not routed
     - not run
     - 2,896 cells added, 175 removed, 0 frozen cells moved
   * - slice ECO route on build A (``runs/vf_slice_eco.rst``, section 6)
     - ECO route, stopped twice in pass 2 on DRT-1231
     - not reached
     - not reached
     - not reached
     - 0
     - 4,246 after pass 1
     - 4,695 nets routed again
   * - top build A again from its tree stage, stretches halved (``runs/signoff.rst``, section 1)
     - sign-off, PASS, recorded
     - +29.6 ps sign-off
     - 0.0 ps
     - +7.5 ps sign-off
     - 0
     - 0
     - 3,491.6 um2, ``clk`` skew 34.3 ps
   * - top and slice build B, commit d6cf9bb, sign-off at f24e907 (``runs/repeatability.rst``, section 4; ``runs/signoff.rst``, section 1)
     - sign-off of both levels, PASS, record compared
     - +29.6 ps top, +62.3 ps slice, sign-off
     - 0.0 ps
     - +7.5 ps top, +9.0 ps slice, sign-off
     - 0
     - 0
     - every stage the same as build A, but 8 bytes of the slice's global route database
   * - slice ECO placement in two rounds on build A, commit dd5dcd9 (``runs/vf_slice_eco.rst``, section 7)
     - ECO placement
     - +1.4 ps slow, placement parasitics
     - 0.0 ps
     - +10.0 ps fast, placement parasitics
     - 6,507 for the changed nets among the frozen wires
     - not run
     - 3,332 cells added, 0 frozen cells moved, bins up to 95% full
   * - slice ECO route of the changed nets on that placement (``runs/vf_slice_eco.rst``, section 8)
     - ECO route, crashed at the end of pass 3
     - not reached
     - not reached
     - not reached
     - as above
     - 1,118 after pass 3
     - 4,717 nets routed again
   * - slice ECO route of every net from the old guides, commit 91fde84 (``runs/vf_slice_eco.rst``, section 9)
     - ECO route, stopped in pass 2
     - not reached
     - not reached
     - not reached
     - as above
     - 4,612 after pass 1
     - every net routed again
   * - slice ECO on the spread placement, commits b14acd8 and d2a63c0, to GDS and sign-off (``runs/vf_slice_eco.rst``, sections 11 to 13)
     - placement, global route, route of every net, repair, fill, sign-off FAIL
     - sign-off -1.5 ps
     - -1.5 ps (one endpoint)
     - sign-off -12.6 ps (shift, FF)
     - 0 (global route of every net)
     - 0 after pass 7, then 0 after the repair
     - 3,798 cells added, 0 moved, 21,340 nets rerouted; clock slew 309.7 ps at TT (200 pins), 3 data pins to 331.3 ps
   * - slice ECO repair with the clock hookup, commits aa6bf91 and 938b3ad (``runs/vf_slice_eco.rst``, section 14)
     - repair stage, detailed route stopped when the machine was replaced
     - +5.2 ps slow, extracted and estimated, before its route
     - 0.0 ps
     - +10.0 ps fast, before its route
     - not recorded
     - route not ended
     - 90 cells added by the stage, 30 of them leaf buffers
   * - slice ECO placement with the hookup on the stand-in start, commit abbf069 (``runs/vf_slice_eco.rst``, section 15)
     - ECO placement and a global route trial
     - +6.8 ps slow, placement parasitics; +5.1 ps at global route
     - 0.0 ps
     - +10.0 ps fast
     - not recorded
     - not run
     - 760 repair cells, 24 leaf and 2 branch buffers
   * - slice and top build C, clean checkout of 5ead6a2 on a new machine (``runs/signoff.rst``, section 6; ``runs/repeatability.rst``, section 5)
     - sign-off of both levels, PASS, record compared; flat timing, scan and reset simulations, targets
     - +62.3 ps slice, +29.6 ps top, sign-off
     - 0.0 ps
     - +9.0 ps slice, +7.5 ps top, sign-off
     - 0
     - slice 0 after pass 6 and after the ECO stage's pass 7; top 0 after pass 4
     - the figures of build A; two clock targets miss as on build A
   * - slice ECO on build C, commits 066c278 to 78421a5 (``runs/vf_slice_eco.rst``, section 16)
     - placement, route of every net, repair, fill, GDS, sign-off FAIL
     - -59.0 ps, sign-off
     - -59.1 ps (two endpoints)
     - +9.2 ps fast, flow extraction; hold passes at sign-off
     - not recorded (global route of every net)
     - 0 after pass 6 of the route, 0 after the repair's route
     - 3,766 cells added, 0 moved, 21,047 nets rerouted; clock slew 94.6 ps at TT (27 pins), 1 data pin at 320.1 ps
   * - slice ECO held-route trials on build C's placement, commits 4eb843f and 6ccfd4c (``runs/vf_slice_eco.rst``, section 17)
     - route of the changed nets alone, every other wire held; stopped
     - not timed
     - not timed
     - not timed
     - 0
     - 15,581 and 3,998 after two passes; 17,058 after one pass with the old guides cleared
     - stopped for time, not seen to end
   * - slice ECO second route on build C, commits f79d9c2 (route) and 1dc6812 (repair) (``runs/vf_slice_eco.rst``, sections 17 and 18)
     - route of every net with untouched clock nets kept, repair, fill, GDS, sign-off FAIL (goals open, record missing, stale pending rows)
     - +14.5 ps, sign-off
     - 0.0 ps
     - +0.9 ps FF, sign-off
     - 0 after the global route's repair
     - 0 after pass 7 of the route; 374 after the repair's route
     - 3,729 cells added, 0 moved, 22,625 nets rerouted; clock slew 42.4 ps at TT; every design check passes
   * - top with that changed slice, and flat timing of both, commits eee03d0 and ce95904 (``runs/vf_slice_eco.rst``, section 18)
     - top retimed on the changed views, final, GDS, sign-off FAIL (levels, record); flat timing
     - +29.6 ps top, sign-off; +24.9 ps flat
     - 0.0 ps
     - +7.5 ps top, sign-off; +4.5 ps flat FF
     - not applicable
     - top unchanged
     - flat: slice 2 ``req_valid`` 460.3 ps against its 444 ps share on the slice's side
   * - slice ECO repair with finishing rounds on the second route, commit eee03d0, the top with it, flat timing and DFT at 64c7de7 (``runs/vf_slice_eco.rst``, section 18)
     - repair, fill, GDS, sign-off FAIL (record; goals open); top sign-off FAIL (levels, record); flat timing; scan and reset PASS
     - +16.0 ps slice, +29.6 ps top, sign-off; +27.2 ps flat
     - 0.0 ps
     - +1.5 ps slice, +7.5 ps top FF, sign-off; +5.0 ps flat FF
     - not applicable
     - 0 after pass 6 of the repair's route
     - 3,729 cells added, 22,625 nets rerouted; flat: slice 2 ``req_valid`` 460.3 ps against 444 ps
   * - slice ECO on build D (build C's frozen levels), route without hold repair and repair with the port nets held, commit 9f4fb0a; the top with it, flat timing, DFT and targets (``runs/vf_slice_eco.rst``, section 19)
     - placement (same database as build C), route of every net, repair, fill, GDS, views; slice SIGNOFF OPEN (nets rerouted), top SIGNOFF OPEN (levels); flat timing PASS; scan and reset PASS
     - +34.7 ps slice, +29.6 ps top, sign-off; +27.3 ps flat
     - 0.0 ps
     - +0.0 ps slice, +7.5 ps top FF, sign-off; +3.5 ps flat FF
     - global route: hold left to the repair (-12.8 ps estimated)
     - 0 after pass 9 of the route; 0 after pass 5 of the repair's route
     - 3,666 cells added, 0 moved, 22,546 nets rerouted; every pin group within its share; changed slices' ``clk`` skew 179.3 ps (fails)
   * - slice ECO on build E (build C's frozen levels), new registers on flip-flop leaves only and their new leaf roots fed for arrival, commit a50b832; the top with its slice branches balanced by flavor, flat timing, DFT and targets (``runs/vf_slice_eco.rst``, section 20)
     - placement, route of every net, repair, fill, GDS, views; slice SIGNOFF OPEN (nets rerouted), top SIGNOFF OPEN (levels); flat timing PASS; scan and reset PASS
     - +4.1 ps slice, sign-off; +32.1 ps flat
     - 0.0 ps
     - +4.7 ps slice FF, sign-off; +7.5 ps flat FF
     - global route: hold left to the repair (-13.0 ps estimated)
     - 0 after pass 8 of the route; 0 after pass 5 of the repair's route
     - 3,691 cells added, 0 moved, 22,665 nets rerouted; every pin group within its share; slice offsets +0.8 to +2.6 ps; changed slices' ``clk`` skew 59.2 ps (fails)
   * - build F: both frozen levels from an empty folder on a replaced machine, views with the clock latency to the flip-flops, commit 43cd26f (``runs/repeatability.rst``, section 6; ``runs/signoff.rst``, section 9)
     - GDS, views and sign-off; SIGNOFF PASS at both levels, record compared
     - +62.3 ps slice, +29.6 ps top, sign-off; +33.1 ps flat
     - 0.0 ps
     - +9.0 ps slice, +7.5 ps top, sign-off; +7.5 ps flat FF
     - as build C
     - 0 after pass 6 of the slice's route
     - every database and GDS build C's; slice views 1.2 to 2.9 ps from flat timing
   * - build F: the late change on build F's frozen slice, the top with it, and the hand-off views (``runs/signoff.rst``, section 9)
     - placement, route, repair, fill, GDS, views; slice SIGNOFF OPEN (nets rerouted), top SIGNOFF OPEN (levels), top recorded on the patched sources
     - +4.1 ps slice, +29.6 ps top, sign-off; +32.1 ps flat
     - 0.0 ps
     - +4.7 ps slice, +7.5 ps top, sign-off; +7.5 ps flat FF
     - as build E
     - 0 after pass 8 of the route; 0 after the repair's route
     - build E's figures; delivered views 6.3 ps (top) and 3.3 ps (slice) from flat timing at most; changed slices' ``clk`` skew 59.2 ps (fails)

The WNS and TNS are those of setup in ``func``. The placements were timed
with placement parasitics and ideal clocks, so hold is shown before the clock
trees and the macro hold buffers. Figures marked sign-off come from the
sign-off command on extracted parasitics, and those marked flow extraction
from the flow's own final stage. The SRAM macro has a typical view only, so
every path through it is an estimate, and the top is timed on the slice's
Liberty views.

Flat timing of both routed levels is recorded in ``runs/signoff.rst``.

2 Not yet run
=============

The late change is not signed off: on build E its slice passes every check
of the sign-off command, but the goal of nets rerouted is missed, and the
changed slices' skew misses the clock target in flat timing
(``runs/vf_slice_eco.rst``, sections 20 and 21). A ``make signoff`` from a
clean clone of the release commit was not run.
