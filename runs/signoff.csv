name,figure,value
udb_block,bench_cycles,63793
udb_block,bench_steady_from_ns,187399
udb_block,bench_steady_to_ns,269960
udb_block,bench_stream_blocks,5
udb_block,bench_stream_bytes_per_cycle,10
udb_block,bench_stream_underruns,0
udb_block,cell_area_um2,139928
udb_block,core_area_um2,228252
udb_block,die_area_um2,237505
udb_block,excepted_endpoints,0
udb_block,exceptions,0
udb_block,hold_slack_ns,0.09005
udb_block,period_ns,7.5
udb_block,power_mw,3.35341
udb_block,setup_slack_ns,0.035377
udb_block,synth_cells,5794
udb_block,timed_endpoints,9710
udb_block,wire_length_um,415107
udb_chip,bench_cycles,63793
udb_chip,bench_steady_from_ns,187399
udb_chip,bench_steady_to_ns,269960
udb_chip,bench_stream_blocks,5
udb_chip,bench_stream_bytes_per_cycle,10
udb_chip,bench_stream_underruns,0
udb_chip,cell_area_um2,622825
udb_chip,core_area_um2,3.52147e+06
udb_chip,die_area_um2,6.85602e+06
udb_chip,excepted_endpoints,1023
udb_chip,exceptions,16
udb_chip,hold_slack_ns,0.138479
udb_chip,max_delays_ns,9
udb_chip,multicycles,6
udb_chip,period_ns,7.5
udb_chip,power_mw,44.6544
udb_chip,setup_slack_ns,0.040258
udb_chip,stream_bytes_per_block,2
udb_chip,synth_cells,20967
udb_chip,timed_endpoints,29776
udb_chip,wire_length_um,3.32981e+06
