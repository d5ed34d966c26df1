Twelfth pass: clock rule at minimum width, slew repair from route-10's misses
==============================================================================

Run route-12 takes route-11's shift-stage database (ea868b3's tree, route-10's
placement) and runs only the global-route stage again, with two changes made
for route-10's sign-off misses. Upstream stages were not run again
(``make -o`` on their databases); the global-route stage is the committed one
named in each try.

Causes read from route-10
-------------------------

DRC M6.W.3 (8 markers in the deck's sampled windows). The deck flags every M6
edge across a wire whose length is an even multiple of the 32 nm minimum width
(64, 128, ... nm), and M7 likewise. The clock rule gave the trunks 64 nm on M6
and M7, so every line end of a trunk wire on M6 is such an edge; the three
markers looked up lie on clock trunk nets. The technology LEF's width table on
M6 and M7 allows 32, 160, 288 ... nm, so no width between one and five times
the minimum is legal there. The rule now keeps the minimum width on every layer
and double spacing on M5 to M7, and it is set at the global-route stage, where
routing starts, from the same trace of trunks (d4bb30f).

Slew (35 pins at SS, 17 at TT, 31 at FF). ``scripts/slew_nets.tcl`` on
route-10's final database with sign-off's SPEF at SS and FF
(``runs/route-10/slew_nets_SS.txt``, ``runs/route-10/slew_nets_FF.txt``) puts
the 35 SS pins on 11 nets and the 31 FF pins on one:

- ten one-load nets of 113 to 144 um, eight from an input port's BUFx2 to a
  register at the other side of the die and two from an INVx2 to an output
  buffer, with 34.5 to 44.9 fF of extracted capacitance, 1.24 to 1.59 times
  what their span gives at the estimate's 0.2 fF/um, and 322 to 370 ps at the
  load where the repair had aimed at 272 ps;
- one BUFx10 driving 90 loads over a span of 30 um (net9039), 114 ps at the
  driver and 333 ps at the far pins at SS, 23 ps and 348 ps at FF, through
  14.7 fF of extracted wire and 7.6 kOhm of resistors in all: a slew made by
  the wire tree, not by the driver.

First try (d4bb30f)
-------------------

The repair cut every wire at 80 um. Global route before repair had no
overflow (1,205,830 um), with the clock rule on 102 trunks, and read -49.6 ps
setup. The repair found 180 slew violations and 2,312 long wires and placed
2,701 buffers on 2,324 nets; legalization of the new cells among the locked
ones then failed on 7 of the wire buffers (DPL-0036) and the stage stopped.
The stage's log was overwritten afterwards; these figures were read from it
before that.

Second try (759a315)
--------------------

The repair aimed 30% under the slew limit (15% before), since the worst of
the long nets read 1.36 times the old target, and held nets to 32 loads in
the flow, not in the SDC, for the 90-load net. Global route before repair
again had no overflow. The repair found 431 nets over the slew target and 175
over the load count, resized 92 cells and placed 984 buffers on 538 nets, and
left setup at -210.2 ps on 1,317 endpoints (worst at
``u_table.candidate_index[1]``); the setup repair's incremental route then
stopped on GRT-0228 (an edge usage of 65,535 against 3,300). The stage's log is
kept outside the repository; these figures were read from it.

Third try (2fcb4c4)
-------------------

The 30% margin alone, without the load limit. Global route before repair had
no overflow. The repair found 440 slew violations, resized 92 cells and placed
736 buffers on 372 nets, and setup stood at -52.9 ps on 140 endpoints before
the setup repair (-49.6 ps in the first try before any repair), so the load
limit, not the margin, cost the second try its 160 ps. The setup repair ended
at +5.0 ps and the hold repair at +5.4 ps with 12 buffers, both on estimated
wires. Legalization of the 768 new and resized cells among the locked ones
then failed on 5 of the wire buffers (``wire17607``, ``wire17608``,
``wire17609``, ``wire17611``, ``wire17707``), with a search window of 500
sites and 100 rows, and the stage stopped; as in the first try, only buffers
placed for long wires failed. Where they stood was not looked up, since the
stage wrote no database on that failure; it now keeps one
(``5_1_grt_legalize_failed.odb``). That the CAM fence, which took 99 of the
new cells, had no room left for them is a guess that the kept database would
settle.

Fourth try (51115d7, 8 threads)
-------------------------------

The third try's stage again, to get the database that it now keeps. It
repeated the third try's figures exactly (440 slew violations, 736 buffers on
372 nets, +5.0 ps setup and +5.4 ps hold before legalization) and failed on the
same 5 buffers. In ``5_1_grt_legalize_failed.odb`` all five stand at
y = 183.87 um, the top edge of the core and so outside every row, at
x = 54.3 to 70.3 um; they are BUFx6f to BUFx12 on one- to five-load nets. The
CAM fence spans x = 11.88 to 101.93 um and y = 93.82 to 183.87 um. The fence
test that joins new cells to its group takes a half-open box, so a cell whose
origin is on the fence's top edge joins nothing; a cell in no group may not
stand inside the exclusive fence, and the nearest site outside it lay 31 um
away in x and 90 um in y, beyond the legalizer's window of 500 sites (27 um)
and 100 rows. The guess of the third try, that the fence had no room left, is
refuted: the repair put the buffers on the core's edge, where they missed the
fence by the edge alone.

The stage now moves every cell that is not locked into the core's rows before
the fence test and legalization (``clamp_to_core`` in the global-route stage);
the stages before it are unchanged.

