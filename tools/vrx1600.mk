# laypnr's own settings of the speed grade, which flow/vrx1600.mk includes

# repair may spend ten times the default area on a percent of the period, since the strip's long
# wires (the crossbar's bank buses, the clock gate enables) got x3 and x4 repeaters at 100 to 140 ps
# of slew in run 37 while the rows had room
export PNR_AREA_PER_PERIOD = 10

# long late nets get a wider rule and free neighbour tracks on global routes
export PNR_WIDE_LATE_NETS = 1

# the change stage routes a round for any gain, and mends a narrow miss at its end by shorter late
# nets and later clocks at late registers: run 45's stage ended 2.5 ps short at two registers of
# u_writer1 whose clock comes 28 ps before their launching registers', since its rounds had to gain
# 0.2 % of the period (laypnr's RCX-0970 names -all_gains)
export ECO_ALL_GAINS = 1

