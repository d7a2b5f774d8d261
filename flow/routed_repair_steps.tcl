# Repair steps on a routed database

# Run a script in an OpenROAD session of its own and keep its log
proc run_session {name script} {
  set path $::build_dir/logs/$name.tcl
  set channel [open $path w]
  puts $channel $script
  close $channel
  set log $::build_dir/logs/$name.log
  set failed [catch {exec openroad -no_init -exit $path >& $log} message]
  return [list $failed $log]
}

# Extract a database into a SPEF. Extraction rewrites the wires that it
# measures and can leave shorts in a clean route, so it runs in a session of
# its own on a written database, and this session keeps its wires.
proc extract_routed {name odb rules spef} {
  file delete $spef
  lassign [run_session ${name}_extract [subst -nocommands {
read_db $odb
extract_parasitics -ext_model_file $rules
write_spef $spef
}]] failed log
  if {$failed || ![file exists $spef] || [file size $spef] == 0} {
    error "extraction of $odb failed, see $log"
  }
}

proc read_routed_parasitics {spef corners} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# Time every mode at every corner, as a dict of mode, corner and figure.
# The last mode read stays in force.
proc mode_slack {modes corners} {
  set ::clock_tree_built 1
  set figures [dict create]
  foreach mode $modes {
    read_constraints [file join $::project_dir constraints $mode.sdc]
    foreach corner $corners {
      dict set figures $mode $corner setup_wns [sta::worst_slack -scene $corner -max]
      dict set figures $mode $corner setup_tns [sta::total_negative_slack -scene $corner -max]
      dict set figures $mode $corner hold_wns [sta::worst_slack -scene $corner -min]
      dict set figures $mode $corner hold_tns [sta::total_negative_slack -scene $corner -min]
    }
  }
  return $figures
}

proc slack_lines {figures} {
  set lines {}
  dict for {mode corners} $figures {
    dict for {corner values} $corners {
      lappend lines [format "%s %s: setup WNS %.2f ps, TNS %.2f ps, hold WNS %.2f ps, TNS %.2f ps" $mode $corner \
        [dict get $values setup_wns] [dict get $values setup_tns] [dict get $values hold_wns] [dict get $values hold_tns]]
    }
  }
  return [join $lines \n]
}

# List every figure that ends below zero and below its start. Spending
# positive slack is allowed, and a new or deeper violation is not.
proc worse_figures {start end} {
  set worse {}
  dict for {mode corners} $start {
    dict for {corner values} $corners {
      dict for {name before} $values {
        set after [dict get $end $mode $corner $name]
        if {$after < 0 && $after < $before - 0.005} {
          lappend worse [format "%s %s %s %.3f ps, from %.3f ps" $mode $corner $name $after $before]
        }
      }
    }
  }
  return $worse
}

# Record each instance's master, location and orientation, and the pins of
# each signal and clock net
proc snapshot_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}

proc snapshot_nets {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set nets [$net getName] [net_pins $net]
  }
  return $nets
}

# Note the cells that the last step added, resized or removed, against the
# masters seen so far, with the step as the reason
proc note_changes {reason} {
  set seen [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict set seen $name 1
    if {![dict exists $::current_masters $name]} {
      dict set ::changes $name [list added $master $reason]
    } elseif {[dict get $::current_masters $name] ne $master} {
      set kind resized
      set reasons $reason
      if {[dict exists $::changes $name]} {
        lassign [dict get $::changes $name] kind -> earlier
        set reasons [lsort -unique [concat [split $earlier ,] $reason]]
      }
      dict set ::changes $name [list $kind $master [join $reasons ,]]
    }
    dict set ::current_masters $name $master
  }
  dict for {name master} $::current_masters {
    if {![dict exists $seen $name]} {
      dict set ::changes $name [list removed $master $reason]
      dict unset ::current_masters $name
    }
  }
}

proc start_change_log {} {
  set ::changes [dict create]
  set ::current_masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::current_masters [$inst getName] [[$inst getMaster] getName]
  }
}

