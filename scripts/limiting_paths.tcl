# Limiting paths of hmc

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

# Check the session's settings
foreach name {PATHS_DESIGN PATHS_PLATFORM PATHS_SPEF PATHS_MODE PATHS_CORNER PATHS_CHECK PATHS_COUNT PATHS_PART} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "limiting_paths: $name is not set"
  }
}
set check $::env(PATHS_CHECK)
if {$check ni {setup hold}} {
  error "limiting_paths: PATHS_CHECK is $check, not setup or hold"
}

# Use the kit given
set installed [setting PLATFORM_DIR]
set kit [file normalize $::env(PATHS_PLATFORM)]
foreach name {LIB_DIR LEF_DIR TECH_LEF PLATFORM_DIR} {
  set ::setting($name) [string map [list $installed $kit] [setting $name]]
}

# Load one corner
set odb [file normalize $::env(PATHS_DESIGN)]/6_final.odb
set corner $::env(PATHS_CORNER)
progress "loading $odb at $corner"
open_stage $odb $corner

# Read the parasitics. The reader only warns about nets and pins that it
# cannot find, so every message it gives is accounted for below.
set spef [file normalize $::env(PATHS_SPEF)]
progress "parasitics $spef"
utl::teeStringBegin
set failed [catch {read_spef $spef} message]
set log [string trim [utl::teeStringEnd]]
if {$failed} {
  error "limiting_paths: reading $spef: $message"
}

# Find the nets named like an instance. The reader takes such a net's
# nodes for pins of the instance and drops them, which only a tie net,
# which carries no timing, may suffer.
set block [ord::get_db_block]
set shared [dict create]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] eq "NULL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getType]
    }
  }
  if {$driver ni {CORE_TIEHIGH CORE_TIELOW}} {
    error "limiting_paths: net [$net getName] shares its name with an instance and is no tie net, so the reader drops its parasitics"
  }
  dict set shared [$net getName] 0
}

# Sort the reader's messages
set unexpected {}
set limited 0
foreach line [split $log \n] {
  if {[regexp {^\[WARNING STA-1652\] .* pin (.+):\d+ not found\.$} $line -> name] && [dict exists $shared $name]} {
    dict incr shared $name
  } elseif {[regexp {^\[WARNING STA-1652\] message limit \(\d+\) reached} $line]} {
    set limited 1
  } elseif {$line ne ""} {
    lappend unexpected $line
  }
}
if {[llength $unexpected]} {
  error "limiting_paths: $spef does not fit the design:\n[join $unexpected \n]"
}
set dropped [tcl::mathop::+ 0 {*}[dict values $shared]]
set dropped_nets [llength [lsearch -all -not -exact [dict values $shared] 0]]
set spef_note ""
if {$dropped} {
  set spef_note "parasitics note: the reader dropped [expr {$limited ? "at least " : ""}]$dropped nodes of $dropped_nets tie nets\
    named like their tie cells ([dict size $shared] such nets), read as pins of those cells"
}

# Read the mode's constraints
set mode $::env(PATHS_MODE)
set sdc [file join $project_dir constraints $mode.sdc]
progress "constraints $sdc"
set ::clock_tree_built 1
read_constraints $sdc
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
  error "limiting_paths: $sdc does not set the time unit to ps"
}

# List the derates as the session holds them. Sign-off takes them from the
# SDC and requires 5% on cells and nets, so a missing one stops the script.
set part $::env(PATHS_PART)
write_sdc -no_timestamp $part.sdc
set derates [regexp -all -inline -line {^set_timing_derate .*$} [read [set channel [open $part.sdc]]]]
close $channel
file delete $part.sdc
set global [dict create]
foreach line $derates {
  if {[regexp {^set_timing_derate (?:-(cell_delay|net_delay) )?-(early|late) ([\d.]+)$} $line -> type side factor]} {
    dict set global $type $side $factor
  }
}
foreach side {early late} factor {0.95 1.05} {
  foreach type {cell_delay net_delay} {
    set found [expr {[dict exists $global $type $side] ? [dict get $global $type $side] :
      [dict exists $global "" $side] ? [dict get $global "" $side] : "none"}]
    if {$found eq "none" || abs($found - $factor) > 1e-6} {
      error "limiting_paths: the $side $type derate is $found after $sdc, where sign-off requires $factor:\n[join $derates \n]"
    }
  }
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc clock_name {clock} {
  return [expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}]
}

