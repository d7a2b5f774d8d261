# Detailed routing of hmc

source [file join [file dirname [info script]] settings.tcl]

open_stage $build_dir/5_2_groute.odb
set_thread_count [setting ROUTE_THREADS]
set_routing_layers -signal [setting ROUTE_SIGNAL_LAYERS] -clock [setting FLOOR_CLOCK_LAYERS]
set reports $build_dir/reports

# Route
progress "detailed routing"
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter [setting ROUTE_END_ITERATION] -verbose 1

# Count the router's markers, which are all in its last report
set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set channel [open $reports/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}

# Check antennas. The kit's LEF has no antenna rules, so any marker here
# means that the rules changed and needs a look before repair.
progress "antenna check"
set antennas [check_antennas -report_file $reports/route_antennas.rpt]

set channel [open $reports/route_summary.txt w]
puts $channel "router violations $violations"
puts $channel "antenna violations $antennas"
close $channel
puts "route: $violations router violations, $antennas antenna violations"
# Keep a database with markers, so that sign-off can show every class of
# miss, and leave the verdict to its routing and antenna checks
if {$violations || $antennas} {
  puts "route: WARNING the database is written with its markers"
}
write_db $build_dir/5_3_route.odb
progress "detailed routing done"
