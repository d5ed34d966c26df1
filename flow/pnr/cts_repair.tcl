set start [clock seconds]
set out $::env(OUT_DIR)
read_db $out/4_1_cts.odb
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/parasitics.tcl
source $::env(FLOW_DIR)/fence.tcl

# constraints against the built tree
# Port budgets count from the mean clock arrival, so the SDC is read again now that
# the tree exists.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

set report $out/cts_repair.rpt
puts "before repair:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# timing repair
# Hold is repaired with 10 ps of margin so that routing and the register-file
# inputs, whose typical-only view carries a 10% derate, keep some room.
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
# A hold repair that reaches its buffer cap stops with an error. The run goes on
# with the misses that remain, which the reports below and sign-off then show.
if {[catch {repair_hold 10 20} message]} {
  puts "hold repair stopped: $message"
}
join_fence
detailed_placement
check_placement -verbose
global_connect
puts "after repair:"
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes ss -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -scenes ff -format full_clock_expanded -digits 1 >> $report

write_db $out/4_2_repair.odb
puts "cts repair: [expr {[clock seconds] - $start}] s"
