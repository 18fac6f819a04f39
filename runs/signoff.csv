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
