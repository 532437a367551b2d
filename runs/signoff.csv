name,figure,value
limmat_cmb,bench_sustained_events_per_kcycle,1092
limmat_cmb,cell_area_um2,1.49503e+06
limmat_cmb,core_area_um2,7.25128e+06
limmat_cmb,die_area_um2,7.39616e+06
limmat_cmb,power_mw,308.849
limmat_cmb,synth_cells,76923
limmat_cmb,wire_length_um,8.28527e+06
