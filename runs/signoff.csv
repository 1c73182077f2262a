name,figure,value
je_slice,bench_lanes,1
je_slice,bench_quartet_cycles,100
je_slice,cell_area_um2,11817.2
je_slice,core_area_um2,22910.9
je_slice,die_area_um2,23245.9
je_slice,excepted_endpoints,0
je_slice,exceptions,4
je_slice,hold_slack_ns,0.006942
je_slice,period_ns,0.952
je_slice,power_mw,72.5103
je_slice,setup_slack_ns,0.024887
je_slice,synth_cells,57520
je_slice,timed_endpoints,72624
je_slice,wire_length_um,448687
je_slice-screen,bench_lanes,1
je_slice-screen,bench_quartet_cycles,100
je_slice-screen,cell_area_um2,11842.5
je_slice-screen,core_area_um2,22910.9
je_slice-screen,die_area_um2,23245.9
je_slice-screen,eco_cells_share,0.00234059
je_slice-screen,excepted_endpoints,0
je_slice-screen,exceptions,4
je_slice-screen,hold_slack_ns,0.004983
je_slice-screen,period_ns,0.952
je_slice-screen,power_mw,72.5762
je_slice-screen,setup_slack_ns,0.024748
je_slice-screen,synth_cells,57557
je_slice-screen,timed_endpoints,72764
je_slice-screen,wire_length_um,452184
je_slice-screen-flag,bench_lanes,1
je_slice-screen-flag,bench_quartet_cycles,100
je_slice-screen-flag,cell_area_um2,11845.1
je_slice-screen-flag,core_area_um2,22910.9
je_slice-screen-flag,die_area_um2,23245.9
je_slice-screen-flag,eco_cells_share,0.000312347
je_slice-screen-flag,excepted_endpoints,0
je_slice-screen-flag,exceptions,4
je_slice-screen-flag,hold_slack_ns,0.004974
je_slice-screen-flag,period_ns,0.952
je_slice-screen-flag,power_mw,72.585
je_slice-screen-flag,setup_slack_ns,0.024704
je_slice-screen-flag,synth_cells,57426
je_slice-screen-flag,timed_endpoints,72778
je_slice-screen-flag,wire_length_um,453105
je_top,bench_lanes,1
je_top,bench_quartet_cycles,100
je_top,cell_area_um2,10147.7
je_top,core_area_um2,177009
je_top,die_area_um2,180671
je_top,excepted_endpoints,8
je_top,exceptions,8
je_top,hold_slack_ns,0.008038
je_top,lane_cycles_per_quartet,100
je_top,max_delays_ns,0.952
je_top,period_ns,0.952
je_top,power_mw,454.497
je_top,setup_slack_ns,0.082331
je_top,synth_cells,41186
je_top,timed_endpoints,67544
je_top,wire_length_um,748829
je_top-screen,bench_lanes,1
je_top-screen,bench_quartet_cycles,100
je_top-screen,cell_area_um2,10147.7
je_top-screen,core_area_um2,177009
je_top-screen,die_area_um2,180671
je_top-screen,excepted_endpoints,8
je_top-screen,exceptions,8
je_top-screen,hold_slack_ns,0.008038
je_top-screen,lane_cycles_per_quartet,100
je_top-screen,max_delays_ns,0.952
je_top-screen,period_ns,0.952
je_top-screen,power_mw,454.892
je_top-screen,setup_slack_ns,0.082331
je_top-screen,synth_cells,41186
je_top-screen,timed_endpoints,67544
je_top-screen,wire_length_um,748829
je_top-screen-flag,bench_lanes,1
je_top-screen-flag,bench_quartet_cycles,100
je_top-screen-flag,cell_area_um2,10147.7
je_top-screen-flag,core_area_um2,177009
je_top-screen-flag,die_area_um2,180671
je_top-screen-flag,excepted_endpoints,8
je_top-screen-flag,exceptions,8
je_top-screen-flag,hold_slack_ns,0.008038
je_top-screen-flag,lane_cycles_per_quartet,100
je_top-screen-flag,max_delays_ns,0.952
je_top-screen-flag,period_ns,0.952
je_top-screen-flag,power_mw,454.946
je_top-screen-flag,setup_slack_ns,0.082331
je_top-screen-flag,synth_cells,41186
je_top-screen-flag,timed_endpoints,67544
je_top-screen-flag,wire_length_um,748829
