Tool-noise floor at placement, base revision
============================================

A floorplan change is kept only when its gain exceeds the spread that the flow
shows under changes that leave the design as it is (Revisiting Inherent Noise
Floors for Interconnect Prediction, sections 3 and 5). To measure that spread,
the base revision was taken from the synthesized netlist through the stages
floorplan, pdn, pins, scan, place and groute, every OpenROAD job at 4 threads
and one job at a time. One run is the control, and each of three others
carries one perturbation. Three runs finished. The rename run was stopped in
its place stage, when the time set for this record ran out. All runs used the
netlist in ``build/synth`` (58,102 cells), ``func.sdc``, and copies of the
flow scripts of commit cc18d19, whose macro grid caps each via stack at four
cuts.

========  ================================================================
run       perturbation
========  ================================================================
control   none
shuffle   cell instances (58,102) and internal wire declarations (57,905)
          of the netlist in a random order, seed 1
rename    the 43,393 cells with a plain name (every gate, buffer and tie
          cell) renamed with the prefix ``g`` (``_54056_`` becomes
          ``g_54056_``)
shift     ``u_metadata.u_macro`` placed 1.728 um east (36 M5 tracks,
          32 sites), its lower-left corner at x = 13.632 um instead of
          11.904 um, every other macro where it was
========  ================================================================

The netlists were written by ``scripts/perturb_netlist.py``. The shuffled
one holds the same lines as the original in another order, the renamed one
differs only in the prefix, and Yosys ``stat`` counts the same 58,102 cells
of the same types in all three. Registers, clock gates and register files
keep their names in the rename run, because the flow finds them by name:
``macros.tcl`` sorts the register files into rows by instance path,
``place.tcl`` seeds the CAM fence from ``u_cam`` and ``u_table`` registers
and reports the loop by name, and ``scan.tcl`` finds the synchronizer first
stages by name. No constraint names an instance. The shift was made in a
copy of ``macros.tcl``, and the byte-enable macro and both rows keep their
positions.

File order and repeatability
----------------------------

The shuffled netlist never reached the database. OpenROAD builds the
database in the order of instance names (``trk.scan.v`` lists every cell
sorted by name), and the databases of floorplan, pdn, pins and scan in the
shuffle run are byte for byte those of the control. The shuffle run is
therefore a repeat of the control on the same input. It still differs from
the control after legalization: the global placement log is the same line
for line, and the detailed placer then put 78 of 68,017 instances elsewhere
(same masters, median 0.9 um and at most 6.5 um apart)::

    control   legalized HPWL         785628.7 u
    shuffle   legalized HPWL         785605.3 u

So the flow does not repeat exactly at a fixed thread count, and the cause
was not traced. Renaming, unlike reordering, changes the name order and so
the order of the database.

Results
-------

Slacks are at SS in mode ``func`` (``scan_en`` and ``test_mode`` at 0, ideal
clocks, wires estimated from placement). The placement figures come from
``place.log`` and ``place_timing.rpt``, the route figures from the groute
stage's ``groute.rpt`` and ``congestion.rpt``. Standard-cell area counts every
placed cell except taps and register files, and utilization is that area
over the placeable area by the plan's definition (19,522.5 um2 in every run).

=============================  =========  =========  =========  ===========  ======================  ============================
figure                         control    shuffle    shift      rename       min to max              largest change
=============================  =========  =========  =========  ===========  ======================  ============================
global-route overflow          0          0          0          not reached  0 to 0                  none
global-route wirelength (um)   1,110,622  1,107,895  1,102,197  not reached  1,102,197 to 1,110,622  -0.76% (shift)
HPWL, global placement (um)    766,935    766,935    758,888    not reached  758,888 to 766,935      -1.05% (shift)
HPWL, legalized (um)           785,629    785,605    779,034    not reached  779,034 to 785,629      -0.84% (shift)
worst setup slack (ps)         +52.0      +51.3      -7.1       not reached  -7.1 to +52.0           -59.1 ps, -114% (shift)
total negative slack (ps)      0          0          -18.6      not reached  -18.6 to 0              -18.6 ps (shift)
hold at FF, ideal clocks (ps)  -14.8      -14.8      -13.6      not reached  -14.8 to -13.6          +1.2 ps (shift)
worst band use, M2             43.9%      45.1%      45.1%      not reached  43.9% to 45.1%          +1.2 points, +2.7%
worst band use, M4             59.5%      58.1%      59.9%      not reached  58.1% to 59.9%          -1.4 points, -2.4% (shuffle)
worst band use, M6             50.4%      50.7%      50.7%      not reached  50.4% to 50.7%          +0.3 points, +0.6%
standard cells placed          61,266     61,266     61,132     not reached  61,132 to 61,266        -0.22% (shift)
standard-cell area (um2)       10,311.6   10,311.6   10,298.4   not reached  10,298.4 to 10,311.6    -0.13% (shift)
utilization                    52.82%     52.82%     52.75%     not reached  52.75% to 52.82%        -0.07 points (shift)
place run time (min)           26.0       21.0       19.8       stopped
groute run time (min)          22.3       16.2       15.8       not reached
=============================  =========  =========  =========  ===========  ======================  ============================

