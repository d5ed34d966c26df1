# slow clock nets
# A clock buffer whose loads lie far apart gets a copy of itself, fed from the same
# net. The loads are split in two along the longer side of their box, the buffer keeps
# the half nearer to it, and the copy drives the other half from that half's centre,
# so every sink stays at the same depth of the tree.
proc split_slow_clock_nets {limit prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set slow {}
  set seen [dict create]
  foreach net [get_nets -of_objects [all_registers -clock_pins]] {
    if {[dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    set worst 0.0
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $limit} {
      lappend slow [list [sta::sta_to_db_net $net] $worst]
    }
  }

  set count 0
  foreach entry $slow {
    lassign $entry net worst
    set driver [$net getFirstOutput]
    if {$driver == "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      puts "[$net getName]: [format %.1f $worst] ps, driver is no buffer, left as is"
      continue
    }
    set source [$driver getInst]
    set feed [[$source findITerm A] getNet]

    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
      }
    }
    if {[llength $loads] < 2} {
      continue
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set half [expr {[llength $loads] / 2}]
    set halves [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]]
    set centres {}
    foreach group $halves {
      set sum_x 0.0
      set sum_y 0.0
      foreach load $group {
        set sum_x [expr {$sum_x + [lindex $load 1]}]
        set sum_y [expr {$sum_y + [lindex $load 2]}]
      }
      lappend centres [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
    lassign [$source getLocation] driver_x driver_y
    set distances [lmap centre $centres {
      expr {abs([lindex $centre 0] - $driver_x) + abs([lindex $centre 1] - $driver_y)}
    }]
    set moved [expr {[lindex $distances 0] <= [lindex $distances 1] ? 1 : 0}]
    lassign [lindex $centres $moved] centre_x centre_y

    set copy [odb::dbInst_create $block [$source getMaster] ${prefix}_$count]
    set copy_net [odb::dbNet_create $block ${prefix}_net_$count]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $feed
    [$copy findITerm Y] connect $copy_net
    foreach load [lindex $halves $moved] {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation [expr {round($centre_x)}] [expr {round($centre_y)}]
    $copy setPlacementStatus PLACED
    puts [format "%s: %.1f ps, %d of %d loads to %s at (%.1f, %.1f) um" [$net getName] $worst \
      [llength [lindex $halves $moved]] [llength $loads] [$copy getName] \
      [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]]
    incr count
  }
  return $count
}
