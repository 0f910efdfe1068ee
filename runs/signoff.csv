name,figure,value
udb_block,bench_cycles,145662
udb_block,bench_steady_from_ns,1.874e+05
udb_block,bench_steady_to_ns,2.6996e+05
udb_block,bench_stream_blocks,5
udb_block,bench_stream_bytes_per_cycle,10
udb_block,bench_stream_underruns,0
udb_block,cell_area_um2,1.4303e+05
udb_block,core_area_um2,2.2825e+05
udb_block,die_area_um2,2.375e+05
udb_block,excepted_endpoints,0
udb_block,exceptions,0
udb_block,hold_slack_ns,0.10764
udb_block,period_ns,7.5
udb_block,power_mw,3.4057
udb_block,setup_slack_ns,0.062878
udb_block,synth_cells,5800
udb_block,timed_endpoints,9714
udb_block,wire_length_um,4.3347e+05
udb_chip,bench_cycles,145662
udb_chip,bench_steady_from_ns,1.874e+05
udb_chip,bench_steady_to_ns,2.6996e+05
udb_chip,bench_stream_blocks,5
udb_chip,bench_stream_bytes_per_cycle,10
udb_chip,bench_stream_underruns,0
udb_chip,cell_area_um2,6.4205e+05
udb_chip,core_area_um2,3.5215e+06
udb_chip,die_area_um2,6.856e+06
udb_chip,excepted_endpoints,1107
udb_chip,exceptions,18
udb_chip,hold_slack_ns,0.1328
udb_chip,max_delays_ns,15
udb_chip,multicycles,6
udb_chip,period_ns,7.5
udb_chip,power_mw,45.982
udb_chip,setup_slack_ns,0.038796
udb_chip,stream_bytes_per_block,2
udb_chip,synth_cells,22146
udb_chip,timed_endpoints,30019
udb_chip,wire_length_um,3.4693e+06
