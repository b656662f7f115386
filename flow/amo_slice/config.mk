export DESIGN_NAME = amo_slice
export DESIGN_NICKNAME = amo_slice
export PLATFORM = asap7

SLICE_FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
SLICE_ROOT := $(abspath $(SLICE_FLOW_DIR)/../..)

# synthesis is run outside the stock flow, which starts from its netlist
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE = $(SLICE_ROOT)/constraints/amo_slice/flow.sdc
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT

# floorplan
export POST_SYNTH_TCL = $(SLICE_FLOW_DIR)/outline.tcl
-include $(WORK_HOME)/outline.mk
export FOOTPRINT_TCL = $(SLICE_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(SLICE_FLOW_DIR)/scan_swap.tcl
export TAPCELL_TCL = $(SLICE_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(SLICE_FLOW_DIR)/power_grid.tcl
export POST_PDN_TCL = $(SLICE_FLOW_DIR)/write_floorplan.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.66
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(SLICE_FLOW_DIR)/place_report.tcl
