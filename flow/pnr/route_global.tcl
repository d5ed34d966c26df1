set start [clock seconds]
set out $::env(OUT_DIR)
read_db $out/4_3_shift.odb
source $::env(FLOW_DIR)/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/parasitics.tcl
source $::env(FLOW_DIR)/fence.tcl

# wire capacitance of the global-route estimate
# Route-7's extracted parasitics held 217.07 pF over 1,085,396 um of signal and
# clock wire, 0.200 fF/um, where the platform's per-layer capacitances weighted
# by route-7's wire length on each layer give 0.1725 fF/um: the estimate the
# repair below works from was 16% light, and route-7's setup slack went from
# positive at global route to -44.4 ps at SS after extraction, mostly in the
# data-path delay. The repair at this stage therefore sees M2 to M7 at 1.16 times
# the platform's capacitance per unit length; resistance stays as the platform
# gives it. The platform's values are read from its file, not restated here.
set wire_c_scale 1.16
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set scaled_layers 0
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(M[2-7])\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> layer r c]} {
    set_layer_rc -layer $layer -resistance $r -capacitance [expr {$c * $wire_c_scale}]
    incr scaled_layers
  }
}
close $rc_file
if {$scaled_layers != 6} {
  error "expected the platform's M2 to M7 capacitances in setRC.tcl, found $scaled_layers layers"
}
puts "global-route estimate: M2 to M7 capacitance scaled by $wire_c_scale"

# test-input fan-out
# repair_design passes over nets under case analysis, so the scan enable and the
# test mode reached all their loads from one buffer each. Their case analysis is
# lifted while their fan-out trees are built, and then set again as the func
# constraints have it.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
join_fence
detailed_placement
check_placement -verbose
global_connect

# the clock rule on the trunks
# Trunks route at double spacing on M5 to M7, so that the nets beside them couple
# less into the clock, at the minimum width on every layer. Every layer is
# rectangle-only, and a double-width M5 wire met its vias in notched shapes that
# detailed routing of route-6 could not clear (111 markers, all on clock trunks).
# Double width on M6 and M7 broke the deck's M6.W.3 in route-10 at every line end,
# since the deck flags an M6 or M7 edge of an even multiple of the minimum width
# across the wire, and the technology LEF's width table allows no width between
# one and five times the minimum on those layers.
# A trunk is a net traced from the clock ports through buffers up to the clock gate
# inputs, that reaches no register or register file and spans 20 um or more. On
# all 5,500 clock nets of route-1 the rule left global route with overflow after 30
# rounds, and the router dropped it net by net; on the 3,685 nets that reach no
# register, the leaf balancing chains included, route-2 did the same; and on the
# roots of the gated trees in the response store and the table, which stand in the
# densest logic, route-3 dropped it after 30 rounds. So the nets below a clock gate
# never take it. The rule is set here, where routing starts, and no net keeps a
# rule from an earlier stage.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] != "NULL"} {
    $net setNonDefaultRule NULL
  }
}
set widths {}
set spacings {}
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  set spacing_factor [expr {$name in {M5 M6 M7} ? 2 : 1}]
  lappend widths $name [expr {double([$layer getWidth]) / $dbu}]
  lappend spacings $name [expr {$spacing_factor * double([$layer getSpacing]) / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set rule [$block findNonDefaultRule clock_trunk]
set pending {}
foreach port_name {clk reg_clk} {
  lappend pending [[$block findBTerm $port_name] getNet]
}
set trunks 0
while {$pending != {}} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^BUF} [$master getName]] && [[$iterm getMTerm] getName] == "A"} {
      set output [$inst findITerm Y]
      if {[$output getNet] != "NULL"} {
        lappend pending [$output getNet]
      }
    } elseif {[$master isBlock] || [$master isSequential]} {
      set leaf 1
    }
  }
  set box [$net getTermBBox]
  set span [expr {double([$box dx] + [$box dy]) / $dbu}]
  if {!$leaf && [$net getBTerms] == {} && $span >= 20.0} {
    $net setNonDefaultRule $rule
    incr trunks
  }
}
puts "clock rule clock_trunk on $trunks trunks"
if {$trunks == 0} {
  error "no clock trunk was found for the clock rule"
}