# Mend hold endpoints that the resizer left, with a delay cell on the
# endpoint's own pin, where setup has room for it
proc mend_hold {corners delay_cell setup_room} {
  set mended 0
  foreach corner $corners {
    foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 -corner $corner] {
      set pin [get_property $path endpoint]
      set setup [get_property $pin slack_max]
      if {$setup < $setup_room} {
        puts [format "repair: hold at %s left, setup slack %.1f ps" [get_full_name $pin] $setup]
        continue
      }
      insert_buffer -buffer_cell $delay_cell -load_pins [list [get_full_name $pin]] \
        -buffer_name hold_mend_$::mend_index -net_name hold_mend_net_$::mend_index
      incr ::mend_index
      incr mended
    }
  }
  return $mended
}
set mend_index 0

# Legalize only the new and resized cells. Every other cell is locked
# around the placer and placed again after it.
proc place_changed_cells {start_cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] || [lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Destroy the wires of every net whose pins changed, or whose cells were
# added, resized or moved, so that the router builds them again
proc destroy_changed_wires {start_cells start_nets} {
  set block [ord::get_db_block]
  set moved [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne $now} {
      dict set moved $name 1
    }
  }
  set destroyed {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set pins [net_pins $net]
    set changed [expr {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $pins}]
    foreach pin $pins {
      if {[dict exists $moved [lindex $pin 0]]} {
        set changed 1
        break
      }
    }
    if {$changed && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend destroyed $name
    }
  }
  return $destroyed
}

# Count the router's markers in its report, which must exist
proc count_markers {report} {
  if {![file exists $report]} {
    error "the router wrote no report $report"
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# Hold every routed net as a special net, so that the router keeps it and
# routes only the nets without wires. With the routed nets left as they are,
# its first pass works through every net like a full route (a fifth of the
# block in 25 minutes, and 27 GB, at 6 threads). A held net shows the router
# its wires as special wires of their exact extent, with an odd width grown
# by one unit, because the router reads special wires by their centre lines. Its own wire is set aside meanwhile, since the router
# destroys the wires of special nets, and its guides go, since the router
# takes a guide without a wire to its pins as an error (DRT-0218).
set hold_wires {
set block [ord::get_db_block]
set itr [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set pshape [odb::new_dbWirePathShape]
set held {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $pshape]} {
      set shape [odb::dbWirePathShape_shape_get $pshape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y COREWIRE
        continue
      }
      set x1 [$shape xMin]
      set y1 [$shape yMin]
      set x2 [$shape xMax]
      set y2 [$shape yMax]
      if {$x2 - $x1 >= $y2 - $y1} {
        set direction 1
        incr y2 [expr {($y2 - $y1) % 2}]
      } else {
        set direction 2
        incr x2 [expr {($x2 - $x1) % 2}]
      }
      odb::dbSBox_create $swire [$shape getTechLayer] $x1 $y1 $x2 $y2 COREWIRE $direction
    }
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  $wire detach
  $net setSpecial
  $net clearGuides
  lappend held $net $wire $guides
}
puts "route: [expr {[llength $held] / 3}] routed nets held"

# Clear the stored pin access of every cell. The router writes it back at
# the end and crashes in dbITerm::setAccessPoint where new cells without it
# stand beside cells that keep the old.
set masters [dict create]
set last_index -1
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
  set last_index [expr {max($last_index, [$inst getPinAccessIdx])}]
  $inst setPinAccessIdx -1
}
dict for {name master} $masters {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      for {set index 0} {$index <= $last_index} {incr index} {
        $mpin clearPinAccess $index
      }
    }
  }
}
foreach point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $point
}
}

# Give the held nets back their own wires and guides. The guides stay for
# later incremental rounds: the global router destroys the wires of a net
# whose pins changed but not their grid cells, and routes it no more, so
# that the detailed router needs its old guides (three nets left open in
# run 016, whose start had lost them here).
set release_wires {
foreach {net wire guides} $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $wire attach $net
  foreach guide $guides {
    lassign $guide layer via_layer x1 y1 x2 y2 congested to_term jumper
    set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $restored setIsConnectedToTerm $to_term
    $restored setIsJumper $jumper
  }
}
set open 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr open
  }
}
if {$open} {
  error "$open nets are left without wires"
}
}

