..
   ===========================================================================
   vf_slice_eco.rst    Late change made on the routed slice
   ===========================================================================

##########################################
Slice ECO of the late change, first run
##########################################

The late change of the Tacora-VF specification, section 13, was made as a
functional ECO on the slice's routed database with the stages of
flow/eco.mk, which write build/vf_slice_eco. The patched RTL
(eco/10_rtl.patch) was synthesized with the frozen synthesis script, its
netlist compared with the frozen one register by register, and the
changed cones copied into the database, placed, repaired and routed.

The start must be the frozen ``6_final.odb``. It was not built in time for
this run, so the figures below come from a stand-in start, the frozen
flow's ``5_3_route.odb`` of the same build (detailed route done, before its
extracted-parasitic repair, swap and fill). The stages ran on it outside
make with the same scripts. Where a figure is missing, the stage did not
finish in this run.

1 Synthesis
===========

The patched sources gave 6,660 flip-flops against 6,357 and 3,621.3 um2 of
cells against 3,267.3 um2, so the change adds 303 flip-flops and 354 um2.
The specification's estimate was about 296 flip-flops and 300 um2.

2 Cone comparison and patch
===========================

Registers were matched by name, with the five unnamed ones paired by the
structure of their next state. Every register input, clock-gate enable,
macro input and output of the new netlist was compared with the frozen one
by structural hash, then by 256 random patterns, and the pairs that differed
in structure but not in value went to ``equiv_simple`` in Yosys. The
following table gives the result.

.. list-table:: Endpoints of the new netlist
   :header-rows: 1
   :widths: 60 40

   * - Endpoints
     - Count
   * - equal in structure
     - 5,237
   * - equal by proof
     - 1,611
   * - changed, with a differing pattern
     - 52
   * - changed, not proved equal
     - 23
   * - new (new registers)
     - 303
   * - removed
     - 0

The 75 changed registers are ``u_issue.busy`` and ``u_issue.entry_update``
(24 each, the freeing rule and update flag of section 13.3),
``u_decision.waiting_result`` (24, the forced DROP), ``dec_data[46]`` and
``ring_out_data[1]`` and ``[2]`` (the STATUS bits). Their cones and those of
the new registers need 2,770 gates of the new netlist. 177 of them were
matched to frozen nets of the same value and proved equal, and the other
2,593 were copied. The sweep removed 175 frozen gates left without loads.
The 303 new flip-flops are SDFHx1 cells, each on the nearest leaf buffer
of its tree with at most four new sinks a leaf, and stitched into the chain
of the nearest chained register of its clock. A chain takes new registers
only up to its share of its clock, and a synchronizer's first stage is
followed by its second.

.. list-table:: Patch figures
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - cells added (flip-flops)
     - 2,896 (303)
   * - cells removed
     - 175
   * - nets whose wires were removed
     - 1,385
   * - chains 0 to 3 (``clk``), 4 (``ring_clk``)
     - 1,630, 1,630, 1,630, 1,623 and 147

3 Placement
===========

Fill was removed, every frozen cell locked and the new cells legalized from
the mean place of their connections. The copied cones carry none of the
buffering that the frozen cells got from placement on, so they were repaired
on placement parasitics with the frozen cells still locked. A frozen cell
that the repair widened took its old master back (19 cells), since it could
not be legalized in place.

.. list-table:: Placement parasitics before and after the repair
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - setup WNS, slow
     - -193.0 ps
     - -10.5 ps (one endpoint)
   * - hold WNS, fast
     - -90.3 ps
     - +10.0 ps
   * - slew violations
     - 1,701
     - 10
   * - repair cells added
     - none
     - 428

No frozen cell was moved or removed. 14 frozen cells changed master at the
same width. The new cells moved 3.6 um (median) and 13.7 um at most from
their first place.

4 Route
=======

The 4,709 nets without wires (new nets and those whose pins changed) were
marked for the incremental global route. The detailed route starts from the
wires of the other nets, but its first pass still works through the whole
slice. At four threads, beside the frozen build's own route on eight, the
first pass took 54.5 minutes and left 18,764 markers, against 8,389 after
the first pass of the frozen slice's full route:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 18764.
   [INFO DRT-0267] cpu time = 03:35:21, elapsed time = 00:54:29, memory = 9913.80 (MB)

Most are shorts and spacing on M2 and M3 (2,737 and 3,157 shorts) and cut
spacing on V3 (1,298). The run was stopped in the second pass, so the route
stage's result, the repair on extracted parasitics and the later stages are
not known.

5 Checks
========

The netlist of the placed stand-in was compared with the new synthesis by
``flow/eco_cones.py --check``. Every endpoint is equal but ``scan_out[0]``
to ``[4]``, which scan inserts. The same check on the frozen netlist fails
with 75 endpoints that differ and 303 registers missing. ``signoff run
--only equiv`` on the placed stand-in passed (6,664 registers, 59 outputs,
300 macro inputs), as did ``size`` (21,487 logic cells) and ``structure``.
``crossings`` found six unlisted crossings of the late change, and passed
with the two crossing entries of the late change, which now end
``signoff/vf_slice_eco.toml``. The scan
shift of ``scripts/scan_shift.py`` passed on all five chains of the placed
stand-in.

The frozen check of the placed stand-in against its start kept ports, pins,
pin order and outline, and failed placement on the 175 removed gates and the
clock tree on the 303 new flip-flops. With the except list that the patch
stage writes it passed, with the following figures:

.. code-block:: text

   figures: cells_added=3324 cells_removed=175 cells_resized=14 cells_moved=0 nets_rerouted=1560

6 Run on the frozen final database
==================================

The patch and placement stages then ran through make (``make eco-src`` and
``make vf_slice_eco-place`` at four threads) on the frozen ``6_final.odb`` of
build A of commit 5fba67f, whose slice passed sign-off (Tacora-VF sign-off
runs, section 1). The stages logged the following lines.