proc unit_name {pin} {
  set unit [unit_of [get_full_name $pin]]
  return [expr {$unit eq "" ? "top" : $unit}]
}

proc edge_time {clock edge} {
  return [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]
}

# Count a driver's loads
proc fanout {pin} {
  set loads 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && [$other is_load]} {
      incr loads
    }
  }
  $pins finish
  return $loads
}

# Find a clock edge's arrival at a pin
proc edge_arrival {pin clock edge side} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\d+ \S+ [v^](?:min|max) (\S+) ([v^]) \(clock} [$path tag] -> name mark] && $name eq $clock && $mark eq $edge} {
        lappend found [$path arrival]
      }
    }
    $paths finish
  }
  if {[llength $found] != 1} {
    error "limiting_paths: [llength $found] arrivals of $clock $edge at [get_full_name $pin], where one was expected"
  }
  return [lindex $found 0]
}

# Describe one path. Its points start at the launching register's output,
# and its pin list runs back from the endpoint through those points, the
# register's clock pin and the clock tree to the clock's port.
proc describe {index end side} {
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set slack [get_property $end slack]
  set kind [expr {[$end is_path_delay] ? "${side}_delay" : [$end check_role]}]
  set launch [clock_name [get_property $end startpoint_clock]]
  set capture [clock_name [get_property $end endpoint_clock]]
  set points [get_property $end points]
  set pins [lmap point $points {get_property $point pin}]
  set arrivals [lmap point $points {get_property $point arrival}]

  # Split cells from wires
  set depth 0
  set cell_delay 0.0
  set wire_delay 0.0
  for {set i 1} {$i < [llength $pins]} {incr i} {
    set from [lindex $pins $i-1]
    set to [lindex $pins $i]
    set step [expr {[lindex $arrivals $i] - [lindex $arrivals $i-1]}]
    if {![$from is_top_level_port] && [$from instance] eq [$to instance] && [$from is_load] && [$to is_driver]} {
      incr depth
      set cell_delay [expr {$cell_delay + $step}]
    } elseif {[$from is_driver] && [$to is_load]} {
      set wire_delay [expr {$wire_delay + $step}]
    } else {
      error "limiting_paths: the step from [get_full_name $from] to [get_full_name $to] is neither a cell arc nor a wire"
    }
  }

  # Trace the launch clock
  set to_output -
  set insertion -
  set levels -
  set gates -
  if {![$start is_top_level_port]} {
    set path [$end path]
    set path_pins [$path pins]
    set point_count [llength $pins]
    if {[lmap pin [lreverse [lrange $path_pins 0 $point_count-1]] {get_full_name $pin}] ne [lmap pin $pins {get_full_name $pin}]} {
      error "limiting_paths: the pins of the path to [get_full_name $finish] do not begin with its points"
    }
    set clock_pin [lindex $path_pins $point_count]
    if {$clock_pin eq "" || [$clock_pin instance] ne [$start instance]} {
      error "limiting_paths: no clock pin of the launching register before [get_full_name $start]"
    }
    if {![regexp {^\d+ \S+ [v^](?:min|max) (\S+) ([v^]) } [[$path start_path] tag] -> clock edge] || $clock ne $launch} {
      error "limiting_paths: no launch clock edge in the start of the path to [get_full_name $finish]"
    }
    set arrival [ps [edge_arrival $clock_pin $clock $edge $side]]
    set insertion [format %.1f [expr {$arrival - [ps [edge_time $clock $edge]]}]]
    set to_output [expr {[lindex $arrivals 0] - $arrival}]
    if {$to_output < 0} {
      error "limiting_paths: negative clock to output at [get_full_name $start]"
    }
    set to_output [format %.1f $to_output]
    set levels 0
    set gates 0
    set seen {}
    foreach pin [lrange $path_pins $point_count+1 end] {
      if {[$pin is_top_level_port] || [$pin instance] in $seen} {
        continue
      }
      lappend seen [$pin instance]
      incr levels
      if {[string match ICG* [get_property [$pin instance] ref_name]]} {
        incr gates
      }
    }
  }
  set capture_insertion [expr {$capture eq "none" ? "-" : [format %.1f [ps [$end target_clk_delay]]]}]

  # Write the path's row and its ends
  set lines [list [format "%3d %8.1f  %-10s %-9s %-9s %5d %8.1f %8.1f %8s %9s %6s %5s %9s" $index $slack $kind $launch $capture \
    $depth $cell_delay $wire_delay $to_output $insertion $levels $gates $capture_insertion]]
  lappend lines "      from [get_full_name $start] ([unit_name $start])"
  lappend lines "      to   [get_full_name $finish] ([unit_name $finish])"

  # List a reset path's fanouts
  set reset_sources {^((core|word)_rst_n|hresetn)$|^(core|word)_reset_(core|word|hclk)\.stage\[}
  if {[regexp $reset_sources [get_full_name $start]] || $kind in {recovery removal}} {
    set drivers {}
    foreach pin $pins {
      if {[$pin is_driver]} {
        set cell [expr {[$pin is_top_level_port] ? "port" : [get_property [$pin instance] ref_name]}]
        lappend drivers "[get_full_name $pin] $cell [fanout $pin]"
      }
    }
    lappend lines "      reset fanout: [join $drivers { > }]"
  }
  return $lines
}

# Find the worst paths, one for each endpoint, over every path group. The
# timer frees the paths found at its next search, so the worst slack is
# taken first and the paths are read before the quoted report.
set count $::env(PATHS_COUNT)
set side [expr {$check eq "setup" ? "max" : "min"}]
set found [expr {$count == 1 ? "worst path" : "worst $count paths, one for each endpoint"}]
progress "$check, $found"
set worst [ps [sta::worst_slack_cmd $side]]

# Count the register clock pins that their active clock edge does not
# reach. In mode shift the kit's clock gates pass only the falling edge, so
# the registers behind them launch and capture nothing, and their paths are
# missing below, which the part says.
set clock_pins [sta::all_registers -clock_pins]
set unclocked {}
foreach pin $clock_pins {
  set vertex [lindex [$pin vertices] 0]
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  if {$active ni {rise fall}} {
    error "limiting_paths: no active clock edge found for [get_full_name $pin]"
  }
  set clocked 0
  set paths [$vertex path_iterator $active $side]
  while {!$clocked && [$paths has_next]} {
    set clocked [regexp {\(clock } [[$paths next] tag]]
  }
  $paths finish
  if {!$clocked} {
    lappend unclocked [get_full_name $pin]
  }
}

set ends [lrange [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack] 0 $count-1]
if {[llength $ends] != $count} {
  error "limiting_paths: [llength $ends] constrained $check paths in mode $mode at $corner, where $count were asked for"
}
if {abs([get_property [lindex $ends 0] slack] - $worst) > 0.01} {
  error "limiting_paths: the worst path found has slack [get_property [lindex $ends 0] slack] ps, the session's worst slack is $worst ps"
}

# Head the part
set lines [list "mode $mode, $check at $corner: $found" "parasitics $spef"]
if {$spef_note ne ""} {
  lappend lines $spef_note
}
if {[llength $unclocked]} {
  lappend lines "INCOMPLETE: the active clock edge reaches [expr {[llength $clock_pins] - [llength $unclocked]}] of\
    [llength $clock_pins] register clock pins (not, for example, [lindex $unclocked 0]), so the others' paths are not among these"
} else {
  lappend lines "the active clock edge reaches all [llength $clock_pins] register clock pins"
}
lappend lines "derates as the session holds them:"
foreach line $derates {
  lappend lines "  $line"
}
lappend lines [format "worst $check slack %.2f ps" $worst] ""
lappend lines [format "%3s %8s  %-10s %-9s %-9s %5s %8s %8s %8s %9s %6s %5s %9s" # "slack ps" check launch capture depth \
  "cells ps" "wires ps" "clk-q ps" "launch ps" levels gates "capture ps"]

set index 0
foreach end $ends {
  lappend lines {*}[describe [incr index] $end $side]
}

# Quote the worst setup path of mode func. The report finds the path again
# from its ends, so its slack must be the path's.
if {$check eq "setup" && $mode eq "func"} {
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  sta::redirect_string_begin
  report_checks -path_delay max -through $start -to $finish -fields {fanout cap slew} -digits 1
  set excerpt [string trim [sta::redirect_string_end]]
  if {![regexp -line {^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)$} $excerpt -> quoted] || abs($quoted - $slack) > 0.051} {
    error "limiting_paths: report_checks quotes another path than the worst:\n$excerpt"
  }
  lappend lines "" "worst setup path, report_checks -path_delay max -fields {fanout cap slew} -digits 1:" "" $excerpt
}

# Write this session's part
set channel [open $part.new w]
puts $channel [join $lines \n]
close $channel
file rename -force $part.new $part
progress "limiting_paths: $mode $corner $check done"