# Destroy the wires of the nets that share a cell with a net to be routed,
# so that the router places both sides of the cell's pins together. Against
# a held net the router saw nothing wrong where sign-off found M2 corner
# spacing between two input pins of one cell (run 018), which OpenROAD's
# checker does not report either, and two input pins of one cell are where
# most of the router's markers arise (run 012). Clock nets,
# nets with a non-default rule, nets with more than eight pins, nets on a
# macro's pins and nets without guides keep their wires, and only nets of
# at most eight pins to be routed take their neighbours along. In run 022
# the ECO swapped the threshold voltage of a buffer, whose input and output
# nets (50 and 82 pins) then lost their wires; their loads brought 495
# neighbouring nets, among them nets into an SRAM bank's pins, and three
# rounds of routing left 12 markers beside the bank's pins.
set reroute_neighbours 0

# Whether a net reaches a pin of a macro
proc on_macro_pin {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc destroy_neighbour_wires {} {
  set block [ord::get_db_block]
  set open {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL" \
          && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend open $net
    }
  }
  set destroyed {}
  foreach net $open {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 8} {
      continue
    }
    foreach iterm [$net getITerms] {
      foreach other [[$iterm getInst] getITerms] {
        set neighbour [$other getNet]
        if {$neighbour eq "NULL" || $neighbour eq $net || [$neighbour getWire] eq "NULL"} {
          continue
        }
        if {[$neighbour getSigType] in {POWER GROUND CLOCK} || [$neighbour isSpecial]
            || [$neighbour getNonDefaultRule] ne "NULL" || ![llength [$neighbour getGuides]]
            || [llength [$neighbour getITerms]] + [llength [$neighbour getBTerms]] > 8
            || [on_macro_pin $neighbour]} {
          continue
        }
        odb::dbWire_destroy [$neighbour getWire]
        lappend destroyed [$neighbour getName]
      }
    }
  }
  return $destroyed
}


