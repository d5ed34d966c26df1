set start [clock seconds]
set out $::env(OUT_DIR)
read_db $out/5_3_eco_grt.odb
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

# nets that lost their access points in an earlier attempt
# The router can stop on a pin without an access point (DRT-1231) on a net that the
# ECO did not touch, as it did on scan-enable pins in route-7. A retry in the same
# session stalled, so each attempt starts from the database of the global route, with
# the wires of every such net found so far destroyed.
set listed $out/route_eco_nets.txt
set destroyed 0
if {[file exists $listed]} {
  set file [open $listed]
  set names [split [string trim [read $file]] "\n"]
  close $file
  foreach name $names {
    set net [$block findNet $name]
    if {$net == "NULL"} {
      error "no net $name"
    }
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
}
puts "wires destroyed before the route: $destroyed"

# a database that the ECO left unchanged is passed on as it is
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] == "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    incr unrouted
  }
}
if {$unrouted == 0} {
  puts "every net is routed"
  write_db $out/5_3_eco.odb
  exit
}
puts "nets to route: $unrouted"

set log $out/route_eco_detail_run.log
if {[catch {tee -file $log "detailed_route -output_drc $out/route_eco_drc.rpt -verbose 1"} message]} {
  set file [open $log]
  set text [read $file]
  close $file
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {$pins == {}} {
    error "detailed route of the ECO failed: $message"
  }
  set file [open $listed a]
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
    puts "pin $pin without access: net [$net getName] listed"
    puts $file [$net getName]
  }
  close $file
  # the recipe runs the stage again on this exit code
  exit 3
}

write_db $out/5_3_eco.odb
puts "route eco detail: [expr {[clock seconds] - $start}] s"
