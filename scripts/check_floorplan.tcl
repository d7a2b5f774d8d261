# Floorplan and scan check

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

# Take the database from CHECK_ODB, the placed one by default
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/4_place.odb"}]
open_stage $odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set failures 0

proc pass {message} {
  puts "  ok    $message"
}

proc fail {message} {
  puts "  FAIL  $message"
  incr ::failures
}

proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $message
  } else {
    fail $message
  }
}

proc um {value} {
  return [expr {$value / double($::micron)}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc on_grid {value origin step} {
  set steps [expr {($value - $origin) / $step}]
  return [expr {abs($steps - round($steps)) < 1e-6}]
}

puts "check_floorplan: $odb"
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set row [lindex [$block getRows] 0]
set site_width [um [[$row getSite] getWidth]]
set row_height [um [[$row getSite] getHeight]]

# Check the outline and utilization
puts "outline"
set aspect [expr {$die_width / $die_height}]
expect {abs($aspect - [setting FLOOR_ASPECT]) <= 0.15} [format "aspect ratio %.3f, target %s" $aspect [setting FLOOR_ASPECT]]
set summary $build_dir/reports/floorplan.txt
if {[file exists $summary]} {
  set text [read [set channel [open $summary]]]
  close $channel
  regexp {utilization_pct (\S+)} $text -> synthesized
  expect {abs($synthesized - [setting FLOOR_UTILIZATION]) <= 1.5} \
    "utilization at floorplan $synthesized%, target [setting FLOOR_UTILIZATION]%"
} else {
  fail "no floorplan summary in $summary"
}
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "  info  utilization of this database %.1f%%" [expr {100 * $used / $core_area}]]

# Check the keep-out at the bottom-right corner
puts "keep-out"
set keepout_width [expr {$die_width / [setting FLOOR_KEEPOUT_WIDTH_DIVISOR] + [setting FLOOR_KEEPOUT_EXTRA]}]
set keepout_height [expr {$die_height / [setting FLOOR_KEEPOUT_HEIGHT_DIVISOR] + [setting FLOOR_KEEPOUT_EXTRA]}]
set keepout ""
foreach blockage [$block getBlockages] {
  lassign [box_um [$blockage getBBox]] x0 y0 x1 y1
  if {abs($x1 - $die_x1) < 1e-3 && abs($y0 - $die_y0) < 1e-3 && ![$blockage isSoft]} {
    set keepout [list $x0 $y0 $x1 $y1]
  }
}
if {$keepout eq ""} {
  fail "no hard placement blockage at the bottom-right corner"
  set keepout [list [expr {$die_x1 - $keepout_width}] $die_y0 $die_x1 [expr {$die_y0 + $keepout_height}]]
} else {
  lassign $keepout x0 y0 x1 y1
  expect {$x1 - $x0 >= $keepout_width - 1e-3 && $x1 - $x0 <= $keepout_width + $site_width + 1e-3} \
    [format "width %.2f um, target W/6 + 5 = %.2f um" [expr {$x1 - $x0}] $keepout_width]
  expect {$y1 - $y0 >= $keepout_height - 1e-3 && $y1 - $y0 <= $keepout_height + $row_height + 1e-3} \
    [format "height %.2f um, target H/4 + 5 = %.2f um" [expr {$y1 - $y0}] $keepout_height]
}
set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [box_um [$inst getBBox]] $keepout]} {
    lappend intruders [$inst getName]
  }
}
expect {[llength $intruders] == 0} "no cell or macro in it ([llength $intruders] found [lrange $intruders 0 2])"
set rows_inside 0
foreach candidate [$block getRows] {
  if {[overlaps [box_um [$candidate getBBox]] $keepout]} {
    incr rows_inside
  }
}
expect {$rows_inside == 0} "no rows in it ($rows_inside found)"
foreach layer {M1 M2 M3 M4} {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $layer} {
      continue
    }
    lassign [box_um $box] x0 y0 x1 y1
    lassign $keepout kx0 ky0 kx1 ky1
    if {$x0 <= $kx0 + 1e-3 && $y0 <= $ky0 + 1e-3 && $x1 >= $kx1 - 1e-3 && $y1 >= $ky1 - 1e-3} {
      set covered 1
    }
  }
  expect {$covered} "routing blockage on $layer"
}
set low_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set layer [[[expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}] getBottomLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if {$layer in {M1 M2 M3 M4} && [overlaps [box_um $box] $keepout]} {
        incr low_shapes
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] in {M1 M2 M3 M4}
          && [overlaps [list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]] $keepout]} {
        incr low_shapes
      }
    }
  }
}
expect {$low_shapes == 0} "no supply or signal shapes below M5 in it ($low_shapes found)"