# Check the surroundings of the nets that a route session routed with
# OpenROAD's own checker, once every net has its wires back. Against a held
# net the router applies no corner spacing: two markers of M2 corner spacing
# stood between routed and held nets in run 018, which this checker reports
# on the finished database and the router did not. The session defines
# check_nets and marker_file first; each marker that touches a routed net is
# written as its type and nets.
set check_routed {
set itr [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set pshape [odb::new_dbWirePathShape]
set boxes {}
foreach name $check_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  set x1 1e12
  set y1 1e12
  set x2 -1e12
  set y2 -1e12
  $itr begin [$net getWire]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $pshape]} {
      set shape [odb::dbWirePathShape_shape_get $pshape]
      set x1 [expr {min($x1, [$shape xMin])}]
      set y1 [expr {min($y1, [$shape yMin])}]
      set x2 [expr {max($x2, [$shape xMax])}]
      set y2 [expr {max($y2, [$shape yMax])}]
    }
  }
  lappend boxes [list [expr {int($x1) - 1000}] [expr {int($y1) - 1000}] [expr {int($x2) + 1000}] [expr {int($y2) + 1000}]]
}
# Join overlapping boxes
set joined 1
while {$joined} {
  set joined 0
  set merged {}
  foreach box $boxes {
    lassign $box c1 d1 c2 d2
    set placed_in 0
    for {set i 0} {$i < [llength $merged]} {incr i} {
      lassign [lindex $merged $i] a1 b1 a2 b2
      if {$c1 <= $a2 && $a1 <= $c2 && $d1 <= $b2 && $b1 <= $d2} {
        lset merged $i [list [expr {min($a1, $c1)}] [expr {min($b1, $d1)}] [expr {max($a2, $c2)}] [expr {max($b2, $d2)}]]
        set placed_in 1
        set joined 1
        break
      }
    }
    if {!$placed_in} {
      lappend merged $box
    }
  }
  set boxes $merged
}
# Check each box. The checker cuts wires at a box's edge and reports their
# ends there, so markers within 0.5 um of an edge are left out; each box
# reaches 1 um beyond the wires that it covers.
set dbu [$block getDbUnitsPerMicron]
set pattern {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
set candidates {}
set index 0
foreach box $boxes {
  lassign $box x1 y1 x2 y2
  set file $marker_file.$index
  incr index
  drt::check_drc -box $box -output_file $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach {whole type sources bx1 by1 bx2 by2 layer} [regexp -all -inline $pattern $text] {
    if {$bx1 * $dbu < $x1 + $dbu / 2 || $by1 * $dbu < $y1 + $dbu / 2 || $bx2 * $dbu > $x2 - $dbu / 2 || $by2 * $dbu > $y2 - $dbu / 2} {
      continue
    }
    set nets [lmap source [regexp -all -inline {net:\S+} $sources] {string range $source 4 end}]
    set touched 0
    foreach name $nets {
      if {$name in $check_nets} {
        set touched 1
      }
    }
    if {$touched} {
      lappend candidates [list $type $layer $bx1 $by1 $bx2 $by2 $nets]
    }
  }
}
# Check each marker again in a 6 um box centred on it, and keep it only if
# that box reports it too, with the same type, layer and bounds. In a large
# box the checker reports markers that a small box around the same spot
# does not: on run 022's signed-off frozen database a 150 x 80 um box gave
# 352 markers, 72 of them at wire ends on one M2 track at y = 139.662 um,
# and a 10 x 7 um box around one of them gave none; a 6 um box around each
# of the first 60 gave none of them back. In the database of an earlier
# ECO try, a 6 um box around each of the first 60 of 68 markers gave back
# five, all at a net that the ECO had routed (M2 corner spacing, M4
# end-of-line), and none of the other 55 (run 023).
set markers {}
set pending $candidates
set recheck 0
while {[llength $pending]} {
  lassign [lindex $pending 0] type layer bx1 by1 bx2 by2
  set cx [expr {($bx1 + $bx2) / 2.0}]
  set cy [expr {($by1 + $by2) / 2.0}]
  set x1 [expr {int(round(($cx - 3) * $dbu))}]
  set y1 [expr {int(round(($cy - 3) * $dbu))}]
  set x2 [expr {int(round(($cx + 3) * $dbu))}]
  set y2 [expr {int(round(($cy + 3) * $dbu))}]
  set file $marker_file.recheck.$recheck
  incr recheck
  drt::check_drc -box [list $x1 $y1 $x2 $y2] -output_file $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set again {}
  foreach {whole type sources bx1 by1 bx2 by2 layer} [regexp -all -inline $pattern $text] {
    lappend again [list $type $layer $bx1 $by1 $bx2 $by2]
  }
  set rest {}
  foreach candidate $pending {
    lassign $candidate type layer bx1 by1 bx2 by2 nets
    if {$bx1 * $dbu < $x1 + $dbu / 2 || $by1 * $dbu < $y1 + $dbu / 2 || $bx2 * $dbu > $x2 - $dbu / 2 || $by2 * $dbu > $y2 - $dbu / 2} {
      lappend rest $candidate
      continue
    }
    set where [format "%.3f %.3f" $bx1 $by1]
    if {[list $type $layer $bx1 $by1 $bx2 $by2] in $again} {
      lappend markers [list $type $nets $where]
    } else {
      puts "route: $type on $layer at $where between [join $nets {, }] is not reported in a 6 um box around it; left out"
    }
  }
  set pending $rest
}
set channel [open $marker_file w]
foreach marker $markers {
  puts $channel $marker
}
close $channel
puts "route: [llength $candidates] markers from the checker around [llength $check_nets] routed nets in [llength $boxes] boxes, [llength $markers] of them again in a 6 um box around each"
}

