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
hmc_eco,bench_drain_bits_per_word_cycle,256
hmc_eco,bench_intake_cores_per_cycle,1
hmc_eco,cell_area_um2,12690.9
hmc_eco,core_area_um2,40285.5
hmc_eco,die_area_um2,42074
hmc_eco,eco_changed_pct,0.00870863
hmc_eco,excepted_endpoints,12732
hmc_eco,exceptions,32
hmc_eco,hold_slack_ns,0.004402
hmc_eco,max_delays_ns,6.6
hmc_eco,period_ns,0.9009
hmc_eco,power_mw,121.49
hmc_eco,setup_slack_ns,0.011734
hmc_eco,synth_cells,62588
hmc_eco,timed_endpoints,70994
hmc_eco,wire_length_um,645134
