# reduced revision
# The base's frozen scan netlist is floorplanned again in the base outline less the
# south strip. It is stitched already, so placement takes the pins database.
NETLIST := $(base)/trk.scan.v
export BASE_OUTLINE := $(base)/outline.txt
floorplan_eco := $(root)/eco/reduced_floorplan.tcl
floorplan_inputs := $(BASE_OUTLINE)
place_eco := $(root)/eco/reduced_place.tcl
place_input := 2_3_pins.odb
place_upstream := $(out)/pins.sha

# The frozen netlist keeps the base's scan chains in the order of the base's tree.
scan_order := $(base)/chain_order_leaf.txt

# base netlist and outline
# The base is made by a make of its own, which must not inherit this revision's netlist.
$(base)/trk.scan.v $(base)/outline.txt: $(base)/2_4_scan.odb ;
$(base)/chain_order_leaf.txt: $(base)/4_1_cts.odb ;

$(base)/2_4_scan.odb $(base)/4_1_cts.odb: FORCE
	env -u NETLIST $(MAKE) -C $(root) VARIANT=base THREADS=$(THREADS) $@
