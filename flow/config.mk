export DESIGN_NAME = vrx_top
export DESIGN_NICKNAME = vrx
export PLATFORM = asap7

PROJECT_DIR = $(abspath $(dir $(DESIGN_CONFIG))..)
HOOKS = $(PROJECT_DIR)/flow
TOOL_HOOKS = $(PROJECT_DIR)/tools
MACRO_NAMES = fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64

# synthesis
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/vrx/synth/vrx.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/vrx_flow.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export NUM_CORES = 8

# the stock flow drops SDC_FILE after synthesis, and the clock tree hook reads it again
export CONSTRAINTS_SDC = $(SDC_FILE)

# macros, with their typical view at both corners
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export PRE_FLOORPLAN_TCL = $(HOOKS)/outline.tcl
export POST_FLOORPLAN_TCL = $(HOOKS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(HOOKS)/macros.tcl
export POST_MACRO_PLACE_TCL = $(HOOKS)/pins.tcl
export POST_TAPCELL_TCL = $(HOOKS)/clock_cells.tcl
export PDN_TCL = $(HOOKS)/pdn.tcl
export REMOVE_ABC_BUFFERS = 0

# halos stay narrow, since the macro script sizes the channels
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement, then setup repair on ideal clocks
export PLACE_DENSITY = 0.68
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HOOKS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(HOOKS)/scan_enable.tcl
export POST_DETAIL_PLACE_TCL = $(HOOKS)/place_repair.tcl

# clock trees
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
# leaves of at most 32 registers within 25 um: the leaf stages of the core tree took 55 ps to its
# latest register with up to 64 (run 25)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -max_skew 40 \
  -sink_clustering_size 32 -sink_clustering_max_diameter 25
export PRE_CTS_TCL = $(HOOKS)/cts_setup.tcl
export POST_CTS_TCL = $(HOOKS)/cts_repair.tcl
# a clock gate gets a copy for each further 100 um of the strip that its registers cover
export CLOCK_GATE_SPAN = 100
export CLOCK_TRUNK_TCL = $(TOOL_HOOKS)/clock_trunk.tcl

# timing repair after the tree, both corners, with a margin for hold at the fast corner, and for
# setup one for the step from estimated to extracted wires, which cost up to 6 ps in the routed runs
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 15

# the change on the routed database, every mode at both corners, with 5 ps of margin each way
export ECO_MODES_TCL = $(HOOKS)/eco_modes.tcl
export ECO_SDC_DIR = $(PROJECT_DIR)/constraints
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 5

# global routing
export PRE_GLOBAL_ROUTE_TCL = $(HOOKS)/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(HOOKS)/route_report.tcl

# fillers go in before detailed routing, so that the router sees them
export PRE_DETAIL_ROUTE_TCL = $(HOOKS)/fill.tcl

# final database and design exchange file
export PRE_FINAL_REPORT_TCL = $(HOOKS)/final_setup.tcl

# the sign-off command measures the drop, and the stock analysis stops on the power straps above M7
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