# Clock nets route on M4 to M7. With M5 to M7 alone, M6 was their only west-east
# layer: a global route of route-3's tree left 2,236 overflow after three rounds,
# 1,308 of it on M6, and the nets of the gated trees of the response store
# were named in more of its congestion markers than any other nets.
set_routing_layers -signal M2-M7 -clock M4-M7
# Pin access crowds M2 and M3, so they keep a fifth of their tracks in reserve.
# M4 to M7 reach few pins and keep a tenth. The west end of the band, where the
# link's 512-bit buses enter beside the metadata macro, held most of the overflow
# in that route, almost all of it west-east.
set_global_routing_layer_adjustment M2-M3 0.20
set_global_routing_layer_adjustment M4-M7 0.10

# Global route stops on overflow: detailed routing starts only from a clean route.
# The router is allowed to finish its 30 rounds with overflow, so that the figure
# and the congestion map are written; the stage then fails on any overflow. Without
# that, route-1 and route-2 went on to further sets of rounds, dropping the clock
# rule net by net, for over an hour without a figure.
pin_access
tee -file $out/route_global_grt.rpt "global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $out/route_congestion.rpt -verbose"
proc total_overflow {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set found [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $text]
  if {[llength $found] == 0} {
    error "no overflow figure in $report"
  }
  return [lindex $found end]
}
set overflow [total_overflow $out/route_global_grt.rpt]
puts "global-route overflow: $overflow"
if {$overflow > 0} {
  write_db $out/5_1_grt_overflow.odb
  error "global route left $overflow overflow; see $out/route_congestion.rpt"
}

# repair on global-route parasitics
estimate_parasitics -global_routing
set report $out/route_global.rpt
puts "at global route, before repair:"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report

