# trk: CXL.mem request tracker

`trk` is the CXL.mem request tracker of a Type 3 memory-expander controller, one of two, each serving one x8 port of a bifurcated x16 link. It takes M2S Req and RwD messages from the link layer, keeps up to 64 lines in flight behind a 72-row address CAM in flops, issues reads and writes to the DRAM controller, and returns DRS and NDR responses against link credits. It also turns back-invalidate requests from the coherence directory into S2M BISnp messages and retires them on BIRsp. The block is one flat level in ASAP7 at 800 MHz, with 18 register-file macros, in a rectangular outline of 185.922 x 184.950 um whose north-east corner is notched out for the directory. A second revision cedes a 7.56 um strip along the south edge to a grown neighbour.

<img src="runs/route-15/layout_routed.png" alt="routed base revision, route-15" width="420">

The routed base revision of run route-15: the two staggered rows of data macros above the south strip, the metadata macro at the west end of the band and the notch in the north-east.

**Status.** The base revision is not signed off. Its database of run route-15 passes the `signoff` command (SIGNOFF PASS, 28 checks; `runs/route-15/signoff.txt`, record `runs/route-15.rst`), and of the project's own checks on it the rate check (run rate-1, on the RTL) and the utilization bar (60.27% against the project's 60%) fail, both listed in `signoff/pending`; its scan, reset, Vt mix, clock tree and latency checks pass, and its views pass `make check-lef` and `make check-liberty`. No `make signoff` from a clean checkout has passed: route-15's database was made with `make signoff-revision VARIANT=base` from route-14's stages up to extraction. **The reduced revision is not signed off and has no routed database**: its global route after the tree does not converge at the west end of the band.

## Targets and results

