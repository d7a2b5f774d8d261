# Layout digest of hmc

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

proc env_or {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

set odb_path [env_or DIGEST_ODB $build_dir/eco/6_final.odb]
set layers [env_or DIGEST_LAYERS "V4 M5 V5 M6 V6 M7 V7 M8 V8 M9"]
set out_path [env_or DIGEST_OUT ""]
set ref_path [env_or DIGEST_REF ""]
if {($out_path eq "") == ($ref_path eq "")} {
  error "digest: set either DIGEST_OUT (write) or DIGEST_REF (compare)"
}
set buckets 64
set tiles 8
set generator scripts/layout_digest.tcl

# Read the reference first, so that a bad one stops the run at once
if {$ref_path ne ""} {
  if {![file isfile $ref_path]} {
    error "digest: reference $ref_path not found"
  }
  set channel [open $ref_path]
  set text [read $channel]
  close $channel
  set expected [dict create]
  set named 0
  set ref_layers ""
  set ref_grid ""
  set number 0
  foreach line [split $text "\n"] {
    incr number
    if {[string match "#*" $line]} {
      if {[string first $generator $line] >= 0} {
        set named 1
      }
      continue
    }
    if {[string trim $line] eq ""} {
      continue
    }
    if {[catch {llength $line}]} {
      error "digest: $ref_path line $number not understood: $line"
    }
    switch -- [lindex $line 0] {
      layers {
        set ref_layers [lrange $line 1 end]
      }
      grid {
        set ref_grid [lrange $line 1 end]
      }
      die - instances {
        dict set expected [lindex $line 0] [lrange $line 1 end]
      }
      cells - shapes {
        set count [lindex $line end-1]
        set hash [lindex $line end]
        if {![string is digit -strict $count] || ![regexp {^[0-9a-f]{64}$} $hash]} {
          error "digest: $ref_path line $number not understood: $line"
        }
        dict set expected [lrange $line 0 end-2] [list $count $hash]
      }
      default {
        error "digest: $ref_path line $number not understood: $line"
      }
    }
  }
  if {!$named} {
    error "digest: $ref_path does not name $generator, so it is no layout digest"
  }
  if {$ref_layers ne $layers} {
    error "digest: $ref_path holds layers {$ref_layers}, this run {$layers}"
  }
  if {$ref_grid ne [list $buckets $tiles]} {
    error "digest: $ref_path has grid {$ref_grid}, this script [list $buckets $tiles]"
  }
  if {![dict exists $expected die] || ![dict exists $expected instances]} {
    error "digest: $ref_path has no die or instances line"
  }
  puts "digest: comparing $odb_path with $ref_path, [dict size $expected] entries"
} else {
  puts "digest: writing the digest of $odb_path to $out_path"
}

# Open the database
progress "digest: reading $odb_path"
if {![file isfile $odb_path]} {
  error "digest: $odb_path not found"
}
set db [odb::dbDatabase_create]
odb::read_db $db $odb_path
set chip [$db getChip]
if {$chip eq "NULL" || $chip eq ""} {
  error "digest: $odb_path holds no design"
}
set block [$chip getBlock]
set tech [$db getTech]
foreach layer $layers {
  if {[$tech findLayer $layer] eq "NULL"} {
    error "digest: no layer $layer in the technology of $odb_path"
  }
  set held($layer) 1
}
set die [$block getDieArea]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x0 die_y0 die_x1 die_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]

# List every entry, empty ones too, so that both sides always have the same lines
set keys {}
for {set i 0} {$i < $buckets} {incr i} {
  lappend keys [format "cells %02d" $i]
}
foreach layer $layers {
  for {set ty 0} {$ty < $tiles} {incr ty} {
    for {set tx 0} {$tx < $tiles} {incr tx} {
      lappend keys "shapes $layer x${tx}y$ty"
    }
  }
}

# Start the hasher. Tcl has no fast SHA-256, so python3 groups the records
# by entry, sorts each group and hashes it; only the sums come back.
set hash_program {
import hashlib, sys
groups = {}
for line in sys.stdin.buffer:
    key, tab, record = line.partition(b"\t")
    groups.setdefault(key.decode(), []).append(record)
for key in sys.argv[1:]:
    records = sorted(groups.pop(key, []))
    print(key, len(records), hashlib.sha256(b"".join(records)).hexdigest())
if groups:
    sys.exit("digest: records under unknown entries: " + " ".join(sorted(groups)))
}
set hasher [open |[list python3 -c $hash_program {*}$keys 2>@ stderr] r+]
fconfigure $hasher -buffering full -buffersize 1048576 -translation lf
set records 0

