# Revision A1 of hmc, in metal only

source [file join [file dirname [file normalize [info script]]] .. .. flow settings.tcl]
source [file join $flow_dir routed_repair_steps.tcl]

# Take every kit file from the late kit's copy, as A0's ECO did
set kit $build_dir/latekit
set installed [setting PLATFORM_DIR]
foreach name {LIB_DIR LEF_DIR TECH_LEF PLATFORM_DIR} {
  set ::setting($name) [string map [list $installed $kit] [setting $name]]
}
set rules $kit/rcx_patterns.rules

proc env_or {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set a0_odb [env_or A1_START $build_dir/eco/6_final.odb]
set digest [env_or A1_DIGEST [file join $project_dir eco a1 a0_layout.digest]]
set a1_dir [env_or A1_DIR $build_dir/a1]
set held_layers [env_or A1_HELD_LAYERS ""]
if {$held_layers eq ""} {
  error "a1: A1_HELD_LAYERS names no held layer"
}
set reports $build_dir/reports
set patch_file [file join $project_dir eco a1 patch.txt]
set corners [setting CORNERS]
set modes {func shift}
set changed_layers {M2 M4}
set spare_prefix [setting SPARE_PREFIX]
file mkdir $a1_dir

# Compare A0 with the digest of release 1.1's layout before anything else
progress "layout digest of A0"
set digest_log $build_dir/logs/a1_digest.log
if {[catch {exec env DIGEST_ODB=$a0_odb DIGEST_REF=$digest DIGEST_LAYERS=$held_layers \
      openroad -no_init -exit [file join $project_dir scripts layout_digest.tcl] >& $digest_log}]} {
  error "a1: A0's final database differs from release 1.1's layout digest, see $digest_log"
}
puts "a1: [lindex [split [string trim [read [set channel [open $digest_log]]]] \n] end]"
close $channel

open_stage $a0_odb $corners
set block [ord::get_db_block]

# Read the patch, and look up every @INSTANCE/PIN net before any change
proc find_iterm {name} {
  set slash [string last / $name]
  set inst [$::block findInst [string range $name 0 $slash-1]]
  if {$inst eq "NULL"} {
    error "a1: no instance [string range $name 0 $slash-1]"
  }
  set iterm [$inst findITerm [string range $name $slash+1 end]]
  if {$iterm eq "NULL"} {
    error "a1: no pin $name"
  }
  return $iterm
}

set joins {}
set channel [open $patch_file]
foreach line [split [read $channel] \n] {
  set line [string trim [regsub {#.*} $line {}]]
  if {$line eq ""} {
    continue
  }
  if {[llength $line] != 3} {
    error "a1: cannot read the patch line '$line'"
  }
  lassign $line inst_name pin net_name
  set iterm [find_iterm $inst_name/$pin]
  if {[string index $net_name 0] eq "@"} {
    set net [[find_iterm [string range $net_name 1 end]] getNet]
    if {$net eq "NULL"} {
      error "a1: $net_name has no net in A0"
    }
  } elseif {[string match a1_* $net_name]} {
    set net $net_name
  } else {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "a1: no net $net_name in A0"
    }
  }
  lappend joins $iterm $net
}
close $channel
puts "a1: [expr {[llength $joins] / 2}] pins to join, from $patch_file"

# Check the spares: each of an hclk group, each input lifted off its own
# tie, each output open before the change
set hclk_groups {}
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]] && [[$inst getMaster] isSequential]} {
    if {[clock_port [$inst findITerm CLK]] eq "hclk"} {
      regexp "^$spare_prefix\(\[0-9\]+\)_" [$inst getName] -> group
      lappend hclk_groups $group
    }
  }
}
set hclk_groups [lsort -unique $hclk_groups]
puts "a1: hclk spare groups [join $hclk_groups {, }]"
set spares {}
foreach {iterm net} $joins {
  set inst [$iterm getInst]
  set name [$inst getName]
  if {![string match $spare_prefix* $name]} {
    if {![$iterm isInputSignal]} {
      error "a1: $name/[[$iterm getMTerm] getName] is not a spare, and only inputs of other cells may move"
    }
    continue
  }
  regexp "^$spare_prefix\(\[0-9\]+\)_" $name -> group
  if {$group ni $hclk_groups} {
    error "a1: $name is not in an hclk spare group"
  }
  set now [$iterm getNet]
  if {[$iterm isInputSignal]} {
    if {$now eq "NULL" || ![string match $spare_prefix${group}_low* [$now getName]]} {
      error "a1: input $name/[[$iterm getMTerm] getName] is not on its group's tie"
    }
  } elseif {$now ne "NULL"} {
    error "a1: output $name/[[$iterm getMTerm] getName] is already on [$now getName]"
  }
  lappend spares $name
}
set spares [lsort -unique $spares]
puts "a1: spares used [join $spares {, }]"

