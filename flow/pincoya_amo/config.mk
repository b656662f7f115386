export DESIGN_NAME = pincoya_amo
export DESIGN_NICKNAME = pincoya_amo
export PLATFORM = asap7

export TOP_FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
TOP_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

# synthesis is run outside the stock flow, which starts from its netlist
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE = $(TOP_ROOT)/constraints/pincoya_amo/flow.sdc
export CORNER = WC

# Hold repair sees the fast corner's wires with half their capacitance, the
# crosstalk bound's coupling at zero, and setup sees them as extracted.
export LAYER_PARASITICS_FILE = $(TOP_ROOT)/flow/crosstalk/layer_rc.tcl
export CROSSTALK_SLOW_SCALE = 1.0
export CROSSTALK_FAST_SCALE = 0.5
export ASAP7_USE_VT = RVT LVT SLVT

# slice abstract and timing view, and the segment-table SRAM
SLICE_VIEWS ?= $(TOP_ROOT)/build/amo_slice/views
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/amo_slice.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/amo_slice_slow.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# every repair sees the slow and the fast corner, with the slice's own view at each
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/amo_slice_slow.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/amo_slice_fast.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export HOLD_SLACK_MARGIN = 5

# floorplan
export PRE_FLOORPLAN_TCL = $(TOP_ROOT)/flow/amo_slice/dont_use.tcl
export POST_SYNTH_TCL = $(TOP_FLOW_DIR)/outline.tcl
-include $(WORK_HOME)/outline.mk
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/after_floorplan.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
# pin layers as in pins.tcl, for the placement step's second pin placement
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export PDN_TCL = $(TOP_FLOW_DIR)/power_grid.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/write_floorplan.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.25
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.8
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_ROOT)/flow/spares/spares.tcl
# inputs with no clock outside the block, each taken in by a synchronizer
export ASYNCHRONOUS_INPUTS = pwr_sleep_req rst_n rrst_n
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/place_report.tcl

# clock tree, then repair against the tree's own arrivals
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/after_tree.tcl
export TOP_TIMING_SDC = $(TOP_ROOT)/constraints/pincoya_amo/flow.sdc

# routing: signals to M7, over the slices on M7 only, whose abstracts block M1 to M6
export MIN_CLK_ROUTING_LAYER = M4
# wider spacing for the glitch screen's nets from the first global route, then
# for the nets that the repairs add, the clock tree and the long nets of late
# paths (flow/crosstalk/spacing.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(TOP_ROOT)/flow/crosstalk/spacing.tcl
export PRE_DETAIL_ROUTE_TCL = $(TOP_ROOT)/flow/crosstalk/spacing.tcl
export CROSSTALK_SPACING_LAYERS = M2:M7
export CROSSTALK_GLITCH_SPACING = 2
export CROSSTALK_LATE_SLACK = 80
export CROSSTALK_LATE_LENGTH = 25
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_report.tcl

# finish, and the GDS with the slice's own merged in
SLICE_GDS ?= $(TOP_ROOT)/build/amo_slice/final.gds
export ADDITIONAL_GDS = $(SLICE_GDS)
export POST_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_report.tcl

# The platform gives M8 and M9 no resistance, which stops the flow's own drop
# analysis once the grid has straps there. That analysis feeds the grid over
# all its top straps, not at the bumps, so it is left to sign-off.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/layer_rc.tcl
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
