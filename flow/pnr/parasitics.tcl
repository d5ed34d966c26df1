set platform $::env(PLATFORM_DIR)

# parasitics
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
set_wire_rc -clock -layer M5

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICGx*DC*}

# hold repair with the delay cells
# The HB cells are barred with every other cell under 1x drive, but each adds about
# three times a BUFx2's delay. On route-9's tree, hold repair with HB4xp67 allowed
# placed 3,052 cells (311.5 um2) where BUFx2 alone took 5,992 (436.8 um2). They
# are allowed only while hold is repaired.
proc repair_hold {margin percent} {
  set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
  unset_dont_use $delay_cells
  set failed [catch {repair_timing -hold -hold_margin $margin -max_buffer_percent $percent} message]
  set_dont_use $delay_cells
  if {$failed} {
    return -code error $message
  }
}
