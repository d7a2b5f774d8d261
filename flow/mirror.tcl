# Mirror cells to shorten wires, in a session of its own (see mirror_cells in
# settings.tcl). Reads MIRROR_DB, runs optimize_mirroring on one thread and
# writes each cell whose orientation changed, with its new orientation, to
# MIRROR_LIST.

foreach name {MIRROR_DB MIRROR_LIST} {
  if {![info exists ::env($name)]} {
    error "mirror: $name is not set"
  }
}
read_db $::env(MIRROR_DB)
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getOrient]
}
optimize_mirroring
set count 0
set channel [open $::env(MIRROR_LIST) w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getOrient] ne [dict get $before $name]} {
    puts $channel [list $name [$inst getOrient]]
    incr count
  }
}
close $channel
puts "mirror: $count cells mirrored"
