# Scan chain stitching by placement

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set sync_stage [format {\.%s(\[\d+\])?_reg$} [setting SCAN_SYNC_REGISTER]]

# Get the net on a pin or port, and make one if it has none
proc pin_net {object name} {
  set net [$object getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $object connect $net
  }
  return $net
}

# Remove buffers and ties left driving nothing
proc sweep {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  if {$driver eq "" || ![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    sweep $input
  }
}

# Collect the scan flops of each clock with their places
set flops [dict create core_clk {} word_clk {} hclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops $clock]} {
    error "scan: [$inst getName] is clocked from '$clock'"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
}

# Measure the distance from a flop to a port
proc distance {inst bterm} {
  lassign [$inst getLocation] x y
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}]
}

# Split each clock's flops into vertical slices of equal count and order
# every slice as a serpentine over bands two rows tall
set band 0.54
set chains {}
set number 0
foreach {clock count} [list core_clk [setting SCAN_CHAINS_CORE] word_clk [setting SCAN_CHAINS_WORD] hclk [setting SCAN_CHAINS_HCLK]] {
  set members [lsort -real -index 1 [dict get $flops $clock]]
  set total [llength $members]
  for {set slice 0} {$slice < $count} {incr slice} {
    set first [expr {$slice * $total / $count}]
    set last [expr {($slice + 1) * $total / $count - 1}]
    set ordered {}
    set rows [dict create]
    foreach member [lrange $members $first $last] {
      dict lappend rows [expr {int([lindex $member 2] / $band)}] $member
    }
    set upward 1
    foreach row [lsort -integer [dict keys $rows]] {
      set direction [expr {$upward ? "-increasing" : "-decreasing"}]
      foreach member [lsort -real $direction -index 1 [dict get $rows $row]] {
        lappend ordered [lindex $member 0]
      }
      set upward [expr {!$upward}]
    }

    # End the chain at the end nearer to its scan_out pin, which is timed
    # against the port budget in functional mode
    set scan_out [$block findBTerm "scan_out\[$number\]"]
    if {[distance [lindex $ordered 0] $scan_out] < [distance [lindex $ordered end] $scan_out]} {
      set ordered [lreverse $ordered]
    }

    # End no chain on the first stage of a synchronizer
    for {set index [expr {[llength $ordered] - 1}]} {$index >= 0} {incr index -1} {
      if {![regexp $sync_stage [string map {\\ ""} [[lindex $ordered $index] getName]]]} {
        break
      }
    }
    set ordered [concat [lreplace $ordered $index $index] [list [lindex $ordered $index]]]
    lappend chains [list $clock $ordered]
    incr number
  }
}

# Stitch chain i from scan_in[i] to scan_out[i]
set report [open $build_dir/reports/scan_chains.txt w]
set scan_enable [pin_net [$block findBTerm scan_en] scan_en]
set number 0
foreach chain $chains {
  lassign $chain clock ordered
  set scan_in [$block findBTerm "scan_in\[$number\]"]
  set scan_out [$block findBTerm "scan_out\[$number\]"]
  set previous [pin_net $scan_in "scan_in_$number"]
  foreach inst $ordered {
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $previous
    set previous [pin_net [$inst findITerm QN] "[$inst getName]_QN"]
  }
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$old ne "NULL"} {
    sweep $old
  }

  # Each scan flop inverts, so an odd chain returns the shifted data inverted
  set length [llength $ordered]
  puts $report "chain $number clock $clock flops $length inverted [expr {$length % 2}]"
  foreach inst $ordered {
    puts $report "  [string map {\\ ""} [$inst getName]]"
  }
  puts "scan: chain $number on $clock, $length flops"
  incr number
}
close $report
