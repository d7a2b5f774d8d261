# ECO change count of hmc

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

proc env_or {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

set start_odb [env_or ECO_START build/hmc/6_final.odb]
set eco_odb [env_or ECO_ODB $build_dir/eco/6_final.odb]
set limit [env_or ECO_LIMIT_PCT 5]
set banned_list [env_or ECO_BANNED ""]
set spare_prefix [setting SPARE_PREFIX]
puts "eco_count: $eco_odb against $start_odb, limit $limit% of the logic instances, spares ($spare_prefix*) left out"
if {$banned_list ne "" && ![file isfile $banned_list]} {
  error "eco_count: banned cell list $banned_list not found"
}

# Open both databases side by side
proc open_block {path} {
  if {![file isfile $path]} {
    error "eco_count: $path not found"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || $chip eq ""} {
    error "eco_count: $path holds no design"
  }
  return [$chip getBlock]
}

# Fill, taps and other cells without signal pins are physical only
proc kind_of {master} {
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    return physical
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return logic
    }
  }
  return physical
}

# Index an instance's master, place and orientation by name, and a spare's
# connections too, because a later change may reconnect a spare in metal alone
proc index_block {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [kind_of $master]
    set pins {}
    if {[string match $::spare_prefix* [$inst getName]]} {
      set kind spare
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
      }
    }
    dict set cells [$inst getName] [list [$master getName] $kind [$inst getLocation] [$inst getOrient] $pins]
  }
  return $cells
}

set start_cells [index_block [open_block $start_odb]]
set eco_block [open_block $eco_odb]
set eco_cells [index_block $eco_block]
puts "eco_count: [dict size $start_cells] instances at the start, [dict size $eco_cells] after the ECO"

# Sort every instance into one change
set kinds {logic spare physical}
set changes {added removed resized moved reconnected}
foreach kind $kinds {
  foreach change $changes {
    set count($kind,$change) 0
    set examples($kind,$change) {}
  }
  set count($kind,start) 0
}
proc note {kind change name} {
  incr ::count($kind,$change)
  if {[llength $::examples($kind,$change)] < 5} {
    lappend ::examples($kind,$change) $name
  }
}
dict for {name before} $start_cells {
  lassign $before master kind location orient pins
  incr count($kind,start)
  if {![dict exists $eco_cells $name]} {
    note $kind removed $name
    continue
  }
  lassign [dict get $eco_cells $name] new_master new_kind new_location new_orient new_pins
  if {$new_master ne $master} {
    note $kind resized $name
  } elseif {$new_location ne $location || $new_orient ne $orient} {
    note $kind moved $name
  } elseif {$new_pins ne $pins} {
    note $kind reconnected $name
  }
}
dict for {name after} $eco_cells {
  if {![dict exists $start_cells $name]} {
    note [lindex $after 1] added $name
  }
}

# Report the counts
puts [format "  %-9s %9s %9s %9s %9s %9s %11s" "" start added removed resized moved reconnected]
foreach kind $kinds {
  puts [format "  %-9s %9d %9d %9d %9d %9d %11d" $kind $count($kind,start) \
    $count($kind,added) $count($kind,removed) $count($kind,resized) $count($kind,moved) $count($kind,reconnected)]
}
foreach kind $kinds {
  foreach change $changes {
    if {$count($kind,$change) > 0} {
      puts "  $kind $change, first: [join $examples($kind,$change) {, }]"
    }
  }
}

set frozen $count(logic,start)
if {$frozen == 0} {
  error "eco_count: $start_odb has no logic instances"
}
set total 0
foreach change $changes {
  incr total $count(logic,$change)
}
set share [expr {100.0 * $total / $frozen}]
set failed 0

# The ECO must leave every spare as the frozen design has it
set spare_changes 0
foreach change $changes {
  incr spare_changes $count(spare,$change)
}
if {$count(spare,start) == 0} {
  puts "eco_count: FAIL, $start_odb has no spare cells ($spare_prefix*)"
  set failed 1
} elseif {$spare_changes > 0} {
  puts "eco_count: FAIL, $spare_changes of $count(spare,start) spare cells changed"
  set failed 1
} else {
  puts "eco_count: all $count(spare,start) spare cells untouched"
}

# Count banned cells in the ECO database
if {$banned_list ne ""} {
  set channel [open $banned_list]
  set banned_names [lsearch -all -inline -not [split [read $channel] "\n"] {}]
  close $channel
  if {[llength $banned_names] == 0} {
    error "eco_count: banned cell list $banned_list is empty"
  }
  set banned 0
  foreach inst [$eco_block getInsts] {
    if {[[$inst getMaster] getName] in $banned_names} {
      incr banned
      if {$banned <= 5} {
        puts "  banned: [$inst getName] ([[$inst getMaster] getName])"
      }
    }
  }
  if {$banned > 0} {
    puts "eco_count: FAIL, $banned instances of the [llength $banned_names] banned cells"
    set failed 1
  } else {
    puts "eco_count: no instance of the [llength $banned_names] banned cells"
  }
}

if {$share > $limit} {
  puts [format "eco_count: FAIL, %d of %d logic instances changed (%.2f%%), over the limit of %s%%" $total $frozen $share $limit]
  set failed 1
} else {
  puts [format "eco_count: %d of %d logic instances changed (%.2f%%), within %s%%" $total $frozen $share $limit]
}
if {$failed} {
  puts "eco_count: FAIL"
  exit 1
}
puts "eco_count: PASS"
