name,figure,value
vrx,bench_header_cycles,4
vrx,bench_line_rate_pct,100
vrx,cell_area_um2,14228.1
vrx,core_area_um2,64662
vrx,die_area_um2,66148
vrx,excepted_endpoints,2438
vrx,exceptions,34
vrx,hold_slack_ns,0.009749
vrx,max_delays_ns,0.678
vrx,multicycles,0
vrx,period_ns,0.678
vrx,power_mw,319.562
vrx,setup_slack_ns,0.024309
vrx,synth_cells,67099
vrx,timed_endpoints,118720
vrx,wire_length_um,1.4451e+06
vrx-eco,bench_header_cycles,4
vrx-eco,bench_line_rate_pct,100
vrx-eco,cell_area_um2,14243.8
vrx-eco,core_area_um2,64662
vrx-eco,die_area_um2,66148
vrx-eco,excepted_endpoints,2514
vrx-eco,exceptions,34
vrx-eco,hold_slack_ns,0.009753
vrx-eco,max_delays_ns,0.678
vrx-eco,multicycles,0
vrx-eco,period_ns,0.678
vrx-eco,power_mw,319.6
vrx-eco,setup_slack_ns,0.019329
vrx-eco,synth_cells,67086
vrx-eco,timed_endpoints,118833
vrx-eco,wire_length_um,1.44966e+06
vrx-eco2,bench_header_cycles,4
vrx-eco2,bench_line_rate_pct,100
vrx-eco2,cell_area_um2,14244.4
vrx-eco2,core_area_um2,64662
vrx-eco2,die_area_um2,66148
vrx-eco2,excepted_endpoints,2514
vrx-eco2,exceptions,34
vrx-eco2,hold_slack_ns,0.009753
vrx-eco2,max_delays_ns,0.678
vrx-eco2,multicycles,0
vrx-eco2,period_ns,0.678
vrx-eco2,power_mw,319.602
vrx-eco2,setup_slack_ns,0.019292
vrx-eco2,synth_cells,67116
vrx-eco2,timed_endpoints,118833
vrx-eco2,wire_length_um,1.44974e+06
vrx1600,cell_area_um2,14401.3
vrx1600,core_area_um2,64662
vrx1600,die_area_um2,66148
vrx1600,excepted_endpoints,2514
vrx1600,exceptions,34
vrx1600,hold_slack_ns,0.010295
vrx1600,max_delays_ns,0.625
vrx1600,multicycles,0
vrx1600,period_ns,0.625
vrx1600,power_mw,343.721
vrx1600,setup_slack_ns,0.008008
vrx1600,synth_cells,67960
vrx1600,timed_endpoints,119352
vrx1600,wire_length_um,1.49968e+06
vrx1600-eco2,cell_area_um2,14401.9
vrx1600-eco2,core_area_um2,64662
vrx1600-eco2,die_area_um2,66148
vrx1600-eco2,excepted_endpoints,2514
vrx1600-eco2,exceptions,34
vrx1600-eco2,hold_slack_ns,0.010295
vrx1600-eco2,max_delays_ns,0.625
vrx1600-eco2,multicycles,0
vrx1600-eco2,period_ns,0.625
vrx1600-eco2,power_mw,343.718
vrx1600-eco2,setup_slack_ns,0.007974
vrx1600-eco2,synth_cells,66824
vrx1600-eco2,timed_endpoints,119352
vrx1600-eco2,wire_length_um,1.49971e+06
