name,figure,value
hmc,bench_drain_bits_per_word_cycle,256
hmc,bench_intake_cores_per_cycle,1
hmc,cell_area_um2,12690.8
hmc,core_area_um2,40285.5
hmc,die_area_um2,42074
hmc,excepted_endpoints,12732
hmc,exceptions,32
hmc,hold_slack_ns,0.004054
hmc,max_delays_ns,6.6
hmc,period_ns,0.9009
hmc,power_mw,121.174
hmc,setup_slack_ns,0.02283
hmc,synth_cells,62588
hmc,timed_endpoints,70994
hmc,wire_length_um,645144
