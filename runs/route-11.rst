Eleventh pass: one buffer under each gate, register files on the target
=========================================================================

Run route-11 takes route-10's placed database, which the later scripts leave
unchanged, and runs the tree stage on at 3 threads in one checkout of
ea868b3, beside route-10's detailed route. Against route-10 it changes the
tree in two ways. The tree of ``runs/tree-2.rst`` (trial G) puts one BUFx16f
under each clock gate, copies every gate whose registers span more than
50 um, lets the builder clock the gates from a tree of its own, and takes a
level out of the top. The register files' leaves now aim at the registers'
target, where they aimed 40 ps earlier, as the plan has them clocked with the
registers, so their inputs take their hold from delay cells.

Tree and repair
---------------

The gate split made 984 copies of 218 gates, and 1,212 BUFx16f went under
the gates. Before the leaf balancing the registers arrived at 249.7 to
300.6 ps at SS on placement wires, the target was 284.3 ps, and the
balancing placed 245 delay buffers (route-10: 1,140).

The project's clock check on the shift-stage database, with wires estimated
from placement and the derates removed, passes for the first time:

=========  ===========================  =======  =======  =======  =======
corner     sinks                        min ps   max ps   mean ps  skew ps
=========  ===========================  =======  =======  =======  =======
SS         14,277 registers             258.8    287.7    269.6    28.9
SS         36 register-file clock pins  257.8    282.5    270.9    24.8
SS         all                          257.8    287.7    269.6    30.0
FF         all                          160.1    190.2    173.1    30.1
=========  ===========================  =======  =======  =======  =======

The repair after the tree went from -120.0 ps setup and -39.0 ps hold to
+21.4 and +10.0 ps, with 133 buffers for slew and capacitance and 2,826
hold buffers. The setup miss before repair comes from long scan hops that
the leaf order leaves with the smaller leaves (``runs/tree-2.rst``). The
shift-mode repair went from -54.4 to +12.8 ps, and the scan-input pass
added 256 and then 14 BUFx2.

==================  ===========  ===========  ===========
hold buffers        route-9      route-10     route-11
==================  ===========  ===========  ===========
input ports         4,107        1,185        1,107
scan inputs         1,569        1,074        768
register files      0            0            43
between registers   329          126          913
all                 6,005        2,385        2,831
scan-input pass     416          338          270
==================  ===========  ===========  ===========

The register files' inputs took only 43 delay cells once their clock moved
40 ps later. The paths between registers took 787 more than in route-10.
The trials put about 300 of them on the split at the clock port between the
gates' tree and the ungated registers' tree, which leaves those paths no
common clock credit.

Global route
------------

The first route ended without overflow with 1,213,742 um of wire, 0.3% more
than route-10 with the same placement, although the tree now has 1,205 clock
gates on ``clk`` where route-10 had 464. Before repair it read -50.3 ps setup
and -19.1 ps hold, and the repair ended at +5.0 ps on both after 416 buffers
for slew and capacitance and 83 hold buffers. The stage took 2,334 s at 3
threads.

Not run
-------

The detailed route was started twice, and neither attempt ended, so no
routed, extracted or sign-off figure of route-11 exists at this commit. The
first, at 6 threads on a loaded machine, reached iteration 6 (violations
58,787, 18,847, 17,597, 2,639, 1,109 and 556 after iterations 0 to 5) when the
session ended. The second, at 8 threads from the same global route, repeated
those counts (18,847 after iteration 1, 1 h 44 min in) and was stopped halfway
through iteration 2 (13,994 violations), since it could not end before the
session's landing, to free its cores for route-12's global route. Route-10's
router took 30 minutes for its iteration 0 at 8 threads where route-11's took
80 at 6, with about the same processor time (3 h 44 min against 3 h 49 min).
The clock check has run only on placement wires.