# Join the pins, lifting spare inputs off their ties. The spares and
# their tie nets are dont_touch, which stops any change of their pins, so
# the flag is cleared for the change and set again afterwards.
set start_nets [snapshot_nets]
set untouched {}
foreach {iterm net} $joins {
  foreach object [list [$iterm getInst] [$iterm getNet]] {
    if {$object ne "NULL" && [$object isDoNotTouch] && $object ni $untouched} {
      $object setDoNotTouch 0
      lappend untouched $object
    }
  }
}
set new_nets {}
foreach {iterm net} $joins {
  if {[string match a1_* $net]} {
    set found [$block findNet $net]
    if {$found eq "NULL"} {
      set found [odb::dbNet_create $block $net]
    } elseif {$found ni $new_nets} {
      error "a1: the new net $net is already in A0"
    }
    lappend new_nets $found
    set net $found
  }
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  puts "a1: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [expr {$old eq "NULL" ? "(open)" : [$old getName]}] -> [$net getName]"
}

foreach object $untouched {
  $object setDoNotTouch 1
}

# Destroy the wires of every net whose pins changed
set destroyed [destroy_changed_wires [snapshot_cells] $start_nets]
set route_nets [open_net_names]
puts "a1: wires of [llength $destroyed] nets destroyed, [llength $route_nets] nets to route: [join $route_nets {, }]"
write_db $a1_dir/placed.odb

# Keep the lists of used spares and changed nets for the picture
foreach {file names} [list $a1_dir/spares_used.txt $spares $a1_dir/nets_changed.txt $route_nets] {
  set channel [open $file w]
  puts $channel [join $names \n]
  close $channel
}

# Route those nets alone on M2 to M4, with every other wire held in place
# as a special wire, so that the global router gives guides to these nets
# only and the detailed router moves nothing else. The flow's layers are
# set again before the database is written, because the router adds vias
# up to every port pin above the top layer it finds there (DRT-0415).
progress "routing of the changed nets"
set unchecked $a1_dir/unchecked
set drc_report $reports/a1_drc.rpt
file delete $drc_report $unchecked.odb
set threads [setting ROUTE_THREADS]
set last_iteration [setting ROUTE_END_ITERATION]
lassign $changed_layers bottom top
set signal_layers [setting ROUTE_SIGNAL_LAYERS]
set clock_layers [setting FLOOR_CLOCK_LAYERS]
lassign [run_session a1_route [subst -nocommands {
read_db $a1_dir/placed.odb
set_thread_count $threads
set_routing_layers -signal $bottom-$top
$hold_wires
global_route -congestion_report_file $reports/a1_congestion.rpt
detailed_route -output_drc $drc_report -droute_end_iter $last_iteration -verbose 1
set_routing_layers -signal $signal_layers -clock $clock_layers
$release_wires
write_db $unchecked.odb
write_def $unchecked.def
write_verilog $unchecked.v
}]] failed log
if {$failed || ![file exists $unchecked.odb]} {
  error "a1: routing the changed nets failed, see $log"
}
set markers [count_markers $drc_report]
set found [check_routed_database a1_check $unchecked.odb $route_nets $threads]
foreach marker $found {
  puts "a1: [lindex $marker 0] at [lindex $marker 2] between [join [lindex $marker 1] {, }]"
}
puts "a1: $markers router markers, [llength $found] beside the routed nets"
if {$markers || [llength $found]} {
  error "a1: the routed nets are not clean, see $drc_report and $build_dir/logs/a1_check.log"
}

# Extract the result and time both modes
progress "extraction of A1"
extract_routed a1_extract $unchecked.odb $rules $unchecked.spef
read_routed_parasitics $unchecked.spef $corners
set timing [mode_slack $modes $corners]
puts [slack_lines $timing]
set channel [open $reports/a1_timing.txt w]
puts $channel "A1 with the late kit\n[slack_lines $timing]"
puts $channel "router markers $markers"
close $channel

# Report the paths through the changed nets
read_constraints [file join $project_dir constraints func.sdc]
set paths $reports/a1_paths.txt
close [open $paths w]
foreach corner $corners {
  foreach kind {max min} {
    foreach net_name $route_nets {
      set pattern [string map {[ \\[ ] \\]} $net_name]
      set pins [get_pins -quiet -of_objects [get_nets $pattern] -filter "direction == input"]
      if {![llength $pins]} {
        continue
      }
      report_checks -through $pins -path_delay $kind -corner $corner -fields {slew cap} -digits 1 >> $paths
    }
  }
}
foreach extension {odb def v spef} {
  file rename -force $unchecked.$extension $a1_dir/6_final.$extension
}
file delete $a1_dir/placed.odb

# Write the constraints of each mode as timed here
foreach mode $modes {
  read_constraints [file join $project_dir constraints $mode.sdc]
  write_sdc -no_timestamp $a1_dir/$mode.sdc
}

# Stream the GDS with the kit's layer map and cell layouts
progress "GDS"
set cell_gds [lmap flavour [setting VT_FLAVORS] {
  file join [setting PLATFORM_DIR] gds asap7sc7p5t_28_${flavour}_220121a.gds
}]
set log $build_dir/logs/a1_gds.log
file delete $a1_dir/6_final.gds
if {[catch {exec klayout -zz -r $flow_dir/gds.py -rd design=[$block getName] -rd def_file=$a1_dir/6_final.def \
  -rd tech=[setting PLATFORM_DIR]/KLayout/asap7.lyt -rd lefs=[lef_files] -rd cell_gds=$cell_gds \
  -rd allow_empty=[setting GDS_ALLOW_EMPTY] -rd out_file=$a1_dir/6_final.gds >& $log}] || ![file exists $a1_dir/6_final.gds]} {
  error "a1: streaming the GDS failed, see $log"
}
progress "A1 done"
