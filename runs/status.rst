Status by item
==============

What is closed and what is open, item by item, with the run that settled each
figure. The README gives the summary and the targets table.

After route-15
--------------

The base revision is not signed off. Its database of run route-15 passes the
``signoff`` command (SIGNOFF PASS, 28 checks), and of the project's own checks
on it the rate check (run rate-1, on the RTL) and the utilization bar (60.27%
against the project's 60%) fail, both listed in ``signoff/pending``; its scan,
reset, Vt mix, clock tree and latency checks pass, and its views pass ``make
check-lef`` and ``make check-liberty``. No ``make signoff`` from a clean
checkout has passed: route-15's database was made with ``make
signoff-revision VARIANT=base`` from route-14's stages up to extraction. The
reduced revision is not signed off and has no routed database.

Closed in this round:

- Route-14's three sign-off misses, setup at SS, slew at FF and the clock's
  insertion, pass on route-15's database: the skew step now bounds the
  window's top at 297 ps, nets with far loads over 304 ps of slew get a
  buffer for them, and setup is repaired to +8 ps.
- Mutant survivor 14 is the ``default`` arm of snoop slot 5's state, which no
  reachable state takes (see the mutant item below); it stays listed.
- The base's views rebuilt from route-15's final database pass ``make
  check-lef`` and ``make check-liberty`` at SS and FF.

Open after route-15:

- The reduced revision's global route after the tree (unchanged since
  route-14, below).
- Utilization of the routed base, 60.27% on route-15 against the project's
  bar of 60%.
- The rate with a spread media latency near N (run rate-1).
- ``make signoff`` of both revisions from a clean checkout; the pin comparison
  of final databases; the reduced revision's views; release 1.0.

After route-14
--------------

Closed in this round:

- MemRd's NDR follows the CXL SnpType codes (SnpData 1 gives Cmp-S, SnpCur 2
  gives Cmp), in the RTL, the reference model, the testbench and *Interface*,
  with a bench check and a model test against the standard's encoding that
  fail on the old code (commit c01f6cc and the next).
- The base laid out again with that RTL (run route-14, ``make
  signoff-revision`` on a clean checkout of c01f6cc): every sign-off check
  passes but setup at SS (-0.17 ps on one endpoint) and slew at FF (0.322 ns
  on 5 scan-enable pins), both in ``signoff/pending``.
- The LEF gives the notched outline (SIZE and ORIGIN of the bounding box, an
  OVERLAP polygon, obstructions only inside the outline and clear of the
  pins), also for a die that starts above the origin, with ``make check-lef``
  and its bad case; it passes on route-14's final database and on a placed
  reduced database.
- The earliest clock-to-output arrivals are a view of each corner, and the
  Liberty check compares them with flat timing at SS and FF.
- The rate with a spread media latency is measured (run rate-1) and listed as
  a miss; the specification states the spread for which it holds.

Open after route-14:

- Setup, slew and clock-insertion misses of route-14's final database
  (setup -0.17 ps at SS, slew 0.322 ns at FF on 5 pins, latest register at
  303.7 ps at SS); the next step is an ECO on the routed database.
- The reduced revision's global route after the tree. With both macro rows and
  the metadata macro raised by a strip (not committed), placement met setup
  (+52.7 ps) and the placement-stage global route ended without overflow, but
  the global route after the tree did not end in two hours (134 rounds, 4
  clock-rule drops) and was stopped.
- Utilization of the routed base, 60.27% on route-14 against the project's
  bar of 60%.
