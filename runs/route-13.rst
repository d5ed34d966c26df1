Thirteenth pass: the base from the netlist to sign-off in one chain
===================================================================

Run route-13 builds the base revision from the RTL through every stage to the
GDS and the whole sign-off run, on a machine with an empty build folder, with
the flow of fb06053 (the outline as fixed values, same figures as before) and
8adf6a9 (the ECO's skew step), at 12 threads. Route-12's stages ran one by one
on databases of route-10 and route-11; this run repeats them from the netlist
in the committed order. The reduced revision's west end was tried at global
route beside it (last section).

Stages
------

=====================  ===================================================  ========
stage                  figures (OpenROAD, SS, ``func``)                     time
=====================  ===================================================  ========
synthesis              58,102 cells, 9,950.3 um2 counted as scan flops      7 min
floorplan to scan      outline 185.922 x 184.950 um, notch 71.766 x         1 min
                       95.850 um, strip 7.56 um (derived figures equal),
                       utilization 50.97%
placement              +66.7 ps setup (ideal clocks), -14.1 ps hold at FF,  702 s
                       legalized HPWL 785,002 um
clock tree             19 clock nets split, 2,160 buffers and inverters,    275 s
                       1,205 clock gates
repair after the tree  -120.0 to +22.5 ps setup, -33.3 to +10.0 ps hold,    177 s
                       133 buffers on 56 nets, 2,793 hold buffers
shift-mode hold        -55.4 to +10.7 ps, 5 hold buffers                    101 s
global route           overflow 0, 1,212,403 um; before repair -54.1 ps     837 s
                       (TNS -4,655 ps) and -7.9 ps; repair: 455 slew
                       violations, 783 buffers on 397 nets, 119 resized,
                       260 setup endpoints, 28 hold buffers; after it
                       +5.0 ps and +4.9 ps. No incremental route stopped,
                       so no full route followed.
detailed route         0 violations after 17 iterations (59,344, 20,176,    67 min
                       18,105, 2,460 ... 1, 1, 0), 1,051,445 um of wire,
                       1,122,649 vias (``route-13/route_detail.txt``)
=====================  ===================================================  ========

The placement's +66.7 ps and legalized HPWL equal route-9's own placement
(``noise.rst``, second measure).

ECO, first try
--------------

The ECO stage on the routed database, extracted in a session of its own,
read setup -16.4 ps and hold -0.7 ps, and the clock skew of ``clk`` at SS
as the project's clock check measures it, 42.0 ps (256.2 to 298.2 ps).
Its skew step (``clock_skew.tcl``) changed 8 clock cells in two rounds:
three clock gates from ICGx2 to ICGx3 and two delay buffers from LVT to SLVT
for late sinks, three leaf buffers from SLVT to LVT for early ones, reading
39.2 ps (256.3 to 295.5 ps). The repair then resized 8 cells for setup on 5
endpoints and placed 9 hold buffers with its 3 ps margin (estimate: +5.6 ps
and +3.1 ps); 15 cells were new or resized and 47 nets were routed again.
The ECO's detailed route ended with no violation (8, 8, 6, 6, 0), and the
finish stage's extraction read +9.1 ps setup and +3.7 ps hold.

The project's clock check on that final database
(``route-13/clock_tree_eco1.txt``) read 256.6 to 300.4 ps at SS, skew
43.8 ps, failing both limits by one sink: ``u_resp.g_store[39].response[6]``
at 300.4 ps, 4.3 ps after any other, on the leaf of one of the three gates
that the step had made larger. Its wires had been routed again after the
gate grew, and its leaf buffer drives two registers over 18.8 fF, 20.9 ps of
wire and 67.7 ps of slew at the far one. So a change of footprint on a clock
cell is not judged by the step's own figure; the step now changes threshold
voltage only, which leaves every clock wire as it was routed.

The whole sign-off run of this database (``route-13/signoff_eco1.txt``, 2,147 s
at 12 threads) ended SIGNOFF FAIL with 26 checks passed: setup met (+9.1 ps),
slew, IR drop (VDD 1.82%, VSS 1.68%), DRC, routing, LVS and the RTL check
passed, and two checks failed:

- slack: hold -1.1 ps at FF in both modes on 4 endpoints, worst
  ``m2s_rwd_be[60]`` to its west input register, where the ECO's session had
  left at least +3.7 ps: the 3 ps margin was short of the difference
  between the two timers on input-port paths;
- clocks: slew 66.1 ps at TT (limit 60 ps) on one clock pin, the same
  ``u_resp.g_store[39].response[6]``.

The project's own checks on it: scan flush, reset simulation, Vt mix (SLVT
10.9% of standard cells) and latencies passed; the clock check failed as
above, and utilization read 61.00% against the project's own bar of 60% on
the routed database (standard cells 11,909.4 um2; route-10 read 59.62% with
11,638.7 um2). The specification's utilization is 51% at freeze, which the
outline holds (50.97%).

ECO, second and third tries
---------------------------

The second try, started in a copy of the build folder from the routed,
extracted database, changed the skew step to threshold voltage only and the
hold margin to 8 ps; its skew step read 42.0 to 37.4 ps with seven swaps. It
was stopped in its detailed route once the cause of the clock-slew miss was
read: the slow pin sits at the far end of a long leaf wire that the first try
had not touched, so no change of the tree's cells moves it.

The third try adds one step after the skew step (``pull_far_sinks``): every
register whose clock pin's slew at SS is over 58 ps (sign-off's limit is
60 ps at TT, and that pin read 67.7 ps at SS against 66.1 ps at TT) is moved
onto its leaf buffer's place, and legalization puts it on the nearest free
site; its nets are routed again. Its report (``route-13/route_eco.rpt``):

