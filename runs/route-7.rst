Seventh pass: straps clear of the side edges, first routed database
===================================================================

Run route-7 took the frozen RTL (88f8cf5) from the power grid onwards, at 8
threads. Against route-6 it changes three things. The core grid's M5 straps
start and end about 9 um from the side edges (8b1e330), so that no rail
stack stands in the escape of the west and east pins. Clock trunks keep the
single M5 width with double spacing (c722255), because every one of route-6's
111 rectangle-only markers was a double-width M5 trunk wire meeting its vias.
Repair at global route legalizes only the new cells (bb1a9d3). The stages up
to the shift repair ran in a second checkout of c722255 and f6488eb, and
global and detailed routing in this one at bb1a9d3. Slacks before extraction
use wires estimated from placement or global route, at SS for setup and FF
for hold, with the specification's uncertainty and 5% derates.

Placement and clock tree
------------------------

Placement gave setup +21.9 ps and hold -14.5 ps with ideal clocks (route-6:
+52.0 ps). The 30 ps between them lies within the 59 ps spread that the
perturbed runs of the noise record showed at placement, so the strap change
is not known to cost timing. The scan netlist written by this run differs
from route-6's in its stitch order, since the chains are stitched by
location, and it is the frozen scan-inserted netlist from now on.

The project's clock check on the shift-repaired database (derates removed,
wires estimated from placement, ``runs/route-7/clock_check.txt``):

=========  ============================  =======  =======  =======  =======
corner     sinks                         min ps   max ps   mean ps  skew ps
=========  ============================  =======  =======  =======  =======
SS         14,277 registers              378.4    419.4    393.8    41.1
SS         36 register-file clock pins   348.3    365.4    357.8    17.2
FF         14,277 registers              221.1    264.8    231.4    43.8
=========  ============================  =======  =======  =======  =======

The registers' skew is 2 to 15 ps over route-6's and above 40 ps at both
corners, and the mean insertion rose by 10 ps. ``reg_clk`` passes (146.1 to
165.4 ps at SS).

================================  ================  ================
figure                            before repair     after repair
================================  ================  ================
setup WNS, func, SS               -143.0 ps         +14.0 ps
hold WNS, func, FF                -62.0 ps          +10.0 ps
hold buffers                                        6,665 (route-6: 5,443)
shift-mode hold, FF               -55.8 ps          +10.1 ps (12 buffers)
================================  ================  ================

Global route
------------

Global route after the tree ended with no overflow after 16 of its 30
rounds, with 1,248,864 um of wire (``runs/route-7/groute.txt``). On its
parasitics setup read +14.6 ps and hold -6.7 ps. Repair added 101 slew
buffers on 59 nets and 164 hold buffers, and ended at setup +14.6 ps and hold
+2.7 ps.

The first attempt at this stage legalized the new cells with every cell free
to move. Legalization then shifted cells by 7,020 um in all (at most 8.2 um),
and the incremental route of all the nets that touched them did not settle.
It ran for over 75 minutes, dropping the clock rule from one net after
another (GRT-0273), without a figure. A whole global route in its place did
not converge in 29 rounds either and began the same dropping, so it was
stopped. With every other cell locked, legalization moved only the 254 new
and resized cells (716.5 um in all, at most 15.2 um), and the incremental
route finished at once.

Detailed route
--------------

Detailed routing (8 threads) took three hours. It followed route-6's
course through the first three iterations and then kept falling:

=========  ========  ========  ========  ========  ========  ========
iteration  1         2         3         4         7         11
=========  ========  ========  ========  ========  ========  ========
route-6    66,099    22,864    20,613    4,108     ..        534
route-7    63,627    20,734    19,524    3,581     529       135
=========  ========  ========  ========  ========  ========  ========

It reached 25 violations after the sixteenth iteration, 2 after the 23rd and
1 after the 28th, and ended its 55 iterations with that one: a clock wire on
M2 (``clknet_3_2_0_u_snoop.dir_input_clk``) too close to the notch's
obstruction at x = 114.14 um, y = 102.20 um. No rectangle-only marker was
left on M5.

