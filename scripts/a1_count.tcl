# Change record of hmc revision A1

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

proc env_or {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

set start_odb [env_or A1_START $build_dir/eco/6_final.odb]
set a1_odb [env_or A1_ODB $build_dir/a1/6_final.odb]
set held_layers [env_or A1_LAYERS_HELD "V4 M5 V5 M6 V6 M7 V7 M8 V8 M9"]
set spare_prefix [setting SPARE_PREFIX]
set tie_pattern "^${spare_prefix}\\d+_low\\d+\$"
puts "a1_count: $a1_odb against A0 $start_odb, held layers $held_layers, spares $spare_prefix*"

# The metal-only change may draw on these layers only, and on M1 only to cut
# a tie net or to land a V1 via on a pin of its own net
set free_layers {M1 V1 M2 V2 M3 V3 M4}

source [file join [file dirname [file normalize [info script]]] wire_shapes.tcl]

# Add a shape to the records of the owner being read
proc shape {owner kind layer x0 y0 x1 y1} {
  append ::records "$layer $kind $x0 $y0 $x1 $y1\n"
}

# Read a database into plain data: the die, each cell, each connection, the
# input pins of each master, and the shapes on every layer by owner
proc read_layout {label path} {
  progress "a1_count: reading $label $path"
  if {![file isfile $path]} {
    error "a1_count: $path not found"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || $chip eq ""} {
    error "a1_count: $path holds no design"
  }
  set block [$chip getBlock]
  set ::decoder [odb::dbWireDecoder]
  array unset ::via_cache
  array unset ::via_cut
  set layout [dict create]
  set die [$block getDieArea]
  dict set layout die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  dict set layout micron [$block getDbUnitsPerMicron]

  # Index the cells and the masters' input pins
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  dict set layout cells $cells
  set inputs [dict create]
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      set names {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          lappend names [$mterm getName]
        }
      }
      dict set inputs [$master getName] $names
    }
  }
  dict set layout inputs $inputs
  progress "a1_count: $label has [dict size $cells] instances"

  # Index the connections and the wires, net by net
  set pins [dict create]
  set members [dict create]
  set shapes [dict create]
  set lengths [dict create]
  set nets [$block getNets]
  set done 0
  foreach net $nets {
    set name [$net getName]
    set connections {}
    foreach iterm [$net getITerms] {
      set inst [[$iterm getInst] getName]
      set pin [[$iterm getMTerm] getName]
      dict set pins $inst $pin $name
      lappend connections $inst/$pin
    }
    foreach bterm [$net getBTerms] {
      lappend connections "port [$bterm getName]"
    }
    dict set members $name [lsort $connections]
    set ::records ""
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set lengths $name [wire_shapes $name $wire]
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        box_shapes $name swire $box
      }
    }
    if {$::records ne ""} {
      dict set shapes $name $::records
    }
    if {[incr done] % 20000 == 0} {
      progress "a1_count: $label, $done of [llength $nets] nets"
    }
  }
  dict set layout pins $pins
  dict set layout members $members
  dict set layout lengths $lengths

  # Index block pins, obstructions and metal fill, under owners that no net
  # name has
  set ports [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    dict set ports [$bterm getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    set ::records ""
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        box_shapes - pin $box
      }
    }
    dict set shapes "port:[$bterm getName]" $::records
  }
  dict set layout ports $ports
  set ::records ""
  foreach obstruction [$block getObstructions] {
    set inst [$obstruction getInstance]
    box_shapes - [expr {$inst eq "NULL" ? "obstruction" : "obstruction:[$inst getName]"}] [$obstruction getBBox]
  }
  dict set shapes obstructions: $::records
  set ::records ""
  foreach fill [$block getFills] {
    set rect [$fill getRect]
    shape - fill [[$fill getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }
  dict set shapes fill: $::records
  dict set layout shapes $shapes

  # List the routing and cut layers
  set layers {}
  foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      lappend layers [$layer getName]
    }
  }
  dict set layout layers $layers
  dict set layout block $block
  return $layout
}

