name,figure,value
correlator,bench_lock_latency_cycles,15
correlator,bench_replay_cycles,8540
correlator,cell_area_um2,258482
correlator,core_area_um2,473912
correlator,die_area_um2,489187
correlator,excepted_endpoints,0
correlator,exceptions,2
correlator,hold_slack_ns,0.095249
correlator,period_ns,13.333
correlator,power_mw,24.1974
correlator,setup_slack_ns,0.555601
correlator,synth_cells,14023
correlator,timed_endpoints,33439
correlator,wire_length_um,549780
sync_bank,bench_lock_latency_cycles,15
sync_bank,bench_replay_cycles,8540
sync_bank,cell_area_um2,204450
sync_bank,core_area_um2,7.21005e+06
sync_bank,die_area_um2,7.35445e+06
sync_bank,excepted_endpoints,12
sync_bank,exceptions,6
sync_bank,hold_slack_ns,0.072457
sync_bank,max_delays_ns,5
sync_bank,period_ns,13.333
sync_bank,power_mw,137.567
sync_bank,setup_slack_ns,0.163865
sync_bank,synth_cells,14481
sync_bank,timed_endpoints,18047
sync_bank,wire_length_um,2.06593e+06
