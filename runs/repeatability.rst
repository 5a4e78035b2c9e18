..
   ===========================================================================
   repeatability.rst    Builds of the same commit compared stage by stage
   ===========================================================================

##############################
Repeatability of the flow
##############################

A build is repeatable when two builds of one commit from empty build folders
write the same database, netlist, GDS, views and reports at every stage.
``scripts/compare_builds.py`` compares two build folders in that way. It
hashes each stage's output and every report of the stages, and leaves only
the dates of the GDS header and cell records out. Every build below ran at
the pinned thread count of eight, from a clean clone with an empty build
folder, unless the table says otherwise.

1 Why slice run 7 differed from run 6
=====================================

Slice run 7 (the clean-checkout build of e16f93f) equalled run 6 through
the clock-tree stage's reports and differed from global route on. A third
build of the slice, at commit 084157c, gave the following comparison.

.. table:: Slice builds before the change

   =================================  =========================  =====================
   Builds compared                    Same                       Different
   =================================  =========================  =====================
   run 7 (e16f93f) and 084157c        synthesis to placement,    every stage from the
                                      tree stage's reports       tree stage's database
   run 6 and 084157c                  every output of both       none (run 6 had no ECO
                                      builds, GDS included       stage yet)
   =================================  =========================  =====================

The logs of the three tree stages differ in one line only. The
``optimize_mirroring`` step after the tree mirrored 10,819 instances in runs
6 and 084157c and 10,820 in run 7, from the same placement, at eight threads.
The settings and scripts of the stage were the same in all three, as their
hash stamps show. The step was taken out of the tree stage (commit 2bf9995).
The same step at detailed placement mirrored 7,240 instances in every build
of the slice, at four and at eight threads, and stays. The slew margin flag
of ``repair_design``, which was first suspected, had no part in it, since the
global-route stage of 084157c passed ``-slew_margin 0`` and equalled run 6.

2 Builds A and B of commit c9685b1
==================================

Builds A and B are two clean clones of commit c9685b1, each built with
``make vf_slice-views`` and then ``make vf_top-views`` into an empty folder
of its own, at the same time on the same machine. The following table gives
the comparison of the slice.

.. table:: Slice, builds A and B

   ======================================  =======  =========================
   Outputs                                 Result   Compared
   ======================================  =======  =========================
   synthesis to detailed placement         same     1_synth.v to 5_dplace.odb
   tree, balance, global route, route      same     5_1_cts.odb to 5_3_route.odb
   ECO, swap, fill, final netlist, GDS     same     5_4_eco.odb to 6_final.gds
   LEF and Liberty at SS, TT and FF        same     views of the top
   stage reports                           same     23 files
   ======================================  =======  =========================

``scripts/compare_builds.py`` printed ``PASS  all 43 outputs are the same``.
It was seen to fail on the builds of section 1, where it printed ``FAIL 26
of 41 outputs differ or are missing``.

The top builds of A and B did not run to their end, because their runs were
stopped first.

3 Builds A and B of commit 5fba67f, on another machine
======================================================

The machine of section 2 was replaced before the tops were built. Two new
clean clones of commit 5fba67f, whose flow differs from c9685b1 only in how
the top's scan and timing scripts find the slice's views, were built on the
new machine in the same way, again at eight threads, into empty folders.
The slice of build A came out with the same sign-off figures as build A of
section 2 on the first machine: setup +62.3 ps, hold +9.0 ps at FF, 4,379.2
um2 of cells and 30.63 mW. Only these rounded figures of the first machine's
run are kept, so this is no comparison of the outputs themselves. Build B ran at a lower priority and had reached the ECO
stage's route when its run was stopped, with the same first-pass figure as A
(8,561 markers).

Build B was resumed later from its stage stamps, with no stage of A or B
rebuilt. Its slice's ECO stage was killed by the kernel's out-of-memory
handler in its seventh stubborn-tiles pass, at 13.9 GB, while A's top route,
A's ECO route of the late change and a sign-off run shared the machine. It
ran again from its start, and its database and that of the swap stage after
it came out the same as A's (``PASS vf_slice eco 5_4_eco.odb same``, ``PASS
vf_slice swap 5_5_swap.odb same``). ``scripts/compare_builds.py`` on the
slices of A and B gave the following result up to the stage that both have
(an excerpt of its 43 lines).

.. code-block:: text

   PASS  vf_slice  synth         1_synth.v                    same
   PASS  vf_slice  dplace        5_dplace.odb                 same
   PASS  vf_slice  balance       5_1_balance.odb              same
   FAIL  vf_slice  grt           5_2_grt.odb                  differs
   PASS  vf_slice  route         5_3_route.odb                same

Every stage from synthesis to the balance is the same, and so are the nine
stage reports of the tree, global route and route. The global-route
databases differ in 8 bytes of 29.3 MB (29,335,532 against 29,335,540). A
dump of both, with every net's global-route guides, non-default rule and
wire state and every instance's master, place, orientation and status, is
the same, and the detailed route that starts from them gives databases that
are the same byte for byte. The difference therefore lies in data that the
dump does not read and that the route does not use, which was not traced
further. The machine of section 2 gave the same global-route database in
both builds.