# Tell whether a box touches an M1 pin shape of a cell on a net
proc on_pin {block owner box} {
  set net [$block findNet $owner]
  if {$net eq "NULL" || [$net isSpecial]} {
    return 0
  }
  lassign $box x0 y0 x1 y1
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] eq "M1" && [$rect xMin] <= $x1 && [$rect xMax] >= $x0 && [$rect yMin] <= $y1 && [$rect yMax] >= $y0} {
        return 1
      }
    }
  }
  return 0
}

# Tell whether a box lies inside the M1 pin shapes of the cells on a net.
# The shapes of one pin may overlap, so the box is cut at every shape edge
# and each piece must lie in some shape.
proc inside_pin {block owner box} {
  set net [$block findNet $owner]
  if {$net eq "NULL" || [$net isSpecial]} {
    return 0
  }
  lassign $box x0 y0 x1 y1
  set rects {}
  set xs [list $x0 $x1]
  set ys [list $y0 $y1]
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lassign [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] a b c d
      if {[$layer getName] ne "M1" || $a >= $x1 || $c <= $x0 || $b >= $y1 || $d <= $y0} {
        continue
      }
      lappend rects [list $a $b $c $d]
      foreach x [list $a $c] {
        if {$x > $x0 && $x < $x1} {
          lappend xs $x
        }
      }
      foreach y [list $b $d] {
        if {$y > $y0 && $y < $y1} {
          lappend ys $y
        }
      }
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set x [expr {[lindex $xs $i-1] + [lindex $xs $i]}]
    for {set j 1} {$j < [llength $ys]} {incr j} {
      set y [expr {[lindex $ys $j-1] + [lindex $ys $j]}]
      set hit 0
      foreach rect $rects {
        lassign $rect a b c d
        if {2 * $a <= $x && $x <= 2 * $c && 2 * $b <= $y && $y <= 2 * $d} {
          set hit 1
          break
        }
      }
      if {!$hit} {
        return 0
      }
    }
  }
  return 1
}

# Print at most a screenful of a list
proc show {title items {limit 20}} {
  puts "  $title: [llength $items]"
  foreach item [lrange $items 0 [expr {$limit - 1}]] {
    puts "    $item"
  }
  if {[llength $items] > $limit} {
    puts "    ... and [expr {[llength $items] - $limit}] more"
  }
}

set a0 [read_layout A0 $start_odb]
set a1 [read_layout A1 $a1_odb]
set failures {}
puts ""

# Compare the cells
puts "Cells, [dict size [dict get $a0 cells]] in A0, [dict size [dict get $a1 cells]] in A1"
set cells0 [dict get $a0 cells]
set cells1 [dict get $a1 cells]
set titles {added added removed removed placed placed moved moved resized "resized (master changed)"
  flipped "orientation changed" status "placement status changed"}
dict for {change title} $titles {
  set found($change) {}
}
dict for {name before} $cells0 {
  if {![dict exists $cells1 $name]} {
    lappend found(removed) "$name ([lindex $before 0])"
    continue
  }
  lassign $before master location orient status
  lassign [dict get $cells1 $name] new_master new_location new_orient new_status
  if {$new_master ne $master} {
    lappend found(resized) "$name: $master -> $new_master"
  }
  if {$status in {NONE UNPLACED} && $new_status ni {NONE UNPLACED}} {
    lappend found(placed) "$name: $status -> $new_status at $new_location"
  } elseif {$new_status ne $status} {
    lappend found(status) "$name: $status -> $new_status"
  }
  if {$new_location ne $location} {
    lappend found(moved) "$name: $location -> $new_location"
  }
  if {$new_orient ne $orient} {
    lappend found(flipped) "$name: $orient -> $new_orient"
  }
}
dict for {name after} $cells1 {
  if {![dict exists $cells0 $name]} {
    lappend found(added) "$name ([lindex $after 0])"
  }
}
set cell_changes 0
dict for {change title} $titles {
  show $title $found($change)
  incr cell_changes [llength $found($change)]
}
if {$cell_changes > 0} {
  lappend failures "$cell_changes cell changes, where a metal-only change allows none"
}

