name,figure,value
cuckoo_reg,bench_cycles,5824
cuckoo_reg,bench_latency_cycles,312
cuckoo_reg,bench_pixels_per_cycle,8
cuckoo_reg,cell_area_um2,9266.68
cuckoo_reg,core_area_um2,30815.8
cuckoo_reg,die_area_um2,32393.3
cuckoo_reg,excepted_endpoints,734
cuckoo_reg,exceptions,16
cuckoo_reg,hold_slack_ns,0.007002
cuckoo_reg,max_delays_ns,11.0667
cuckoo_reg,period_ns,1.06667
cuckoo_reg,power_mw,60.1746
cuckoo_reg,setup_slack_ns,0.039498
cuckoo_reg,synth_cells,47350
cuckoo_reg,timed_endpoints,49255
cuckoo_reg,wire_length_um,457024
cuckoo_reg-1ghz,bench_cycles,5904
cuckoo_reg-1ghz,bench_latency_cycles,312
cuckoo_reg-1ghz,bench_pixels_per_cycle,8
cuckoo_reg-1ghz,cell_area_um2,9330.11
cuckoo_reg-1ghz,core_area_um2,30815.8
cuckoo_reg-1ghz,die_area_um2,32393.3
cuckoo_reg-1ghz,excepted_endpoints,990
cuckoo_reg-1ghz,exceptions,16
cuckoo_reg-1ghz,hold_slack_ns,0.0069
cuckoo_reg-1ghz,max_delays_ns,11
cuckoo_reg-1ghz,period_ns,1
cuckoo_reg-1ghz,power_mw,62.6994
cuckoo_reg-1ghz,setup_slack_ns,0.005992
cuckoo_reg-1ghz,synth_cells,47330
cuckoo_reg-1ghz,timed_endpoints,49639
cuckoo_reg-1ghz,wire_length_um,460111
cuckoo_reg-compact,bench_cycles,5904
cuckoo_reg-compact,bench_latency_cycles,312
cuckoo_reg-compact,bench_pixels_per_cycle,8
cuckoo_reg-compact,cell_area_um2,9201.41
cuckoo_reg-compact,core_area_um2,25656.3
cuckoo_reg-compact,die_area_um2,27097.2
cuckoo_reg-compact,excepted_endpoints,990
cuckoo_reg-compact,exceptions,16
cuckoo_reg-compact,hold_slack_ns,0.008525
cuckoo_reg-compact,max_delays_ns,11.0667
cuckoo_reg-compact,period_ns,1.06667
cuckoo_reg-compact,power_mw,59.845
cuckoo_reg-compact,setup_slack_ns,0.029769
cuckoo_reg-compact,synth_cells,47330
cuckoo_reg-compact,timed_endpoints,49639
cuckoo_reg-compact,wire_length_um,421775
cuckoo_reg-eco1,bench_cycles,5904
cuckoo_reg-eco1,bench_latency_cycles,312
cuckoo_reg-eco1,bench_pixels_per_cycle,8
cuckoo_reg-eco1,cell_area_um2,9329.45
cuckoo_reg-eco1,core_area_um2,30815.8
cuckoo_reg-eco1,die_area_um2,32393.3
cuckoo_reg-eco1,excepted_endpoints,990
cuckoo_reg-eco1,exceptions,16
cuckoo_reg-eco1,hold_slack_ns,0.006998
cuckoo_reg-eco1,max_delays_ns,11.0667
cuckoo_reg-eco1,period_ns,1.06667
cuckoo_reg-eco1,power_mw,60.1683
cuckoo_reg-eco1,setup_slack_ns,0.039498
cuckoo_reg-eco1,synth_cells,47330
cuckoo_reg-eco1,timed_endpoints,49639
cuckoo_reg-eco1,wire_length_um,460089
cuckoo_reg-eco2,bench_cycles,5904
cuckoo_reg-eco2,bench_latency_cycles,312
cuckoo_reg-eco2,bench_pixels_per_cycle,8
cuckoo_reg-eco2,cell_area_um2,9423.37
cuckoo_reg-eco2,core_area_um2,25656.3
cuckoo_reg-eco2,die_area_um2,27097.2
cuckoo_reg-eco2,excepted_endpoints,994
cuckoo_reg-eco2,exceptions,16
cuckoo_reg-eco2,hold_slack_ns,0.007008
cuckoo_reg-eco2,max_delays_ns,11.0667
cuckoo_reg-eco2,period_ns,1.06667
cuckoo_reg-eco2,power_mw,60.564
cuckoo_reg-eco2,setup_slack_ns,0.083192
cuckoo_reg-eco2,synth_cells,47530
cuckoo_reg-eco2,timed_endpoints,49799
cuckoo_reg-eco2,wire_length_um,432987
cuckoo_reg-power,bench_cycles,5904
cuckoo_reg-power,bench_latency_cycles,312
cuckoo_reg-power,bench_pixels_per_cycle,8
cuckoo_reg-power,block_power_mw,25.6711
cuckoo_reg-power,cell_area_um2,9015.95
cuckoo_reg-power,core_area_um2,25656.3
cuckoo_reg-power,die_area_um2,27097.2
cuckoo_reg-power,excepted_endpoints,754
cuckoo_reg-power,exceptions,16
cuckoo_reg-power,hold_slack_ns,0.007078
cuckoo_reg-power,max_delays_ns,11.0667
cuckoo_reg-power,period_ns,1.06667
cuckoo_reg-power,power_mw,63.0021
cuckoo_reg-power,setup_slack_ns,0.02137
cuckoo_reg-power,synth_cells,45962
cuckoo_reg-power,timed_endpoints,49935
cuckoo_reg-power,wire_length_um,393699
cuckoo_reg-spares,bench_cycles,5904
cuckoo_reg-spares,bench_latency_cycles,312
cuckoo_reg-spares,bench_pixels_per_cycle,8
cuckoo_reg-spares,cell_area_um2,9423.37
cuckoo_reg-spares,core_area_um2,25656.3
cuckoo_reg-spares,die_area_um2,27097.2
cuckoo_reg-spares,excepted_endpoints,990
cuckoo_reg-spares,exceptions,16
cuckoo_reg-spares,hold_slack_ns,0.007008
cuckoo_reg-spares,max_delays_ns,11.0667
cuckoo_reg-spares,period_ns,1.06667
cuckoo_reg-spares,power_mw,60.5635
cuckoo_reg-spares,setup_slack_ns,0.083192
cuckoo_reg-spares,synth_cells,47330
cuckoo_reg-spares,timed_endpoints,49795
cuckoo_reg-spares,wire_length_um,432628
