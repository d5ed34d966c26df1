Clock gates split by location
=============================

Runs route-4 and route-5 took the placed database of route-2 and route-3
through the clock-tree stage with one addition ahead of the tree builder:
clock gates with many registers are copied, each copy taking the registers
of one part of the gate's box, with the same clock, enable and test enable.
Each copy gates the same clock with the same enable, so no register's clock
changes in function. Everything else is the stage of route-3.

route-4: every gate of more than 16 registers
---------------------------------------------

The registers of each gate were halved by location until no group held more
than 16::

    clock gates split by location: 225 gates, 851 copies

The leaf balancing needed 1,753 small buffers in five rounds and moved three
branches up; its target was 391.2 ps and the leaf means ended within 379.2 to
415.0 ps. The project's clock check on the repaired database (derates
removed, wires estimated from placement):

=========  ============================  =======  =======  =======  =======
corner     sinks                         min ps   max ps   mean ps  skew ps
=========  ============================  =======  =======  =======  =======
SS         14,277 registers              359.6    399.6    373.2    40.0
SS         36 register-file clock pins   323.9    347.4    332.4    23.5
SS         all                           323.9    399.6    373.1    75.7
FF         14,277 registers              210.0    244.4    221.8    34.4
=========  ============================  =======  =======  =======  =======

The tree had 5,759 buffers and inverters on ``clk`` (route-3: 3,560) and
1,067 clock gates. Before repair, setup was -263.0 ps (the worst path was not
read); ``repair_design`` mended 29 slew misses with 57 buffers, and after
repair setup was +13.3 ps and hold +10.0 ps with 6,403 hold buffers
(route-3: 7,089); shift-mode hold needed 20 more. Standard-cell area rose to
12,235.2 um2, 62.67% of the placeable area by the plan's definition (route-3:
11,583.8 um2, 59.34%), and the project's utilization check, whose limit for
the routed base is 60%, fails on it.

The copies pass equivalence: ``signoff run --only equiv`` on the tree
database in place of a final one (variant ``t5x``) passed 6 of 6 items,
compared with ``scan_en`` = 0.

A three-round global route without pin access, with the settings of the
route-3 row "clock nets M4 to M7", left 1,864 overflow (route-3: 803), 906 of
it on M6, and 1,726 of it still west of x = 20 um and below y = 40 um. The
nets named most in its markers were ``m2s_rwd_data`` (1,317),
``s2m_drs_data`` (1,206) and the response store's gated nets (1,126). The
likely reason, not measured group by group: the entries' registers are
interleaved, so a group of eight or nine of one entry's registers, cut by
halving its box, still covers about a quarter of the region, and the copies
added gates and buffers without shortening the trees there. The
full global route of this database was stopped before it ended.

route-5: only gates of more than 128 registers
----------------------------------------------

The split now applies only where one gate drives more than 128 registers,
into groups of at most 64: in this netlist the RwD input gate alone, whose
651 registers lay 40 to 90 ps late in route-3.

::

    clock gates split by location: 1 gates, 15 copies

The leaf balancing added 1,641 small buffers in five rounds, moved one branch
up, and ended with leaf means within 404.8 to 428.9 ps against its target of
416.8 ps (route-3: 401.2 to 504.0 ps against 413.2 ps). The project's clock
check on the repaired database:

=========  ============================  =======  =======  =======  =======
corner     sinks                         min ps   max ps   mean ps  skew ps
=========  ============================  =======  =======  =======  =======
SS         14,277 registers              374.4    417.0    397.9    42.6
SS         36 register-file clock pins   351.7    372.2    360.5    20.5
SS         all                           351.7    417.0    397.8    65.3
FF         14,277 registers              217.0    248.2    233.6    31.2
=========  ============================  =======  =======  =======  =======

Against route-3 the registers' skew at SS fell from 108.7 to 42.6 ps and the
latest register from 479.9 to 417.0 ps; the check still fails on insertion
(limit 300 ps) and on skew (40 ps, at SS and, with the register files, at
FF). The tree has 3,638 buffers and inverters on ``clk`` and 239 clock gates.

================================  ================  ================
figure                            before repair     after repair
================================  ================  ================
setup WNS, func, SS               -21.2 ps          +11.9 ps
hold WNS, func, FF                -63.2 ps          +10.0 ps
hold endpoints (10 ps margin)     2,640             0
hold buffers                                        6,356 (+3.0% area)
shift-mode hold, FF               -61.4 ps          +10.1 ps (12 buffers)
standard-cell area                                  11,542.8 um2, 59.13%
SLVT share                                          6.2% of cells, 8.5% of logic cells
================================  ================  ================

Global route of route-5
-----------------------

The whole global-route stage (settings of route-3's row "clock nets M4 to
M7": pin access, then 30 congestion rounds) ran on the repaired database
after the record above was first written. It ended with 106 overflow
(route-3: 662 after 60 rounds), so splitting the one RwD gate helped global
route far more than splitting every gate did:

=====  ===========  ===========  ========  ========
layer  resource     demand       use       overflow
=====  ===========  ===========  ========  ========
M2     705,006      375,202      53.22%    5
M3     819,506      505,777      61.72%    1
M4     693,713      373,246      53.80%    4
M5     710,846      344,454      48.46%    1
M6     605,040      245,974      40.65%    92
M7     663,598      94,537       14.25%    3
total  4,197,709    1,939,190    46.20%    106
=====  ===========  ===========  ========  ========

The stage's 92 congestion markers add up to 103 overflow units, 95 of them
at x < 20 um and y < 40 um, over the metadata macro (x 11.9 to 20.3 um,
y 10.7 to 44.3 um), and 28 of the markers report a capacity of 0
(``route-4/groute_route5.txt``). The same run with the router's M6 reserve set to 0
over x 0 to 20 um, y 0 to 60 um left 105, so the reserve was not the cause.
The power grid was: over each register file, the macro grid's M5 straps
(1.8 um apart) stacked to every M8 strap above them with full via arrays,
and each stack left an M6 pad 1.54 um tall. Under each of the six M8 straps
that cross the metadata macro the pads stood 1.8 um apart across the whole
macro, so the 24 M6 tracks under that strap were closed from the macro's
west edge to its east edge, and over a macro M6 is the only free west-east
layer. The six bands (y 13.1 to 14.6, 15.5 to 17.0, 23.9 to 25.4, 26.3 to
27.8, 34.7 to 36.2 and 37.1 to 38.6 um) took 27% of M6 over that macro,
right where the link's buses and the response store's clock nets cross it
(the nets named most in the markers: ``meta_read_data``, write-lane data and
the response store's gated clock nets). The macro grid's M5-to-M8 stacks
are now at most four cuts tall (run route-6).
