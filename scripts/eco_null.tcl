# null ECO on a routed database
# The session is set up as the ECO stage sets it up, but nothing is edited. With
# ECO_NULL_NETS set, the wires of that many short signal nets are destroyed first,
# the smallest edit that the router must mend. The router's run time and violations
# and the nets whose wires changed tell whether it kept the routed wires.
set start [clock seconds]
set out $::env(OUT_DIR)
set study $::env(ECO_NULL_DIR)
set destroy_count [expr {[info exists ::env(ECO_NULL_NETS)] ? $::env(ECO_NULL_NETS) : 0}]
read_db [expr {[info exists ::env(ECO_NULL_INPUT)] ? $::env(ECO_NULL_INPUT) : "$out/5_2_route.odb"}]
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

set write_defs [expr {![info exists ::env(ECO_NULL_NO_DEF)] || !$::env(ECO_NULL_NO_DEF)}]
if {$write_defs} {
  write_def $study/before.def
}

# short two-pin nets away from the clock
set destroyed {}
if {$destroy_count > 0} {
  set candidates {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] ne "SIGNAL" || $wire == "NULL" || [llength [$net getITerms]] != 2} {
      continue
    }
    lappend candidates [$net getName]
  }
  set candidates [lsort $candidates]
  set step [expr {max(1, [llength $candidates] / $destroy_count)}]
  for {set index 0} {$index < [llength $candidates] && [llength $destroyed] < $destroy_count} {incr index $step} {
    set name [lindex $candidates $index]
    odb::dbWire_destroy [[$block findNet $name] getWire]
    lappend destroyed $name
  }
}
puts "wires destroyed: [llength $destroyed]"

# the ECO stage's global route setup
# With ECO_NULL_SKIP_GROUTE set, the routed database goes to the detailed route as
# the routing stage reads its own input, with no global route in the session.
set guided 0
if {![info exists ::env(ECO_NULL_SKIP_GROUTE)] || !$::env(ECO_NULL_SKIP_GROUTE)} {
  source $::env(FLOW_DIR)/libraries.tcl
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M3 0.20
  set_global_routing_layer_adjustment M4-M7 0.10
  global_route -start_incremental
  global_route -end_incremental -congestion_report_file $study/congestion.rpt
  set guided 0
  foreach net [$block getNets] {
    if {[llength [$net getGuides]] > 0} {
      incr guided
    }
  }
  puts "nets with guides after the incremental route: $guided"

  # guides only on nets without wires
  if {[info exists ::env(ECO_NULL_CLEAR)] && $::env(ECO_NULL_CLEAR)} {
    foreach net [$block getNets] {
      if {[$net getWire] != "NULL"} {
        $net clearGuides
      }
    }
    set guided 0
    foreach net [$block getNets] {
      if {[llength [$net getGuides]] > 0} {
        incr guided
      }
    }
    puts "nets with guides after clearing the routed ones: $guided"
  }
}
puts "global route: [expr {[clock seconds] - $start}] s"

set route_start [clock seconds]
set route_options [expr {[info exists ::env(ECO_NULL_ROUTE_OPTIONS)] ? $::env(ECO_NULL_ROUTE_OPTIONS) : ""}]
detailed_route -output_drc $study/drc.rpt -verbose 1 {*}$route_options
set route_time [expr {[clock seconds] - $route_start}]

if {$write_defs} {
  write_def $study/after.def
}
set file [open $study/summary.txt w]
puts $file "wires destroyed before the route: [llength $destroyed] ($destroyed)"
puts $file "nets with guides: $guided"
puts $file "detailed route: $route_time s"
close $file
puts "detailed route: $route_time s"