# repair on global-route wires
# Only the new and resized cells are legalized, with every other cell locked, so that
# the incremental route has few nets to route again. In route-7, legalizing 164 hold
# buffers with all cells free moved cells by 7,020 um in all, and the route that
# followed, incremental or whole, did not converge in 30 rounds and went on dropping
# the clock rule net by net (over 75 minutes without a figure).
# The repair may place a wire buffer on the core's edge: in route-12 five of them
# stood at y = 183.87 um, the top of the last row, outside every row, inside the
# CAM fence's x span and on its top edge, so they neither joined the fence (its box
# is half-open) nor found a site outside it within the legalizer's window of 500
# sites and 100 rows, and legalization failed (DPL-0036). Every cell that is not
# locked is first moved inside the core's rows, the nearest such point.
proc clamp_to_core {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] != "PLACED" || ![[$inst getMaster] isCore]} {
      continue
    }
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set nx [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set ny [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    if {$nx != $x || $ny != $y} {
      $inst setLocation $nx $ny
      incr moved
      puts [format "moved into the core: %s from (%.3f %.3f) um" [$inst getName] \
        [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
    }
  }
  puts "cells moved into the core rows: $moved"
}
proc legalize_new_cells {} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists ::placed_master($name)] && $::placed_master($name) == [[$inst getMaster] getName]
        && [$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  clamp_to_core
  join_fence
  set failed [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    # the database is kept, so that the cells that found no site can be looked up
    write_db $::out/5_1_grt_legalize_failed.odb
    error "legalization of the new cells failed: $message"
  }
  check_placement -verbose
  global_connect
}
# An incremental route reroutes only the nets that the repair touched, and in the
# first run with M2 rails it ended with congestion after the repair's 314 buffers
# (GRT-0116). Each incremental route may end congested; a later full route then
# clears it, and the stage fails only if that route overflows.
set congested_increments {}
proc full_route {tag} {
  global out
  tee -file $out/route_global_full_$tag.rpt "global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $out/route_congestion_$tag.rpt -verbose"
  set overflow [total_overflow $out/route_global_full_$tag.rpt]
  puts "global-route overflow after the full route ($tag): $overflow"
  if {$overflow > 0} {
    write_db $out/5_1_grt_overflow.odb
    error "global route after repair left $overflow overflow; see $out/route_congestion_$tag.rpt"
  }
}
proc end_incremental_route {tag} {
  global out congested_increments
  # the incremental route writes no congestion report, only its warning
  set log $out/route_global_$tag.rpt
  # In route-12 the incremental route after the repair's legalization stopped on
  # GRT-0229 (a vertical edge near the core's top edge read a usage of 65,535, an
  # unsigned count gone below zero) and, in its second try, the setup repair's
  # increment on GRT-0228 likewise. A stopped increment is replaced by a full route
  # of every net, which the overflow check below then judges.
  if {[catch {tee -file $log "global_route -end_incremental -allow_congestion -congestion_iterations 30"} message]} {
    puts "incremental route $tag stopped: $message; routing every net again"
    full_route $tag
    return
  }
  set file [open $log]
  set text [read $file]
  close $file
  if {[string match {*GRT-0115*} $text]} {
    lappend congested_increments $tag
    puts "incremental route $tag ended with congestion"
  }
}

proc record_cells {} {
  array unset ::placed_master
  foreach inst [[ord::get_db_block] getInsts] {
    set ::placed_master([$inst getName]) [[$inst getMaster] getName]
  }
}

record_cells
global_route -start_incremental
# Route-8 met the slew limit here with no margin and read 60 pins over it at SS
# after extraction; route-10, repaired 15% under it, still read 35 pins over at
# SS (scripts/slew_nets.tcl lists each net behind a miss).
# Ten of route-10's eleven nets behind those misses were one-load nets of 113 to
# 144 um from an input buffer or an inverter across the die; their extracted
# capacitance was 1.24 to 1.59 times what their span gives at 0.2 fF/um, the
# estimate's rate here, and their worst slew 1.36 times the 15% target. The repair
# therefore aims 30% under the limit. Cutting every wire at 80 um instead, in the
# first try of route-12, found 2,312 long wires, placed 2,701 buffers, and 7 of
# them could not be legalized among the locked cells.
# The other net, behind every TT and FF miss, was one BUFx10 driving 90 loads over
# a span of 30 um (net9039), with 114 ps at the driver and 333 ps at its far pins
# at SS (347 ps at FF) through 14.7 fF of extracted wire, a slew made by the wire
# tree, which the 30% margin should reach too. Route-12's second try also held
# every net to 32 loads: the repair found 431 nets over the slew target and 175
# over the load count, placed 984 buffers on 538 nets, and left setup at -210.2 ps
# (-49.6 ps before it); the setup repair's incremental route then stopped on
# GRT-0228. The load limit is left out until the two causes are told apart.
repair_design -slew_margin 30 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100
if {[catch {repair_hold 5 5} message]} {
  puts "hold repair stopped: $message"
}
legalize_new_cells
end_incremental_route repair
estimate_parasitics -global_routing

# second pass
# Legalizing the first pass's buffers and routing them moved enough to leave hold at
# -2.4 ps in route-6, after the pass had ended at +5.0 ps. In route-12's fifth try
# the full route that replaced a stopped increment left hold at -10.8 ps, and the
# stage ended at -17.9 ps setup after the setup repair had reached +5.0 ps, so
# this pass repairs setup as well when the route has lost it.
puts "before the second pass:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {[sta::worst_slack -min] < 0 || [sta::worst_slack -max] < 0} {
  record_cells
  global_route -start_incremental
  if {[sta::worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 5 -repair_tns 100
  }
  if {[catch {repair_hold 5 5} message]} {
    puts "second hold pass stopped: $message"
  }
  legalize_new_cells
  end_incremental_route repair2
  estimate_parasitics -global_routing
}
# full route after a congested increment
if {$congested_increments != {}} {
  puts "congested increments: $congested_increments; routing every net again"
  tee -file $out/route_global_final.rpt "global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $out/route_congestion_final.rpt -verbose"
  set overflow [total_overflow $out/route_global_final.rpt]
  puts "global-route overflow after the full route: $overflow"
  if {$overflow > 0} {
    write_db $out/5_1_grt_overflow.odb
    error "global route after repair left $overflow overflow; see $out/route_congestion_final.rpt"
  }
  estimate_parasitics -global_routing
}

puts "at global route, after repair:"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -scenes ss -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -scenes ff -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report

write_db $out/5_1_grt.odb
puts "global route: [expr {[clock seconds] - $start}] s"
