set start [clock seconds]
set out $::env(OUT_DIR)
read_db $out/$::env(PLACE_INPUT)
source $::env(FLOW_DIR)/libraries.tcl
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/parasitics.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# every endpoint constrained
if {![check_setup -unconstrained_endpoints -no_clock -loops]} {
  error "timing setup is incomplete"
}

# CAM and table cells
# The loop registers of the CAM and the table seed the group. A cell then joins when
# all its inputs come from the group or all its loads lie in it, which takes in the
# compare, reduction and select logic that synthesis left without a module name.
# A gate also joins when half its inputs come from the group. Without that rule the
# compare gates, whose other input is a buffered address broadcast, stayed outside
# the fence, and every stored address bit crossed its edge twice. Inputs from nets of
# more than 32 loads (clocks and enables) are not counted.
set seed_pattern {^(u_cam|u_table)[./\\]}
foreach inst [$block getInsts] {
  if {[regexp $seed_pattern [$inst getName]] && [[$inst getMaster] isCore]} {
    set member($inst) 1
  }
}
set seeds [array size member]
foreach net [$block getNets] {
  if {[$net getSigType] != "SIGNAL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver($net) [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[$net getBTerms] == {} && [llength $loads] <= 32} {
    set net_loads($net) $loads
  } elseif {[$net getBTerms] == {}} {
    set broadcast($net) 1
  }
}
set grown 1
while {$grown} {
  set grown 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[info exists member($inst)] || ![$master isCore] || [$inst isFixed]} {
      continue
    }
    set inputs 0
    set inputs_inside 0
    set loads_inside 1
    set has_load 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        if {[info exists broadcast($net)]} {
          continue
        }
        incr inputs
        if {[info exists driver($net)] && [info exists member($driver($net))]} {
          incr inputs_inside
        }
      } elseif {[$iterm isOutputSignal]} {
        set has_load 1
        if {![info exists net_loads($net)]} {
          set loads_inside 0
          continue
        }
        foreach load $net_loads($net) {
          if {![info exists member($load)]} {
            set loads_inside 0
          }
        }
      }
    }
    set gate [expr {![$master isSequential]}]
    if {($inputs > 0 && $inputs_inside == $inputs) || ($has_load && $loads_inside) ||
        ($gate && $inputs > 0 && 2 * $inputs_inside >= $inputs)} {
      set member($inst) 1
      set grown 1
    }
  }
}
set cam_area 0.0
foreach inst [array names member] {
  set master [$inst getMaster]
  set cam_area [expr {$cam_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "CAM and table: %d seed registers, %d cells, %.1f um2" $seeds [array size member] $cam_area]

# CAM region in the north-west
# An exclusive fence sized for 52% fill keeps the loop's wire short. Timing-driven
# placement and repair grew the group by about 14% on the first placement, which
# brings it to the 60% that the loop budget assumes. It hangs
# from the north edge beside the west strip, where the request headers come in.
set core [$block getCoreArea]
set notch [[lindex [$block getBlockages] 0] getBBox]
set region_area [expr {$cam_area / 0.52}]
set west_strip 10.8
set x0 [expr {double([$core xMin]) / $dbu + $west_strip}]
set y1 [expr {double([$core yMax]) / $dbu}]
set available [expr {double([$notch xMin]) / $dbu - 2.0 - $x0}]
set side [expr {min(sqrt($region_area), $available)}]
set x1 [expr {$x0 + $side}]
set y0 [expr {$y1 - $region_area / $side}]
set region [odb::dbRegion_create $block cam_region]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
  [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
set group [odb::dbGroup_create $region cam_group]
foreach inst [array names member] {
  $group addInst $inst
}
puts [format "CAM region: (%.2f %.2f) to (%.2f %.2f) um" $x0 $y0 $x1 $y1]

# tie fan-out
# Synthesis leaves one tie-high and one tie-low cell for the whole netlist, and the
# tie-high drove 1,159 pins in route-1. Each load gets a tie cell of its own.
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L

# global placement
# Routability mode stays on because four 512-bit buses share the southern band.
# The placer charges every placement blockage against each fence's area, overlap
# or not, so the notch blockage is lifted while it runs. The notch has no rows, so
# nothing can land there, and the blockage is restored before legalization.
set notch_blockage [lindex [$block getBlockages] 0]
set notch_box [list [$notch xMin] [$notch yMin] [$notch xMax] [$notch yMax]]
odb::dbBlockage_destroy $notch_blockage
set density 0.60
if {$::env(PLACE_ECO) != ""} {
  source $::env(PLACE_ECO)
}
global_placement -timing_driven -routability_driven -density $density
odb::dbBlockage_create $block {*}$notch_box

# repair and legalization
# Repair buffers join no group, so those that land inside the fence are added to it
# before legalization moves them out.
estimate_parasitics -placement
repair_design
foreach inst [$block getInsts] {
  if {[$inst getGroup] != "NULL" || ![[$inst getMaster] isCore] || [$inst isFixed]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x >= $x0 * $dbu && $x < $x1 * $dbu && $y >= $y0 * $dbu && $y < $y1 * $dbu} {
    $group addInst $inst
  }
}
detailed_placement
check_placement -verbose

# supplies of the new cells
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# timing at placement
# The flow SDC leaves scan_en and test_mode free, so its worst paths include the
# scan enable fanout. Func figures are taken with both held at 0, as in sign-off.
estimate_parasitics -placement
set report $out/place_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts "func at SS:"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -scenes ss -format full_clock_expanded -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report

# CAM loop
set loop_registers [get_cells -regexp {u_cam[./].*|u_table[./](valid|tail|has_next|next_index|retiring).*}]
report_checks -path_delay max -scenes ss -from $loop_registers -to $loop_registers \
  -format full_clock_expanded -digits 1 >> $report

# hold preview at FF
report_checks -path_delay min -scenes ff -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_worst_slack -min -digits 1

write_db $out/3_place.odb
puts "place: [expr {[clock seconds] - $start}] s"