# Sort the spares' pins: lifted off a tie, joined, still tied
set pins0 [dict get $a0 pins]
set pins1 [dict get $a1 pins]
set inputs [dict get $a1 inputs]
set used {}
set lifted 0
set still_used 0
set still_all 0
set spare_count 0
puts "\nSpares ($spare_prefix*)"
foreach name [lsort [dict keys $cells0]] {
  if {![string match $spare_prefix* $name] || ![dict exists $cells1 $name]} {
    continue
  }
  incr spare_count
  set master [lindex [dict get $cells1 $name] 0]
  set before [expr {[dict exists $pins0 $name] ? [dict get $pins0 $name] : {}}]
  set after [expr {[dict exists $pins1 $name] ? [dict get $pins1 $name] : {}}]
  set tied {}
  foreach pin [dict get $inputs $master] {
    if {[dict exists $after $pin] && [regexp $tie_pattern [dict get $after $pin]]} {
      lappend tied $pin
    }
  }
  incr still_all [llength $tied]
  if {$before eq $after} {
    continue
  }
  set group [lindex [split [string range $name [string length $spare_prefix] end] _] 0]
  lappend used $name
  puts "  $name $master, group $group"
  foreach pin [lsort [dict keys [dict merge $before $after]]] {
    set old [expr {[dict exists $before $pin] ? [dict get $before $pin] : ""}]
    set new [expr {[dict exists $after $pin] ? [dict get $after $pin] : ""}]
    if {$old eq $new} {
      continue
    }
    if {[regexp $tie_pattern $old]} {
      incr lifted
      puts "    $pin: tie lifted from $old, joined [expr {$new eq "" ? "nothing (open)" : $new}]"
    } else {
      puts "    $pin: [expr {$old eq "" ? "open" : $old}] -> [expr {$new eq "" ? "open" : $new}]"
    }
  }
  if {[llength $tied]} {
    puts "    still on their tie: [join $tied {, }]"
    incr still_used [llength $tied]
  }
}
puts "  spares used: [llength $used] of $spare_count, ties lifted: $lifted"
puts "  spare inputs still on their tie: $still_used on the used spares, $still_all on all spares"
if {$spare_count == 0} {
  lappend failures "A0 has no spare cells ($spare_prefix*)"
}

# Compare the other cells' pins
set reconnected {}
dict for {name before} $pins0 {
  if {[string match $spare_prefix* $name] || ![dict exists $pins1 $name]} {
    continue
  }
  set after [dict get $pins1 $name]
  if {$before eq $after} {
    continue
  }
  foreach pin [lsort [dict keys [dict merge $before $after]]] {
    set old [expr {[dict exists $before $pin] ? [dict get $before $pin] : "open"}]
    set new [expr {[dict exists $after $pin] ? [dict get $after $pin] : "open"}]
    if {$old ne $new} {
      lappend reconnected "$name $pin: $old -> $new"
    }
  }
}
dict for {name after} $pins1 {
  if {![string match $spare_prefix* $name] && ![dict exists $pins0 $name] && [dict exists $cells0 $name]} {
    dict for {pin new} $after {
      lappend reconnected "$name $pin: open -> $new"
    }
  }
}
puts "\nPins of other cells"
show "reconnected (instance pin: old net -> new net)" $reconnected 50

