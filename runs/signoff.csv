name,figure,value
hmc,bench_drain_bits_per_word_cycle,256
hmc,bench_intake_cores_per_cycle,1
hmc,cell_area_um2,12897.5
hmc,core_area_um2,40294.3
hmc,die_area_um2,42083.1
hmc,excepted_endpoints,10652
hmc,exceptions,32
hmc,hold_slack_ns,0.00409
hmc,max_delays_ns,6.6
hmc,period_ns,0.9009
hmc,power_mw,122.098
hmc,setup_slack_ns,0.015387
hmc,synth_cells,62667
hmc,timed_endpoints,71070
hmc,wire_length_um,663906
hmc_a1,a1_cells_changed,0
hmc_a1,bench_drain_bits_per_word_cycle,256
hmc_a1,bench_intake_cores_per_cycle,1
hmc_a1,cell_area_um2,12900
hmc_a1,core_area_um2,40285.5
hmc_a1,die_area_um2,42074
hmc_a1,excepted_endpoints,12732
hmc_a1,exceptions,32
hmc_a1,hold_slack_ns,0.003857
hmc_a1,max_delays_ns,6.6
hmc_a1,period_ns,0.9009
hmc_a1,power_mw,121.957
hmc_a1,setup_slack_ns,0.014846
hmc_a1,synth_cells,61903
hmc_a1,timed_endpoints,70994
hmc_a1,wire_length_um,646789
hmc_eco,bench_drain_bits_per_word_cycle,256
hmc_eco,bench_intake_cores_per_cycle,1
hmc_eco,cell_area_um2,12897.9
hmc_eco,core_area_um2,40294.3
hmc_eco,die_area_um2,42083.1
hmc_eco,eco_changed_pct,0.023936
hmc_eco,excepted_endpoints,10652
hmc_eco,exceptions,32
hmc_eco,hold_slack_ns,0.00394
hmc_eco,max_delays_ns,6.6
hmc_eco,period_ns,0.9009
hmc_eco,power_mw,122.426
hmc_eco,setup_slack_ns,0.014086
hmc_eco,synth_cells,62667
hmc_eco,timed_endpoints,71070
hmc_eco,wire_length_um,663871
