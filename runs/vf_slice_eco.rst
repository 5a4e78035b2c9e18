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

7 Not run or not met
====================

* The route on the frozen ``6_final.odb`` stopped twice in its third pass
  on DRT-1231 (section 6). The repair on extracted parasitics, swap, fill,
  final netlist, GDS and views have not run once.
* Setup misses by 41.8 ps on placement parasitics at one endpoint before
  routing, on the frozen start. Timing on extracted parasitics is not known.
* The route of the change is nearly a route of the whole slice: 4,695 nets
  and about 2 hours on a shared machine before its stop. Whether a route of
  every net from the global guides would be quicker was not tried.
* Timing, DRC, LVS, drop and the other layout checks of the sign-off were not
  run on the changed slice.
