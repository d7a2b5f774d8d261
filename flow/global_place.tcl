# Global placement of hmc

source [file join [file dirname [info script]] settings.tcl]

open_stage $build_dir/3_pdn.odb
set_routing_layers -signal [setting FLOOR_SIGNAL_LAYERS] -clock [setting FLOOR_CLOCK_LAYERS]
read_constraints [file join $project_dir constraints func.sdc]

# Place the cells
progress "global placement"
set timing_driven [expr {[setting PLACE_TIMING_DRIVEN] ? "-timing_driven" : ""}]
global_placement -density [setting PLACE_DENSITY] {*}$timing_driven

# Stitch the scan chains by placement
progress "scan stitching"
source [file join $flow_dir scan_stitch.tcl]

# Stop on unconstrained endpoints and other gaps in the constraints
utl::teeStringBegin
check_setup -verbose
set gaps [string trim [utl::teeStringEnd]]
if {$gaps ne ""} {
  error "global_place: check_setup found gaps in the constraints"
}

write_db $build_dir/3_5_gplace.odb
progress "global placement done"