The router's report after the tenth iteration put 128 of its 135
violations at x = 4 to 8 um and y = 30 to 40 um, beside the metadata macro,
where route-6's also gathered once the strap stacks are discounted. With the
straps gone from there, what remains is crowding: cells cover 50.5% of the
10 by 10 um square at placement and 81.4% after the clock tree's repair,
which put 413 BUFx2 there. They are the hold buffers of the link's input
paths, whose ports have a minimum input delay of 0 against a clock that
reaches the flops some 230 ps late at FF.

Reduced revision
----------------

Route-6 left the reduced revision 317.1 ps short at placement. A placement
that started from a rough placement, as the base's does after scan
stitching, was no better (-347.5 ps), so the start is not the cause. The
placer's log is: with the strip ceded, the cells outside the CAM fence have
less room, and the target density of 0.60 was raised by the placer to the
uniform 0.63 (GPL-0302), which leaves almost no free space for timing-driven
placement to pull paths together. At a target of 0.68 (33c8e71) the same
netlist placed as follows:

=====================================  ============  ============
figure                                 at 0.60       at 0.68
=====================================  ============  ============
setup WNS at placement (ideal clocks)  -317.1 ps     +27.4 ps
global-route overflow at placement     143           1
global-route wire length               1,260,492 um  1,112,567 um
=====================================  ============  ============

The reduced revision was then built from the floorplan with that change and
the frozen scan netlist of route-7, at 4 threads. Placement gave +42.2 ps.
The clock tree's repair ended at setup +14.3 ps and hold +10.0 ps with
6,177 hold buffers, and shift hold at +10.0 ps with 14. The registers' clock
skew is 60.5 ps at SS and 32.2 ps at FF (insertion 368.6 to 429.1 ps at SS),
so the clock check fails here as on the base. The scan-order step had
failed on one chain whose last flop now reaches its output driver through a
repair buffer, which it accepts since 06bf294.

Global route after the tree did not converge. After 30 rounds the router
began to drop the clock rule net by net, and it ended after 1 hour 58
minutes with 4,804 overflow, 2,540 of it on M6. Of the overflow in the
router's markers, 4,778 lies at x = 0 to 20 um and y = 0 to 60 um, and the
nets named most often are ``m2s_rwd_data``, ``s2m_drs_data``, the write
lanes' data and ``meta_read_data``. It is the base's west-edge crowding,
made worse by the lower south edge: the link's pins, the metadata macro's
pins, which face west, and the input paths' hold buffers all fall into the
11.9 um between the edge and the macro.

Extraction and ECO
------------------

The routed database was extracted in a session of its own (OpenROAD's
extraction with the kit's rules, read at both corners). On a small design,
detailed routing after an extraction in the same session found pins that no
guide reached, since extraction rewrites the router's patched wires.

=============================  ==============  ====================
figure                         global route    routed, extracted
=============================  ==============  ====================
setup WNS, func, SS            +14.6 ps        -44.4 ps
setup TNS                      0               -661.4 ps (35 ends)
hold WNS, func, FF             +2.7 ps         -1.5 ps
hold TNS                                       -5.0 ps
=============================  ==============  ====================

Setup lost 59 ps from global route to extraction, where the sign-off
tool's notes (*closing: tool traps between a stock flow and sign-off*,
section asap7, at 20,000 cells and more) report 20 to 45 ps gained. The worst path runs from
``u_resp.drs_left[11]`` to ``u_media.read_return_write_address[0]``; the
cause has not been analysed. The ECO stage read the SPEF, resized 42 cells
(33 of them to SLVT) and split one net for setup, which its repair put at
+0.2 ps, and added 22 hold buffers, to +3.1 ps. Legalization with the
routed cells locked moved 50 cells by at most 1.9 um. Its first detailed
route stopped after five minutes with DRT-1231, no access point on the
scan-enable pins of ``u_cam.g_row[10].address[43]`` and
``u_media.mc_req_addr[28]``, neither of them touched by the ECO. The stage
destroyed those two nets' wires and ran the route again in the same session.
The second route stopped the same way on a third scan-enable pin
(``u_resp.g_store[49].response[29]``), and the third finished its first
iteration with 3,251 violations, which then stayed at about 1,600 from one
iteration to the next, each taking only 14 seconds. Each retry had started
from the violations that the stopped route left behind (436 at the start
of the second). The ECO was stopped there, and the finish stage went back to
the routed database, so the final database carries the routed timing and
its one router violation. The ECO stays a stage of its own (``make eco``).

