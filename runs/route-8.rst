Eighth pass: the VSS stacks and the wire estimate at global route
=================================================================

Run route-8 took the frozen RTL (88f8cf5) from synthesis to GDS at 8 threads
in one checkout of bb599de, and the whole sign-off run followed. Against
route-7 it changes two things. The core grid puts one M6 pair in the middle
of each M8 gap and caps the core M5 to M8 stacks at four rows (f4295b9). The
repair at global route sees M2 to M7 at 1.16 times the platform's capacitance
per unit length (bb599de), the ratio that route-7's extraction gave
(0.200 fF/um against 0.1725 fF/um).

Placement gave setup +63.1 ps with ideal clocks, and the tree and its repair
+16.3 ps setup and +10.0 ps hold. At global route, before repair, setup read
-59.8 ps on the heavier wires (route-7: +14.6 ps on the platform's), and the
repair ended at +5.2 ps setup and +5.0 ps hold with no overflow. Detailed
routing took 87 minutes and ended with no violation after 27 iterations
(``runs/route-8/route.txt``).

Sign-off
--------

The whole run ended SIGNOFF FAIL with 22 checks passed in 48 minutes
(``runs/route-8/signoff.txt``, figures in ``runs/signoff.csv``).

===============================  ==========================  ==========================
item                             route-7                     route-8
===============================  ==========================  ==========================
setup, func, SS                  -44.4 ps                    +6.4 ps
hold, FF                         -1.5 ps, 5 endpoints        -18.2 ps, 18 endpoints
slew over 0.32 ns, SS            138 pins                    60 pins
router markers                   1                           0
DRC rules failing                4                           1 (V1.S.3, 95 pairs)
IR drop VDD / VSS                3.04% / 23.5%               3.96% / 4.26%
clock pins over 60 ps, TT        134                         151
RTL check                        failed                      passed
===============================  ==========================  ==========================

The grid fix cleared M6.W.2, M6.W.3 and V7.M7.EN.1 and took the VSS drop
from 23.5% to 4.26%. Both supplies now drop most at the east edge, east of
the last core M5 strap, where only the M1 rails carry the current. The hold
miss sits on the scan input of a response-store register fed from the media
unit, in the same gated branches as route-7's.

Experiments on route-8's placement
----------------------------------

The tree builder's sink clusters were tried at 8 sinks and at 10 sinks within
30 um, against its own choice (20 sinks within 50 um), on route-8's placed
database at 3 threads. Counted with wires estimated from placement at SS, the
clock pins over 60 ps went from 115 to 133 and 130, and the setup skew from
221.8 to 240.4 and 347.0 ps, so neither setting was kept.

The static drop of the placed database was analysed in OpenROAD at SS with an
input activity of 0.2 (137 mW, not the sign-off workload), once on route-8's
grid and once with M2 rails laid over the M1 rails and joined M1 to M2 and
M2 to M5. The worst drop fell from 26.2 to 13.4 mV on VDD and from 29.2 to
16.4 mV on VSS, at the east edge in both grids. The M2 rails take one M2
track a row, and their effect on global and detailed routing has not been
measured; a run with them was started and stopped before placement ended.

Not run on route-8: the ECO stage and the project's own checks on the final
database (``make own-checks``).
