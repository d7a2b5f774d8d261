# Spare cells of hmc, for logic changes made in metal only
#
# Runs on the global placement, before legalization, clock trees and
# routing. For each unit and each clock domain of its registers, it puts
# spare groups near the registers of that domain: a unit gets one group for
# every SPARE_AREA_PER_GROUP um2 of its synthesized cells, shared out by the
# domains' register counts, and a domain with SPARE_MIN_FLOPS registers or
# more gets at least one. The groups sit at the centres of a k-means split
# of those registers, each moved to the nearest free place in the rows that
# is outside every spare zone (spare_zones in settings.tcl). A group holds
# the cells of SPARE_MIX in SPARE_ROWS abutted rows, each row with its own
# tie cell. Every spare input is tied to that cell, every output is left
# open, and each spare flop's clock pin joins the clock port of its domain,
# so that the clock tree reaches it. The spares are FIXED; the gates and tie
# cells are dont_touch, the flops are not, since a dont_touch flop stops the
# clock tree builder.

source [file join [file dirname [info script]] settings.tcl]

open_stage $build_dir/3_5_gplace.odb
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set prefix [setting SPARE_PREFIX]
set suffix [setting SPARE_CELL_SUFFIX]

proc um {value} {
  return [expr {$value / double($::micron)}]
}

# Read the mix, and refuse any cell that the flow or the late kit bars
set mix {}
set group_width 0.0
foreach item [setting SPARE_MIX] {
  lassign [split $item :] cell count
  set master [$db findMaster $cell$suffix]
  if {$master eq "NULL"} {
    error "spares: no cell $cell$suffix in the kit"
  }
  foreach pattern [concat [setting REPAIR_DONT_USE] [setting SPARE_BANNED]] {
    if {[string match $pattern $cell$suffix]} {
      error "spares: $cell$suffix matches the barred pattern $pattern"
    }
  }
  for {set i 0} {$i < $count} {incr i} {
    lappend mix $master
    set group_width [expr {$group_width + [um [$master getWidth]]}]
  }
}
set tie [$db findMaster [setting SPARE_TIE]]
set rows_per_group [setting SPARE_ROWS]
set group_width [expr {$group_width + $rows_per_group * [um [$tie getWidth]]}]

# Share the mix out over the rows of a group, widest cells first, each to
# the row that is narrowest so far
set row_cells [lrepeat $rows_per_group {}]
set row_widths [lrepeat $rows_per_group 0.0]
foreach master [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $mix] {
  set row 0
  for {set r 1} {$r < $rows_per_group} {incr r} {
    if {[lindex $row_widths $r] < [lindex $row_widths $row]} {
      set row $r
    }
  }
  lset row_cells $row [concat [lindex $row_cells $row] [list $master]]
  lset row_widths $row [expr {[lindex $row_widths $row] + [um [$master getWidth]]}]
}
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set span 0.0
foreach width $row_widths {
  set span [expr {max($span, $width + [um [$tie getWidth]])}]
}
set span [expr {ceil($span / $site_width - 1e-6) * $site_width}]

# Collect each unit's cell area and each unit's registers by clock domain
set unit_area [dict create]
set registers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set unit [unit_of [$inst getName]]
  if {$unit eq ""} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[dict exists $unit_area $unit]} {
    set area [expr {$area + [dict get $unit_area $unit]}]
  }
  dict set unit_area $unit $area
  set clk [$inst findITerm CLK]
  if {$clk eq "NULL" || [string match ICG* [$master getName]]} {
    continue
  }
  set domain [clock_port $clk]
  if {$domain eq ""} {
    error "spares: no clock port found for [$inst getName]"
  }
  set box [$inst getBBox]
  dict lappend registers [list $unit $domain] \
    [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Split points into k clusters by k-means, seeded by quantiles along the
# longer side, and return the cluster centres
proc kmeans {points k} {
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 0 : 1}] $points]
  set n [llength $sorted]
  set centres {}
  for {set i 0} {$i < $k} {incr i} {
    lappend centres [lindex $sorted [expr {int(($i + 0.5) * $n / $k)}]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set sums [lrepeat $k {0.0 0.0 0}]
    foreach p $points {
      lassign $p x y
      set best 0
      set best_distance 1e18
      for {set i 0} {$i < $k} {incr i} {
        lassign [lindex $centres $i] cx cy
        set d [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
        if {$d < $best_distance} {
          set best $i
          set best_distance $d
        }
      }
      lassign [lindex $sums $best] sx sy sn
      lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$sn + 1}]]
    }
    set moved 0
    for {set i 0} {$i < $k} {incr i} {
      lassign [lindex $sums $i] sx sy sn
      if {$sn > 0} {
        set centre [list [expr {$sx / $sn}] [expr {$sy / $sn}]]
        if {$centre ne [lindex $centres $i]} {
          set moved 1
        }
        lset centres $i $centre
      }
    }
    if {!$moved} {
      break
    }
  }
  return $centres
}