.. code-block:: text

   eco_patch: 2896 cells added (303 flip-flops), 175 removed, 75 registers changed, 1385 nets lose their wires
   eco_patch: chain 0 on clk, 1630 flip-flops
   eco_patch: chain 4 on ring_clk, 147 flip-flops
   eco_place: before repair, slow  setup WNS   -192.4 ps  TNS    -6813.9 ps  hold WNS   -110.2 ps
   eco_place: before repair, slew violations 1703  capacitance violations 0
   eco_place: after repair, slow  setup WNS    -41.8 ps  TNS      -41.8 ps  hold WNS     11.0 ps
   eco_place: after repair, fast  setup WNS    182.6 ps  TNS        0.0 ps  hold WNS     10.0 ps
   eco_place: after repair, slew violations 10  capacitance violations 0
   eco_place: 2896 new cells placed, frozen cells 0 moved, 8 resized, 0 removed

The following table compares the two starts.

.. list-table:: Patch and placement on the stand-in and on the frozen final database
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Stand-in (``5_3_route.odb``)
     - Frozen ``6_final.odb``
   * - Cells added, removed
     - 2,896, 175
     - 2,896, 175
   * - Nets that lose their wires
     - 1,385
     - 1,385
   * - Repair cells added at placement
     - 428
     - 414
   * - Frozen cells moved, resized
     - 0, 14
     - 0, 8
   * - Setup WNS at SS after repair, placement parasitics
     - -10.5 ps
     - -41.8 ps
   * - Hold WNS at SS and FF after repair
     - +10.0 ps
     - +11.0 ps and +10.0 ps
   * - Slew violations after repair
     - 10
     - 10

One setup endpoint misses by 41.8 ps on placement parasitics. It is the
enable of the clock gate ``u_ingress.u_head_gate.u_icg``, the frozen slice's
worst path (+62.3 ps at sign-off). The path is made of frozen gates from
``u_ingress.front_valid``, but the net of ``_28374_`` (AO31x2, 17.9 fF, seven
loads) now also drives the change's logic, and the gate's clock arrives at
150.9 ps against 304.4 ps at the launching flip-flop.

.. code-block:: text

       7   17.9   80.5   41.2 1038.6 v _28374_/Y (AO31x2_ASAP7_75t_SL)
       2    2.4   38.2   98.2 1136.8 v _34404_/Y (OR3x1_ASAP7_75t_R)
       1    6.0   93.4   49.2 1185.9 ^ _34411_/Y (NAND2x1_ASAP7_75t_L)
                  93.8    3.6 1189.6 ^ u_ingress.u_head_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
                               -41.8   slack (VIOLATED)

The repair on extracted parasitics after the route is to mend it, with new
buffers only, since frozen cells may change flavour but not width.

The route stage then ran on this start at eight threads, with other runs on
the machine. Its incremental global route took 4,695 nets, and the detailed
route's passes gave the following markers.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 18717.    (pass 0, 1 h 35 min)
   [INFO DRT-0199]   Number of violations = 4246.     (pass 1, 37 min)
   [ERROR DRT-1231] Pin u_ingress.credit_backlog\[2\]$_SDFFE_PN0P_/SI does not have access point
   Error: eco_route.tcl, 91 DRT-1231

Pass 0 left 6,000 shorts, mostly on M2 and M3, where the new cells stand
under wires of frozen nets. Pass 2 stopped on a frozen flip-flop's scan
input, whose chain the patch had not changed. The route script meant to
take the wires off the nets named in such a message and route again, but
the error that reaches Tcl names no pin, so it stopped, and the 3.5 hours of
route were lost. The script was changed to log each attempt and read the
pins from that log, and the route was started again. It repeated the first
run exactly, with the same markers after each pass and the same stop in
pass 2, and stopped again with ``names no pin whose nets have wires``,
because the router writes its error line to the standard error, which the
session's log does not take. The script now reads the stage's log that make
writes as well. On the stage log of this run it takes the wires off the
flip-flop's five nets, and on the session's log alone it finds none. A
retry starts the detailed route from its first pass, so each stop of this
kind costs the whole route again. Whether DRT-1231 comes back on other
frozen nets that the router rips up, and whether a route of every net from
the guides would avoid it, is not known.

7 Placement repaired in two rounds
==================================

The setup miss of section 6 was traced on placement parasitics stage by
stage. After the first setup repair and the return of the 19 widened frozen
cells to their old masters, the flow's own report read +5.1 ps, but the
timing graph had not seen the masters swapped back in the database. Once the
parasitics were estimated again the path read -41.8 ps. It runs through the
frozen inverter ``_20775_`` (INVx2, SLVT), to which the patch gave 41 loads
(46.2 fF, 264.6 ps of slew, 159.5 ps of delay):

.. code-block:: text

       7   17.0  128.5   44.8  499.0 v _20774_/Y (AOI21x1_ASAP7_75t_SL)
      41   46.2  264.6  159.5  658.5 ^ _20775_/Y (INVx2_ASAP7_75t_SL)
      18   15.7   88.3  119.4  777.9 ^ place1748/Y (BUFx3_ASAP7_75t_R)
                               -41.8   slack (VIOLATED)

The ten slew violations that were left were hold cells of the new scan
connections, driving long wires to scan inputs (``u_regs.release_command``
at 342.6 ps against 320 ps, for example).

The placement stage (commit dd5dcd9) now repairs in two rounds. In each
round, the frozen cells that the repair widened take their old masters back,
the parasitics are estimated again, and the slew and setup repairs run once
more with those cells held (dont_touch), so that they buffer and size the
new logic instead. Hold repair and legalization follow, and the second round
repairs what the first round's legalization left.

.. list-table:: ECO placement on the frozen 6_final.odb of build A
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - One round (section 6)
     - Two rounds (dd5dcd9)
   * - Setup WNS at SS, placement parasitics
     - -41.8 ps
     - +1.4 ps
   * - Hold WNS at SS and FF
     - +11.0 ps, +10.0 ps
     - +11.0 ps, +10.0 ps
   * - Slew violations
     - 10
     - 0
   * - Repair cells added
     - 414
     - 436
   * - Frozen cells moved, resized (same width)
     - 0, 8
     - 0, 10

