read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [format %.4f [expr {double($value) / $dbu}]]
}

set table [open $::env(PINS) w]
set die [$block getDieArea]
puts $table "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft]} {
    puts $table "blockage [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
  }
}

# one line a pin shape
foreach bterm [$block getBTerms] {
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $table "pin [$bterm getName] [$bterm getSigType] [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
      incr shapes
    }
  }
  if {$shapes == 0} {
    puts $table "unplaced [$bterm getName] [$bterm getSigType]"
  }
}
puts $table "end"
close $table
