# Placed timing of hmc at the slow corner

source [file join [file dirname [info script]] settings.tcl]

open_stage $build_dir/4_place.odb
set_routing_layers -signal [setting FLOOR_SIGNAL_LAYERS] -clock [setting FLOOR_CLOCK_LAYERS]
read_constraints [file join $project_dir constraints func.sdc]
set reports $build_dir/reports

# Time with placement parasitics
progress "timing from placement"
estimate_parasitics -placement
set paths [setting REPORT_PATHS]
report_tns > $reports/place_tns.txt
report_wns > $reports/place_wns.txt
report_checks -path_delay max -group_path_count $paths -fields {fanout cap slew} > $reports/place_paths_full.txt

# List the worst paths of every group by start and end point
sta::redirect_string_begin
report_checks -path_delay max -group_path_count $paths
set text [sta::redirect_string_end]
set worst [open $reports/place_paths.txt w]
puts $worst [format "%9s  %-50s %s" "slack ps" startpoint endpoint]
foreach line [split $text "\n"] {
  regexp {^Startpoint: (\S+)} $line -> start
  regexp {^Endpoint: (\S+)} $line -> finish
  if {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> slack]} {
    puts $worst [format "%9.1f  %-50s %s" $slack $start $finish]
  }
}
close $worst
report_check_types -max_slew -max_capacitance -violators > $reports/place_electrical.txt
set placed_wns [sta::worst_slack_cmd max]
set placed_tns [sta::total_negative_slack_cmd max]

# Time again from global routes with the kit's layer RC
progress "global routing for layer parasitics"
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt
estimate_parasitics -global_routing
set routed_wns [sta::worst_slack_cmd max]

# Scale the layer capacitance to the late kit and time once more
progress "late kit wire capacitance"
set late_low [setting REPORT_LATE_CAP_LOW]
set late_high [setting REPORT_LATE_CAP_HIGH]
set kit_rc [read [set channel [open [setting PLATFORM_DIR]/setRC.tcl]]]
close $channel
foreach {line layer resistance capacitance} [regexp -all -inline -line {^set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)} $kit_rc] {
  set factor [expr {$layer in {M1 M2 M3 M4} ? $late_low : $late_high}]
  set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
}
estimate_parasitics -global_routing
set late_wns [sta::worst_slack_cmd max]

# Write the summary in ps
set summary [open $reports/place_timing.txt w]
puts $summary "corner SS, mode func, derates 0.95/1.05 (macros 0.90/1.10), setup uncertainty from constraints/func.sdc"
puts $summary [format "placement parasitics: WNS %.1f ps, TNS %.1f ps" [expr {$placed_wns * 1e12}] [expr {$placed_tns * 1e12}]]
puts $summary [format "global route parasitics: WNS %.1f ps" [expr {$routed_wns * 1e12}]]
puts $summary [format "global route, late kit capacitance (M1-M4 x%s, M5-M7 x%s): WNS %.1f ps, change %.1f ps" \
  $late_low $late_high [expr {$late_wns * 1e12}] [expr {($late_wns - $routed_wns) * 1e12}]]
close $summary
puts [read [set channel [open $reports/place_timing.txt]]]
close $channel
progress "report done"
