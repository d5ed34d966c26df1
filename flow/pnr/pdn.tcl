set start [clock seconds]
set out $::env(OUT_DIR)
read_db $out/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

# strap offsets from the base origin
# pdngen counts offsets from the core's lower left corner. Every strap is given as an
# absolute position on the base's frame, so the reduced core, which starts s higher,
# keeps each strap where the base has it.
proc strap_offset {position pitch origin} {
  set offset [expr {fmod($position - $origin, $pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $pitch}]
  }
  return [format %.3f $offset]
}

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# macro row band
set band_bottom 1e9
set band_top -1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != "fakeregfile_64x64"} {
    continue
  }
  set box [$inst getBBox]
  set band_bottom [expr {min($band_bottom, double([$box yMin]) / $dbu - 2.0)}]
  set band_top [expr {max($band_top, double([$box yMax]) / $dbu + 2.0)}]
}

# core grid
# M2 rails double the rails' conductance. In route-8 the M1 rails alone carried the
# current over the 9 um east of the last M5 strap, and the drop there reached 3.96%
# on VDD and 4.26% on VSS; an analysis of route-8's placement with M2 rails added
# halved both.
# M6 runs parallel to M8, so M6 joins the grid only through M5, and the M5 to M8 via
# stacks must not land on an M6 strap of the other net. One M6 pair sits in the middle
# of each gap between M8 pairs, and they start above the macro rows, since over a
# macro body M6 is the only free west-east layer. At half the mesh pitch every other
# M6 pair lay under an M8 strap, and pdngen dropped all VSS stacks above the band. The first and last M5 straps stand
# about 9 um in from the side edges. The link's and the DRAM controller's pins fill
# those edges at up to 14 a micron, and a strap 4 um in put the M2 to M4 pads of its
# rail stacks across their escape wires, where detailed routing of route-6 stalled.
set die_x1 [expr {double([[$block getDieArea] xMax]) / $dbu}]
set m5_first 9.4
set m5_count [expr {int(floor(($die_x1 - 9.0 - $m5_first) / 5.4)) + 1}]
set mesh_pitch 10.8
set m8_first 3.08
set m6_phase [expr {$m8_first - 0.8 + 4.0 + (10.8 - 4.0) / 2 - 0.192}]
set m6_first [expr {$m6_phase + $mesh_pitch * ceil(($band_top + 0.5 - $m6_phase) / $mesh_pitch)}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
  -offset [format %.3f [expr {$m5_first - $core_x}]] -number_of_straps $m5_count
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $mesh_pitch \
  -offset [format %.3f [expr {$m6_first - $core_y}]]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch $mesh_pitch \
  -offset [strap_offset $m8_first $mesh_pitch $core_y]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch $mesh_pitch \
  -offset [strap_offset 3.08 $mesh_pitch $core_x]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# A stack as tall as the M8 strap leaves a 1.54 um M6 pad across the layer's direction,
# and M6 may be at most 640 nm tall (M6.W.2).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid
# The register files draw 37 mW between them, the densest load of the block. Over
# each one M5 straps at a third of the core pitch cross its M4 supply stripes and
# stack up to every M8 pair above it. Each stack is at most four cuts tall: a full
# stack under a 1.6 um M8 strap leaves an M6 pad 1.54 um tall on every M5 strap,
# 1.8 um apart, which closes all 24 M6 tracks under that strap across the macro,
# and over a macro M6 is the only free west-east layer (route-5 lost 6 such bands
# over the metadata macro and overflowed there; see the route-4 record).
define_pdn_grid -name macros -macro -cells {fakeregfile_64x64 fakeregfile_128x64} \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078 -max_rows 4

pdngen

# every supply pin on its net, and each net one grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
      error "[$inst getName] has [[$iterm getMTerm] getName] unconnected"
    }
  }
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $out/2_2_pdn.odb
puts "pdn: [expr {[clock seconds] - $start}] s"
