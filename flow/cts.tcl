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

# Swap the clock gates for a stronger cell
if {[setting CTS_GATE_CELL] ne ""} {
  set gate_master [[ord::get_db] findMaster [setting CTS_GATE_CELL]]
  set swapped 0
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $gate_master} {
      $inst swapMaster $gate_master
      incr swapped
    }
  }
  puts "cts: $swapped clock gates now [setting CTS_GATE_CELL]"
}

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

# Split the leaf nets whose sinks spread wider than CTS_LEAF_SPAN. The tree
# builder leaves up to a dozen registers over 70 um on a leaf under a clock
# gate, and their clock slew then misses. Each part gets a copy of the leaf
# buffer at its centre, fed from the same net.
proc split_sinks {sinks span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $span || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 $half-1] $span] [split_sinks [lrange $sorted $half end] $span]]
}

# Find the tree builder's dummy loads, whose outputs stay open
proc dummy_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

set span [expr {[setting CTS_LEAF_SPAN] * $micron}]
set leaf_nets {}
if {$span > 0} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {([$master isSequential] && ![string match ICG* [$master getName]]) || [dummy_load [$iterm getInst]]} {
        lappend sinks [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
      } else {
        set sinks {}
        break
      }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]] && [llength $sinks] > 1} {
      lappend leaf_nets $net $driver $sinks
    }
  }
}
set index 0
set moved 0
foreach {net driver sinks} $leaf_nets {
  lassign [$driver getLocation] driver_x driver_y
  set parts [lsort -real -index 0 [lmap part [split_sinks $sinks $span] {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $part {lindex $sink 1}]] / [llength $part])}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $part {lindex $sink 2}]] / [llength $part])}]
    list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $part
  }]]

  # Move a leaf buffer that stands far from its own sinks to their centre
  lassign [lindex $parts 0] distance x y
  if {$distance > $span} {
    $driver setLocation $x $y
    incr moved
  }
  foreach part [lrange $parts 1 end] {
    lassign $part -> x y members
    set buffer [odb::dbInst_create $block [$driver getMaster] clksplit_$index]
    set part_net [odb::dbNet_create $block clksplit_net_$index]
    $part_net setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $part_net
    foreach sink $members {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $part_net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr index
  }
}
puts "cts: $index leaf buffers added to split wide leaf nets, $moved moved to their sinks"

# Legalize the tree
progress "legalization of the tree"
detailed_placement

# Time with the tree. The port budgets move to the mean clock arrival.
set ::clock_tree_built 1
read_constraints $sdc
estimate_parasitics -placement
report_clock_skew > $build_dir/reports/cts_skew.txt

# Balance the gated branches against the rest of their clock. The tree
# builder clocks some gates 45 ps early and others 70 ps late, so each
# gate whose registers' mean arrival at the slow corner falls more than
# CTS_GATE_TOLERANCE below the clock's mean gets a delay cell ahead of it,
# and each late one moves up a level of the tree. A few rounds are needed,
# since every change moves the mean a little.
proc gate_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[gate_registers $output]
      }
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend found [string map {\\ {}} [$inst getName]]
    }
  }
  return $found
}

set tolerance [setting CTS_GATE_TOLERANCE]
set delay_master [[ord::get_db] findMaster [setting CTS_DELAY_CELL]]
set slow [lindex $corners 0]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict set gates $inst [gate_registers [[$inst findITerm GCLK] getNet]]
  }
}
set index 0
for {set round 1} {$tolerance > 0 && $round <= [setting CTS_GATE_ROUNDS]} {incr round} {
  set arrival {}
  set total {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin times} $pins {
      set time [expr {[dict get $times $slow] * 1e12}]
      dict set arrival [get_full_name [$pin instance]] [list $clock $time]
      dict lappend total $clock $time
    }
  }
  set means [dict map {clock times} $total {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
  set early 0
  set late 0
  dict for {gate registers} $gates {
    set timed [lmap name $registers {expr {[dict exists $arrival $name] ? $name : [continue]}}]
    if {![llength $timed]} {
      continue
    }
    set times [lmap name $timed {lindex [dict get $arrival $name] 1}]
    set clock [lindex [dict get $arrival [lindex $timed 0]] 0]
    set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - [dict get $means $clock]}]
    set pin [$gate findITerm CLK]
    set net [$pin getNet]
    if {$offset < -$tolerance} {
      set buffer [odb::dbInst_create $block $delay_master clkdelay_$index]
      set delayed [odb::dbNet_create $block clkdelay_net_$index]
      $delayed setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $delayed
      $pin disconnect
      $pin connect $delayed
      $buffer setLocation {*}[$gate getLocation]
      $buffer setPlacementStatus PLACED
      incr index
      incr early
    } elseif {$offset > $tolerance} {
      # Leave a gate that is its buffer's only load, so that no buffer is
      # left without a load
      set output [$net getFirstOutput]
      if {$output ne "NULL" && [string match BUF* [[[$output getInst] getMaster] getName]] && [llength [$net getITerms]] > 2} {
        $pin disconnect
        $pin connect [[[$output getInst] findITerm A] getNet]
        incr late
      }
    }
  }
  puts "cts: balancing round $round, $early gates delayed, $late moved up"
  if {$early + $late == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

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
mirror_cells 5_1_cts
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