8 Routes of the changed nets alone
==================================

The route stage then ran on the two-round placement at eight threads, with
the wires of the flip-flop of the earlier DRT-1231 stop taken off first
(``flow/eco_route_clear.txt``, four nets). Its incremental global route took
4,717 nets, and the detailed route's passes gave the following markers.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 18646.    (pass 0, 33.5 min)
   [INFO DRT-0199]   Number of violations = 4219.     (pass 1, 28.8 min)
   [INFO DRT-0199]   Number of violations = 3146.     (pass 2, 16.6 min)
       Completing 100% with 1118 violations.          (pass 3, 21.3 min)
   Error: req_data[18] 1 pin not visited #guides = 3
   Error: checkConnectivity break, net req_data[18]
   Segmentation fault

The stop in pass 2 did not come back, but the router crashed at the end of
pass 3 in its connectivity check of a frozen input net, about two hours in.
The following table compares the three routes of the changed nets alone with
the full route of the frozen slice.

.. list-table:: Markers after each pass
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Route
     - Pass 0
     - Pass 1
     - Pass 2
     - Pass 3
   * - Frozen slice, every net (route stage)
     - 8,389
     - 1,111
     - 727
     - 19
   * - Changed nets, one-round placement (twice)
     - 18,717
     - 4,246
     - stopped on DRT-1231
     -
   * - Changed nets, two-round placement
     - 18,646
     - 4,219
     - 3,146
     - 1,118, then a crash

A route of the changed nets alone leaves the frozen wires over the new cells
in place, and the router spends its first passes on the shorts between
them: pass 0 leaves more than twice the markers of a route of every net, and
each later pass removes fewer of them. 1,757 frozen nets have M2 wires over
the new cells (counted on ``eco_2_place.odb``). Taking those wires off ahead
of the route would cut the shorts while keeping the count of rerouted frozen
nets under the goal, but it has not been tried.

The route stage now routes every signal net again from the guides
(``ECO_ROUTE_SCOPE = all``, commit 91fde84), as the frozen flow's own
repair does (``flow/eco.tcl``). This gives up the specification's target of
6,000 nets rerouted, since the sign-off command counts every frozen net
whose wires differ from the frozen slice's.

9 Route of every net from the old guides
========================================

The route stage was then run with every signal wire taken off after the
incremental global route (commit 91fde84), so that the changed nets had new
guides and every other net its frozen one. The first pass left 20,330
markers (8,389 in the frozen slice's full route) and the second 4,612, with
most on M2 to M4:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0      0   1166      0    429      0
   Short                0      1   1721    140   2163     64    563     27     66
   eolKeepOut           0      0   2949      0   1702      0   2267      0    183

The run was stopped in its third pass. The guides of the changed nets came
from an incremental global route that saw the frozen wires as obstacles. The
same global route run apart on the placed change reported 6,507 overflows
(827 on M2, 1,723 on M3, 1,317 on M4, 2,108 on M5 and 532 on M6), all of
them within x = 20 to 60 um and y = 40 to 100 um of the slice:

.. code-block:: text

   overflow by 10 x 20 um bin (x to the right, y upward)
   y  80-100      0     0     1    81    87    87    39
   y  60- 80      0     0   622   954   469   380    56
   y  40- 60    107    99   925  1138   749   479   191
   y  20- 40      0     0     2    33     2     6     0
               x 0+  x 10+  x 20+  x 30+  x 40+  x 50+  x 60+

10 Cause: the change is packed into a few bins
==============================================

The placement stage legalizes each new cell at the free site nearest to the
mean place of its connections. The change's cones connect to the in-flight
records and the update logic, so most of the 3,332 new and repair cells
went into the same few bins. Cell area over bin area of the placed change,
with the new cells' share in parentheses, gives the following map (10 x 20
um bins, x = 50 um and beyond is the SRAM column):

.. code-block:: text

   y 80   60%(  1)   60%(  1)   65%(  5)   73%( 16)   61%( 16)    2%(  0)
   y 60   59%(  4)   60%(  1)   72%( 16)   93%( 40)   67%( 16)    2%(  0)
   y 40   53%(  1)   53%(  2)   84%( 33)   95%( 47)   60%( 21)    3%(  0)
   y 20   47%(  0)   50%(  0)   51%(  1)   47%(  4)   39%(  1)    2%(  0)
          x 0+       x 10+      x 20+      x 30+      x 40+      x 50+

The bins at x = 30 to 40 um reach 93% and 95%, against 74% at most in the
frozen slice, and no router can lay out every net there. The routes of
sections 8 and 9 failed on this placement, not on the scope of the route.

A global route of every net on this placement, with all wires taken off,
had not ended after 62 minutes in its overflow iterations, against 43
seconds for the frozen slice, and was stopped.

Three trials ran on copies of the patched database, judged on placement
parasitics and at global route. None of them has been taken into the
stage. The following table gives them.

.. list-table:: Placement trials of the change
   :header-rows: 1
   :widths: 28 18 18 12 12 12

   * - Trial
     - Worst bins
     - New cells moved, median and largest
     - Setup, SS
     - Slew violations
     - Full global route
   * - As placed (section 7)
     - 95%, 93%
     - 3.6 um, 13.3 um
     - +1.4 ps
     - 0
     - not ended after 62 min
   * - Two sites of padding on each side of every new cell
     - 81%, 79%
     - 6.9 um, 18.2 um
     - +3.1 ps
     - 0
     - not ended after 49 min
   * - Four sites of padding
     - 74%, 72%
     - 10.4 um, 44.2 um
     - +0.1 ps
     - 17
     - not ended after 42 min
   * - Incremental global placement of the new cells, target density 75% or 90%
     - not measured
     - 48.5 um, 127.8 um
     - +0.3 ps
     - 82
     - no overflow in 5 min 25 s, 309,768 um of wire

