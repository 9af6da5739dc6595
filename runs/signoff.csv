name,figure,value
coot_trx,bench_alternate_bins_per_cycle,0.9449
coot_trx,bench_bins_per_cycle,0.8858
coot_trx,bench_cycles,69344
coot_trx,cell_area_um2,1.84201e+06
coot_trx,core_area_um2,5.03958e+06
coot_trx,die_area_um2,8.80451e+06
coot_trx,die_aspect,0.998141
coot_trx,excepted_endpoints,392
coot_trx,exceptions,15
coot_trx,hold_slack_ns,-0.114821
coot_trx,max_delays_ns,8.5
coot_trx,period_ns,8.5
coot_trx,power_mw,111.253
coot_trx,setup_slack_ns,-0.984383
coot_trx,synth_cells,191810
coot_trx,timed_endpoints,65355
coot_trx,wire_length_um,6.09974e+06
