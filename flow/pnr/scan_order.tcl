# scan order by clock leaf
# The stitching step orders each chain by location before the clock tree exists,
# so almost every shift hop joins flops on two different leaf nets, and the clock
# skew and derate between leaves made 2,374 of the 4,496 hold misses of a tree
# trial (all of them between leaves, none inside one). Once the tree is built, each
# chain keeps its flops but takes them leaf by leaf: the leaves in the order in
# which the chain first reached them, and the flops of a leaf in their old order.
# A synchronizer's first stage stays stitched straight into its second stage, so no
# chain ends on a first stage. Only scan inputs are reconnected.

proc scan_si_loads {net} {
  # the flops whose scan input this net reaches, directly or through buffers
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] == "SI"} {
      lappend found $inst
    } elseif {[regexp {^BUF} $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] != "NULL"} {
        lappend found {*}[scan_si_loads [$output getNet]]
      }
    }
  }
  return $found
}

proc scan_chain_flops {block chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set flops {}
  set first_net ""
  while {1} {
    set loads [scan_si_loads $net]
    if {[llength $loads] == 0} {
      break
    }
    if {[llength $loads] > 1} {
      error "chain $chain: [llength $loads] scan inputs behind one net"
    }
    set flop [lindex $loads 0]
    if {$first_net == ""} {
      set first_net [[$flop findITerm SI] getNet]
    }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  return [list $first_net $flops]
}

proc drives_through_buffers {net inst} {
  # whether the net reaches the instance's input directly or through buffers
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {$load == $inst} {
      return 1
    }
    if {[regexp {^BUF} [[$load getMaster] getName]]} {
      set output [$load findITerm Y]
      if {[$output getNet] != "NULL" && [drives_through_buffers [$output getNet] $inst]} {
        return 1
      }
    }
  }
  return 0
}

proc stitch_chain {chain first_net ordered driver order_file} {
  # reconnect the scan inputs in the given order and count the hops between leaves
  set source $first_net
  set position 0
  set previous ""
  set hops 0
  foreach flop $ordered {
    set si [$flop findITerm SI]
    if {[$si getNet] != $source} {
      $si disconnect
      $si connect $source
    }
    set source [[$flop findITerm QN] getNet]
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$previous != "" && $leaf != $previous} {
      incr hops
    }
    set previous $leaf
    puts $order_file "$chain $position [string map {\\ {}} [$flop getName]]"
    incr position
  }
  set a [$driver findITerm A]
  $a disconnect
  $a connect $source
  if {[regexp {_sync[./\\]+first_stage} [[lindex $ordered end] getName]]} {
    error "chain $chain ends on a synchronizer's first stage"
  }
  return $hops
}

proc remove_unloaded_buffers {block} {
  # buffers left without loads on the old scan paths
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net != "NULL" && [llength [$net getITerms]] == 1 && [$net getBTerms] == {}} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  return $removed
}

proc order_scan_by_leaf {block out} {
  set order_file [open $out/chain_order_leaf.txt w]
  set total_before 0
  set total_after 0
  for {set chain 0} {$chain < 16} {incr chain} {
    lassign [scan_chain_flops $block $chain] first_net flops
    set driver [$block findInst scan_out_driver_$chain]
    # Repair at placement can buffer the last hop to the output driver.
    if {$driver == "NULL" || ![drives_through_buffers [[[lindex $flops end] findITerm QN] getNet] $driver]} {
      error "chain $chain: traced [llength $flops] flops, but they do not end at scan_out_driver_$chain"
    }
    # units: a synchronizer's two stages travel together
    set units {}
    for {set i 0} {$i < [llength $flops]} {incr i} {
      set flop [lindex $flops $i]
      if {[regexp {_sync[./\\]+first_stage} [$flop getName]]} {
        lappend units [list $flop [lindex $flops [expr {$i + 1}]]]
        incr i
      } else {
        lappend units [list $flop]
      }
    }
    # leaves in the order of first arrival
    set leaves {}
    array unset members
    set previous ""
    set before 0
    foreach flop $flops {
      set leaf [[[$flop findITerm CLK] getNet] getName]
      if {$previous != "" && $leaf != $previous} {
        incr before
      }
      set previous $leaf
    }
    foreach unit $units {
      set leaf [[[[lindex $unit 0] findITerm CLK] getNet] getName]
      if {![info exists members($leaf)]} {
        lappend leaves $leaf
      }
      lappend members($leaf) $unit
    }
    set ordered {}
    foreach leaf $leaves {
      foreach unit $members($leaf) {
        lappend ordered {*}$unit
      }
    }
    if {[llength $ordered] != [llength $flops]} {
      error "chain $chain: reordering lost flops"
    }
    set after [stitch_chain $chain $first_net $ordered $driver $order_file]
    puts "scan chain $chain: [llength $ordered] flops, hops between leaves $before -> $after"
    incr total_before $before
    incr total_after $after
  }
  close $order_file
  set removed [remove_unloaded_buffers $block]
  puts "scan hops between leaves: $total_before -> $total_after; buffers left without loads removed: $removed"
}

# scan order of another database
# A revision that keeps the base's frozen netlist takes the base's chains as they
# were ordered at its clock tree, flop for flop, whatever its own leaves are.
proc order_scan_as {block order_path out} {
  set order [open $order_path]
  array set listed {}
  while {[gets $order line] >= 0} {
    lassign $line chain position name
    lappend listed($chain) $name
  }
  close $order
  set order_file [open $out/chain_order_leaf.txt w]
  set total 0
  for {set chain 0} {$chain < 16} {incr chain} {
    lassign [scan_chain_flops $block $chain] first_net flops
    set driver [$block findInst scan_out_driver_$chain]
    if {$driver == "NULL"} {
      error "chain $chain: no scan_out_driver_$chain"
    }
    array unset by_name
    foreach flop $flops {
      set by_name([string map {\\ {}} [$flop getName]]) $flop
    }
    if {![info exists listed($chain)] || [lsort $listed($chain)] != [lsort [array names by_name]]} {
      error "chain $chain: its flops differ from the listed order"
    }
    set ordered {}
    foreach name $listed($chain) {
      lappend ordered $by_name($name)
    }
    set hops [stitch_chain $chain $first_net $ordered $driver $order_file]
    puts "scan chain $chain: [llength $ordered] flops in the listed order, hops between leaves $hops"
    incr total $hops
  }
  close $order_file
  set removed [remove_unloaded_buffers $block]
  puts "scan hops between leaves: $total; buffers left without loads removed: $removed"
}