- The rate with a spread media latency near N (run rate-1).
- A second mutant survivor in the sign-off run of route-14 (survivor 14: a
  constant bit in the snoop slot state's memory write).
- ``make signoff`` of both revisions from a clean checkout; the pin comparison
  of final databases; the reduced revision's views; release 1.0.

After route-13
--------------

Closed in route-13 (``route-13.rst``):

- The base revision from the netlist to the GDS in one chain, and its whole
  sign-off run: SIGNOFF PASS, 28 checks passed, none pending. Every miss of
  route-10's run is gone: hold (+3.8 ps at FF), slew (worst 0.298 ns at SS),
  clock slew at TT (worst 51.6 ps), the M3 corner spacing and M6.W.3.
- The clock tree within the project's check on the extracted database:
  257.5 to 294.3 ps at SS, skew 36.8 ps at SS and 36.1 ps at FF, after the
  ECO's skew step (threshold-voltage swaps only) and two registers moved onto
  their leaf buffers.
- The ECO as the scripted last stage in the chain to the GDS (finding 3 of the
  closure issue), with its skew step, far-register step and 8 ps hold margin.
- The outline as fixed values in the floorplan stage (die, notch, strip), with
  the derivation printed beside them and described in the specification.
- Pending rows: hold, slew, clock slew and the clock check removed; one row
  added for the utilization of the routed database.
- The base's views on the routed database and the Liberty check on them
  (passes: setup and hold within 0.001 ps, clock-to-output at most 2.3 ps
  fast).

Open after route-13:

- The reduced revision's global route after the tree, at the west end of the
  band; raising the metadata macro by a strip did not clear it.
- Utilization of the routed base, 61.03% against the project's bar of 60%.
- ``make signoff`` from a clean checkout; the pin comparison of final
  databases; the reduced revision's views; release 1.0.
- The tool-noise spread at global route after the tree.

The sections below are the lists as they stood after route-12.

Status before route-13
----------------------

The summary as it stood after route-12, kept as written then:

**The design is not signed off.** The best whole sign-off run of the base
revision is still route-10's (6e99bc4): SIGNOFF FAIL with 22 checks passed,
missing hold at FF by 2.1 ps on two endpoints, slew on 35 pins at SS, clock slew
at TT on 61 pins, one M3 corner spacing and DRC rule M6.W.3
(``runs/route-10/signoff.txt``, figures in ``runs/signoff.csv``, record
``runs/route-10.rst``). Its misses are in ``signoff/pending``, except the M3
corner spacing and M6.W.3, whose rows are removed because later runs fixed them
(below). Since then:

- **ECO in the chain.** Route-10's routed database went through the ECO stage
  with its edits (run eco-2): 11 slew and 65 hold buffers and 25 clock-net
  splits, then a detailed route in one session to 0 violations in 5,216 s, once
  the wires of the nets split on their own pins at the router's window edges
  were destroyed (``runs/eco-1.rst``, ``runs/eco-2.rst``). The finish stage now
  reads the ECO's database. Its whole sign-off run ended SIGNOFF FAIL with 23
  checks passed (``runs/eco-2/signoff.txt``): setup met at every corner (+4.0 ps
  at SS), the M3 corner spacing gone, IR drop and the RTL check passing, but
  hold at -245 ps on up to 198 endpoints, 14 to 16 slew pins and 25 clock pins
  at TT, all traced to the clock splits: each hung a copy of a leaf buffer far
  out on its parent net, and three gated subtrees of the response store came out
  150 to 270 ps late (the project's clock check: 312.5 to 611.0 ps at SS). The
  ECO no longer splits clock nets (e0d6d80); it has not run since.
- **Clock rule and slew margin (run route-12).** The clock trunks keep the
  minimum width with double spacing (d4bb30f), since route-10's 64 nm M6 trunks
  broke M6.W.3 at every line end, and the repair at global route aims 30% under
  the slew limit. On route-11's tree the global-route stage now moves new cells
  off the core's edge before legalization (ad6027c), routes every net again when
  an incremental route stops on a usage count gone below zero (6bf3b60), and
  repairs setup again after that full route (4881b90): it ends at +6.0 ps setup
  and -0.4 ps hold on estimated wires with no overflow (``runs/route-12.rst``).
  The fifth try's database (-17.9 ps setup at global route) was detailed-routed
  to 0 violations in 15 iterations (2 h 38 min at 8 threads), the first route
  with the new clock rule; the finish stage's own extraction read -17.8 ps setup
  and -0.9 ps hold. Sign-off's drc and routing checks on it (``--only``) find
  M6.W.3 gone in the same sampled windows and nothing else failing, its timing
  checks read setup -17.8 ps at SS on 3 endpoints, hold -0.9 ps at FF on 2, and
  slew on 7 pins at SS and none at TT or FF (``runs/route-12/signoff_*.txt``),
  and the project's clock check puts the registers at 251.5 to 294.5 ps at SS
  with a skew of 43.0 ps (3 ps over; 36.6 ps at FF), the first routed tree
  within the insertion limit. Neither the ECO nor the whole sign-off run has
  been run on it; the pending rows of M6.W.3 and the M3 corner spacing are
  removed, since nothing fails under them on route-12 and eco-2.
- **Reduced revision.** Its global route after the tree, with the new clock
  rule, ended with 101 overflow (M6 71, M4 19), all but 8 gcells over and beside
  the metadata macro at the west end of the band: in the reduced outline the
  rows south of the band are gone, and over the macro only M6 runs west-east
  (``runs/route-12.rst``). The west end is still to be redesigned for both
  revisions.

The RTL is frozen at commit 88f8cf5.

Closed before route-13
----------------------

- Specification (``doc/spec.rst``), interface specification
  (``doc/interface.rst``), integration notes (``doc/integration.rst``) and the
  design review table (``doc/design_review.rst``), including the five cases of
  the second review.
- Two Murphi models (``make model``, outside CI) and the Python reference model
  with its unit tests.
- The full RTL at ENTRIES = 64, frozen at 88f8cf5, and a twelve-run testbench
  written from the interface specification. All runs pass, coverage is 100% of
  lines and branches, and the mutant check passes (``make mutants``, which CI
  runs).
- Constraints for ``func`` and ``shift``; the early sign-off check passes on the
  placed database.
- Floorplan, power grid, pins, scan (15 ``clk`` chains of 951 or 952 flops, one
  ``reg_clk`` chain of 184), placement and the floorplan check of the base
  revision (place-3, CAM region 54.6%, global-route overflow at placement 142).
- Clock tree without the tree builder's latency balancing, balanced branch by
  branch to a fixed target, with the register files on leaf buffers of their own
  40 ps ahead of the registers, scan chains reordered leaf by leaf (hops between
  leaves 11,010 to 3,439), and func and shift repair (route-3; hold buffers
  15,134 with -16.6 ps left in route-2, 7,089 with +10.0 ps in route-3), and the
  RwD input gate, with 651 registers, copied by location into 16 gates (route-5;
  registers' skew 108.7 to 42.6 ps).
- Global route after the clock tree, without overflow (route-6). Route-5's 106
  overflow sat in six bands over the metadata macro, where the macro grid's full
  via stacks closed every M6 track under each M8 strap; with stacks of at most
  four cuts the same flow routed clean at placement and after the tree
  (``runs/route-4.rst``, ``runs/route-6.rst``).
- Detailed routing of the base (route-7): the router ended with one violation
  after 55 iterations, where route-6 stalled at about 200. Moving the core
  grid's M5 straps away from the side edges and keeping the clock trunks at
  single M5 width removed both of route-6's clusters (``runs/route-7.rst``).
  Repair at global route now legalizes only the new cells, with every other cell
  locked, which let the incremental route finish at once after it had run for
  over 75 minutes with all cells free.
- Extraction of the routed database in a session of its own (``make eco`` runs
  it first).
- The whole sign-off run of route-7 in both modes, with its printout, the worst
  paths of each mode and the figures recorded by ``--record``
  (``runs/route-7/signoff.txt``, ``runs/route-7/worst_paths.txt``,
  ``runs/signoff.csv``), and the cause of each miss of the grid and of the RTL
  check (``runs/route-7.rst``, section Causes of the misses). With the four
  registers that synthesis moved listed under ``[[retimed]]``, ``signoff run
  --only rtl`` passed on the same final database (``runs/route-7/rtl.txt``). The
  latency check passes on that run's bench figures (5 and 4 cycles).
- A first measure of the tool-noise floor at placement (``runs/noise.rst``, a
  control and two perturbed runs): a shuffled netlist and a 1.7 um shift of the
  metadata macro moved wirelength and HPWL by about 1%, band use by 2 points and
  setup slack at placement by 59 ps.
- The project's own checks (``make own-checks``, each failing on its bad case in
  ``make own-checks-cases``): scan flush, four-state reset simulation, Vt mix,
  utilization, clock insertion and skew, and latencies. The design is flat, so
  no flat-timing script across a hierarchy is needed.
- Hand-off views (``make views``), tested on a placed database only. From
  route-7's final database the GDS, LEF, Liberty and SPEF at SS, TT and FF, the
  netlist and the func SDC were built under ``build/views/base/``, and the shift
  SDC was being written at this commit; they were not checked beyond their own
  runs.
- The pin order file of the views (``trk_pins.txt``) and the Liberty check
  (``make check-liberty``, failing on an abstract with one setup arc moved by 20
  ps in ``make case-liberty``) have run on a placed database of the base only,
  with parasitics estimated from placement and no clock tree, so every clock
  latency in those figures is that of an unbuffered clock net. The pin order
  lists 2,741 signal pins (west 1,392, south 117, east 1,155, notch 64 and 13),
  and the reduced revision's pin database gives the same counts. The Liberty
  check compared 486 values of 374 arcs from 65 inputs and 57 outputs: setup and
  hold agreed within 0.001 ps, and clock-to-output read at most 8.7 ps fast
  (``reg_ack`` at 23 fF) against the 10 ps allowed. It has to be run again on
  the final routed database with extracted parasitics.

Open before route-13
--------------------

- The ECO stage (``make eco``), now in the chain to the GDS: slew, setup and
  hold repair on the extracted parasitics, legalization of the new and resized
  cells only, the wires of every net whose pins changed and of every net split
  on its own pin at the router's window edges destroyed
  (``flow/pnr/split_pin_nets.tcl``, cause in ``runs/eco-1.rst``), and the
  detailed route in sessions of their own, which list the nets of any pin that
  loses its access points (DRT-1231) and start again. On route-10 (run eco-2) it
  routed clean in one session, and sign-off found setup met, the M3 corner
  spacing gone and hold broken by its 25 clock-net splits (``runs/eco-2.rst``);
  the splits are removed, and the stage has not run without them.
- The west end of the band, beside the metadata macro, was the last place to
  route clean (128 of 135 violations after the tenth iteration at x = 4 to 8 um,
  y = 30 to 40 um). At placement its cells cover half of that area, but the hold
  buffers of the link's input paths (413 BUFx2 in one 10 by 10 um square) bring
  it to 81%. A placement that capped the density there at 50% by a partial
  blockage failed legalization (768 cells) and was not analysed further. The
  router's one remaining violation is an M2 clock wire too close to the notch's
  obstruction.
- Setup lost 59 ps between global route and extraction in route-7, mostly in the
  data path's wire delay. Route-8 and route-10 repaired at global route on wires
  1.16 times heavier, the ratio that route-7's extraction measured; route-10
  kept setup at every corner after extraction. Hold lost 23 ps on the same step
  in route-8 and 13 ps in route-10 (+5.1 to -7.6 ps in OpenROAD, -2.1 ps in
  sign-off), on a scan input fed from an input port.
- The plan puts clock wires on M5 to M7 with double width and spacing. The flow
  keeps the rule on the trunks above the clock gates only (102 nets on
  route-11's tree) and lets clock nets use M4 to M7, for the reasons in the
  specification (section Clock tree). Since d4bb30f the rule keeps the minimum
  width on every layer, because double width on M6 broke the deck's M6.W.3 at
  every line end in route-10 and the technology LEF allows no width between one
  and five times the minimum on M6 and M7; route-12 routed with it to 0 router
  violations, and sign-off's DRC check no longer finds M6.W.3.
- Clock tree trials on route-9's placement (``runs/tree-1.rst``,
  ``runs/tree-2.rst``): SLVT tree buffers with ICGx2 gates moved every arrival
  about 45 ps earlier and went into route-10. One BUFx16f under each gate, gates
  also copied beyond 50 um of span, the builder clocking the gates from a tree
  of its own and one level out of the top took the registers' mean from 344.6 to
  269.5 ps on placement wires, for about 450 more hold cells; it is in route-11.
  The hold buffers on input ports come from the 5% derates on the two clock
  paths of each input, its reference register's and its port register's, which
  share no credit; with the HB delay cells allowed they fell from 4,107 in
  route-9 to 1,185 in route-10 and 1,107 in route-11.
- Route-10's tree misses the project's clock check on placement wires (mean
  328.0 ps at SS, skew 63.4 ps over all sinks, with the register files 36 ps
  early). Route-11's tree passes it on placement wires (mean 269.6 ps, skew 30.0
  ps at SS and 30.1 ps at FF), with the register files now aimed at the
  registers' target as the plan has them; it has not been measured on a routed
  database. Port-register skew against the 30 ps that the port budgets allow has
  not been measured since the RwD gate was split.
- The reduced revision: at the placer's target density of 0.60 it missed setup
  by 317.1 ps at placement, and at 0.68 it places. With route-10's flow and the
  base's chain order it placed at +35.4 ps, its tree and repair ended at +13.7
  ps and +10.0 ps with 2,849 hold cells and its shift-mode repair at +10.9 ps
  (the base's chain order leaves 7,843 hops between its leaves, and the
  scan-input pass added 1,062 buffers), but its global route after the tree went
  through four sets of 30 rounds in an hour, dropping the clock rule from three
  nets (``GRT-0273``), and was stopped without a figure; run again in route-12
  with the clock rule at minimum width, it ended after 54 minutes with 101
  overflow, all but 8 gcells over and beside the metadata macro
  (``runs/route-12.rst``). Route-7's reduced route overflowed by 4,804 within 20
  um of the west edge and below y = 60 um. The floorplan of the west end of the
  band needs more room in both revisions.
- Mutant survivors: two. Number 8 inverts a clock gate's test enable on one data
  lane of the DRS port, which changes ``s2m_drs_data`` only while
  ``s2m_drs_valid`` is low, and the interface specification gives no rule for
  the data while valid is low. Number 14 inverts bit 0 of the ``SLOT_FREE``
  written by the ``default`` arm of snoop slot 5's state in
  ``rtl/trk_snoop.sv``. It is equivalent: that arm is taken only for codes 6 and
  7, the reset writes ``SLOT_FREE`` at every reset edge ahead of the case, and
  every arm writes one of the six codes, so the state never holds 6 or 7 after a
  reset. The mutant check's proof does not finish on the whole design, so it
  stays listed. Number 100, which took the reset out of slot 6's write from
  ``SLOT_WAIT_CHANNEL`` to ``SLOT_WAIT_ENTRY``, is caught by
  ``test=reset_core``, which now resets the core for a single edge in
  ``test_mode`` as a write that every snoop slot waits for is allocated.
- The interface specification leaves some bounds unstated (priority between NDR
  sources, how often an entry can be passed by other lines, BISnp delay under
  load, allocation to ``mc_req_valid`` for a released Req); the bench applies
  its own stated assumptions there.
- A floorplan choice is to be kept only when its gain exceeds the spread of
  three perturbed runs (*Revisiting Inherent Noise Floors for Interconnect
  Prediction*, sections 3 and 5). A second measure on route-9's flow (control,
  rename, a dealt-out permutation of the gates' names, and a 1.7 um shift of the
  metadata macro) moved wirelength and HPWL by under 1%, band use by under 3
  points, and setup slack at placement by up to 69 ps. Earlier, two perturbed
  runs and a control finished at placement (``runs/noise.rst``); the netlist
  shuffle reached the database unchanged, since OpenROAD orders instances by
  name, and the rename run was stopped unfinished, so the spread rests on fewer
  perturbations than the rule asks and on placement only. A repeat on identical
  input moved 78 instances in legalization, so runs are not exactly repeatable
  even at one thread count.
