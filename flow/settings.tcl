# Flow settings and kit files

# Read flow/config.mk. Make exports every setting, and a value in the
# environment wins, so that a command-line override reaches the scripts too.
proc read_settings {path} {
  set text [read [set channel [open $path]]]
  close $channel
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*[?:+]?=\s*(.*?)\s*$} $line -> name value]} {
      continue
    }
    if {[info exists ::env($name)]} {
      set value $::env($name)
    } else {
      while {[regexp {\$\(([A-Za-z0-9_]+)\)} $value whole inner]} {
        set replacement ""
        if {[info exists ::setting($inner)]} {
          set replacement $::setting($inner)
        } elseif {[info exists ::env($inner)]} {
          set replacement $::env($inner)
        }
        set value [string map [list $whole $replacement] $value]
      }
    }
    set ::setting($name) $value
  }
}

proc setting {name} {
  return $::setting($name)
}

# Print progress with the time since the script started
set start_time [clock seconds]
proc progress {message} {
  set elapsed [expr {[clock seconds] - $::start_time}]
  puts [format "== %s (%d:%02d)" $message [expr {$elapsed / 60}] [expr {$elapsed % 60}]]
}

set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
read_settings $flow_dir/config.mk
set build_dir [file join $project_dir [setting BUILD_DIR]]
file mkdir $build_dir/reports $build_dir/logs

# List the Liberty files of one corner for every flavour in use
proc liberty_files {corner} {
  set dir [setting LIB_DIR]
  set files {}
  foreach flavour [setting VT_FLAVORS] {
    set tag [dict get {L LVT R RVT SL SLVT} $flavour]
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      # Take one file a group, since the kit ships two equal copies of
      # the fast RVT SIMPLE library
      lappend files [lindex [lsort [glob $dir/asap7sc7p5t_${group}_${tag}_${corner}_nldm_2*.lib*]] end]
    }
  }
  foreach macro [setting MACROS] {
    lappend files $dir/$macro.lib
  }
  return $files
}

# List the technology, cell and macro LEF files
proc lef_files {} {
  set dir [setting LEF_DIR]
  set files [list [setting TECH_LEF]]
  foreach flavour [setting VT_FLAVORS] {
    lappend files $dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro [setting MACROS] {
    lappend files $dir/$macro.lef
  }
  return $files
}

# Load the kit at the slow corner, or at every corner listed, then a
# checkpoint if one is given
proc open_stage {odb {corners SS}} {
  set_thread_count [setting THREADS]
  source [setting PLATFORM_DIR]/liberty_suppressions.tcl
  foreach lef [lef_files] {
    read_lef $lef
  }
  if {[llength $corners] == 1} {
    foreach lib [liberty_files $corners] {
      read_liberty $lib
    }
  } else {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [liberty_files $corner] {
        read_liberty -corner $corner $lib
      }
    }
  }
  if {$odb ne ""} {
    read_db $odb
    use_kit_rc
  }
}

# Mirror cells to shorten wires, so that the result repeats from run to run.
# In a session whose repair ran on several threads, optimize_mirroring gave
# different results on the same input: 26,851 and 26,850 cells mirrored at
# detailed placement, 34,048 and 34,050 after the clock trees, where every
# earlier line of the two logs agreed, so that the routed layout and the
# ECO's change count moved between rebuilds. Run alone on one thread on a
# database just read, it repeats. This writes the legal placement, runs
# flow/mirror.tcl on it in a new session and sets the orientations that it
# lists here, by instance name.
proc mirror_cells {stage} {
  global build_dir flow_dir
  set block [ord::get_db_block]
  set ::env(MIRROR_DB) $build_dir/${stage}_unmirrored.odb
  set ::env(MIRROR_LIST) $build_dir/reports/${stage}_mirrored.txt
  file delete -force $::env(MIRROR_LIST)
  write_db $::env(MIRROR_DB)
  exec openroad -no_init -exit -threads 1 $flow_dir/mirror.tcl >@ stdout 2>@ stderr
  set channel [open $::env(MIRROR_LIST)]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  set count 0
  foreach line $lines {
    if {$line eq ""} {
      continue
    }
    lassign $line name orient
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $inst eq ""} {
      error "mirror: no instance $name in the session's database"
    }
    $inst setLocationOrient $orient
    incr count
  }
  file delete $::env(MIRROR_DB)
  puts "mirror: $count cells mirrored in a session of their own"
}

