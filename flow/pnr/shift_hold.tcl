set start [clock seconds]
set out $::env(OUT_DIR)
read_db $out/4_2_repair.odb
source $::env(FLOW_DIR)/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
source $::env(FLOW_DIR)/parasitics.tcl
source $::env(FLOW_DIR)/fence.tcl

# shift-mode hold
# Scan shift holds scan_en and test_mode at 1, which opens every clock gate and
# bypasses the reset synchronizers. Those paths are repaired here, in a session that
# reads only the shift constraints. Func timing is checked again at global route.
estimate_parasitics -placement
set report $out/shift_hold.rpt
puts "shift mode before repair:"
report_worst_slack -min -digits 1
report_worst_slack -min -digits 1 > $report
if {[catch {repair_hold 10 10} message]} {
  puts "hold repair stopped: $message"
}

# scan-input hold between leaves
# Route-8 ended global route at +5.0 ps hold and read -18.2 ps at FF after
# extraction, on scan inputs fed from a register on another leaf of the tree,
# whose skew moved once the clock was routed. Those inputs keep 25 ps here. Each
# gets a buffer of its own in front of it, which delays the scan path and no
# functional path. Hops within one leaf share their clock and keep the common
# margin. At global route (route-9) the same pass placed 2,867 buffers, and the
# incremental route that followed was still congested after an hour.
proc launch_register {iterm} {
  set net [$iterm getNet]
  while {$net != "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}
proc buffer_scan_inputs {margin prefix} {
  set short {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SI"] {
    if {[get_property $pin slack_min] < $margin} {
      lappend short [sta::sta_to_db_pin $pin]
    }
  }
  set count 0
  foreach iterm $short {
    set capture [$iterm getInst]
    set launch [launch_register $iterm]
    if {$launch == "NULL" || [$launch findITerm CLK] == "NULL"} {
      continue
    }
    if {[[$launch findITerm CLK] getNet] == [[$capture findITerm CLK] getNet]} {
      continue
    }
    lassign [$capture getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [[$iterm getNet] getName] -load_pins [list [$iterm getName]] \
      -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] -buffer_name ${prefix}_$count
    incr count
  }
  return $count
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach pass {1 2 3} {
  set added [buffer_scan_inputs 25.0 scan_hold$pass]
  puts "scan-input hold, pass $pass: $added buffers"
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}

join_fence
detailed_placement
check_placement -verbose
global_connect
puts "shift mode after repair:"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_checks -path_delay min -scenes ff -format full_clock_expanded -digits 1 >> $report

write_db $out/4_3_shift.odb
puts "shift hold: [expr {[clock seconds] - $start}] s"
