# Clock trees of hmc

source [file join [file dirname [info script]] settings.tcl]

set corners [setting CORNERS]
open_stage $build_dir/4_place.odb $corners
set_routing_layers -signal [setting FLOOR_SIGNAL_LAYERS] -clock [setting FLOOR_CLOCK_LAYERS]
set sdc [file join $project_dir constraints func.sdc]
read_constraints $sdc
set_dont_use [setting REPAIR_DONT_USE]
unset_dont_use [setting REPAIR_DELAY_CELLS]
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap port [get_property $clock sources] {get_name $port}]
}

# Take the SRAM clock pins off the clock nets. The tree builder would give
# the macros a tree of their own, clocked well before the registers around
# them, so each macro gets a buffer on the register tree after it is built.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $clock_ports} {
        lappend macro_pins $iterm $net
        $iterm disconnect
      }
    }
  }
}
puts "cts: [expr {[llength $macro_pins] / 2}] macro clock pins set aside"

# Estimate clock wires on M5, whose resistance is a third of the default
set_wire_rc -clock -layer [setting CTS_WIRE_LAYER]

# Build the trees
progress "clock tree synthesis"
clock_tree_synthesis \
  -buf_list [setting CTS_BUFFER] \
  -root_buf [setting CTS_ROOT_BUFFER] \
  -sink_clustering_enable \
  -repair_clock_nets

# Find the buffers that drive registers straight from a root, with no clock
# gate between
proc register_buffers {net} {
  set found {}
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[string match BUF* [$master getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[register_buffers $output]
      }
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      incr registers
    }
  }
  if {$registers && $driver ne ""} {
    lappend found $driver
  }
  return $found
}

# Hang each macro on a copy of the nearest of those buffers, fed from the
# same net, so that its clock arrives with the registers beside it
set micron [$block getDbUnitsPerMicron]
set index 0
foreach {iterm root} $macro_pins {
  lassign [$iterm getAvgXY] -> x y
  set nearest ""
  set best 1e30
  foreach leaf [register_buffers $root] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] clkmacro_$index]
  set net [odb::dbNet_create $block clkmacro_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on a copy of %s, %.1f um away" [[$iterm getInst] getName] [$nearest getName] [expr {$best / double($micron)}]]
  incr index
}

# Drive each clock port's wire with a root buffer beside its pin, because
# the port's own driver in the constraints is a BUFx2
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [setting CTS_ROOT_BUFFER]] clkport_$port]
  set tree [odb::dbNet_create $block clkport_${port}_net]
  $tree setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $tree
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $tree
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$pin xMin], [$core xMin])}]
  set y [expr {max([$pin yMin], [$core yMin])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Legalize the tree
progress "legalization of the tree"
detailed_placement

# Time with the tree. The port budgets move to the mean clock arrival.
set ::clock_tree_built 1
read_constraints $sdc
estimate_parasitics -placement
report_clock_skew > $build_dir/reports/cts_skew.txt

# Repair slew and capacitance, then setup
progress "design repair"
repair_design -slew_margin [setting PLACE_SLEW_MARGIN] -cap_margin [setting PLACE_CAP_MARGIN]
progress "setup repair"
repair_timing -setup -setup_margin [setting CTS_SETUP_MARGIN] -repair_tns 100

# Repair hold at every corner. One call can stop short of the margin on a
# few scan paths, and a second call finishes them.
set hold_margin [setting CTS_HOLD_MARGIN]
foreach pass {1 2} {
  progress "hold repair, pass $pass"
  repair_timing -hold -hold_margin $hold_margin -setup_margin [setting CTS_SETUP_MARGIN]
  set worst [tcl::mathfunc::min {*}[lmap corner $corners {sta::worst_slack -scene $corner -min}]]
  if {$worst >= $hold_margin - 1} {
    break
  }
}

# Legalize and check
progress "legalization"
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report slack at each corner
set summary [slack_summary $corners]
puts $summary
set channel [open $build_dir/reports/cts_timing.txt w]
puts $channel $summary
close $channel
write_db $build_dir/5_1_cts.odb
progress "clock trees done"
