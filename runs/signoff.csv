name,figure,value
muslin_dru,bench_mpix_per_s,132.106
muslin_dru,cell_area_um2,371148
muslin_dru,core_area_um2,3.65917e+06
muslin_dru,die_area_um2,3.7446e+06
muslin_dru,excepted_endpoints,0
muslin_dru,exceptions,2
muslin_dru,hold_slack_ns,0.103612
muslin_dru,period_ns,7.518
muslin_dru,power_mw,36.028
muslin_dru,setup_slack_ns,0.766938
muslin_dru,synth_cells,12866
muslin_dru,timed_endpoints,15334
muslin_dru,wire_length_um,1.85252e+06
muslin_dru_revb,bench_mpix_per_s,132.106
muslin_dru_revb,cell_area_um2,371977
muslin_dru_revb,core_area_um2,3.65917e+06
muslin_dru_revb,die_area_um2,3.7446e+06
muslin_dru_revb,eco_cells,46
muslin_dru_revb,excepted_endpoints,0
muslin_dru_revb,exceptions,2
muslin_dru_revb,hold_slack_ns,0.103612
muslin_dru_revb,period_ns,7.518
muslin_dru_revb,power_mw,36.0712
muslin_dru_revb,setup_slack_ns,0.26508
muslin_dru_revb,synth_cells,12866
muslin_dru_revb,timed_endpoints,15334
muslin_dru_revb,wire_length_um,1.87904e+06
