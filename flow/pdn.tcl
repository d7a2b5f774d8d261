# Power grid of hmc

source [file join [file dirname [info script]] settings.tcl]

open_stage $build_dir/2_floorplan.odb

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Shift the M8 pairs by whole M6 periods until each macro is crossed by both
# nets, since a macro's own M7 straps reach the mesh only over the macro
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($micron)}]
set width [setting PDN_MESH_WIDTH]
set spacing [setting PDN_MESH_SPACING]
set pitch [setting PDN_MESH_PITCH]

proc overlap {strap_low macro_low macro_high} {
  set strap_low [expr {$strap_low + floor(($macro_low - $strap_low) / $::pitch) * $::pitch}]
  set best 0.0
  for {set low $strap_low} {$low < $macro_high} {set low [expr {$low + $::pitch}]} {
    set best [expr {max($best, min($low + $::width, $macro_high) - max($low, $macro_low))}]
  }
  return $best
}

set mesh_offset ""
for {set shift 0} {$shift < $pitch / [setting PDN_M6_PITCH]} {incr shift} {
  set offset [expr {[setting PDN_MESH_OFFSET] + $shift * [setting PDN_M6_PITCH]}]
  set first [expr {$core_bottom + $offset - $width / 2}]
  set second [expr {$first + $width + $spacing}]
  set fits 1
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set low [expr {[$box yMin] / double($micron)}]
    set high [expr {[$box yMax] / double($micron)}]
    if {[overlap $first $low $high] < 0.5 || [overlap $second $low $high] < 0.5} {
      set fits 0
      break
    }
  }
  if {$fits} {
    set mesh_offset $offset
    break
  }
}
if {$mesh_offset eq ""} {
  error "pdn: no M8 offset crosses every macro with both supplies"
}
puts "pdn: M8 mesh offset $mesh_offset um"

# Build the core grid: rails, local straps and the mesh, with pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width [setting PDN_RAIL_WIDTH] -pitch [setting PDN_RAIL_PITCH] -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width [setting PDN_RAIL_WIDTH] -pitch [setting PDN_RAIL_PITCH] -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width [setting PDN_M5_WIDTH] -spacing [setting PDN_M5_SPACING] \
  -pitch [setting PDN_M5_PITCH] -offset [setting PDN_M5_OFFSET]
add_pdn_stripe -grid core -layer M6 -width [setting PDN_M6_WIDTH] -spacing [setting PDN_M6_SPACING] \
  -pitch [setting PDN_M6_PITCH] -offset [setting PDN_M6_OFFSET]
add_pdn_stripe -grid core -layer M7 -width [setting PDN_M7_WIDTH] -spacing [setting PDN_M7_SPACING] \
  -pitch [setting PDN_M7_PITCH] -offset [setting PDN_M7_OFFSET]
add_pdn_stripe -grid core -layer M8 -width [setting PDN_MESH_WIDTH] -spacing [setting PDN_MESH_SPACING] \
  -pitch [setting PDN_MESH_PITCH] -offset $mesh_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width [setting PDN_MESH_WIDTH] -spacing [setting PDN_MESH_SPACING] \
  -pitch [setting PDN_MESH_PITCH] -offset [setting PDN_MESH_OFFSET] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Above M5 every connection joins straps of adjacent layers. A stacked via
# from M5 to M8 would leave an M6 pad as tall as the M8 strap, above the
# layer's maximum width. The default via arrays above M5 break the cut
# spacing rules, so these connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [setting PDN_CUT_PITCH_M6_M7]
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch [setting PDN_CUT_PITCH_M7_M8]
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [setting PDN_CUT_PITCH_M8_M9]

# Strap every macro on M5 over its M4 supply pins, and on M6 and M7 up to
# the mesh. Short macros get their own, denser M6 and M7 straps.
set short_macros [setting PDN_SHORT_MACROS]
set tall_macros [lmap macro [setting MACROS] {expr {$macro in $short_macros ? [continue] : $macro}}]
foreach {grid cells m6_pitch m7_pitch} [list \
    macros $tall_macros [setting PDN_MACRO_M6_PITCH] [setting PDN_MACRO_M7_PITCH] \
    short_macros $short_macros [setting PDN_SHORT_M6_PITCH] [setting PDN_SHORT_M7_PITCH]] {
  define_pdn_grid -name $grid -voltage_domains CORE -macro -cells $cells \
    -orient {R0 R180 MX MY} -halo [lrepeat 4 [setting PDN_MACRO_HALO]]
  add_pdn_stripe -grid $grid -layer M5 -width [setting PDN_M5_WIDTH] -spacing [setting PDN_M5_SPACING] \
    -pitch [setting PDN_MACRO_M5_PITCH] -offset [setting PDN_M5_OFFSET]
  add_pdn_stripe -grid $grid -layer M6 -width [setting PDN_MACRO_M6_WIDTH] -spacing [setting PDN_M6_SPACING] \
    -pitch $m6_pitch -offset [setting PDN_M6_OFFSET]
  add_pdn_stripe -grid $grid -layer M7 -width [setting PDN_M7_WIDTH] -spacing [setting PDN_M7_SPACING] \
    -pitch $m7_pitch -offset [setting PDN_M7_OFFSET]
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch [setting PDN_CUT_PITCH_M6_M7]
  add_pdn_connect -grid $grid -layers {M7 M8} -cut_pitch [setting PDN_CUT_PITCH_M7_M8]
}

pdngen

# Stop on any supply that does not reach the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/reports/power_grid_$net.rpt
}
set unconnected [open_supply_pins [ord::get_db_block]]
if {$unconnected} {
  error "pdn: $unconnected supply pins are not connected"
}
write_db $build_dir/3_pdn.odb
