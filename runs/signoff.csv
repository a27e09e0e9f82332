name,figure,value
tamarillo_spg,bench_tx_rate_pct,100
tamarillo_spg,cell_area_um2,12382.1
tamarillo_spg,core_area_um2,52488
tamarillo_spg,die_area_um2,53542.4
tamarillo_spg,excepted_endpoints,14700
tamarillo_spg,exceptions,42
tamarillo_spg,hold_slack_ns,-0.001163
tamarillo_spg,max_delays_ns,12.8232
tamarillo_spg,period_ns,0.941176
tamarillo_spg,power_mw,164.017
tamarillo_spg,setup_slack_ns,-0.124521
tamarillo_spg,synth_cells,70585
tamarillo_spg,timed_endpoints,61947
tamarillo_spg,wire_length_um,927905