Hold was +10.0 ps at FF in every trial. The global placement gave the same
result at both target densities. It needs 770 repair cells, and its global
route ends without overflow, with 45% more wire than the frozen slice's
(214,099 um). Section 11 gives where it puts the new cells and why the
other routes did not end; a placement that spreads the new cells only out
of the full bins has not been tried.

11 Why the global routes did not end
====================================

A global route of every net on the padded placement of section 10 (four
sites), run again with ``-verbose``, showed what the earlier stops had not:
after its 50 overflow passes, with overflow left, the router takes the
non-default rule off one clock net and starts another 50 passes.

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 49/50
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_ring_clk
   [INFO GRT-0102] Start extra iteration 1/50

201 nets of the slice carry the tree's rules, so none of the routes of
sections 6, 9 and 10 would have ended. To see the overflow, the same global
route of every net ran on each placement with the rules taken off and five
overflow passes (scratch runs on copies, four sessions at three threads):

.. list-table:: Global route of every net, rules off, five passes
   :header-rows: 1
   :widths: 34 14 14 14 14

   * - Placement
     - Overflow
     - Demand
     - Wire
     - Half-perimeter wire
   * - Frozen slice
     - 0
     - 274,625
     - 211,672 um
     - 122,322 um
   * - Change as placed (section 7)
     - 1,978
     - 473,323
     - 340,950 um
     - 201,007 um
   * - Two sites of padding
     - 1,227
     - 483,520
     - 347,067 um
     -
   * - Four sites of padding
     - 2,008
     - 513,693
     - 365,849 um
     - 230,028 um

The change adds 13% to the slice's cells but 65% to its half-perimeter
wire: 51,566 um on its 3,332 new nets and 27,391 um on the frozen nets that
it gives new pins. The cones connect cells that the frozen placement spread
over the slice. For example, the frozen net ``_01423_``
(``u_issue.records[3][30]``, four pins within 3 um at x = 8 to 10 um, y = 12
to 13 um) now also feeds two compare cells at y = 68 and 85 um, and the new
flip-flops' scan enables join a frozen scan-enable net at y = 130 to 139 um.
Packing the new cells at the middles of such nets makes the hot bins of
section 10, and padding only moves the same long wires further out: no
placement near the middles routes.

The incremental global placement of section 10 spreads the new cells over
the logic area instead, with the same half-perimeter wire (203,280 um). It
does not use the SRAM column, as section 10 said: the new cells are 3% to 9%
of every bin of the logic area and at most 2% of the column's bins. Its
global route ended without overflow, so the placement stage now uses it
(commit b14acd8):

.. code-block:: text

   y160   26%(  4)   35%(  6)   31%(  5)   22%(  3)    2%(  2)    1%(  0)
   y140   68%(  4)   72%(  4)   73%(  4)   68%(  4)   33%(  8)    1%(  0)
   y120   70%(  5)   77%(  4)   78%(  4)   71%(  6)   58%(  6)    3%(  0)
   y100   68%(  5)   75%(  5)   73%(  3)   71%(  4)   56%(  7)    2%(  0)
   y 80   64%(  6)   64%(  5)   65%(  5)   64%(  6)   52%(  7)    2%(  0)
   y 60   60%(  5)   64%(  6)   62%(  6)   59%(  6)   56%(  6)    3%(  0)
   y 40   58%(  6)   59%(  8)   58%(  8)   54%(  6)   46%(  7)    3%(  0)
   y 20   53%(  6)   56%(  6)   56%(  6)   49%(  5)   44%(  5)    2%(  0)
   y  0   18%(  6)   34%(  9)   35%(  9)   46%(  6)   39%(  7)    2%(  1)
          x 0+       x 10+      x 20+      x 30+      x 40+      x 50+

The cells move a median 48.5 um from the middles of their connections, which
says more about the middles than about the placement. The global placer did
not converge (``GPL-1010`` at 300 iterations, then a divergence and a return
to its best snapshot at overflow 0.248) and gives the same placement at
target densities of 0.75 and 0.9.

12 Route of every net on the spread placement
=============================================

Build A, commit b14acd8, eight threads, from the patch stage's database.

.. list-table:: Placement and route stages
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Placement (``eco_2_place``)
     - Global route and its repair (``eco_3_route``)
   * - Setup, SS
     - -701.8 ps before repair, +0.3 ps after
     - -35.1 ps before repair, +3.7 ps after
   * - Hold, SS and FF
     - +11.0 ps, +10.0 ps
     - +14.8 ps, +10.1 ps (FF -29.5 ps before repair)
   * - Slew violations
     - 82
     - 149 before repair, 92 after
   * - Repair cells added
     - 770
     - 90
   * - Frozen cells moved
     - 0
     - 0

The global route of every net, after pin access, had no overflow after 47
s, with 310,596 um of wire on 28,970 nets.

Every slew violation left at placement is at a new flip-flop's scan enable
pin (82 of 82, up to 599.7 ps against 320 ps, ``report_check_types
-max_slew`` on ``eco_2_place.odb``). The scan enable is under case analysis
in the functional SDC, and ``repair_design`` sees its nets only with it
lifted, which the frozen slice's route stage does (``flow/route.tcl``) and
the ECO's repairs did not. This was found with the detailed route running,
and a fix in the placement stage would have meant another route of every
net, so the repair stage on extracted parasitics lifts the case analysis
instead and routes only the nets that it changes (commit d2a63c0).

The detailed route of every net from these guides ended with no marker
after its eight passes, in 2 h 32 min at eight threads (the frozen slice's
full route: 2 h 20 min):

