# hold buffers by the path they sit on
# A chain of hold buffers is followed back to its source and forward to its loads.
# It counts as an input when a port or an input buffer drives it, as scan when it
# ends on a scan input, as macro input when it ends on a register file, as macro
# output when a register file drives it, else as register.
read_db $::env(ODB)
set block [ord::get_db_block]

proc is_hold {inst} {
  return [regexp {^hold[0-9]+} [$inst getName]]
}

array set count {input 0 scan 0 {macro input} 0 {macro output} 0 register 0}
array set masters {}
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr total
  incr masters([[$inst getMaster] getName])

  # forward to the loads
  set current $inst
  set loads {}
  for {set step 0} {$step < 50} {incr step} {
    set next ""
    set loads {}
    foreach iterm [[[$current findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_hold [$iterm getInst]]} {
        set next [$iterm getInst]
      } else {
        lappend loads $iterm
      }
    }
    if {$next == "" || $loads != {}} {
      break
    }
    set current $next
  }

  # back to the source
  set current $inst
  for {set step 0} {$step < 50} {incr step} {
    set driver [[[$current findITerm A] getNet] getFirstOutput]
    if {$driver == "NULL" || ![is_hold [$driver getInst]]} {
      break
    }
    set current [$driver getInst]
  }
  set source [[$current findITerm A] getNet]
  set driver [$source getFirstOutput]

  set scan 0
  set macro_load 0
  foreach iterm $loads {
    if {[[$iterm getMTerm] getName] == "SI"} {
      set scan 1
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro_load 1
    }
  }
  if {$driver == "NULL" && [llength [$source getBTerms]] > 0} {
    set class input
  } elseif {$driver != "NULL" && [regexp {^input[0-9]+} [[$driver getInst] getName]]} {
    set class input
  } elseif {$scan} {
    set class scan
  } elseif {$macro_load} {
    set class {macro input}
  } elseif {$driver != "NULL" && [[[$driver getInst] getMaster] isBlock]} {
    set class {macro output}
  } else {
    set class register
  }
  incr count($class)
}
puts "hold buffers: $total"
foreach class {input scan {macro input} {macro output} register} {
  puts "  $class: $count($class)"
}
foreach master [lsort [array names masters]] {
  puts "  $master: $masters($master)"
}
