# trk: CXL.mem request tracker

`trk` is the CXL.mem request tracker of a Type 3 memory-expander controller, one of two, each serving one x8 port of a bifurcated x16 link. It takes M2S Req and RwD messages from the link layer, keeps up to 64 lines in flight behind a 72-row address CAM in flops, issues reads and writes to the DRAM controller, and returns DRS and NDR responses against link credits. It also turns back-invalidate requests from the coherence directory into S2M BISnp messages and retires them on BIRsp. The block is one flat level in ASAP7 at 800 MHz, with 18 register-file macros, in a rectangular outline whose north-east corner is notched out for the directory. A second revision cedes a strip along the south edge to a grown neighbour.

![routed base revision, route-12](runs/route-12/layout_routed.png)

The picture shows the routed base revision of run route-12 (detailed route with no violation, before the ECO; route-10's is `runs/route-10/layout_routed.png`): the two staggered rows of data macros above the south strip, the metadata macro at the west end of the band and the notch in the north-east. The placed floorplan of run place-3 is in `runs/place-3/layout_base.png`.

**The design is not signed off.** The best whole sign-off run of the base revision is still route-10's (6e99bc4): SIGNOFF FAIL with 22 checks passed, missing hold at FF by 2.1 ps on two endpoints, slew on 35 pins at SS, clock slew at TT on 61 pins, one M3 corner spacing and DRC rule M6.W.3 (`runs/route-10/signoff.txt`, figures in `runs/signoff.csv`, record `runs/route-10.rst`). Its misses are in `signoff/pending`, except the M3 corner spacing and M6.W.3, whose rows are removed because later runs fixed them (below). Since then:

- **ECO in the chain.** Route-10's routed database went through the ECO stage with its edits (run eco-2): 11 slew and 65 hold buffers and 25 clock-net splits, then a detailed route in one session to 0 violations in 5,216 s, once the wires of the nets split on their own pins at the router's window edges were destroyed (`runs/eco-1.rst`, `runs/eco-2.rst`). The finish stage now reads the ECO's database. Its whole sign-off run ended SIGNOFF FAIL with 23 checks passed (`runs/eco-2/signoff.txt`): setup met at every corner (+4.0 ps at SS), the M3 corner spacing gone, IR drop and the RTL check passing, but hold at -245 ps on up to 198 endpoints, 14 to 16 slew pins and 25 clock pins at TT, all traced to the clock splits: each hung a copy of a leaf buffer far out on its parent net, and three gated subtrees of the response store came out 150 to 270 ps late (the project's clock check: 312.5 to 611.0 ps at SS). The ECO no longer splits clock nets (e0d6d80); it has not run since.
- **Clock rule and slew margin (run route-12).** The clock trunks keep the minimum width with double spacing (d4bb30f), since route-10's 64 nm M6 trunks broke M6.W.3 at every line end, and the repair at global route aims 30% under the slew limit. On route-11's tree the global-route stage now moves new cells off the core's edge before legalization (ad6027c), routes every net again when an incremental route stops on a usage count gone below zero (6bf3b60), and repairs setup again after that full route (4881b90): it ends at +6.0 ps setup and -0.4 ps hold on estimated wires with no overflow (`runs/route-12.rst`). The fifth try's database (-17.9 ps setup at global route) was detailed-routed to 0 violations in 15 iterations (2 h 38 min at 8 threads), the first route with the new clock rule; the finish stage's own extraction read -17.8 ps setup and -0.9 ps hold. Sign-off's drc and routing checks on it (`--only`) find M6.W.3 gone in the same sampled windows and nothing else failing, its timing checks read setup -17.8 ps at SS on 3 endpoints, hold -0.9 ps at FF on 2, and slew on 7 pins at SS and none at TT or FF (`runs/route-12/signoff_*.txt`), and the project's clock check puts the registers at 251.5 to 294.5 ps at SS with a skew of 43.0 ps (3 ps over; 36.6 ps at FF), the first routed tree within the insertion limit. Neither the ECO nor the whole sign-off run has been run on it; the pending rows of M6.W.3 and the M3 corner spacing are removed, since nothing fails under them on route-12 and eco-2.
- **Reduced revision.** Its global route after the tree, with the new clock rule, ended with 101 overflow (M6 71, M4 19), all but 8 gcells over and beside the metadata macro at the west end of the band: in the reduced outline the rows south of the band are gone, and over the macro only M6 runs west-east (`runs/route-12.rst`). The west end is still to be redesigned for both revisions.