.. list-table:: Markers after each pass
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11 11

   * - Route
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5 and 6
     - 7
   * - Frozen slice (route stage)
     - 8,389
     - 1,111
     - 727
     - 19
     - 6
     - 6
     - 0
   * - Change, every net, spread placement
     - 12,017
     - 1,904
     - 1,285
     - 66
     - 26
     - 16
     - 0

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 16:37:08, elapsed time = 02:31:35, memory = 13663.32 (MB), peak = 15879.25 (MB)
   eco_route: 0 violations after detailed route

The repair stage read the routed change's extracted parasitics:

.. code-block:: text

   eco_repair: slow  setup WNS     -3.6 ps  TNS       -3.6 ps  hold WNS      9.1 ps  TNS        0.0 ps
   eco_repair: fast  setup WNS    204.7 ps  TNS        0.0 ps  hold WNS      4.9 ps  TNS        0.0 ps
   eco_repair: slew violations 140  capacitance violations 0
   [INFO RSZ-0038] Inserted 20 buffers in 11 nets.
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 22 hold buffers.

It added 42 cells, routed 75 nets again and left no marker after five
passes (1,193, then 11 after pass 3, then 0). The swap stage then found
nothing under the hold guard, and the fill, final netlist, GDS and views
stages ran. The final stage's own report (``6_final.summary.txt``):

.. code-block:: text

   slow  setup WNS     -1.5 ps  TNS       -1.5 ps  hold WNS      9.8 ps  TNS        0.0 ps
   fast  setup WNS    204.8 ps  TNS        0.0 ps  hold WNS     10.0 ps  TNS        0.0 ps
   clk      max latency mean  278.1 ps  range  157.5 to  374.8 ps  skew 217.3 ps
   clk      clock pin slew at most 315.6 ps (slow corner)
   slew violations 3  capacitance violations 0

The top with the changed slice's views (``eco_top.tcl``) met timing as
signed off and was kept: setup +31.0 ps, hold +7.5 ps at FF.

13 Sign-off of the changed slice
================================

``signoff run signoff/vf_slice_eco.toml -j 12 --record`` on build A at
commit d2a63c0 (the figures it wrote into runs/signoff.csv were not kept,
since the run failed):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 158 s
           fail slew/func/SS: 3 pins over; worst u_issue.line_high[0][57]$_DFFE_PP_/SI 0.3313 ns (at most 0.32), hold5809/Y 0.3291 ns (at most 0.32)
   FAIL  slack        40 of 42 items passed, 171 s
           fail setup/func/SS: -0.001454 ns (at least 0), u_ingress.front_valid$_SDFF_PN0_/QN to u_ingress.u_head_gate.u_icg/ENA; 1 of 13709 endpoints miss, by 0.001454 ns in all
           fail hold/shift/FF: -0.01258 ns (at least 0), rst_n to u_regs.arm_command$_SDFF_PN0_/D; 1 of 13701 endpoints miss, by 0.01258 ns in all
   FAIL  clocks       14 of 16 items passed, 298 s
           fail slew/func/TT: 309.72 ps (at most 60), u_issue.line_high[2][41]$_DFFE_PP_/CLK; 200 of 6664 pins over
   FAIL  goals        1 of 3 items passed, 0 s
           fail cells_added: 3798 (at most 3700)
           fail nets_rerouted: 21340 (at most 6000)
   SIGNOFF FAIL vf_slice_eco (not signed off): 25 passed; failed: slack, clocks, electrical, goals; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed: frozen (ports, pins, outline, placement and
clock tree kept), equivalence, lvs, routing, drc, ir, power, crossings,
bench, gatesim, coverage and mutants.

Causes, read from the reports:

* Clock slew (200 pins, up to 309.7 ps against 60 ps at TT) and the clock
  skew of 217.3 ps: the patch hangs each new flip-flop on the clock leaf
  buffer nearest to the place the patch gave it, and the global placement
  then moved the flip-flops a median 48.5 um away, so their leaf nets are
  long. The fix is to connect each new flip-flop, after placement, to the
  nearest leaf buffer of the same clock root and gate, and buffer leaf nets
  that then exceed the tree's fanout. It needs a new route.
* Setup -1.5 ps: the path to ``u_ingress.u_head_gate``'s clock gate of
  section 7, again behind the frozen inverter with the change's loads.
* Hold in shift at FF, -12.6 ps: ``rst_n`` into the new
  ``u_regs.arm_command`` flip-flop. The repairs run in the functional mode
  only, where the reset bypass is off.
* Data slew, 3 pins up to 331.3 ps: a new flip-flop's scan input on a
  long chain hop, and a hold buffer after it.
* Cells added, 3,798 against 3,700: the spread placement needs 770 repair
  cells, the repair at global route 90 and on extracted parasitics 42.
* Nets rerouted, 21,340 against 6,000: the route of every net. Both
  routes of the changed nets alone failed (sections 6 and 8) on the packed
  placement; one on the spread placement has not been tried.

14 New registers on the clock leaves beside them
================================================

Build A, commits aa6bf91 and 938b3ad, eight threads, from the route stage's
database of section 12 (the route stage's inputs
did not change, so it was not run again).

Cause of the clock misses of section 13, read from the routed database: the
patch hangs each new register on the leaf buffer nearest to the place that
the patch gave it, at most four new registers a leaf. The placement then
moved the new cells, and the 303 new registers came out a median 63.9 um
from their leaf buffer, at most 167.9 um. ``u_issue.line_high[2][41]``'s
clock pin had 93.2 ps of wire delay and a slew of 315.6 ps at SS, and
``u_regs.arm_command``'s 94.2 ps of wire, which is the whole of its shift
hold miss at FF from ``rst_n``: the input's reference register is clocked
at 139.7 ps, the new register at 249.8 ps (``report_checks`` in shift, FF,
on ``6_final.odb``).

The repair stage now hangs each new register, once placed, on the nearest
leaf of its clock source (``flow/eco_clock.tcl``):

