set start [clock seconds]
set out $::env(OUT_DIR)
read_db $out/3_place.odb
source $::env(FLOW_DIR)/libraries.tcl
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/parasitics.tcl
source $::env(FLOW_DIR)/fence.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# port buffers
# buffer_ports passes over inputs under case analysis, so the two test inputs get
# theirs by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
foreach port_name {scan_en test_mode} {
  set net [[$block findBTerm $port_name] getNet]
  if {[llength [$net getITerms]] > 1} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $port_name -buffer_name ${port_name}_input
  }
}

# register-file clock pins off the tree
# The tree builder puts macros on a tree of their own and clocks them well ahead of
# the registers. Their pins are joined to the register tree after it is built.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name {rclk wclk} {
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    lappend macro_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "register-file clock pins held off the tree: [llength $macro_pins]"

# clock gates and tree buffers in SLVT
# On route-9's placement (runs/tree-1.rst, trial A) SLVT tree buffers and ICGx2
# gates in SLVT moved every register's arrival about 45 ps earlier; gates split at
# 48 registers into groups of 32 (trial C) saved 13 ps more and left 1,178 delay
# buffers after the balancing where route-9's tree had 1,826. The few hundred cells
# add well under a point to the SLVT share.
set db [ord::get_db]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "ICGx1_ASAP7_75t_L"} {
    $inst swapMaster [$db findMaster ICGx2_ASAP7_75t_SL]
  }
}
source $::env(FLOW_DIR)/gate_split.tcl
split_clock_gates $block 48 32 50.0
buffer_clock_gates $block BUFx16f_ASAP7_75t_SL
join_fence
detailed_placement
check_placement -verbose

# clock tree
# Only the two clock roots are listed, so the builder leaves the nets under the gates
# as they are. With its insertion delay on, it clocks the gates from a tree of their
# own, up to four gates a leaf, and pads the ungated registers' tree to match. In
# route-1 that padding followed gated trees of two levels and delayed the whole tree;
# behind one buffer a gate, it takes two buffers on the ungated side.
set_routing_layers -signal M2-M7 -clock M5-M7
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -clk_nets {clk reg_clk} -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -dont_use_dummy_load

# one level out of the top of the tree
# The builder's root sits in the middle of the die and drives the gates' tree through
# two buffers of fanout three. The root is made a BUFx16f and drives their loads
# itself. The ungated registers' tree hangs on the clock port behind a chain of
# single-load buffers that the builder added to match the gates' tree, and that chain
# gives up one buffer for the level taken out. On route-9's placement this took 18 ps
# off the registers' mean arrival after the balancing.
proc buffer_loads {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  return $buffers
}

proc load_pins {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc remove_buffer {inst} {
  set feed [[$inst findITerm A] getNet]
  set net [[$inst findITerm Y] getNet]
  set loads [load_pins $inst]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach iterm $loads {
    $iterm connect $feed
  }
}

set root ""
set chain ""
foreach buffer [buffer_loads [[$block findBTerm clk] getNet]] {
  if {[llength [load_pins $buffer]] > 1} {
    set root $buffer
  } else {
    set chain $buffer
  }
}
if {$root == ""} {
  error "no root buffer on clk"
}
$root swapMaster [$db findMaster BUFx16f_ASAP7_75t_SL]
set removed [buffer_loads [[$root findITerm Y] getNet]]
foreach buffer $removed {
  remove_buffer $buffer
}
puts "buffers below the clk root removed: [llength $removed]"
# the chain keeps its first buffer, so that the port's wire stays short
if {$chain != ""} {
  set next [buffer_loads [[$chain findITerm Y] getNet]]
  if {[llength $next] == 1 && [llength [load_pins $next]] == 1} {
    puts "buffer removed from the registers' chain: [$next getName]"
    remove_buffer $next
  }
}

source $::env(FLOW_DIR)/scan_order.tcl
if {$::env(SCAN_ORDER) != ""} {
  order_scan_as $block $::env(SCAN_ORDER) $out
} else {
  order_scan_by_leaf $block $out
}

# register-file clock pins on their own leaf buffers
# A register file's clock pins load 25 fF each, which slows any leaf of the register
# tree. Each macro gets a buffer of its own beside its pins, fed by the net that feeds
# the nearest register leaf buffer, so that its pins sit at the leaf level of the tree.
proc tree_leaves {net} {
  set leaves {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      incr buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          lappend leaves {*}[tree_leaves [$output getNet]]
        }
      }
    }
  }
  if {$buffers == 0} {
    return [list $net]
  }
  return $leaves
}

