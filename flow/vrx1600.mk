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

# the change stage gives the clock gate copies that clock macros their gate's enable through buffers
# alone: setup repair after the tree had rebuilt the context store's gate enable as inverter pairs,
# and the comparison of run 43's layout with the RTL found no partner for three copies and left the
# four context macros' clocks and 139 registers unproved
export GATE_ENABLES_TCL = $(HOOKS)/gate_enables.tcl

# registers that launch paths still short after the change stage's repair take their clock through
# a BUFx2 of their own from above their leaf buffer, where their inputs keep 50 ps of setup and their
# outputs 25 ps of hold: the worst paths of runs 42 to 50 run from u_writer1's segment read pointer
# to its job registers, about 300 um west. Above the leaf buffer alone, the read pointer came 37.8 ps
# earlier and the core clock's skew rose to 77.2 ps (run 50)
export EARLY_CLOCKS_TCL = $(HOOKS)/early_clocks.tcl
export EARLY_CLOCK_BUFFER = BUFx2_ASAP7_75t_SL
export EARLY_CLOCK_CAPTURE = 50
export EARLY_CLOCK_HOLD = 25

# the place-and-route tool's own settings for the grade
include $(TOOL_HOOKS)/vrx1600.mk