# Send a shape on a held layer to the hasher, under its layer and tile
proc shape {owner kind layer x0 y0 x1 y1} {
  if {![info exists ::held($layer)]} {
    return
  }
  set tx [expr {(($x0 + $x1) / 2 - $::die_x0) * $::tiles / $::die_width}]
  set ty [expr {(($y0 + $y1) / 2 - $::die_y0) * $::tiles / $::die_height}]
  set tx [expr {min(max($tx, 0), $::tiles - 1)}]
  set ty [expr {min(max($ty, 0), $::tiles - 1)}]
  puts $::hasher "shapes $layer x${tx}y$ty\t$owner $kind $x0 $y0 $x1 $y1"
  incr ::records
}

# Read vias on the held layers alone. The power grid's vias hold millions
# of cuts on V1, which would only be dropped later.
foreach layer $layers {
  set via_layers($layer) 1
}
set decoder [odb::dbWireDecoder]
source [file join [file dirname [file normalize [info script]]] wire_shapes.tcl]

# Record the cells
progress "digest: [llength [$block getInsts]] instances"
set instances 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set bucket [expr {[zlib crc32 $name] % $buckets}]
  puts $hasher [format "cells %02d\t%s %s %s %s %s" $bucket $name [[$inst getMaster] getName] \
    [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  incr instances
  incr records
}

# Record the nets' wires, signal and special
set nets [$block getNets]
progress "digest: wires of [llength $nets] nets"
set done 0
foreach net $nets {
  set owner [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    wire_shapes $owner $wire
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      box_shapes $owner swire $box
    }
  }
  if {[incr done] % 20000 == 0} {
    progress "digest: $done nets, $records records"
  }
}

# Record pins, obstructions and metal fill
progress "digest: pins, obstructions and fill"
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      box_shapes [$bterm getName] pin $box
    }
  }
}
foreach obstruction [$block getObstructions] {
  set inst [$obstruction getInstance]
  box_shapes [expr {$inst eq "NULL" ? "-" : [$inst getName]}] obstruction [$obstruction getBBox]
}
foreach fill [$block getFills] {
  set rect [$fill getRect]
  shape - fill [[$fill getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

# Hash the records
progress "digest: hashing $records records"
close $hasher write
set sums [read $hasher]
close $hasher
set found [dict create]
dict set found die [list $die_x0 $die_y0 $die_x1 $die_y1]
dict set found instances $instances
foreach line [split [string trim $sums] "\n"] {
  dict set found [lrange $line 0 end-2] [lrange $line end-1 end]
}
if {[dict size $found] != [llength $keys] + 2} {
  error "digest: the hasher returned [expr {[dict size $found] - 2}] sums for [llength $keys] entries"
}

# Write the digest
if {$out_path ne ""} {
  set channel [open $out_path.new w]
  puts $channel "# Layout digest of hmc, generated by $generator; do not edit, rewrite it with DIGEST_OUT."
  puts $channel "# Read from $odb_path. A line holds an entry, its record count and the"
  puts $channel "# SHA-256 of its sorted records. Cells go to $buckets buckets by the crc32"
  puts $channel "# of the name, and each layer's shapes to $tiles x $tiles tiles of the die by centre."
  puts $channel "die [dict get $found die]"
  puts $channel "instances $instances"
  puts $channel "layers $layers"
  puts $channel "grid $buckets $tiles"
  foreach key $keys {
    puts $channel "$key [dict get $found $key]"
  }
  close $channel
  file rename -force $out_path.new $out_path
  progress "digest: wrote [llength $keys] entries of $records records to $out_path"
  exit 0
}

# Compare with the reference
set differ 0
dict for {key value} $expected {
  if {![dict exists $found $key]} {
    puts "  $key: expected [lindex $value 0], not in this layout"
    incr differ
  } elseif {[dict get $found $key] ne $value} {
    set now [dict get $found $key]
    if {$key in {die instances}} {
      puts "  $key: expected $value, found $now"
    } else {
      puts "  $key: expected [lindex $value 0] records, found [lindex $now 0][expr {[lindex $value 0] == [lindex $now 0] ? ", contents differ" : ""}]"
    }
    incr differ
  }
}
dict for {key value} $found {
  if {![dict exists $expected $key]} {
    puts "  $key: not in the reference, found [lindex $value 0]"
    incr differ
  }
}
set total [dict size [dict merge $expected $found]]
progress "digest: compared $records records"
if {$differ > 0} {
  puts "digest: $differ of $total entries differ"
  error "digest: $odb_path does not match $ref_path"
}
puts "digest: match ($total entries)"
