Tenth pass: SLVT tree with split gates and hold repair with delay cells
========================================================================

Run route-10 takes route-9's synthesized netlist and runs every stage at 8
threads in one checkout of 6e99bc4. Against route-9 it changes two things.
The tree stage swaps every ICGx1 gate for an ICGx2 in SLVT, builds the tree
from SLVT buffers, and splits every gate of more than 48 registers into
groups of 32 (trials A and C of ``runs/tree-1.rst``). Hold repair may use
the HB delay cells (5d564e6).

Placement and tree
------------------

Placement repeated route-9's result exactly (+66.7 ps setup, -14.1 ps hold
with ideal clocks), since only the later stages changed. The gate split made
243 copies of 145 gates. The slow-net split took 58 leaf nets and then 55.
Before the leaf balancing the registers arrived at 224.3 to 358.1 ps at SS
on placement wires, with 241.9, 303.9, 320.4, 332.4 and 345.4 ps at the
10th, 25th, 50th, 75th and 90th percentiles. The balancing aimed at 345.4 ps
and placed 1,140 delay buffers in five rounds.

The project's clock check on the shift-stage database, with wires estimated
from placement and the derates removed:

=========  ===========================  =======  =======  =======  =======
corner     sinks                        min ps   max ps   mean ps  skew ps
=========  ===========================  =======  =======  =======  =======
SS         14,277 registers             312.4    346.6    328.0    34.2
SS         36 register-file clock pins  283.2    300.8    292.1    17.6
SS         all                          283.2    346.6    327.9    63.4
FF         14,277 registers             195.9    226.6    209.1    30.7
FF         all                          171.3    226.6    209.1    55.3
=========  ===========================  =======  =======  =======  =======

Against route-7's tree (registers 378.4 to 419.4 ps, mean 393.8 ps) the
registers arrive 66 ps earlier with 7 ps less skew. The check still fails.
The mean at SS is 28 ps over the plan's 300 ps, and the register files'
clock pins arrive about 36 ps ahead of the registers, because the leaf
balancing pads the registers' leaves but not the register files' own leaf
buffers, which hang on the same trunk nets. That alone makes the skew over
all sinks 63.4 ps at SS.

Repair after the tree
---------------------

The repair after the tree went from -76.3 ps setup and -40.5 ps hold to
+12.7 and +10.0 ps, with 44 buffers for slew and capacitance and 2,377 hold
buffers, all HB4xp67. The shift-mode repair went from -47.8 to +10.4 ps with
8 hold buffers, and the scan-input pass added 319 and then 19 BUFx2.

Hold buffers on the shift-stage database by the path they sit on
(``scripts/hold_classes.tcl``; the scan-input pass's buffers are not named
as hold buffers and are counted apart):

==================  ===========  ===========
path                route-9      route-10
==================  ===========  ===========
input ports         4,107        1,185
scan inputs         1,569        1,074
register files      0            0
between registers   329          126
all hold buffers    6,005        2,385
scan-input pass     416          338
==================  ===========  ===========

Global route
------------

The first route ended without overflow with 1,210,330 um of wire (route-9:
1,246,055 um). Before repair it read -43.1 ps setup and -18.1 ps hold, and
the repair ended at +5.2 ps setup and +5.1 ps hold after 271 buffers for
slew and capacitance and 35 hold buffers. The stage took 1,518 s.

Detailed route and extraction
-----------------------------

Detailed routing took 8,367 s at 8 threads, part of it beside route-11's tree
stage at 3 threads, and ended with no violation and no antenna violation
after 32 iterations. The router's count fell from 58,421 after the first
iteration to 357 after the fifth and 17 after the twelfth; one violation then
stayed for 16 iterations before the last ones cleared::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

The finish stage extracted the filled database with the kit's rules (one
model, read at SS and FF) and read +3.1 ps setup at SS and -7.6 ps hold at FF
in OpenROAD. Route-8 read +6.4 ps setup there. The worst hold path runs from
``scan_in[2]`` through an HB4xp67 and the port's input buffer to the scan
input of ``u_resp.g_store[21].response[14]``, in the functional constraints.

Sign-off
--------

The whole sign-off run of the GDS (``signoff run signoff/trk.toml -j 8
--record``) ran at 8 threads, beside route-11 and the ECO stage, and took
90 minutes, 63 of them in the RTL check. It ended SIGNOFF FAIL with 22
checks passed, failed routing, ir, drc and slack, and open clocks and
electrical (``runs/route-10/signoff.txt``, figures in
``runs/signoff.csv``). The ir item and part of the slack item failed only
because pending rows stood under which nothing failed any more. The RTL
check passed, with 7,782 of 47,217 compare points resting on random cycles
as before. Setup slack was +3.1 ps, the same as OpenROAD's extraction.

=========================  ==============================  ==============================
item                       route-8                         route-10
=========================  ==============================  ==============================
setup, every corner        met                             met
hold at FF                 -18.2 ps, 18 endpoints          -2.1 ps, 2 endpoints
hold at TT and SS          -9.3 and -0.2 ps                met
slew over 0.32 ns          60 pins at SS, 21 at FF         35 at SS, 17 at TT, 31 at FF
clock slew at TT           151 pins, worst 105.4 ps        61 pins, worst 89.7 ps
IR drop VDD, VSS           3.96%, 4.26%                    2.10%, 1.76%
routing check              passed                          one M3 corner spacing
DRC rules over stock       V1.S.3 (95 pairs)               M6.W.3 (8 shapes)
=========================  ==============================  ==============================

