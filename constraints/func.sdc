# Functional mode constraints for hmc (ps, fF)

set_units -time ps -capacitance fF

# Clocks
create_clock -name core_clk -period 900.9 [get_ports core_clk]
create_clock -name word_clk -period 2500 [get_ports word_clk]
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 27.1 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks word_clk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have only a typical view, so they carry twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Scan shift is off in functional use
set_case_analysis 0 [get_ports scan_en]

# Test mode is off in functional use, so the reset synchronizers and SRAM
# enables work normally
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl

# Matrix bus
set outside [at_mean_arrival core_clk]
set matrix_inputs [get_ports {mx_valid mx_hitmap[*] mx_tot[*] mx_addr[*] mx_tag[*] mx_first mx_last}]
set_input_delay {*}$outside -max 450 $matrix_inputs
set_input_delay {*}$outside -min 0 $matrix_inputs
set_output_delay {*}$outside -max 450 [get_ports mx_ready]
set_output_delay {*}$outside -min 0 [get_ports mx_ready]

# Asynchronous resets, bounded below like the crossings
set_input_delay {*}$outside 0 [get_ports core_rst_n]

# Core-side test ports
set test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$outside -max 360.36 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 360.36 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs

# Output lanes
set outside [at_mean_arrival word_clk]
set_input_delay {*}$outside -max 1000 [get_ports {ol_ready[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ol_ready[*]}]
set_output_delay {*}$outside -max 1000 [get_ports {ol_valid[*] ol_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ol_valid[*] ol_data[*]}]

# Word-side scan chain and reset
set_input_delay {*}$outside 0 [get_ports word_rst_n]
set_input_delay {*}$outside -max 1000 [get_ports {scan_in[14]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[14]}]
set_output_delay {*}$outside -max 1000 [get_ports {scan_out[14]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[14]}]

# AHB-Lite
set outside [at_mean_arrival hclk]
set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$outside -max 1800 $bus_inputs
set_input_delay {*}$outside -min 0 $bus_inputs
set_output_delay {*}$outside -max 1800 $bus_outputs
set_output_delay {*}$outside -min 0 $bus_outputs

# Bus-side scan chain
set_input_delay {*}$outside -max 1600 [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max 1600 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

# Crossings between the asynchronous clocks pass through two-flop
# synchronizers or Gray-coded pointers. Each direction is bounded to one core
# period and has no hold check, because the receiver never samples the value
# in the launching cycle.
set_max_delay 900 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks word_clk]
# Core to word, no hold check
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks word_clk]
# Core to bus, bounded
set_max_delay 900 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# Core to bus, no hold check
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
# Word to core, bounded
set_max_delay 900 -ignore_clock_latency -from [get_clocks word_clk] -to [get_clocks core_clk]
# Word to core, no hold check
set_false_path -hold -from [get_clocks word_clk] -to [get_clocks core_clk]
# Word to bus, bounded
set_max_delay 900 -ignore_clock_latency -from [get_clocks word_clk] -to [get_clocks hclk]
# Word to bus, no hold check
set_false_path -hold -from [get_clocks word_clk] -to [get_clocks hclk]
# Bus to core, bounded
set_max_delay 900 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# Bus to core, no hold check
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# Bus to word, bounded
set_max_delay 900 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks word_clk]
# Bus to word, no hold check
set_false_path -hold -from [get_clocks hclk] -to [get_clocks word_clk]

# The core and word resets are asserted asynchronously and released through
# reset synchronizers, so they are bounded like a crossing and not timed
# against their nominal clocks
set_max_delay 900 -ignore_clock_latency -from [get_ports {core_rst_n word_rst_n}]
# Asynchronous resets have no hold relation to any clock
set_false_path -hold -from [get_ports {core_rst_n word_rst_n}]