# Diff the shapes owner by owner, sorted, so that only a change in the set
# of shapes counts and not one in the order that the wire is encoded
set shapes0 [dict get $a0 shapes]
set shapes1 [dict get $a1 shapes]
set rewired [dict create]
foreach owner [lsort -unique [concat [dict keys $shapes0] [dict keys $shapes1]]] {
  set old [expr {[dict exists $shapes0 $owner] ? [dict get $shapes0 $owner] : ""}]
  set new [expr {[dict exists $shapes1 $owner] ? [dict get $shapes1 $owner] : ""}]
  if {$old eq $new} {
    continue
  }
  set old [lsort [split [string trimright $old "\n"] "\n"]]
  set new [lsort [split [string trimright $new "\n"] "\n"]]
  set i 0
  set j 0
  set changed 0
  while {$i < [llength $old] || $j < [llength $new]} {
    set a [lindex $old $i]
    set b [lindex $new $j]
    if {$j >= [llength $new] || ($i < [llength $old] && [string compare $a $b] < 0)} {
      lappend removed([lindex $a 0]) $owner $a
      incr i
      incr changed
    } elseif {$i >= [llength $old] || [string compare $a $b] > 0} {
      lappend added([lindex $b 0]) $owner $b
      incr j
      incr changed
    } else {
      incr i
      incr j
    }
  }
  if {$changed} {
    dict set rewired $owner $changed
  }
}

# Compare the nets
set members0 [dict get $a0 members]
set members1 [dict get $a1 members]
set nets_added {}
set nets_removed {}
set nets_cut {}
set nets_joined {}
set nets_rerouted {}
set changed_nets {}
dict for {net connections} $members0 {
  if {![dict exists $members1 $net]} {
    lappend nets_removed $net
    lappend changed_nets $net
    continue
  }
  set new_list [dict get $members1 $net]
  if {$new_list eq $connections} {
    if {[dict exists $rewired $net]} {
      lappend nets_rerouted "$net ([dict get $rewired $net] shapes)"
      lappend changed_nets $net
    }
    continue
  }
  set lost {}
  set gained {}
  foreach member $connections {
    if {$member ni $new_list} {
      lappend lost -$member
    }
  }
  foreach member $new_list {
    if {$member ni $connections} {
      lappend gained +$member
    }
  }
  if {[llength $lost]} {
    lappend nets_cut "$net: [join [concat $lost $gained] { }]"
  } else {
    lappend nets_joined "$net: [join $gained { }]"
  }
  lappend changed_nets $net
}
dict for {net connections} $members1 {
  if {![dict exists $members0 $net]} {
    lappend nets_added "$net: [join $connections { }]"
    lappend changed_nets $net
  }
}
puts "\nNets"
show added $nets_added
show removed $nets_removed
show "cut (connections lost, and any gained)" $nets_cut
show "joined (connections gained)" $nets_joined
show "rerouted only (same connections, wires changed)" $nets_rerouted

# Sum the wire length of the changed nets on each layer
set layers [dict get $a1 layers]
if {$layers ne [dict get $a0 layers]} {
  lappend failures "the technologies' layers differ: [dict get $a0 layers] in A0, $layers in A1"
}
set micron [expr {double([dict get $a1 micron])}]
puts "\nSignal wire on the [llength $changed_nets] changed nets (um, vias by cut layer)"
puts [format "  %-6s %12s %12s" layer A0 A1]
set lengths0 [dict get $a0 lengths]
set lengths1 [dict get $a1 lengths]
foreach layer $layers {
  set sum0 0
  set sum1 0
  foreach net $changed_nets {
    if {[dict exists $lengths0 $net $layer]} {
      incr sum0 [dict get $lengths0 $net $layer]
    }
    if {[dict exists $lengths1 $net $layer]} {
      incr sum1 [dict get $lengths1 $net $layer]
    }
  }
  if {$sum0 == 0 && $sum1 == 0} {
    continue
  }
  if {[string match V* $layer]} {
    puts [format "  %-6s %12d %12d" $layer $sum0 $sum1]
  } else {
    puts [format "  %-6s %12.3f %12.3f" $layer [expr {$sum0 / $micron}] [expr {$sum1 / $micron}]]
  }
}

