name,figure,value
arneb_sru,bench_regen_symbols,28.51
arneb_sru,bench_symbol_cycles,171
arneb_sru,cell_area_um2,1.7142e+06
arneb_sru,core_area_um2,3.63562e+06
arneb_sru,die_area_um2,6.69668e+06
arneb_sru,excepted_endpoints,1392
arneb_sru,exceptions,34
arneb_sru,hold_slack_ns,0.110114
arneb_sru,max_delays_ns,47.5
arneb_sru,multicycles,3
arneb_sru,period_ns,7.5
arneb_sru,power_mw,129.83
arneb_sru,setup_slack_ns,0.058073
arneb_sru,synth_cells,179100
arneb_sru,timed_endpoints,53260
arneb_sru,wire_length_um,4.07876e+06
