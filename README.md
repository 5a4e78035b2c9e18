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

**Status: not signed off.** Both levels are routed with no router marker,
streamed to GDS and have their hand-off views. The slice passes the sign-off
command (`SIGNOFF PASS vf_slice`). The top ends `SIGNOFF OPEN`: its third run misses
hold by 0.085 ps at one input, clock slew on 12 pins of gated trees and data
slew on 5 long nets, and flat timing misses hold at the top's request inputs
by up to 14.1 ps. The RTL is frozen at commit 973422f. Open items are listed
in `signoff/pending` and in section 14 of `doc/specification.rst`.

![Routed top: the spine between the four slices, the M9 and M8 mesh above](runs/vf_top_route.png)

## Targets and results

Each figure names the run that made it and the commit it ran at. The run
table is `runs/index.rst`, and the sign-off runs are recorded in
`runs/signoff.rst`. Figures of the sign-off command come from extracted
parasitics; the SRAM macro has a typical timing view only, so paths through
it are estimates at the slow and fast corners.

| Target | Limit | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| Main clock, SS 0.63 V 100 C, 5% OCV, 33 ps | 1.111 ns | slice +38.8 ps, top +35.9 ps (run 3) | `runs/signoff.rst` | 62da7b6, 787926f |
| Hold at SS, TT and FF, 8 ps, both modes | no negative slack | slice +7.9 ps; top -0.085 ps at FF on one input, open (run 3) | `runs/signoff.rst` | 62da7b6, 787926f |
| Flat timing, both levels | no negative slack | top run 3: func SS +45.5 ps setup, +15.2 ps hold; hold misses at the top's inputs, up to -4.1 ps in func FF and -14.1 ps in shift FF, open | `runs/signoff.rst`, section 3 | 787926f |
| Throughput, even mix | at least 2.6 op/cycle | 2.6401 | sign-off bench `+test=workload` | 62da7b6 |
| Uncontended latency | at most 11 cycles | 8 | sign-off bench `+test=latency` | 62da7b6 |
| Slice utilization | 54% at start | 53.996% (69.012 x 176.04 um) | `scripts/check_targets.py` on the slice floorplan | 62da7b6 |
| Plain channel between slices | at most 12 um | 11.928 um | `scripts/check_targets.py` on the routed top | 62da7b6 |
| SLVT share per level | at most 25% | slice 3.8%, top 4.2% (final netlists, top run 3) | `scripts/check_targets.py` | 787926f |
| M6 tracks left to the top | one third | 34.4% (15 bands) | `scripts/check_floorplan.py` | 62da7b6 |
| Static IR drop | 0.5% slice, 2.5% top, 3% in all | slice 0.270% VDD, 0.265% VSS; top 1.73% VDD, 1.87% VSS at the assumed bumps (run 3); summed 2.00% and 2.13% | sign-off `ir`, `scripts/check_targets.py` | 62da7b6, 787926f |
| Cells | slice 44,000, top 28,000 (limits) | slice 20,748, top 15,715 (synthesis) | sign-off `size` | 62da7b6 |
| Coverage, lines and branches | 100% (the project's bars; the limits ask 90%) | 100% and 100% at both levels | sign-off `coverage` | 257ca27 |
| Mutants | 85% of 30, 70% of 20 | slice 28 of 30 and 19 of 20; top passes, survivors 96 and 101 of the control set | sign-off `mutants` | 62da7b6 |
| Routing, DRC, LVS, sign-off | SIGNOFF PASS | slice PASS; top run 3 OPEN (slack by 0.085 ps, clock and data slew, each on the pending list) | `runs/signoff.rst` | 62da7b6, 6d30be7 |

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
through `.ci/run`; a clean clone of commit 3722e97 passed it in 24 min 40 s at
two threads beside other runs.

| Command | Result |
| --- | --- |
| `make vf_slice-dplace`, `make vf_top-dplace` | a level through detailed placement, in `build/LEVEL/` |
| `make vf_slice-image`, `make vf_top-image` | pictures of the placed levels |
| `make model` | the two protocol models (outside CI, about a minute) |
| `make dft` | scan shift and four-state reset simulations of both levels |
| `make flat-timing` | flat timing of both levels in every mode at SS and FF |
| `make vf_slice-route`, `make vf_top-route` | clock tree, global and detailed route of a level |
| `make vf_slice-eco`, `make vf_top-eco` | the routed level extracted, and where it misses setup, slew or 5 ps of hold, repaired and routed again (`5_4_eco.odb`) |
| `make vf_slice-fill`, `make vf_top-fill` | fill and supplies of the routed level (`6_final.odb`) |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels under `build/handoff/` |
| `make signoff` | both levels to GDS, the sign-off command on each, and the project's own scripts (hours, outside CI; its steps were run one by one, not yet as one command) |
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
