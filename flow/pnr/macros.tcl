# macros by master and instance path
# The lane is the last index in the instance path. Write and read lanes are told
# apart by the name of the wrapper instance that holds u_macro.
set write_macros {}
set read_macros {}
set byte_enable_macros {}
set metadata_macros {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master == "fakeregfile_128x64"} {
    lappend metadata_macros $inst
    continue
  }
  if {$master != "fakeregfile_64x64"} {
    continue
  }
  set indices [regexp -all -inline {\d+} $name]
  if {[regexp -nocase {byte_enable|[._/]be_|_be[._/]} $name]} {
    lappend byte_enable_macros $inst
  } elseif {[regexp -nocase {write|wbuf} $name]} {
    lappend write_macros [list [lindex $indices end] $inst]
  } elseif {[regexp -nocase {read|rbuf|return} $name]} {
    lappend read_macros [list [lindex $indices end] $inst]
  } else {
    error "register file $name matches no macro class"
  }
}
if {[llength $write_macros] != 8 || [llength $read_macros] != 8 ||
    [llength $byte_enable_macros] != 1 || [llength $metadata_macros] != 1} {
  error "macro classes: [llength $write_macros] write, [llength $read_macros] read,\
    [llength $byte_enable_macros] byte-enable, [llength $metadata_macros] metadata"
}
set write_macros [lsort -integer -index 0 $write_macros]
set read_macros [lsort -integer -index 0 $read_macros]
foreach list_name {write_macros read_macros} {
  set lanes {}
  foreach entry [set $list_name] {
    lappend lanes [lindex $entry 0]
  }
  if {$lanes != {0 1 2 3 4 5 6 7}} {
    error "$list_name: lanes $lanes"
  }
}

proc place_fixed {inst x y} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# west end of the band
# Every macro stands upright with its pins on the west edge. The metadata SRAM faces
# the DRS output registers along the west edge, and each data macro faces the
# channel that its western neighbour in the same row leaves free.
# A revision's floorplan ECO may stand the metadata SRAM elsewhere by setting
# metadata_place to its lower-left corner; the rows keep their places either way.
set metadata_x [snap_up [expr {$margin + $west_strip}] $track]
if {![info exists metadata_place]} {
  set metadata_place [list $metadata_x $write_row_y]
}
place_fixed [lindex $metadata_macros 0] {*}$metadata_place

# write row, byte enables first
set byte_enable_x [expr {$metadata_x + $macro_pitch}]
place_fixed [lindex $byte_enable_macros 0] $byte_enable_x $write_row_y
foreach entry $write_macros {
  lassign $entry lane inst
  place_fixed $inst [expr {$byte_enable_x + ($lane + 1) * $macro_pitch}] $write_row_y
}

# read row, half a pitch to the east
# A read macro stands over the gap between two write macros, so no vertical cut
# through the band crosses the bodies of both rows.
foreach entry $read_macros {
  lassign $entry lane inst
  place_fixed $inst [expr {$byte_enable_x + ($lane + 0.5) * $macro_pitch}] $read_row_y
}