proc register_leaves {net} {
  set leaves {}
  foreach leaf [tree_leaves $net] {
    set driver [$leaf getFirstOutput]
    if {$driver == "NULL"} {
      continue
    }
    foreach load [$leaf getITerms] {
      set master [[$load getInst] getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend leaves $leaf
        break
      }
    }
  }
  return $leaves
}

set db [ord::get_db]
set macro_buffer [$db findMaster BUFx8_ASAP7_75t_SL]
foreach entry $macro_pins {
  lassign $entry iterm net_name
  set macro [$iterm getInst]
  lappend by_macro($macro) [list $iterm $net_name]
}
set count 0
foreach macro [array names by_macro] {
  set pins $by_macro($macro)
  lassign [lindex $pins 0] first_pin net_name
  set location [$first_pin getAvgXY]
  if {[llength $location] != 3 || ![lindex $location 0]} {
    error "no location for [$macro getName]/[[$first_pin getMTerm] getName]"
  }
  lassign $location found pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach leaf [register_leaves [$block findNet $net_name]] {
    lassign [[[$leaf getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best == ""} {
    error "no register leaf of $net_name near [$macro getName]"
  }
  set feed [[[$best getFirstOutput] getInst] findITerm A]
  set feed_net [$feed getNet]
  # one level further up, so that the balancing lifts it to the target and never finds it late
  set upper [$feed_net getFirstOutput]
  if {$upper != "NULL" && [regexp {^BUF} [[[$upper getInst] getMaster] getName]]} {
    set feed_net [[[$upper getInst] findITerm A] getNet]
  }

  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$count]
  set leaf_net [odb::dbNet_create $block clknet_macro_$count]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm Y] connect $leaf_net
  foreach pin $pins {
    [lindex $pin 0] connect $leaf_net
  }
  $buffer setLocation [expr {round($pin_x - 4.0 * $dbu)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "%s: buffer on %s, %.1f um from the nearest register leaf" [$macro getName] \
    [$feed_net getName] [expr {$best_distance / $dbu}]]
  incr count
}
join_fence
detailed_placement
check_placement -verbose
global_connect

# leaf balancing
# The tree builder balances the gates' tree against the ungated registers' tree only
# coarsely, and its leaves spread by about 50 ps. Each round measures the mean arrival
# at the sinks of every leaf net and sets a target for each clock: the 90th
# percentile of its registers, each leaf weighted by its register count. A register
# file's leaf aims at the same target, so that the skew holds over every sink, and
# its inputs take their 50 ps of hold from delay cells in the channel at its pin edge.
# The clock network is then walked from the port:
# where every leaf below a net is early by at least one step, a chain of small
# buffers goes in front of that net's driver, so that a whole early branch is lifted
# at its root and not leaf by leaf. Each buffer adds 20 to 30 ps, and the count is
# rounded down so that no leaf overshoots. The target is set in the first round and
# kept. Registers that share a leaf net with a clock gate are lifted on their own,
# since the gate's branch is usually later. Branches late by 25 ps or more come first: their driver is clocked from one level further up, so a wide gated branch
# (the RwD input gate drives 651 registers over five levels, 90 ps after the
# target in a trial) moves ahead instead of every other branch being delayed.
source $::env(FLOW_DIR)/clock_tracing.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

# slow leaf nets
# Route-8 kept 151 clock pins over 60 ps at TT after routing, on nets below the clock
# gates where one buffer drives registers spread over up to 70 um, and its tree had
# 115 pins over 60 ps at SS on placement wires. Such nets are split before the
# balancing, at 45 ps on placement wires, so that the balancing sees the faster leaves.
source $::env(FLOW_DIR)/clock_split.tcl
foreach pass {1 2} {
  estimate_parasitics -placement
  puts "clock nets split, pass $pass: [split_slow_clock_nets 45.0 clkbuf_split$pass]"
}
set delay_cell BUFx2_ASAP7_75t_L
set delay_step 30.0
set delays 0

proc clock_children {net} {
  # nets driven by the buffers and clock gates that this net clocks
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {([regexp {^BUF} $master] && [[$iterm getMTerm] getName] == "A") ||
        ([string match ICG* $master] && [[$iterm getMTerm] getName] == "CLK")} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          lappend children [$output getNet]
        }
      }
    }
  }
  return $children
}

