set start [clock seconds]
set out $::env(OUT_DIR)
read_db $out/5_2_route.odb
source $::env(FLOW_DIR)/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/parasitics.tcl
source $::env(FLOW_DIR)/fence.tcl
set block [ord::get_db_block]

# extracted timing of the routed database
read_spef -corner ss $out/5_2_route.spef
read_spef -corner ff $out/5_2_route.spef
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {abs($setup) > 1e6 || abs($hold) > 1e6} {
  error "no constrained path in the routed database"
}
set report $out/route_eco.rpt
set file [open $report w]
puts $file [format "routed, extracted: setup %.1f ps, hold %.1f ps" $setup $hold]
close $file

# Hold keeps 3 ps against the difference between this extraction and sign-off's.
# Setup is repaired only where it is negative.
if {$setup >= 0 && $hold >= 3} {
  puts "no ECO needed"
  write_db $out/5_3_eco.odb
  puts "route eco: [expr {[clock seconds] - $start}] s"
  exit
}

# cells as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.20
set_global_routing_layer_adjustment M4-M7 0.10
global_route -start_incremental

# Only sizing and new buffers are allowed, so that every changed net has a new or
# resized cell on it. Buffer removal, cloning and pin swaps would change the loads
# of nets whose cells stay as they are.
if {$setup < 0} {
  repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
}
if {[catch {repair_timing -hold -hold_margin 3 -max_buffer_percent 1} message]} {
  puts "hold repair stopped: $message"
}

# Cells that the repair left alone stay where they are while the new and resized
# ones are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] == [[$inst getMaster] getName]
      && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
join_fence
set failed [catch {detailed_placement} message]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {$failed} {
  error "legalization of the ECO's cells failed: $message"
}
check_placement -verbose
global_connect

# every net on a new or resized cell is routed again
set changed 0
set rerouted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] == [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] == "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO: $changed cells new or resized, wires of $rerouted nets destroyed"

global_route -end_incremental -congestion_report_file $out/route_eco_congestion.rpt

# The router can stop on a pin without an access point (DRT-1231) on a net that the
# ECO did not touch, as it did on two scan-enable pins in route-7. That net's wires
# are destroyed too and the route is run again.
for {set attempt 1} {1} {incr attempt} {
  set log $out/route_eco_detail_$attempt.log
  if {![catch {tee -file $log "detailed_route -output_drc $out/route_eco_drc.rpt -verbose 1"} message]} {
    break
  }
  set file [open $log]
  set text [read $file]
  close $file
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {$attempt == 3 || $pins == {}} {
    error "detailed route of the ECO failed: $message"
  }
  foreach {line pin} $pins {
    set split [string last / $pin]
    set inst_name [string range $pin 0 [expr {$split - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst == "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst == "NULL"} {
      error "no instance $inst_name for pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    puts "pin $pin without access: wires of [$net getName] destroyed"
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

write_db $out/5_3_eco.odb
puts "route eco: [expr {[clock seconds] - $start}] s"