The ECO was then split in two, so that each detailed route starts in a
session of its own from the database written after the incremental global
route. The first session also splits slow clock nets (a copy of the driving
buffer takes the farther half of the loads, so the sinks keep their depth)
and runs slew repair. On route-7 it split 70 clock nets, inserted 88
buffers for slew, took setup from -44.4 to +1.0 ps (44 cells resized, one
buffer) and hold from -24.8 ps after the splits to +3.1 ps (152 buffers),
with new wires estimated by wire load. Legalization with the routed cells
locked moved cells by at most 14.9 um, and 512 nets were to be routed
again. The first detailed route stopped on the same two scan-enable pins as
before (DRT-1231), although the flops' neighbours were unchanged. In the
second, with those two nets' wires destroyed, the router no longer kept the
routed wires as they were: its first iteration stood at 18,227 violations
at 70% (the same-session route had 436 at 30%), so the ECO's route would
take about as long as the full route. It was stopped after 47 minutes. An
ECO after detailed routing therefore costs a full detailed route on this
block, and timing has to be met before it instead.

Final database and GDS
----------------------

Filler (270,617 cells), the final database, DEF, netlist and SPEF were
written from the routed database, and the GDS was streamed with the
platform's layer map (``runs/route-7/final.txt``, picture in
``runs/route-7/layout_routed.png``). The stage scripts are those of
fff39cd. Because the placement and scan-order changes for the reduced
revision came in between, their content stamps no longer match the base's
stages, so finish and the stream were run from their commands in
``flow/pnr/pnr.mk`` by hand, on the routed database of this run.

Sign-off
--------

The whole sign-off run (``signoff run signoff/trk.toml --record``, both
modes, SS, TT and FF, at 8 parallel checks) judged the final database and
GDS in 73 minutes and ended SIGNOFF FAIL. Its printout is in
``runs/route-7/signoff.txt``, its figures in ``runs/signoff.csv`` and the
worst paths of each mode in ``runs/route-7/worst_paths.txt``. Every miss
of the layout stands in ``signoff/pending``.

Passed: lock, size, placement, grid, structure, design, bench, crossings,
coverage, equivalence, LVS, parasitics, corners, power, macros, mutants,
exceptions, gate-level simulation of the final netlist, constraints (sdc),
constrained paths and goals. The misses:

=================  ==========================================================
check              miss
=================  ==========================================================
slack              setup -44.4 ps at SS on 35 endpoints (TNS -661 ps); hold
                   -1.5 ps at FF on 5 endpoints in both modes
electrical         slew over 0.32 ns on 138 pins at SS, 6 at TT, 3 at FF
ir                 VDD 3.04% at the east edge, VSS 23.5% at the west edge
drc                M6.W.2 (146), V1.S.3 (102), V7.M7.EN.1 (27), M6.W.3 (2)
routing            the router's one M2 spacing marker at the notch
clocks             clock slew over 60 ps at TT on 134 of 14,463 clock pins
rtl                7,594 of 14,401 registers' next states not proved against
                   the RTL, 58 RTL and 69 netlist registers without a partner
=================  ==========================================================

Sign-off's timing equals the flow's own extraction to the picosecond, so the
flow's figures can be trusted for the ECO.

Causes of the misses
--------------------

**Setup.** The worst path was timed once more on the routed database with
wires estimated from placement, as the stages before routing see them, and
compared with sign-off's extracted report:

==============================  ================  =========
figure                          estimated wires   extracted
==============================  ================  =========
launch clock at the CLK pin     418.3 ps          423.7 ps
capture clock, less one period  364.4 ps          360.6 ps
CLK pin to D                    1,068.2 ps        1,174.7 ps
slack                           +76.9 ps          -44.4 ps
==============================  ================  =========