proc branch_slack {net} {
  # the smallest lead on the target over the leaves below a net
  global leaf_lead branch_lead
  set lead 1e9
  if {[info exists leaf_lead($net)]} {
    set lead $leaf_lead($net)
  }
  foreach child [clock_children $net] {
    set lead [expr {min($lead, [branch_slack $child])}]
  }
  set branch_lead($net) $lead
  return $lead
}

proc lift_branches {net lifted} {
  # top down: a net whose whole branch is early gets buffers in front of its driver
  global branch_lead leaf_lead leaf_sinks delay_cell delay_step delays inserted dbu
  if {$branch_lead($net) >= 1e8} {
    # no register or register file below
    return
  }
  set lead [expr {$branch_lead($net) - $lifted}]
  set driver [$net getFirstOutput]
  if {$lead >= $delay_step && $driver != "NULL"} {
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if {[regexp {^(BUF|ICG)} $master]} {
      set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
      set steps [expr {min(int($lead / $delay_step), 6)}]
      lassign [$driver_inst getLocation] x y
      for {set step 0} {$step < $steps} {incr step} {
        insert_buffer -buffer_cell $delay_cell -net [[[$driver_inst findITerm $input] getNet] getName] \
          -load_pins [list [[$driver_inst findITerm $input] getName]] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clkdelay_$delays
        incr delays
        incr inserted
      }
      set lifted [expr {$lifted + $steps * $delay_step}]
    }
  }
  set children [clock_children $net]
  # registers that share a net with a later clock gate get a chain of their own
  if {$children != {} && [info exists leaf_lead($net)] && [info exists leaf_sinks($net)]} {
    set own [expr {$leaf_lead($net) - $lifted}]
    if {$own >= $delay_step} {
      set steps [expr {min(int($own / $delay_step), 6)}]
      set pins {}
      foreach iterm $leaf_sinks($net) {
        lappend pins [$iterm getName]
      }
      lassign [[[lindex $leaf_sinks($net) 0] getInst] getLocation] x y
      set load_pins $pins
      set load_iterm [lindex $leaf_sinks($net) 0]
      for {set step 0} {$step < $steps} {incr step} {
        insert_buffer -buffer_cell $delay_cell -net [$net getName] -load_pins $load_pins \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clkdelay_$delays
        # the buffer just inserted drives the previous loads; the next one goes before it
        set new_buffer [[[$load_iterm getNet] getFirstOutput] getInst]
        set load_iterm [$new_buffer findITerm A]
        set load_pins [list [$load_iterm getName]]
        incr delays
        incr inserted
      }
    }
  }
  foreach child $children {
    lift_branches $child $lifted
  }
}

proc branch_lateness {net} {
  # the smallest lateness on the target over the leaves below a net
  global leaf_late branch_late
  set late 1e9
  if {[info exists leaf_late($net)]} {
    set late $leaf_late($net)
  }
  foreach child [clock_children $net] {
    set late [expr {min($late, [branch_lateness $child])}]
  }
  set branch_late($net) $late
  return $late
}

