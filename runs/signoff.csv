name,figure,value
muslin_dru,cell_area_um2,370181
muslin_dru,core_area_um2,3.62579e+06
muslin_dru,die_area_um2,3.71307e+06
muslin_dru,excepted_endpoints,0
muslin_dru,exceptions,2
muslin_dru,hold_slack_ns,0.096624
muslin_dru,period_ns,7.518
muslin_dru,setup_slack_ns,0.815514
muslin_dru,synth_cells,12866
muslin_dru,timed_endpoints,15334
muslin_dru,wire_length_um,1.88234e+06
