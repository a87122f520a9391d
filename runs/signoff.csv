name,figure,value
puccoon_dsc,bench_block_cycles,1024
puccoon_dsc,bench_block_cycles_128x24,768
puccoon_dsc,bench_block_cycles_128x32,1024
puccoon_dsc,bench_block_cycles_128x32_w1,1600
puccoon_dsc,bench_block_cycles_128x32_w2,1024
puccoon_dsc,bench_block_cycles_128x32_w3,1024
puccoon_dsc,bench_block_cycles_128x32_w4,1024
puccoon_dsc,bench_block_cycles_128x32_w5,1024
puccoon_dsc,bench_block_cycles_128x32_w6,1024
puccoon_dsc,bench_block_cycles_128x32_w7,1024
puccoon_dsc,bench_block_cycles_160x20_w5,1024
puccoon_dsc,bench_block_cycles_16x24,96
puccoon_dsc,bench_block_cycles_16x24_w1,200
puccoon_dsc,bench_block_cycles_16x24_w2,119
puccoon_dsc,bench_block_cycles_16x24_w3,107
puccoon_dsc,bench_block_cycles_16x24_w4,96
puccoon_dsc,bench_block_cycles_16x24_w5,96
puccoon_dsc,bench_block_cycles_16x24_w6,96
puccoon_dsc,bench_block_cycles_16x24_w7,96
puccoon_dsc,bench_block_cycles_16x36,144
puccoon_dsc,bench_block_cycles_16x36_w4,144
puccoon_dsc,bench_block_cycles_16x52,208
puccoon_dsc,bench_block_cycles_16x52_w4,208
puccoon_dsc,bench_block_cycles_16x64_w4,256
puccoon_dsc,bench_block_cycles_176x20_w1,2147
puccoon_dsc,bench_block_cycles_208x20_w3,1664
puccoon_dsc,bench_block_cycles_256x24,1536
puccoon_dsc,bench_block_cycles_256x64,4096
puccoon_dsc,bench_block_cycles_32x24_w5,192
puccoon_dsc,bench_block_cycles_32x24_w6,192
puccoon_dsc,bench_block_cycles_32x24_w7,192
puccoon_dsc,bench_block_cycles_48x24_w7,288
puccoon_dsc,bench_block_cycles_64x24,384
puccoon_dsc,bench_cycles,20848
puccoon_dsc,bench_tile_overhead,0
puccoon_dsc,bench_workload_end_ns,13903
puccoon_dsc,bench_workload_start_ns,1079
puccoon_dsc,cell_area_um2,17741.1
puccoon_dsc,core_area_um2,64963.8
puccoon_dsc,die_area_um2,67184.6
puccoon_dsc,excepted_endpoints,0
puccoon_dsc,exceptions,1
puccoon_dsc,hold_slack_ns,0.013479
puccoon_dsc,period_ns,0.667
puccoon_dsc,power_mw,134.825
puccoon_dsc,setup_slack_ns,0.019864
puccoon_dsc,synth_cells,90408
puccoon_dsc,timed_endpoints,110337
puccoon_dsc,wire_length_um,721926
