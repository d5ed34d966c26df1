set start [clock seconds]
set out $::env(OUT_DIR)
set platform $::env(PLATFORM_DIR)
read_db $out/5_2_route.odb
source $::env(FLOW_DIR)/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/parasitics.tcl

# extracted timing of the routed database
# Extraction rewrites the wires that the router patched, and a detailed route after it
# in the same session found pins that no guide reached. It runs in a session of its
# own, and the ECO reads its SPEF.
# The kit's extraction rules have one model, read at both corners.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_2_route.spef
read_spef -corner ss $out/5_2_route.spef
read_spef -corner ff $out/5_2_route.spef

set report $out/route_extract.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -scenes ss -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -scenes ff -format full_clock_expanded -digits 1 >> $report
puts "routed, extracted:"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
puts "route extract: [expr {[clock seconds] - $start}] s"
