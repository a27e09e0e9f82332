name,figure,value
tamarillo_spg,bench_tx_rate_pct,100
tamarillo_spg,cell_area_um2,12373.8
tamarillo_spg,core_area_um2,52488
tamarillo_spg,die_area_um2,53542.4
tamarillo_spg,excepted_endpoints,14753
tamarillo_spg,exceptions,50
tamarillo_spg,hold_slack_ns,-0.038349
tamarillo_spg,max_delays_ns,12.8232
tamarillo_spg,multicycles,3
tamarillo_spg,period_ns,0.941176
tamarillo_spg,power_mw,164.903
tamarillo_spg,setup_slack_ns,-0.070247
tamarillo_spg,synth_cells,70851
tamarillo_spg,timed_endpoints,62015
tamarillo_spg,wire_length_um,930741
