name,figure,value
tamarillo_spg,bench_tx_rate_pct,100
tamarillo_spg,cell_area_um2,12202.6
tamarillo_spg,core_area_um2,52488
tamarillo_spg,die_area_um2,53542.4
tamarillo_spg,excepted_endpoints,1314
tamarillo_spg,exceptions,40
tamarillo_spg,hold_slack_ns,0.00877
tamarillo_spg,max_delays_ns,12.8232
tamarillo_spg,period_ns,0.941176
tamarillo_spg,power_mw,159.147
tamarillo_spg,setup_slack_ns,0.006892
tamarillo_spg,synth_cells,70464
tamarillo_spg,timed_endpoints,74829
tamarillo_spg,wire_length_um,949085
