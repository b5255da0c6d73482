name,figure,value
iqc,bench_cycles,141328
iqc,bench_result_latency_cycles,1373
iqc,bench_result_latency_port_cycles,1400
iqc,bench_set_read_cycles,2048
iqc,bench_strobe_to_tone_cycles,12
iqc,bench_strobes_missed,4
iqc,cell_area_um2,5601.15
iqc,core_area_um2,40912.6
iqc,die_area_um2,41803.8
iqc,excepted_endpoints,1092
iqc,exceptions,35
iqc,hold_slack_ns,0.010186
iqc,max_delays_ns,0.9
iqc,period_ns,0.9042
iqc,power_mw,51.325
iqc,setup_slack_ns,0.035696
iqc,synth_cells,34813
iqc,timed_endpoints,40795
iqc,wire_length_um,284742