Figures come from the runs named. Route-15 (RTL of commit c01f6cc, route-14's layout to the detailed route, the ECO and later stages of commit 600f657, views of that commit) is the current base; rows naming route-14 or route-13 were not measured again since. Each run's record is in `runs/` (`runs/index.rst` is the table of runs). Slacks are at SS in mode `func` unless stated; every figure that depends on the typical-only register-file views is an estimate. The reduced revision has no routed database: its global route after the clock tree does not converge at the west end of the band (`runs/route-14.rst`).

| target | specification | base | reduced | run |
|---|---|---|---|---|
| core clock, setup at SS with OCV | 1.25 ns, slack >= 0 | +7.5 ps at SS (sign-off, extracted; `u_resp.ndr_outstanding[2]` to `u_resp.s2m_ndr_opcode[0]`), met at TT and FF in both modes; route-14 missed by 0.17 ps | not routed | route-15 |
| hold at FF | slack >= 0 | +6.2 ps at FF in both modes (`m2s_rwd_ldid[0]` to its west input register), met at SS and TT (sign-off, extracted) | not routed | route-15 |
| slew | <= 0.32 ns at FF | worst 0.292 ns at FF in both modes, met at every corner (sign-off); route-14 read 0.322 ns on 5 scan-enable pins | not routed | route-15 |
| accepted messages, both channels offered | >= 990 per 1,000 | 1000 (mean media latency 0.75 N), 999 (latency N - 1) | same netlist | bench, test=workload and test=full_rate |
| DRS lines, reads only | >= 990 per 1,000 | 997 (0.75 N), 1000 (N - 1) | same netlist | same |
| both rates with the media latency spread, mean below N | >= 990 per 1,000 | **missed near N**: 976 DRS and 975 accepted at N - 10 to N + 6 (mean N - 2); met up to a mean of N - 4 with 8 cycles either way (993) and N - 8 with 32 (997, 996) | same netlist | rate-1 (`make check-rate`) |
| request to `mc_req_valid` | <= 6 cycles | 5 (the latency check passes on route-13's bench figures) | same netlist | bench, all runs; route-13 |
| completion to `s2m_drs_valid` | <= 5 cycles | 4 | same netlist | same |
| entries | 64 to 128 | 64 lines at the media, 72 table rows | same netlist | entries |
| cells | about 50,000 | 56,303 cells in the synthesized netlist (sign-off's size check) | same netlist | route-15 |
| outline | die area at most 34,386.3 um2 (locked goal) | 185.922 x 184.950 um = 34,386.3 um2, fixed in the floorplan stage; sign-off's goals pass | 185.922 x 177.390 um = 32,980.7 um2 (floorplan) | route-13 |
| utilization | 51% base, 55% reduced, at freeze | 50.97% of the frozen netlist (place-3); 50.08% of route-14's netlist of the changed RTL in the same outline (the floorplan check holds it to at most 51.5%); 60.27% of the cells on route-15's final database against the project's own bar of 60% (fails, `signoff/pending`) | 54.87% (floorplan) | place-3, route-14, route-15 |
| SLVT share | <= 35% of cells | 11.2% of standard cells, 10.9% of logic cells (the project's check, final database) | not routed | route-15 |
| clock insertion and skew | <= 300 ps, <= 40 ps at SS and FF | 263.3 to 298.5 ps at SS, skew 35.1 ps at SS and 35.2 ps at FF (the project's check, extracted); route-14 read 303.7 ps | not routed | route-15 |
| clock slew at TT | <= 60 ps | worst 53.5 ps, met on every clock pin in both modes (sign-off's clocks check) | not routed | route-15 |
| signal layers | M1 to M7, supplies M8 and M9 | signals M2 to M7, clock nets M4 to M7; global-route overflow 0 after the tree; detailed route (35 iterations, route-14) and the ECO's route (7, route-15) end with no violation; sign-off's drc and routing checks pass | global route after the tree does not converge (805 overflow at the west end with the macro rows raised) | route-14, route-15 |
| horizontal use at band cuts | < 80% per layer | M2 44.0%, M4 58.1%, M6 49.7% (placement, not measured since) | not measured | route-6 |
| LEF against the outline | notched outline of the integration notes | SIZE, ORIGIN and OVERLAP polygon equal the outline, 3,005 obstructions all inside it, every pin clear (`make check-lef`, route-15); the LEF written the old way fails the check (route-14) | writer and check shown on a placed database | route-15, route-14 |
| Liberty abstract and early arrivals against flat timing | stated tolerance | 602 values at SS and at FF: setup and hold within 0.008 ps (1 ps allowed), latest clock-to-output at most 1.2 ps fast (10 ps allowed), earliest arrivals within 0.001 ps (1 ps allowed) (`make check-liberty`, route-15); the spread between latest and earliest reached 335.6 ps at SS on route-14 | not built | route-15, route-14 |
| static IR drop | <= 2.5% per rail | VDD 1.63% (11.4 mV), VSS 1.67% (11.7 mV) (sign-off) | not routed | route-15 |
| coverage | 90% of lines and branches | 100%, 100% | same RTL | route-15's sign-off run (coverage check passes) |
| mutants caught | 85% of 30, 70% of 20 in control | 93% (28 of 30; survivors 8 and 14), 100% (20 of 20) | same RTL | route-15's sign-off run |

## Open

- **Reduced revision.** Its global route after the tree does not converge. With both macro rows and the metadata macro raised by a strip (route-14, not committed) a route for its map left 805 overflow, against 1,100 with the metadata macro alone raised, 789 of it still within 40 um of the west edge and below y = 60 um on the link's data buses (`runs/route-14.rst`). The next step is the span of the link's data pins on the west edge, which moves base pins and so means signing the base off again. Its sign-off, the pin comparison of final databases, its views and release 1.0 wait on it.
- **Rate with a spread media latency near N** is missed: 976 DRS lines and 975 accepted messages per 1,000 cycles at a latency of N - 10 to N + 6 (run rate-1, `make check-rate`, `signoff/pending`). The specification, section Sizing, states the spread for which the rate holds.
- **Utilization of the routed base** is 60.27% on route-15 against the project's own bar of 60% (`signoff/pending`).
- Mutant survivor 14 flips the code written by the `default` arm of snoop slot 5's state, which no state reached from reset takes (codes 6 and 7 are never written); no test can catch it, and sign-off's proof of that does not finish, so it stays listed (`runs/status.rst`).
- The tool-noise spread at global route after the tree is not measured for either revision (`runs/noise.rst`); the RTL check's proof is partial (7,845 of 47,217 compare points rest on random cycles in route-15's run); mutant survivor 8 stays listed (`runs/status.rst`).

Closed and open work item by item, with the history of each figure, is in `runs/status.rst`; the design is in `doc/spec.rst`, the ports and rules in `doc/interface.rst`, hand-off notes in `doc/integration.rst`, and the review's findings in `doc/design_review.rst`.

## Building and testing

The test command is `.ci/run`. It runs `make model-test`, then synthesis through placement, the early sign-off check and the floorplan check (`make place early check-floorplan`), and beside them `make mutants`, which runs the lock, design, bench, coverage and mutant checks. It needs the tools installed on the machine: the `signoff` command (the project's sign-off, which only a run that prints SIGNOFF PASS signs off), OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3. `make model` also needs Debian's `rumur` package and runs outside CI.

| target | what it does |
|---|---|
| `make synth` | ORFS synthesis into `build/synth/trk.synth.v` |
| `make place VARIANT=base` | floorplan, power grid, pins, scan and placement into `build/pnr/base/3_place.odb` |
| `make place VARIANT=reduced` | the same from the base's frozen scan netlist, in the reduced outline, with the ECO scripts of `eco/` |
| `make groute` | global route of the placed database, congestion and band use |
| `make cts` | clock tree, func repair and shift-mode hold (`4_1_cts`, `4_2_repair`, `4_3_shift`) |
| `make route` | global route with repair, then detailed route (`5_1_grt`, `5_2_route`) |
| `make eco` | extraction of the routed database (`5_2_route.spef`), then the ECO on it: repair and incremental global route (`5_3_eco_grt`), and detailed route in sessions of their own (`5_3_eco`); first the clock's skew and insertion trimmed into a window of 38 ps that ends at or below 297 ps at SS, by threshold-voltage swaps up the tree and then a larger drive at a late leaf, and registers far out on their leaf moved onto it (`clock_skew.tcl`), then each net with a load pin over 304 ps of slew given a buffer for its far loads (`far_loads.tcl`); setup and hold are repaired to +8 ps; the database passes through unchanged when all of these hold already; clock nets are not split (`runs/eco-2.rst`, `runs/route-13.rst`, `runs/route-15.rst`) |
| `make final gds` | filler, the final database, DEF, netlist and SPEF, and the GDS |
| `make routed-image` | a picture of the routed GDS (`layout_routed.png`) |
| `make views` | GDS, LEF of the notched outline, Liberty, earliest output arrivals and SPEF at SS, TT and FF, netlist, each mode's SDC and the pin order under `build/views/` |
| `make check-liberty` | the Liberty abstract and the earliest output arrivals at SS and FF against flat timing of the same database |
| `make check-lef` | the LEF against the revision's outline in the integration notes |
| `make check-rate` | the RTL's sustained rate with the media latency spread from N - 10 to N + 6 |
| `make signoff` | both revisions to GDS, the whole `signoff run` of each (`signoff/trk.toml`, `signoff/trk_reduced.toml`) and the project's own checks on each, then the pin comparison of the two final databases and the bad cases |
| `make signoff-revision VARIANT=reduced` | the same for one revision |
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants` | the same with coverage and mutants |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the floorplan and scan targets, and the same check on a bad case |
| `make check-pins` | the pin comparison of the two revisions' final databases |
| `make own-checks`, `make own-checks-cases` | the project's own checks on the final outputs, and each on its bad input |
| `make model` | both Murphi models |

A stage reruns when the content of its inputs changes. `build/` may be a link to a cache folder. Two `make` runs that share a stage must not run at once, since each rewrites the stage's content stamp.
