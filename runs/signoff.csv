name,figure,value
muslin_dru,bench_mpix_per_s,132.106
muslin_dru,cell_area_um2,375517
muslin_dru,core_area_um2,3.65917e+06
muslin_dru,die_area_um2,3.7446e+06
muslin_dru,excepted_endpoints,0
muslin_dru,exceptions,2
muslin_dru,hold_slack_ns,0.083517
muslin_dru,period_ns,7.518
muslin_dru,power_mw,24.5885
muslin_dru,setup_slack_ns,0.773593
muslin_dru,synth_cells,12942
muslin_dru,timed_endpoints,15174
muslin_dru,wire_length_um,1.92128e+06
muslin_dru_revb,bench_mpix_per_s,132.106
muslin_dru_revb,cell_area_um2,376383
muslin_dru_revb,core_area_um2,3.65917e+06
muslin_dru_revb,die_area_um2,3.7446e+06
muslin_dru_revb,eco_cells,48
muslin_dru_revb,excepted_endpoints,0
muslin_dru_revb,exceptions,2
muslin_dru_revb,hold_slack_ns,0.083517
muslin_dru_revb,period_ns,7.518
muslin_dru_revb,power_mw,24.6282
muslin_dru_revb,setup_slack_ns,0.231954
muslin_dru_revb,synth_cells,12942
muslin_dru_revb,timed_endpoints,15174
muslin_dru_revb,wire_length_um,1.94364e+06
