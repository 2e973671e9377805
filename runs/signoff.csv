name,figure,value
iqc,bench_cycles_per_block,32
iqc,cell_area_um2,8504.7
iqc,core_area_um2,16951.4
iqc,die_area_um2,18168
iqc,excepted_endpoints,332
iqc,exceptions,14
iqc,hold_slack_ns,0.014416
iqc,max_delays_ns,11
iqc,period_ns,1
iqc,power_mw,101.267
iqc,setup_slack_ns,0.00664
iqc,synth_cells,59784
iqc,timed_endpoints,27704
iqc,wire_length_um,228580
