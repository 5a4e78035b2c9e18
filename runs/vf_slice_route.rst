..
   ===========================================================================
   vf_slice_route.rst    Clock tree and routing of the slice
   ===========================================================================

###################################
Slice clock tree and routing, run 1
###################################

The placed and stitched slice was taken through the clock trees, global
route with repair, and detailed route with ``make vf_slice-route`` (stages
cts, grt and route of flow/backend.mk). Timing in the flow loads the slow
and fast corners in one session, with placement parasitics after the tree
and global-route parasitics after global routing. Latencies are late at the
slow corner and early at the fast one.

1 Clock trees
=============

The four SRAM clock pins were taken off ``clk`` before the tree was built.
Each then got a copy of the leaf buffer nearest to it, placed beside the
macro and driven from that leaf's own net, so the macros are clocked at the
registers' depth. Clock wires were estimated with the M5 resistance, and the
tree uses BUFx12 in LVT, the flavour of the flip-flops. The tree builder
made 111 buffers for the 1,946 free registers of ``clk``, four levels deep,
and a small tree of three buffers behind each of the 97 clock gates:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 97 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1946 sinks.
   [INFO CTS-0018]     Created 111 clock buffers.
   [INFO CTS-0013]     Maximum number of buffers in the clock path: 4.

The constraints were then read again with the tree built, so that the port
budgets count from the mean register arrival, and setup and hold were
repaired with a hold margin of 10 ps. The following table gives the figures
after the tree and after global routing.

.. list-table:: Slice after the clock tree and after global routing
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Clock tree
     - Global route
   * - Setup WNS, slow
     - +5.5 ps
     - +0.3 ps
   * - Setup TNS, slow
     - 0.0 ps
     - 0.0 ps
   * - Hold WNS, fast
     - +6.4 ps
     - +9.8 ps
   * - Hold TNS, fast
     - 0.0 ps
     - 0.0 ps
   * - ``clk`` latency mean, slow and fast
     - 255.6 ps and 126.3 ps
     - 270.7 ps and 135.2 ps
   * - ``clk`` skew, slow and fast
     - 104.0 ps and 49.6 ps
     - 158.5 ps and 89.4 ps
   * - Port registers from the mean, slow
     - 23.1 ps
     - 28.8 ps
   * - Clock pin slew, slow
     - 43.2 ps
     - 60.4 ps
   * - ``ring_clk`` latency mean, slow, and skew
     - 109.2 ps and 3.9 ps
     - 112.2 ps and 4.4 ps
   * - Slew and capacitance violations
     - 0 and 0
     - 0 and 0
   * - Instances (no fill), buffers
     - 26,953 and 5,998
     - 27,811 and 6,856
   * - Standard-cell area
     - 4,246 um2
     - 4,310 um2
   * - Global route overflow
     - (not routed)
     - 0

Sign-off holds the port registers to 5% of the period (55.5 ps) from the
mean, and the clock pin slew to 60 ps at the typical corner, so both stand
with margin, the slew because the slow corner's 60.4 ps is the worst case.
Most of the skew lies between the clock gates and the free registers: the
tree builder clocks the 97 gates as macro sinks at about 137 ps, against
259 ps at the registers (slow), and their own small trees follow.

The cost of the tree is in hold. 3,878 endpoints missed hold after the
tree, nearly all of them scan inputs (``SI``), where a flip-flop's output
drives the next one's scan input directly and the stitching by location
pairs registers on different leaves. The timer keeps the ``SI`` hold check
with scan_en held at 0, and shift needs it anyway. Repair inserted 4,258
hold buffers after the tree, and the repair at global route added 858 more
cells, most of them hold buffers. The standard-cell area grew from 3,760 um2
at placement to 4,310 um2.

2 Global route
==============

Global routing was limited to M2 to M6 for signals (M4 to M6 for clocks),
with the M6 bands as obstructions and a capacity reduction of 25% on every
layer. The first pass overflowed and the extra iterations cleared it. The
following table gives the final usage.