- The misses of route-10's sign-off run, each in ``signoff/pending``: hold (-2.1
  ps at FF on two endpoints), slew (35 pins at SS, 17 at TT, 31 at FF), clock
  slew at TT (61 pins, worst 89.7 ps), one M3 corner spacing that the router's
  own check did not report, and DRC M6.W.3 (8 M6 shapes whose vertical width is
  an even multiple of the minimum: the clock trunks' 64 nm line ends, changed in
  d4bb30f). The corner spacing lay between two plain signal nets without the
  clock rule (net10080, a 57-load net, and net17867); it was gone after eco-2's
  ECO and is absent on route-12, and M6.W.3 is absent on route-12, so both rows
  are removed. On route-10's final database the project's scan flush, reset
  simulation, Vt mix and utilization checks pass, the latency check passes on
  the bench figures of route-10's sign-off run (5 and 4 cycles), and the clock
  check fails (registers 312.8 to 375.5 ps at SS once extracted, skew 94.5 ps
  over all sinks; ``runs/route-10.rst``).
- The reduced revision's ``[frozen]`` table keeps ``logic`` against the base's
  final database, and that item compares every flop's scan input, since the scan
  flop's next state includes ``SI`` and the table cannot hold ``scan_en`` at 0.
  The reduced revision's tree stage therefore takes the base's chain order from
  the base's tree stage (``chain_order_leaf.txt``) instead of ordering by its
  own leaves; on route-10's reduced run it reproduced the base's order file
  exactly, and a list with one flop moved to another chain stopped the stage in
  a trial. On the reduced pin database the table passed against the base's scan
  database (0 changes in logic and pin order), and failed with 2 changes once
  two scan inputs were swapped.
- The pin comparison between the revisions (``scripts/check_pins.py``, ``make
  check-pins``, failing on a table with one west pin moved by a track in ``make
  case-pins``) passes on the pin-stage databases of both revisions (route-9 and
  its reduced run) and has not run on final databases, since the reduced
  revision has none.
- The RTL check's proof is partial: in route-15's sign-off run 7,845 of
  47,217 compare points rest on 64 random runs of 20,000 cycles, and 609
  registers behind the listed retimed ones never changed in those runs. A full proof needs the merged registers removed from the RTL,
  which is frozen, and synthesis without its FSM recoding.

