set start [clock seconds]
set platform $::env(PLATFORM_DIR)
set out $::env(OUT_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
source $::env(FLOW_DIR)/libraries.tcl
read_verilog $::env(NETLIST)
link_design trk
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/parasitics.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell area of the scan netlist
# Each DFFHQN is counted as the SDFH of the same drive that replaces it, so the
# outline derived here fits the scan-inserted netlist that is placed.
set cell_area 0.0
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macro_masters $master
    continue
  }
  if {[regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# macro sizes by master
foreach name {fakeregfile_64x64 fakeregfile_128x64} {
  set master [$db findMaster $name]
  set width($name) [expr {double([$master getWidth]) / $dbu}]
  set height($name) [expr {double([$master getHeight]) / $dbu}]
}
set halo 2.0
set halo_area 0.0
foreach master $macro_masters {
  set name [$master getName]
  set halo_area [expr {$halo_area + ($width($name) + 2 * $halo) * ($height($name) + 2 * $halo)}]
}
if {[llength $macro_masters] != 18} {
  error "expected 18 register-file macros, found [llength $macro_masters]"
}

proc snap_up {value grid} {
  return [expr {$grid * ceil($value / $grid - 1e-9)}]
}
proc snap_near {value grid} {
  return [expr {$grid * round($value / $grid)}]
}

set site_width 0.054
set row_height 0.27
set margin 1.08
set track 0.048

# width from the macro rows
# Both rows use a pitch on the 48 nm track grid with half of it also on the grid,
# so that every macro pin lands on an M4 and an M5 track.
set macro_pitch [snap_up 17.0 [expr {2 * $track}]]
set west_strip 10.8
set east_strip 10.8
set row_span [expr {8 * $macro_pitch + $width(fakeregfile_64x64)}]
set core_width [expr {$west_strip + $width(fakeregfile_128x64) + $macro_pitch - $width(fakeregfile_64x64) + $row_span + $east_strip}]
set core_width [snap_up $core_width $site_width]
set die_width [expr {$core_width + 2 * $margin}]

# fixed outline
# Since the netlist froze, the outline is the block's contract with the chip: the
# die, the notch and the strip are the values below. The derivation that set them
# from the synthesized netlist (the specification's Floorplan section) follows and
# is only printed beside them, so that no later synthesis can move them. The die
# width follows from the macro rows alone and must agree with the fixed value.
set strip 7.56
set die_height 184.95
set notch_width 71.766
set notch_height 95.85
if {abs($die_width - 185.922) > 1e-6} {
  error [format "macro rows give a die width of %.3f um, the fixed outline 185.922 um" $die_width]
}
set core_height [expr {$die_height - 2 * $margin}]

# strip ceded by the reduced revision
# s takes the same netlist from 51% to 55% of the placeable area, rounded to two
# rows so that the reduced rows and rails keep the base's pattern.
set strip_exact [expr {$cell_area * (1.0 / 0.51 - 1.0 / 0.55) / $core_width}]
set strip_derived [snap_near $strip_exact [expr {2 * $row_height}]]

# macro rows above the strip line
set write_row_y [snap_up [expr {$strip + $margin + $halo}] $track]
set read_row_y [snap_up [expr {$write_row_y + $height(fakeregfile_64x64) + 2 * $halo}] $track]
set read_row_top [expr {$read_row_y + $height(fakeregfile_64x64)}]

# southern band and notch
# The band keeps about 16 um of rows above the read row for the CAM. The notch takes
# a fifth of the bounding box, and the height follows from 51% utilization.
set cam_rows 16.2
set band [expr {$margin + [snap_up [expr {$read_row_top + $halo + $cam_rows - $margin}] $row_height]}]
if {abs($die_height - $notch_height - $band) > 1e-6} {
  error [format "macro and CAM rows need a band of %.3f um, the fixed notch leaves %.3f um" \
    $band [expr {$die_height - $notch_height}]]
}
set notch_fraction 0.20
set height_exact [expr {($cell_area / 0.51 + $halo_area + 2 * $margin * $core_width) / ($core_width - $notch_fraction * $die_width)}]
set die_height_derived [expr {[snap_up [expr {$height_exact - 2 * $margin}] $row_height] + 2 * $margin}]
set notch_width_derived [snap_near [expr {$notch_fraction * $die_width * $die_height_derived / ($die_height_derived - $band)}] $site_width]
puts [format "derived from this netlist: strip %.3f um, die height %.3f um, notch width %.3f um" \
  $strip_derived $die_height_derived $notch_width_derived]
set notch_x [expr {$die_width - $notch_width}]

set die_y 0.0

# revision ECO
if {$::env(FLOORPLAN_ECO) != ""} {
  source $::env(FLOORPLAN_ECO)
}

set placeable [expr {$core_width * ($die_height - $die_y - 2 * $margin) - $notch_width * $notch_height - $halo_area}]
set utilization [expr {100.0 * $cell_area / $placeable}]
puts [format "outline %.3f x %.3f um, notch %.3f x %.3f um, strip %.3f um (exact %.3f)" \
  $die_width $die_height $notch_width $notch_height $strip $strip_exact]
puts [format "cell area %.1f um2, placeable %.1f um2, utilization %.2f%%" $cell_area $placeable $utilization]

# outline and rows
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 $die_y $die_width $die_height] \
  -core_area [list $margin [expr {$die_y + $margin}] [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

# signal layers
# Signals route on M2 to M7. M8 and M9 carry only the supply mesh and its pins.
set tech [$db getTech]
$block setMinRoutingLayer [[$tech findLayer M2] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer M7] getRoutingLevel]

# tracks from the frame origin
# make_tracks counts offsets from the die's lower edge, so a die that starts above
# y = 0 takes each y offset back by die_y to keep every track on the frame's grid.
proc track_offset {offset pitch} {
  global die_y
  set shifted [expr {fmod($offset - $die_y, $pitch)}]
  if {$shifted < 0} {
    set shifted [expr {$shifted + $pitch}]
  }
  return [format %.4f $shifted]
}
make_tracks Pad -x_offset 0.116 -x_pitch 0.080 -y_offset [track_offset 0.116 0.080] -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset [track_offset 0.116 0.080] -y_pitch 0.080
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset [track_offset 0.116 0.080] -y_pitch 0.080
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset [track_offset 0.016 0.064] -y_pitch 0.064
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset [track_offset 0.016 0.064] -y_pitch 0.064
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset [track_offset 0.012 0.048] -y_pitch 0.048
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset [track_offset 0.012 0.048] -y_pitch 0.048
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset [track_offset 0.009 0.036] -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset [track_offset $offset 0.270] -y_pitch 0.270
}
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset [track_offset 0.009 0.036] -y_pitch 0.036

# notch keep-out
# Rows inside the notch are cut back to a margin from its edges, and the notch itself
# is a hard placement blockage and an obstruction on every metal layer.
set notch_core_x [expr {$notch_x - $margin}]
set notch_core_y [expr {$band - $margin}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= round($notch_core_y * $dbu)} {
    continue
  }
  set site [$row getSite]
  set sites [expr {(round($notch_core_x * $dbu) - [$box xMin]) / [$site getWidth]}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites [$site getWidth]
}
set notch_box [list [expr {round($notch_x * $dbu)}] [expr {round($band * $dbu)}] \
  [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
odb::dbBlockage_create $block {*}$notch_box
foreach layer [$tech getLayers] {
  if {[$layer getType] == "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch_box
  }
}

# macros
source $::env(FLOW_DIR)/macros.tcl

# rows around macros and taps
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# outline record
set record [open $out/outline.txt w]
foreach key {die_width die_height die_y notch_width notch_height band strip strip_exact margin halo \
    macro_pitch write_row_y read_row_y cell_area placeable utilization} {
  puts $record [format "%s %.4f" $key [set $key]]
}
close $record

write_db $out/2_1_floorplan.odb
puts "floorplan: [expr {[clock seconds] - $start}] s"