The clock tree is estimated well, and the loss sits in the data path's wires:
the estimate, from Steiner trees with one signal RC per micron, comes out
107 ps short on this path. Whether the routed wires are longer or carry more
RC per micron has not been measured. Repair before routing does not see the
loss, so its margin has to cover it.

**VSS drop.** Of the VSS nodes, 194,665 read over 30 mV, and they cover the
whole core above the macro band west of the notch, not the west edge alone.
The grid there has no VSS via from M5 to M8 at all (VDD has 180): the core
M6 pairs stood at half the mesh pitch, so every other pair lay under an M8
strap, and the VDD M6 strap under each VSS M8 strap kept pdngen from placing
the VSS stacks. The upper half of the core reached the VSS mesh only down the
M5 straps into the band. The grid script now puts one M6 pair in the middle
of each gap between M8 pairs (f4295b9). On route-7's floorplan it then has
180 VSS stacks above the band.

**DRC.** The deck runs on 73 of the die's 361 windows of 10 um, so its counts
are samples. M6.W.2 allows M6 at most 640 nm tall across the layer's
direction. Every full-height stack from a core M5 strap to an M8 strap (456
of them) left a 1.54 um M6 enclosure in its V5 and V6 arrays, and the two
M6.W.3 shapes (0.678 um) stand where a core strap meets the macro grid. The
same stacks put their 21-row V7 arrays against the ends of the M7 enclosure
(V7.M7.EN.1). The core stacks are now capped at four rows, as the macro
grid's were: every M6 enclosure is 288 nm tall, and the M7 of the V6 array
reaches 11 nm past both ends of the V7 array. V1.S.3, a corner spacing
between a strap's V1 and a signal via, is not analysed yet. The enclosures
are part of the vias, so trimming the separate M6 pads of the routed
database would not clear them; route-7 keeps these markers.

**East-edge VDD drop.** The largest VDD drop per region is 11.6 mV inside the
straps, 13.1 mV west of the first strap and 21.3 mV east of the last, at
(184.6, 11.6) um, south-east of the write lane 7 macro. The east edge draws
more current than the west over the same 9 um of rail; no fix has been tried.

**Clock slew.** The 38 clock nets over 55 ps at TT are all second-level nets
of gated subtrees, in the table's attribute gates and the response store's
entry gates: one BUFx12 drives 6 to 19 registers spread over up to 66 by
72 um. The same nets read 5 to 22% slower at SS than at TT.

**RTL check.** Synthesis recoded ``u_snoop.lookup_slot_q`` one-hot (16
flops named ``u_snoop.lookup_slot``, with a binary copy for the ingress),
because the RTL's ``fsm_encoding = "none"`` attribute stands on an alias of
the output port that the flow's canonicalization removes. It also merged
each skid count with the other channel's ``input_ahead[1:0]``, and
``queue_count[1]`` with ``queue_valid[1]``, which have the same next state
and reset in the RTL. Sign-off cannot pair those registers, and every
register that reads them then stays unproved. A random co-simulation of the
RTL against the synthesis netlist (4 seeds of 20,000 cycles, with reset and
traffic on every port, in a scratch Verilator bench that is not kept in
the repository) found no difference on these registers or on any qualified
output. The four RTL registers are listed under ``[[retimed]]``
in ``signoff/trk.toml``; ``signoff run --only rtl`` on the same final
database then passed, with 7,764 of 47,082 compare points resting on its
64 random runs of 20,000 cycles (``runs/route-7/rtl.txt``). In those runs
535 registers behind the listed ones never changed, among them the top bits
of ``drop_count`` and ``specrd_count``, so the check says little about them.

The project's own checks on the final outputs: the scan flush of all 16
chains, the four-state reset simulation, the Vt mix (SLVT 6.1% of cells)
and utilization (59.80%) pass. The clock check on the extracted database
fails (``runs/route-7/clock_check_final.txt``): the registers' insertion at
SS is 370.9 to 435.8 ps (mean 396.4, limit 300), and their skew 64.9 ps at
SS and 46.3 ps at FF (limit 40), well above the 41.1 and 43.8 ps estimated
from placement.