Excerpts of each finished run's overflow table and ``place_timing.rpt`` are in
``noise/``, with the scan and fence lines of the rename run against the
control's in ``noise/rename_scan.txt``. Run times are wall-clock times on a
shared machine and show its load more than the tool, so they take no part in
the spread. The run folders are ``build/noise/control``, ``shuffle``,
``shift`` and ``rename``.

The shift run moved most. Its worst path, from
``u_ingress.rwd_input_ahead[0]`` to ``u_table.candidate_onehot[71]``, runs
from the ingress unit into the table and missed by 7.1 ps, where the control's worst path
had 52.0 ps of slack. The moved macro also changed the rough placement that
``scan.tcl`` stitches by, so the chains took another order and the CAM group
grew to 24,446 cells instead of 24,469, and repair then added 1,606 buffers
instead of 1,655. Wirelength, band use and area moved by about 1% or less in
every run. The worst band use stayed at the same cuts in all three runs
(x = 67.1 um on M2, 37.1 um on M4 and M6).

The rename run finished floorplan, pdn, pins and scan, and its scan stage
already differed from the control's: the rough placement ended at an HPWL of
749,881 um instead of 750,237 um, the chains took another order, and the CAM
group grew to 24,451 cells. Renaming therefore reaches the result, but none of
its figures are in the table.

A floorplan change is judged only on a figure that it moves by more than this
spread, counted from the control. From place-2 to place-3 the overflow fell
from 16,847 to 142, the global-route wirelength by 12.3% and the worst band
use on M4 from 66.7% to 50.1%, each far outside the spread, so that change
stands on those figures. Its setup gain of 9.4 ps (+33.7 to +43.1 ps) lies
inside the 59 ps that one macro move gave, and is not judged. At placement the
spread is about 1% of wirelength or HPWL, 2 points of band use and 60 ps of
setup slack, and a smaller change is not judged on that figure. The spread of
overflow is not known, since all three runs ended at 0. The control's 0
against place-3's 142 is not a noise figure, because since place-3 the groute
stage keeps less of M4 to M7 in reserve and the macro grid caps its via
stacks.

Not run: the clock tree, repair after it and detailed routing, so nothing
here says how far slack, hold or DRC move after placement, and the reduced
revision. The rename run has no placement or route figures. Each
perturbation ran once, so the spread is a lower bound of the noise. The
layout image of the groute stage was not made.

Second measure, on route-9's flow
---------------------------------

The base revision was run again from route-9's synthesized netlist through
the stages floorplan to groute, with the flow scripts of 5e91fe6 (M2 rails),
every job at 4 threads and one run at a time. Two perturbations reach the
database this time. The rename run gives every plain-named cell the prefix
``g``, and the permute run deals the same 43,393 plain names out again in a
random order (``perturb_netlist.py --permute``, seed 1), which changes the
order of the database where a shuffle of the file did not. The shift run
moves ``u_metadata.u_macro`` 1.728 um east, as before.

=============================  =========  =========  =========  =========  =====================
figure                         control    permute    rename     shift      largest change
=============================  =========  =========  =========  =========  =====================
global-route overflow          0          0          0          0          none
global-route wirelength (um)   1,102,417  1,102,922  1,094,773  1,109,190  -0.69% (rename)
HPWL, legalized (um)           784,985    788,461    781,673    782,754    +0.44% (permute)
worst setup slack (ps)         +66.7      -2.4       +46.6      +27.3      -69.1 ps (permute)
hold at FF, ideal clocks (ps)  -14.1      -14.2      -14.2      -13.3      +0.8 ps (shift)
band use, worst cut, M2        47.2%      49.7%      48.9%      44.4%      -2.8 points (shift)
band use, worst cut, M4        55.1%      54.4%      55.1%      53.8%      -1.3 points (shift)
band use, worst cut, M6        56.8%      57.3%      56.4%      56.3%      +0.5 points (permute)
=============================  =========  =========  =========  =========  =====================

Route-9's own placement at 8 threads gave +66.7 ps as well, and a legalized
HPWL of 784,994 um. The spread at placement is again under 1% of          wirelength
and HPWL and under 3 points of band use, and the setup slack at placement
moves by up to 69 ps under a rename alone, so a placement slack is not a
figure to judge a floorplan on. Overflow stayed at 0 in every run. Nothing
after placement was perturbed.

Third measure, reduced revision after the tree (route-13, stopped)
-------------------------------------------------------------------

The reduced revision with its metadata macro raised by one strip was run
from the base's frozen scan netlist through the tree to the global-route
stage, as a control and three perturbed copies (gate names dealt out again,
gate names with a prefix, the macro 1.728 um further east), each at 2 or 3
threads beside the base's run. The netlist script first failed on
OpenROAD's netlist format and then renamed the scan stage's chain-end
buffers, which the tree stage looks up by name; both are fixed in
``perturb_netlist.py``, and the permute and rename runs were started again.
At placement the control read +40.3 ps and the shift +45.5 ps, while the
permute and rename runs read -193.5 and -227.4 ps on the ingress-to-table
paths. None of the four global routes after the tree ended: each went
through rounds of 30 and dropped the clock rule net by net (GRT-0273), and
all were stopped after 43 to 174 rounds (``route-13.rst``). So this measure
gives a spread at placement only, and no global-route figure of the reduced
revision.
