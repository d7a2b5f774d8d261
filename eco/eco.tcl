# Late-kit ECO of hmc

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source [file join $flow_dir routed_repair_steps.tcl]

# Take every kit file from the late kit's copy
set kit $build_dir/latekit
set installed [setting PLATFORM_DIR]
foreach name {LIB_DIR LEF_DIR TECH_LEF PLATFORM_DIR} {
  set ::setting($name) [string map [list $installed $kit] [setting $name]]
}
set rules $kit/rcx_patterns.rules
set banned_list $kit/banned_cells.txt
if {![file exists $banned_list]} {
  error "eco: the late kit has no list of banned cells $banned_list"
}
set banned [split [string trim [read [set channel [open $banned_list]]]] \n]
close $channel
if {![llength $banned]} {
  error "eco: $banned_list is empty"
}

set corners [setting CORNERS]
set modes {func shift}
set eco_dir $build_dir/eco
set reports $build_dir/reports

# Repair with the late kit's parasitics and the banned cells excluded,
# reroute the nets beside each changed net's pins, and check the
# surroundings of the routed nets; the design step ends the session here
set reroute_neighbours 1
set check_routed_nets 1

# Repair setup by sizing, threshold-voltage swaps and pin swaps only.
# Rebuffering, gate cloning and buffer removal build a net's tree from the
# global routes that the database holds, and stopped the ECO with RSZ-0074
# ("found route to 1 pins, expected 49") on net16954, the output net of
# wire16970, which the frozen repair stage's design step had split with a
# slew buffer and routed in an incremental session: rebuffering in run 019,
# buffer removal (UnbufferMove) in run 022 once the other two were left out. An ECO on a routed database keeps its
# changes small in any case, and sizing leaves the nets' connections as they
# are.
set setup_repair_options {-skip_buffering -skip_gate_cloning -skip_buffer_removal}
routed_repair_step eco [repair_step] $build_dir/6_final.odb $rules $eco_dir $banned
set block [ord::get_db_block]

# Route the timing step's nets, fill, and write the views
progress "detailed routing"
set unchecked $eco_dir/unchecked
set views [list write_def $unchecked.def write_verilog $unchecked.v]
set markers [route_changed_nets eco $eco_dir/placed.odb $unchecked.odb $reports/eco_drc.rpt \
  [setting ROUTE_THREADS] $views [setting FILL_CELLS]]
puts "eco: $markers router markers"

# Extract the result and time both modes again
progress "extraction after the ECO"
extract_routed eco_end $unchecked.odb $rules $unchecked.spef
read_routed_parasitics $unchecked.spef $corners
set end [mode_slack $modes $corners]
puts [slack_lines $end]

# Count banned cells in the written netlist
set found [banned_in_netlist $unchecked.v $banned]

# Report the changes of both steps and the slack
join_change_reports eco
set channel [open $reports/eco_timing.txt w]
puts $channel "late kit, before the ECO\n[slack_lines $start_timing]\nlate kit, after the ECO\n[slack_lines $end]"
puts $channel "router markers $markers"
puts $channel "banned cells [llength $found]"
close $channel

# Stop on markers, banned cells or timing worse than at the start
if {$markers} {
  error "eco: the router left $markers markers, see $reports/eco_drc.rpt"
}
if {[llength $found]} {
  error "eco: banned cells in the result: [join $found {, }]"
}
set worse [worse_figures $start_timing $end]
if {[llength $worse]} {
  error "eco: timing is worse than before the ECO:\n[join $worse \n]"
}
foreach extension {odb def v spef} {
  file rename -force $unchecked.$extension $eco_dir/6_final.$extension
}
file delete $start_spef

# Write the constraints of each mode as timed here
foreach mode $modes {
  read_constraints [file join $project_dir constraints $mode.sdc]
  write_sdc -no_timestamp $eco_dir/$mode.sdc
}

# Stream the GDS with the kit's layer map and cell layouts
progress "GDS"
set cell_gds [lmap flavour [setting VT_FLAVORS] {
  file join [setting PLATFORM_DIR] gds asap7sc7p5t_28_${flavour}_220121a.gds
}]
set log $build_dir/logs/eco_gds.log
file delete $eco_dir/6_final.gds
if {[catch {exec klayout -zz -r $flow_dir/gds.py -rd design=[$block getName] -rd def_file=$eco_dir/6_final.def \
  -rd tech=[setting PLATFORM_DIR]/KLayout/asap7.lyt -rd lefs=[lef_files] -rd cell_gds=$cell_gds \
  -rd allow_empty=[setting GDS_ALLOW_EMPTY] -rd out_file=$eco_dir/6_final.gds >& $log}] || ![file exists $eco_dir/6_final.gds]} {
  error "eco: streaming the GDS failed, see $log"
}
progress "ECO done"
