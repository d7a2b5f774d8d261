# Netlist of a laid-out database

read_db $::env(SHIFT_ODB)

# Refuse a database whose chains are not stitched yet
set block [ord::get_db_block]
set scan_in [$block findBTerm "scan_in\[0\]"]
if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL" || [llength [[$scan_in getNet] getITerms]] == 0} {
  puts "scan-sim: error: $::env(SHIFT_ODB) has no stitched scan chains"
  exit 1
}

write_verilog $::env(SHIFT_NETLIST_OUT)
puts "scan-sim: netlist written to $::env(SHIFT_NETLIST_OUT)"
