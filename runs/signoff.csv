name,figure,value
limmat_cmb,bench_sustained_events_per_kcycle,1092
limmat_cmb,cell_area_um2,1.53559e+06
limmat_cmb,core_area_um2,7.25128e+06
limmat_cmb,die_area_um2,7.39616e+06
limmat_cmb,die_aspect,3.95123
limmat_cmb,excepted_endpoints,15256
limmat_cmb,exceptions,19
limmat_cmb,hold_slack_ns,0.088036
limmat_cmb,max_delays_ns,49.434
limmat_cmb,period_ns,9.434
limmat_cmb,power_mw,331.357
limmat_cmb,setup_slack_ns,0.269541
limmat_cmb,synth_cells,77016
limmat_cmb,timed_endpoints,128792
limmat_cmb,wire_length_um,8.42724e+06
