..
   ===========================================================================
   signoff.rst    Sign-off runs of both levels
   ===========================================================================

######################
Sign-off runs
######################

The sign-off command was run on each routed level in both modes at the slow,
typical and fast corners, with power from the sustained workload of the
bench and 3 mW for each SRAM. ``runs/signoff.csv`` holds the recorded
figures: the slice's from build A of commit 5fba67f, the top's from build
A's top rebuilt at commit e6b4c95 (section 1).
``make signoff`` compares every run with it, and ``make record`` writes it
after a deliberate change.

1 Build A of commit 5fba67f
===========================

A clean clone of commit 5fba67f was built at eight threads into an empty
folder with ``make vf_top-views``, the first build with the balanced clock
trees, the arbiter change and the record compared by ``make signoff``. Its
slice reached its views and GDS, and the sign-off command, run with
``--record`` because the figures change on purpose (balanced trees,
latency 9), gave:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 91 (control): rtl/vf_snapshot_xfer.sv:35
   SIGNOFF PASS vf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first call of the command on the same build failed ``drc`` and ``lvs``
with no GDS, because ``make vf_top-views`` writes the slice's GDS only when
the top reaches its own GDS stage; ``make vf_slice-gds`` wrote it, and the
call above followed. The following table gives the slice's figures against
those of slice run 7.

.. list-table:: Slice sign-off figures, build A and slice run 7
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Build A (5fba67f)
     - Slice run 7 (e16f93f)
   * - Setup slack, ``func`` SS
     - +62.3 ps, ``u_ingress.front_valid`` to the ICG of ``u_head_gate``
     - +48.6 ps
   * - Hold slack, worst of both modes and all corners
     - +9.0 ps at FF (+22.3 ps at SS)
     - +7.2 ps at FF
   * - ``clk`` port registers from the mean, SS (limit 55.6 ps)
     - 16.1 ps
     - 41.9 ps
   * - Clock pin slew, TT (limit 60 ps)
     - 39.6 ps
     - 44.3 ps
   * - Data slew, SS (limit 320 ps)
     - 287.9 ps
     - 268.5 ps
   * - Static drop, VDD and VSS (limit 0.5%)
     - 0.270% and 0.298%
     - 0.270% and 0.265%
   * - Power on the workload run, TT
     - 30.63 mW
     - 29.77 mW
   * - Cell area after routing
     - 4,379.2 um2
     - 4,314.4 um2
   * - DRC markers judged
     - 0, on 36 of the die's 126 windows
     - 0, on 36 of the die's 126 windows
   * - Mutants caught
     - 30 of 30, 19 of 20 (survivor 91)
     - 29 of 30, 19 of 20
   * - Bench throughput, uncontended latency
     - 2.6401, 9 cycles
     - 2.6401, 8 cycles

A later run of the sign-off command on the same slice, without
``--record``, passed again with the record compared (``PASS record 17 of 17
items passed``, ``SIGNOFF PASS vf_slice: 29 passed``). It was needed because
a dry run of ``make signoff`` (``make -n``) runs a recipe that calls make
in full, and so started the sign-off command, which emptied the slice's run
folder.

The top of build A was routed to its GDS and the sign-off command was run on
it with ``--record``, since the top's figures change on purpose (balanced
trees, arbiter change). It failed one check:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 63.623 ps (at most 60), route_data[195]$_DFF_P_/CLK; 1 of 4401 pins over
         fail slew/shift/TT: 63.623 ps (at most 60), route_data[195]$_DFF_P_/CLK; 1 of 4401 pins over
   PASS  mutants      2 of 2 items passed
         note: survivor 96 (control): rtl/vf_sync.sv:16
         note: survivor 101 (control): rtl/vf_snapshot_xfer.sv:35
   SIGNOFF FAIL vf_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The figures that the command wrote to the record are not committed, since
the run failed. The pin is a register of the router's slice 3 data gate,
whose tree the tree stage cut into stretches of equal sink count. One
stretch held four sinks within 11 um of each other and a fifth 84 um away,
where the clock reached 68.8 ps of slew at SS and 63.6 ps at TT. The stretch
was formed in the tree stage and kept to the final database. The tree
stage now halves every stretch that still spans more than 40 um, and the
top is built again from its tree stage. Every other check passed, with the
following figures against those of top run 6.

