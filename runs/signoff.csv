name,figure,value
demod_branch,cell_area_um2,422592
demod_branch,core_area_um2,729178
demod_branch,die_area_um2,742257
demod_branch,excepted_endpoints,0
demod_branch,exceptions,2
demod_branch,hold_slack_ns,0.041176
demod_branch,period_ns,8.695
demod_branch,power_mw,27.0801
demod_branch,setup_slack_ns,1.10609
demod_branch,synth_cells,21680
demod_branch,timed_endpoints,19814
demod_branch,wire_length_um,772072
sicuani_demod,bench_carrier_mbaud,57.37
sicuani_demod,cell_area_um2,445796
sicuani_demod,core_area_um2,5.30872e+06
sicuani_demod,die_area_um2,5.39393e+06
sicuani_demod,excepted_endpoints,1032
sicuani_demod,exceptions,14
sicuani_demod,hold_slack_ns,0.113543
sicuani_demod,max_delays_ns,8.695
sicuani_demod,period_ns,8.695
sicuani_demod,power_mw,150.596
sicuani_demod,setup_slack_ns,0.941367
sicuani_demod,synth_cells,18517
sicuani_demod,timed_endpoints,22201
sicuani_demod,wire_length_um,1.99549e+06
