ECO on a routed database: why a new detailed route stops on DRT-1231
======================================================================

Every detailed route of route-10's routed database (6e99bc4,
``5_2_route.odb``) in a session of its own stopped on ``DRT-1231`` (a pin
without an access point) at the data pin of
``u_resp.g_store[45].response[21]``, whether the ECO had edited the database or
not, with ``-no_pin_access`` or without, and with or without the ECO's global-
route setup (``runs/route-10.rst``). This record gives the cause and a remedy
measured on null ECOs; the runs used 4 threads on a loaded machine.

Cause
-----

The pin has access points. ``pin_access`` alone on the routed database gave
the pin the same preferred point as the stored one (M1 at 20.061, 65.223 um)
and reported no standard-cell pin without one. The instance is an SDFHx1 at
(19.656, 65.070) um, orientation MX; its D pin has an M2 bar from x = 19.940
to 20.092 um. Its net, net11173, lands on the bar with a VIA23 at x = 19.953 um
and runs west on M2 across the pin's edge, and that run is stored as two
segments split at x = 19.950 um, which is 35 gcells of 570 nm, a window edge of
the router's first iteration. A sibling pin that does not fail,
``u_resp.g_store[44].response[21]`` D, is reached by one via with no window
edge across it.

The router's source, read through the public OpenROAD code (``FlexDR.cpp``,
``FlexDR::main``; ``FlexDR_init.cpp``, ``initNets_searchRepair_pin2epMap`` and
``initNet_term_helper``), not necessarily the installed build's exact code:
on a database that has wires, iterations 0 to 2 keep routed nets and work in
windows of seven gcells at offsets 0, -2 and -5 gcells; each window takes the
pins that its nets' wire ends touch, keeps only the access points inside the
window, and raises DRT-1231 when none is left. The window that ends at
x = 19.950 um holds the segment end there and takes the pin, while every access
point of the pin lies east of it. The stored access points are the same with
or without pin access, which is why every variant stopped in the same place.
The message and the behaviour match this reading; the installed code was not
read.

Remedy
------

Before the detailed route, the wire of every net that has a wire point on a
window edge of iterations 0 to 2 lying on one of that net's own pin shapes is
destroyed, so the router routes the net again. ``flow/pnr/split_pin_nets.tcl``
finds them; on route-10's routed database it lists 38 nets
(``runs/eco-1/split_nets.txt``), 4 of them on edges of iteration 0 alone,
among them the three pins on which the ECO stage's own attempts had stopped.

========  ===============  ===============================================
run       wires destroyed  result
========  ===============  ===============================================
e1        3 (iteration 0)  iteration 0 in 33 min with 224 violations, then
                           DRT-1231 in iteration 1 at
                           ``u_resp.g_store[34].response[32]`` D, whose wire
                           is split at an edge of offset -2 that the scan
                           lists (``runs/eco-1/e1_route.txt``)
e3        38               no DRT-1231; violations 822, 100, 60, 17, 4 and 0
                           after iterations 0 to 5; detailed route 3,772 s
                           (``runs/eco-1/e3_route.txt``); empty DRC report
========  ===============  ===============================================

Both ran ``scripts/eco_null_route.tcl`` on the routed database with the stored
access points (``-no_pin_access``) and no edit. Against the routed DEF,
``scripts/def_net_diff.py`` found 131 nets changed in e3
(``runs/eco-1/net_diff.txt``): 34 of the 38 rerouted nets and 97 others, of
which 78 (77 clock nets) kept their shapes and lost only the TAPER flag of
their pin stubs, and 19 moved, one of them the clock net
``clkbuf_split1_net_45``. Earlier ECO attempts were stopped at 1,086 and 4,035
violations inside iterations 0 and 1, where e3 also still stood at 822 and
100 before it fell to 0, so those stops judged the route too early.

The ECO stage (``flow/pnr/route_eco.tcl``) now destroys the same nets' wires
after its edits, beside the wires of the nets whose pins changed.

Not run
-------

The remedy inside the ECO stage itself (repair, incremental global route,
pin access in the detailed-route session, route), the ECO with its edits, and
``-min_access_points``. On e3's database: timing, antennas, sign-off's routing
and DRC checks, and whether the lost TAPER flags widen the clock stubs to the
clock rule. Later iterations place windows at offsets -1 to -6 where
violations are; a scan of all those offsets finds one more net (net11190),
which the stage does not destroy, and the stage's retry on DRT-1231 stays for
such a case.
