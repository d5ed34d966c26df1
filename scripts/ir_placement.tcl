# static drop of a placed database at SS, an estimate ahead of sign-off's run
# ODB names the database and OUT a folder; the activity is not sign-off's workload.
read_db $::env(ODB)
source $::env(FLOW_DIR)/libraries.tcl
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/parasitics.tcl
estimate_parasitics -placement
set_power_activity -input -activity 0.2
report_power -corner ss
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net == "VDD" ? 0.7 : 0.0}]
  puts "net $net"
  analyze_power_grid -net $net -corner ss -error_file $::env(OUT)/$net.rpt
}