.. list-table:: Top sign-off figures, build A and top run 6
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Build A (5fba67f)
     - Top run 6 (e16f93f)
   * - Setup slack, ``func`` SS
     - +45.7 ps
     - +53.0 ps
   * - Hold slack, worst of both modes and all corners
     - +9.3 ps at FF
     - +5.2 ps at FF
   * - ``clk`` port registers from the mean, SS (limit 55.6 ps)
     - 14.8 ps
     - 32.0 ps
   * - Clock pin slew, TT (limit 60 ps)
     - 63.6 ps at one pin (fails)
     - 38.3 ps
   * - Static drop, worst rail (limit 2.5%)
     - 1.99% (VSS)
     - 1.82% (VSS)
   * - Power on the workload run, TT
     - 130.67 mW
     - 126.69 mW
   * - Cell area, wire length
     - 3,476.3 um2, 203,537 um
     - 3,354.8 um2, 199,044 um
   * - Mutants caught
     - 30 of 30, 18 of 20 (survivors 96 and 101)
     - 30 of 30, 18 of 20 (survivors 96 and 101)

The top was then built again from its tree stage with the stretches
halved (commit e6b4c95, 32 stretches cut again). The pin of the failing run
now has a buffer of its own, the worst clock pin slew of the flow's final
report fell from 68.8 to 56.4 ps at SS, and the ECO stage found nothing to
repair. The row of ``signoff/pending`` for the clock slew was removed, since
the command fails a row under which nothing fails, and the sign-off command
on the rebuilt top, with ``--record``, gave:

.. code-block:: text

   PASS  clocks       16 of 16 items passed
   SIGNOFF PASS vf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Top sign-off figures, build A rebuilt
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Build A, top rebuilt (e6b4c95)
   * - Setup and hold slack, worst of both modes and all corners
     - +29.6 ps, +7.5 ps
   * - ``clk`` skew and port registers from the mean, SS
     - 34.3 ps, 14.7 ps
   * - Clock pin slew, TT (limit 60 ps)
     - 52.4 ps
   * - Static drop, worst rail (limit 2.5%)
     - 1.98%
   * - Power on the workload run, TT
     - 130.78 mW
   * - Cell area, wire length
     - 3,491.6 um2, 203,264 um
   * - Mutants caught, all and control
     - 100%, 90%

The figures that this run wrote to ``runs/signoff.csv`` are the top's
record from now on, since the trees and the arbiter change them on purpose.
``make dft DFT_STAGE=6_final.v`` on the rebuilt top, at commit ab63cd0,
passed the scan shift of every chain of both levels (top 369 s, slice
77 s) and the four-state reset simulations of the synthesis and final
netlists of both levels (``SCAN PASS`` and ``RESET PASS`` each time).
The figures of flat timing below are of the first top of build A; flat
timing of the rebuilt top is given in the Tacora-VF integration notes,
section 8.

Flat timing of build A's slice and top (``make flat-timing``) passed in both
modes at SS and FF: setup +41.6 ps and hold +22.0 ps in ``func`` at SS, hold
+9.0 ps at FF in both modes. Every pin group is within its share on both
sides (Tacora-VF integration notes, section 8). ``make dft DFT_STAGE=6_final.v``
passed the scan shift of all chains at both levels and the four-state reset
simulations. ``make check-targets`` failed two of its ten targets:

.. code-block:: text

   FAIL  clk skew             56.5 ps (u_slice0)       at most 55.5 ps a level
   FAIL  slice clk offset     +23.1 ps (u_slice1)      within 15 ps of the top
   PASS  top clk insertion    466.8 ps                 330 to 500 ps
   PASS  slice clk insertion  239.7 to 241.3 ps        150 to 440 ps
   FAIL  2 of 10 targets

The slice's own skew is 56.5 ps in its final report too, 1.0 ps over, and
the slice is the frozen start of the late change, so it stays as built. The
top balanced each slice branch against the slice's model on its global
routes, and the extracted branches came out 13 to 38 ps faster than
estimated there, each by a different amount, which leaves slices 0 and 2
about 20 ps early and slice 1 23.1 ps late. A balance of the branches on the
extracted parasitics after the route has not been written. The top's mean
insertion read 518.2 ps at global route and 466.8 ps at final, within its
range.

The bench of the late change (``make check-bench-slice-eco`` and
``check-bench-top-eco`` at commit 431e882) caught 30 of 30 and 19 of 20
mutants at the slice and 30 of 30 and 17 of 20 at the top, with these
survivors:

.. list-table:: Survivors of the late change's bench
   :header-rows: 1
   :widths: 22 78

   * - Mutant
     - Reason
   * - slice 92, top 107
     - ``rtl/vf_snapshot_xfer.sv:35``: the ring-side copy of a counter
       snapshot is loaded while the acknowledge is low instead of when
       request and acknowledge agree, so a snapshot is never older, only
       sometimes newer. The Tacora-VF interface, section 9.4, bounds only
       its age.
   * - top 100
     - ``rtl/vf_sync.sv:16`` in the CONTROL crossing of slice 3: the
       loaded flag stays 0, so CONTROL is copied again and again and a new
       ENABLE takes 24.4 ns instead of 4.4 ns, within the 8 ``ring_clk``
       cycles that the interface, sections 8.1 and 9.2, allows.
   * - top 92
     - ``rtl/vf_event_xfer.sv:36``: the release crossing's pending flag
       loses its ring reset, but the reset holds the node in its skip state
       for two edges, and the flag's own clear then acts as the reset would.
       No port shows it.