4 Tops of builds A and B
========================

Build B's clone was moved to commit d6cf9bb, whose top flow is that of
commit e6b4c95 (the stretches halved), and its top was built from the tree
stage on with ``make vf_top-views`` at eight threads, after a first attempt
was stopped in its detailed route. Build A's top was built from the same
stage with the same flow (Tacora-VF sign-off runs, section 1). The top's
detailed route gave the same markers after each pass in both builds (7,089,
814, 441, 4 and 0). ``scripts/compare_builds.py`` then gave:

.. code-block:: text

   PASS  vf_top    synth         1_synth.v                    same
   PASS  vf_top    cts           5_1_cts.odb                  same
   PASS  vf_top    grt           5_2_grt.odb                  same
   PASS  vf_top    route         5_3_route.odb                same
   PASS  vf_top    fill          6_final.odb                  same
   PASS  vf_top    final         6_final.v                    same
   PASS  vf_top    gds           6_final.gds                  same
   PASS  all 39 outputs are the same

The slices of A and B, compared again once B's slice had its fill, final
netlist, GDS and views, differ only in the global-route database of
section 3 (``FAIL 1 of 43 outputs differ or are missing``). Both levels
therefore repeat exactly at eight threads, apart from those 8 bytes, which
no later stage reads differently.

5 Build C, a clean checkout on a third machine
==============================================

The machine of sections 3 and 4 was replaced with its build folders, so
builds A and B can no longer be compared file by file. Build C is a clean
checkout of commit 5ead6a2 (the frozen levels' flow is that of build A's
commits 5fba67f and e6b4c95), built into an empty build folder with ``make
vf_slice-views`` at eight threads on the new machine; the slice took 2 h 39
min. Its figures repeat build A's wherever build A's were kept:

.. list-table:: Slice of build C against build A
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Build A
     - Build C
   * - Route stage markers after each pass
     - 8,389, 1,111, 727, 19, 6, 6, 0
     - 8,389, 1,111, 727, 19, 6, 6, 0
   * - ECO stage: FF hold on extraction before it, first pass
     - -2.9 ps, 8,561
     - -2.9 ps, 8,561 (then 1,033, 691, 25, 10, 9, 9, 0)
   * - Sign-off setup at SS, hold at FF, cell area, power
     - +62.3 ps, +9.0 ps, 4,379.2 um2, 30.63 mW
     - +62.3 ps, +9.0 ps, 4,379.2 um2, 30.629 mW
   * - Sign-off ``record`` against runs/signoff.csv
     - 17 of 17
     - 17 of 17 (``SIGNOFF PASS vf_slice``)

The top of build C (``make vf_top-views``, 54 min after the slice, beside the ECO)
repeated build A's top as rebuilt from its tree stage: route markers 7,089,
814, 441, 4 and 0 (as in builds A and B, section 4), and its final stage's
own report gives setup +31.0 ps at SS, hold +7.5 ps at FF, ``clk`` skew
37.1 ps and mean insertion 467.0 ps, the figures of build A.

So that a later build can be compared with this one output by output after
the machine is gone, ``scripts/compare_builds.py --write-manifest`` wrote
the digests of build C's 82 outputs and reports of both levels (43 of the
slice, 39 of the top) to ``runs/build_c.manifest``; the script compares a build folder with
such a file in place of a second folder. It was seen to fail on a manifest
with one digest changed (``FAIL 1 of 43 outputs differ or are missing``)
and on a line that is not a manifest line.

6 Build F, a clean build on a fourth machine
============================================

The machine of section 5 was replaced with its build folders. Build F was
built into an empty build folder at eight threads from commit cdf8951, with
the slice's views written by ``flow/timing_view.tcl`` of commit 43cd26f,
which the run reached before its view stages (``make vf_slice-views``, 2 h
37 min; then ``make -j2 vf_top-views vf_slice_eco``, each at eight
threads). Compared with ``runs/build_c.manifest`` (``scripts/compare_builds.py
build runs/build_c.manifest``), every stage output of both levels is the
same file, the GDS and LEF files included, except five:

* the slice's three Liberty views, whose clock tree paths at ``clk`` now
  give the earliest flip-flop as their minimum (Sign-off runs,
  section 9); the same database written again with the view script of
  cdf8951 gives build C's three files byte for byte;
* the top's two placement reports (``5_dplace.hold.txt`` and
  ``5_dplace.summary.txt``), which time the slices with ideal clocks and
  so read the slice model's minimum clock tree path. No database of the top
  differs.

The route stage's markers after each pass were 8,389, 1,111, 727, 19, 6, 6
and 0, as in builds A and C. ``runs/build_f.manifest`` holds build F's 82
digests, written by ``scripts/compare_builds.py --write-manifest``.
