name,figure,value
tamarillo_spg,bench_tx_rate_pct,100
tamarillo_spg,cell_area_um2,12546.9
tamarillo_spg,core_area_um2,52488
tamarillo_spg,die_area_um2,53542.4
tamarillo_spg,excepted_endpoints,14742
tamarillo_spg,exceptions,50
tamarillo_spg,hold_slack_ns,-0.035331
tamarillo_spg,max_delays_ns,12.8232
tamarillo_spg,multicycles,3
tamarillo_spg,period_ns,0.941176
tamarillo_spg,power_mw,164.84
tamarillo_spg,setup_slack_ns,-0.04674
tamarillo_spg,synth_cells,70743
tamarillo_spg,timed_endpoints,61960
tamarillo_spg,wire_length_um,914790
