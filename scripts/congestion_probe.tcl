# quick congestion map of a tree-stage database
# The stage's own global route can run for an hour of repeated rounds on a design
# that overflows. A short route with the stage's clock rules and layer settings and
# only a few rounds writes the congestion report that shows where.
read_db $::env(ODB)
set block [ord::get_db_block]

# clock rule off below the gates, as at global route
set below_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend below_gates [[$inst findITerm GCLK] getNet]
  }
}
while {$below_gates != {}} {
  set net [lindex $below_gates 0]
  set below_gates [lrange $below_gates 1 end]
  $net setNonDefaultRule NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] != "NULL"} {
        lappend below_gates [$output getNet]
      }
    }
  }
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.20
set_global_routing_layer_adjustment M4-M7 0.10
pin_access
global_route -allow_congestion -congestion_iterations $::env(ROUNDS) \
  -congestion_report_file $::env(REPORT) -verbose
