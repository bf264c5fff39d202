name,figure,value
nrutx,bench_eco_symbol_cycles,8551
nrutx,bench_symbol_cycles,18852
nrutx,cell_area_um2,7371.34
nrutx,core_area_um2,46861.9
nrutx,die_area_um2,47863.3
nrutx,excepted_endpoints,376
nrutx,exceptions,48
nrutx,hold_slack_ns,0.004248
nrutx,max_delays_ns,1
nrutx,period_ns,1
nrutx,power_mw,119.012
nrutx,setup_slack_ns,0.092952
nrutx,synth_cells,48055
nrutx,timed_endpoints,52325
nrutx,wire_length_um,296652
nrutx_symbols_refusal,bench_eco_symbol_cycles,8551
nrutx_symbols_refusal,bench_symbol_cycles,18852
nrutx_symbols_refusal,cell_area_um2,7343.07
nrutx_symbols_refusal,core_area_um2,46861.9
nrutx_symbols_refusal,die_area_um2,47863.3
nrutx_symbols_refusal,excepted_endpoints,370
nrutx_symbols_refusal,exceptions,48
nrutx_symbols_refusal,hold_slack_ns,0.004093
nrutx_symbols_refusal,max_delays_ns,1
nrutx_symbols_refusal,period_ns,1
nrutx_symbols_refusal,power_mw,118.977
nrutx_symbols_refusal,setup_slack_ns,0.054299
nrutx_symbols_refusal,synth_cells,48015
nrutx_symbols_refusal,timed_endpoints,52319
nrutx_symbols_refusal,wire_length_um,291329
