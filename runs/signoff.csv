name,figure,value
puccoon_dsc,bench_block_cycles,1024
puccoon_dsc,bench_block_cycles_128x24,768
puccoon_dsc,bench_block_cycles_256x24,2571
puccoon_dsc,bench_block_cycles_256x64,4971
puccoon_dsc,bench_block_cycles_64x24,384
puccoon_dsc,bench_cycles,17088
puccoon_dsc,bench_workload_end_ns,12659
puccoon_dsc,bench_workload_start_ns,1199
puccoon_dsc,cell_area_um2,15829.8
puccoon_dsc,core_area_um2,64963.8
puccoon_dsc,die_area_um2,67184.6
puccoon_dsc,excepted_endpoints,0
puccoon_dsc,exceptions,1
puccoon_dsc,hold_slack_ns,0.012098
puccoon_dsc,period_ns,0.741
puccoon_dsc,power_mw,173.939
puccoon_dsc,setup_slack_ns,0.033099
puccoon_dsc,synth_cells,80659
puccoon_dsc,timed_endpoints,100941
puccoon_dsc,wire_length_um,665125
