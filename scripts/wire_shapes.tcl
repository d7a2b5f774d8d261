# Shapes of routed wires, vias and boxes in odb
#
# Each proc hands every shape to a proc named shape, which the sourcing
# script defines: shape OWNER KIND LAYER X0 Y0 X1 Y1. The script also sets
# ::decoder to an odb::dbWireDecoder, and clears ::via_cache and ::via_cut
# for each database it reads.

# Name the wire decoder's opcodes
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  set opcode([set odb::dbWireDecoder_$name]) $name
}

# Return a via's boxes as layer and box, relative to its origin, on the
# layers of ::via_layers where that array is set
proc via_boxes {via} {
  if {![info exists ::via_cache($via)]} {
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {![array exists ::via_layers] || [info exists ::via_layers($layer)]} {
        lappend boxes $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    set ::via_cache($via) $boxes
    set ::via_cut($via) [[[$via getBottomLayer] getUpperLayer] getName]
  }
  return $::via_cache($via)
}

# Record a via's boxes at its place
proc via_shapes {owner kind via x y} {
  foreach {layer x0 y0 x1 y1} [via_boxes $via] {
    shape $owner $kind $layer [expr {$x0 + $x}] [expr {$y0 + $y}] [expr {$x1 + $x}] [expr {$y1 + $y}]
  }
}

# Record a box that may be a via
proc box_shapes {owner kind box} {
  if {[$box isVia]} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    via_shapes $owner $kind $via {*}[$box getViaXY]
  } else {
    shape $owner $kind [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Record the shapes of a routed wire as dbWireShapeItr gives them, and sum
# its length by layer and its vias by cut layer. The iterator is not in the
# Tcl API, and the decoder's getRect needs output arguments, so a patch's
# offsets are read from the wire's data instead.
proc wire_shapes {owner wire} {
  set decoder $::decoder
  $decoder begin $wire
  set lengths [dict create]
  while 1 {
    set op $::opcode([$decoder next])
    switch $op {
      PATH - SHORT - VWIRE - JUNCTION {
        set layer [$decoder getLayer]
        set name [$layer getName]
        set half [expr {[$layer getWidth] / 2}]
        set rule 0
        set count 0
        set last_ext ""
      }
      RULE {
        set half [expr {[[$decoder getRule] getWidth] / 2}]
        set rule 1
      }
      POINT - POINT_EXT {
        set ext ""
        lassign [expr {$op eq "POINT" ? [$decoder getPoint] : [$decoder getPoint_ext]}] x y ext
        if {[incr count] == 1} {
          lassign [list $x $y $ext] last_x last_y last_ext
          continue
        }
        if {$x == $last_x && $y == $last_y} {
          # A repeated point sets the extension of the next segment, or
          # clears it, or else stands for a square patch
          if {$ext ne ""} {
            set last_ext $ext
          } elseif {$last_ext ne ""} {
            set last_ext ""
          } else {
            shape $owner wire $name [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
          }
          continue
        }
        set start_ext [expr {$last_ext eq "" ? $half : $last_ext}]
        set end_ext [expr {$ext eq "" ? $half : $ext}]
        if {$x == $last_x && $last_y < $y} {
          shape $owner wire $name [expr {$x - $half}] [expr {$last_y - $start_ext}] [expr {$x + $half}] [expr {$y + $end_ext}]
        } elseif {$x == $last_x} {
          shape $owner wire $name [expr {$x - $half}] [expr {$y - $end_ext}] [expr {$x + $half}] [expr {$last_y + $start_ext}]
        } elseif {$last_x < $x} {
          shape $owner wire $name [expr {$last_x - $start_ext}] [expr {$y - $half}] [expr {$x + $end_ext}] [expr {$y + $half}]
        } else {
          shape $owner wire $name [expr {$x - $end_ext}] [expr {$y - $half}] [expr {$last_x + $start_ext}] [expr {$y + $half}]
        }
        dict incr lengths $name [expr {abs($x - $last_x) + abs($y - $last_y)}]
        lassign [list $x $y $ext] last_x last_y last_ext
      }
      VIA - TECH_VIA {
        set via [expr {$op eq "VIA" ? [$decoder getVia] : [$decoder getTechVia]}]
        via_shapes $owner via $via $last_x $last_y
        dict incr lengths $::via_cut($via)
        set layer [$decoder getLayer]
        set name [$layer getName]
        if {!$rule} {
          set half [expr {[$layer getWidth] / 2}]
        }
        set last_ext ""
      }
      RECT {
        set index [$decoder getJunctionId]
        set x0 [expr {$last_x + [$wire getData $index]}]
        set y0 [expr {$last_y + [$wire getData [incr index]]}]
        set x1 [expr {$last_x + [$wire getData [incr index]]}]
        set y1 [expr {$last_y + [$wire getData [incr index]]}]
        shape $owner wire $name [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]
      }
      END_DECODE {
        return $lengths
      }
    }
  }
}