# Check the pins against their edges and layers
puts "pins"
lassign $keepout keepout_left
proc pin_place {name} {
  set bterm [$::block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [box_um $box] x0 y0 x1 y1
      return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [[$box getTechLayer] getName]]
    }
  }
  return ""
}
proc edge_of {x y} {
  set distances [list [expr {$y - $::die_y0}] bottom [expr {$::die_y1 - $y}] top [expr {$x - $::die_x0}] left [expr {$::die_x1 - $x}] right]
  return [lindex [lsort -real -stride 2 -index 0 $distances] 1]
}
set misplaced {}
set lane_spans {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set place [pin_place $name]
  if {$place eq ""} {
    lappend misplaced "$name unplaced"
    continue
  }
  lassign $place x y layer
  set edge [edge_of $x $y]
  if {[string match mx_* $name]} {
    set wanted [list top [setting FLOOR_PIN_VERTICAL]]
  } elseif {[string match ol_* $name]} {
    set wanted [list bottom [setting FLOOR_PIN_VERTICAL]]
    if {$x >= $keepout_left} {
      lappend misplaced "$name under the keep-out"
    }
    regexp {\[(\d+)\]} $name -> bit
    set lane [expr {[string match ol_data* $name] ? $bit / 64 : $bit}]
    dict lappend lane_spans $lane $x
  } else {
    set wanted [list left [setting FLOOR_PIN_HORIZONTAL]]
  }
  if {[list $edge $layer] ne $wanted} {
    lappend misplaced "$name on $edge $layer"
  }
}
expect {[llength $misplaced] == 0} "every pin on its edge and layer ([llength $misplaced] off: [lrange $misplaced 0 3])"
set ordered 1
for {set lane 0} {$lane < 3} {incr lane} {
  if {[tcl::mathfunc::max {*}[dict get $lane_spans $lane]] >= [tcl::mathfunc::min {*}[dict get $lane_spans [expr {$lane + 1}]]]} {
    set ordered 0
  }
}
expect {$ordered} "output lanes 0 to 3 from left to right"
set third [expr {$die_height / 3.0}]
set clock_rows {}
foreach {clock low high} [list hclk [expr {2 * $third}] $die_y1 core_clk $third [expr {2 * $third}] word_clk $die_y0 $third] {
  lassign [pin_place $clock] x y
  expect {$y >= $low && $y <= $high} [format "%s at %.1f um on the left edge, within %.1f to %.1f um" $clock $y $low $high]
}
set bus_low {}
foreach bterm [$block getBTerms] {
  if {[regexp {^h(sel|addr|trans|write|size|wdata|ready|readyout|resp|rdata|resetn)} [$bterm getName]]} {
    lappend bus_low [lindex [pin_place [$bterm getName]] 1]
  }
}
expect {[tcl::mathfunc::min {*}$bus_low] >= 2 * $third} "AHB-Lite pins in the top third of the left edge"