Build B, the second clean clone of commit 5fba67f (Tacora-VF repeatability
runs, sections 3 and 4), was moved to commit f24e907 once its top had been
built with the same flow as A's rebuilt top, and the sign-off command ran
on both levels without ``--record``, at four jobs, so that each run was
compared with the record. Both passed, with every recorded figure equal:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 658 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 2918 s
   PASS  mutants      2 of 2 items passed, 2953 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A first top run had been started before the slice's and gave ``ERROR``
on ``ir``, which reads the slice's sign-off report, since that report did
not yet exist in B's folder. It was stopped, and the top ran again after
the slice.

2 Clean-checkout run
====================

A clone of the repository with an empty build folder was built at eight
threads with ``make vf_slice-views`` at commit 0193733 and then ``make
signoff``, which the ECO stage stopped at commit 7343593 (GRT-0116 on the
top) and which was run again at commits bf3f981, ebfc381 and e16f93f as the
ECO and swap stages were changed. Every stage ran again only where the
content of its inputs changed, so the build is that of commit e16f93f: slice
run 7 (``runs/vf_slice_route.rst``) and top run 6
(``runs/vf_top_repair.rst``). The last call gave:

.. code-block:: text

   SIGNOFF PASS vf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   FAIL  record       16 of 17 items passed, 0 s
         fail cell_area_um2: 3354.8, recorded as 3220.4 (within 64.4)
   SIGNOFF FAIL vf_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
   SCAN PASS  (both levels, every chain at its traced length)
   RESET PASS (synthesis and final netlists of both levels)
   VERDICT PASS flat 6_final func slow:  setup WNS 58.1 ps, hold WNS 17.0 ps
   VERDICT PASS flat 6_final func fast:  setup WNS 295.2 ps, hold WNS 2.5 ps
   VERDICT PASS flat 6_final shift slow: setup WNS 745.8 ps, hold WNS 17.0 ps
   VERDICT PASS flat 6_final shift fast: setup WNS 877.0 ps, hold WNS 2.5 ps
   PASS  all 6 targets

The top's one failed check compares the run's figures with
``runs/signoff.csv``, which still held those of top run 3. The same layouts
were then run again with ``--record``, which wrote their figures, and gave:

.. code-block:: text

   SIGNOFF PASS vf_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS vf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The Makefile then passed ``--record`` itself, which it no longer does. The following table gives the
main figures of the clean-checkout run.

.. list-table:: Sign-off figures, clean-checkout run
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Slice run 7
     - Top run 6
   * - Setup slack, ``func`` SS
     - +48.6 ps, ``req_valid`` to the ICG of ``u_ingress.u_copy_gate``
     - +53.0 ps, ``req0_valid`` to ``u_ingress0.ready``
   * - Hold slack, worst of both modes and all corners
     - +7.2 ps at FF
     - +5.2 ps at FF, ``arbiter_data[46]`` to ``route_data[109]`` (SI)
   * - ``clk`` port registers from the mean, SS (limit 55.6 ps)
     - 41.9 ps
     - 32.0 ps
   * - Clock pin slew, TT (limit 60 ps)
     - 44.3 ps
     - 38.3 ps
   * - Data slew, SS (limit 320 ps)
     - 268.5 ps
     - 314.4 ps
   * - Static drop, VDD and VSS
     - 0.270% and 0.265% (limit 0.5%)
     - 1.787% and 1.816% at the assumed bumps (limit 2.5%)
   * - Summed drop of both levels (limit 3%)
     - VDD 0.27% + 1.79% = 2.06%
     - VSS 0.26% + 1.82% = 2.08%
   * - Power on the workload run, TT
     - 29.77 mW, the four SRAMs at 3 mW each included
     - 126.69 mW, the four slices included
   * - DRC markers judged
     - 0, on 36 of the die's 126 windows
     - 0, on 126 of the die's 629 windows
   * - Cells after synthesis, cell area after routing
     - 20,748, 4,314.4 um2
     - 15,715, 3,354.8 um2
   * - Mutants caught
     - 29 of 30, 19 of 20 (survivors 15 and 91)
     - 30 of 30, 18 of 20 (survivors 96 and 101)
   * - Coverage, bench throughput
     - 100% lines and branches, 2.6401 operations per cycle
     - 100% lines and branches, 2.6401 operations per cycle

