name,figure,value
correlator,bench_lock_latency_cycles,15
correlator,bench_replay_cycles,8540
correlator,cell_area_um2,263717
correlator,core_area_um2,473912
correlator,die_area_um2,489187
correlator,excepted_endpoints,0
correlator,exceptions,2
correlator,hold_slack_ns,0.114948
correlator,period_ns,13.333
correlator,power_mw,24.9351
correlator,setup_slack_ns,0.506581
correlator,synth_cells,14023
correlator,timed_endpoints,33517
correlator,wire_length_um,557963
sync_bank,bench_lock_latency_cycles,15
sync_bank,bench_replay_cycles,8540
sync_bank,cell_area_um2,219494
sync_bank,core_area_um2,7.21005e+06
sync_bank,die_area_um2,7.35445e+06
sync_bank,excepted_endpoints,12
sync_bank,exceptions,6
sync_bank,hold_slack_ns,0.062539
sync_bank,max_delays_ns,5
sync_bank,period_ns,13.333
sync_bank,power_mw,141.817
sync_bank,setup_slack_ns,0.274617
sync_bank,synth_cells,14951
sync_bank,timed_endpoints,18509
sync_bank,wire_length_um,2.13662e+06
