# Detailed placement of hmc

source [file join [file dirname [info script]] settings.tcl]

open_stage $build_dir/3_6_spares.odb
set_routing_layers -signal [setting FLOOR_SIGNAL_LAYERS] -clock [setting FLOOR_CLOCK_LAYERS]
read_constraints [file join $project_dir constraints func.sdc]

# Free the test inputs here, so that repair also builds the scan enable tree
# and sees the shift paths. Sign-off holds them again by case analysis.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Buffer the ports, then repair slew, capacitance and fanout
progress "design repair"
buffer_ports
estimate_parasitics -placement
repair_design -slew_margin [setting PLACE_SLEW_MARGIN] -cap_margin [setting PLACE_CAP_MARGIN]

# Legalize and check
progress "legalization"
detailed_placement
mirror_cells 4_place
check_placement -verbose
write_db $build_dir/4_place.odb
progress "detailed placement done"
