Clock tree trials on route-9's placement
========================================

Route-9's tree and three variants of it were built from route-9's placed
database (commit 47d2514), each by the tree stage alone. Arrivals are the
mean at each leaf net's registers at SS, on wires estimated from placement,
weighted by register count. Route-9's tree ran at 8 threads and the variants
at 4. None of the variants has been routed.

The tree builder runs without its own latency balancing, and the leaf
balancing then lifts every early branch with chains of BUFx2 to a target,
the 90th percentile of the registers' arrivals. In route-9 that target was
409.4 ps, and 1,826 delay buffers went in. Most of the padding lifts the
ungated registers, which the builder clocks about 50 ps ahead of the gated
ones, since a gated register sits behind the clock gate and the gate's own
two-level tree.

===========================  ===============  =============  ===============  ===============
figure                       route-9          A              B                C
===========================  ===============  =============  ===============  ===============
tree buffers, clock gates    LVT, ICGx1       SLVT, ICGx2    SLVT, ICGx2      SLVT, ICGx2
gates split                  over 128, by 64  same           same             over 48, by 32
target                       90th percentile  same           median, hoisted  90th percentile
arrivals before balancing    272.6-443.0 ps   228.6-383.7    228.6-383.7      226.1-381.2
target                       409.4 ps         363.6          321.7            350.4
arrivals after balancing     395.7-421.5 ps   351.1-378.4    290.5-426.9      338.4-374.4
delay buffers                1,826            1,441          not counted      1,178
===========================  ===============  =============  ===============  ===============

In A the clock buffers are SLVT and every clock gate an ICGx2 in SLVT. The
whole distribution moved about 45 ps earlier, and its spread stayed. The
arrivals before balancing lay at 253, 314, 322, 345 and 364 ps at the 10th,
25th, 50th, 75th and 90th percentiles, so three quarters of the registers
arrive after 300 ps before any padding.

B aimed at the median and moved every branch that was late by 15 ps or more
up one level, for six rounds. Each round moved 76 to 162 branches, and the
latest leaf went from 383.7 to 426.9 ps, because each move hangs another
load on the net above and slows the branches already there. B was dropped.

C split every gate of more than 48 registers into groups of at most 32 (145
gates, 243 copies). The target fell by 13 ps against A, with 263 fewer delay
buffers. Route-4 split every gate of more than 16 registers and paid for it
in clock buffers and in congestion at the west end of the band.

Neither A nor C reaches the plan's 300 ps. The bulk of the registers waits
on five levels of BUFx12 in the top tree and two under each gate, so the
next attempt has to take a level out of the trunk or out of the gated trees,
not only remove padding.

Hold buffers on input ports
---------------------------

Route-9's repair after the tree and the shift-mode repair placed 6,005 hold
buffers, counted on its database after the shift stage by what each chain
joins: 4,107 behind input ports, 1,569 in front of scan inputs and 329
between registers. Before repair, 547 of the link's 757 inputs, 392 of the
DRAM controller's 522 and 62 of the directory's 63 missed hold at FF, the
worst by 51.9 ps.

The input delays do carry the reference pin that the constraints ask for.
The worst link input counts from ``u_resp.g_store[50].response[12]``, whose
early arrival at FF is 214.6 ps, and its port register's late arrival is
245.9 ps. The two clock paths part after the second level of the trunk, and
an input delay's reference earns no reconvergence credit, so the 5% derates
alone cost about 23 ps at FF, with 8 ps of uncertainty and 5 ps of library
hold time on top. Every input therefore needs some 36 ps of delay at FF
even when its register is clocked exactly at the mean. BUFx2 adds about
10 ps there, so each input takes three or four. The HB delay cells add more
delay a cell, but the flow kept them out with the platform's other cells
under 1x drive (``*xp*``).

The repair after the tree was run again on route-9's tree with the four HB
cells allowed for the whole session. It placed 3,052 hold buffers, all
HB4xp67, where route-9 placed 5,992 BUFx2, and ended at the same +10.0 ps
hold with +11.4 ps setup (route-9: +13.1 ps):

==============================  ==============  ==============
hold buffers after the tree     BUFx2 only      HB cells too
==============================  ==============  ==============
behind input ports              4,094           1,456
in front of scan inputs         1,569           1,339
between registers               329             257
all                             5,992           3,052
cell area                       436.8 um2       311.5 um2
==============================  ==============  ==============

The flow now allows the HB cells in hold repair only (``repair_hold`` in
``parasitics.tcl``). The same repair with that script placed 3,052 HB4xp67
again and ended at +13.1 ps setup and +10.0 ps hold, as route-9 did with
BUFx2. No run has yet been routed with them.
