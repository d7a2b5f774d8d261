# Repair on the routed wires of hmc, in two steps (REPAIR_STEP design, then
# timing), each in a session of its own

source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir routed_repair_steps.tcl]

set corners [setting CORNERS]
set modes {func shift}
set reports $build_dir/reports
set rules [setting PLATFORM_DIR]/rcx_patterns.rules
set work_dir $build_dir/repair

# Check the surroundings of the nets that each route session routed with
# OpenROAD's checker, and route each marker's nets again. Routed against
# held nets, the router left one M3 corner-spacing marker between a hold
# buffer's input net and a neighbour in run 020, which sign-off's routing
# check found; the ECO checks its routes the same way since run 018.
set check_routed_nets 1

# Repair setup by sizing, threshold-voltage swaps and pin swaps only, as the
# ECO does. Rebuffering, gate cloning and buffer removal build a net's tree
# from the global routes that the database holds, and the timing step's setup
# repair stopped with RSZ-0074 ("found route to 1 pins, expected 3") on net
# _053298_ in run 031. Setup met timing there before the step (+2.58 ps at
# SS), so the step only adds margin.
set setup_repair_options {-skip_buffering -skip_gate_cloning -skip_buffer_removal}

# Repair; the design step ends the session here
routed_repair_step repair [repair_step] $build_dir/5_3_route.odb $rules $work_dir {}

# Route the timing step's nets
progress "detailed routing"
set routed $work_dir/unchecked.odb
set markers [route_changed_nets 5_4_repair $work_dir/placed.odb $routed \
  $reports/repair_drc.rpt [setting ROUTE_THREADS] {} {}]
puts "repair: $markers router markers"

# Extract the routed result and time both modes again
progress "extraction after repair"
set end_spef $work_dir/end.spef
extract_routed 5_4_repair_end $routed $rules $end_spef
read_routed_parasitics $end_spef $corners
set end [mode_slack $modes $corners]
puts [slack_lines $end]

# Report the changes of both steps and the slack
join_change_reports repair
set channel [open $reports/repair_timing.txt w]
puts $channel "before repair\n[slack_lines $start_timing]\nafter repair\n[slack_lines $end]"
puts $channel "router markers $markers"
close $channel

# Stop on markers or on timing worse than at the start
if {$markers} {
  error "repair: the router left $markers markers, see $reports/repair_drc.rpt"
}
set worse [worse_figures $start_timing $end]
if {[llength $worse]} {
  error "repair: timing is worse than before repair:\n[join $worse \n]"
}
file rename -force $routed $build_dir/5_4_repair.odb
file delete $start_spef
progress "repair done"