# Check the macros
puts "macros"
set clusters [dict create]
set macro_boxes {}
set bad_orient {}
set off_grid {}
set outside {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  set box [box_um [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  set orient [$inst getOrient]
  if {$orient ni {R0 R180 MX MY}} {
    lappend bad_orient "$name $orient"
  }
  if {![on_grid $x0 $core_x0 $site_width] || ![on_grid $y0 $core_y0 $row_height]} {
    lappend off_grid $name
  }
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    lappend outside $name
  }
  lappend macro_boxes [list $name $box]
  regexp {lanes\[(\d+)\]} $name -> lane
  if {[regexp {banks\[(\d+)\]} $name -> bank]} {
    dict lappend clusters $lane [list bank $bank $box $orient]
  } else {
    dict lappend clusters $lane [list index 0 $box $orient]
  }
}
expect {[llength $macro_boxes] == 20} "20 macros ([llength $macro_boxes] found)"
expect {[llength $bad_orient] == 0} "orientations R0, R180, MX or MY only ([lrange $bad_orient 0 3])"
expect {[llength $off_grid] == 0} "on the placement grid ([llength $off_grid] off)"
expect {[llength $outside] == 0} "inside the core ([llength $outside] outside)"
set overlapping {}
foreach a $macro_boxes {
  foreach b $macro_boxes {
    if {[lindex $a 0] < [lindex $b 0] && [overlaps [lindex $a 1] [lindex $b 1]]} {
      lappend overlapping "[lindex $a 0] [lindex $b 0]"
    }
  }
}
expect {[llength $overlapping] == 0} "no macros overlap ([llength $overlapping] pairs)"
set previous_right $core_x0
for {set lane 0} {$lane < 4} {incr lane} {
  set banks {}
  set index ""
  foreach member [dict get $clusters $lane] {
    lassign $member kind number box orient
    if {$kind eq "bank"} {
      lappend banks [list $number $box $orient]
    } else {
      set index $box
    }
  }
  lassign {1e9 1e9 -1e9 -1e9} left bottom right top
  set facing 1
  foreach bank $banks {
    lassign $bank number box orient
    lassign $box x0 y0 x1 y1
    set left [expr {min($left, $x0)}]
    set right [expr {max($right, $x1)}]
    set top [expr {max($top, $y1)}]
    if {$orient ne [expr {$number % 2 == 0 ? "MY" : "R0"}]} {
      set facing 0
    }
  }
  expect {$facing} "lane $lane banks mirrored so that their pins face the channel"
  lassign $index ix0 iy0 ix1 iy1
  expect {$iy0 >= $top && ($ix0 + $ix1) / 2 > $left && ($ix0 + $ix1) / 2 < $right} "lane $lane index above its cluster"
  expect {$left >= $previous_right} "lane $lane cluster [expr {$lane ? "right of lane [expr {$lane - 1}]" : "inside the core"}]"
  expect {$right <= $keepout_left} "lane $lane cluster left of the keep-out"
  set previous_right $right
}

# Check the signal routing layers
puts "routing layers"
set lowest [[[ord::get_db_tech] findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
expect {[regexp {^M[1-7]$} $lowest] && $highest eq "M7"} "signal layers $lowest to $highest within M1 to M7"
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} {
        incr high_wires
      }
    }
  }
}
expect {$high_wires == 0} "no signal wire above M7"

