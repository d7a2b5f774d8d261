# Damaged spare cells for the floorplan check
#
# Reads DAMAGE_IN (a placed database) and writes DAMAGE_OUT with four faults
# that scripts/check_floorplan.tcl must report: one spare left unfixed, one
# moved into the process-monitor keep-out, one input lifted off its tie cell
# onto a logic net, and one tie cell removed.

source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow settings.tcl]

open_stage $::env(DAMAGE_IN)
set block [ord::get_db_block]
set names [lmap inst [$block getInsts] {$inst getName}]
proc first {pattern} {
  return [$::block findInst [lindex [lsearch -all -inline -glob $::names $pattern] 0]]
}

# Unfix a spare inverter
set inverter [first spare_00_invx2_*]
$inverter setPlacementStatus PLACED

# Move a spare flop into the keep-out
set flop [first spare_01_dffhqnx1_*]
set blockage [lindex [$block getBlockages] 0]
set box [$blockage getBBox]
$flop setPlacementStatus PLACED
$flop setLocation [expr {[$box xMin] + 2000}] [expr {[$box yMin] + 2160}]
$flop setPlacementStatus FIRM

# Lift a NAND input onto a logic net
set nand [first spare_02_nand2x1_*]
$nand setDoNotTouch 0
[[$nand findITerm A] getNet] setDoNotTouch 0
[$nand findITerm A] connect [[$block findBTerm core_rst_n] getNet]

# Remove a tie cell
set tie [$block findInst spare_03_tie1]
$tie setDoNotTouch 0
[[$tie findITerm L] getNet] setDoNotTouch 0
odb::dbInst_destroy $tie

write_db $::env(DAMAGE_OUT)
puts "damage_spares: wrote $::env(DAMAGE_OUT)"
