name,figure,value
puccoon_dsc,bench_block_cycles,1024
puccoon_dsc,bench_block_cycles_128x24,768
puccoon_dsc,bench_block_cycles_128x32,1024
puccoon_dsc,bench_block_cycles_128x32_w4,1024
puccoon_dsc,bench_block_cycles_16x24,139
puccoon_dsc,bench_block_cycles_16x24_w4,180
puccoon_dsc,bench_block_cycles_16x64_w4,267
puccoon_dsc,bench_block_cycles_256x24,1536
puccoon_dsc,bench_block_cycles_256x64,4096
puccoon_dsc,bench_block_cycles_32x24_w6,202
puccoon_dsc,bench_block_cycles_48x24_w7,290
puccoon_dsc,bench_block_cycles_64x24,384
puccoon_dsc,bench_cycles,20848
puccoon_dsc,bench_tile_overhead,0
puccoon_dsc,bench_workload_end_ns,15445
puccoon_dsc,bench_workload_start_ns,1199
puccoon_dsc,cell_area_um2,16004.3
puccoon_dsc,core_area_um2,64963.8
puccoon_dsc,die_area_um2,67184.6
puccoon_dsc,excepted_endpoints,0
puccoon_dsc,exceptions,1
puccoon_dsc,hold_slack_ns,0.010432
puccoon_dsc,period_ns,0.741
puccoon_dsc,power_mw,183.37
puccoon_dsc,setup_slack_ns,0.03012
puccoon_dsc,synth_cells,82313
puccoon_dsc,timed_endpoints,103721
puccoon_dsc,wire_length_um,673970
