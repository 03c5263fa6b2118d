name,figure,value
muslin_dru,bench_mpix_per_s,132.106
muslin_dru,cell_area_um2,379475
muslin_dru,core_area_um2,3.65917e+06
muslin_dru,die_area_um2,3.7446e+06
muslin_dru,excepted_endpoints,0
muslin_dru,exceptions,2
muslin_dru,hold_slack_ns,0.11566
muslin_dru,period_ns,7.518
muslin_dru,power_mw,25.1147
muslin_dru,setup_slack_ns,0.68003
muslin_dru,synth_cells,12942
muslin_dru,timed_endpoints,15236
muslin_dru,wire_length_um,1.94748e+06
muslin_dru_fast,bench_mpix_per_s,148.969
muslin_dru_fast,cell_area_um2,378879
muslin_dru_fast,core_area_um2,3.65917e+06
muslin_dru_fast,die_area_um2,3.7446e+06
muslin_dru_fast,excepted_endpoints,0
muslin_dru_fast,exceptions,2
muslin_dru_fast,hold_slack_ns,0.110623
muslin_dru_fast,period_ns,6.667
muslin_dru_fast,power_mw,28.5809
muslin_dru_fast,setup_slack_ns,0.665266
muslin_dru_fast,synth_cells,13152
muslin_dru_fast,timed_endpoints,15232
muslin_dru_fast,wire_length_um,1.98078e+06
muslin_dru_reva1,bench_mpix_per_s,132.106
muslin_dru_reva1,cell_area_um2,379475
muslin_dru_reva1,core_area_um2,3.65917e+06
muslin_dru_reva1,die_area_um2,3.7446e+06
muslin_dru_reva1,eco_cells,0
muslin_dru_reva1,excepted_endpoints,0
muslin_dru_reva1,exceptions,2
muslin_dru_reva1,hold_slack_ns,0.115661
muslin_dru_reva1,period_ns,7.518
muslin_dru_reva1,power_mw,25.1189
muslin_dru_reva1,setup_slack_ns,0.579479
muslin_dru_reva1,synth_cells,12977
muslin_dru_reva1,timed_endpoints,15248
muslin_dru_reva1,wire_length_um,1.9554e+06
muslin_dru_revb,bench_mpix_per_s,132.106
muslin_dru_revb,cell_area_um2,380309
muslin_dru_revb,core_area_um2,3.65917e+06
muslin_dru_revb,die_area_um2,3.7446e+06
muslin_dru_revb,eco_cells,46
muslin_dru_revb,excepted_endpoints,0
muslin_dru_revb,exceptions,2
muslin_dru_revb,hold_slack_ns,0.116351
muslin_dru_revb,period_ns,7.518
muslin_dru_revb,power_mw,25.1574
muslin_dru_revb,setup_slack_ns,0.289521
muslin_dru_revb,synth_cells,12942
muslin_dru_revb,timed_endpoints,15236
muslin_dru_revb,wire_length_um,1.97108e+06
muslin_dru_revb1,bench_mpix_per_s,132.106
muslin_dru_revb1,cell_area_um2,380309
muslin_dru_revb1,core_area_um2,3.65917e+06
muslin_dru_revb1,die_area_um2,3.7446e+06
muslin_dru_revb1,eco_cells,0
muslin_dru_revb1,excepted_endpoints,0
muslin_dru_revb1,exceptions,2
muslin_dru_revb1,hold_slack_ns,0.116351
muslin_dru_revb1,period_ns,7.518
muslin_dru_revb1,power_mw,25.159
muslin_dru_revb1,setup_slack_ns,0.285198
muslin_dru_revb1,synth_cells,12977
muslin_dru_revb1,timed_endpoints,15248
muslin_dru_revb1,wire_length_um,1.979e+06
muslin_dru_rows8,bench_mpix_per_s,132.277
muslin_dru_rows8,cell_area_um2,361477
muslin_dru_rows8,core_area_um2,3.31359e+06
muslin_dru_rows8,die_area_um2,3.39451e+06
muslin_dru_rows8,excepted_endpoints,0
muslin_dru_rows8,exceptions,2
muslin_dru_rows8,hold_slack_ns,0.102154
muslin_dru_rows8,period_ns,7.518
muslin_dru_rows8,power_mw,24.7421
muslin_dru_rows8,setup_slack_ns,0.8108
muslin_dru_rows8,synth_cells,12650
muslin_dru_rows8,timed_endpoints,14390
muslin_dru_rows8,wire_length_um,1.76686e+06
muslin_dru_square,bench_mpix_per_s,132.106
muslin_dru_square,cell_area_um2,373614
muslin_dru_square,core_area_um2,3.28606e+06
muslin_dru_square,die_area_um2,3.36722e+06
muslin_dru_square,excepted_endpoints,0
muslin_dru_square,exceptions,2
muslin_dru_square,hold_slack_ns,0.111141
muslin_dru_square,period_ns,7.518
muslin_dru_square,power_mw,24.3543
muslin_dru_square,setup_slack_ns,0.893486
muslin_dru_square,synth_cells,12942
muslin_dru_square,timed_endpoints,15228
muslin_dru_square,wire_length_um,1.8249e+06
