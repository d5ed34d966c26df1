# null ECO: the routed database with the wires of the nets listed in NETS destroyed,
# through one detailed route in a session of its own (env ODB, OUT, NETS, EDIT,
# ROUTE_OPTIONS); runs/eco-1.rst
set start [clock seconds]
set out $::env(OUT)
read_db $::env(ODB)
set_thread_count 4
set block [ord::get_db_block]

# wires destroyed
set destroyed 0
if {[info exists ::env(NETS)] && [file exists $::env(NETS)]} {
  set file [open $::env(NETS)]
  foreach name [split [string trim [read $file]] "\n"] {
    set net [$block findNet $name]
    if {$net == "NULL"} {
      error "no net $name"
    }
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  close $file
}
puts "wires destroyed: $destroyed"

# an edit script of its own, sourced here
if {[info exists ::env(EDIT)]} {
  source $::env(EDIT)
}

set route_start [clock seconds]
set options [expr {[info exists ::env(ROUTE_OPTIONS)] ? $::env(ROUTE_OPTIONS) : ""}]
detailed_route -output_drc $out/drc.rpt -verbose 1 {*}$options
set route_time [expr {[clock seconds] - $route_start}]
puts "detailed route: $route_time s"

write_def $out/after.def
write_db $out/null_route.odb
puts "total: [expr {[clock seconds] - $start}] s"
