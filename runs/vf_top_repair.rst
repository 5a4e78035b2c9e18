..
   ===========================================================================
   vf_top_repair.rst    Repair of the top's hold, clock slew and data slew
   ===========================================================================

##############################
Top repair runs
##############################

Top run 3 ended ``SIGNOFF OPEN`` on three misses, and flat timing of both
levels missed hold at the top's inputs. This record gives their causes, the
changes to the flow and the runs that tried them. Runs 4 and 5 were trials at
seven threads in build folders of their own, on the placed top of run 3; run
6 is the top of ``make signoff`` from a clean checkout at eight threads.

1 Causes
========

The following table gives the misses of run 3.

.. list-table:: Misses of top run 3
   :header-rows: 1
   :widths: 22 28 50

   * - Check
     - Worst figure
     - Cause
   * - hold at FF
     - -0.085 ps, ``req3_data[53]`` to ``u_ingress3.port_payload[51]``
     - The input is launched at the early arrival of the reference register
       (255.2 ps) and captured at the late arrival of a register on a gated
       tree (293.8 ps), with no common clock path to take back. The repair
       at global route left 10 ps, the flow's extraction 3.2 ps.
   * - flat hold, ``shift`` FF
     - -14.1 ps, same path
     - The flat mean arrival counts the slices' registers, 17.4 ps earlier
       than the top's own mean at FF.
   * - clock pin slew at TT
     - 64.8 ps on 12 pins (limit 60 ps)
     - The router's gated ``data_clk`` trees of 54 registers end in leaves
       of 14 to 17 sinks over up to 77 um. The tree builder clusters only
       the sinks of the trees from the clock ports.
   * - data slew at SS
     - 392.8 ps on 5 pins (limit 320 ps)
     - ``route_data[195]`` (SDFHx1) drives 90 um of M5. Global route gave
       295 ps, extraction 393 ps, so the repair saw no miss.

2 Changes
=========

Three changes went into the flow at commit 0193733, with the slice's
settings left off, so that its stages do as before:

- Leaves of the top's trees with more than 10 sinks or a span over 40 um
  are cut into stretches, each driven by a copy of the leaf buffer from the
  same net (``flow/clock_leaves.tcl``).
- Registers that capture from the top's data inputs or from the slices'
  outputs are repaired with 20 ps more hold margin, and no hold cell goes
  between a data input and its port buffer (``flow/hold_repair.tcl``). A
  first trial put one ahead of ``req0_data[4]``'s buffer, 36 um from it, and
  lost 25 ps of setup on the request's ready path.
- The repair at global route keeps 30% of the slew limit free.

Run 4 met timing at global route and after the route, and the flow's
extraction then gave -3.0 ps of hold at FF on 15 scan connections into the
router's gated trees of slice 2, whose cut leaves came out of extraction up
to 13 ps later than global route estimated. Run 5 repaired the top with a
hold margin of 20 ps everywhere, and hold repair at the tree stage stopped
on its buffer limit (RSZ-0060 at 4,068 buffers), so that run was dropped.
The flow instead got an ECO stage after the detailed route (commits 7343593
and bef59cf): it extracts the routed level, and where setup or slew misses
or hold is under 5 ps it repairs on the extracted parasitics with every
placed cell locked, keeps the guides and routes every signal wire again.
Routing only the changed nets was tried first on run 4. It left 732 markers
after two passes and stopped on a pin without access point (DRT-1231) on a
net that no change had touched.
The ECO stage of run 6 first gave every net new guides, and hold at FF
moved from 0.0 ps before the repair to -7.4 ps after it, on a path the
repair had not touched, with setup down to +5.8 ps. With the guides of the
unchanged nets kept, the same repair left one path at -0.8 ps (sign-off read
-0.76 ps). The flow's last stage before fill (``flow/swap.tcl``, commit
6c1ca1e) now gives each path under 5 ps of hold a slower flavour of its
launching register or of a cell on it. Flavours share footprint and pins,
so no wire changes.

3 Runs
======

The following table gives the runs by stage. Setup is at SS and hold at FF,
from the flow's own reports.

.. list-table:: Top runs 3 to 6
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Figure
     - Run 3
     - Run 4
     - Run 6
     - Run 6 after ECO and swap
   * - Global route, setup and hold
     - +11.4 ps, +10.0 ps
     - +9.6 ps, +9.9 ps
     - +19.0 ps, +10.0 ps
     - as run 6
   * - Clock pin slew at global route, slow
     - 74.2 ps
     - 37.6 ps
     - 31.7 ps
     - as run 6
   * - Detailed route
     - 6,132 markers after pass 0, none after pass 4
     - 6,312 after pass 0, none after pass 4
     - 6,510 after pass 0, none after pass 4, 25 min
     - 6,649 after pass 0, none after pass 4, 25 min
   * - Flow extraction, setup and hold
     - +29.0 ps, +3.2 ps
     - +38.9 ps, -3.0 ps
     - not written, ECO at 0.0 ps of hold
     - +57.4 ps, -0.8 ps, then +7.6 ps after one swap
   * - Slew violations, flow extraction
     - 5
     - 0
     - not reported
     - 0
   * - Clock pin slew, flow extraction, slow
     - 67.9 ps
     - 42.0 ps
     - not reported
     - 31.5 ps
   * - Instances
     - 23,138
     - 24,253
     - 24,051 at global route
     - 24,159

Run 6 cut 230 leaves, and hold repair added 3,566 cells after the tree and
118 at global route, where the boundary margin applied to 1,231 registers.
The ECO stage inserted 18 hold buffers at 10 ps of margin on the extracted
parasitics and gave new guides to 216 nets. Run 6 used the slice views of
slice run 7, whose ``clk`` insertion delay in the slow model is 263.0 ps.

4 Sign-off
==========

Run 6 is the top of the clean-checkout run of ``make signoff``, and its
sign-off is recorded in ``runs/signoff.rst``, section 1. Against run 3 it
gave the following.

.. list-table:: Sign-off of runs 3 and 6
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 3
     - Run 6
   * - Hold slack, worst of both modes and all corners
     - -0.085 ps at FF, ``req3_data[53]``
     - +5.2 ps at FF, a scan connection into the router
   * - Clock pin slew, TT (limit 60 ps)
     - 64.8 ps on 12 pins
     - 38.3 ps
   * - Data slew, SS (limit 320 ps)
     - 392.8 ps on 5 pins
     - 314.4 ps
   * - Setup slack, ``func`` SS
     - +35.9 ps
     - +53.0 ps
   * - Flat timing, worst hold
     - -14.1 ps in ``shift`` at FF
     - +2.5 ps, and +26.5 ps at the top's inputs
   * - Cell area, power on the workload
     - 3,220.4 um2, 126.45 mW
     - 3,354.8 um2, 126.69 mW

5 Not checked
=============

Runs 4 and 5 ran outside make in build folders of their own, at seven
threads, and their results were not signed off. The ECO stage's first form
was tried on run 4 only and stopped there. After their shared start was
moved into ``flow/extracted.tcl``, the ECO and swap stages were run again at
eight threads on run 6's routed database, in a build folder of their own,
and wrote byte-identical databases. Whether the stages before them repeat
exactly was not checked by a second build. The swap stage was seen to act on
one path only.
