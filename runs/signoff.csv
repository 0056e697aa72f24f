name,figure,value
llama_hou,bench_burst_launch_pct,182
llama_hou,bench_cycles,2694
llama_hou,bench_dr4_accepted_pct,172
llama_hou,bench_dr4_launched_pct,167
llama_hou,bench_flush_ack_cycles,48
llama_hou,bench_held_launch_cycles,9
llama_hou,bench_launch_rate_pct,200
llama_hou,bench_park_drain_pct,108
llama_hou,bench_park_entry_pct,100
llama_hou,bench_reads_outstanding_most,32
llama_hou,bench_recovered_launch_pct,200
llama_hou,bench_trav_rate_pct,100
llama_hou,cell_area_um2,13292.7
llama_hou,core_area_um2,48729.3
llama_hou,die_area_um2,50700
llama_hou,excepted_endpoints,316
llama_hou,exceptions,16
llama_hou,hold_slack_ns,0.006002
llama_hou,max_delays_ns,1.111
llama_hou,period_ns,1.111
llama_hou,power_mw,87.8664
llama_hou,setup_slack_ns,0.006829
llama_hou,synth_cells,90681
llama_hou,timed_endpoints,57664
llama_hou,wire_length_um,938242
