FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

SYNTHESIS_TOOL = gatesyn
LAYOUT_TOOL = /usr/local/bin/laypnr
EQUIVALENCE_TOOL = eqcheck

# synthesis
SYNTHESIZE = NUM_CORES=$(NUM_CORES) RTL_FILES="$(RTL_FILES)" SYNTH_TOP=$(SYNTH_TOP) SYNTH_SDC=$(SYNTH_SDC) SYNTH_GOAL=$(SYNTH_GOAL) \
	SYNTH_STAGES=$(SYNTH_STAGES) SYNTH_REPORT=$(SYNTH_REPORT) SYNTH_NETLIST=$(SYNTH_NETLIST) \
	$(SYNTHESIS_TOOL) tools/synth.tcl

# layout, by the stock flow with the project's hooks
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(BUILD_DIR)/orfs \
	BUILD_DIR=$(BUILD_DIR) \
	OPENROAD_EXE=$(LAYOUT_TOOL) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	HOLD_REPAIR_ARGS="$(HOLD_REPAIR_ARGS)" \
	CTS_ARGS="$(CTS_ARGS)"

# cells that the repairs never choose; the hold repairs free the delay cells of HOLD_CELLS
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# hold repair pads no endpoint that meets the margin, which already covers the estimate's error
HOLD_REPAIR_ARGS = -hold_missed_only

# the tree builder's own bounds: skew with its reserve for routing and slew at the register pins (ps),
# the span of a leaf cluster (um), which keeps the clock gates' pins within the slew limit too, and the
# longest unbuffered way between two cells of the tree (um), which breaks the trunks of the gated bank
# columns, whose registers spread over up to 150 um
CTS_ARGS = -max_skew 50 -max_slew 45 -sink_clustering_max_diameter 20 -distance_between_buffers 50

# equivalence of a netlist with the rtl
EQUIVALENCE = tools/equiv.sh

# a script of the project's own on a saved layout
LAYOUT_SCRIPT = NUM_CORES=$(NUM_CORES) $(LAYOUT_TOOL) -no_splash -exit

# the patch of a metal-only change, mapped onto the spare cells' kinds
SYNTHESIZE_PATCH = FLOW_HOME=$(FLOW_HOME) SPARE_KINDS="$(SPARE_KINDS)" PATCH_TOP=$(PATCH_TOP) PATCH_RTL=$(PATCH_RTL) \
	PATCH_NETLIST=$(PATCH_NETLIST) $(SYNTHESIS_TOOL) tools/eco_patch.tcl
