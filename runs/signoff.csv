name,figure,value
sarabande_df,bench_bearing_cycles,39361
sarabande_df,cell_area_um2,2.56328e+06
sarabande_df,core_area_um2,5.33673e+06
sarabande_df,die_area_um2,5.70184e+06
sarabande_df,excepted_endpoints,8614
sarabande_df,exceptions,12
sarabande_df,hold_slack_ns,0.059366
sarabande_df,max_delays_ns,27.843
sarabande_df,period_ns,7.843
sarabande_df,power_mw,203.394
sarabande_df,setup_slack_ns,0.520502
sarabande_df,synth_cells,122372
sarabande_df,timed_endpoints,91105
sarabande_df,wire_length_um,9.30229e+06
sarabande_df-filled,bench_bearing_cycles,39361
sarabande_df-filled,cell_area_um2,2.5719e+06
sarabande_df-filled,core_area_um2,5.33673e+06
sarabande_df-filled,die_area_um2,5.70184e+06
sarabande_df-filled,excepted_endpoints,8620
sarabande_df-filled,exceptions,12
sarabande_df-filled,hold_slack_ns,0.05951
sarabande_df-filled,max_delays_ns,27.843
sarabande_df-filled,period_ns,7.843
sarabande_df-filled,power_mw,203.493
sarabande_df-filled,setup_slack_ns,0.506059
sarabande_df-filled,synth_cells,123027
sarabande_df-filled,timed_endpoints,91123
sarabande_df-filled,wire_length_um,9.54298e+06
sarabande_df_140,bench_bearing_cycles,39361
sarabande_df_140,cell_area_um2,2.57075e+06
sarabande_df_140,core_area_um2,5.33673e+06
sarabande_df_140,die_area_um2,5.70184e+06
sarabande_df_140,excepted_endpoints,8617
sarabande_df_140,exceptions,12
sarabande_df_140,hold_slack_ns,0.100481
sarabande_df_140,max_delays_ns,27.142
sarabande_df_140,period_ns,7.142
sarabande_df_140,power_mw,228.537
sarabande_df_140,setup_slack_ns,0.085695
sarabande_df_140,synth_cells,122881
sarabande_df_140,timed_endpoints,91120
sarabande_df_140,wire_length_um,9.23582e+06
sarabande_df_lp,bench_bearing_cycles,39361
sarabande_df_lp,cell_area_um2,2.686e+06
sarabande_df_lp,core_area_um2,5.33673e+06
sarabande_df_lp,die_area_um2,5.70184e+06
sarabande_df_lp,excepted_endpoints,8597
sarabande_df_lp,exceptions,12
sarabande_df_lp,hold_slack_ns,0.093606
sarabande_df_lp,max_delays_ns,27.843
sarabande_df_lp,period_ns,7.843
sarabande_df_lp,power_mw,128.385
sarabande_df_lp,setup_slack_ns,0.219996
sarabande_df_lp,synth_cells,121232
sarabande_df_lp,timed_endpoints,92764
sarabande_df_lp,wire_length_um,1.00697e+07
