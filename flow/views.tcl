# Hand-off views of hmc

source [file join [file dirname [info script]] settings.tcl]

foreach name {VIEWS_DESIGN VIEWS_OUT VIEWS_STEP} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views: $name is not set"
  }
}
set design [file normalize $::env(VIEWS_DESIGN)]
set out [file normalize $::env(VIEWS_OUT)]
set step $::env(VIEWS_STEP)
set top hmc
set records $out/check
file mkdir $out $records

# Load the database and its parasitics at the given corners
proc load_design {corners} {
  open_stage $::design/6_final.odb $corners
  if {[llength $corners] == 1} {
    read_spef $::design/6_final.spef
  } else {
    foreach corner $corners {
      read_spef -corner $corner $::design/6_final.spef
    }
  }
  set ::clock_tree_built 1
}

# Read a record of an earlier step, line by line
proc read_lines {path} {
  if {![file exists $path]} {
    error "views: no $path"
  }
  set channel [open $path]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  return $lines
}

proc rect {values} {
  return [join [lmap value $values {format %.4f $value}]]
}

# Read a record of figures by port, where the last two fields of a line
# are numbers in ps or none
proc read_records {name count} {
  set records [dict create]
  foreach line [read_lines $::records/$name] {
    if {[llength $line] != $count} {
      error "views: unreadable line '$line' in $name"
    }
    foreach value [lrange $line end-1 end] {
      if {$value ne "none" && ![string is double -strict $value]} {
        error "views: unreadable line '$line' in $name"
      }
    }
    dict set records [lindex $line 0] [lrange $line 1 end]
  }
  if {![dict size $records]} {
    error "views: no port in $name"
  }
  return $records
}

# Find the worst path of one side at a port, as its start clock and its
# figure in ps: the arrival at an output (latest or earliest) or the
# slack from an input. Each path's figures are taken before the next
# search, which frees it.
proc worst_path {figure port side} {
  if {$figure eq "arrival"} {
    set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1]
  } else {
    set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1]
  }
  set worst {}
  foreach path $paths {
    if {$figure eq "arrival"} {
      set value [expr {[$path data_arrival_time] * 1e12}]
    } else {
      set value [expr {[$path slack] * 1e12}]
    }
    set rank [expr {$figure eq "arrival" && $side eq "max" ? $value : -$value}]
    if {![llength $worst] || $rank > [lindex $worst 2]} {
      set worst [list [get_name [get_property $path startpoint_clock]] $value $rank]
    }
  }
  return [lrange $worst 0 1]
}

proc figure {value} {
  if {$value eq ""} {
    return none
  }
  return [format %.2f $value]
}

# Judge one figure of a model against the block's, where the model must lie
# above or below it by no more than the bound, and keep the least and the
# most margin of each figure
proc judge {corner side port block model safe} {
  global bound failures margins
  if {$block eq "none" && $model eq "none"} {
    return
  }
  if {$model eq "none"} {
    lappend failures "$port at $corner: no $side on the model, $block ps in the block"
    return
  }
  if {$block eq "none"} {
    lappend failures "$port at $corner: $side $model ps on the model, none in the block"
    return
  }
  set margin [expr {$safe eq "above" ? $model - $block : $block - $model}]
  set figures [format "%s at %s: %s %.2f ps on the model, %.2f ps in the block" $port $corner $side $model $block]
  if {$margin < 0} {
    lappend failures [format "%s, optimistic by %.2f ps" $figures [expr {-$margin}]]
  } elseif {$margin > $bound} {
    lappend failures [format "%s, pessimistic by %.2f ps, more than %s ps" $figures $margin $bound]
  }
  if {![dict exists $margins $corner $side]} {
    dict set margins $corner $side [dict create least [list $margin $port] most [list $margin $port] count 0]
  }
  if {$margin < [lindex [dict get $margins $corner $side least] 0]} {
    dict set margins $corner $side least [list $margin $port]
  }
  if {$margin > [lindex [dict get $margins $corner $side most] 0]} {
    dict set margins $corner $side most [list $margin $port]
  }
  dict set margins $corner $side count [expr {[dict get $margins $corner $side count] + 1}]
}

