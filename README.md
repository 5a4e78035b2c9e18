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

![Routed slice of build A (commit 5fba67f): logic to the west, the SRAM column to the east, the M6 bands across](runs/vf_slice_route.png)

**Status: the frozen design is signed off at both levels; the late change
passes every design check at both levels but is not signed off, and release
1.0 is not made.** In build A, a clean build of commit 5fba67f, the slice
passed the sign-off command, with the record written and then compared, and
its top passed after a rebuild from its tree stage with the fix of commit
e6b4c95. Build B, a second clean clone, repeats build A at every stage of
both levels except 8 bytes of the slice's global-route database. Build C, a
clean checkout of commit 5ead6a2 built from an empty folder on a replaced
machine, repeats build A's route markers and every sign-off figure:
`SIGNOFF PASS vf_slice` and `SIGNOFF PASS vf_top` with the record compared,
flat timing of both modes at SS and FF with every pin group within its
share, and the scan shift and reset simulations passing; its stage digests
are kept in `runs/build_c.manifest`. The target script misses two clock
targets on builds A and C (the slices' skew by 1.0 ps and their offset from
the top by up to 13.9 ps). The late change of specification section 13 is
specified, reviewed, modelled, and verified in simulation on its patched RTL
at both levels, and taken as an ECO on build C's routed slice. Its second
route (every net again, with the frozen clock nets that no new cell touches
kept; commit f79d9c2) and repair (commit eee03d0, routed with no marker)
pass every check of the sign-off command but the goals and the record:
setup +16.0 ps at SS, hold +1.5 ps at FF, clock slew 42.4 ps at TT, no data
slew over the limit, the frozen ports, pins, outline, placement and clock
tree kept, equivalence, LVS, DRC, IR drop, bench, mutants and gate-level
simulation (`runs/vf_slice_eco.rst`, section 18). The goals are missed:
3,729 cells added against 3,700, and 22,625 nets rerouted against 6,000,
since the route lays out every net again; routes of the changed nets alone
were stopped for time (`runs/vf_slice_eco.rst`, section 17). The top timed
with the changed slice's views passes every check but `levels`, which reads
the slice's verdict, and the record (setup +29.6 ps, hold +7.5 ps). Flat
timing of the changed design meets setup (+27.2 ps) and hold (+5.0 ps) in
both modes at SS and FF, but slice 2's `req_valid` takes 460.3 ps inside the
slice against its 444 ps share. The scan shift and reset simulations pass
on the changed netlists. The hand-off views and the release were not run.
Open items are listed in `signoff/pending`.

![Routed top of build A, rebuilt from its tree stage (commit e6b4c95): the spine between the four slices, the M9 and M8 mesh above](runs/vf_top_route.png)

## Targets and results

Each figure names the run that made it and the commit it ran at. The run
table is `runs/index.rst`, and the sign-off runs are recorded in
`runs/signoff.rst`. Figures of the sign-off command come from extracted
parasitics; the SRAM macro has a typical timing view only, so paths through
it are estimates at the slow and fast corners. Build A is the clean build of
commit 5fba67f.

