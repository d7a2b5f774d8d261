# Damaged layout for the layout digest

proc env_or {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

set kind [env_or DAMAGE_KIND cell]
read_db $::env(DAMAGE_ODB)
set block [ord::get_db_block]

# Move one filler by a site, or a standard cell where there is no fill yet
if {$kind eq "cell"} {
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set victim ""
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type eq "CORE_SPACER"} {
      set victim $inst
      break
    }
    if {$victim eq "" && $type eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
      set victim $inst
    }
  }
  if {$victim eq ""} {
    error "damage_digest: no filler or placed standard cell to move"
  }
  lassign [$victim getLocation] x y
  $victim setLocation [expr {$x + $site_width}] $y
  puts "damage_digest: moved [$victim getName] ([[$victim getMaster] getName]) from $x $y by $site_width"
}

# Shorten one M5 shape of the power grid by 10 nm at its top
if {$kind eq "shape"} {
  set layer [[ord::get_db_tech] findLayer M5]
  set victim ""
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        set victim $box
        break
      }
    }
    if {$victim ne ""} {
      break
    }
  }
  if {$victim eq ""} {
    error "damage_digest: no M5 shape on VDD"
  }
  set old [list [$victim xMin] [$victim yMin] [$victim xMax] [$victim yMax]]
  lassign $old x0 y0 x1 y1
  set type [$victim getWireShapeType]
  odb::dbSBox_destroy $victim
  odb::dbSBox_create $swire $layer $x0 $y0 $x1 [expr {$y1 - 10}] $type
  puts "damage_digest: shortened the VDD shape on M5 at $old by 10 nm"
}

if {$kind ni {cell shape}} {
  error "damage_digest: DAMAGE_KIND is cell or shape, not $kind"
}
write_db $::env(DAMAGE_OUT)
puts "damage_digest: wrote $::env(DAMAGE_OUT)"
