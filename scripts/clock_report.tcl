# Clock tree report of hmc

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set odb [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : "$build_dir/6_final.odb"}]
set corners [setting CORNERS]
puts "clock_report: $odb at $corners"
open_stage $odb $corners
set block [ord::get_db_block]

# Find the registers that a clock port reaches with no buffer on the way
proc untreed_registers {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      set output [[[$iterm getInst] findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        incr count [untreed_registers $output]
      }
    } elseif {[$master isSequential] || [$master isBlock]} {
      incr count
    }
  }
  return $count
}

# Time with the SPEF written beside the database, or else with estimates
set spef [file rootname $odb].spef
if {[file exists $spef]} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  puts "clock_report: parasitics from [file tail $spef]"
} else {
  estimate_parasitics -placement
  puts "clock_report: parasitics estimated from placement"
}
set ::clock_tree_built 1
read_constraints [file join $project_dir constraints func.sdc]

# Stop on a clock port that drives registers without a tree
set failures 0
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set bterm [$block findBTerm [get_name $port]]
    set bare [untreed_registers [$bterm getNet]]
    if {$bare > 1} {
      puts "  FAIL  [get_name $port] drives $bare registers with no tree between"
      incr failures
    } else {
      puts "  ok    [get_name $port] reaches its registers through a tree"
    }
  }
}
if {$failures} {
  puts "clock_report: no built tree"
  exit 1
}

# Take each register's clock arrival as sign-off does, midway between its
# early and late latency, and give the SRAMs a line of their own
set macros [::clock_arrival::macros]
set registers [::clock_arrival::latencies $macros]
set everything [::clock_arrival::latencies {}]

puts [format "%-9s %-6s %7s %9s %9s %9s %8s %12s" clock corner sinks "min ps" "mean ps" "max ps" "skew ps" "SRAMs ps"]
foreach clock [lsort [dict keys $registers]] {
  set pins [dict get $registers $clock]
  foreach corner $corners {
    set times [lmap {pin arrivals} $pins {expr {[dict get $arrivals $corner] * 1e12}}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set sram ""
    dict for {pin arrivals} [dict get $everything $clock] {
      if {![dict exists $pins $pin]} {
        lappend sram [expr {[dict get $arrivals $corner] * 1e12 - $mean}]
      }
    }
    set offset [expr {[llength $sram] ? [format "%+.0f..%+.0f" [tcl::mathfunc::min {*}$sram] [tcl::mathfunc::max {*}$sram]] : "-"}]
    puts [format "%-9s %-6s %7d %9.1f %9.1f %9.1f %8.1f %12s" $clock $corner [llength $times] $low $mean $high [expr {$high - $low}] $offset]
  }
}
puts "clock_report: insertion is the mean arrival, skew the spread of all registers; SRAMs are given against the mean"