# Return the share of points within reach of their nearest centre
proc reached {points centres reach} {
  set near 0
  foreach p $points {
    lassign $p x y
    foreach centre $centres {
      lassign $centre cx cy
      if {abs($x - $cx) + abs($y - $cy) <= $reach} {
        incr near
        break
      }
    }
  }
  return [expr {double($near) / [llength $points]}]
}

# Plan the groups: their count for each unit and domain, and their targets.
# Registers in the macro band are left out, since no group fits there. A
# domain gets more groups until nine in ten of its registers lie within
# SPARE_REACH of a target.
set zones [spare_zones $block]
set band {1e9 1e9 -1e9 -1e9}
foreach zone [lsearch -all -inline -glob -index 0 $zones "macro *"] {
  lassign $zone name x0 y0 x1 y1
  set band [list [expr {min([lindex $band 0], $x0)}] [expr {min([lindex $band 1], $y0)}] \
    [expr {max([lindex $band 2], $x1)}] [expr {max([lindex $band 3], $y1)}]]
}
lassign $band band_x0 band_y0 band_x1 band_y1
set area_per_group [setting SPARE_AREA_PER_GROUP]
set min_flops [setting SPARE_MIN_FLOPS]
set reach [setting SPARE_REACH]
set plan {}
foreach unit [lsort [dict keys $unit_area]] {
  set total 0
  dict for {key points} $registers {
    if {[lindex $key 0] eq $unit} {
      incr total [llength $points]
    }
  }
  foreach domain {core_clk word_clk hclk} {
    if {![dict exists $registers [list $unit $domain]]} {
      continue
    }
    set all [dict get $registers [list $unit $domain]]
    if {[llength $all] < $min_flops} {
      continue
    }
    set points {}
    foreach p $all {
      lassign $p x y
      if {!($x > $band_x0 && $x < $band_x1 && $y > $band_y0 && $y < $band_y1)} {
        lappend points $p
      }
    }
    if {![llength $points]} {
      set points $all
    }
    set share [expr {[dict get $unit_area $unit] * [llength $all] / double($total)}]
    set k [expr {max(1, round($share / $area_per_group))}]
    while 1 {
      set centres [kmeans $points $k]
      if {[reached $points $centres $reach] >= 0.9 || $k >= [llength $points]} {
        break
      }
      incr k
    }
    foreach centre $centres {
      lappend plan [list $unit $domain {*}$centre]
    }
  }
}

# Find the free stretches of each row: the row less its fixed cells and
# macros, less every spare zone
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
  set blocked {}
  foreach zone $zones {
    lassign $zone name zx0 zy0 zx1 zy1
    if {$zy0 < $y1 && $y0 < $zy1} {
      lappend blocked [list $zx0 $zx1]
    }
  }
  lappend rows [list $row $x0 $y0 $x1 $y1 $blocked]
}
set fixed_by_row [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} && ![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend fixed_by_row [um [$box yMin]] [list [um [$box xMin]] [um [$box xMax]]]
  if {[$box yMax] - [$box yMin] > [[[lindex [$block getRows] 0] getSite] getHeight]} {
    # a macro: block every row that it covers
    foreach item $rows {
      lassign $item row x0 y0 x1 y1
      if {$y0 < [um [$box yMax]] && [um [$box yMin]] < $y1} {
        dict lappend fixed_by_row $y0 [list [um [$box xMin]] [um [$box xMax]]]
      }
    }
  }
}

# Return the free stretches of a row, given extra blocked stretches
proc free_stretches {item extra} {
  lassign $item row x0 y0 x1 y1 blocked
  set key $y0
  if {[dict exists $::fixed_by_row $key]} {
    lappend blocked {*}[dict get $::fixed_by_row $key]
  }
  lappend blocked {*}$extra
  set free {}
  set start $x0
  foreach stretch [lsort -real -index 0 $blocked] {
    lassign $stretch b0 b1
    if {$b0 > $start} {
      lappend free [list $start [expr {min($b0, $x1)}]]
    }
    set start [expr {max($start, $b1)}]
  }
  if {$start < $x1} {
    lappend free [list $start $x1]
  }
  return $free
}

# Intersect two lists of stretches
proc intersect {a b} {
  set out {}
  foreach p $a {
    lassign $p a0 a1
    foreach q $b {
      lassign $q b0 b1
      set lo [expr {max($a0, $b0)}]
      set hi [expr {min($a1, $b1)}]
      if {$hi > $lo} {
        lappend out [list $lo $hi]
      }
    }
  }
  return $out
}

