# Tacora-VF

Tacora-VF is the inclusive victim filter between the eight LLC slices and the
memory-cache controller of the SoC. It tracks which 64 B lines the LLC holds
and whether the memory cache holds a copy, and answers each fill or victim
lookup with a hint: skip a fill the LLC already holds, or drop a clean victim
whose copy is still in the memory cache. Four identical slices, interleaved on
address, each keep a 256-set, 4-way sectored directory in four 256x64 SRAM
macros. The top holds four request channels, a 4x4 router with spine
stations, two decision channels and the register ring. The design is built
on the ASAP7 PDK for 900 MHz, as the hardened slice `vf_slice`, placed four
times, and the top `vf_top`.

![Routed top, release 1.0 (build E, commit a50b832): the spine between the four slices, the M9 and M8 mesh above; the late change gave 13 buffers of the slice clock branches another threshold flavor in place, so the layout drawn is that of the signed-off top](runs/vf_top_route.png)

**Release 1.0, not signed off.** The release is build E at commit a50b832:
the frozen levels of build C (a clean checkout of commit 5ead6a2, built
from an empty folder) with the late change of specification section 13
taken as an ECO on the routed slice, and the top kept as signed off but
for the threshold flavor of 13 buffers of its slice clock branches. The
frozen slice and top pass the sign-off command with the release bars
(`SIGNOFF PASS`, record compared). The changed slice passes every check of
the command but misses the ECO's goal of nets rerouted (22,665 against
6,000), so it is `SIGNOFF OPEN`, and the top with it is `SIGNOFF OPEN` on
its `levels` check. Flat timing of the changed design meets every path in
both modes at SS and FF with every pin group within its share, the slices'
registers lie within 2.6 ps of the top's mean clock arrival, and the scan
shift and reset simulations pass. The target script misses the slices'
`clk` skew (59.2 ps against 55.5 ps; the frozen slice's own is 56.5 ps).
The hand-off views build with `make views`, and since commit 43cd26f each
clock pin's clock tree paths in them run to the flip-flops of both levels.
Build E's views, written before that, give the top's `clk` latency as the
arrival at the slice clock pins (about 250 ps short) and the slice's
earliest sink as an SRAM, so they are not to be delivered; build F, a
clean build on a replaced machine, repeats build C's frozen levels
(`SIGNOFF PASS` for both, record compared) with the new views, and its
changed design repeats build E's sign-off figures; the top's bench,
mutants, coverage and power now run on the patched sources. Build F's
views are the ones to deliver. A `make
signoff` from a clean clone of the release commit was not run: build E's ECO stages ran from the
placement on, with build C's synthesis, patch and frozen levels. Open items
are listed in `signoff/pending`.

![Changed slice of build E, final (commit a50b832): logic to the west, the SRAM column to the east, the M6 bands across](runs/vf_slice_eco_route.png)

## Targets and results

Each figure is of the changed design of build E (commit a50b832) unless
the row names the frozen design or another build, and names the run that
made it. The run table is `runs/index.rst`, the ECO's record
`runs/vf_slice_eco.rst` (section 20) and the sign-off runs `runs/signoff.rst`. Figures of the
sign-off command come from extracted parasitics; the SRAM macro has a
typical timing view only, so paths through it, power and IR drop are
estimates.

| Target | Limit | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| Main clock, SS 0.63 V 100 C, 5% OCV, 33 ps | 1.111 ns | slice +4.1 ps (port input `req_data[37]`); top +29.6 ps | sign-off of `vf_slice_eco`, `vf_top_eco`, build E | a50b832 |
| Hold at SS, TT and FF, 8 ps, both modes | no negative slack | slice +4.7 ps; top +7.5 ps | sign-off, build E | a50b832 |
| Flat timing, both levels | no negative slack | func SS +32.1 ps setup, +18.1 ps hold; FF hold +7.5 ps in both modes | `make flat-timing-eco`, build E | a50b832 |
| Port budgets, each side of every slice pin group | within its share | all 45 rows within their share (`doc/integration_budgets.inc`) | `make flat-timing-eco`, build E | a50b832 |
| Clock skew at each level, slice mean within 15 ps of the top | 55.5 ps, 15 ps | top 37.1 ps; slices 59.2 ps (fails; frozen 56.5 ps, fails); slices +0.8 to +2.6 ps from the top (frozen design up to -28.9 ps, fails); top insertion 467.1 ps | `make check-targets-eco`, build E | a50b832 |
| Throughput, even mix | at least 2.6 op/cycle | 2.6228 at both levels; 2.6212 with pending entries at the cap | sign-off bench of `vf_slice_eco` (build E) and of `vf_top_eco` on the patched sources (`make check-bench-top-eco`) | a50b832; a57fe4c |
| Uncontended latency | at most 11 cycles | 9 at both levels | sign-off bench of `vf_slice_eco` (build E) and of `vf_top_eco` (`make check-bench-top-eco`) | a50b832; a57fe4c |
| Slice utilization | 54% at start | 53.996% (69.012 x 176.04 um), kept by the ECO | `make check-targets-eco`, build E | a50b832 |
| Die area goal | slice 12,150 um2, top 60,450 um2 | slice 12,149 um2; top 60,444 um2 | sign-off `goals`, build E | a50b832 |
| Plain channel between slices | at most 12 um | 11.928 um | `make check-targets-eco`, build E | a50b832 |
| SLVT share per level | at most 25% | slice 4.5%, top 4.0% | `make check-targets-eco`, build E | a50b832 |
| M6 tracks left to the top | one third | 34.4% (15 bands) | `scripts/check_floorplan.py` | 62da7b6 |
| Static IR drop | 0.5% slice, 2.5% top, 3% in all | slice 0.28% VDD, 0.34% VSS; top 1.94% VDD, 2.16% VSS at the assumed bumps with the changed design's workload (worst beside slice 1's clock branch, whose buffers are now SLVT); 2.22% and 2.50% summed | sign-off `ir`, `make check-targets-eco`, build F | a57fe4c |
| Cells | slice 44,000, top 28,000 (limits) | slice 23,440, top 15,382 (synthesis) | sign-off `size`, build E | a50b832 |
| Coverage, lines and branches | 100% (the project's bars; the limits ask 90%) | 100% and 100% at both levels | sign-off `coverage` of `vf_slice_eco` (build E) and of `vf_top_eco` (`make check-bench-top-eco`) | a50b832; a57fe4c |
| Mutants | 85% of 30, 70% of 20 | slice 30 of 30 and 19 of 20 (survivor 92); top 30 of 30 and 17 of 20 (survivors 92, 100, 107; `runs/signoff.rst` section 1 gives why no test tells them from the design) | sign-off `mutants` of `vf_slice_eco` (build E) and of `vf_top_eco` (`make check-bench-top-eco`) | a50b832; a57fe4c |
| ECO goals | cells added 3,700, nets rerouted 6,000, cells moved 0 | 3,691 added; 22,665 rerouted (fails); 0 moved | sign-off `goals` and `frozen`, build E | a50b832 |
| Routing, DRC, LVS, sign-off | SIGNOFF PASS | changed slice `SIGNOFF OPEN` (goals), top with it `SIGNOFF OPEN` (levels), record compared (19 and 17 rows); with `--release` both fail on those items only, 0 router markers, DRC and LVS pass; frozen slice and top `SIGNOFF PASS` with `--release` (build C) | `runs/vf_slice_eco.rst` section 20, `runs/signoff.rst` section 7 | a50b832 |
| Scan shift and reset | pass | SCAN PASS and RESET PASS at both levels on the changed netlists | `make dft DFT_STAGE=6_final.v` on build E | a50b832 |
| Repeatability, clean builds at eight threads | the same outputs | builds A and B the same at every stage but 8 bytes of the slice's global-route database; build C repeats build A's sign-off figures; build D's ECO placement is build C's database exactly; build F repeats every database and GDS of build C's frozen levels | `scripts/compare_builds.py`, `runs/repeatability.rst` | 5fba67f; d6cf9bb; 5ead6a2; 9f4fb0a; 43cd26f |
| CI | about 20 minutes | 12 min 40 s on a clean clone at eight threads a group, the machine otherwise idle (148c8e7); 25 min 16 s at three threads a group beside an eight-thread route (a50b832); 12 min 47 s at eight threads, the machine otherwise idle (b48787e); 23 min 38 s at four threads a group beside an eight-thread ECO route (e91a97f); 17 min 40 s at four threads beside a sign-off run (40a5406) | `.ci/run` | 148c8e7; a50b832; b48787e; e91a97f; 40a5406 |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
`SIGNOFF PASS` from it counts as signed off. The flow uses Yosys (with
`read_slang`), OpenROAD and OpenSTA, KLayout, Verilator, Icarus Verilog,
Python 3 with pytest, `patch` and `rsync`, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` needs the Debian package
`rumur`.

## Use

The test command is `make check`. It runs the lock comparison, the check
that every sign-off configuration of a changed level names the patched
sources, the reference model's tests, the testbench, mutants and coverage of both levels through
`signoff`, the same for the late change's patched sources, the trace replay
through the reference model, the proof of the reset bypass in test mode,
the timing views' clock latency on a two-level test design against its
flat timing, the
slice flow through global placement with the floorplan check, the SLVT share,
early sign-off of both levels, and the late change's synthesis, patch and
placement on the slice's clock tree stage (`make ci-eco`). The benches and
mutants run beside the flow, each group in order. CI runs it through
`.ci/run`.

| Command | Result |
| --- | --- |
| `make vf_slice-dplace`, `make vf_top-dplace` | a level through detailed placement, in `build/LEVEL/` |
| `make vf_slice-image`, `make vf_top-image` | pictures of the placed levels |
| `make model` | the three protocol models (outside CI, about three minutes) |
| `make dft` | scan shift and four-state reset simulations of both levels (`DFT_SLICE`, `DFT_TOP` choose the changed design's netlists) |
| `make flat-timing` | flat timing of both levels in every mode at SS and FF, in func also at TT, the clock latency to the flip-flops without derates, and the port budget table |
| `make vf_slice-route`, `make vf_top-route` | clock tree, balance on the global routes, global and detailed route of a level |
| `make vf_slice-eco`, `make vf_top-eco` | the routed level extracted, and where it misses setup, slew or 5 ps of hold, repaired and routed again (`5_4_eco.odb`) |
| `make vf_slice-swap`, `make vf_top-swap` | paths still under 5 ps of hold given slower cell flavours, with no wire changed (`5_5_swap.odb`) |
| `make vf_slice-fill`, `make vf_top-fill` | fill and supplies of the routed level (`6_final.odb`) |
| `make views` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of each mode of the changed slice and the top under `build/handoff/` (`make frozen-views` collects the frozen levels' outputs) |
| `make signoff` | both levels to GDS, the late change and the top with it, the hand-off views, the sign-off command on all four configurations compared with `runs/signoff.csv`, and the project's own scripts on the frozen and the changed design (many hours at eight threads from an empty build folder, outside CI; `SIGNOFF_FLAGS=--release` for a release) |
| `make record` | the sign-off command with `--record` on the configurations in `RECORD` (all four by default), after a deliberate change of the figures, whose commit gives the reason |
| `make check-targets` | channel width, summed drop, utilization, SLVT share, the clock targets of both levels, and each timing view's clock tree paths against the latency that flat timing measures at its corner (`make check-targets-eco` checks the delivered views of both levels) |
| `make eco-src` | the late change's patches in `eco/` applied to a copy of the sources in `build/eco/src` |
| `make vf_slice_eco` | the late change as an ECO on the routed slice, in `build/vf_slice_eco/` (`ECO_ROUTE_SCOPE` = `all`, the default, routes every net again; `changed` routes the changed nets alone) |
| `make vf_slice_eco-route-held` | trial, not a stage: the changed nets routed alone with every other wire held, into `build/vf_slice_eco_held/` |
| `make ci-eco` | the ECO's synthesis, patch and placement on a copy of the slice's `5_1_cts.odb`, which stands in for the routed slice, in `build/ci_eco/`, with the check that every new cell is placed and no frozen cell moved or removed |
| `make vf_top_eco-views` | the signed-off top timed with the changed slice's views, its slice clock branches balanced by the threshold flavor of their buffers in place, with its netlist, parasitics and GDS, in `build/vf_top_eco/vf_top/` |
| `make flat-timing-eco`, `make check-targets-eco` | flat timing with the budget table, and the target script, on the changed design |

`THREADS` sets the thread count of the flow. It is pinned at 8, the count
at which two builds of one commit were compared, and a stage runs again only
when the content of its inputs changes.

## Contents

| Folder | Content |
| --- | --- |
| `rtl/` | SystemVerilog of both levels, with the SRAM, clock-gate and synchronizer wrappers |
| `eco/` | the late change as patches of the RTL, the testbench, the reference models and the cases |
| `sim/` | simulation model of the SRAM macro |
| `tb/`, `tests/` | self-checking testbench, directed cases, DFT benches, trace replay |
| `model/` | Python reference model |
| `formal/` | Murphi models of line order, of the slice pipeline and of the late change |
| `constraints/` | SDC of each level in `func` and `shift` |
| `flow/` | synthesis, scan, floorplan, power grid, placement, later stages and the slice ECO |
| `scripts/` | the project's own checks, and two diagnostics of the late change's clock and hold buffers |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `doc/` | specification, interface, design review, protocol models, integration notes |
| `runs/` | run table, run records and layout pictures |
