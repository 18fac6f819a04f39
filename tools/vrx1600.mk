# laypnr's own settings of the speed grade, which flow/vrx1600.mk includes

# repair may spend ten times the default area on a percent of the period, since the strip's long
# wires (the crossbar's bank buses, the clock gate enables) got x3 and x4 repeaters at 100 to 140 ps
# of slew in run 37 while the rows had room
export PNR_AREA_PER_PERIOD = 10

# long late nets get a wider rule and free neighbour tracks on global routes
export PNR_WIDE_LATE_NETS = 1