# Place each group at the free place nearest its target, rows_per_group
# rows from one row up, on the site grid of the rows
set taken [dict create]
set row_count [llength $rows]
set number 0
set report [open $build_dir/reports/spares.txt w]
puts $report [format "%-6s %-18s %-9s %9s %9s %9s %9s %8s" group unit domain target_x target_y x y distance]
set untouchable {}
set tie_nets {}
foreach item $plan {
  lassign $item unit domain tx ty
  set best ""
  set best_distance 1e18
  for {set r 0} {$r + $rows_per_group <= $row_count} {incr r} {
    set first [lindex $rows $r]
    lassign $first row x0 y0
    set group_y [expr {$y0 + $rows_per_group * [um [[$row getSite] getHeight]] / 2.0}]
    if {abs($group_y - $ty) >= $best_distance} {
      continue
    }
    set free ""
    for {set i 0} {$i < $rows_per_group} {incr i} {
      set this [lindex $rows [expr {$r + $i}]]
      set extra [expr {[dict exists $taken [lindex $this 2]] ? [dict get $taken [lindex $this 2]] : {}}]
      set stretches [free_stretches $this $extra]
      set free [expr {$i == 0 ? $stretches : [intersect $free $stretches]}]
    }
    foreach stretch $free {
      lassign $stretch s0 s1
      if {$s1 - $s0 < $span} {
        continue
      }
      set x [expr {min(max($tx - $span / 2, $s0), $s1 - $span)}]
      set x [expr {$x0 + ceil(($x - $x0) / $::site_width - 1e-6) * $::site_width}]
      if {$x + $span > $s1 + 1e-6} {
        continue
      }
      set distance [expr {abs($x + $span / 2 - $tx) + abs($group_y - $ty)}]
      if {$distance < $best_distance} {
        set best [list $r $x]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "spares: no free place for a group of $unit on $domain"
  }
  lassign $best r x
  set group [format %s%02d $prefix $number]
  set clock_net [[$block findBTerm $domain] getNet]
  for {set i 0} {$i < $rows_per_group} {incr i} {
    set item [lindex $rows [expr {$r + $i}]]
    lassign $item row x0 y0
    dict lappend taken $y0 [list $x [expr {$x + $span}]]
    set tie_inst [odb::dbInst_create $block $tie ${group}_tie$i]
    set tie_net [odb::dbNet_create $block ${group}_low$i]
    foreach iterm [$tie_inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $tie_net
      }
    }
    set place_x $x
    set cells [concat [list $tie_inst] [lindex $row_cells $i]]
    set index 0
    foreach cell $cells {
      if {$cell eq $tie_inst} {
        set inst $tie_inst
      } else {
        set inst [odb::dbInst_create $block $cell [format %s_%s_%d%02d $group [string tolower [regsub {_ASAP7.*} [$cell getName] ""]] $i $index]]
        incr index
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
            continue
          }
          if {[[$iterm getMTerm] getName] eq "CLK"} {
            $iterm connect $clock_net
          } else {
            $iterm connect $tie_net
          }
        }
      }
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {round($place_x * $micron)}] [expr {round($y0 * $micron)}]
      $inst setPlacementStatus FIRM
      if {[$inst findITerm CLK] eq "NULL"} {
        lappend untouchable $inst
      }
      set place_x [expr {$place_x + [um [[$inst getMaster] getWidth]]}]
    }
    lappend tie_nets $tie_net
  }
  set group_y [lindex [lindex $rows $r] 2]
  puts $report [format "%-6s %-18s %-9s %9.2f %9.2f %9.2f %9.2f %8.2f" $group $unit $domain $tx $ty $x $group_y $best_distance]
  incr number
}

# Tie the spares to the supplies before they become dont_touch, because
# global_connect passes over dont_touch cells
global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
set open_pins [open_supply_pins $block]
if {$open_pins} {
  error "spares: $open_pins supply pins are not connected"
}

# Sum up
set spare_count 0
set spare_area 0.0
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match $prefix* [$inst getName]]} {
    incr spare_count
    set spare_area [expr {$spare_area + $area}]
  } else {
    set logic_area [expr {$logic_area + $area}]
  }
}
set summary [format "spares: %d groups, %d cells, %.1f um2, %.2f%% of the %.1f um2 of logic cells" \
  $number $spare_count $spare_area [expr {100 * $spare_area / $logic_area}] $logic_area]
puts $report $summary
close $report
puts $summary
write_db $build_dir/3_6_spares.odb
