# fillers
# the gaps in the rows are filled before detailed routing, so that the router draws its wires clear of
# the decap cells' metal
filler_placement $::env(FILL_CELLS)
check_placement -verbose
