# Nets behind the slew misses of an extracted database, at one corner
# Reads a database with one corner's Liberty and SPEF, and for every pin over the
# SDC's slew limit writes the pin's net, its driver, the number of loads, the span
# of the net's pins, the net's extracted capacitance and total resistance (the
# *D_NET total and the sum of the net's SPEF resistors), and the slew at the
# driver and at the worst pin. It makes no judgement: it tells a slew that the
# driver makes from one that the wire makes.
# env: ODB, VIEWS_DIR (flow/views), PLATFORM_DIR, THREADS, CORNER (SS, TT or FF),
# SDC, SPEF, OUT
read_db $::env(ODB)
source $::env(VIEWS_DIR)/libraries.tcl
read_corner_liberty $::env(CORNER)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# total capacitance and resistance of each named net in a SPEF
proc spef_resistance {file names} {
  set wanted {}
  foreach name $names {
    dict set wanted $name 1
  }
  set map {}
  set result {}
  set in [open $file]
  set section ""
  set net ""
  while {[gets $in line] >= 0} {
    if {[regexp {^\*NAME_MAP} $line]} {
      set section map
    } elseif {$section == "map" && [regexp {^(\*\d+)\s+(\S+)$} $line -> index name]} {
      set name [string map {\\ {}} $name]
      if {[dict exists $wanted $name]} {
        dict set map $index $name
      }
    } elseif {[regexp {^\*D_NET\s+(\S+)} $line -> index]} {
      set section net
      set net [expr {[dict exists $map $index] ? [dict get $map $index] : ""}]
      if {$net != ""} {
        dict set result $net [list [lindex $line 2] 0.0]
      }
    } elseif {[regexp {^\*RES} $line]} {
      set section res
    } elseif {[regexp {^\*END} $line]} {
      set section ""
      set net ""
    } elseif {$section == "res" && $net != "" && [llength $line] == 4} {
      lassign [dict get $result $net] cap res
      dict set result $net [list $cap [expr {$res + [lindex $line 3]}]]
    }
  }
  close $in
  return $result
}

set out [open $::env(OUT) w]
puts $out "written by scripts/slew_nets.tcl from [file tail $::env(ODB)] and [file tail $::env(SPEF)] at $::env(CORNER)"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scratch $::env(OUT).violators
# the violators as the reporter lists them; every line of the list must parse
report_check_types -max_slew -violators -max_count 1000000 -no_line_splits -digits 4 > $scratch
set pins {}
set in [open $scratch]
while {[gets $in line] >= 0} {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)$} $line -> pin limit slew slack]} {
    if {![dict exists $pins $pin]} {
      dict set pins $pin [list $limit $slew]
    }
  } elseif {[string match *VIOLATED* $line]} {
    error "unparsed violator line: $line"
  }
}
close $in
set nets {}
foreach pin [dict keys $pins] {
  set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
  dict lappend nets $net $pin
}
set parasitics [spef_resistance $::env(SPEF) [dict keys $nets]]
puts $out "corner $::env(CORNER): [dict size $pins] pins over the limit on [dict size $nets] nets"
puts $out [format "%-28s %-40s %6s %8s %9s %9s %9s %s" net driver loads span_um cap_fF res_ohm drv_slew_ps "worst pin and slew (ps)"]
foreach net [dict keys $nets] {
  # a name with brackets is escaped in the database and not in the timer, so the
  # database net is taken from the timer's net of the first listed pin
  set db_net [sta::sta_to_db_net [get_nets -of_objects [get_pins [lindex [dict get $nets $net] 0]]]]
  set driver ""
  set loads 0
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([[[$iterm getInst] getMaster] getName])"
      set driver_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$driver == ""} {
    set driver "port [[lindex [$db_net getBTerms] 0] getName]"
    set driver_slew "-"
  } else {
    set driver_slew [get_property [get_pins $driver_pin] slew_max]
  }
  set box [$db_net getTermBBox]
  set span [expr {double([$box dx] + [$box dy]) / $dbu}]
  if {![dict exists $parasitics $net]} {
    error "net $net has no *D_NET in $::env(SPEF)"
  }
  lassign [dict get $parasitics $net] wire resistance
  set worst ""
  set worst_slew 0
  foreach pin [dict get $nets $net] {
    lassign [dict get $pins $pin] limit slew
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst $pin
    }
  }
  puts $out [format "%-28s %-40s %6d %8.1f %9.2f %9.0f %9s %s %s (%d pins)" $net $driver $loads $span \
    [expr {$wire * 1000.0}] $resistance $driver_slew $worst $worst_slew [llength [dict get $nets $net]]]
}
file delete $scratch
close $out