proc hoist_branches {net} {
  # top down: a net whose whole branch is late by 25 ps or more has its driver
  # clocked from one level further up the tree
  global branch_late hoisted
  if {$branch_late($net) < 1e8 && $branch_late($net) >= 25.0} {
    set driver [$net getFirstOutput]
    if {$driver != "NULL"} {
      set driver_inst [$driver getInst]
      set master [[$driver_inst getMaster] getName]
      set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
      if {[regexp {^(BUF|ICG)} $master]} {
        set feed [[$driver_inst findITerm $input] getNet]
        set upper [$feed getFirstOutput]
        if {$upper != "NULL" && [regexp {^BUF} [[[$upper getInst] getMaster] getName]]} {
          set pin [$driver_inst findITerm $input]
          $pin disconnect
          $pin connect [[[$upper getInst] findITerm A] getNet]
          incr hoisted
          return
        }
      }
    }
  }
  foreach child [clock_children $net] {
    hoist_branches $child
  }
}

for {set round 1} {$round <= 8} {incr round} {
  estimate_parasitics -placement
  array unset leaf_sinks
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set clock_pins [list [$inst findITerm rclk] [$inst findITerm wclk]]
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      set clock_pins {}
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] == "CLK"} {
          lappend clock_pins $iterm
        }
      }
    } else {
      continue
    }
    foreach iterm $clock_pins {
      set net [$iterm getNet]
      if {$net != "NULL"} {
        lappend leaf_sinks($net) $iterm
      }
    }
  }
  array unset leaf_mean
  array unset leaf_lead
  array unset leaf_late
  array unset branch_late
  array unset branch_lead
  array unset weighted
  array unset macro_leaf
  foreach net [array names leaf_sinks] {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      continue
    }
    set total 0.0
    set macro 0
    foreach iterm $leaf_sinks($net) {
      set total [expr {$total + [get_property [get_pins [$iterm getName]] arrival_max_rise]}]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set macro 1
      }
    }
    set leaf_mean($net) [expr {$total / [llength $leaf_sinks($net)]}]
    set macro_leaf($net) $macro
    if {!$macro} {
      foreach iterm $leaf_sinks($net) {
        lappend weighted([clock_port $net]) $leaf_mean($net)
      }
    }
  }
  set inserted 0
  foreach clock_name [array names weighted] {
    set sorted [lsort -real $weighted($clock_name)]
    # the target is set in the first round and kept, since leaves lifted past it
    # would otherwise raise it round by round
    if {$round == 1} {
      set target($clock_name) [lindex $sorted [expr {int(0.9 * ([llength $sorted] - 1))}]]
      foreach share {0.1 0.25 0.5 0.75 0.9} {
        puts [format "%s share %.2f: %.1f ps" $clock_name $share [lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]]]
      }
    }
    puts [format "round %d, %s: %d registers, leaf means %.1f to %.1f ps, target %.1f ps" $round $clock_name \
      [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $target($clock_name)]
  }
  foreach net [array names leaf_mean] {
    set clock_name [clock_port $net]
    if {![info exists target($clock_name)]} {
      continue
    }
    set aim $target($clock_name)
    # a leaf within 12 ps of its aim counts as on time
    set lead [expr {$aim - $leaf_mean($net)}]
    set leaf_late($net) [expr {-$lead}]
    if {$lead < 12.0} {
      set lead 0.0
    } elseif {$lead < $delay_step} {
      set lead $delay_step
    }
    set leaf_lead($net) $lead
  }
  set hoisted 0
  if {$round <= 4} {
    foreach port_name {clk reg_clk} {
      set root [[$block findBTerm $port_name] getNet]
      branch_lateness $root
      hoist_branches $root
    }
    puts "round $round: $hoisted late branches moved up one level"
    if {$hoisted > 0} {
      estimate_parasitics -placement
    }
  }
  foreach port_name {clk reg_clk} {
    set root [[$block findBTerm $port_name] getNet]
    branch_slack $root
    lift_branches $root 0.0
  }
  puts "round $round: $inserted delay buffers"
  if {$inserted == 0 && $hoisted == 0} {
    break
  }
}
join_fence
detailed_placement
check_placement -verbose
global_connect

# tree figures
estimate_parasitics -placement
report_clock_skew -digits 1 > $out/cts.rpt
report_clock_latency -digits 1 >> $out/cts.rpt
report_clock_skew -digits 1

write_db $out/4_1_cts.odb
puts "cts: [expr {[clock seconds] - $start}] s"