* A leaf is a clock net driven by a buffer that reaches clock pins only.
* Only leaves whose arrival is within 30 ps of the median arrival of the
  source's frozen registers count. The ``clk`` port drives a shallow tree
  (about 130 ps at SS, next to the SRAMs) besides the registers' tree (about
  270 ps). A first trial by distance alone hung new registers on both and
  left setup at -37.6 ps and hold at -86.4 ps at SS before repair; with the
  band, 98 of the port's 123 leaves count.
* A leaf takes registers up to 20, the frozen tree's largest leaf, and only
  within 15 um of its buffer. Registers with no such leaf are gathered in
  groups within 15 um and get a new leaf buffer at their middle, of the
  nearest leaf's master and fed from that leaf's input net.
* The changed leaves have no wires until the stage's route, so they get
  placement estimates merged into the extracted SPEF (``flow/spef_merge.py``,
  which scales the estimate's FF and KOHM to the extraction's PF and OHM).
  ``read_spef`` drops what ``estimate_parasitics`` set, and a net left out of
  the file has no wire at all: in a trial, a moved clock pin then showed no
  wire delay. The merge fails on a net that the estimate lacks (tried once
  with a net name that does not exist: exit 1).

Slew is repaired again after hold with the test controls' case analysis
lifted, since ``hold5809`` of section 13 drove a long scan-input wire, and
setup is repaired with 5 ps of margin (``ECO_SETUP_MARGIN``), as the repair's
route had taken setup from 0 to -1.5 ps.

.. code-block:: text

   eco_clock: 303 new registers, 296 hung on another leaf, 30 new leaf buffers, median distance 63.9 um to 7.1 um, largest 19.7 um
   spef_merge: 93 extracted nets replaced, 30 new, 123 estimated nets written to build/vf_slice_eco/eco_4_merged_slow.spef
   eco_repair: slow  setup WNS      4.5 ps  TNS        0.0 ps  hold WNS      8.6 ps  TNS        0.0 ps
   eco_repair: fast  setup WNS    194.1 ps  TNS        0.0 ps  hold WNS     -8.5 ps  TNS      -34.8 ps
   eco_repair: slew violations 140  capacitance violations 0
   [INFO RSZ-0038] Inserted 20 buffers in 11 nets.
   [INFO RSZ-0032] Inserted 40 hold buffers.
   eco_repair: after repair, slow  setup WNS      5.2 ps  TNS        0.0 ps  hold WNS     17.5 ps  TNS        0.0 ps
   eco_repair: after repair, fast  setup WNS    194.1 ps  TNS        0.0 ps  hold WNS     10.0 ps  TNS        0.0 ps
   eco_repair: after repair, slew violations 0  capacitance violations 0

These figures are on the merged parasitics, before the stage's route. The
stage adds 90 cells (30 leaf buffers, 20 slew buffers, 40 hold buffers), so
cells added will be about 3,846 against the goal of 3,700. The placement
stage's 770 repair cells stand, and some of its hold buffers were sized for
the long clock wires that this stage removes; the hookup belongs in the
placement stage, ahead of its repair, which needs a new route of the slice.

The detailed route of the repaired nets stopped twice on DRT-1231 at frozen
flip-flops' scan inputs, both in ``u_plru.gen_group[7]``: at
``group_state[6]`` in pass 2 (1 h 15 min in, commit aa6bf91, which had no
retry in this stage), and at ``group_state[18]`` in pass 2 of the run with
the retry of ``flow/eco_drt.tcl`` (commit 938b3ad), which took the wires
off the first pin's nets before the route (``flow/eco_repair_clear.txt``)
and the second's after the stop, and routed again.

15 Clock hookup moved ahead of the placement repair
===================================================

Section 14 hung the new registers on nearer leaves only in the repair stage
on extracted parasitics, after the placement had already sized its hold
repair for clock wires of up to 168 um, and its own route then stopped twice
on DRT-1231. The build folders of build A were lost with the machine before
that route ended. Since the next run starts from an empty build folder
anyway, the hookup was moved to where it belongs (commit abbf069):

* The placement stage (``flow/eco_place.tcl``) hangs each placed new
  register on the nearest leaf of its clock source after the global
  placement and before its repair; the new leaf buffers are legalized with
  the other new cells. The repair stage calls the same procedure again, but
  moves a register only where its leaf is more than twice the reach away
  (a new leaf gathers registers within the reach of the first of them, so
  its members can lie up to about twice the reach from the legalized
  buffer).
* Every slew repair of the change lifts the test controls' case analysis,
  and every setup repair keeps ``ECO_SETUP_MARGIN`` (5 ps), in the
  placement and route stages as well as the repair stage
  (``flow/eco_nets.tcl``), so that the scan-enable slews of section 12 are
  mended before the route instead of after it.

Two more causes were found in trials of the placement stage on the stand-in
start of ``make ci-eco`` (the slice's ``5_1_cts.odb``, four threads, folders
outside the build; the figures are of that start, not of the routed slice):

* Every in-band leaf of the ``clk`` port's register tree was full. 97 of its
  123 leaves have 20 registers, the fanout limit of section 14, so 295 of
  the 303 new registers needed 31 new leaf buffers. The limit is now 24
  (``ECO_LEAF_FANOUT``): the frozen tree's 20 and the four new registers
  that the patch itself gives a leaf.
* The new leaf buffers were fed from the input net of the nearest leaf. In
  the trial, 10 and 11 of them landed on two nets of the tree's third level
  (``clkbuf_3_1__f_clk_regs``, 14 leaves before, and ``clkbuf_3_6``, 9),
  whose slew at SS went from 90 ps and 81 ps to 354 ps and 324 ps; the new
  registers' clocks arrived late, and the hold repair added 175 more hold
  buffers than without the hookup and still left -6.0 ps at FF. A tree net
  that takes three new leaves or more now gets a branch buffer for them, a
  copy of its driver fed from that driver's input, so that the new leaves
  keep the tree's depth. The two branch buffers' inputs saw 96 ps and
  104 ps, and the third-level nets were back at 91 ps and 82 ps.