The RTL is frozen at commit 88f8cf5.

## Targets and results

Figures are from the commit that last changed this file and the runs named; run records are in `runs/`. Slacks at placement use ideal clocks, and slacks after the clock tree use wires estimated from placement or global route, not extracted ones. Every figure that depends on the typical-only register-file views is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with OCV | 1.25 ns, slack >= 0 | met at SS, TT and FF in both modes (sign-off, extracted); +3.1 ps (sign-off and OpenROAD, extracted); +5.2 ps after repair at global route; +66.7 ps at placement | route-10 |
| hold at FF | slack >= 0 | -2.1 ps on 2 endpoints in func and shift (sign-off, extracted), met at TT and SS; +5.1 ps after repair at global route | route-10 |
| accepted messages, both channels offered | >= 990 per 1,000 | 1000 (mean media latency 0.75 N), 999 (latency N - 1) | bench, test=workload and test=full_rate |
| DRS lines, reads only | >= 990 per 1,000 | 997 (0.75 N), 1000 (N - 1) | same |
| request to `mc_req_valid` | <= 6 cycles | 5 | bench, all runs |
| completion to `s2m_drs_valid` | <= 5 cycles | 4 | same |
| entries | 64 to 128 | 64 lines at the media, 72 table rows | entries |
| cells | about 50,000 | 53,956 logic cells (`signoff run --only size`) | RTL 88f8cf5 |
| utilization, base | 51% | 50.97% of the frozen netlist; 59.62% of the cells on the final database (the project's check) | place-3, route-10 |
| utilization, reduced | 55% | 54.87% with a 7.56 um strip (computed, not placed) | floorplan of RTL 88f8cf5 |
| SLVT share | <= 35% of cells | 10.6% of standard cells, 9.4% of logic cells (the project's check, final database) | route-10 |
| clock insertion and skew at SS | <= 300 ps, <= 40 ps | route-12's routed database, extracted: registers 251.5 to 294.5 ps (mean 267.4), skew 43.0 ps over all sinks at SS, 36.6 ps at FF, register files on the registers' mean (the project's clock check, derates removed). Route-10's, extracted: 312.8 to 375.5 ps, skew 94.5 ps | route-12, route-10 |
| signal layers | M1 to M7, supplies M8 and M9 | signals M2 to M7, clock nets M4 to M7; global-route overflow 0 after the clock tree; detailed routing ended with no violation after 15 iterations, and sign-off's routing and DRC checks find no judged miss (route-12, `--only`); route-10's run found one M3 corner spacing and M6.W.3 | route-12, route-10 |
| horizontal use at band cuts | < 80% per layer | M2 44.0%, M4 58.1%, M6 49.7% | route-6 |
| static IR drop | <= 2.5% per rail | VDD 2.10% (14.7 mV), VSS 1.76% (12.3 mV) (sign-off) | route-10 |
| coverage | 90% of lines and branches | 100%, 100% | `make mutants` at 88f8cf5 |
| mutants caught | 85% of 30, 70% of 20 in control | 93% (28 of 30), 100% (20 of 20) | `make mutants` at a328c35 |

## Closed

- Specification (`doc/spec.rst`), interface specification (`doc/interface.rst`), integration notes (`doc/integration.rst`) and the design review table (`doc/design_review.rst`), including the five cases of the second review.
- Two Murphi models (`make model`, outside CI) and the Python reference model with its unit tests.
- The full RTL at ENTRIES = 64, frozen at 88f8cf5, and a twelve-run testbench written from the interface specification. All runs pass, coverage is 100% of lines and branches, and the mutant check passes (`make mutants`, which CI runs).
- Constraints for `func` and `shift`; the early sign-off check passes on the placed database.
- Floorplan, power grid, pins, scan (15 `clk` chains of 951 or 952 flops, one `reg_clk` chain of 184), placement and the floorplan check of the base revision (place-3, CAM region 54.6%, global-route overflow at placement 142).
- Clock tree without the tree builder's latency balancing, balanced branch by branch to a fixed target, with the register files on leaf buffers of their own 40 ps ahead of the registers, scan chains reordered leaf by leaf (hops between leaves 11,010 to 3,439), and func and shift repair (route-3; hold buffers 15,134 with -16.6 ps left in route-2, 7,089 with +10.0 ps in route-3), and the RwD input gate, with 651 registers, copied by location into 16 gates (route-5; registers' skew 108.7 to 42.6 ps).
- Global route after the clock tree, without overflow (route-6). Route-5's 106 overflow sat in six bands over the metadata macro, where the macro grid's full via stacks closed every M6 track under each M8 strap; with stacks of at most four cuts the same flow routed clean at placement and after the tree (`runs/route-4.rst`, `runs/route-6.rst`).
- Detailed routing of the base (route-7): the router ended with one violation after 55 iterations, where route-6 stalled at about 200. Moving the core grid's M5 straps away from the side edges and keeping the clock trunks at single M5 width removed both of route-6's clusters (`runs/route-7.rst`). Repair at global route now legalizes only the new cells, with every other cell locked, which let the incremental route finish at once after it had run for over 75 minutes with all cells free.
- Extraction of the routed database in a session of its own (`make eco` runs it first).
- The whole sign-off run of route-7 in both modes, with its printout, the worst paths of each mode and the figures recorded by `--record` (`runs/route-7/signoff.txt`, `runs/route-7/worst_paths.txt`, `runs/signoff.csv`), and the cause of each miss of the grid and of the RTL check (`runs/route-7.rst`, section Causes of the misses). With the four registers that synthesis moved listed under `[[retimed]]`, `signoff run --only rtl` passed on the same final database (`runs/route-7/rtl.txt`). The latency check passes on that run's bench figures (5 and 4 cycles).
- A first measure of the tool-noise floor at placement (`runs/noise.rst`, a control and two perturbed runs): a shuffled netlist and a 1.7 um shift of the metadata macro moved wirelength and HPWL by about 1%, band use by 2 points and setup slack at placement by 59 ps.
- The project's own checks (`make own-checks`, each failing on its bad case in `make own-checks-cases`): scan flush, four-state reset simulation, Vt mix, utilization, clock insertion and skew, and latencies. The design is flat, so no flat-timing script across a hierarchy is needed.
- Hand-off views (`make views`), tested on a placed database only. From route-7's final database the GDS, LEF, Liberty and SPEF at SS, TT and FF, the netlist and the func SDC were built under `build/views/base/`, and the shift SDC was being written at this commit; they were not checked beyond their own runs.
- The pin order file of the views (`trk_pins.txt`) and the Liberty check (`make check-liberty`, failing on an abstract with one setup arc moved by 20 ps in `make case-liberty`) have run on a placed database of the base only, with parasitics estimated from placement and no clock tree, so every clock latency in those figures is that of an unbuffered clock net. The pin order lists 2,741 signal pins (west 1,392, south 117, east 1,155, notch 64 and 13), and the reduced revision's pin database gives the same counts. The Liberty check compared 486 values of 374 arcs from 65 inputs and 57 outputs: setup and hold agreed within 0.001 ps, and clock-to-output read at most 8.7 ps fast (`reg_ack` at 23 fF) against the 10 ps allowed. It has to be run again on the final routed database with extracted parasitics.

## Open

- The ECO stage (`make eco`), now in the chain to the GDS: slew, setup and hold repair on the extracted parasitics, legalization of the new and resized cells only, the wires of every net whose pins changed and of every net split on its own pin at the router's window edges destroyed (`flow/pnr/split_pin_nets.tcl`, cause in `runs/eco-1.rst`), and the detailed route in sessions of their own, which list the nets of any pin that loses its access points (DRT-1231) and start again. On route-10 (run eco-2) it routed clean in one session, and sign-off found setup met, the M3 corner spacing gone and hold broken by its 25 clock-net splits (`runs/eco-2.rst`); the splits are removed, and the stage has not run without them.
- The west end of the band, beside the metadata macro, was the last place to route clean (128 of 135 violations after the tenth iteration at x = 4 to 8 um, y = 30 to 40 um). At placement its cells cover half of that area, but the hold buffers of the link's input paths (413 BUFx2 in one 10 by 10 um square) bring it to 81%. A placement that capped the density there at 50% by a partial blockage failed legalization (768 cells) and was not analysed further. The router's one remaining violation is an M2 clock wire too close to the notch's obstruction.
- Setup lost 59 ps between global route and extraction in route-7, mostly in the data path's wire delay. Route-8 and route-10 repaired at global route on wires 1.16 times heavier, the ratio that route-7's extraction measured; route-10 kept setup at every corner after extraction. Hold lost 23 ps on the same step in route-8 and 13 ps in route-10 (+5.1 to -7.6 ps in OpenROAD, -2.1 ps in sign-off), on a scan input fed from an input port.
- The plan puts clock wires on M5 to M7 with double width and spacing. The flow keeps the rule on the trunks above the clock gates only (102 nets on route-11's tree) and lets clock nets use M4 to M7, for the reasons in the specification (section Clock tree). Since d4bb30f the rule keeps the minimum width on every layer, because double width on M6 broke the deck's M6.W.3 at every line end in route-10 and the technology LEF allows no width between one and five times the minimum on M6 and M7; route-12 routed with it to 0 router violations, and sign-off's DRC check no longer finds M6.W.3.
- Clock tree trials on route-9's placement (`runs/tree-1.rst`, `runs/tree-2.rst`): SLVT tree buffers with ICGx2 gates moved every arrival about 45 ps earlier and went into route-10. One BUFx16f under each gate, gates also copied beyond 50 um of span, the builder clocking the gates from a tree of its own and one level out of the top took the registers' mean from 344.6 to 269.5 ps on placement wires, for about 450 more hold cells; it is in route-11. The hold buffers on input ports come from the 5% derates on the two clock paths of each input, its reference register's and its port register's, which share no credit; with the HB delay cells allowed they fell from 4,107 in route-9 to 1,185 in route-10 and 1,107 in route-11.
- Route-10's tree misses the project's clock check on placement wires (mean 328.0 ps at SS, skew 63.4 ps over all sinks, with the register files 36 ps early). Route-11's tree passes it on placement wires (mean 269.6 ps, skew 30.0 ps at SS and 30.1 ps at FF), with the register files now aimed at the registers' target as the plan has them; it has not been measured on a routed database. Port-register skew against the 30 ps that the port budgets allow has not been measured since the RwD gate was split.
- The reduced revision: at the placer's target density of 0.60 it missed setup by 317.1 ps at placement, and at 0.68 it places. With route-10's flow and the base's chain order it placed at +35.4 ps, its tree and repair ended at +13.7 ps and +10.0 ps with 2,849 hold cells and its shift-mode repair at +10.9 ps (the base's chain order leaves 7,843 hops between its leaves, and the scan-input pass added 1,062 buffers), but its global route after the tree went through four sets of 30 rounds in an hour, dropping the clock rule from three nets (``GRT-0273``), and was stopped without a figure; run again in route-12 with the clock rule at minimum width, it ended after 54 minutes with 101 overflow, all but 8 gcells over and beside the metadata macro (`runs/route-12.rst`). Route-7's reduced route overflowed by 4,804 within 20 um of the west edge and below y = 60 um. The floorplan of the west end of the band needs more room in both revisions.
- Mutant survivors: two. Number 8 inverts a clock gate's test enable on one data lane of the DRS port, which changes `s2m_drs_data` only while `s2m_drs_valid` is low, and the interface specification gives no rule for the data while valid is low. Number 14 inverts bit 0 of the `SLOT_FREE` written by the `default` arm of snoop slot 5's state in `rtl/trk_snoop.sv`. It is equivalent: that arm is taken only for codes 6 and 7, the reset writes `SLOT_FREE` at every reset edge ahead of the case, and every arm writes one of the six codes, so the state never holds 6 or 7 after a reset. The mutant check's proof does not finish on the whole design, so it stays listed. Number 100, which took the reset out of slot 6's write from `SLOT_WAIT_CHANNEL` to `SLOT_WAIT_ENTRY`, is caught by `test=reset_core`, which now resets the core for a single edge in `test_mode` as a write that every snoop slot waits for is allocated.
- The interface specification leaves some bounds unstated (priority between NDR sources, how often an entry can be passed by other lines, BISnp delay under load, allocation to `mc_req_valid` for a released Req); the bench applies its own stated assumptions there.
- A floorplan choice is to be kept only when its gain exceeds the spread of three perturbed runs (*Revisiting Inherent Noise Floors for Interconnect Prediction*, sections 3 and 5). A second measure on route-9's flow (control, rename, a dealt-out permutation of the gates' names, and a 1.7 um shift of the metadata macro) moved wirelength and HPWL by under 1%, band use by under 3 points, and setup slack at placement by up to 69 ps. Earlier, two perturbed runs and a control finished at placement (`runs/noise.rst`); the netlist shuffle reached the database unchanged, since OpenROAD orders instances by name, and the rename run was stopped unfinished, so the spread rests on fewer perturbations than the rule asks and on placement only. A repeat on identical input moved 78 instances in legalization, so runs are not exactly repeatable even at one thread count.
- The misses of route-10's sign-off run, each in `signoff/pending`: hold (-2.1 ps at FF on two endpoints), slew (35 pins at SS, 17 at TT, 31 at FF), clock slew at TT (61 pins, worst 89.7 ps), one M3 corner spacing that the router's own check did not report, and DRC M6.W.3 (8 M6 shapes whose vertical width is an even multiple of the minimum: the clock trunks' 64 nm line ends, changed in d4bb30f). The corner spacing lay between two plain signal nets without the clock rule (net10080, a 57-load net, and net17867); it was gone after eco-2's ECO and is absent on route-12, and M6.W.3 is absent on route-12, so both rows are removed. On route-10's final database the project's scan flush, reset simulation, Vt mix and utilization checks pass, the latency check passes on the bench figures of route-10's sign-off run (5 and 4 cycles), and the clock check fails (registers 312.8 to 375.5 ps at SS once extracted, skew 94.5 ps over all sinks; `runs/route-10.rst`).
- The reduced revision's `[frozen]` table keeps `logic` against the base's final database, and that item compares every flop's scan input, since the scan flop's next state includes `SI` and the table cannot hold `scan_en` at 0. The reduced revision's tree stage therefore takes the base's chain order from the base's tree stage (`chain_order_leaf.txt`) instead of ordering by its own leaves; on route-10's reduced run it reproduced the base's order file exactly, and a list with one flop moved to another chain stopped the stage in a trial. On the reduced pin database the table passed against the base's scan database (0 changes in logic and pin order), and failed with 2 changes once two scan inputs were swapped.
- The pin comparison between the revisions (`scripts/check_pins.py`, `make check-pins`, failing on a table with one west pin moved by a track in `make case-pins`) passes on the pin-stage databases of both revisions (route-9 and its reduced run) and has not run on final databases, since the reduced revision has none.
- The RTL check's proof is partial: 7,764 of 47,082 compare points rest on random runs, and 535 registers behind the four listed ones never changed in those runs. A full proof needs the merged registers removed from the RTL, which is frozen, and synthesis without its FSM recoding.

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
| `make eco` | extraction of the routed database (`5_2_route.spef`), then the ECO on it: repair and incremental global route (`5_3_eco_grt`), and detailed route in sessions of their own (`5_3_eco`); the database passes through unchanged when setup is met and hold has 3 ps; clock nets are not split there (`runs/eco-2.rst`) |
| `make final gds` | filler, the final database, DEF, netlist and SPEF, and the GDS |
| `make routed-image` | a picture of the routed GDS (`layout_routed.png`) |
| `make views` | GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, each mode's SDC and the pin order under `build/views/` |
| `make check-liberty` | the Liberty abstract at SS against flat timing of the same database |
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