# Check each mask layer
puts "\nMask layers (shapes added and removed, by box)"
set masks_changed {}
set held_changed {}
foreach layer $layers {
  # Pair a removed and an added shape with the same box: the shape only
  # passed to another net, as where a spare pin's via now serves the fix
  # net instead of the tie net, and the mask keeps it
  set old_boxes [dict create]
  if {[info exists removed($layer)]} {
    foreach {owner record} $removed($layer) {
      dict lappend old_boxes [lrange $record 2 5] [list $owner [lindex $record 1]]
    }
  }
  set passed 0
  set added_shapes {}
  if {[info exists added($layer)]} {
    foreach {owner record} $added($layer) {
      set box [lrange $record 2 5]
      if {![dict exists $old_boxes $box]} {
        lappend added_shapes $owner "+[lrange $record 1 end]"
        continue
      }
      set rest [lrange [dict get $old_boxes $box] 1 end]
      if {[llength $rest]} {
        dict set old_boxes $box $rest
      } else {
        dict unset old_boxes $box
      }
      incr passed
    }
  }
  set removed_shapes {}
  dict for {box shapes} $old_boxes {
    foreach item $shapes {
      lassign $item owner kind
      lappend removed_shapes $owner "-$kind $box"
    }
  }

  # Drop the M1 shapes that lie inside the M1 pin shapes of their own net,
  # such as a V1 via's enclosure on a spare pin: the cell draws that metal
  # already, so the mask keeps its shape
  set inside 0
  if {$layer eq "M1"} {
    foreach side {added_shapes removed_shapes} block [list [dict get $a1 block] [dict get $a0 block]] {
      set kept {}
      foreach {owner shape} [set $side] {
        if {[inside_pin $block $owner [lrange $shape 1 4]]} {
          incr inside
        } else {
          lappend kept $owner $shape
        }
      }
      set $side $kept
    }
  }
  # Set apart the M1 landings of V1 vias on pins of their own net. A
  # landing is wider than a horizontal pin bar, so it draws new M1 beside
  # the pin, which any via down to a changed pin brings along.
  set landings 0
  set landing_owners {}
  if {$layer eq "M1"} {
    foreach side {added_shapes removed_shapes} block [list [dict get $a1 block] [dict get $a0 block]] {
      foreach {owner shape} [set $side] {
        if {[string range [lindex $shape 0] 1 end] eq "via" && [on_pin $block $owner [lrange $shape 1 4]]} {
          incr landings
          lappend landing_owners $owner
        }
      }
    }
  }
  set owners [dict create]
  foreach {owner box} [concat $added_shapes $removed_shapes] {
    dict incr owners $owner
  }
  set plus [expr {[llength $added_shapes] / 2}]
  set minus [expr {[llength $removed_shapes] / 2}]
  if {$layer in $held_layers} {
    set role held
  } elseif {$layer in $free_layers} {
    set role free
  } else {
    set role "outside the change"
  }
  set moved_note [expr {$passed ? ", $passed passed to another net" : ""}]
  if {$inside} {
    append moved_note ", $inside inside their cells' pins"
  }
  if {$plus == 0 && $minus == 0} {
    puts [format "  %-4s unchanged (%s)%s" $layer $role $moved_note]
    continue
  }
  lappend masks_changed $layer
  set others [lsearch -all -inline -not -regexp [dict keys $owners] $tie_pattern]
  set note ""
  if {$layer in {M1 V1} && ![llength $others]} {
    set note ", changed only at tie nets"
  }
  if {$landings} {
    append note ", $landings of them V1 landings on pins of their own net"
  }
  puts [format "  %-4s +%d -%d shapes (%s)%s%s" $layer $plus $minus $role $note $moved_note]
  foreach owner [lrange [dict keys $owners] 0 9] {
    puts "         $owner: [dict get $owners $owner]"
  }
  if {[dict size $owners] > 10} {
    puts "         ... and [expr {[dict size $owners] - 10}] more"
  }
  if {$role eq "held"} {
    lappend held_changed $layer
    lappend failures "held layer $layer changed: +$plus -$minus shapes"
  } elseif {$role ne "free"} {
    lappend failures "layer $layer, outside the metal-only layers $free_layers, changed: +$plus -$minus shapes"
  } elseif {$layer eq "M1"} {
    set count 0
    set stray {}
    foreach side {added_shapes removed_shapes} block [list [dict get $a1 block] [dict get $a0 block]] {
      foreach {owner shape} [set $side] {
        if {[regexp $tie_pattern $owner]} {
          continue
        }
        if {[string range [lindex $shape 0] 1 end] eq "via" && [on_pin $block $owner [lrange $shape 1 4]]} {
          continue
        }
        lappend stray $owner
        if {[incr count] <= 10} {
          puts "         neither at a tie nor a landing on a pin: $owner $shape"
        }
      }
    }
    set stray [lsort -unique $stray]
    if {[llength $stray]} {
      lappend failures "M1 changed on [llength $stray] owners that are no tie net, away from their pins: [lrange $stray 0 4]"
    }
  }
}
foreach layer $held_layers {
  if {$layer ni $layers} {
    lappend failures "held layer $layer is not in the technology"
  }
}
set masks_note [expr {[llength $masks_changed] ? $masks_changed : "none"}]
set held_note [expr {[llength $held_changed] ? "held CHANGED: $held_changed" : "held unchanged: $held_layers"}]
puts "  masks changed: $masks_note"
puts "  held masks: $held_layers, [expr {[llength $held_changed] ? "changed: $held_changed" : "unchanged"}]"

