name,figure,value
iqc,bench_cycles,140819
iqc,bench_result_latency_cycles,862
iqc,bench_result_latency_port_cycles,895
iqc,bench_set_read_cycles,1024
iqc,bench_short_strobe_lost_phases,14
iqc,bench_strobe_to_tone_cycles,12
iqc,bench_strobes_missed,4
iqc,cell_area_um2,7047.87
iqc,core_area_um2,44341.8
iqc,die_area_um2,45269.3
iqc,excepted_endpoints,1092
iqc,exceptions,35
iqc,hold_slack_ns,0.017144
iqc,max_delays_ns,0.9
iqc,period_ns,0.9042
iqc,power_mw,53.0653
iqc,setup_slack_ns,0.031507
iqc,synth_cells,44351
iqc,timed_endpoints,47308
iqc,wire_length_um,325635
iqc_eco1,bench_cycles,140819
iqc_eco1,bench_rate_apply_hclk_cycles,5
iqc_eco1,bench_result_latency_cycles,862
iqc_eco1,bench_result_latency_port_cycles,895
iqc_eco1,bench_set_read_cycles,1024
iqc_eco1,bench_short_strobe_lost_phases,14
iqc_eco1,bench_strobe_to_tone_cycles,12
iqc_eco1,bench_strobes_missed,4
iqc_eco1,cell_area_um2,7050.35
iqc_eco1,core_area_um2,44341.8
iqc_eco1,die_area_um2,45269.3
iqc_eco1,excepted_endpoints,1092
iqc_eco1,exceptions,35
iqc_eco1,hold_slack_ns,0.017144
iqc_eco1,max_delays_ns,0.9
iqc_eco1,period_ns,0.9042
iqc_eco1,power_mw,53.0656
iqc_eco1,setup_slack_ns,0.031507
iqc_eco1,synth_cells,43892
iqc_eco1,timed_endpoints,47308
iqc_eco1,wire_length_um,325783
iqc_fast,bench_cycles,140820
iqc_fast,bench_rate_apply_hclk_cycles,5
iqc_fast,bench_result_latency_cycles,862
iqc_fast,bench_result_latency_port_cycles,888
iqc_fast,bench_set_read_cycles,1024
iqc_fast,bench_short_strobe_lost_phases,10
iqc_fast,bench_strobe_to_tone_cycles,12
iqc_fast,bench_strobes_missed,4
iqc_fast,cell_area_um2,7308.98
iqc_fast,core_area_um2,44341.8
iqc_fast,die_area_um2,45269.3
iqc_fast,excepted_endpoints,1092
iqc_fast,exceptions,35
iqc_fast,hold_slack_ns,0.016981
iqc_fast,max_delays_ns,0.81
iqc_fast,period_ns,0.8138
iqc_fast,power_mw,59.0747
iqc_fast,setup_slack_ns,0.029254
iqc_fast,synth_cells,46147
iqc_fast,timed_endpoints,47308
iqc_fast,wire_length_um,328572
iqc_lp,bench_cycles,140819
iqc_lp,bench_rate_apply_hclk_cycles,5
iqc_lp,bench_result_latency_cycles,862
iqc_lp,bench_result_latency_port_cycles,895
iqc_lp,bench_set_read_cycles,1024
iqc_lp,bench_short_strobe_lost_phases,14
iqc_lp,bench_strobe_to_tone_cycles,12
iqc_lp,bench_strobes_missed,4
iqc_lp,cell_area_um2,7236
iqc_lp,core_area_um2,44341.8
iqc_lp,die_area_um2,45269.3
iqc_lp,excepted_endpoints,1092
iqc_lp,exceptions,35
iqc_lp,hold_slack_ns,0.016802
iqc_lp,logic_power_mw,9.41035
iqc_lp,max_delays_ns,0.9
iqc_lp,period_ns,0.9042
iqc_lp,power_mw,44.6268
iqc_lp,setup_slack_ns,0.036054
iqc_lp,synth_cells,44312
iqc_lp,timed_endpoints,47410
iqc_lp,wire_length_um,327687
iqc_lp_eco2,bench_cycles,140819
iqc_lp_eco2,bench_rate_apply_hclk_cycles,5
iqc_lp_eco2,bench_result_latency_cycles,862
iqc_lp_eco2,bench_result_latency_port_cycles,895
iqc_lp_eco2,bench_set_read_cycles,1024
iqc_lp_eco2,bench_short_strobe_lost_phases,14
iqc_lp_eco2,bench_strobe_to_tone_cycles,12
iqc_lp_eco2,bench_strobes_missed,4
iqc_lp_eco2,cell_area_um2,7236
iqc_lp_eco2,core_area_um2,44341.8
iqc_lp_eco2,die_area_um2,45269.3
iqc_lp_eco2,excepted_endpoints,1092
iqc_lp_eco2,exceptions,35
iqc_lp_eco2,hold_slack_ns,0.016802
iqc_lp_eco2,logic_power_mw,9.4147
iqc_lp_eco2,max_delays_ns,0.9
iqc_lp_eco2,period_ns,0.9042
iqc_lp_eco2,power_mw,44.6312
iqc_lp_eco2,setup_slack_ns,0.036054
iqc_lp_eco2,synth_cells,44366
iqc_lp_eco2,timed_endpoints,47413
iqc_lp_eco2,wire_length_um,327939
iqc_rect,bench_cycles,140819
iqc_rect,bench_rate_apply_hclk_cycles,5
iqc_rect,bench_result_latency_cycles,862
iqc_rect,bench_result_latency_port_cycles,895
iqc_rect,bench_set_read_cycles,1024
iqc_rect,bench_short_strobe_lost_phases,14
iqc_rect,bench_strobe_to_tone_cycles,12
iqc_rect,bench_strobes_missed,4
iqc_rect,cell_area_um2,7517.55
iqc_rect,core_area_um2,33292.3
iqc_rect,die_area_um2,34096.6
iqc_rect,excepted_endpoints,1092
iqc_rect,exceptions,35
iqc_rect,hold_slack_ns,0.01709
iqc_rect,logic_power_mw,9.62476
iqc_rect,max_delays_ns,0.9
iqc_rect,period_ns,0.9042
iqc_rect,power_mw,44.8428
iqc_rect,setup_slack_ns,0.032317
iqc_rect,synth_cells,47727
iqc_rect,timed_endpoints,47410
iqc_rect,wire_length_um,359918
