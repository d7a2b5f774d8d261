# Global routing of hmc

source [file join [file dirname [info script]] settings.tcl]

set corners [setting CORNERS]
open_stage $build_dir/5_1_cts.odb $corners
set_routing_layers -signal [setting ROUTE_SIGNAL_LAYERS] -clock [setting FLOOR_CLOCK_LAYERS]
set ::clock_tree_built 1
read_constraints [file join $project_dir constraints func.sdc]
set_dont_use [setting REPAIR_DONT_USE]
unset_dont_use [setting REPAIR_DELAY_CELLS]
set reports $build_dir/reports

# Reserve part of each layer's tracks
foreach {layer adjustment} [setting ROUTE_LAYER_ADJUSTMENTS] {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route, stop on any overflow, and keep the usage of each layer
progress "global routing"
utl::teeStringBegin
global_route -congestion_report_file $reports/groute_congestion.rpt -verbose
set lines [split [utl::teeStringEnd] "\n"]
set first [lsearch -all $lines "*Final congestion report*"]
set last [lsearch -start [lindex $first end] $lines "Total*"]
set channel [open $reports/groute_usage.txt w]
puts $channel [join [lrange $lines [lindex $first end] $last] "\n"]
close $channel
estimate_parasitics -global_routing
set routed [slack_summary $corners]
puts $routed

# Repair slew and capacitance on the routed wires
progress "design repair"
repair_design -slew_margin [setting PLACE_SLEW_MARGIN] -cap_margin [setting PLACE_CAP_MARGIN]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion.rpt

# Repair setup, then hold at every corner
progress "timing repair"
estimate_parasitics -global_routing
repair_timing -setup -setup_margin [setting ROUTE_SETUP_MARGIN]
repair_timing -hold -hold_margin [setting ROUTE_HOLD_MARGIN] -setup_margin [setting ROUTE_SETUP_MARGIN]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion.rpt
check_placement -verbose

# Report and stop if setup is far off, before the long detailed routing
estimate_parasitics -global_routing
set repaired [slack_summary $corners]
set channel [open $reports/groute_timing.txt w]
puts $channel "before repair\n$routed\nafter repair\n$repaired"
close $channel
puts $repaired
set worst [sta::worst_slack -scene [lindex $corners 0] -max]
if {$worst < [setting ROUTE_SETUP_LIMIT]} {
  error [format "global_route: setup WNS %.1f ps, below the limit of %s ps" $worst [setting ROUTE_SETUP_LIMIT]]
}
write_db $build_dir/5_2_groute.odb
progress "global routing done"
