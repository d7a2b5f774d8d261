# Fill and final views of hmc

source [file join [file dirname [info script]] settings.tcl]

set corners [setting CORNERS]
open_stage $build_dir/5_4_repair.odb $corners
set reports $build_dir/reports

# Fill every gap in the rows and tie the new cells to the supplies
progress "fill"
filler_placement [setting FILL_CELLS]
global_connect
check_placement -verbose

# Stop on any supply pin left open
set block [ord::get_db_block]
set open_pins [open_supply_pins $block]
if {$open_pins} {
  error "finish: $open_pins supply pins are not connected"
}

# Write the database, DEF and netlist before extraction, which drops the
# router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# Extract and time at each corner
progress "extraction"
extract_parasitics -ext_model_file [setting PLATFORM_DIR]/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final.spef
}
set ::clock_tree_built 1
read_constraints [file join $project_dir constraints func.sdc]
set summary [slack_summary $corners]

# Count the cells and measure the utilization
set micron [$block getDbUnitsPerMicron]
set counts [dict create]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  dict incr counts $type
  set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  if {$type ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($micron * $micron)}]

set channel [open $reports/final_timing.txt w]
puts $channel "func mode, extracted parasitics"
puts $channel $summary
dict for {type count} $counts {
  puts $channel "cells $type $count"
}
puts $channel [format "utilization %.1f%% (cells, taps and macros over the core, fill left out)" [expr {100 * $cell_area / $core_area}]]
close $channel
puts [read [set channel [open $reports/final_timing.txt]]]
close $channel
progress "final views done"