The markers of the rules that the kit's own blocks break too (16,777 at the
slice and 34,952 at the top, in 13 and 16 rules) are not judged by the
command. Slice mutant 21 is now caught by the shortest ring reset of the
bench's ``ring_reset`` run. Mutant 15 differs from the design only when two
COMMAND writes come 4 or 5 ``ring_clk`` edges apart, where the Tacora-VF
interface, section 9.2, allows a single injection, and mutants 91 and 101
only refresh the counter snapshot more often. Top mutant 96 keeps the
CONTROL crossing transferring, which only lengthens the delay of a CONTROL
write within the 8 ``ring_clk`` cycles that the specification allows. No
test was written for these four, since the specification allows their
behaviour.

Flat timing of both levels (``make flat-timing`` on top run 6 with slice
run 7 in each copy) met every path in both modes at SS and FF. The following
table gives its worst slacks and the worst hold path of each class at FF.

.. list-table:: Flat timing, clean-checkout run
   :header-rows: 1
   :widths: 22 18 18 42

   * - Mode and corner
     - Setup WNS
     - Hold WNS
     - Worst hold path
   * - ``func`` SS
     - +58.1 ps
     - +17.0 ps
     - inside a slice, ``u_slice2/u_ingress.port_word[42]`` (SI)
   * - ``func`` FF
     - +295.2 ps
     - +2.5 ps
     - ``u_slice1/dec_data[16]`` into ``arbiter_data[64]`` (slice to top)
   * - ``shift`` SS
     - +745.8 ps
     - +17.0 ps
     - the same path
   * - ``shift`` FF
     - +877.0 ps
     - +2.5 ps
     - the same path; the top's inputs hold +26.5 ps (``req2_data[11]``)

Every crossing of the slice boundary met its setup path. Compared with the
specification's budgets of section 8, three pin groups in ``func`` use more
than their share while their paths still meet: ``req_valid`` of
``u_slice1`` on the slice's side by 7.1 ps, and ``dec_valid`` of
``u_slice2`` and ``u_slice3`` on the top's side by 163.4 ps and 173.5 ps.
In ``shift`` the top's side of the five ``scan_in`` groups of ``u_slice0``
takes 84 to 106 ps more than its 4 ns share.

3 Slice, run 6
==============

The first run of the slice failed in one check. Removal at the two stages of
the ``clk`` reset synchronizer missed in ``shift`` at every corner:

.. code-block:: text

   FAIL  slack        42 of 45 items passed, 372 s
         fail removal/shift/SS: -0.025902 ns (at least 0), rst_n to u_clk_reset.stage2$_DFF_PN0_/RESETN;
              4 of 4 endpoints miss, by 0.09469 ns in all

In ``shift`` the tester drives ``rst_n`` against ``clk`` at the mean clock
arrival, and the synchronizer's stages are clocked late in the slice's tree.
Their value is not used in that mode, because ``test_mode`` puts the reset
pin on the synchronizer's output, and they are in no scan chain. The shift
constraints of both levels now leave their removal untimed, and
``formal/reset_bypass.ys`` proves with sat that the synchronized reset equals
the pin whatever the two stages hold while ``test_mode`` is 1. The proof
fails with ``test_mode`` at 0. With the new constraints the slack,
exceptions, sdc and constrained checks passed, and the slice was run whole
again:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS vf_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The following table gives the main figures of that run.

.. list-table:: Slice sign-off, second run
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Setup slack, ``func`` SS
     - +38.8 ps, ``req_valid`` to the ICG of ``u_ingress.u_copy_gate``
   * - Hold slack, worst of both modes and all corners
     - +7.9 ps
   * - ``clk`` port registers from the mean arrival, SS
     - 41.5 ps (at most 55.6 ps)
   * - Clock pin slew, TT
     - 41.0 ps (at most 60 ps)
   * - Static drop, VDD and VSS
     - 0.270% and 0.265% (at most 0.5%)
   * - Power on the workload run, TT
     - 29.77 mW, the four SRAMs at 3 mW each included
   * - DRC markers judged
     - 0, on 36 of the die's 126 windows
   * - Cells after synthesis, cell area
     - 20,748, 4,320.3 um2
   * - Mutants that survive
     - 15 and 21 of all modules, 91 of the control logic

Three mutants survive the bench, which is tested at the top with the four
slices inside it. Mutant 15 forces the acknowledge term of the COMMAND
crossing (``rtl/vf_event_xfer.sv``, line 43) and differs only when a second
COMMAND write follows the first within the crossing's round trip of about 8
``ring_clk`` cycles, which no run does. Mutant 21 holds the ring reset
inactive in the ring node's output valid (``rtl/vf_ring_node.sv``, line 80),
which the top's ring input hides, since it passes nothing until the third
edge after its own reset. Mutant 91 loads the counter snapshot on more
edges (``rtl/vf_snapshot_xfer.sv``, line 35), never with an older value, so
no read of the registers differs. Each is a weakness of the bench, which the
check's bars (85% and 70%) allow, and no run has yet been written for 15.

