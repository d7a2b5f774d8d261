# Damaged revision A1 for the change record

source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow settings.tcl]

read_db $::env(DAMAGE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set prefix [setting SPARE_PREFIX]

# Start a wire on a net, or carry on with the one it has
proc wire_of {net} {
  set wire [$net getWire]
  set encoder [odb::dbWireEncoder]
  if {$wire eq "NULL"} {
    $encoder begin [odb::dbWire_create $net]
  } else {
    $encoder append $wire
  }
  return $encoder
}

# Return the centre of a pin's largest M1 shape, where a V1 via lands
# inside the pin
proc pin_point {iterm} {
  set best 0
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    set area [expr {[$rect dx] * [$rect dy]}]
    if {[$layer getName] eq "M1" && $area > $best} {
      set best $area
      set point [list [expr {([$rect xMin] + [$rect xMax]) / 2}] [expr {([$rect yMin] + [$rect yMax]) / 2}]]
    }
  }
  return $point
}

# Read a wire path by path, as encoder commands. The router writes each
# segment and via as a path of its own, so no junctions are expected.
proc wire_paths {wire} {
  foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
    set opcode([set odb::dbWireDecoder_$name]) $name
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path {}
  while 1 {
    set op $opcode([$decoder next])
    switch $op {
      PATH {
        if {[llength $path]} {
          lappend paths $path
        }
        set path [list [list newPath [$decoder getLayer] [$decoder getWireType]]]
      }
      RULE {
        lset path 0 [concat [lindex $path 0] [list [$decoder getRule]]]
      }
      POINT {
        lappend path [list addPoint {*}[$decoder getPoint]]
      }
      POINT_EXT {
        lappend path [list addPoint {*}[$decoder getPoint_ext]]
      }
      VIA {
        lappend path [list addVia [$decoder getVia]]
      }
      TECH_VIA {
        lappend path [list addTechVia [$decoder getTechVia]]
      }
      RECT {
        set index [$decoder getJunctionId]
        lappend path [list addRect [$wire getData $index] [$wire getData [incr index]] \
          [$wire getData [incr index]] [$wire getData [incr index]]]
      }
      ITERM {
        lappend path [list addITerm [$decoder getITerm]]
      }
      BTERM {
        lappend path [list addBTerm [$decoder getBTerm]]
      }
      END_DECODE {
        if {[llength $path]} {
          lappend paths $path
        }
        return $paths
      }
      default {
        error "damage_a1: [[$wire getNet] getName] has a $op in its wire"
      }
    }
  }
}

# Lift a spare NAND input off its tie onto a new net
set nand ""
foreach inst [$block getInsts] {
  if {[string match ${prefix}00_nand2x1_* [$inst getName]]} {
    set nand $inst
    break
  }
}
if {$nand eq ""} {
  error "damage_a1: no spare NAND in group 00"
}
set pin [$nand findITerm A]
set tie_net [$pin getNet]
$nand setDoNotTouch 0
$tie_net setDoNotTouch 0
set fix_net [odb::dbNet_create $block a1_test_fix]
$pin connect $fix_net

# Take the tie net's V1 via off the pin, if it is routed, and rewrite the
# rest of its wire as it was. Its M2 stays, so the test copy is not clean.
lassign [pin_point $pin] x y
set wire [$tie_net getWire]
if {$wire ne "NULL"} {
  set kept {}
  foreach path [wire_paths $wire] {
    lassign $path start point via
    if {[llength $path] == 3 && [[lindex $start 1] getName] eq "M1" && [lindex $via 0] eq "addTechVia"} {
      lassign $point command px py
      foreach geometry [$pin getGeometries] {
        lassign $geometry layer rect
        if {[$layer getName] eq "M1" && [$rect xMin] <= $px && $px <= [$rect xMax] && [$rect yMin] <= $py && $py <= [$rect yMax]} {
          lassign [list $px $py] x y
          puts "damage_a1: took the V1 via at $px $py off [$tie_net getName]"
          set path {}
          break
        }
      }
    }
    if {[llength $path]} {
      lappend kept $path
    }
  }
  odb::dbWire_destroy $wire
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $tie_net]
  foreach path $kept {
    foreach command $path {
      $encoder {*}$command
    }
  }
  $encoder end
}

# Wire the new net from a V1 via on the pin up to M3
set encoder [wire_of $fix_net]
$encoder newPath [$tech findLayer M1] ROUTED
$encoder addPoint $x $y
$encoder addTechVia [$tech findVia VIA12]
$encoder addPoint [expr {$x + 432}] $y
$encoder addTechVia [$tech findVia VIA23]
$encoder addPoint [expr {$x + 432}] [expr {$y + 540}]
$encoder end
puts "damage_a1: lifted [$nand getName]/A off [$tie_net getName] onto [$fix_net getName], wired on V1 to M3"

# Draw an M1 stub on the tie net out of its tie cell's pin, as a cut of a
# tie net's M1 would change M1
foreach iterm [$tie_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set tie_pin $iterm
  }
}
lassign [pin_point $tie_pin] x y
set encoder [wire_of $tie_net]
$encoder newPath [$tech findLayer M1] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 108}] $y
$encoder end
puts "damage_a1: drew an M1 stub on [$tie_net getName] at [[$tie_pin getInst] getName]"

if {[info exists ::env(DAMAGE_LEGAL)] && $::env(DAMAGE_LEGAL) ne ""} {
  write_db $::env(DAMAGE_LEGAL)
  puts "damage_a1: wrote the legal change alone to $::env(DAMAGE_LEGAL)"
}

# Move a logic cell by one site
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"
      && ![string match $prefix* [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $site_width}] $y
    puts "damage_a1: moved [$inst getName] from $x $y by $site_width"
    break
  }
}

# Carry the fix net up to M5, a held layer
lassign [pin_point $pin] x y
set encoder [wire_of $fix_net]
$encoder newPath [$tech findLayer M5] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 1080}]
$encoder end
puts "damage_a1: added an M5 wire to [$fix_net getName]"

# Run the fix net on M1 out of the spare pin, where only tie nets may change
set encoder [wire_of $fix_net]
$encoder newPath [$tech findLayer M1] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x - 216}] $y
$encoder end
puts "damage_a1: added an M1 wire to [$fix_net getName] out of [$nand getName]/A"

write_db $::env(DAMAGE_OUT)
puts "damage_a1: wrote $::env(DAMAGE_OUT)"
