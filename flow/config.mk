export DESIGN_NAME = einj
export DESIGN_NICKNAME = einj
export PLATFORM = asap7

export FLOW_DIR ?= flow
export CONSTRAINTS_DIR ?= constraints
export BUILD_DIR ?= build/einj

# netlist from synthesis
export VERILOG_FILES = $(BUILD_DIR)/synth.v
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth.v
# the grade's constraints
export SDC_DIR ?= $(CONSTRAINTS_DIR)
export SDC_FILE = $(SDC_DIR)/einj_flow.sdc

# libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export SRAM_MACROS ?= fakeram_256x128 fakeram7_256x32
export SRAM_LIBS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# floorplan
export CORE_UTILIZATION_TARGET = 48
# outline frozen with the rtl: 48% of the frozen netlist's area at 2.2:1, widened to the south pin row
export FROZEN_CORE_WIDTH = 295.488
export FROZEN_CORE_HEIGHT = 134.460
export CORE_ASPECT = 2.2
export CORE_MARGIN_SOUTH = 4.32
export CORE_MARGIN_NORTH = 1.08
export CORE_MARGIN_SIDE = 1.08
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export BANK_CHANNEL = 20
export TAPCELL_TCL = $(FLOW_DIR)/taps.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_edges.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/port_buffers.tcl
export SCAN_CHAINS = 16
export SCAN_REG_CHAINS = 1
# hold margin of every repair, which covers the most that the flow's extraction and timer were seen
# to read above the sign-off's hold slack (the specification's derivation)
export HOLD_SLACK_MARGIN = 6
# delay cells of about 12, 19, 26 and 34 ps at FF, which the platform bars with every fractional
# drive; hold repair alone may use them, so that one cell meets a deficit in place of a chain
export HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export SKIP_REPORT_METRICS = 1

# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/cts_before.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_after.tcl
export FLOW_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 0

# global and detailed routing
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_before.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# settings of a grade that differ from these
ifneq ($(GRADE_FLOW_CONFIG),)
include $(GRADE_FLOW_CONFIG)
endif