.. list-table:: Global route usage
   :header-rows: 1
   :widths: 25 25 25 25

   * - Layer
     - Resource
     - Demand
     - Usage
   * - M2
     - 216,945
     - 75,547
     - 34.8%
   * - M3
     - 315,575
     - 143,270
     - 45.4%
   * - M4
     - 244,976
     - 29,608
     - 12.1%
   * - M5
     - 262,490
     - 28,587
     - 10.9%
   * - M6
     - 128,160
     - 1,767
     - 1.4%

The wire length was 207,285 um with no overflow on any layer.

3 Detailed route
================

Detailed routing started from the global route with the setup slack at
+0.3 ps. The first pass left 9,986 markers, most of them end-of-line and
spacing on M2 and M3 around the cells' pins, and 278 warnings that the
macro pins of ``gen_way[0]`` and ``gen_way[2]`` lie off the routing grid:

.. code-block:: text

   [WARNING DRT-0418] Term gen_way\[0\].u_sram.u_macro/rd_out[17] has no pins on routing grid
   [INFO DRT-0199]   Number of violations = 9986.

The markers fell in each pass, but each pass took 17 to 25 minutes on
eight threads. The following table gives the passes up to the time of this
record.

.. list-table:: Detailed route passes
   :header-rows: 1
   :widths: 30 35 35

   * - Pass
     - Markers after it
     - Elapsed
   * - 0
     - 9,986
     - 17 min
   * - 1
     - 1,811
     - 25 min
   * - 2
     - 1,078
     - 18 min

After the third pass the largest groups were on M4 (200 shorts, 138
spacing and 80 off-grid shapes) and on M3 (137 spacing). M4 carries the
macro pins, and two of the four macros have every pin off the M4 tracks
(the slice placement record notes why), so these markers are expected to
stay around the macro pins. Their places were not yet written out, so this
is not confirmed.

The run stopped during its fourth pass without writing a routed database.
Its log ends in that pass with no error, and the cause of the stop was not
found.

4 Run 2, on the current floorplan
=================================

The floorplan of run 1 kept 14 M6 bands for the top, against the 15 that a
third of the tracks needs (``runs/placement_bands.rst``). Run 2 took the
slice from a clean clone of commit 973422f, with 15 bands and the test
controls repaired at placement, through the clock tree and global route with
``make vf_slice-grt`` at four threads. The following table compares it with
run 1.

.. list-table:: Runs 1 and 2 after the clock tree and global route
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Run 1, tree
     - Run 1, route
     - Run 2, tree
     - Run 2, route
   * - Setup WNS, slow
     - +5.5 ps
     - +0.3 ps
     - +21.1 ps
     - +53.3 ps
   * - Hold WNS, fast
     - +6.4 ps
     - +9.8 ps
     - +4.4 ps
     - +6.6 ps
   * - ``clk`` skew, slow
     - 104.0 ps
     - 159.1 ps
     - 100.5 ps
     - 159.1 ps
   * - Port registers from the mean
     - 23.1 ps
     - 29 ps
     - 21.1 ps
     - 26.3 ps
   * - Clock-pin slew, slow
     - 43.2 ps
     - 60.4 ps
     - 42.1 ps
     - 52.2 ps
   * - Global-route overflow
     - none
     - 0
     - none
     - 0
   * - Instances
     - 26,953
     - 27,811
     - 26,979
     - 28,037

The global route of run 2 used 24.0% of the routing resources. Its
detailed route, at eight threads, left 9,333 markers after its first pass
of 15.5 minutes, against 9,986 in run 1, with the same 278 warnings of
macro pins off the routing grid:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 9333.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Rect Only            0      0      0      0      0    284      0      0      0      0
   Short                0    734     37    217      9    306     81     55      1      3
   eolKeepOut           0   2076      0    319      0    236      0     27      0      5

It had not finished when this record was written.

5 Run 3, macros on the M4 tracks
================================

