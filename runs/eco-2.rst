ECO with its edits on route-10's routed database
================================================

Run eco-2 takes route-10's routed and extracted database (6e99bc4,
``5_2_route.odb`` and ``5_2_route.spef``) through the ECO stage of 4eea644
(``make eco``, 4 threads, beside other runs), the first run of that stage with
its edits since the wires of the nets split on their own pins are destroyed
(``runs/eco-1.rst``). Upstream stages were not run again (``make -o`` on their
databases).

Edits
-----

From ``route_eco.log`` and ``route_eco.rpt``:

- On the extracted parasitics: setup +3.1 ps, hold -7.6 ps, worst clock slew
  at a register 94.1 ps at SS.
- 25 clock nets split, each for a clock pin over 58 ps at SS (worst
  ``clknet_2_2_0_u_resp.g_store[31].store_clk``, 94.1 ps), the far loads moved
  to a new buffer ``clkbuf_eco_0`` to ``clkbuf_eco_24``.
- Slew repair: 11 violations, 11 buffers on 11 nets.
- Hold repair: 65 endpoints from -19.8 ps (after the clock splits), 65 hold
  buffers, +3.0 ps on the new wires' estimate; setup stayed at +3.1 ps.
- Legalization of the 92 new cells with every other cell locked: no failure,
  248 um of displacement in all, 7.7 um at most; 9 joined the CAM fence.
- Wires destroyed: the 162 nets whose pins were new or moved, among them the
  38 nets split on their own pins at the router's window edges. Stage time
  485 s.

Detailed route
--------------

One session (``route_eco_detail_1.log``), no pin left without an access
point, so no second attempt: violations after each iteration 4,591, 568, 338,
82, 16, 6, 6 and 0 after the eighth, 5,216 s in all (1 h 10 min of routing).

``scripts/def_net_diff.py`` on route-10's final DEF and this run's
(``runs/eco-2/net_diff.txt``): 101 nets more, and 684 nets whose wires
differ, which takes in the 162 whose wires the stage destroyed; the script was
given no list of the edited nets, so it counts all 684 as not edited. The
null ECO of ``runs/eco-1.rst`` changed 131.

Clock after the ECO
-------------------

The project's clock check on the final database, extracted
(``runs/eco-2/clock_tree.txt``): registers 312.5 to 611.0 ps at SS (mean
337.7 ps), skew 330.2 ps over all sinks; route-10 before the ECO read 312.8 to
375.5 ps. Every register over 480 ps belongs to ``u_resp.g_store[52]``,
``[61]`` or ``[64]``, the gated subtrees where the clock split put
``clkbuf_eco_17``, ``_19`` and ``_20``. The split hangs a copy of a leaf buffer
at the centre of the moved loads and feeds it from the leaf buffer's own input
net. For ``g_store[52]`` that net, ``clknet_0_u_resp.g_store[52].store_clk``,
gained a load at (76, 77) um, 41 um east and 27 um north of its driver; once
routed again it read 70.75 fF of wire and 506 to 734 ps of slew at four of its
five loads at SS (OpenROAD with the sign-off SPEF, ``report_net`` and each pin's
``slew_max``), and its leaf buffer ``clkbuf_2_1_0_u_resp.g_store[52].store_clk``
took 319 ps. A hold path into ``g_store[52].response[9]`` from the metadata
macro read -81.2 ps at SS in the same session. Why the route gave that net
70.75 fF was not looked into further; the split's wire, not the repair, is what
moved the subtrees, so the ECO no longer splits clock nets (clock slew is left
to the tree, where route-11's tree reads 30.2 ps at TT on placement wires).

The ECO is therefore in the chain to the GDS from this commit: the finish
stage reads ``5_3_eco.odb``.

Sign-off
--------

Filler, the GDS and the whole sign-off run of both modes followed
(``signoff run signoff/trk.toml -D variant=base -j 4 --record``, printout in
``runs/eco-2/signoff.txt``, recorded figures in ``runs/eco-2/signoff.csv``;
``runs/signoff.csv`` keeps route-10's). SIGNOFF FAIL with 23 checks passed:

=========================  ==============================  ==============================
item                       route-10                        eco-2
=========================  ==============================  ==============================
setup, every corner        met, +3.1 ps at SS              met, +4.0 ps at SS
hold                       -2.1 ps at FF, 2 endpoints      -245 ps at FF (198 endpoints),
                                                           -242 ps at SS (97), TT (143)
slew over 0.32 ns          35 at SS, 17 at TT, 31 at FF    16 at SS, 15 at TT, 14 at FF
clock slew at TT           61 pins, worst 89.7 ps          25 pins, worst 183.8 ps
IR drop                    passed                          passed
routing check              one M3 corner spacing           passed (the pending row is
                                                           now the only failing item)
DRC                        M6.W.3, 8 shapes                M6.W.3, the same 8 shapes
=========================  ==============================  ==============================

The worst hold path ends on the scan input of
``u_resp.g_store[52].response[33]``, in one of the three late subtrees, and
the two worst slew pins are the inputs of ``clkbuf_2_1_0_u_resp.g_store[52].store_clk``
(0.7335 ns) and ``clkbuf_eco_17`` (0.588 ns) on the split parent net. ``scripts/slew_nets.tcl`` with sign-off's SS SPEF
(``runs/eco-2/slew_nets_SS.txt``; the script first stopped on a net name with
brackets and now takes the database net from the timer's) puts the 16 SS pins
on 7 nets: five are parent nets of split clock subtrees
(``u_resp.g_store[52]``, ``[64]``, ``[61]``, ``[39]`` and ``[71]``), with
41 to 71 fF and 6.1 to 10.7 kOhm of wire over spans of 56 to 91 um, and two
are one-load signal nets of 96 and 136 um behind BUFx2 drivers (358.9 and
320.4 ps), of the kind that route-10's misses were. The
latency check passes on this run's bench figures (5 and 4 cycles); the
project's scan flush, reset simulation, Vt mix (10.6% SLVT) and utilization
(59.69%, at most 60%) checks pass on the final database, and the clock check
fails as above. The M3 corner spacing's pending row is removed, since the
ECO is now in the chain. M6.W.3 is unchanged, as the ECO keeps route-10's
clock rule on the trunks it did not touch.

