name,figure,value
coot_trx,bench_alternate_bins_per_cycle,0.9449
coot_trx,bench_bins_per_cycle,0.8858
coot_trx,bench_cycles,69344
coot_trx,cell_area_um2,1.8353e+06
coot_trx,core_area_um2,4.99268e+06
coot_trx,die_area_um2,8.74644e+06
coot_trx,die_aspect,0.99827
coot_trx,excepted_endpoints,388
coot_trx,exceptions,15
coot_trx,hold_slack_ns,0.100135
coot_trx,max_delays_ns,8.5
coot_trx,period_ns,8.5
coot_trx,power_mw,110.535
coot_trx,setup_slack_ns,0.106586
coot_trx,synth_cells,192064
coot_trx,timed_endpoints,65349
coot_trx,wire_length_um,6.01696e+06
