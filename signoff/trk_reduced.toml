include = ["signoff/trk.limits.toml", "signoff/trk.common.toml"]
name = "trk-reduced"

[files]
synth = "build/synth/trk.synth.v"
odb = "build/pnr/reduced/6_final.odb"
gds = "build/pnr/reduced/6_final.gds"

[frozen]
start = "build/pnr/base/6_final.odb"
keep = ["logic", "pin_order"]
reason = "The reduced revision is placed, sized, buffered, given its clock tree and routed again from the base's frozen scan-inserted netlist. Its south edge moves up by the 7.56 um strip, so the shapes of the south pins change and only the order of every edge is kept. scripts/check_pins.py holds the west, east and notch pins to their base shapes and layers."

# base outline less the 7.56 um south strip, 185.922 x 177.390 um
[[goal]]
figure = "die_area_um2"
max = 32980.8
