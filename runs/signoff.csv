name,figure,value
mangerite_alt,bench_lost_photons,0
mangerite_alt,bench_period_bins,2048
mangerite_alt,bench_update_cycles,5700
mangerite_alt,bench_update_cycles_p2047,5706
mangerite_alt,bench_update_passes,11
mangerite_alt,cell_area_um2,818772
mangerite_alt,core_area_um2,2.93437e+06
mangerite_alt,die_area_um2,3.01061e+06
mangerite_alt,excepted_endpoints,2078
mangerite_alt,exceptions,10
mangerite_alt,hold_slack_ns,0.070508
mangerite_alt,max_delays_ns,58.7
mangerite_alt,period_ns,8.7
mangerite_alt,power_mw,22.7711
mangerite_alt,setup_slack_ns,0.395139
mangerite_alt,synth_cells,38147
mangerite_alt,timed_endpoints,28222
mangerite_alt,update_overhead_cycles,68
mangerite_alt,wire_length_um,2.44678e+06
mangerite_alt_photon_count,bench_lost_photons,0
mangerite_alt_photon_count,bench_period_bins,2048
mangerite_alt_photon_count,bench_update_cycles,5700
mangerite_alt_photon_count,bench_update_cycles_p2047,5706
mangerite_alt_photon_count,bench_update_passes,11
mangerite_alt_photon_count,cell_area_um2,820657
mangerite_alt_photon_count,core_area_um2,2.93437e+06
mangerite_alt_photon_count,die_area_um2,3.01061e+06
mangerite_alt_photon_count,excepted_endpoints,2018
mangerite_alt_photon_count,exceptions,10
mangerite_alt_photon_count,hold_slack_ns,0.057331
mangerite_alt_photon_count,max_delays_ns,58.7
mangerite_alt_photon_count,period_ns,8.7
mangerite_alt_photon_count,power_mw,37.1037
mangerite_alt_photon_count,setup_slack_ns,0.255893
mangerite_alt_photon_count,synth_cells,38857
mangerite_alt_photon_count,timed_endpoints,28156
mangerite_alt_photon_count,update_overhead_cycles,68
mangerite_alt_photon_count,wire_length_um,2.49901e+06
