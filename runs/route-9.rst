Ninth pass: M2 rails, leaf-net splits and scan-input hold
=========================================================

Run route-9 takes the frozen RTL (88f8cf5) from synthesis at 8 threads in
one checkout. Its stages up to the tree ran with the scripts of 47d2514, and
the shift-mode stage on with those of 684b9d7. Against
route-8 it changes four things. The core grid lays M2 rails over the M1
rails and joins M1 to M2 and M2 to M5 in place of the M1 to M5 stacks. The
tree stage splits leaf clock nets slower than 45 ps at SS on placement
wires, twice, before the leaf balancing. The shift-mode stage buffers every
scan input that is fed from a register on another leaf and has less than
25 ps of hold. The last repair at global route aims 15% under the slew limit
and 10% under the capacitance limit.

Its detailed route was stopped twice. The first attempt reached its 13th
iteration with 155 violations and ended with the session. The second began
again from the global-route database, reached 21,753 violations after its
first iteration, and was stopped in its second so that route-10, which
carries the same grid and a new tree, had the cores. Route-9 therefore has
no routed database, extracted figure or sign-off run.

Placement and tree
------------------

Placement gave +66.7 ps setup with ideal clocks (route-8: +63.1 ps). The
split took 77 nets and then 70 more. The leaf balancing met the same kind of
tree as route-8's, with arrivals of 272.6 to 443.0 ps before it and 395.7 to
421.5 ps after it at SS on placement wires, and 1,826 delay buffers (see
``runs/tree-1.rst`` for the trials on this placement). The repair after the
tree went from -32.4 ps setup and -51.9 ps hold to +13.1 and +10.0 ps. The
shift-mode repair went from -54.8 to +10.0 ps, and the scan-input pass then
added 383 buffers and 33 more in a second round.

An analysis of the placed database in OpenROAD (``scripts/ir_placement.tcl``) at SS, with an input activity
of 0.2 (139 mW, not sign-off's workload), gave a worst drop of 13.0 mV on VDD
and 15.3 mV on VSS, 1.86% and 2.19% of 0.7 V. On route-8's grid the same kind
of analysis gave 26.2 and 29.2 mV, and sign-off later read 27.7 and 29.8 mV.

Global route
------------

Three attempts reached global route. The first two put the scan-input pass
at global route and were stopped there:

=========  ===========================================================
attempt    outcome
=========  ===========================================================
1          (47d2514) After the first repair (314 buffers in 169 nets, three hold
           buffers) the incremental route stopped the stage with
           congestion (``GRT-0116``).
2          (5e91fe6) Each incremental route could end congested, for a full route
           to clear later. Both repair passes ended so (``GRT-0115``).
           The scan-input pass then placed 2,867 buffers in 35 minutes,
           and the incremental route after it began to drop the clock
           rule from trunk nets (``GRT-0273``); it was stopped after
           40 minutes.
3          (684b9d7) The scan-input pass ran in the shift-mode stage instead, on
           placement wires (416 buffers), ahead of the full route.
=========  ===========================================================

In the third attempt the first route ended without overflow (wirelength
1,246,055 um, 44.7% of the resources). Before repair it read -52.9 ps setup
(TNS -1,345.2 ps) and -31.6 ps hold, and the repair ended at +1.0 ps setup
and +5.0 ps hold, with 350 buffers from the slew and capacitance repair and
147 hold buffers. No incremental route ended congested. The stage took
35 minutes.

Attempt 2 also showed that an incremental route writes no congestion report,
so the flow now tells a congested increment by its warning (3f995dc).

Not run
-------

Detailed route to the end, extraction, the sign-off run, the ECO and the
project's own checks never ran on route-9.
