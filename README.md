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

![Routed slice: logic to the west, the SRAM column to the east, the M6 bands across](runs/vf_slice_route.png)

**Status: signed off at both levels.** A clean checkout built both levels to
GDS and their hand-off views with `make signoff` (commit e16f93f), and the
sign-off command passed the slice (`SIGNOFF PASS vf_slice`, slice run 7) and,
run again with `--record` on the same layout, the top (`SIGNOFF PASS
vf_top`, top run 6). Flat timing of both levels, the scan shift and reset
simulations and all six targets of the project's own scripts passed. The RTL
is frozen at commit 973422f. `signoff/pending` is empty, and the points still
open (the late change and the wording of one interface rule) are in section
14 of `doc/specification.rst`.

![Routed top: the spine between the four slices, the M9 and M8 mesh above](runs/vf_top_route.png)

## Targets and results

Each figure names the run that made it and the commit it ran at. Figures at
commit e16f93f come from the clean-checkout run of `make signoff` (slice run
7, top run 6). The run table is `runs/index.rst`, and the sign-off runs are
recorded in `runs/signoff.rst`. Figures of the sign-off command come from extracted
parasitics; the SRAM macro has a typical timing view only, so paths through
it are estimates at the slow and fast corners.

| Target | Limit | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| Main clock, SS 0.63 V 100 C, 5% OCV, 33 ps | 1.111 ns | slice +48.6 ps, top +53.0 ps | `runs/signoff.rst`, section 1 | e16f93f |
| Hold at SS, TT and FF, 8 ps, both modes | no negative slack | slice +7.2 ps, top +5.2 ps | `runs/signoff.rst`, section 1 | e16f93f |
| Flat timing, both levels | no negative slack | func SS +58.1 ps setup, +17.0 ps hold; FF hold +2.5 ps in both modes | `runs/signoff.rst`, section 1 | e16f93f |
| Throughput, even mix | at least 2.6 op/cycle | 2.6401 | sign-off bench `+test=workload` | e16f93f |
| Uncontended latency | at most 11 cycles | 8 | sign-off bench `+test=latency` | e16f93f |
| Slice utilization | 54% at start | 53.996% (69.012 x 176.04 um) | `scripts/check_targets.py` on the slice floorplan | e16f93f |
| Plain channel between slices | at most 12 um | 11.928 um | `scripts/check_targets.py` on the routed top | e16f93f |
| SLVT share per level | at most 25% | slice 3.8%, top 4.0% | `scripts/check_targets.py` | e16f93f |
| M6 tracks left to the top | one third | 34.4% (15 bands) | `scripts/check_floorplan.py` | 62da7b6 |
| Static IR drop | 0.5% slice, 2.5% top, 3% in all | slice 0.270% VDD, 0.265% VSS; top 1.787% VDD, 1.816% VSS at the assumed bumps; summed 2.06% and 2.08% | sign-off `ir`, `scripts/check_targets.py` | e16f93f |
| Cells | slice 44,000, top 28,000 (limits) | slice 20,748, top 15,715 (synthesis) | sign-off `size` | e16f93f |
| Coverage, lines and branches | 100% (the project's bars; the limits ask 90%) | 100% and 100% at both levels | sign-off `coverage` | e16f93f |
| Mutants | 85% of 30, 70% of 20 | slice 29 of 30 and 19 of 20; top 30 of 30 and 18 of 20 | sign-off `mutants` | e16f93f |
| Routing, DRC, LVS, sign-off | SIGNOFF PASS | slice PASS; top PASS with `--record` (0 router markers, 0 DRC markers judged on the sampled windows) | `runs/signoff.rst`, section 1 | e16f93f |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
`SIGNOFF PASS` from it counts as signed off. The flow uses Yosys (with
`read_slang`), OpenROAD and OpenSTA, KLayout, Verilator, Icarus Verilog,
Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. `make model` needs the Debian package `rumur`.

## Use

The test command is `make check`. It runs the lock comparison, the reference
model's tests, the testbench, mutants and coverage of both levels through
`signoff`, the trace replay through the reference model, the proof of the
reset bypass in test mode, the slice flow through global placement with the
floorplan check, the SLVT share, and early sign-off of both levels. CI runs it
through `.ci/run`; a clean clone of commit 0875a72 passed it in 10 min 45 s at
four threads.

| Command | Result |
| --- | --- |
| `make vf_slice-dplace`, `make vf_top-dplace` | a level through detailed placement, in `build/LEVEL/` |
| `make vf_slice-image`, `make vf_top-image` | pictures of the placed levels |
| `make model` | the two protocol models (outside CI, about a minute) |
| `make dft` | scan shift and four-state reset simulations of both levels |
| `make flat-timing` | flat timing of both levels in every mode at SS and FF |
| `make vf_slice-route`, `make vf_top-route` | clock tree, global and detailed route of a level |
| `make vf_slice-eco`, `make vf_top-eco` | the routed level extracted, and where it misses setup, slew or 5 ps of hold, repaired and routed again (`5_4_eco.odb`) |
| `make vf_slice-swap`, `make vf_top-swap` | paths still under 5 ps of hold given slower cell flavours, with no wire changed (`5_5_swap.odb`) |
| `make vf_slice-fill`, `make vf_top-fill` | fill and supplies of the routed level (`6_final.odb`) |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels under `build/handoff/` |
| `make signoff` | both levels to GDS, the sign-off command on each with `--record`, and the project's own scripts (about three hours at eight threads from an empty build folder, outside CI) |
| `make check-targets` | channel width, summed drop of both levels, utilization and SLVT share |

`THREADS` sets the thread count of the flow (default 8). A stage runs again
only when the content of its inputs changes.

## Contents

| Folder | Content |
| --- | --- |
| `rtl/` | SystemVerilog of both levels, with the SRAM, clock-gate and synchronizer wrappers |
| `sim/` | simulation model of the SRAM macro |
| `tb/`, `tests/` | self-checking testbench, directed cases, DFT benches, trace replay |
| `model/` | Python reference model |
| `formal/` | Murphi models of line order and of the slice pipeline |
| `constraints/` | SDC of each level in `func` and `shift` |
| `flow/` | synthesis, scan, floorplan, power grid, placement and later stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `doc/` | specification, interface, design review, protocol models, integration notes |
| `runs/` | run table, run records and layout pictures |