# Use the kit's wire RC, and give the power mesh layers a resistance
proc use_kit_rc {} {
  source [setting PLATFORM_DIR]/setRC.tcl
  set_layer_rc -layer M8 -resistance [setting PDN_RC_M8] -capacitance 1e-10
  set_layer_rc -layer M9 -resistance [setting PDN_RC_M9] -capacitance 1e-10
}

# Read constraints and stop on any object that they miss
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "reading $sdc: $message"
  }
  set missing [regexp -all -inline -line {^.*not found.*$} $log]
  if {[llength $missing]} {
    error "$sdc names objects that do not exist:\n[join $missing \n]"
  }
}

# Summarize setup and hold slack at each corner, in ps
proc slack_summary {corners} {
  set lines {}
  foreach corner $corners {
    lappend lines [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
  return [join $lines \n]
}

# Follow a clock pin back through buffers and clock gates to its input port,
# and return the port's name, or "" where the trace ends elsewhere
proc clock_port {iterm} {
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$driver findITerm CLK]
    } elseif {[regexp {^(BUF|CKBUF|HB)} $master]} {
      set iterm [$driver findITerm A]
    } else {
      return ""
    }
  }
}

# The places where no spare cell may stand, as boxes in um: the hard
# placement blockages (the process-monitor keep-out), each macro with its
# halo, and each lane's central channel between its bank columns, from the
# lower banks' halo up to the index, which the lane's read buses use. Every
# box is widened by SPARE_CLEARANCE.
proc spare_zones {block} {
  set micron [$block getDbUnitsPerMicron]
  set clearance [setting SPARE_CLEARANCE]
  set halo [setting FLOOR_MACRO_HALO]
  set zones {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    lappend zones [list keep-out [expr {[$box xMin] / double($micron) - $clearance}] [expr {[$box yMin] / double($micron) - $clearance}] \
      [expr {[$box xMax] / double($micron) + $clearance}] [expr {[$box yMax] / double($micron) + $clearance}]]
  }
  set lanes [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lassign [list [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
      [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]] x0 y0 x1 y1
    set name [string map {\\ ""} [$inst getName]]
    lappend zones [list "macro $name" [expr {$x0 - $halo - $clearance}] [expr {$y0 - $halo - $clearance}] \
      [expr {$x1 + $halo + $clearance}] [expr {$y1 + $halo + $clearance}]]
    if {![regexp {lanes\[(\d+)\]} $name -> lane]} {
      continue
    }
    if {[regexp {banks\[(\d+)\]} $name -> bank]} {
      dict lappend lanes $lane [list [expr {$bank % 2}] $x0 $y0 $x1 $y1]
    } else {
      dict lappend lanes $lane [list index $x0 $y0 $x1 $y1]
    }
  }
  dict for {lane boxes} $lanes {
    set left -1e9
    set right 1e9
    set bottom 1e9
    set top -1e9
    foreach box $boxes {
      lassign $box kind x0 y0 x1 y1
      if {$kind eq "index"} {
        set top [expr {max($top, $y0)}]
        continue
      }
      set bottom [expr {min($bottom, $y0)}]
      set top [expr {max($top, $y1)}]
      if {$kind == 0} {
        set left [expr {max($left, $x1)}]
      } else {
        set right [expr {min($right, $x0)}]
      }
    }
    lappend zones [list "lane $lane read-bus channel" [expr {$left - $clearance}] [expr {$bottom - $halo - $clearance}] \
      [expr {$right + $clearance}] [expr {$top + $clearance}]]
  }
  return $zones
}

# Name the unit that an instance belongs to, or "" for the top level
proc unit_of {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^(intake|builder|regs|lanes\[\d+\]\.(?:encoder|packer|buffer)|outputs\[\d+\]\.fifo)\.} $name -> unit]} {
    return $unit
  }
  return ""
}

# Count the supply pins that no net reaches
proc open_supply_pins {block} {
  set count 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr count
      }
    }
  }
  return $count
}
