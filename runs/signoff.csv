name,figure,value
tracker_sc,bench_cycles,1807
tracker_sc,cell_area_um2,2563.95
tracker_sc,core_area_um2,5125.45
tracker_sc,die_area_um2,5281.46
tracker_sc,excepted_endpoints,0
tracker_sc,exceptions,4
tracker_sc,hold_slack_ns,0.010106
tracker_sc,period_ns,0.941
tracker_sc,power_mw,13.5178
tracker_sc,setup_slack_ns,0.0151
tracker_sc,synth_cells,16459
tracker_sc,timed_endpoints,7780
tracker_sc,wire_length_um,77363
tracker_sc-fast,bench_cycles,1807
tracker_sc-fast,cell_area_um2,2532.12
tracker_sc-fast,core_area_um2,5125.45
tracker_sc-fast,die_area_um2,5281.46
tracker_sc-fast,excepted_endpoints,0
tracker_sc-fast,exceptions,4
tracker_sc-fast,hold_slack_ns,0.010042
tracker_sc-fast,period_ns,0.888
tracker_sc-fast,power_mw,14.3037
tracker_sc-fast,setup_slack_ns,0.011068
tracker_sc-fast,synth_cells,16758
tracker_sc-fast,timed_endpoints,7780
tracker_sc-fast,wire_length_um,79083.3
tracker_sc-spare,bench_cycles,1807
tracker_sc-spare,cell_area_um2,2575.56
tracker_sc-spare,core_area_um2,5125.45
tracker_sc-spare,die_area_um2,5281.46
tracker_sc-spare,excepted_endpoints,0
tracker_sc-spare,exceptions,4
tracker_sc-spare,hold_slack_ns,0.011007
tracker_sc-spare,period_ns,0.941
tracker_sc-spare,power_mw,13.486
tracker_sc-spare,setup_slack_ns,0.016652
tracker_sc-spare,synth_cells,16459
tracker_sc-spare,timed_endpoints,7780
tracker_sc-spare,wire_length_um,77477.7
tracker_top,bench_cycles,1600
tracker_top,bench_symbols_per_clock,4
tracker_top,cell_area_um2,3870.03
tracker_top,core_area_um2,51160.1
tracker_top,die_area_um2,51659.9
tracker_top,excepted_endpoints,158
tracker_top,exceptions,12
tracker_top,hold_slack_ns,0.008313
tracker_top,max_delays_ns,0.941
tracker_top,period_ns,0.941
tracker_top,power_mw,130.265
tracker_top,setup_slack_ns,0.028089
tracker_top,synth_cells,18952
tracker_top,timed_endpoints,19392
tracker_top,wire_length_um,606818
tracker_top-eco,bench_cycles,1600
tracker_top-eco,bench_symbols_per_clock,4
tracker_top-eco,cell_area_um2,3912.54
tracker_top-eco,core_area_um2,51160.1
tracker_top-eco,die_area_um2,51659.9
tracker_top-eco,excepted_endpoints,158
tracker_top-eco,exceptions,12
tracker_top-eco,hold_slack_ns,0.007468
tracker_top-eco,max_delays_ns,0.941
tracker_top-eco,period_ns,0.941
tracker_top-eco,power_mw,130.277
tracker_top-eco,setup_slack_ns,0.023998
tracker_top-eco,synth_cells,19074
tracker_top-eco,timed_endpoints,19488
tracker_top-eco,wire_length_um,623165
tracker_top-fast,bench_cycles,1600
tracker_top-fast,bench_symbols_per_clock,4
tracker_top-fast,cell_area_um2,3905.84
tracker_top-fast,core_area_um2,51160.1
tracker_top-fast,die_area_um2,51659.9
tracker_top-fast,excepted_endpoints,158
tracker_top-fast,exceptions,12
tracker_top-fast,hold_slack_ns,0.000463
tracker_top-fast,max_delays_ns,0.888
tracker_top-fast,period_ns,0.888
tracker_top-fast,power_mw,138.041
tracker_top-fast,setup_slack_ns,0.009269
tracker_top-fast,synth_cells,19753
tracker_top-fast,timed_endpoints,19488
tracker_top-fast,wire_length_um,613719
tracker_top-spare,bench_cycles,1600
tracker_top-spare,bench_symbols_per_clock,4
tracker_top-spare,cell_area_um2,3881.06
tracker_top-spare,core_area_um2,51160.1
tracker_top-spare,die_area_um2,51659.9
tracker_top-spare,excepted_endpoints,158
tracker_top-spare,exceptions,12
tracker_top-spare,hold_slack_ns,0.009173
tracker_top-spare,max_delays_ns,0.941
tracker_top-spare,period_ns,0.941
tracker_top-spare,power_mw,129.751
tracker_top-spare,setup_slack_ns,0.015248
tracker_top-spare,synth_cells,19102
tracker_top-spare,timed_endpoints,19488
tracker_top-spare,wire_length_um,594054