.. list-table:: Placement stage on the stand-in start, four threads
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Before (5ead6a2)
     - Hookup, fanout 20, no branch
     - Hookup, fanout 24, branches (abbf069)
   * - New leaf and branch buffers
     - none
     - 31, 0
     - 24, 2
   * - Median and largest distance to the leaf buffer
     - 61.8 um, 161.4 um
     - 7.5 um, 18.2 um
     - 8.6 um, 16.2 um
   * - Setup at SS after repair
     - +0.1 ps
     - +10.6 ps
     - +6.8 ps
   * - Hold at SS and FF after repair
     - +19.2 ps, +10.0 ps
     - +16.5 ps, -6.0 ps
     - +23.6 ps, +10.0 ps
   * - Slew violations after repair
     - 77 (new scan enables)
     - 5 (clock tree nets)
     - 0
   * - Repair cells added, leaf and branch buffers included
     - 739
     - 945
     - 760

The worst clock pin slew of the placed trial was 47.2 ps at SS, at a frozen
register, and the 199 new registers on new leaves had a median clock
arrival of 304 ps at SS. ``scripts/check_eco_place.py`` passed on the
placed trial (every new cell placed, no frozen cell moved or removed).

The route stage's global route and repair of every net, run on that placed
trial up to its detailed route (a copy of ``flow/eco_route.tcl`` cut before
it, four threads), went from setup -13.3 ps, hold -17.0 ps at FF and 22
slew violations to +5.1 ps, +10.0 ps and none, with 68 hold buffers and 8
other buffers. The stand-in's frozen paths had no repair after its tree
(an input's hold path to ``u_ingress.port_word[38]`` read -14.0 ps at FF
on the placed trial), so its hold buffer counts are higher than the routed
slice's will be. With them, 2,896 patch cells, 760 at placement and about
80 at global route already come to about 3,736 cells added on the
stand-in.

16 Build C
==========

Build C is the clean checkout of section 6 of Tacora-VF sign-off runs,
whose frozen slice passed sign-off with the record compared. The change
ran on its frozen ``6_final.odb`` with ``make vf_slice_eco`` at eight
threads (commit 066c278 for the patch, placement and route), beside the
top's build.

.. list-table:: Stages of build C against build A
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Build A (b14acd8, d2a63c0)
     - Build C
   * - Placement: leaf and branch buffers, median distance to the leaf
     - none, 63.9 um
     - 26 and 2, 8.0 um (largest 16.3 um)
   * - Placement: setup at SS, hold at FF, slew violations
     - +0.3 ps, +10.0 ps, 82
     - +10.2 ps, +10.0 ps, 0
   * - Placement: repair cells, leaf and branch buffers included
     - 770
     - 704
   * - Global route: setup, FF hold, slews before its repair
     - -35.1 ps, -29.5 ps, 149
     - -0.9 ps, -15.1 ps, 25
   * - Global route: after its repair, and cells added by it
     - +3.7 ps, +10.1 ps, 92 slews; 90 cells
     - +5.3 ps, +10.1 ps, 0 slews; 130 hold buffers and 8 others
   * - Detailed route of every net, markers after each pass
     - 12,017, 1,904, 1,285, 66, 26, 16, 16, 0 (2 h 32 min)
     - 12,059, 1,778, 1,234, 46, 7, 7, 0 (1 h 16 min)
   * - Extracted, before the repair stage
     - -3.6 ps, +4.9 ps, 140 slews
     - -6.9 ps, +5.7 ps, 65 slews (13 after repair_design)

The global route's hold repair met 136 endpoints with 130 hold buffers; the
worst, ``u_ingress.buffer_word[3014]`` at -15.1 ps, is a frozen register
whose path the change did not touch, so much of that repair answers the
difference between global-route estimates and the extraction on which the
frozen slice was signed off at +9.0 ps. It was found with the detailed route
running and not changed; a repair that leaves frozen endpoints to the
extracted stage would save most of those cells (see section 17).

The repair stage on the extracted parasitics was stopped twice and its
script changed each time (commits after 066c278; the route stage's inputs
did not change, so it was not run again):

* The setup repair met the path into ``u_ingress.u_head_gate``'s clock gate
  (-6.9 ps, the path of sections 6 and 13, behind the frozen ``_20788_``
  with 31 loads) by widening two frozen cells, ``_20806_`` and ``_34411_``.
  The stage reported +15.9 ps and then put their old masters back through
  the database, which the timing graph does not see; in a scratch session
  that put them back with ``replace_cell`` the path read +2.3 ps. Widened
  locked cells now take their old masters back through the timing graph and
  are held while setup is repaired again: +10.2 ps.
* 13 scan-enable pins of new ``u_issue.line_high`` flip-flops stayed at up
  to 328.9 ps against 320 ps: one net of 53 loads over 28 x 38 um, driven by
  the placement's ``wire6770`` (BUFx24), which ``repair_design`` left as its
  driver was at its largest size. Nets still over the limit are now
  repaired again alone, every other net held, with at most 20 loads and
  60 um of wire a driver, which split it with three buffers. The first run
  of this left its fanout limit set, the hold repair's second slew repair
  then split 499 nets and took setup to -229.5 ps, and it was stopped before
  its route; the limit is now lifted after use.

.. code-block:: text

   eco_clock: 303 new registers, 0 hung on another leaf, 0 new leaf buffers, 0 new branch buffers, median distance 8.0 um to 8.0 um, largest 16.6 um
   eco_repair: slow  setup WNS     -6.9 ps  TNS       -6.9 ps  hold WNS     19.8 ps  TNS        0.0 ps
   eco_repair: fast  setup WNS    207.1 ps  TNS        0.0 ps  hold WNS      5.7 ps  TNS        0.0 ps
   eco_repair: slew violations 65  capacitance violations 0
   eco_repair: 1 nets over the slew limit after repair_design repaired again
   eco_repair: 2 widened locked cells take their old masters back and are held
   eco_repair: after repair, slow  setup WNS     10.2 ps  TNS        0.0 ps  hold WNS     19.8 ps  TNS        0.0 ps
   eco_repair: after repair, fast  setup WNS    207.1 ps  TNS        0.0 ps  hold WNS     10.0 ps  TNS        0.0 ps
   eco_repair: after repair, slew violations 0  capacitance violations 0
   eco_repair: 1 locked cells take their old width back