Fifth try (ad6027c, then 6bf3b60, 8 threads)
--------------------------------------------

With the cells moved into the rows first (ad6027c), the repair repeated the
third try's figures, 6 wire buffers were moved off the core's top edge
(``wire17607`` to ``wire17611``, ``wire17707``, from y = 183.87 um), 104 new
cells joined the CAM fence and legalization placed every cell. The
incremental route after it then stopped::

  [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (77, 169) usage=65535 limit=3400

A usage of 65,535 is an unsigned count gone below zero, not congestion; the
second try's GRT-0228 in the setup repair read the same figure. The stage now
routes every net again when an increment stops (6bf3b60). Rerun so: the full
route after the repair had no overflow (1,205,881 um), hold then read
-10.8 ps on 66 endpoints (worst on the scan input of
``u_resp.g_store[21].response[5]``), the second hold pass placed 66 buffers
(+5.0 ps), and the stage ended at -17.9 ps setup (TNS -24.2 ps) and +5.0 ps
hold on estimated wires, in 2,069 s. The setup repair had ended at +5.0 ps
before the full route; no setup repair follows the full route in this
stage, so the loss stands. Detailed routing was started from this database.

Sixth try (second pass repairs setup too, 3 threads)
----------------------------------------------------

The fifth try's stage with a second pass that also repairs setup when the
route has lost it, run in a build folder of its own on the same shift
database. It repeated the fifth try up to the full route, which left setup at
-19.0 ps (from +5.0 ps at the setup repair; worst at the metadata macro's
``ren`` input) and hold at -10.8 ps. The second pass resized 8 cells for
setup (+6.0 ps, 7 endpoints), placed 66 hold buffers (+5.0 ps), and after
their legalization (74 cells, 451 um in all) and the incremental route the
stage ended at +6.0 ps setup, TNS 0, and -0.4 ps hold on estimated wires, in
3,027 s. So the fifth try's -17.9 ps came from the full route, not from the
hold buffers. The fifth try's detailed route had started already and goes on;
this database is the input for the next one.

Detailed route of the fifth try
-------------------------------

The detailed route (``route_detail.tcl``, unchanged since 51115d7) of the
fifth try's database, at 8 threads beside other runs, ended with no violation
after 15 iterations (59,120, 20,084, 17,784, 2,672, 1,202 ... 4, 4, 0) in
2 h 38 min, 1,049,513 um of wire and 1,121,047 vias
(``runs/route-12/route_detail.txt``); route-11's detailed route on the old
64 nm rule had read 58,787 and 18,847 after its first two iterations. The
finish stage (filler, 262,336 cells, and its own extraction) read setup
-17.8 ps (TNS -41.9 ps) and hold -0.9 ps, so the -17.9 ps left at global route
stands after routing; the ECO stage, which repairs a negative setup, was not
run on it. The routed picture is ``runs/route-12/layout_routed.png``.

Sign-off checks on the fifth try, before the ECO
------------------------------------------------

Two ``signoff run --only`` runs on the final database, each with its own
output folder (``runs/route-12/signoff_layout.txt``,
``runs/route-12/signoff_timing.txt``):

- drc: M6.W.3 no longer fails in the deck's 73 sampled windows (the same draw
  as route-10's, which held 8 markers); the item that fails is the pending
  row itself, which sign-off asks to remove. No other judged rule fails.
- routing: passes; the only failing item is route-10's M3 corner-spacing row,
  for which nothing fails.
- slack: setup -17.8 ps at SS on 3 endpoints (worst
  ``u_media.issue_pending[10]`` to ``u_media.stage_address[42]``), met at TT
  and FF; hold -0.9 ps at FF on 2 endpoints (``u_table.meta_word[19]`` to the
  metadata macro's ``wdata_in[19]``), met at TT and SS.
- electrical: slew over 0.32 ns on 7 pins at SS (worst 0.3635 ns), none at
  TT or FF (route-10: 35, 17 and 31).
- clocks: not ended by the time of this record.

The project's clock check on the same database with the finish stage's SPEF
(``runs/route-12/clock_tree.txt``): registers 251.5 to 294.5 ps at SS (mean
267.4 ps), skew 43.0 ps over all sinks, 3 ps over the limit; at FF 158.7 to
195.3 ps, skew 36.6 ps, within it; the register files sit on the registers'
mean (267.5 ps). Route-10 read 312.8 to 375.5 ps and 94.5 ps. This is the
first routed database on which the insertion limit holds.

Reduced revision at global route
--------------------------------

The global-route stage (ad6027c's) on route-10's reduced shift database,
which had not finished its global route in route-10's session, with the clock
rule at minimum width and double spacing: after 54 minutes and 30 extra
rounds the route ended with 101 overflow (M6 71, M4 19) and dropped the
rule from two clock nets (``runs/route-12/reduced_congestion.txt``). Every
congested gcell but 8 lies at x = 10 to 20 um, y = 7.6 to 50 um, over the
metadata macro (x = 11.90 to 20.26 um, y = 10.66 to 44.26 um) and beside its
west side. The macro blocks M1 to M4, so over it M6 is the only west-east
layer free, and in the reduced outline the die's bottom edge is at
y = 7.56 um, 3.1 um below the macro rows, which stayed at y = 10.66 um:
the rows south of the band, which the base has for west-east wires around
the macro, are gone. The west end's redesign has to give those wires a way
past the metadata macro in both outlines.

Not run: detailed routing of tries 1 to 4 and 6, the ECO on the routed fifth
try, and its whole sign-off run.
