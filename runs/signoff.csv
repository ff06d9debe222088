name,figure,value
vpu,bench_drop_to_swap_cycles,2529
vpu,bench_symbol_cycles,2048
vpu,bench_tone_latency_cycles,9
vpu,cell_area_um2,398644
vpu,core_area_um2,8.88355e+06
vpu,die_area_um2,9.01867e+06
vpu,excepted_endpoints,277
vpu,exceptions,11
vpu,hold_slack_ns,0.021506
vpu,max_delays_ns,37.02
vpu,period_ns,8.51
vpu,power_mw,88.8837
vpu,setup_slack_ns,0.081663
vpu,synth_cells,15321
vpu,timed_endpoints,20371
vpu,wire_length_um,3.05777e+06
vpu_line,bench_drop_to_swap_cycles,2529
vpu_line,bench_symbol_cycles,2048
vpu_line,bench_tone_latency_cycles,9
vpu_line,cell_area_um2,400870
vpu_line,core_area_um2,1.08852e+06
vpu_line,die_area_um2,1.11436e+06
vpu_line,excepted_endpoints,0
vpu_line,exceptions,4
vpu_line,hold_slack_ns,0.064704
vpu_line,period_ns,8.51
vpu_line,power_mw,15.4422
vpu_line,setup_slack_ns,0.268288
vpu_line,synth_cells,24713
vpu_line,timed_endpoints,16530
vpu_line,wire_length_um,1.23601e+06