Both hold misses start at ``scan_in[2]``, whose input delay counts from
``u_cam.g_row[15].address[20]``, clocked at 200.5 ps at FF, and end on
the scan input of ``u_resp.g_store[21].response[14]``, clocked at 241.8 ps
behind a leaf net with eight loads and 53 ps of slew at the pin::

  fail hold/func/FF: -0.002104 ns (at least 0), scan_in[2] to u_resp.g_store[21].response[14]$_DFF_P_/SI; 2 of 30757 endpoints miss

The grid with M2 rails over the M1 rails carried the drop under the limit on
both rails, and the V1 pairs that route-8's M1 to M5 stacks made are gone.
M6.W.3 is new: eight M6 shapes in the 73 windows that the deck sampled have
a vertical width that is an even multiple of the minimum. The three
looked up in the DEF lie on 36 nm M6 pieces of the clock trunk nets
``clknet_6_23__leaf_clk`` and ``clknet_6_29__leaf_clk``, which carry the
double-width rule on M6, beside signal wires on the same track. The other
five were not looked up. The deck flags every vertical M6 edge of 64, 128,
192 nm and so on, so every line end of a 64 nm M6 wire breaks it, and the
trunks' rule gives M6 exactly that width. Route-8 had the same rule, so its
markers may simply have fallen outside that run's sampled windows. An odd
multiple (96 nm) or the minimum width with double spacing on M6 avoids it;
neither has been tried. The one M3 corner spacing, between ``net10080`` and
``net17867`` at (29.619, 132.201) um, is one that the router's own check
did not count.

The ECO and a null ECO
----------------------

The ECO stage read OpenROAD's extraction of the routed database (-7.6 ps
hold at FF), split 25 clock nets whose registers saw more than 58 ps at SS,
and added 11 buffers for slew and 65 hold buffers, which its own estimate put
at +3.1 ps setup and +3.0 ps hold. It destroyed the wires of 124 nets. Its
first detailed route, in a session of its own, stopped after 20% of its first
iteration with no violation, on a pin that the ECO had not touched::

  [ERROR DRT-1231] Pin u_resp.g_store\[45\].response\[21\]$_DFF_P_/D does not have access point

The stage listed that pin's net and started again with its wires destroyed.
That second attempt no longer kept the routed wires as they were: it stood
at 1,086 violations from 30% to 50% of its first iteration for 30 minutes,
the same turn that route-7's ECO took, and it was stopped there.

To find whether the edits or the session cause this, the routed database
went through a null ECO (``scripts/eco_null.tcl``): the ECO's global-route
setup with no edit, then a detailed route in the same session, at 4 threads.
It stopped on the same pin at the same point, so the edits are not the
cause. Two more null routes narrowed it down. With ``-no_pin_access``, so
that the router takes the access points stored in the database instead of
computing them again, it stopped on the same pin. Read exactly as the
routing stage reads its input, with no global route in the session and no
layer settings, the routed database stopped on the same pin as well::

  [ERROR DRT-1231] Pin u_resp.g_store\[45\].response\[21\]$_DFF_P_/D does not have access point

So any detailed route in a new session over this routed database meets the
pin, whatever the session's global-route settings. The pin belongs to a net
of 45 loads (``net11173``), which the first route connected (sign-off's LVS found no open). A new session runs pin access again, this time over a database whose
wires are all in place, while the first route computed every access point
before any wire existed; that the routed neighbours of this pin leave it
none is the likely cause, and it has not been confirmed pin by pin. Every
net keeps its guide from the global route (73,538 nets), so the router
works on every net, and needs every pin's access, in each window. On a small
stock design the same null route, which found no such pin, kept 425 of 431
nets' wires exactly as they were (``scripts/def_net_diff.py``), so the
router does keep routed wires and its time goes into walking every window;
there, removing the guides of every routed net left four violations that no
later iteration cleared, because the router may not touch an unguided net.

Project's own checks
--------------------

On the final database (``make own-checks``, 2 threads): the scan flush
passed on all 16 chains, the four-state reset simulation passed, SLVT was
10.6% of the standard cells and 9.4% of the logic cells (limit 35%), and
utilization was 59.62% (limit 60%). The clock check failed on the extracted
database (``runs/route-10/clock_check_final.txt``):

=========  ===========================  =======  =======  =======  =======
corner     sinks                        min ps   max ps   mean ps  skew ps
=========  ===========================  =======  =======  =======  =======
SS         14,277 registers             312.8    375.5    335.3    62.7
SS         36 register-file clock pins  281.0    305.5    293.0    24.5
SS         all                          281.0    375.5    335.2    94.5
FF         all                          175.4    256.6    216.6    81.1
=========  ===========================  =======  =======  =======  =======

The registers' spread grew from 34.2 ps on placement wires to 62.7 ps once
extracted, and their latest arrival by 29 ps. Where on the tree that
happened has not been analysed.