switch -glob -- $step {
  abstract {
    progress "abstract"
    open_stage $design/6_final.odb
    write_abstract_lef -bloat_occupied_layers $out/$top.lef
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]

    # Find the keep-out, a placement blockage with routing obstructions on
    # every layer below M5
    proc microns {box} {
      return [join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.4f [expr {$value / double($::micron)}]}]]
    }
    set blockages [$block getBlockages]
    if {[llength $blockages] != 1} {
      error "views: [llength $blockages] placement blockages, where the keep-out alone was expected"
    }
    set keepout [microns [[lindex $blockages 0] getBBox]]
    set tech [ord::get_db_tech]
    set lowest_free [[$tech findLayer M5] getNumber]
    set blocked {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[microns $box] ne $keepout} {
        error "views: an obstruction at [microns $box] lies outside the keep-out at $keepout"
      }
      lappend blocked [[$box getTechLayer] getName]
    }
    set expected {}
    foreach layer [$tech getLayers] {
      if {[$layer getType] eq "ROUTING" && [$layer getNumber] < $lowest_free} {
        lappend expected [$layer getName]
      }
    }
    if {[lsort $blocked] ne [lsort $expected]} {
      error "views: the keep-out blocks routing on [lsort $blocked], not on [lsort $expected]"
    }

    # Open the keep-out below M5 in the abstract's obstructions, which
    # write_abstract_lef lays over the whole outline on every layer in use.
    # The parent places the process monitor there.
    lassign $keepout keep_left keep_bottom keep_right keep_top
    set text [read [set channel [open $out/$top.lef]]]
    close $channel
    set lines {}
    set layer ""
    set in_obstructions 0
    set opened {}
    foreach line [split $text "\n"] {
      if {[string trim $line] eq "OBS"} {
        set in_obstructions 1
      } elseif {$in_obstructions && [string trim $line] eq "END"} {
        set in_obstructions 0
      } elseif {$in_obstructions && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
      } elseif {$in_obstructions && [regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x1 y1 x2 y2]} {
        set tech_layer [$tech findLayer $layer]
        if {$tech_layer eq "NULL"} {
          error "views: the abstract obstructs an unknown layer $layer"
        }
        if {[$tech_layer getNumber] < $lowest_free} {
          if {$x1 > $keep_left || $y1 > $keep_bottom || $x2 < $keep_right || $y2 < $keep_top} {
            error "views: the obstruction on $layer does not cover the keep-out"
          }
          foreach piece [list [list $x1 $y1 $keep_left $y2] [list $keep_right $y1 $x2 $y2] \
                           [list $keep_left $y1 $keep_right $keep_bottom] [list $keep_left $keep_top $keep_right $y2]] {
            lassign $piece left bottom right upper
            if {$right - $left > 1e-6 && $upper - $bottom > 1e-6} {
              lappend lines [format "%sRECT  %s %s %s %s ;" $indent {*}[lmap value $piece {expr {$value + 0.0}}]]
            }
          }
          lappend opened $layer
          continue
        }
      }
      lappend lines $line
    }
    set channel [open $out/$top.lef w]
    puts -nonewline $channel [join $lines "\n"]
    close $channel
    set channel [open $records/keepout.txt w]
    puts $channel $keepout
    close $channel
    puts "views: keep-out $keepout um opened in the abstract on [join $opened {, }]"

    # List every top-level pin as the database has it, for the check
    set channel [open $records/pins.txt w]
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          puts $channel [format "%s %s %s %s %.4f %.4f %.4f %.4f" [$bterm getName] [$bterm getSigType] [$bterm getIoType] \
            [[$box getTechLayer] getName] [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
            [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
        }
      }
    }
    close $channel
    set die [$block getDieArea]
    set channel [open $records/outline.txt w]
    puts $channel [format "%.4f %.4f %.4f %.4f" [expr {[$die xMin] / double($micron)}] [expr {[$die yMin] / double($micron)}] \
      [expr {[$die xMax] / double($micron)}] [expr {[$die yMax] / double($micron)}]]
    close $channel
    puts "views: [llength [$block getBTerms]] pins, abstract in $out/$top.lef"
  }

  model:* {
    set corner [string range $step 6 end]
    progress "timing model at $corner"
    load_design $corner

    # Read the functional constraints without set_driving_cell, because
    # write_timing_model would add the clock port's driver into every arc
    # and the parent adds its own driver
    set text [read [set channel [open [file join $project_dir constraints func.sdc]]]]
    close $channel
    set kept {}
    set dropped 0
    foreach line [split [string map {"\\\n" " "} $text] "\n"] {
      if {[regexp {^\s*set_driving_cell\M} $line]} {
        incr dropped
        continue
      }
      lappend kept $line
    }
    if {!$dropped} {
      error "views: constraints/func.sdc has no set_driving_cell to leave out"
    }
    set model_sdc $records/model_$corner.sdc
    set channel [open $model_sdc w]
    puts $channel [join $kept "\n"]
    close $channel
    read_constraints $model_sdc
    puts "views: func constraints read without $dropped set_driving_cell line"

    write_timing_model -library_name ${top}_$corner -cell_name $top $records/raw_$corner.lib

    # Record the flat clock-to-output of every output, late and early
    set channel [open $records/outputs_$corner.txt w]
    foreach port [all_outputs] {
      set late [worst_path arrival $port max]
      if {![llength $late]} {
        continue
      }
      set early [worst_path arrival $port min]
      if {![llength $early]} {
        error "views: [get_full_name $port] has a late path and no early one"
      }
      puts $channel [format "%s %s %.2f %.2f" [get_full_name $port] [lindex $late 0] [lindex $late 1] [lindex $early 1]]
    }
    close $channel

    # Find the clock of each constrained input's worst path
    set inputs {}
    foreach port [all_inputs -no_clocks] {
      set worst [worst_path slack $port max]
      if {![llength $worst]} {
        set worst [worst_path slack $port min]
      }
      if {[llength $worst]} {
        lappend inputs $port [lindex $worst 0]
      }
    }

    # Record the flat setup and hold slack of every constrained input with
    # its input delay at 0 on that clock. The delays of func.sdc hang on a
    # reference pin, and sdc.tcl replaces such a delay only on its own clock
    # and stops the step on any other.
    foreach {port clock} $inputs {
      set_input_delay 0 -clock $clock $port
    }
    set channel [open $records/inputs_$corner.txt w]
    foreach {port clock} $inputs {
      puts $channel [format "%s %s %s %s" [get_full_name $port] $clock \
        [figure [lindex [worst_path slack $port max] 1]] [figure [lindex [worst_path slack $port min] 1]]]
    }
    close $channel
    puts "views: raw timing model of $corner written, [expr {[llength $inputs] / 2}] constrained inputs measured"
  }

  sdc:* {
    set mode [string range $step 4 end]
    progress "constraints of mode $mode"
    load_design {SS TT FF}
    read_constraints [file join $project_dir constraints $mode.sdc]
    write_sdc -no_timestamp $out/${top}_$mode.sdc

    # Name the units after current_design, because write_sdc leaves them to
    # the reader's defaults
    sta::redirect_string_begin
    report_units
    set report [sta::redirect_string_end]
    if {![regexp -line {^\s*time 1(\S+)$} $report -> time_unit] ||
        ![regexp -line {^\s*capacitance 1(\S+)$} $report -> capacitance_unit]} {
      error "views: no time or capacitance unit in\n$report"
    }
    set text [read [set channel [open $out/${top}_$mode.sdc]]]
    close $channel
    set units "set_units -time $time_unit -capacitance $capacitance_unit"
    if {![regsub -line {^current_design \S+$} $text "&\n$units" text]} {
      error "views: write_sdc gave no current_design line"
    }
    set channel [open $out/${top}_$mode.sdc w]
    puts -nonewline $channel $text
    close $channel
    puts "views: constraints of mode $mode written, in $time_unit and $capacitance_unit"
  }

  check {
    progress "check"

    # Collect the pins of the database
    set db_pins [dict create]
    foreach line [read_lines $records/pins.txt] {
      if {[llength $line] != 8} {
        error "views: unreadable pin line '$line'"
      }
      lassign $line name use direction layer
      dict set db_pins $name use $use
      dict set db_pins $name direction $direction
      dict lappend db_pins $name shapes "$layer [rect [lrange $line 4 7]]"
    }

    # Collect the pins of the abstract
    set lef_pins [dict create]
    set pin ""
    set layer ""
    set in_macro 0
    set size ""
    foreach line [read_lines $out/$top.lef] {
      set line [string trim $line]
      if {$line eq ""} {
        continue
      }
      if {!$in_macro} {
        if {$line eq "MACRO $top"} {
          set in_macro 1
        }
        continue
      }
      if {$pin eq ""} {
        if {[regexp {^PIN (\S+)$} $line -> pin]} {
          dict set lef_pins $pin shapes {}
        } elseif {[regexp {^SIZE (\S+) BY (\S+) ;$} $line -> width height]} {
          set size [rect [list $width $height]]
        } elseif {$line eq "OBS"} {
          set pin OBS
          set obstructions [dict create]
        } elseif {$line eq "END $top"} {
          break
        }
        continue
      }
      if {$pin eq "OBS"} {
        if {[regexp {^LAYER (\S+) ;$} $line -> layer]} {
          dict set obstructions $layer {}
        } elseif {[regexp {^RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> x1 y1 x2 y2]} {
          dict lappend obstructions $layer [list $x1 $y1 $x2 $y2]
        } elseif {$line eq "END"} {
          set pin ""
        } else {
          error "views: unreadable abstract line '$line'"
        }
        continue
      }
      if {[regexp {^DIRECTION (\S+) ;$} $line -> value]} {
        dict set lef_pins $pin direction $value
      } elseif {[regexp {^USE (\S+) ;$} $line -> value]} {
        dict set lef_pins $pin use $value
      } elseif {[regexp {^LAYER (\S+) ;$} $line -> layer]} {
      } elseif {[regexp {^RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> x1 y1 x2 y2]} {
        dict lappend lef_pins $pin shapes "$layer [rect [list $x1 $y1 $x2 $y2]]"
      } elseif {$line in {PORT END}} {
      } elseif {$line eq "END $pin"} {
        set pin ""
      } else {
        error "views: unreadable abstract line '$line'"
      }
    }
    if {!$in_macro} {
      error "views: $top.lef has no macro $top"
    }

    # Compare outline, names, directions, uses and shapes
    lassign [lindex [read_lines $records/outline.txt] 0] x1 y1 x2 y2
    set outline_box [rect [list $x1 $y1 $x2 $y2]]
    set outline [rect [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]]
    if {$size ne $outline} {
      error "views: abstract size $size, database outline $outline"
    }
    set failures {}
    set lef_names [lsort [dict keys $lef_pins]]
    set db_names [lsort [dict keys $db_pins]]
    if {$lef_names ne $db_names} {
      lappend failures "pin names differ: [llength $lef_names] in the abstract, [llength $db_names] in the database"
    }
    foreach name $db_names {
      if {![dict exists $lef_pins $name]} {
        lappend failures "$name is missing from the abstract"
        continue
      }
      foreach key {use direction} {
        if {[dict get $lef_pins $name $key] ne [dict get $db_pins $name $key]} {
          lappend failures "$name: $key [dict get $lef_pins $name $key] in the abstract, [dict get $db_pins $name $key] in the database"
        }
      }
      if {[lsort -unique [dict get $lef_pins $name shapes]] ne [lsort -unique [dict get $db_pins $name shapes]]} {
        lappend failures "$name: shapes differ"
      }
    }
    if {[llength $failures]} {
      error "views: abstract and database differ:\n[join [lrange $failures 0 19] \n]"
    }
    set shape_count 0
    dict for {name pin} $lef_pins {
      incr shape_count [llength [lsort -unique [dict get $pin shapes]]]
    }
    puts "views: abstract matches the database: outline $outline um, [llength $db_names] pins, $shape_count shapes"

    # The obstructions must cover the outline from M5 up and leave the
    # keep-out free below
    if {![info exists obstructions]} {
      error "views: the abstract has no obstructions"
    }
    lassign [lindex [read_lines $records/keepout.txt] 0] keep_left keep_bottom keep_right keep_top
    foreach layer {M5 M6 M7 M8 M9} {
      if {![dict exists $obstructions $layer] || [llength [dict get $obstructions $layer]] != 1 ||
          [rect [lindex [dict get $obstructions $layer] 0]] ne $outline_box} {
        error "views: the abstract does not obstruct the whole outline on $layer"
      }
    }
    set open_layers {}
    dict for {layer boxes} $obstructions {
      if {$layer in {M5 M6 M7 M8 M9}} {
        continue
      }
      foreach box $boxes {
        lassign $box left bottom right upper
        if {$left < $keep_right - 1e-4 && $right > $keep_left + 1e-4 && $bottom < $keep_top - 1e-4 && $upper > $keep_bottom + 1e-4} {
          error "views: the abstract obstructs the keep-out on $layer"
        }
      }
      lappend open_layers $layer
    }
    puts "views: abstract obstructs M5 to M9 over the outline and leaves the keep-out free on [join $open_layers {, }]"

    # Compare every model with the block at its corner, where it must lie
    # on the safe side of each figure and within the bound. Every figure is
    # moved to 1 ps on the safe side, so 5 ps leaves room for table
    # interpolation only and stops a model that was not rebuilt.
    set corners {SS TT FF}
    set bound 5
    set failures {}
    set margins [dict create]
    foreach corner $corners {
      set outputs [read_records outputs_$corner.txt 4]
      set model_outputs [read_records model_outputs_$corner.txt 3]
      dict for {port figures} $outputs {
        if {![dict exists $model_outputs $port]} {
          lappend failures "$port is not timed on the models at $corner"
          continue
        }
        lassign $figures clock late early
        lassign [dict get $model_outputs $port] model_late model_early
        judge $corner "late clock-to-output" $port $late $model_late above
        judge $corner "early clock-to-output" $port $early $model_early below
      }
      set inputs [read_records inputs_$corner.txt 4]
      set model_inputs [read_records model_inputs_$corner.txt 3]
      dict for {port figures} $inputs {
        if {![dict exists $model_inputs $port]} {
          lappend failures "$port is not timed on the models at $corner"
          continue
        }
        lassign $figures clock setup hold
        lassign [dict get $model_inputs $port] model_setup model_hold
        judge $corner "setup slack" $port $setup $model_setup below
        judge $corner "hold slack" $port $hold $model_hold below
      }
    }

    # Every clocked output must be slower at SS than at TT, and at TT than
    # at FF, on the late models
    set late [dict create]
    foreach corner $corners {
      dict for {port figures} [read_records model_outputs_$corner.txt 3] {
        dict set late $port $corner [lindex $figures 0]
      }
    }
    set outputs [read_records outputs_SS.txt 4]
    set compared [dict create]
    dict for {port figures} $outputs {
      set times [lmap corner $corners {expr {[dict exists $late $port $corner] ? [dict get $late $port $corner] : "none"}}]
      if {"none" in $times} {
        continue
      }
      lassign $times slow typical fast
      if {!($slow > $typical && $typical > $fast)} {
        lappend failures "$port: late clock-to-output $slow, $typical and $fast ps at SS, TT and FF"
      }
      dict set compared $port [lindex $figures 0]
    }

    # Report the slowest output of each clock, and the least and the most
    # margin of each figure at each corner
    foreach clock [lsort -unique [dict values $compared]] {
      set slowest ""
      dict for {port port_clock} $compared {
        if {$port_clock eq $clock && ($slowest eq "" || [dict get $late $port SS] > [dict get $late $slowest SS])} {
          set slowest $port
        }
      }
      puts [format "views: %s late clock-to-output at 10 fF from the models, SS %s ps, TT %s ps, FF %s ps (%s)" $slowest \
        {*}[lmap corner $corners {dict get $late $slowest $corner}] $clock]
    }
    foreach corner $corners {
      foreach side {"late clock-to-output" "early clock-to-output" "setup slack" "hold slack"} {
        if {![dict exists $margins $corner $side]} {
          lappend failures "no $side compared at $corner"
          continue
        }
        lassign [dict get $margins $corner $side least] least least_port
        lassign [dict get $margins $corner $side most] most most_port
        puts [format "views: %s %s, model %+.2f ps (%s) to %+.2f ps (%s) on the safe side of the block, %d ports" \
          $corner $side $least $least_port $most $most_port [dict get $margins $corner $side count]]
      }
    }
    if {[llength $failures] > 40} {
      set failures [concat [lrange $failures 0 39] [list "and [expr {[llength $failures] - 40}] more"]]
    }
    if {[llength $failures]} {
      error "views: timing models fail:\n[join $failures \n]"
    }
    puts "views: [dict size $outputs] clocked outputs and [dict size [read_records inputs_SS.txt 4]] constrained inputs, every model on the safe side within $bound ps"
    puts "views: check passed"
  }

  raw:* -
  timing:* {
    lassign [split $step :] kind corner
    progress [expr {$kind eq "raw" ? "raw model at $corner in sta" : "late and early models at $corner in sta"}]

    # Wrap the block in a netlist of its own, bus by bus
    set widths [dict create]
    set directions [dict create]
    foreach line [read_lines $records/pins.txt] {
      lassign $line name use direction
      if {$use ne "SIGNAL"} {
        continue
      }
      if {![regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit]} {
        error "views: pin name $name"
      }
      set width [expr {$bit eq "" ? 0 : $bit + 1}]
      if {![dict exists $widths $base] || [dict get $widths $base] < $width} {
        dict set widths $base $width
      }
      dict set directions $base [string tolower $direction]
    }
    set wrapper $records/wrapper_$corner.v
    set channel [open $wrapper w]
    puts $channel "module ${top}_check ([join [dict keys $widths] {, }]);"
    dict for {base width} $widths {
      puts $channel "  [dict get $directions $base] [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$base;"
    }
    puts $channel "  $top block ([join [lmap base [dict keys $widths] {format ".%s(%s)" $base $base}] {, }]);"
    puts $channel "endmodule"
    close $channel

    # Load the raw model alone, for both sides, or the late and early
    # models as an integrator would, as the max and the min library
    if {$kind eq "raw"} {
      read_liberty $records/raw_$corner.lib
      set libraries [list ${top}_$corner]
      set prefix raw
    } else {
      read_liberty -max $out/${top}_${corner}_late.lib
      read_liberty -min $out/${top}_${corner}_early.lib
      set libraries [list ${top}_${corner}_late ${top}_${corner}_early]
      set prefix model
    }
    foreach library $libraries {
      if {[get_lib_cells -quiet $library/$top] eq ""} {
        error "views: library $library has no cell $top"
      }
    }
    read_verilog $wrapper
    link_design ${top}_check
    set text [read [set channel [open [file join $project_dir design.json]]]]
    close $channel
    set clocks [regexp -all -inline {"port": "(\w+)", "period_ns": ([\d.]+)} $text]
    if {![llength $clocks]} {
      error "views: no clocks in design.json"
    }
    foreach {whole clock period} $clocks {
      create_clock -name $clock -period [expr {$period * 1000}] [get_ports $clock]
    }

    # Take the clock uncertainties and the exceptions of the func
    # constraints, so that the models meet the same checks as the block
    set text [read [set channel [open [file join $project_dir constraints func.sdc]]]]
    close $channel
    set kept [lsearch -all -inline -regexp [split [string map {"\\\n" " "} $text] "\n"] \
      {^\s*(set_clock_uncertainty|set_max_delay|set_false_path)\M}]
    if {![llength $kept]} {
      error "views: constraints/func.sdc has no clock uncertainty or exception"
    }
    set exceptions $records/wrapper_$corner.sdc
    set channel [open $exceptions w]
    puts $channel [join $kept "\n"]
    close $channel
    sta::redirect_string_begin
    set failed [catch {read_sdc $exceptions} message]
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {$failed} {
      error "views: reading $exceptions: $message"
    }
    if {[regexp -line {^.*not found.*$} $log missing]} {
      error "views: $exceptions names objects that the wrapper lacks: $missing"
    }

    # Time every clocked output at 10 fF and every constrained input with
    # its delay at 0, with propagated clocks, so that the models' clock tree
    # arcs count
    set_propagated_clock [all_clocks]
    set_load 10 [all_outputs]
    set outputs [read_records outputs_$corner.txt 4]
    set inputs [read_records inputs_$corner.txt 4]
    foreach port [concat [dict keys $outputs] [dict keys $inputs]] {
      if {[get_ports -quiet $port] eq ""} {
        error "views: the wrapper has no port $port"
      }
    }
    dict for {port figures} $outputs {
      set_output_delay 0 -clock [lindex $figures 0] [get_ports $port]
    }
    dict for {port figures} $inputs {
      set_input_delay 0 -clock [lindex $figures 0] [get_ports $port]
    }
    set channel [open $records/${prefix}_outputs_$corner.txt w]
    dict for {port figures} $outputs {
      puts $channel [format "%s %s %s" $port [figure [lindex [worst_path arrival [get_ports $port] max] 1]] \
        [figure [lindex [worst_path arrival [get_ports $port] min] 1]]]
    }
    close $channel
    set channel [open $records/${prefix}_inputs_$corner.txt w]
    dict for {port figures} $inputs {
      puts $channel [format "%s %s %s" $port [figure [lindex [worst_path slack [get_ports $port] max] 1]] \
        [figure [lindex [worst_path slack [get_ports $port] min] 1]]]
    }
    close $channel
    puts "views: [dict size $outputs] outputs and [dict size $inputs] inputs timed on [join [lmap library $libraries {format %s.lib $library}] { and }]"
  }

  default {
    error "views: unknown step $step"
  }
}
progress "views: $step done"
