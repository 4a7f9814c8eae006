name,figure,value
demod_branch,cell_area_um2,414609
demod_branch,core_area_um2,729178
demod_branch,die_area_um2,742257
demod_branch,excepted_endpoints,0
demod_branch,exceptions,2
demod_branch,hold_slack_ns,0.046321
demod_branch,period_ns,8.695
demod_branch,power_mw,26.8623
demod_branch,setup_slack_ns,0.937468
demod_branch,synth_cells,20855
demod_branch,timed_endpoints,19812
demod_branch,wire_length_um,762252
sicuani_demod,bench_carrier_mbaud,57.37
sicuani_demod,cell_area_um2,440948
sicuani_demod,core_area_um2,5.30872e+06
sicuani_demod,die_area_um2,5.39393e+06
sicuani_demod,excepted_endpoints,1032
sicuani_demod,exceptions,14
sicuani_demod,hold_slack_ns,0.090469
sicuani_demod,max_delays_ns,8.695
sicuani_demod,period_ns,8.695
sicuani_demod,power_mw,143.939
sicuani_demod,setup_slack_ns,0.596068
sicuani_demod,synth_cells,16792
sicuani_demod,timed_endpoints,22631
sicuani_demod,wire_length_um,1.97441e+06
