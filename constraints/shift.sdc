# Scan shift constraints for hmc (ps, fF)

set_units -time ps -capacitance fF

# Clocks, every one at the tester's 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name word_clk -period 10000 [get_ports word_clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 300 [all_clocks]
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

# Every flop takes its scan input while shifting
set_case_analysis 1 [get_ports scan_en]

# Test mode holds the SRAMs disabled and hands the resets to the tester
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets from the mean clock arrival, 40% of the period everywhere
source /opt/signoff/sdc.tcl

# Core side
set outside [at_mean_arrival core_clk]
set core_inputs [get_ports {mx_valid mx_hitmap[*] mx_tot[*] mx_addr[*] mx_tag[*] mx_first mx_last scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_outputs [get_ports {mx_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$outside -max 4000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 4000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs
set_input_delay {*}$outside 0 [get_ports core_rst_n]

# Word side
set outside [at_mean_arrival word_clk]
set word_inputs [get_ports {ol_ready[*] scan_in[14]}]
set word_outputs [get_ports {ol_valid[*] ol_data[*] scan_out[14]}]
set_input_delay {*}$outside -max 4000 $word_inputs
set_input_delay {*}$outside -min 0 $word_inputs
set_output_delay {*}$outside -max 4000 $word_outputs
set_output_delay {*}$outside -min 0 $word_outputs
set_input_delay {*}$outside 0 [get_ports word_rst_n]

# Bus side
set outside [at_mean_arrival hclk]
set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[15]}]
set bus_outputs [get_ports {hreadyout hresp hrdata[*] scan_out[15]}]
set_input_delay {*}$outside -max 4000 $bus_inputs
set_input_delay {*}$outside -min 0 $bus_inputs
set_output_delay {*}$outside -max 4000 $bus_outputs
set_output_delay {*}$outside -min 0 $bus_outputs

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

# The core and word resets are asynchronous at the port. Under test_mode they
# bypass the reset synchronizers and reach the reset logic of every register
# of all three domains, so that the tester controls them. A release must then
# settle within the part of a 100 MHz test period that the port budget leaves:
# 10 ns less the 40% outside budget and the 300 ps setup uncertainty. (Mode
# func bounds them at 900 ps, where they reach only the synchronizers.)
set_max_delay 5700 -ignore_clock_latency -from [get_ports {core_rst_n word_rst_n}]
# Asynchronous resets have no hold relation to any clock
set_false_path -hold -from [get_ports {core_rst_n word_rst_n}]
