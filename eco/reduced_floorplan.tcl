# base outline less the strip
# The outline is read from the base's record rather than derived again from this
# netlist, so that both revisions share one frame and one die width.
set base_record [open $::env(BASE_OUTLINE)]
while {[gets $base_record line] >= 0} {
  set base([lindex $line 0]) [lindex $line 1]
}
close $base_record
foreach key {die_width die_height notch_width notch_height band strip write_row_y read_row_y macro_pitch} {
  set $key $base($key)
}
set notch_x [expr {$die_width - $notch_width}]
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set die_y $strip
