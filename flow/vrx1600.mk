# speed grade 1600: the released settings, and the grade's own by stage below
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# floorplan: the pins of release 1.1's final layout, whose design exchange file the make call names
export POST_MACRO_PLACE_TCL = $(HOOKS)/pins_released.tcl

# clock trees: a clock gate copy for each further 50 um of its registers, and further copies until
# none has more than 128, so that a gate leads a shallower subtree, takes its clock later and leaves
# its enable more of the cycle; the tree's other branches are no longer delayed to meet a copy of
# over a thousand registers (core_clk 392.0 -> 369.6 ps routed, runs 41 and 40)
export CLOCK_GATE_SPAN = 50
export CLOCK_GATE_LOADS = 128

# the place-and-route tool's own settings for the grade
include $(TOOL_HOOKS)/vrx1600.mk