The clock hookup of the repair stage found every new register on a leaf
within reach, so the placement's hookup stood. One locked cell widened by
the hold or slew repair still took its old width back through the database
after the report above.

The repair stage's route of its 56 changed nets (five of them at the pins
of ``flow/eco_repair_clear.txt``) ended with no marker after 1,096, 748 and
715 markers in its first passes, and the stage added 28 cells. The swap
stage then found ``setup WNS -59.0 ps before, -59.0 ps after`` and swapped
nothing, and fill, the final netlist, GDS and views followed.

``signoff run signoff/vf_slice_eco.toml -j 12`` on build C (commit
78421a5, no ``--record``):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 85 s
           fail slew/func/SS: 1 pins over; worst eco__37763_/A 0.3201 ns (at most 0.32)
   FAIL  slack        41 of 42 items passed, 90 s
           fail setup/func/SS: -0.058952 ns (at least 0), u_ingress.front_valid$_SDFF_PN0_/QN to u_ingress.u_head_gate.u_icg/ENA; 2 of 13709 endpoints miss, by 0.05913 ns in all
   FAIL  frozen       6 of 7 items passed, 104 s
           fail clock_tree: 28 changes: eco_clkbranch_1 (added), eco_clkbranch_2 (added), eco_clkleaf_1 (added), eco_clkleaf_10 (added), eco_clkleaf_11 (added) and 23 more
   FAIL  clocks       14 of 16 items passed, 156 s
           fail slew/func/TT: 94.629 ps (at most 60), u_ingress.buffer_word[1655]$_DFF_P_/CLK; 27 of 6664 pins over
           fail cells_added: 3766 (at most 3700) [open: ...]
           fail nets_rerouted: 21047 (at most 6000) [open: ...]
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL vf_slice_eco (not signed off): 24 passed; failed: frozen, slack, clocks, electrical, record; open: goals; not applicable: antenna, rebuilt, levels, faults

Against build A's first sign-off (section 13), hold now passes in both
modes at every corner (the shift hold miss of -12.6 ps is gone with the new
registers on leaves beside them), the 200 new clock pins over the slew limit
are gone, and cells added fell from 3,798 to 3,766. ``record`` has no row
of the changed slice to compare with, since no run of it has passed. Every
other check passed: placement, equivalence, LVS, routing, DRC, IR drop,
power, crossings, bench, gate-level simulation, coverage and mutants.

Causes, read from the reports and the databases:

* Setup -59.0 ps: the path of sections 6 and 13 again, now through
  ``clone7414`` (INVx1), which the repair stage's setup repair made to take
  11 loads off a frozen inverter. It was legalized at y = 41.6 um, 48 um
  from its driver ``_20799_`` (y = 90.2 um), and after the route its output
  had 236 ps of slew and 180 ps of delay; on the estimates of the repair it
  read +10.2 ps. The repair stage's setup repair should not clone gates, or
  should place a clone beside its driver; not yet tried.
* Clock slew, 27 pins to 94.6 ps at TT: the worst is a frozen register on
  a frozen leaf of the gated clock of ``u_ingress.g_entry[32]`` (12 sinks,
  none new, no non-default rule in either database). The leaf buffer's
  output slew is the same as in the frozen slice (32.4 ps against 33.7 ps
  at SS), but the route of every net reached the register's pin through
  27.2 ps of wire against 4.2 ps, for 94.2 ps of slew at the pin against
  35.7 ps (``report_checks -format full_clock_expanded`` at SS on both
  final databases with their extraction). The route stage now keeps the
  wires of every clock net that no cell of the change touches (commit
  f79d9c2); that needs the route of every net again and has not been run.
* Data slew, one pin at 320.1 ps: a new load 107 um from the frozen
  register that drives its net; the slice's repairs run with no slew
  margin.
* Frozen clock tree: the patch stage writes the except list before the
  placement stage adds the 26 leaf and 2 branch buffers, which the list
  does not name.

Each of these is a row of signoff/pending with its figure and cause.

17 Not run or not met
=====================

* The repair stage was started again on build C with setup repaired
  without gate cloning and slew with 5% of margin (commit 60bedfd; setup
  +10.2 ps, hold +10.0 ps at FF and no slew violation before its route, on
  the same extraction), and its route had left 1,505 markers after its
  first pass when this record was written. Its result, and the route of
  every net with the untouched clock nets' wires kept (commit f79d9c2), are
  not known.

* On build C the changed slice fails sign-off on setup, clock slew, one
  data slew and the frozen clock tree (section 16), so the top's sign-off
  with it, flat timing of the changed design, the scan and reset
  simulations on its netlists, the target script on it, ``make views`` and
  the release were not run in this build.
* Cells added: 2,896 patch cells, 704 at placement, 138 at global route and
  28 in the repair stage come to 3,766 against the goal of 3,700 on build C
  (sign-off). The global route's 130 hold buffers mostly answer estimates on
  frozen paths (section 16); a repair at global route that holds frozen
  endpoints out of its hold repair is the next attempt and has not been
  tried.
* Nets rerouted: the route of every net (28,904 nets on build C, 21,047
  counted by the sign-off command) misses the goal of 6,000, as in section
  13; see signoff/pending.
* The top with the changed slice is now a database read from the signed-off
  top's DEF with the changed slice's abstract (``flow/eco_top.tcl``). A
  database written from the frozen one is the same file, and the sign-off
  command refused it as its own start (``ERROR frozen: frozen.start is the
  final layout itself``). Its frozen check against the DEF passed 7 of 7
  items in a scratch run (``--only frozen``) on the database of that
  construction.