| Target | Limit | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| Main clock, SS 0.63 V 100 C, 5% OCV, 33 ps | 1.111 ns | slice +62.3 ps; top +29.6 ps | sign-off, build A (top rebuilt) | 5fba67f; e6b4c95 |
| Hold at SS, TT and FF, 8 ps, both modes | no negative slack | slice +9.0 ps; top +7.5 ps | sign-off, build A (top rebuilt) | 5fba67f; e6b4c95 |
| Flat timing, both levels | no negative slack | func SS +33.1 ps setup, +18.1 ps hold; FF hold +7.5 ps in both modes | `make flat-timing`, build A (top rebuilt) | e6b4c95 |
| Port budgets, each side of every slice pin group | within its share | all 45 rows within their share (`doc/integration_budgets.inc`) | `make flat-timing`, build A (top rebuilt) | e6b4c95 |
| Clock skew at each level, slice mean within 15 ps of the top | 55.5 ps, 15 ps | top 37.1 ps, slices 56.5 ps (fails); slice 2 -28.9 ps from the top (fails); top insertion 467.0 ps | `make check-targets`, build A (top rebuilt) | e6b4c95 |
| Throughput, even mix | at least 2.6 op/cycle | 2.6401 at the bench's seed; 2.6151 to 2.6281 over ten seeds at ten times the window | sign-off bench `+test=workload`, build A; `runs/workload_seeds.rst` | 5fba67f; 8e053f3 |
| Uncontended latency | at most 11 cycles | 9 | sign-off bench `+test=latency`, build A | 5fba67f |
| Slice utilization | 54% at start | 53.996% (69.012 x 176.04 um) | `scripts/check_targets.py` on the slice floorplan | e16f93f |
| Die area goal | slice 12,150 um2, top 60,450 um2 | slice 12,149 um2; top 60,444 um2 | sign-off `goals` | 5fba67f; 084157c |
| Plain channel between slices | at most 12 um | 11.928 um | `make check-targets`, build A | 5fba67f |
| SLVT share per level | at most 25% | slice 3.8%, top 4.0% in the final netlists | `make check-targets`, build A | 5fba67f |
| M6 tracks left to the top | one third | 34.4% (15 bands) | `scripts/check_floorplan.py` | 62da7b6 |
| Static IR drop | 0.5% slice, 2.5% top, 3% in all | slice 0.270% VDD, 0.298% VSS; top 1.77% VDD, 1.98% VSS at the assumed bumps; 2.27% summed | sign-off `ir` and `make check-targets`, build A (top rebuilt) | 5fba67f; e6b4c95 |
| Cells | slice 44,000, top 28,000 (limits) | slice 20,748, top 15,382 (synthesis) | sign-off `size`, build A | 5fba67f |
| Coverage, lines and branches | 100% (the project's bars; the limits ask 90%) | 100% and 100% at both levels | sign-off `coverage` | 5fba67f |
| Mutants | 85% of 30, 70% of 20 | slice 30 of 30 and 19 of 20 (survivor 91); top 30 of 30 and 18 of 20 (survivors 96, 101) | sign-off `mutants`, build A | 5fba67f |
| Routing, DRC, LVS, sign-off | SIGNOFF PASS | build A: slice PASS (record compared), top PASS after the rebuild from its tree stage (record written; the first top failed one clock pin's slew); builds B and C: both levels PASS with the record compared | `runs/signoff.rst` | 5fba67f; e6b4c95; f24e907; 5ead6a2 |
| Repeatability, clean builds at eight threads | the same outputs | builds A and B: every stage of both levels the same, but 8 bytes of the slice's global-route database; build C on a new machine: the same route markers and sign-off figures, record compared (its digests in `runs/build_c.manifest`) | `scripts/compare_builds.py`, builds A, B and C; `runs/repeatability.rst` | 5fba67f; d6cf9bb; 5ead6a2 |
| Late change on the routed slice | SIGNOFF PASS, cells added at most 3,700, nets rerouted at most 6,000, no frozen cell moved | every design check passes: setup +16.0 ps, hold +1.5 ps, clock slew 42.4 ps at TT, frozen checks, DRC, LVS, IR, equivalence, routed with 0 markers; goals missed: 3,729 cells added, 22,625 nets rerouted, 0 moved; not signed off (goals open, no record row) | sign-off of `vf_slice_eco`, build C, second route; `runs/vf_slice_eco.rst`, section 18 | eee03d0 |
| Top with the changed slice | SIGNOFF PASS | every check passes but `levels` (the slice's verdict) and the record: setup +29.6 ps, hold +7.5 ps | sign-off of `vf_top_eco` on the views of that slice, build C | 64c7de7 |
| Flat timing and budgets, changed design | no negative slack, every pin group within its share | setup +27.2 ps at SS, hold +5.0 ps at FF in both modes; 44 of 45 groups within their share, slice 2 `req_valid` 460.3 ps against 444 ps on the slice's side (fails) | `make flat-timing-eco`, build C, second route | 64c7de7 |
| Scan shift and reset, changed netlists | pass | SCAN PASS and RESET PASS at both levels | `make dft DFT_STAGE=6_final.v` on `vf_slice_eco` and `vf_top_eco` | 64c7de7 |
| Late change, throughput at the cap | at least 2.6 op/cycle | 2.6212 (patched RTL, simulation); ECO bench mutants slice 30/30 19/20, top 30/30 17/20 | ECO bench `+test=workload_at_cap`, `make check` | 431e882 |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
`SIGNOFF PASS` from it counts as signed off. The flow uses Yosys (with
`read_slang`), OpenROAD and OpenSTA, KLayout, Verilator, Icarus Verilog,
Python 3 with pytest, `patch` and `rsync`, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` needs the Debian package
`rumur`.

## Use

The test command is `make check`. It runs the lock comparison, the reference
model's tests, the testbench, mutants and coverage of both levels through
`signoff`, the same for the late change's patched sources, the trace replay
through the reference model, the proof of the reset bypass in test mode, the
slice flow through global placement with the floorplan check, the SLVT share,
early sign-off of both levels, and the late change's synthesis, patch and
placement on the slice's clock tree stage (`make ci-eco`). CI runs it through
`.ci/run`.

| Command | Result |
| --- | --- |
| `make vf_slice-dplace`, `make vf_top-dplace` | a level through detailed placement, in `build/LEVEL/` |
| `make vf_slice-image`, `make vf_top-image` | pictures of the placed levels |
| `make model` | the three protocol models (outside CI, about three minutes) |
| `make dft` | scan shift and four-state reset simulations of both levels (`DFT_SLICE`, `DFT_TOP` choose the changed design's netlists) |
| `make flat-timing` | flat timing of both levels in every mode at SS and FF, and the port budget table |
| `make vf_slice-route`, `make vf_top-route` | clock tree, balance on the global routes, global and detailed route of a level |
| `make vf_slice-eco`, `make vf_top-eco` | the routed level extracted, and where it misses setup, slew or 5 ps of hold, repaired and routed again (`5_4_eco.odb`) |
| `make vf_slice-swap`, `make vf_top-swap` | paths still under 5 ps of hold given slower cell flavours, with no wire changed (`5_5_swap.odb`) |
| `make vf_slice-fill`, `make vf_top-fill` | fill and supplies of the routed level (`6_final.odb`) |
| `make views` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of each mode of the changed slice and the top under `build/handoff/` (`make frozen-views` collects the frozen levels' outputs) |
| `make signoff` | both levels to GDS, the late change and the top with it, the hand-off views, the sign-off command on all four configurations compared with `runs/signoff.csv`, and the project's own scripts on the frozen and the changed design (many hours at eight threads from an empty build folder, outside CI; `SIGNOFF_FLAGS=--release` for a release) |
| `make record` | the sign-off command with `--record` on the configurations in `RECORD` (all four by default), after a deliberate change of the figures, whose commit gives the reason |
| `make check-targets` | channel width, summed drop, utilization, SLVT share and the clock targets of both levels |
| `make eco-src` | the late change's patches in `eco/` applied to a copy of the sources in `build/eco/src` |
| `make vf_slice_eco` | the late change as an ECO on the routed slice, in `build/vf_slice_eco/` (`ECO_ROUTE_SCOPE` = `all`, the default, routes every net again; `changed` routes the changed nets alone) |
| `make vf_slice_eco-route-held` | trial, not a stage: the changed nets routed alone with every other wire held, into `build/vf_slice_eco_held/` |
| `make ci-eco` | the ECO's synthesis, patch and placement on a copy of the slice's `5_1_cts.odb`, which stands in for the routed slice, in `build/ci_eco/`, with the check that every new cell is placed and no frozen cell moved or removed |
| `make vf_top_eco-views` | the signed-off top timed with the changed slice's views, with its netlist, parasitics and GDS, in `build/vf_top_eco/vf_top/` |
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
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `doc/` | specification, interface, design review, protocol models, integration notes |
| `runs/` | run table, run records and layout pictures |