# Check the die and the block pins
set port_changes {}
set ports0 [dict get $a0 ports]
set ports1 [dict get $a1 ports]
foreach port [lsort -unique [concat [dict keys $ports0] [dict keys $ports1]]] {
  if {![dict exists $ports0 $port]} {
    lappend port_changes "$port added"
  } elseif {![dict exists $ports1 $port]} {
    lappend port_changes "$port removed"
  } elseif {[dict get $ports0 $port] ne [dict get $ports1 $port]} {
    lappend port_changes "$port: net [dict get $ports0 $port] -> [dict get $ports1 $port]"
  } elseif {[dict exists $rewired port:$port]} {
    lappend port_changes "$port: pin shapes changed"
  }
}
puts "\nBlock"
puts "  die: [dict get $a0 die] in A0, [expr {[dict get $a1 die] eq [dict get $a0 die] ? "the same" : [dict get $a1 die]}] in A1"
if {[dict get $a1 die] ne [dict get $a0 die]} {
  lappend failures "the die area changed"
}
show "block pins changed" $port_changes
if {[llength $port_changes]} {
  lappend failures "[llength $port_changes] block pins changed"
}

# Derive the front-end layers from the cells
if {$cell_changes == 0} {
  puts "  front-end layers: unchanged, derived: every cell, fill and tap has its master, place and orientation of A0"
} else {
  puts "  front-end layers: CHANGED, derived: $cell_changes cell changes"
}

# Summarize
set cells_note [expr {$cell_changes == 0 ? "cells unchanged" : "$cell_changes cell changes"}]
puts ""
puts "a1_count: [llength $used] spares used, $lifted ties lifted, [llength $nets_added] nets added, [llength $nets_removed] removed,\
  [llength $nets_cut] cut, [llength $nets_joined] joined, [llength $nets_rerouted] rerouted only, [llength $reconnected] other pins reconnected;\
  $cells_note; masks changed: $masks_note; $held_note"
progress "a1_count: done"
if {[llength $failures]} {
  foreach failure $failures {
    puts "a1_count: FAIL, $failure"
  }
  error "a1_count: FAIL, [llength $failures] rules broken"
}
puts "a1_count: PASS"