- skew step: ten swaps in two rounds (three delay buffers on late branches to
  SLVT, six leaf buffers and one split buffer on early ones to LVT), 42.0 to
  36.9 ps at SS, FF at 36.6 ps;
- two registers moved: ``u_resp.g_store[39].response[6]`` (64.0 ps at SS,
  15.5 um west and 12.2 um south of its leaf) and
  ``u_resp.g_store[42].response[15]`` (60.4 ps, 29.0 um west and 2.7 um south
  of its leaf);
- repair: setup -16.4 to +5.6 ps and hold -0.7 to +8.0 ps on the estimate,
  64 cells new, moved or resized, 47 routed nets destroyed.

Its detailed route ended with no violation after 9 iterations (2,250, 246,
135, 24, 20, 20, 6, 6, 0), and the finish stage read +8.0 ps setup and +3.8 ps
hold (worst at ``u_media.read_return_write_data[262]``, fed from the input
port ``mc_rsp_data[262]``).
The project's clock check on it (``route-13/clock_tree.txt``): 257.5 to
294.3 ps at SS, skew 36.8 ps, and 36.1 ps at FF; it passes. The ECO's own
figure, 36.9 ps, held to 0.1 ps, since no clock wire was routed again but
the two moved registers' leaves.

The whole sign-off run of this database (``route-13/signoff.txt``, 2,184 s at
12 threads, figures in ``signoff.csv``) ended **SIGNOFF PASS** with 28 checks
passed and none failed or pending: setup +8.0 ps at SS (``u_resp.drs_left[8]``
to ``u_media.read_return_write_address[4]``), hold +3.8 ps at FF in both modes
(``mc_rsp_data[262]`` to its register), slew at most 0.298 ns at SS on every
pin, clock slew at most 51.6 ps at TT, IR drop VDD 1.83% and VSS 1.68%, DRC
(73 sampled windows) and routing clean, LVS, the RTL check and the gate-level
simulation passing.

The project's own checks on the same database (``make -f scripts/checks.mk``
with the run's bench report): scan flush, reset simulation, Vt mix (SLVT
10.9% of standard cells, 10.5% of logic cells), the clock check and the
latencies (5 and 4 cycles) pass; utilization reads 61.03% against the
project's bar of 60% on the routed database and fails (``signoff/pending``).

This database was made in a copy of the build folder (``make -o`` on the
routed and extracted database, with the ECO, finish and GDS stages of
24e3a24), so a ``make`` from a clean checkout of 24e3a24 runs the same stage
scripts from the netlist; it has not been run so, and the flow is not exactly
repeatable (``noise.rst``).

Reduced revision at global route
--------------------------------

The reduced revision's global route after the tree had ended with 101
overflow at the metadata macro in route-12. Here its floorplan ECO stood the
metadata macro one strip higher (x = 11.904 um, y = 18.240 um instead of
10.656 um, through ``metadata_place`` in ``macros.tcl``), so that the rows
under it that the base has south of its macro rows come back, and three
perturbed copies ran beside it at 2 threads each: the gate names dealt out
again (``perturb_netlist.py --permute``), the gate names with a prefix, and
the macro 1.728 um further east. The base's pins and chain order were taken
from this run's base stages.

==========  ============================  =================================
run         placement (ideal clocks)      global route after the tree
==========  ============================  =================================
raised      +40.3 ps; 0 overflow at the   174 rounds and 5 clock-rule drops
            placement's global route      (GRT-0273) in 105 min, not ended
shift       +45.5 ps                      147 rounds, 4 drops, not ended
permute     -193.5 ps (TNS -38,198 ps)    49 rounds, 1 drop, not ended
rename      -227.4 ps (TNS -42,778 ps)    43 rounds, 2 drops, not ended
==========  ============================  =================================

Every run was stopped. A global route of the raised floorplan's tree with 5
rounds instead of 30, run for its map, left 1,100 overflow (M6 572, M4 137,
M2 111, M3 109), 821 of it west-east, and 1,053 of it within x = 0 to 40 um
and y = 0 to 60 um; the nets named most often in its markers are
``s2m_drs_data`` (865), ``m2s_rwd_data`` (566), the write macros' write data
(418) and the write buffer's byte enables (252) (``route-13/reduced_congestion.txt``).
Raising the metadata macro therefore did not clear the west end: the link's
lanes 0 to 3 enter at y = 9.6 to 48 um, where the reduced outline has no rows
south of the macros, and their wires crowd the west strip itself, not only
the macro. The macro's place was not changed in ``eco/``. The next step is
the span of the link's data pins against the band, which moves west pins and
so must land before the base is signed off. The permute and rename runs
missed setup at placement by about 200 ps where the control met it, a spread
at placement far above the second measure's 69 ps on the base; none of the
four reached a global-route figure, so no spread at global route was
measured.

Views of the routed base
------------------------

``make views check-liberty`` on the same final database, after the sign-off
run, in the same build folder at 4 threads (``route-13/views.txt``): GDS, LEF,
netlist, SPEF and Liberty at SS, TT and FF, the SDC of both modes and the pin
order file (2,741 signal pins: west 1,392, south 117, east 1,155, notch 64 and
13, the counts of the placed database). The Liberty check compared 488 values
of 374 arcs from 65 inputs and 57 outputs of the abstract at SS with flat
timing of the database: setup and hold agree within 0.001 ps (tolerance
1 ps), and clock-to-output reads at most 2.3 ps fast (``s2m_drs_data[0]`` at
23 fF; tolerance 10 ps); it passes. The views are build outputs and are not
committed.
