# Scan flop swap

# OpenROAD's scan_replace fails on this kit, so each plain flop is replaced
# here by the scan flop of the same drive and flavour. Both have only QN and
# the same function on D, so the data path keeps its polarity. The reset
# synchronizer flops have an asynchronous reset, no scan twin, and stay.
# SI and SE stay open until the chains are stitched after global placement.
set block [ord::get_db_block]
set swaps {}
foreach pair [setting SCAN_SWAP] {
  lassign [split $pair :] plain scan
  dict set swaps $plain $scan
}

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)(_ASAP7_75t_\w+)$} $master -> base flavour]} {
    continue
  }
  if {![dict exists $swaps $base]} {
    continue
  }

  # Rebuild the instance on the scan master under the same name
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $inst rename ${name}_plain
  set scan_master [[ord::get_db] findMaster [dict get $swaps $base]$flavour]
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"