Run 2's warnings came from the macro placement. The pins of the
``fakeram_256x64`` lie every 0.288 um from 0.060 um above the macro's origin,
so a macro in R0 puts them on the M4 tracks (0.012 um plus multiples of
0.048 um) only when its origin is a multiple of 0.048 um, and one in MX only
when its origin is 0.024 um off that. Of the four macros only ``gen_way[1]``
met this. The floorplan now places each macro on the nearest such step, at
least one row from its neighbour, and the floorplan check fails any macro
signal pin off the tracks. On the database of run 2 the check reports 138
pins off the tracks on each of three macros. The gaps between the macros
are now 0.288 um, 0.312 um and 0.288 um.

Run 3 took the slice with this floorplan from synthesis to detailed route
(``make vf_slice-route``, eight threads, the working tree of commit
c3fc106). No ``DRT-0418`` warning remained. The following table gives its
figures.

.. list-table:: Run 3 by stage
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Placement
     - Clock tree
     - Global route
   * - Setup WNS, slow
     - +89.4 ps
     - +58.4 ps
     - +25.3 ps
   * - Hold WNS, fast
     - -3.2 ps
     - +5.7 ps
     - +7.6 ps
   * - ``clk`` latency mean and skew, slow
     - ideal
     - 258.8 ps and 107.4 ps
     - 274.6 ps and 137.2 ps
   * - Port registers from the mean, slow
     - ideal
     - 19.8 ps
     - 28.5 ps
   * - Instances and buffers
     - not counted
     - 27,086 and 6,131
     - 27,908 and 6,953
   * - Global-route overflow
     - none
     - none
     - 0

The detailed route converged as follows:

.. list-table:: Detailed route passes of run 3
   :header-rows: 1
   :widths: 30 35 35

   * - Pass
     - Markers after it
     - Elapsed
   * - 0
     - 8,519
     - 13.7 min
   * - 1
     - 1,201
     - 20.8 min
   * - 2
     - 623
     - 15.4 min
   * - 3
     - 10
     - 10.1 min
   * - 4 and 5
     - 5
     - 6.9 min

The five markers left were one spacing marker on M3 and two spacing and two
end-of-line markers on M6:

.. code-block:: text

   Viol/Layer          M3     M6
   Metal Spacing        1      2
   eolKeepOut           0      2

The sixth pass was a stubborn-tile pass at about 7 minutes for each pass,
and the run was stopped in it, since the flow scripts had changed for the
top in the meantime and the slice had to be built again. No routed database
was written. The route stage now stops after eight passes and reports the
markers left.

6 Run 6, the routed slice
=========================

Run 4 freed the kit's HB delay cells for every repair. ``buffer_ports`` then
chose HB3xp67 for all 143 port buffers, and the setup slack after the tree
fell from +58.4 ps to +13.5 ps, so run 4 was dropped in its detailed route.
The delay cells are now freed only around the hold repairs. Run 5 was
stopped when that was found. Run 6 took the slice from the floorplan to the
hand-off views with ``make vf_slice-views`` at eight threads, on the working
tree of commit 3722e97 with the GDS fix of the commit after it. The
following table gives its figures by stage, at the slow corner for setup and
the fast corner for hold.

.. list-table:: Run 6 by stage
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Clock tree
     - Global route
     - Fill
     - Extracted
   * - Setup WNS
     - +58.5 ps
     - +24.8 ps
     - +24.8 ps
     - +47.7 ps
   * - Hold WNS
     - +5.7 ps
     - +10.0 ps
     - +10.0 ps
     - +7.9 ps
   * - ``clk`` latency mean and skew
     - 258.8 ps, 47.5 ps
     - 281.5 ps, 108.1 ps
     - 281.5 ps, 108.1 ps
     - 252.0 ps, 100.3 ps
   * - Port registers from the mean
     - 19.8 ps
     - 57.4 ps
     - 57.4 ps
     - 45.9 ps
   * - Clock pin slew
     - 46.7 ps
     - 52.3 ps
     - 52.3 ps
     - 48.4 ps
   * - Instances, buffers
     - 26,614, 1,827
     - 26,808, 1,827
     - 26,808, 1,827
     - 26,808, 1,827
   * - Standard-cell area
     - 4,357.5 um2
     - 4,377.3 um2
     - 4,377.3 um2
     - 4,377.3 um2