4 Top, runs 1 and 3
===================

The top was built with ``make vf_top-views`` at eight threads on the views
of the routed slice: clock trees with the slice branches of
``flow/slice_clocks.tcl``, global route with no overflow (+3.5 ps setup,
+10.0 ps hold), and a detailed route that reached no marker after its sixth
pass. The flow's extraction gave +12.7 ps of setup slack at SS and +2.1 ps
of hold at FF. Each slice's registers were within 47 ps of the mean arrival
of the top's registers (464.2 ps at SS). The routed top is shown in
``runs/vf_top_route.png``.

The first sign-off run of the top failed in three checks. Slack, crossings,
equiv, rtl, lvs, routing, bench and coverage passed:

.. code-block:: text

   FAIL  structure    5 of 6 items passed
         fail undriven: 5 undriven nets and pins not listed under [[allow]] what = "undriven":
              place2112.A, place2113.A, place2114.A, place2115.A, place2116.A
   FAIL  electrical   10 of 13 items passed
         fail slew/func/SS: 2 pins over; worst _16590_/A 0.3365 ns (at most 0.32), _14839_/Y 0.3272 ns
         fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_in[0], ..., scan_in[4]
   PASS  slack        36 of 36 items passed
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 68.885 ps (at most 60), route_data[114]$_DFF_P_/CLK; 14 of 4401 pins over

The five buffers were put on the ``scan_in`` nets by the repair in global
placement, while those nets still ran from the ports to the slices. The
chains were stitched after placement, and the stitch connected each port
straight to its chain and left the buffer with no driver and no load. The
two slew misses are long data nets driven by INVx1, which the repair at
global route saw within the limit. The clock slew misses are on the
router's gated ``data_clk`` trees, whose sinks the tree builder leaves
unclustered. Each is listed in ``signoff/pending``.

The drop check passed at the assumed bumps (84 points for each rail), and
gatesim, power, bench, coverage, mutants and levels passed. The DRC deck, on
126 of the die's 629 windows, failed three rules that the kit's own blocks do
not break, all in the top's power grid:

.. code-block:: text

   FAIL  drc          3 of 6 items passed, 1492 s
         fail rule/M6.W.2: 162 of 'Max. vertical width of M6 : 640nm'
         fail rule/M7.W.2: 167 of 'Max. horizontal width of M7 : 640nm'
         fail rule/V8.S.1-2: 17728 of 'Min. spacing between V8 : 57.nm'
   SIGNOFF FAIL vf_top (not signed off): 25 passed; failed: structure, drc, clocks, electrical

The stacks from the M5 straps to the 1.2 um M8 straps, and from the slices'
M6 straps to the 1.6 um M9 straps, leave landing pads on M6 and M7 as wide as
the strap above, and the slices' stacks use a cut pitch of 0.078 um on V8,
where the mesh's own M8 to M9 connection uses 0.114 um. The top's setup
slack in this run was +10.7 ps and its hold slack +2.1 ps, on 126.4 mW of
workload power with the four slices. The scan shift simulation and the
four-state reset simulation of the project (``make dft DFT_STAGE=6_final.v``)
passed on the final netlists of both levels, every chain flushed at its
traced length (slice 1,556, 1,555, 1,556, 1,555 and 135; top 7,290,
7,285, 7,290, 7,285 and 671 with the slices inside).

Top run 3 carried both fixes: the stitch removed five floating buffers, the
floorplan buffered 248 ports, and the grid's stacks take at most four cuts a
side with V8 at a 0.114 um pitch. Top run 2, with the stitch fix alone, was
stopped in its route for it. Run 3 reached no router marker after five
passes, with +29.0 ps of setup slack and +3.2 ps of hold in the flow's
extraction, and each slice's registers within 44 ps of the top's mean
(476.3 ps at SS). Its sign-off run gave:

