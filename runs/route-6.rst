Sixth pass: macro grid with short via stacks, detailed routing
==============================================================

Run route-6 took the frozen RTL (88f8cf5) from the power grid onwards with
the stages of cc18d19, at 8 threads. The only change to the design against
route-5 is the macro grid: the M5-to-M8 via stacks over the register files
are at most four cuts tall (``flow/pnr/pdn.tcl``), where route-5 had full
arrays under each 1.6 um M8 strap. The route-4 record explains why. Scan,
placement, the clock tree and its repair are the stages of route-5, run
afresh on the new grid. Slacks before extraction use wires estimated from
placement or global route, at SS for setup and FF for hold, with the
specification's uncertainty and 5% derates.

Placement
---------

The M6 pads over the macros are now 0.29 um tall in place of 1.54 um, so
that under each M8 strap four to five of the 24 M6 tracks stay closed over a
macro instead of all of them. Global route of the placed database, the
project's ``groute`` stage with its 15 rounds, converged where place-3 did
not:

=====================================  ============  ============
figure                                 place-3       route-6
=====================================  ============  ============
global-route overflow at placement     142           0
setup WNS at placement (ideal clocks)  +43.1 ps      +52.0 ps
highest band use, M2                   49.2%         44.0%
highest band use, M4                   50.1%         58.1%
highest band use, M6                   42.4%         49.7%
CAM region density                     54.6%         54.7%
=====================================  ============  ============

The floorplan check passes (16 chains, 951 or 952 flops on each ``clk``
chain, no chain ending on a synchronizer).

Clock tree and repair
---------------------

The clock gate split again copied only the RwD input gate (1 gate, 15
copies), and the leaf balancing ended in six rounds with leaf means 391.7 to
415.6 ps against a target of 403.6 ps. The project's clock check on the
shift-repaired database (derates removed, wires estimated from placement):

=========  ============================  =======  =======  =======  =======
corner     sinks                         min ps   max ps   mean ps  skew ps
=========  ============================  =======  =======  =======  =======
SS         14,277 registers              364.5    403.3    384.2    38.8
SS         36 register-file clock pins   336.9    361.1    347.4    24.2
SS         all                           336.9    403.3    384.1    66.4
FF         14,277 registers              215.9    244.9    226.1    29.0
FF         all                           195.8    244.9    226.1    49.1
=========  ============================  =======  =======  =======  =======

The registers' skew is within 40 ps at both corners for the first time. The
check still fails on insertion (limit 300 ps), and on skew once the register
files, clocked about 37 ps early on purpose, are counted with the registers.
``reg_clk`` passes (146.1 to 164.9 ps at SS).

================================  ================  ================
figure                            before repair     after repair
================================  ================  ================
setup WNS, func, SS               -32.7 ps          +12.6 ps
hold WNS, func, FF                -53.8 ps          +10.0 ps
hold buffers                                        5,443 (route-5: 6,356)
shift-mode hold, FF               -61.2 ps          +10.0 ps (14 buffers)
================================  ================  ================

Global route
------------

Global route after the tree (pin access, then congestion rounds, clock nets
on M4 to M7, the clock rule kept on the 55 trunks above the gates) ended
with no overflow after 11 of its 30 rounds, where route-5 ended with 106
after all 30:

=====  ===========  ===========  ========  ========
layer  resource     demand       use       overflow
=====  ===========  ===========  ========  ========
M2     705,083      362,793      51.45%    0
M3     819,506      471,125      57.49%    0
M4     693,713      357,768      51.57%    0
M5     710,846      285,853      40.21%    0
M6     614,288      267,030      43.47%    0
M7     664,426      83,304       12.54%    0
total  4,207,862    1,827,873    43.44%    0
=====  ===========  ===========  ========  ========

M6 gained 9,248 units of resource, and the wire length fell from 1,313,157 to
1,231,473 um. Repair on global-route parasitics then took setup from -11.6 ps
(TNS -38.2 ps) to +6.0 ps with 27 slew buffers and four Vt swaps, and
inserted 66 hold buffers. After legalization and the incremental route hold
read -2.4 ps at FF. Standard-cell utilization is 59.35% by the plan's
definition, and SLVT is 6.3% of all cells and 8.5% of logic cells.

Detailed route
--------------

Detailed routing (8 threads, up to 64 iterations) fell from 66,099
violations after the first iteration to 4,108 after the fourth, and then
slowly: 1,570 after the sixth, 534 after the eleventh, 305 after the
fourteenth, and between 209 and 284 over the next five. The first iteration
took about 40 minutes, the next three 20 to 30 each, and the later ones 4 to
6. The router's report after the sixteenth
iteration holds 225 violations. 116 of them lie within 12 um of the west
edge, 82 of those at x = 4.0 to 4.5 um, and nearly all the rest are
rectangle-only markers on M5 scattered over the macro band::

    x (um, 0.5 um bins)   4.0  4.5  5.0  5.5  6.0  7.0  11.5
    violations            26   56   13   1    13   4    3

The first M5 strap pair of the core grid stood at x = 3.94 and 4.13 um, and
its stacks down to the M1 rails put M2, M3 and M4 pads in every row there.
That is where the escape wires of the west edge's pins turn down to their
cells. The link's 1,088 data pins fill that edge between the south strip and
the notch at 13.6 to the micron, and 309 of them (177 on M4, 132 on M6) lie
between y = 28 and 50 um, beside the metadata macro. Between the edge and the
macro, at x 0 to 10 um and y 28 to 50 um, the placer put 1,414 cells (724
BUFx2, 208 scan flops, 64 tie cells, 150 taps) covering 170 of the 220 um2,
so the pins' wires come down into the most crowded rows of the block.

The core grid's M5 straps now run from x = 9.34 to 176.93 um, about 9 um in
from both side edges (8b1e330), so that no rail stack stands in the pins'
escape at either edge. Cells west of the first strap take their supply along
the M1 rails for up to 9.4 um. The next run starts from the power grid with
that change. This run's detailed routing was stopped after its nineteenth
iteration, at 209 violations. It was losing only a few percent of them an
iteration, and the fix needs a new run from the power grid in any case.

Reduced revision at placement
-----------------------------

The reduced revision was placed with the same stages (from the scan netlist
of this run, in the outline with the 7.56 um strip ceded) and globally routed
at placement. It is far from the base:

=====================================  ============  ============
figure                                 base          reduced
=====================================  ============  ============
global-route overflow at placement     0             143
setup WNS at placement (ideal clocks)  +52.0 ps      -317.1 ps
setup TNS at placement                 0             -86,478 ps
highest band use, M2                   44.0%         48.3%
highest band use, M4                   58.1%         62.2%
highest band use, M6                   49.7%         62.9%
utilization by the plan's definition   52.82%        56.77%
=====================================  ============  ============

The worst path runs from ``u_ingress.rwd_input_ahead[0]`` into
``u_table.next_index``, through two pairs of BUFx6f that each take 129 to
131 ps of wire. The cause has not been analysed. The reduced revision was
not taken further.
