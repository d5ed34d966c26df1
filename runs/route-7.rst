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

The whole sign-off run (``signoff run signoff/trk.toml``, both modes, SS, TT
and FF, at 8 parallel checks) judged the final database and GDS. Its checks'
verdicts, as far as they had come when this record was written, are in
``runs/route-7/signoff.txt`` and the worst paths of each mode in
``runs/route-7/worst_paths.txt``. Every miss stands in ``signoff/pending``.

Passed: lock, size, placement, grid, structure, design, bench, crossings,
coverage, equivalence, LVS, parasitics, corners, power, macros,
gate-level simulation of the final netlist, constraints (sdc) and
constrained paths. The misses:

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
=================  ==========================================================

Sign-off's timing equals the flow's own extraction to the picosecond, so the
flow's figures can be trusted for the ECO. The IR drop and most DRC
markers sit at the side edges, where the core grid's M5 straps now stop
about 9 um in: the east edge's cells are fed over 9 um of M1 rail, and the
first strap pair at x = 9.34 um carries the V1, M6 and V7 markers. The VSS
figure is far beyond what a 9 um rail explains and has not been analysed.

The project's own checks on the final outputs: the scan flush of all 16
chains, the four-state reset simulation, the Vt mix (SLVT 6.1% of cells)
and utilization (59.80%) pass. The clock check on the extracted database
fails (``runs/route-7/clock_check_final.txt``): the registers' insertion at
SS is 370.9 to 435.8 ps (mean 396.4, limit 300), and their skew 64.9 ps at
SS and 46.3 ps at FF (limit 40), well above the 41.1 and 43.8 ps estimated
from placement.