.. code-block:: text

   FAIL  structure    6 of 7 items passed
         fail pending/*: nothing fails under the pending row vf_top:structure: remove the row
   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 5 pins over; worst _15317_/A 0.3928 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -8.5e-05 ns (at least 0), req3_data[53] to u_ingress3.port_payload[51]$_DFFE_PP_/D
   OPEN  clocks       14 of 16 items passed
         fail slew/func/TT: 64.753 ps (at most 60), route_data[166]$_DFF_P_/CLK; 12 of 4401 pins over
   FAIL  drc          3 of 4 items passed, 752 s
         fail pending/*: nothing fails under the pending row vf_top:drc: remove the row
   PASS  mutants      2 of 2 items passed
   SIGNOFF FAIL vf_top (not signed off): 24 passed; failed: structure, drc, slack; open: clocks, electrical

The deck found nothing in the three rules of the grid, on 126 of 629
windows. Setup slack was +35.9 ps, the drop 1.73% on VDD and 1.87% on VSS,
and the workload power 126.45 mW.

Structure and DRC failed only because ``signoff/pending`` still held the
rows of run 1, which the command asks to remove. With those rows removed and
the misses of run 3 listed, the same layout was run again whole:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
   OPEN  slack        34 of 36 items passed
   OPEN  clocks       14 of 16 items passed
   SIGNOFF OPEN vf_top (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

The port buffers pass. Five long nets miss the slew limit at SS, worse than in run 1
(392.8 ps against 320 ps), and one input misses hold at FF by 0.085 ps.

5 Flat timing of the earlier runs
=================================

``make flat-timing`` timed both routed levels as one netlist in OpenSTA,
with the flow's extracted parasitics of the top and of each slice copy by its
instance path, in each mode at SS and FF. The following table gives the run
on top run 1:

.. list-table:: Flat timing of the routed levels
   :header-rows: 1
   :widths: 20 20 20 40

   * - Mode and corner
     - Setup WNS
     - Hold WNS
     - Failing endpoints
   * - ``func`` SS
     - +30.8 ps
     - +5.1 ps
     - none
   * - ``func`` FF
     - +276.2 ps
     - -16.6 ps
     - 46, hold
   * - ``shift`` SS
     - +748.2 ps
     - +0.9 ps
     - none
   * - ``shift`` FF
     - +877.8 ps
     - -16.6 ps
     - 74, hold

On top run 3 flat timing gave the following:

.. list-table:: Flat timing of the routed levels, top run 3
   :header-rows: 1
   :widths: 20 20 20 40

   * - Mode and corner
     - Setup WNS
     - Hold WNS
     - Failing endpoints
   * - ``func`` SS
     - +45.5 ps
     - +15.2 ps
     - none
   * - ``func`` FF
     - +261.7 ps
     - -4.1 ps
     - 4, hold
   * - ``shift`` SS
     - +748.2 ps
     - -5.3 ps
     - 1, hold
   * - ``shift`` FF
     - +877.8 ps
     - -14.1 ps
     - 17, hold

Every miss of run 3 but one is at the top's request inputs
(``req3_data[53]`` the worst) and ``ring_in_data[6]``, timed against the
port budgets of the top's own constraints; the other is
``u_slice0/req_credit`` into the router at -0.3 ps. The following paragraphs
are about run 1.

At FF, 46 paths from the slices' ``dec_data`` registers into the arbiter's
capture registers miss hold by up to 16.6 ps, and ``req0_data[18]`` misses
by 5.4 ps at the top's input. The top alone, timed on the slice's fast model,
meets hold on the same paths. The likely cause is the balance of the
clocks: the slice's model gives the insertion delay of its slowest register
(274.3 ps at SS), against a mean of 252.0 ps, so the slices launch earlier
than the top's balance assumed. This was not traced path by path.

In setup at SS every crossing of the slice boundary met its path, and three
pin groups used more than their share of the budget of the specification,
section 8:

.. code-block:: text

   slice     pins           dir      slack       top   share     slice   share  verdict
   u_slice0  req_valid      in       423.6     213.4     667     474.0     444  slice over by 29.6
   u_slice2  dec_valid      out      197.7     753.5     667     159.8     444  top over by 86.9
   u_slice3  dec_valid      out      210.9     770.7     667     129.4     444  top over by 104.1

6 Build C, a clean checkout on a new machine
============================================

Build C is a clean checkout of commit 5ead6a2 on a replaced machine, built
from an empty build folder at eight threads: ``make vf_slice-views``, then
``make vf_top-views``, then the sign-off command on each frozen level
(``signoff run signoff/LEVEL.toml -j 4 --out build/signoff_runs/LEVEL``,
without ``--record``, so that the ``record`` check compares with
runs/signoff.csv), ``make flat-timing``, ``make dft DFT_STAGE=6_final.v``
and ``make check-targets``. These are the frozen steps of ``make signoff``,
run one by one so that the late change could be built beside them; ``make
signoff`` itself was not run.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... die_area_um2=12149 cell_area_um2=4379.2 power_mw=30.629 setup_slack_ns=0.062343 hold_slack_ns=0.009017

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: ... die_area_um2=60444 cell_area_um2=3491.6 power_mw=130.78 setup_slack_ns=0.029608 hold_slack_ns=0.007527

   VERDICT PASS flat 6_final func slow: setup WNS 33.1 ps (0 failing), hold WNS 18.1 ps (0 failing), ...
   VERDICT PASS flat 6_final func fast: setup WNS 282.1 ps (0 failing), hold WNS 7.5 ps (0 failing), ...
   VERDICT PASS flat 6_final shift slow: setup WNS 751.4 ps (0 failing), hold WNS 18.1 ps (0 failing)
   VERDICT PASS flat 6_final shift fast: setup WNS 879.6 ps (0 failing), hold WNS 7.5 ps (0 failing)
   PASS every pin group within its share on both sides

   FAIL  clk skew             56.5 ps (u_slice0)       at most 55.5 ps a level
   FAIL  slice clk offset     -28.9 ps (u_slice2)      within 15 ps of the top
   FAIL  2 of 10 targets

Both levels pass with the record compared, and every figure above is build
A's (section 1 and the README's table). The scan shift of all five chains
and the four-state reset simulations passed on the final netlists of both
levels (``SCAN PASS``, ``RESET PASS``). The target script fails the same two
clock targets as on build A, which stay in signoff/pending. The stage
outputs are compared with build C's manifest in Tacora-VF repeatability,
section 5.

7 Release runs of the frozen levels
===================================

The frozen levels of build C were run again with the release bars, from a
checkout of commit 9f4fb0a, whose frozen stages have the same inputs as
5ead6a2 (``signoff run signoff/LEVEL.toml -j 4 --release --out
build/signoff_release/LEVEL``). Both passed with the record compared:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The changed levels of build D (``runs/vf_slice_eco.rst``, section 19) were
run with the release bars from a checkout of commit 9f4fb0a with their
record rows. Both compare equal with the record and fail on what is open,
the goal of nets rerouted and, at the top, the slice's verdict:

.. code-block:: text

   FAIL  goals        2 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL vf_slice_eco (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

   FAIL  levels       0 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL vf_top_eco (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults

The changed levels of build E (``runs/vf_slice_eco.rst``, section 20, commit
a50b832) were first run with ``--record``, since the late change's clock
and the top's slice branches changed their figures, and then from a
checkout of commit d8f884d, which holds those rows, without it (``make
signoff``'s call, ``--out build/signoff_runs/LEVEL``) and with the release
bars (``--release --out build/signoff_release/LEVEL``):

.. code-block:: text

   OPEN  goals        2 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN vf_slice_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults

.. code-block:: text

   OPEN  levels       0 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN vf_top_eco (not signed off): 30 passed; open: levels; not applicable: antenna, rebuilt, faults

The top's ``frozen`` check passed with the 13 branch buffers of other
flavors counted as resized cells and listed under ``except``.

With the release bars both compare equal with the record and fail on what
is open, the goal of nets rerouted and, at the top, the slice's verdict:

.. code-block:: text

   FAIL  goals        2 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL vf_slice_eco (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

   FAIL  levels       0 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL vf_top_eco (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults

8 Not checked
=============

The SRAM has a typical timing view only, so paths that touch it are
estimates at the slow and fast corners. The kit has no LVS deck: the command
traced the GDS's metal and vias to the cells' pins and extracted no device.
The DRC deck ran on a sample of the die's windows, and the markers of twelve
rules that the kit's own blocks break too were not judged. The drop is
static, with the SRAM's power as the limits state it.

9 Build F: the frozen levels again, and the views' clock latency
================================================================

Build F is a clean build on a replaced machine (Tacora-VF repeatability,
section 6): every database and GDS of both frozen levels is build C's, and
the slice's Liberty views differ only in their minimum clock tree path at
``clk``, which now gives the earliest flip-flop (``flow/timing_view.tcl``,
commit 43cd26f). The sign-off command ran on each frozen level at six
jobs, without ``--record``, then ``make flat-timing`` (now with ``func`` at
TT) and ``make check-targets``:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   VERDICT PASS flat 6_final func slow: setup WNS 33.1 ps (0 failing), hold WNS 18.1 ps (0 failing), ...
   VERDICT PASS flat 6_final func typical: setup WNS 198.8 ps (0 failing), hold WNS 12.9 ps (0 failing), ...
   VERDICT PASS flat 6_final func fast: setup WNS 282.1 ps (0 failing), hold WNS 7.5 ps (0 failing), ...
   VERDICT PASS flat 6_final shift slow: setup WNS 751.4 ps (0 failing), hold WNS 18.1 ps (0 failing)
   VERDICT PASS flat 6_final shift fast: setup WNS 879.6 ps (0 failing), hold WNS 7.5 ps (0 failing)

   FAIL  clk skew             56.5 ps (u_slice0)       at most 55.5 ps a level
   FAIL  slice clk offset     -28.9 ps (u_slice2)      within 15 ps of the top
   PASS  slice view latency   2.9 ps off               within 8 ps of flat
   FAIL  2 of 11 targets

Both levels pass with the record compared, and the figures are build C's
(section 6). The two failing targets are the frozen design's, in
signoff/pending.

Flat timing now prints, without derates, the earliest and the latest
arrival at the flip-flops of the whole design and inside each slice
(``LATENCY`` lines). At SS, ``clk`` reaches the flip-flops of both levels
between 375.8 and 495.7 ps (top 413.1 to 465.6 ps) and the slices' clock
pins between 181.8 and 237.6 ps. The views against these figures
(``scripts/view_latency.py``, worst difference over ``clk`` and
``ring_clk``, minimum and maximum):

.. list-table:: Clock tree paths of the views against flat timing, build F
   :header-rows: 1
   :widths: 34 22 22 22

   * - View
     - SS
     - TT
     - FF
   * - slice, written by cdf8951 (build C's files)
     - 67.0 ps off
     - 42.9 ps off
     - 29.7 ps off
   * - slice, written by 43cd26f
     - 1.2 ps
     - 2.3 ps
     - 2.9 ps
   * - top, written by cdf8951's hand-off script
     - 254.2 ps off
     - 198.1 ps off
     - 166.1 ps off
   * - top, written by 43cd26f's hand-off script
     - 5.1 ps
     - 4.5 ps
     - 4.9 ps

The slice views of cdf8951 give an SRAM's clock pin as the earliest sink
(127.5 ps at SS against 193.0 ps at the first flip-flop in place). The top
views of cdf8951 stop at the slices' clock pins (241.5 ps at SS against
495.7 ps at the latest flip-flop). The top views in this table were
written from the frozen top's final database and the frozen slice's views
by the two scripts outside the build's stages, for this comparison; the
delivered top views are the changed design's (``make views``). The
remaining difference of the top's views is the top's own timing of the
slice clock pins, which loads each with the model's lumped pin capacitance
and reads it 3.9 ps later than flat timing, plus the slice view's ideal
edge; ``scripts/view_latency.py`` allows the two together (8 ps).

The changed design of build F was built beside the frozen top (``make -j2
vf_top-views vf_slice_eco``, then ``make vf_top_eco-views views``: ECO route
8 passes to 0 markers, repair 89 cells and 0 markers, 13 branch buffers
swapped at the top). ``vf_slice_eco`` ran without ``--record``;
``vf_top_eco``, whose configuration now names the patched sources
(commit a57fe4c), ran with ``--record``, since its bench and workload
change on purpose:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN vf_slice_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults
   figures: bench_ops_per_cycle=2.6228 ... power_mw=32.052 setup_slack_ns=0.004087 hold_slack_ns=0.004742

   PASS  mutants      2 of 2 items passed, 811 s
         note: survivor 92 (control): .../rtl/vf_event_xfer.sv:36: ...
         note: survivor 100 (control): .../rtl/vf_sync.sv:16: ...
         note: survivor 107 (control): .../rtl/vf_snapshot_xfer.sv:35: ...
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_ops_per_cycle=2.6228 ... bench_ops_per_cycle_at_cap=2.6212 ... power_mw=136.39 setup_slack_ns=0.029621 hold_slack_ns=0.007527
   SIGNOFF OPEN vf_top_eco (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

The slice's figures are build E's (section 7 and runs/vf_slice_eco.rst
section 20). The top's bench now runs the changed slices: 2.6228
operations per cycle where the frozen sources gave 2.6401, 30 of 30 and 17
of 20 mutants with the late change's three survivors of section 1, and
136.395 mW where the frozen activity gave 136.494 mW. These rows replace
the former ones in runs/signoff.csv; timing and layout figures are
unchanged. A second run without ``--record`` compared equal (``PASS
record 19 of 19``, ``SIGNOFF OPEN vf_top_eco``: 30 passed, open: levels).
Flat timing of the changed design (``make flat-timing-eco``)
passed in both modes at SS, TT and FF (func SS +32.1 ps setup, +18.1 ps
hold; FF +7.5 ps hold), and ``make check-targets-eco`` passed 11 of 12
targets, failing the changed slices' ``clk`` skew of 59.2 ps as on build E
(signoff/pending); its view rows:

.. code-block:: text

   PASS  slice view latency   3.3 ps off               within 8 ps of flat
   PASS  top view latency     6.3 ps off               within 8 ps of flat

.. list-table:: Delivered views of build F against flat timing of the changed design
   :header-rows: 1
   :widths: 34 22 22 22

   * - View
     - SS
     - TT
     - FF
   * - slice, written by cdf8951
     - 60.0 ps off
     - 38.8 ps off
     - 25.7 ps off
   * - slice, delivered
     - 1.6 ps
     - 2.7 ps
     - 3.3 ps
   * - top, written by cdf8951 (build E's 208.1 to 216.4 ps at SS)
     - 262.2 ps off
     - 204.7 ps off
     - 171.9 ps off
   * - top, delivered
     - 6.3 ps
     - 5.9 ps
     - 5.6 ps

The rows of cdf8951 were written from build F's changed databases by that
commit's scripts outside the build's stages; its top view at SS gives the
same 208.1 to 216.4 ps as build E's.
