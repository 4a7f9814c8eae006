name,figure,value
demod_branch,cell_area_um2,415251
demod_branch,core_area_um2,729178
demod_branch,die_area_um2,742257
demod_branch,excepted_endpoints,0
demod_branch,exceptions,2
demod_branch,hold_slack_ns,0.029249
demod_branch,period_ns,8.695
demod_branch,power_mw,26.8611
demod_branch,setup_slack_ns,1.12466
demod_branch,synth_cells,21680
demod_branch,timed_endpoints,19768
demod_branch,wire_length_um,762362
