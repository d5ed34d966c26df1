Clock tree trials with one buffer under each gate
=================================================

Seven trees were built from route-9's placed database (commit 47d2514), each by
the tree stage alone at 2 threads and none of them routed. C is the tree of
commit 6e99bc4 built again, the starting point. As in the first record,
arrivals before and after the leaf balancing are the means at each leaf
net's registers at SS on wires estimated from placement, with the 5% late
derate that the balancing sees. The register figures under them come from
the project's clock tree check on each tree-stage database, with the derates
removed, and the slews from the same database with the TT or SS Liberty
loaded alone.

Where the time goes
-------------------

OpenSTA's arrivals at every buffer pin of C, read before the slow nets were
split and without derates, show where a gated register's 316.0 ps went. The
clock port reaches the builder's root in the middle of the die after 36 ps.
Five levels of BUFx12 and a BUFx8 leaf follow, and the gate's clock pin sees
the edge at 248.5 ps on average. The ICGx2 adds 16 ps and the two BUFx12
levels that the builder put under every gate add 51 ps more. The 2,329
ungated registers sit at the gates' level of the tree and arrive at 238.6 ps,
so the balancing lifted them by about 100 ps with 1,308 delay buffers. 11,948
of the 14,277 registers are gated, so the 67 ps behind the gate's clock pin
decide the target.

Moving the gates one level up onto the existing tree saved only 6 ps in a
trial edit of C's tree, because the nets one level up then drove up to 16
loads and their slew rose to 49.5 ps. That idea was dropped.

Cause and fix
-------------

Each gate now drives its registers through a single BUFx16f at their centre
(``buffer_clock_gates``), and the builder is given only the two clock roots,
so it builds nothing under the gates. With its insertion delay on (D2), the
builder clocks the gates from a tree of their own and pads the ungated
registers' tree by a chain of two buffers::

  [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 67.2 um.
  [INFO CTS-0019]  Total number of sinks after clustering: 116.
  [INFO CTS-0019]  Total number of sinks after clustering: 299.

The median fell from 306.6 ps (D, insertion delay off) to 283.8 ps, but the
latest leaves stayed near 375 ps. Those are gates whose registers lie far
apart: 166 gates, most of them response store entries and table attributes,
spread their registers over more than 60 um in half-perimeter, and one buffer
at the centre reached them with slews of up to 145 ps. From E on, a gate is
also copied when its registers' box exceeds 50 um::

  clock gates split by location: 218 gates, 984 copies
  buffers under clock gates: 1212

The builder's root still sat in the middle of the die and drove the gates'
tree through two buffers of fanout three. In F the root became a BUFx16f
and drove their loads itself, which brought the gated registers 20 ps
earlier, but the ungated side, padded for the deeper tree, then came 14 ps
late, and the balancing can only delay. G also removes the second buffer of
the padding chain::

  buffers below the clk root removed: 2
  buffer removed from the registers' chain: clkbuf_regs_0_

In G a gated register's path is the port (40 ps to the root), the BUFx16f
root, three BUFx12 levels and a BUFx8 leaf to the gate's clock pin at
219.0 ps, then the ICGx2 and the BUFx16f to the register at 261.1 ps, before
balancing and without derates. The ungated registers arrive at 256.4 ps.

================================  ===============  ===============  ===============  ===============  ===============  ===============
figure                            C                D                D2               E                F                G
================================  ===============  ===============  ===============  ===============  ===============  ===============
under each gate                   builder's tree   BUFx16f a 32     BUFx16f a 32     one BUFx16f      one BUFx16f      one BUFx16f
gates cut by span                 no               no               no               over 50 um       over 50 um       over 50 um
builder's insertion delay         off              off              on               on               on               on
top of the tree                   builder's        builder's        builder's        builder's        root level out   and one pad out
clock gates on clk                464              464              464              1,205            1,205            1,205
before balancing (ps)             231.1-376.2      229.9-400.6      253.5-378.5      272.7-318.1      249.7-315.1      247.1-300.6
target (ps)                       361.7            356.8            330.9            302.8            288.4            284.4
after balancing (ps)              349.7-374.2      344.9-398.3      318.9-374.7      290.8-318.1      276.4-313.3      272.5-300.2
delay buffers                     1,308            1,325            467              319              455              174
clock buffers and inverters       3,692            not checked      1,733            2,267            2,401            2,119
registers at SS (ps)              326.7-359.6      not checked      299.5-358.9      276.3-304.8      261.8-300.7      259.1-287.7
mean and skew at SS (ps)          344.6, 32.8      not checked      315.9, 59.4      287.7, 28.5      274.9, 38.9      269.5, 28.7
registers at FF (ps)              202.1-233.8      not checked      184.0-226.6      175.1-197.2      164.2-195.2      162.7-190.2
register files at SS (ps)         296.1-321.2      not checked      266.6-284.3      240.0-270.7      238.0-264.1      222.9-256.6
worst clock-pin slew, TT/SS (ps)  55.7/59.5        not measured     not measured     30.2/35.2        not measured     30.2/35.2
================================  ===============  ===============  ===============  ===============  ===============  ===============

D and D2 put one buffer under each 32 registers of a gate (544 buffers), not
one under each gate. The flow now builds G (commits a26c7ce for E and
7376cd5 for the top level). Its registers meet the plan's 300 ps and 40 ps
at SS on placement wires, with 1,134 fewer delay buffers than C. The tree
stage of commit 9679721, run again the same way, gave 259.1 to 287.7 ps
(mean 269.6) with 196 delay buffers. The SLVT
share went from 11.0% to 11.6% of the standard cells, since the 741 new gate
copies are SLVT.

The clock tree check still reports a failure on every tree here, because it
counts the register files with the registers. Their leaves aim 40 ps ahead
of the target, and in G they sit 29 ps ahead of the registers' mean with a
spread of 33.7 ps of their own, so the span over all sinks is 64.8 ps.

Repair after the tree
---------------------

The repair stage was run on C and G, and on H, which is G with the builder's
insertion delay off, so that the gates and the ungated registers hang on one
tree. H's registers arrived at 274.7 to 304.8 ps at SS (mean 287.2, skew
30.1) with 1,034 delay buffers.

