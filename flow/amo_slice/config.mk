export DESIGN_NAME = amo_slice
export DESIGN_NICKNAME = amo_slice
export PLATFORM = asap7

SLICE_FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
SLICE_ROOT := $(abspath $(SLICE_FLOW_DIR)/../..)

# synthesis is run outside the stock flow, which starts from its netlist
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE = $(SLICE_ROOT)/constraints/amo_slice/flow.sdc
export CORNER = WC

# Hold repair sees the fast corner's wires with half their capacitance, the
# crosstalk bound's coupling at zero, and setup sees them as extracted.
export LAYER_PARASITICS_FILE = $(SLICE_ROOT)/flow/crosstalk/layer_rc.tcl
export CROSSTALK_SLOW_SCALE = 1.0
export CROSSTALK_FAST_SCALE = 0.5
export ASAP7_USE_VT = RVT LVT SLVT

# every repair sees the slow and the fast corner
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export HOLD_SLACK_MARGIN = 5
# The flat timing reads the slice on the flow's own extraction, and its paths
# through the ALU can set the block's worst setup, so the repairs keep 15 ps
# in hand here to leave the flat timing its +25 ps. A margin of 30 ps cost
# about 10 um2 of upsizing and buffers, against the slice's cell area goal.
export SETUP_SLACK_MARGIN = 15

# floorplan
export PRE_FLOORPLAN_TCL = $(SLICE_FLOW_DIR)/dont_use.tcl
export POST_SYNTH_TCL = $(SLICE_FLOW_DIR)/outline.tcl
-include $(WORK_HOME)/outline.mk
export FOOTPRINT_TCL = $(SLICE_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(SLICE_FLOW_DIR)/../scan/swap.tcl
export TAPCELL_TCL = $(SLICE_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(SLICE_FLOW_DIR)/power_grid.tcl
export POST_PDN_TCL = $(SLICE_FLOW_DIR)/write_floorplan.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.66
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(SLICE_ROOT)/flow/spares/spares.tcl
export POST_DETAIL_PLACE_TCL = $(SLICE_FLOW_DIR)/place_report.tcl

# clock tree, then repair against the tree's own arrivals
export PRE_CTS_TCL = $(SLICE_FLOW_DIR)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLICE_FLOW_DIR)/repair_after_tree.tcl
# The stock flow unsets SDC_FILE before the tree, so the repair hook finds the
# constraints under a name of its own.
export SLICE_TIMING_SDC = $(SLICE_ROOT)/constraints/amo_slice/flow.sdc

# routing
export MIN_CLK_ROUTING_LAYER = M4
# wider spacing for the glitch screen's nets from the first global route, then
# for the nets that the repairs add, the clock tree and the long nets of late
# paths (flow/crosstalk/spacing.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_ROOT)/flow/crosstalk/spacing.tcl
export PRE_DETAIL_ROUTE_TCL = $(SLICE_ROOT)/flow/crosstalk/spacing.tcl
export CROSSTALK_SPACING_LAYERS = M2:M6
export CROSSTALK_GLITCH_SPACING = 2
export CROSSTALK_LATE_SLACK = 80
export CROSSTALK_LATE_LENGTH = 25
export POST_GLOBAL_ROUTE_TCL = $(SLICE_FLOW_DIR)/route_report.tcl

# finish
# The stock drop analysis is left out, because it names a net VDD that the
# slice lacks, and sign-off judges the drop on VDD_SW from its M6 pins.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export POST_FINAL_REPORT_TCL = $(SLICE_FLOW_DIR)/final_report.tcl