# Check the scan chains by tracing them from port to port
puts "scan chains"
set sync_stage [format {\.%s(\[\d+\])?_reg$} [setting SCAN_SYNC_REGISTER]]
# Follow a net through the buffers that repair may have put on it
proc buffered_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend nets {*}[buffered_nets [$output getNet]]
      }
    }
  }
  return $nets
}
proc scan_load {net} {
  foreach reached [buffered_nets $net] {
    foreach iterm [$reached getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [$iterm getInst]
      }
    }
  }
  return ""
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set first_net [[$block findBTerm {scan_in[0]}] getNet]
if {$first_net eq "NULL" || [scan_load $first_net] eq ""} {
  puts "  info  chains not stitched yet, $scan_flops scan flops"
} else {
  set expected_clocks {}
  foreach {clock count} [list core_clk [setting SCAN_CHAINS_CORE] word_clk [setting SCAN_CHAINS_WORD] hclk [setting SCAN_CHAINS_HCLK]] {
    lappend expected_clocks {*}[lrepeat $count $clock]
  }
  set chained 0
  for {set chain 0} {$chain < [llength $expected_clocks]} {incr chain} {
    set clock [lindex $expected_clocks $chain]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set wrong_clock 0
    set last ""
    while {$net ne "NULL" && [set inst [scan_load $net]] ne ""} {
      incr length
      if {[clock_port [$inst findITerm CLK]] ne $clock} {
        incr wrong_clock
      }
      set last $inst
      set net [[$inst findITerm QN] getNet]
      if {$length > $scan_flops} {
        break
      }
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set closed [expr {$last ne "" && [$scan_out getNet] in [buffered_nets [[$last findITerm QN] getNet]]}]
    set last_name [expr {$last eq "" ? "" : [string map {\\ ""} [$last getName]]}]
    set ends_on_sync [regexp $sync_stage $last_name]
    set enabled [expr {$last ne "" && [[$last findITerm SE] getNet] ne "NULL"}]
    expect {$closed && $wrong_clock == 0 && !$ends_on_sync && $enabled} \
      "chain $chain: $length flops on $clock, ends at scan_out\[$chain\] on [expr {$ends_on_sync ? "a synchronizer first stage" : "no synchronizer first stage"}]"
    incr chained $length
  }
  expect {$chained == $scan_flops} "every scan flop on a chain ($chained of $scan_flops)"
}

# Check the spare cells: complete groups, fixed, tied, clocked, outside
# every spare zone and out of the scan chains
puts "spare cells"
set prefix [setting SPARE_PREFIX]
set mix [dict create]
foreach item [setting SPARE_MIX] {
  lassign [split $item :] cell number
  dict set mix $cell[setting SPARE_CELL_SUFFIX] $number
}
dict set mix [setting SPARE_TIE] [setting SPARE_ROWS]
set barred [concat [setting REPAIR_DONT_USE] [setting SPARE_BANNED] *_SL]
set zones [spare_zones $block]
set groups [dict create]
set counts [dict create]
set spare_area 0.0
set logic_area 0.0
set loose {}
set untied {}
set unclocked {}
set driven {}
set in_zone {}
set barred_cells {}
set unsupplied {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set name [$inst getName]
  if {![regexp "^${prefix}(\\d+)_" $name -> group]} {
    set logic_area [expr {$logic_area + $area}]
    continue
  }
  set spare_area [expr {$spare_area + $area}]
  dict incr groups $group
  dict set counts $group [$master getName] [expr {[dict exists $counts $group [$master getName]] ? [dict get $counts $group [$master getName]] + 1 : 1}]
  foreach pattern $barred {
    if {[string match $pattern [$master getName]]} {
      lappend barred_cells $name
    }
  }
  if {![$inst isFixed]} {
    lappend loose $name
  }
  set box [box_um [$inst getBBox]]
  foreach zone $zones {
    if {[overlaps $box [lrange $zone 1 4]]} {
      lappend in_zone "$name in [lindex $zone 0]"
    }
  }
  set is_tie [expr {[$master getName] eq [setting SPARE_TIE]}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unsupplied "$name/[[$iterm getMTerm] getName]"
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {$is_tie} {
        if {$net eq "NULL" || ![$net isDoNotTouch] || ![$inst isDoNotTouch]} {
          lappend untied "$name/$pin is not a dont_touch tie"
        } elseif {[$block findInst [$net getName]] ne "NULL"} {
          lappend untied "$name/$pin drives a net named like an instance, which Verilog refuses"
        }
      } elseif {$net ne "NULL"} {
        lappend driven "$name/$pin"
      }
      continue
    }
    if {$pin eq "CLK"} {
      if {[clock_port $iterm] ni {core_clk word_clk hclk}} {
        lappend unclocked $name
      }
      continue
    }
    set source ""
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set source [$other getInst]
        }
      }
    }
    if {$source eq "" || [[$source getMaster] getName] ne [setting SPARE_TIE] ||
        ![string match "${prefix}${group}_*" [$source getName]]} {
      lappend untied "$name/$pin"
    }
  }
}
set group_count [dict size $groups]
expect {$group_count > 0} "$group_count spare groups, [expr {int([tcl::mathop::+ 0 {*}[dict values $groups]])}] cells named $prefix*"
set incomplete {}
dict for {group cells} $counts {
  if {[lsort -stride 2 [dict get $counts $group]] ne [lsort -stride 2 $mix]} {
    lappend incomplete $group
  }
}
expect {![llength $incomplete]} "every group holds the mix and [setting SPARE_ROWS] tie cells[expr {[llength $incomplete] ? ", not [lrange $incomplete 0 4]" : ""}]"
set share [expr {$logic_area > 0 ? 100 * $spare_area / $logic_area : 0}]
expect {$share >= [setting CHECK_SPARE_SHARE_MIN] && $share <= [setting CHECK_SPARE_SHARE_MAX]} \
  [format "spares %.1f um2, %.2f%% of the logic cells' area, planned %s%% to %s%%" $spare_area $share [setting CHECK_SPARE_SHARE_MIN] [setting CHECK_SPARE_SHARE_MAX]]