Before repair G was worse on setup, -120.0 ps against -75.6, with 1,036
endpoints below zero against 185. The scan order by leaf had made long hops
out of the finer leaves, for example a 30 fF wire on the output of
``u_ingress.rwd_input_ahead[1]`` to a scan input 90 um away, which took its
clock-to-output to 218.9 ps. The repair's slew pass buffered them (133
buffers in 56 nets, where C took 44 in 26), and only 6 setup endpoints were
left for timing repair. Hold cells are counted after the repair stage by
what each chain of them joins.

==============================  ==============  ==============  ==============
after the repair stage          C               G               H
==============================  ==============  ==============  ==============
setup                           +14.9 ps        +13.7 ps        +11.1 ps
hold                            +10.0 ps        +10.0 ps        +10.0 ps
hold cells                      2,449           2,926           2,732
behind input ports              1,065           1,085           1,110
in front of scan inputs         1,114           780             880
between registers               270             1,061           742
==============================  ==============  ==============  ==============

G needs 477 more hold cells than C. It needs 334 fewer in front of scan
inputs and 791 more on paths between registers. Its gates' tree and its
ungated registers' tree part at the clock port, so a path between a gated
and an ungated register gets no reconvergence credit for its 5% derates. H
keeps one tree and still needs 742 cells between registers, so the separate
trees account for about 300 of them. The rest arise from what G and H have
in common, the gate copies and their single buffers, and were not analysed
further.

Not checked
-----------

None of these trees has been through the shift-mode stage, global or
detailed routing, extraction or sign-off. The 741 new gate copies and 1,212
gate buffers may add congestion in the band, which route-4 saw with smaller
groups. The trunk rule was applied as before, but its nets were not
examined. All insertion figures rest on placement wires at M5's resistance.
