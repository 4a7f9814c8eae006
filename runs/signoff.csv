name,figure,value
demod_branch,cell_area_um2,420021
demod_branch,core_area_um2,729178
demod_branch,die_area_um2,742257
demod_branch,excepted_endpoints,0
demod_branch,exceptions,1
demod_branch,hold_slack_ns,0.018514
demod_branch,period_ns,8.695
demod_branch,power_mw,27.1714
demod_branch,setup_slack_ns,0.539201
demod_branch,synth_cells,20855
demod_branch,timed_endpoints,23258
demod_branch,wire_length_um,766082
demod_branch_130,cell_area_um2,420021
demod_branch_130,core_area_um2,729178
demod_branch_130,die_area_um2,742257
demod_branch_130,excepted_endpoints,0
demod_branch_130,exceptions,1
demod_branch_130,hold_slack_ns,0.018514
demod_branch_130,period_ns,7.692
demod_branch_130,power_mw,30.7173
demod_branch_130,setup_slack_ns,0.136201
demod_branch_130,synth_cells,20855
demod_branch_130,timed_endpoints,23258
demod_branch_130,wire_length_um,766082
sicuani_demod,bench_carrier_mbaud,57.37
sicuani_demod,cell_area_um2,619373
sicuani_demod,core_area_um2,5.30872e+06
sicuani_demod,die_area_um2,5.39393e+06
sicuani_demod,excepted_endpoints,1032
sicuani_demod,exceptions,13
sicuani_demod,hold_slack_ns,0.12007
sicuani_demod,max_delays_ns,8.695
sicuani_demod,period_ns,8.695
sicuani_demod,power_mw,146.957
sicuani_demod,setup_slack_ns,1.10657
sicuani_demod,synth_cells,29353
sicuani_demod,timed_endpoints,31439
sicuani_demod,wire_length_um,3.07947e+06
sicuani_demod_130,bench_carrier_mbaud,57.37
sicuani_demod_130,cell_area_um2,619373
sicuani_demod_130,core_area_um2,5.30872e+06
sicuani_demod_130,die_area_um2,5.39393e+06
sicuani_demod_130,excepted_endpoints,1032
sicuani_demod_130,exceptions,13
sicuani_demod_130,hold_slack_ns,0.12007
sicuani_demod_130,max_delays_ns,7.692
sicuani_demod_130,period_ns,7.692
sicuani_demod_130,power_mw,165.778
sicuani_demod_130,setup_slack_ns,0.197356
sicuani_demod_130,synth_cells,29353
sicuani_demod_130,timed_endpoints,31439
sicuani_demod_130,wire_length_um,3.07947e+06