expect {![llength $barred_cells]} "no spare of a barred or SLVT cell[expr {[llength $barred_cells] ? ": [lrange $barred_cells 0 4]" : ""}]"
expect {![llength $unsupplied]} "every spare on VDD and VSS[expr {[llength $unsupplied] ? ", [llength $unsupplied] pins open: [lrange $unsupplied 0 2]" : ""}]"
expect {![llength $loose]} "every spare fixed[expr {[llength $loose] ? ", not [lrange $loose 0 4]" : ""}]"
expect {![llength $untied]} "every spare input on its group's tie cell[expr {[llength $untied] ? ", not [lrange $untied 0 4]" : ""}]"
expect {![llength $driven]} "every spare output open[expr {[llength $driven] ? ", not [lrange $driven 0 4]" : ""}]"
expect {![llength $unclocked]} "every spare flop clocked from a clock port[expr {[llength $unclocked] ? ", not [lrange $unclocked 0 4]" : ""}]"
expect {![llength $in_zone]} "no spare in the keep-out, a macro halo or a read-bus channel[expr {[llength $in_zone] ? ": [lrange $in_zone 0 4]" : ""}]"

# Measure how far each unit's registers lie from their nearest spare group.
# Registers in the macro band, in the read-bus channels or between the bank
# rows, are reported apart, because no spare fits there and their nearest
# group stands above or below the band.
set centres {}
dict for {group cells} $counts {
  set tie [$block findInst ${prefix}${group}_tie0]
  if {$tie ne "NULL"} {
    lappend centres [lrange [box_um [$tie getBBox]] 0 1]
  }
}
set band {1e9 1e9 -1e9 -1e9}
foreach zone [lsearch -all -inline -glob -index 0 $zones "macro *"] {
  lassign $zone name x0 y0 x1 y1
  set band [list [expr {min([lindex $band 0], $x0)}] [expr {min([lindex $band 1], $y0)}] \
    [expr {max([lindex $band 2], $x1)}] [expr {max([lindex $band 3], $y1)}]]
}
set reach [dict create]
set band_reach 0
foreach inst [$block getInsts] {
  set unit [unit_of [$inst getName]]
  if {$unit eq "" || [$inst findITerm CLK] eq "NULL" || ![llength $centres]} {
    continue
  }
  set box [box_um [$inst getBBox]]
  lassign $box x y
  set nearest 1e9
  foreach centre $centres {
    lassign $centre cx cy
    set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
  }
  if {[overlaps $box $band]} {
    set band_reach [expr {max($band_reach, $nearest)}]
  } else {
    dict lappend reach $unit $nearest
  }
}
set farthest ""
set farthest_distance 0
dict for {unit distances} $reach {
  set sorted [lsort -real $distances]
  set p90 [lindex $sorted [expr {int(0.9 * ([llength $sorted] - 1))}]]
  if {$p90 > $farthest_distance} {
    set farthest $unit
    set farthest_distance $p90
  }
}
expect {[dict size $reach] > 0 && $farthest_distance <= [setting CHECK_SPARE_REACH]} \
  [format "nine in ten registers of every unit outside the macro band within %.1f um of a spare group (%s), limit %s um" $farthest_distance $farthest [setting CHECK_SPARE_REACH]]
puts [format "  info  registers in the macro band up to %.1f um from a spare group" $band_reach]
if {$scan_flops > 0} {
  set spare_scan 0
  foreach inst [$block getInsts] {
    if {[string match $prefix* [$inst getName]] && [$inst findITerm SI] ne "NULL"} {
      incr spare_scan
    }
  }
  expect {$spare_scan == 0} "no spare flop on a scan chain"
}

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