# Route the changed nets in detail in a session of its own, which writes
# the routed database and any views listed, and fills first if fill cells
# are given. A pin that the router finds no access to (DRT-1231) is on a net
# whose old wires block it: those wires are destroyed here and the route
# runs again.
# Check a routed database around the nets named, in a session of its own:
# in the route session the checker keeps the router's view of the held nets
# as special wires, and found none of the two markers of run 018 there
proc check_routed_database {name routed check_nets threads} {
  set marker_file $routed.markers
  file delete $marker_file
  lassign [run_session $name "read_db $routed\nset_thread_count $threads\nset block \[ord::get_db_block\]
set check_nets [list $check_nets]\nset marker_file [list $marker_file]\n$::check_routed"] failed log
  if {$failed || ![file exists $marker_file]} {
    error "checking the routed nets failed, see $log"
  }
  set channel [open $marker_file]
  set found [lsearch -all -inline -not [split [string trim [read $channel]] \n] {}]
  close $channel
  return $found
}

# Names of the signal nets with pins to join and no wires
proc open_net_names {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL" \
          && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Whether a route session checks the routed nets' surroundings afterwards
set check_routed_nets 0

proc route_changed_nets {name placed routed report threads views fill_cells} {
  set block [ord::get_db_block]
  if {$::reroute_neighbours} {
    set neighbours [destroy_neighbour_wires]
    puts "$name: wires of [llength $neighbours] neighbouring nets destroyed: [join [lrange $neighbours 0 9] {, }]"
  }
  set check_nets [open_net_names]
  for {set round 1} {$round <= 3} {incr round} {
    write_db $placed
    file delete $report $routed
    set finish ""
    if {[llength $fill_cells]} {
      append finish "filler_placement {$fill_cells}\nglobal_connect\ncheck_placement -verbose\n"
      append finish {
set open_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins} {
  error "$open_pins supply pins are not connected"
}
}
    }
    foreach {command path} $views {
      append finish "$command $path\n"
    }
    set signal_layers [setting ROUTE_SIGNAL_LAYERS]
    set clock_layers [setting FLOOR_CLOCK_LAYERS]
    set last_iteration [setting ROUTE_END_ITERATION]
    set hold $::hold_wires
    set release $::release_wires
    lassign [run_session ${name}_route [subst -nocommands {
read_db $placed
set_thread_count $threads
set_routing_layers -signal $signal_layers -clock $clock_layers
$hold
detailed_route -output_drc $report -droute_end_iter $last_iteration -verbose 1
$release
$finish
write_db $routed
}]] failed log
    if {!$failed && [file exists $routed]} {
      set found {}
      if {$::check_routed_nets} {
        set found [check_routed_database ${name}_check $routed $check_nets $threads]
      }
      if {![llength $found] || $round == 3} {
        file delete $placed
        foreach marker $found {
          puts "$name: [lindex $marker 0] at [lindex $marker 2] between [join [lindex $marker 1] {, }] is left"
        }
        return [expr {[count_markers $report] + [llength $found]}]
      }
      # Route the nets of each marker again, together
      foreach marker $found {
        lassign $marker type nets where
        puts "$name: $type at $where between [join $nets {, }]; routing them again"
        foreach net_name $nets {
          set net [$block findNet $net_name]
          if {$net eq "NULL"} {
            error "$name: the checker names a net $net_name that the database does not hold"
          }
          if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
          }
          if {$net_name ni $check_nets} {
            lappend check_nets $net_name
          }
        }
      }
      continue
    }
    set channel [open $log]
    set pins [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} [read $channel]]]
    close $channel
    if {![llength $pins]} {
      error "detailed routing failed, see $log"
    }
    foreach message $pins {
      set pin [lindex $message 1]
      if {[string match PIN/* $pin]} {
        set net [[$block findBTerm [string range $pin 4 end]] getNet]
      } else {
        set net [[$block findITerm $pin] getNet]
      }
      puts "repair: no access to $pin, destroying the wires of [$net getName]"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  error "detailed routing found pins without access in three rounds, see $log"
}

# Count each banned cell in a written netlist
proc banned_in_netlist {path banned} {
  set channel [open $path]
  set netlist [read $channel]
  close $channel
  set found {}
  foreach cell $banned {
    set count [regexp -all "\\m$cell\\M" $netlist]
    if {$count} {
      lappend found "$cell $count"
    }
  }
  return $found
}

# Write the cells that the repair added, resized or removed
proc write_change_report {path} {
  set channel [open $path w]
  puts $channel [format "%-60s %-8s %-28s %s" cell change master reason]
  set counts [dict create added 0 resized 0 removed 0]
  foreach name [lsort [dict keys $::changes]] {
    lassign [dict get $::changes $name] kind master reason
    puts $channel [format "%-60s %-8s %-28s %s" $name $kind $master $reason]
    dict incr counts $kind
  }
  close $channel
  return $counts
}

# Nets with pins to join that have neither wires nor guides. The detailed
# router leaves such a net open and reports no marker for it.
proc unguided_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL" \
          && ![llength [$net getGuides]]} {
      lappend nets $net
    }
  }
  return $nets
}

# End incremental global routing, and stop if it left a net without wires
# or guides, which the detailed router would leave open without a marker
proc end_incremental_routing {prefix congestion_report} {
  global_route -end_incremental -congestion_report_file $congestion_report
  set nets [unguided_nets]
  if {[llength $nets]} {
    error "$prefix: [llength $nets] nets have neither wires nor guides: [join [lmap net $nets {$net getName}] {, }]"
  }
}

# Swap each banned cell for another drive of the same cell. The timer's
# dont_use property shows only the Liberty's flag, so the flow's list is
# matched here as well.
proc swap_banned_cells {prefix banned} {
  set excluded [concat [setting REPAIR_DONT_USE] $banned]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $banned} {
      continue
    }
    regexp {^([A-Z0-9]+?)x[p0-9]+(_ASAP7_75t_[A-Z]+)$} $master -> base flavour
    set choices {}
    foreach cell [get_lib_cells ${base}x*$flavour] {
      set name [get_name $cell]
      set allowed [expr {![get_property $cell dont_use]}]
      foreach pattern $excluded {
        if {[string match $pattern $name]} {
          set allowed 0
        }
      }
      if {$allowed} {
        lappend choices $name
      }
    }
    set choices [lsort -unique $choices]
    if {![llength $choices]} {
      error "$prefix: [$inst getName] is a banned $master, and no other drive of it may be used"
    }
    replace_cell [$inst getName] [lindex $choices 0]
  }
}

# Options of the timing step's setup repair beyond its margins. The frozen
# repair uses every move of the resizer; the ECO sets its own list.
set setup_repair_options {}

# One step of a repair on routed wires, run in an OpenROAD session of its
# own. Design repair splits nets whose extracted parasitics the timer keeps
# from before the split, which hid hold misses of up to 32 ps (run 015), so
# the design step (banned cells, slew and capacitance) routes its changes and
# writes design.odb in the work folder, and the timing step (setup and hold)
# starts from that database extracted again. The timing of the design step's
# start is kept in start_timing.txt for the last check. The procedure leaves
# the timing step's changes placed and globally routed, sets ::start_timing,
# ::start_spef and ::counts, and ends the session after the design step.
proc routed_repair_step {prefix step first_odb rules work_dir banned} {
  set corners [setting CORNERS]
  set modes {func shift}
  set reports $::build_dir/reports
  file mkdir $work_dir
  set start_odb [expr {$step eq "design" ? $first_odb : "$work_dir/design.odb"}]
  if {![file exists $start_odb]} {
    error "$prefix: no database $start_odb"
  }

  # Extract the start
  progress "extraction at the start of the $step step"
  set ::start_spef $work_dir/${step}_start.spef
  extract_routed ${prefix}_${step}_start $start_odb $rules $::start_spef

  # Load it with its parasitics, without fill
  open_stage $start_odb $corners
  remove_fillers
  set_routing_layers -signal [setting ROUTE_SIGNAL_LAYERS] -clock [setting FLOOR_CLOCK_LAYERS]
  foreach {layer adjustment} [setting ROUTE_LAYER_ADJUSTMENTS] {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  read_routed_parasitics $::start_spef $corners
  set_dont_use [setting REPAIR_DONT_USE]
  unset_dont_use [setting REPAIR_DELAY_CELLS]
  if {[llength $banned]} {
    set_dont_use [get_lib_cells -quiet $banned]
  }

  # Time both modes, and keep the first start's figures for the last check
  progress "timing at the start of the $step step"
  set now [mode_slack $modes $corners]
  puts [slack_lines $now]
  set timing_file $work_dir/start_timing.txt
  if {$step eq "design"} {
    set channel [open $timing_file w]
    puts $channel $now
    close $channel
  }
  set ::start_timing [read [set channel [open $timing_file]]]
  close $channel
  set start_cells [snapshot_cells]
  set start_nets [snapshot_nets]
  start_change_log

  # Repair in mode func, which times every register. In mode shift the scan
  # enable holds the clock gates open, and the timer then clocks none of the
  # registers behind them, so that mode is timed but not repaired.
  read_constraints [file join $::project_dir constraints func.sdc]
  global_route -start_incremental
  set setup_margin [setting ROUTED_REPAIR_SETUP_MARGIN]
  set hold_margin [setting ROUTED_REPAIR_HOLD_MARGIN]
  if {$step eq "design"} {
    if {[llength $banned]} {
      swap_banned_cells $prefix $banned
      note_changes banned
    }
    # Repair slew and capacitance against the limits themselves. The flow's
    # margins allow for estimated wires.
    progress "design repair"
    repair_design
    note_changes slew_cap
  } else {
    progress "setup repair"
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$::setup_repair_options
    note_changes setup

    progress "hold repair"
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
    note_changes hold

    # Mend what hold repair left below zero
    set delay_cell [lindex [lsort [lmap cell [get_lib_cells [setting REPAIR_DELAY_CELLS]] {get_name $cell}]] 0]
    set mended [mend_hold $corners $delay_cell [expr {2 * $setup_margin}]]
    puts "$prefix: $mended hold endpoints mended with $delay_cell"
    note_changes hold_mend
  }

  # Legalize the new and resized cells, and set up their nets for routing
  progress "legalization"
  place_changed_cells $start_cells
  set destroyed [destroy_changed_wires $start_cells $start_nets]
  puts "$prefix: wires of [llength $destroyed] nets destroyed"
  end_incremental_routing $prefix $reports/${prefix}_${step}_congestion.rpt
  set ::counts [write_change_report $reports/${prefix}_cells_$step.txt]
  puts "$prefix: $step step, cells [join [lmap {kind count} $::counts {list $kind $count}] {, }]"
  if {$step eq "timing"} {
    return
  }

  # Route the design step's nets alone, or write the database as it is
  # when the step changed nothing
  progress "detailed routing of the design step"
  if {[dict size $::changes] || [llength $destroyed]} {
    set markers [route_changed_nets ${prefix}_design $work_dir/design_placed.odb $work_dir/design_unchecked.odb \
      $reports/${prefix}_design_drc.rpt [setting ROUTE_THREADS] {} {}]
    puts "$prefix: $markers router markers"
    if {$markers} {
      error "$prefix: the router left $markers markers, see $reports/${prefix}_design_drc.rpt"
    }
    file rename -force $work_dir/design_unchecked.odb $work_dir/design.odb
  } else {
    write_db $work_dir/design.odb
  }
  file delete $::start_spef
  progress "$prefix design step done"
  exit
}

# Join the two steps' change reports into one
proc join_change_reports {prefix} {
  set reports $::build_dir/reports
  set channel [open $reports/${prefix}_cells.txt w]
  foreach part {design timing} {
    puts $channel "$part step"
    puts -nonewline $channel [read [set part_channel [open $reports/${prefix}_cells_$part.txt]]]
    close $part_channel
  }
  close $channel
}

# The step that a repair script runs, from the environment
proc repair_step {} {
  set step [expr {[info exists ::env(REPAIR_STEP)] ? $::env(REPAIR_STEP) : ""}]
  if {$step ni {design timing}} {
    error "REPAIR_STEP must be design or timing, not '$step'"
  }
  return $step
}