The fill stage times global-route parasitics and the final stage the
extracted ones. Hold repair after the tree added 3,832 cells, delay cells
and buffers, for 3,884 endpoints. The global route used M2 to M6 with no
overflow (M3 45.8%, M2 34.5%, M6 1.5%). The detailed route ended with no
marker after its fifth pass, in 66 minutes:

.. list-table:: Detailed route passes of run 6
   :header-rows: 1
   :widths: 30 35 35

   * - Pass
     - Markers after it
     - Elapsed
   * - 0
     - 8,415
     - 13.6 min
   * - 1
     - 1,037
     - 21.6 min
   * - 2
     - 524
     - 17.8 min
   * - 3
     - 17
     - 9.9 min
   * - 4 to 6
     - 6, 6 and 0
     - 3.0 min

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 08:14:48, elapsed time = 01:05:59, memory = 12550.63 (MB)

The routed slice is shown in ``runs/vf_slice_route.png``.

7 Run 7, from a clean checkout
==============================

Run 7 is the slice of ``make signoff`` in a clean checkout with an empty
build folder, at eight threads, built at commit 0193733 and carried through
the new ECO stage at commit bf3f981. Its synthesis, scan netlist and clock
tree stage gave exactly the figures of run 6. From global route on it
differs (58 fewer cells added by the repairs there), which was not traced to
its cause. The ECO stage found no miss on the extracted slice and passed it
on unchanged. The following table compares the two runs.

.. list-table:: Runs 6 and 7
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 6
     - Run 7
   * - Setup WNS, clock tree and global route
     - +58.5 ps, +24.8 ps
     - +58.5 ps, +22.2 ps
   * - Hold WNS at FF, global route
     - +10.0 ps
     - +9.9 ps
   * - Port registers from the mean, global route
     - 57.4 ps
     - 58.6 ps
   * - Detailed route
     - 8,415 markers after pass 0, none after pass 6, 66 min
     - 8,454 markers after pass 0, none after pass 6, 47 min
   * - Setup and hold WNS, flow extraction
     - +47.7 ps, +7.9 ps
     - +55.3 ps, +7.2 ps
   * - Port registers from the mean, flow extraction
     - 45.9 ps
     - 46.1 ps
   * - Instances, standard-cell area
     - 26,808, 4,377.3 um2
     - 26,750, 4,371.3 um2

8 Faults found and fixed
========================

Unbuffered test controls
   ``scan_en`` and ``test_mode`` are held at 0 by case analysis in the
   functional constraints, which keeps both ``buffer_ports`` and
   ``repair_design`` off their nets. ``scan_en`` reached all 6,357 scan
   flip-flops from the port (34 ns of slew), and ``test_mode`` the 97 clock
   gates over 70 um of M2 and M3 (441 ps at the gates, against a limit of
   320 ps). The clock tree stage now buffers both ports and repairs their
   nets with the case analysis lifted, and the global route stage repairs
   them again with the routed parasitics.

SRAM clock pins on one leaf
   Hung directly on the nearest leaf net, two SRAMs shared one leaf, and the
   clock slew at their pins reached 231 ps. Each SRAM now has its own copy
   of the nearest leaf buffer.

Tree builder dummy loads
   ``clock_tree_synthesis`` stopped at ``CTS-0118`` (no physical master for
   the dummy cell CKINVDCx6p67_ASAP7_75t_R), so the tree is built without
   dummy loads.

The following table shows these faults before and after their fixes.

.. list-table:: Faults before and after
   :header-rows: 1
   :widths: 50 25 25

   * - Check
     - Before
     - After
   * - Slew violations after the tree
     - 6,460
     - 0
   * - Slew violations at global route
     - 63
     - 0
   * - Clock slew at the SRAM pins, slow
     - 231 ps
     - 43 ps

9 Not checked
=============

Runs 1 to 5 wrote no routed database. Run 7 is the slice that the top of the
clean-checkout run uses, and the sign-off runs of runs 6 and 7 are recorded
in ``runs/signoff.rst``. The router's markers were counted by the router
alone, and the kit's DRC deck ran in the sign-off command on a sample of the
die's windows only.
