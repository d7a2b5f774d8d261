# Threshold voltage share of hmc

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set odb [expr {[info exists ::env(VT_ODB)] ? $::env(VT_ODB) : "$build_dir/6_final.odb"}]
set limit [expr {[info exists ::env(VT_SLVT_LIMIT)] ? $::env(VT_SLVT_LIMIT) : 25}]
puts "vt_share: $odb, SLVT limit $limit%"

# The database holds the cell libraries it was built with
read_db $odb

# Count the logic cells by flavour, leaving out macros, taps and fill
set counts [dict create]
set areas [dict create]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  if {![regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
    error "vt_share: [$master getName] is no kit cell"
  }
  dict incr counts $flavour
  dict incr areas $flavour [expr {[$master getWidth] * [$master getHeight]}]
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set total_area [tcl::mathop::+ {*}[dict values $areas]]
foreach flavour {L R SL} {
  set count [expr {[dict exists $counts $flavour] ? [dict get $counts $flavour] : 0}]
  set area [expr {[dict exists $areas $flavour] ? [dict get $areas $flavour] : 0}]
  puts [format "  %-2s %7d cells %6.2f%%  %9.1f um2 %6.2f%%" $flavour $count [expr {100.0 * $count / $total}] \
    [expr {$area / double($micron * $micron)}] [expr {100.0 * $area / $total_area}]]
}

# Judge the SLVT share of the cells
set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
set share [expr {100.0 * $slvt / $total}]
if {$share > $limit} {
  puts [format "vt_share: FAIL, SLVT is %.2f%% of %d cells, over the limit of %s%%" $share $total $limit]
  exit 1
}
puts [format "vt_share: SLVT is %.2f%% of %d cells, within %s%%" $share $total $limit]
