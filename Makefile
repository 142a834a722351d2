BUILD_DIR ?= build/einj
UNIT ?= einj_check_delta

include tools/tools.mk

# rtl/ holds the released function. The flow builds the base layers from release 1.1's rtl, which
# the patches of eco/ make from rtl/ in a copy, and the metal-only changes of eco/ then bring the layout
# to the released function.
RELEASED_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BASE_DESIGN = eco/base_design.json
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BASE_DESIGN)"))["files"]))')
# the sources that synthesis reads are made first
BASE_SOURCES ?= base-sources

# constraints of the grade that the build folder holds
export SDC_DIR ?= constraints

ORFS_RESULTS = $(BUILD_DIR)/orfs/results/asap7/einj/base
HOLD_SLACK_MARGIN := $(shell sed -n 's/^export HOLD_SLACK_MARGIN *= *//p' flow/config.mk $(GRADE_FLOW_CONFIG) | tail -1)
HOLD_CELLS := $(shell sed -n 's/^export HOLD_CELLS *= *//p' flow/config.mk $(GRADE_FLOW_CONFIG) | tail -1)
SYNTH_GOAL := $(shell sed -n 's/^export SYNTH_GOAL *= *//p' flow/config.mk $(GRADE_FLOW_CONFIG) | tail -1)
SDC_FILES = $(sort $(wildcard constraints/*.sdc $(SDC_DIR)/*.sdc))
FLOORPLAN_SCRIPTS = flow/config.mk $(GRADE_FLOW_CONFIG) flow/outline.tcl flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/macros_wide.tcl flow/macros_west.tcl flow/taps.tcl flow/pdn.tcl flow/pdn_edges.tcl
PLACE_SCRIPTS = flow/config.mk $(GRADE_FLOW_CONFIG) flow/scan_stitch.tcl flow/spares.tcl flow/export.tcl flow/port_buffers.tcl
CTS_SCRIPTS = flow/config.mk $(GRADE_FLOW_CONFIG) tools/tools.mk flow/cts_before.tcl flow/cts_after.tcl flow/scan_order.tcl flow/gate_split.tcl flow/port_stages.tcl
ROUTE_SCRIPTS = flow/config.mk $(GRADE_FLOW_CONFIG) tools/tools.mk flow/fastroute.tcl flow/grt_before.tcl flow/grt_after.tcl
ECO_SCRIPTS = flow/config.mk $(GRADE_FLOW_CONFIG) tools/tools.mk flow/libraries.tcl flow/eco.tcl
FINAL_SCRIPTS = flow/config.mk $(GRADE_FLOW_CONFIG) tools/tools.mk flow/libraries.tcl flow/final.tcl
VIEW_SCRIPTS = flow/libraries.tcl flow/views.tcl scripts/pin_order.tcl

# a stage runs again only when the content of its inputs, or the stamp of the stage before it, has changed.
# stage name, inputs, commands
define stage
	@mkdir -p $(BUILD_DIR)
	@key=$$(for file in $(2); do echo "$$file"; cat "$$file"; done | sha256sum | cut -c1-64); \
	if [ -f $(BUILD_DIR)/$(1).stamp ] && [ "$$(cat $(BUILD_DIR)/$(1).stamp)" = "$$key" ]; then \
		echo "$(1): inputs unchanged, kept"; \
	else \
		rm -f $(BUILD_DIR)/$(1).stamp; \
		( $(3) ) && echo "$$key" > $(BUILD_DIR)/$(1).stamp; \
	fi
endef

.PHONY: synth synth-unit floorplan place check-place check-floorplan equiv equiv-synth ci-flow clean \
	congestion pictures cts route eco final views views-layout report-stage

synth: $(BASE_SOURCES)
	$(call stage,synth,$(RTL_FILES) tools/synth.tcl tools/tools.mk $(SDC_FILES) $(GRADE_FLOW_CONFIG),\
		$(MAKE) --no-print-directory synth-run)

.PHONY: synth-run
synth-run: SYNTH_TOP = einj
synth-run: SYNTH_SDC = $(SDC_DIR)/einj_flow.sdc
synth-run: SYNTH_STAGES = $(BUILD_DIR)/synth_stages
synth-run: SYNTH_REPORT = $(BUILD_DIR)/synth_cells.rpt
synth-run: SYNTH_NETLIST = $(BUILD_DIR)/synth.v
synth-run:
	mkdir -p $(BUILD_DIR)
	$(SYNTHESIZE) > $(BUILD_DIR)/synth.log 2>&1 || { tail -30 $(BUILD_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|threshold mix' $(BUILD_DIR)/synth.log

synth-unit: SYNTH_TOP = $(UNIT)
synth-unit: SYNTH_SDC = constraints/einj_unit.sdc
synth-unit: SYNTH_STAGES = $(BUILD_DIR)/units/$(UNIT)_stages
synth-unit: SYNTH_REPORT = $(BUILD_DIR)/units/$(UNIT)_cells.rpt
synth-unit: SYNTH_NETLIST = $(BUILD_DIR)/units/$(UNIT).v
synth-unit:
	mkdir -p $(BUILD_DIR)/units
	$(SYNTHESIZE) > $(BUILD_DIR)/units/$(UNIT).log 2>&1 || { tail -30 $(BUILD_DIR)/units/$(UNIT).log; exit 1; }
	grep -E 'FLOW-040|threshold mix' $(BUILD_DIR)/units/$(UNIT).log

floorplan: synth
	$(call stage,floorplan,$(BUILD_DIR)/synth.stamp $(FLOORPLAN_SCRIPTS) $(SDC_FILES),\
		mkdir -p $(ORFS_RESULTS) && \
		cp $(BUILD_DIR)/synth.v $(ORFS_RESULTS)/1_2_yosys.v && \
		cp $(SDC_DIR)/einj_flow.sdc $(ORFS_RESULTS)/1_2_yosys.sdc && \
		$(LAYOUT_FLOW) do-1_synth do-floorplan && \
		cp $(ORFS_RESULTS)/2_floorplan.odb $(BUILD_DIR)/floorplan.odb && \
		cp $(ORFS_RESULTS)/outline.txt $(BUILD_DIR)/outline.txt)

place: floorplan
	$(call stage,place,$(BUILD_DIR)/floorplan.stamp $(PLACE_SCRIPTS),\
		$(LAYOUT_FLOW) do-place && \
		cp $(ORFS_RESULTS)/3_place.odb $(BUILD_DIR)/place.odb && \
		cp $(ORFS_RESULTS)/scan_chains.txt $(BUILD_DIR)/scan_chains.txt && \
		DESIGN_DB=$(BUILD_DIR)/place.odb DEF_OUT=$(BUILD_DIR)/place.def NETLIST_OUT=$(BUILD_DIR)/place.v \
			$(LAYOUT_SCRIPT) flow/export.tcl > $(BUILD_DIR)/place_export.log 2>&1)
	$(MAKE) --no-print-directory check-place

# timing by mode at SS, unconstrained endpoints, constraints that match nothing, macros and supplies
check-place:
	@status=0; \
	for mode in func shift mbist; do \
		MODE=$$mode DESIGN_DB=$(BUILD_DIR)/place.odb REPORT_DIR=$(BUILD_DIR)/reports \
			$(LAYOUT_SCRIPT) flow/check_place.tcl > $(BUILD_DIR)/check_place_$$mode.log 2>&1 || status=1; \
		grep -E '^(mode|check|FAIL)' $(BUILD_DIR)/check_place_$$mode.log; \
		if grep -E 'not found|does nothing|SDC-0|STA-0(349|366|471)' $(BUILD_DIR)/check_place_$$mode.log; then \
			echo "FAIL: constraints in mode $$mode name objects that do not exist"; status=1; \
		fi; \
	done; \
	exit $$status

check-floorplan:
	$(if $(wildcard $(BUILD_DIR)/views/einj_pins.csv),PIN_TABLE=$(BUILD_DIR)/views/einj_pins.csv) DESIGN_DB=$(BUILD_DIR)/place.odb OUTLINE=$(BUILD_DIR)/outline.txt FLOW_CONFIG="flow/config.mk $(GRADE_FLOW_CONFIG)" \
		$(LAYOUT_SCRIPT) scripts/check_floorplan.tcl > $(BUILD_DIR)/check_floorplan.log 2>&1; \
		status=$$?; grep -E '^(check|floorplan|Error)' $(BUILD_DIR)/check_floorplan.log; exit $$status

# the placed netlist against the rtl, in functional mode
equiv: place
	$(call stage,equiv,$(BUILD_DIR)/place.stamp tools/equiv.sh $(RTL_FILES),\
		$(EQUIVALENCE) $(BUILD_DIR)/equiv $(BUILD_DIR)/place.v none $(RTL_FILES))

equiv-synth: synth
	$(EQUIVALENCE) $(BUILD_DIR)/equiv_synth $(BUILD_DIR)/synth.v $(BUILD_DIR)/synth_stages $(RTL_FILES)

ci-flow: place check-floorplan equiv

# global route of the placed design, without timing, for the congestion map
congestion: place
	mkdir -p $(BUILD_DIR)/congestion
	PIN_EDGES="$$(sed -n 's/^export PIN_EDGES *= *//p' flow/config.mk $(GRADE_FLOW_CONFIG) | tail -1)" \
	DESIGN_DB=$(BUILD_DIR)/place.odb REPORT_DIR=$(BUILD_DIR)/congestion \
		$(LAYOUT_SCRIPT) flow/congestion.tcl > $(BUILD_DIR)/congestion.log 2>&1 || { tail -20 $(BUILD_DIR)/congestion.log; exit 1; }
	sed -n '/GRT-0096/,/^Total/p' $(BUILD_DIR)/congestion.log
	grep -E '^(congestion|crossing)|GRT-9011' $(BUILD_DIR)/congestion.log
	$(MAKE) --no-print-directory pictures

# nets across the centre line by layer, region and kind, and on M6 over each row's west bank, from the guides
# of make congestion (the west-edge derivative's rows of banks)
.PHONY: crossing-count
crossing-count:
	DESIGN_DB=$(BUILD_DIR)/place.odb GUIDES=$(BUILD_DIR)/congestion/route.guide REPORT_DIR=$(BUILD_DIR)/congestion \
		$(LAYOUT_SCRIPT) scripts/centre_crossing.tcl > $(BUILD_DIR)/congestion/crossing.log 2>&1 || { tail -20 $(BUILD_DIR)/congestion/crossing.log; exit 1; }
	grep '^crossing' $(BUILD_DIR)/congestion/crossing.log

# placement and overflow pictures, drawn by the open tools
pictures:
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD_DIR)/place.def IMAGE_DIR=$(BUILD_DIR) \
		CONGESTION_REPORT=$(BUILD_DIR)/congestion/congestion.rpt \
		openroad -gui -no_splash flow/pictures.tcl > $(BUILD_DIR)/pictures.log 2>&1 || { tail -20 $(BUILD_DIR)/pictures.log; exit 1; }
	! grep -E 'GUI-0078|Error' $(BUILD_DIR)/pictures.log
	ls $(BUILD_DIR)/*.png

# the flow's global route: overflow by layer (the router's first report), by place in its first report, after the
# repairs' incremental routes and, where the grade routes every net again, in that last route before detailed
# routing, and a picture of the last report's markers over the placement after the tree
ORFS_REPORTS = $(BUILD_DIR)/orfs/reports/asap7/einj/base
.PHONY: route-overflow
route-overflow:
	@test -f $(BUILD_DIR)/orfs/logs/asap7/einj/base/5_1_grt.log
	@sed -n '/GRT-0096/,/^Total/p' $(BUILD_DIR)/orfs/logs/asap7/einj/base/5_1_grt.log
	@scripts/overflow_places.py $(OVERFLOW_PLACES) --log $(BUILD_DIR)/orfs/logs/asap7/einj/base/5_1_grt.log \
		$(ORFS_REPORTS)/congestion.rpt $(ORFS_REPORTS)/congestion_post_recover_power.rpt \
		$(wildcard $(ORFS_REPORTS)/congestion_final.rpt)
	@DESIGN_DB=$(BUILD_DIR)/cts.odb DEF_OUT=$(BUILD_DIR)/cts.def NETLIST_OUT=$(BUILD_DIR)/cts.v \
		$(LAYOUT_SCRIPT) flow/export.tcl > $(BUILD_DIR)/cts_export.log 2>&1 || { tail -20 $(BUILD_DIR)/cts_export.log; exit 1; }
	@mkdir -p $(BUILD_DIR)/route_overflow
	@QT_QPA_PLATFORM=offscreen DEF=$(BUILD_DIR)/cts.def IMAGE_DIR=$(BUILD_DIR)/route_overflow \
		CONGESTION_REPORT=$(or $(wildcard $(ORFS_REPORTS)/congestion_final.rpt),$(wildcard $(ORFS_REPORTS)/congestion_post_recover_power.rpt)) \
		openroad -gui -no_splash flow/pictures.tcl > $(BUILD_DIR)/route_overflow/pictures.log 2>&1 || { tail -20 $(BUILD_DIR)/route_overflow/pictures.log; exit 1; }
	@! grep -E 'GUI-0078|Error' $(BUILD_DIR)/route_overflow/pictures.log
	@ls $(BUILD_DIR)/route_overflow/congestion.png

# the wide-bank derivative: the picture of route-overflow cut to each macro's channel, side by side
.PHONY: channel-pictures
channel-pictures:
	@scripts/channel_pictures.py $(BUILD_DIR)/final.def $(BUILD_DIR)/route_overflow/congestion.png $(BUILD_DIR)/route_overflow/channels.png

# the detailed router's use of the horizontal layers across the centre crossing, on the final layout
.PHONY: routed-use
routed-use:
	@scripts/routed_use.py $(BUILD_DIR)/final.def

# timing by mode, setup and hold at both corners, with the clock and cell figures of the stage
report-stage:
	@mkdir -p $(BUILD_DIR)/reports
	@for corner in slow fast; do for mode in func shift mbist; do \
		STAGE=$(STAGE) CORNER=$$corner MODE=$$mode DESIGN_DB=$(BUILD_DIR)/$(STAGE).odb REPORT_DIR=$(BUILD_DIR)/reports \
			PARASITICS=$(PARASITICS) CLOCK_TREE_BUILT=1 $(if $(SPEF),SPEF_OUT=$(BUILD_DIR)/$(STAGE)_$$corner.spef) \
			$(LAYOUT_SCRIPT) flow/stage_report.tcl > $(BUILD_DIR)/reports/$(STAGE)_$${mode}_$$corner.log 2>&1 \
			|| { tail -20 $(BUILD_DIR)/reports/$(STAGE)_$${mode}_$$corner.log; exit 1; }; \
		grep -E '^stage' $(BUILD_DIR)/reports/$(STAGE)_$${mode}_$$corner.log; \
	done; done

cts: place
	$(call stage,cts,$(BUILD_DIR)/place.stamp $(CTS_SCRIPTS) $(SDC_FILES),\
		$(LAYOUT_FLOW) do-cts && \
		cp $(ORFS_RESULTS)/4_cts.odb $(BUILD_DIR)/cts.odb && \
		cp $(ORFS_RESULTS)/4_cts.sdc $(BUILD_DIR)/cts.sdc && \
		cp $(ORFS_RESULTS)/scan_chains_ordered.txt $(BUILD_DIR)/scan_chains.txt && \
		$(MAKE) --no-print-directory report-stage STAGE=cts PARASITICS=placement)

# global route with repair and antenna repair, detailed route and filler cells
route: cts
	$(call stage,route,$(BUILD_DIR)/cts.stamp $(ROUTE_SCRIPTS),\
		$(LAYOUT_FLOW) do-route && \
		cp $(ORFS_RESULTS)/5_route.odb $(BUILD_DIR)/route.odb && \
		cp $(ORFS_RESULTS)/5_route.sdc $(BUILD_DIR)/route.sdc && \
		$(MAKE) --no-print-directory report-stage STAGE=route PARASITICS=extraction)

# last setup and hold repair on the routed layout
eco: route
	$(call stage,eco,$(BUILD_DIR)/route.stamp $(ECO_SCRIPTS) $(SDC_FILES),\
		mkdir -p $(BUILD_DIR)/reports && \
		DESIGN_DB=$(BUILD_DIR)/route.odb DESIGN_OUT=$(BUILD_DIR)/eco.odb REPORT_DIR=$(BUILD_DIR)/reports FLOW_SDC=$(SDC_DIR)/einj_flow.sdc \
			HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN) HOLD_CELLS="$(HOLD_CELLS)" DONT_USE_CELLS="$(DONT_USE_CELLS)" HOLD_REPAIR_ARGS="$(HOLD_REPAIR_ARGS)" \
			$(LAYOUT_SCRIPT) flow/eco.tcl > $(BUILD_DIR)/eco.log 2>&1 && grep -E '^eco' $(BUILD_DIR)/eco.log && \
		$(MAKE) --no-print-directory report-stage STAGE=eco PARASITICS=extraction)

# fill, netlist, DEF, parasitics per corner and the merged GDS
final: eco
	$(call stage,final,$(BUILD_DIR)/eco.stamp $(FINAL_SCRIPTS),\
		DESIGN_DB=$(BUILD_DIR)/eco.odb RESULTS=$(ORFS_RESULTS) \
			$(LAYOUT_SCRIPT) flow/final.tcl > $(BUILD_DIR)/final.log 2>&1 && grep -E '^final' $(BUILD_DIR)/final.log && \
		$(LAYOUT_FLOW) do-gds && \
		cp $(ORFS_RESULTS)/6_final.def $(BUILD_DIR)/final.def && \
		cp $(ORFS_RESULTS)/6_final.gds $(BUILD_DIR)/final.gds && \
		cp $(ORFS_RESULTS)/6_final.v $(BUILD_DIR)/final.v && \
		cp $(ORFS_RESULTS)/6_final.odb $(BUILD_DIR)/final.odb && \
		$(MAKE) --no-print-directory report-stage STAGE=final PARASITICS=extraction SPEF=1)

# hand-off views: the layout's views, then the IR maps, which need the sign-off's power table
views: views-layout
	$(MAKE) --no-print-directory ir-views

# each corner in a session of its own
# the extraction rules are the same at every corner, so the typical view reads the slow corner's parasitics
views-layout: final
	$(MAKE) --no-print-directory views-only

# the views of whatever final layout the build folder holds, without building it
.PHONY: views-only
views-only:
	$(call stage,views,$(BUILD_DIR)/final.stamp $(VIEW_SCRIPTS) $(SDC_FILES),\
		mkdir -p $(BUILD_DIR)/views && \
		sha=$$(sha256sum $(BUILD_DIR)/final.def | cut -c1-64) && \
		for corner in slow typical fast; do \
			FINAL_DEF_SHA256=$$sha CORNER=$$corner DESIGN_DB=$(BUILD_DIR)/final.odb SPEF=$(BUILD_DIR)/final_$$(if [ $$corner = typical ]; then echo slow; else echo $$corner; fi).spef VIEW_DIR=$(BUILD_DIR)/views \
				$(LAYOUT_SCRIPT) flow/views.tcl > $(BUILD_DIR)/views_$$corner.log 2>&1 || exit 1; \
		done && \
		cp $(BUILD_DIR)/final.v $(BUILD_DIR)/views/einj.v && \
		cp $(BUILD_DIR)/final.gds $(BUILD_DIR)/views/einj.gds && \
		cp $(BUILD_DIR)/final_slow.spef $(BUILD_DIR)/views/einj_slow.spef && \
		cp $(BUILD_DIR)/final_fast.spef $(BUILD_DIR)/views/einj_fast.spef && \
		tclsh scripts/pin_order.tcl $(BUILD_DIR)/final.def $(BUILD_DIR)/views/einj_pins.csv)

clean:
	rm -rf $(BUILD_DIR)

# cells by cause and hold cells by class on the final layout, with the sign-off's FF parasitics
CENSUS_SPEF ?= build/signoff/einj/parasitics/FF.spef
.PHONY: census
census:
	@mkdir -p $(BUILD_DIR)/census
	@for stage in cts route eco; do \
		LIST_ONLY=1 CORNER=fast DESIGN_DB=$(BUILD_DIR)/$$stage.odb OUT=$(BUILD_DIR)/census/holds_$$stage.txt \
			$(LAYOUT_SCRIPT) scripts/hold_census.tcl > $(BUILD_DIR)/census/holds_$$stage.log 2>&1 || exit 1; \
	done
	@DESIGN_DB=$(BUILD_DIR)/final.odb $(LAYOUT_SCRIPT) scripts/buffer_census.tcl > $(BUILD_DIR)/census/buffers.log 2>&1
	@grep '^census' $(BUILD_DIR)/census/buffers.log
	@CORNER=fast DESIGN_DB=$(BUILD_DIR)/final.odb PARASITICS=$(CENSUS_SPEF) OUT=$(BUILD_DIR)/census/hold_census.tsv \
		STAGE_LISTS="cts=$(BUILD_DIR)/census/holds_cts.txt route=$(BUILD_DIR)/census/holds_route.txt eco=$(BUILD_DIR)/census/holds_eco.txt" \
		$(LAYOUT_SCRIPT) scripts/hold_census.tcl > $(BUILD_DIR)/census/hold.log 2>&1
	@grep '^census' $(BUILD_DIR)/census/hold.log
	@scripts/hold_classes.py $(BUILD_DIR)/census/hold_census.tsv

# distance from every register to the nearest spare cell of each kind, and a picture of the clusters
.PHONY: spare-map
spare-map:
	@DESIGN_DB=$(BUILD_DIR)/final.odb $(LAYOUT_SCRIPT) scripts/spare_map.tcl > $(BUILD_DIR)/spare_map.log 2>&1 || { tail -20 $(BUILD_DIR)/spare_map.log; exit 1; }
	@grep '^spare_map' $(BUILD_DIR)/spare_map.log
	@QT_QPA_PLATFORM=offscreen DEF=$(BUILD_DIR)/final.def IMAGE=$(BUILD_DIR)/spares.png \
		openroad -gui -no_splash scripts/spare_picture.tcl > $(BUILD_DIR)/spare_picture.log 2>&1 || { tail -20 $(BUILD_DIR)/spare_picture.log; exit 1; }
	@ls $(BUILD_DIR)/spares.png

# the project's own checks and the static IR script
include scripts/checks.mk
include scripts/seeds.mk
include scripts/ir.mk
include scripts/bist_columns.mk
include eco/eco.mk

# the final DEFs of the released layouts and of the layouts that release 1.9 changes, which every rebuild must give byte for byte
.PHONY: released-layouts
released-layouts:
	@sha256sum --strict -c views/released_layouts.sha256

# everything from a clean checkout, for both grades and the two derivatives. the 1.125 GHz grade: the base layout to
# GDS and views, the metal-only changes of releases 1.2, 1.3 and 1.4 on it with their views, the shift balance of
# release 1.9 on that with its views, the floorplan check, the sign-off command on the layout of release 1.9, the IR
# maps from its power table and the own checks. the 1.2 GHz grade: its layout, its shift balance with views and scan
# chain table, then the same checks on it. the wide-bank derivative: the same, with its mask store alone and BIST with
# a stuck cell in each bank column on its final netlist. the west-edge derivative: the same. the released layouts
# against their sha256. every step runs, and the target fails if any of them failed.
.PHONY: signoff signoff-base signoff-earlier
signoff:
	@status=0; \
	$(MAKE) --no-print-directory views-layout || status=1; \
	$(MAKE) --no-print-directory eco-views || status=1; \
	$(MAKE) --no-print-directory scan-views || status=1; \
	$(MAKE) --no-print-directory clear-views || status=1; \
	$(MAKE) --no-print-directory shift-balance-views || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	signoff run signoff/einj.toml || status=1; \
	$(MAKE) --no-print-directory ir-views BUILD_DIR=$(BALANCE_DIR) || status=1; \
	$(MAKE) --no-print-directory checks BUILD_DIR=$(BALANCE_DIR) RTL_FILES="$(RELEASED_RTL_FILES)" SCAN_TABLE=views/einj_scan_chains.txt || status=1; \
	$(MAKE) --no-print-directory grade-shift-balance-views || status=1; \
	$(MAKE) --no-print-directory grade-check-floorplan || status=1; \
	signoff run signoff/einj_1200.toml || status=1; \
	$(MAKE) --no-print-directory grade-balance-ir-views || status=1; \
	$(MAKE) --no-print-directory grade-balance-checks || status=1; \
	$(MAKE) --no-print-directory wide-shift-balance-views || status=1; \
	$(MAKE) --no-print-directory wide-check-floorplan || status=1; \
	signoff run signoff/einj_wide.toml || status=1; \
	$(MAKE) --no-print-directory wide-balance-ir-views || status=1; \
	$(MAKE) --no-print-directory wide-balance-checks || status=1; \
	$(MAKE) --no-print-directory wide-mask-store-unit || status=1; \
	$(MAKE) --no-print-directory wide-bist-columns BIST_COLUMNS_NETLIST=$(WIDE_DIR)/balance/final.v || status=1; \
	$(MAKE) --no-print-directory west-shift-balance-views || status=1; \
	$(MAKE) --no-print-directory west-check-floorplan || status=1; \
	signoff run signoff/einj_west.toml || status=1; \
	$(MAKE) --no-print-directory west-balance-ir-views || status=1; \
	$(MAKE) --no-print-directory west-balance-checks || status=1; \
	$(MAKE) --no-print-directory released-layouts || status=1; \
	exit $$status

# the sign-off configurations of the earlier layouts, each on this checkout's rebuild of its layout, after make signoff
signoff-earlier:
	@status=0; \
	$(MAKE) --no-print-directory release12-sources base-sources || status=1; \
	for name in einj_base einj_log_stop einj_scan einj_clear; do \
		signoff run signoff/$$name.toml || status=1; \
	done; \
	exit $$status

# the base layout alone, as signed off before the changes; it has no LOG_STOP register
signoff-base:
	@status=0; \
	$(MAKE) --no-print-directory views-layout || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	signoff run signoff/einj_base.toml || status=1; \
	$(MAKE) --no-print-directory ir-views IR_POWER=build/signoff/einj_base/power/instances.tsv || status=1; \
	$(MAKE) --no-print-directory checks LOG_STOP_NET= || status=1; \
	exit $$status

# the 1.2 GHz grade: a layout of its own from rtl/, with the grade's constraints and design description,
# in a build folder of its own (make grade-route, grade-views, grade-checks)
GRADE_DIR = build/einj_1200
# the regional IR case scales the plan's 80 mW of logic power with the clock, as the macro estimates are
GRADE = BUILD_DIR=$(GRADE_DIR) BALANCE_FROM=$(GRADE_DIR) BALANCE_DIR=$(GRADE_DIR)/balance BALANCE_BEFORE=final SDC_DIR=constraints/einj_1200 BASE_DESIGN=design_1200.json BASE_SOURCES= \
	GRADE_FLOW_CONFIG=flow/einj_1200.mk \
	IR_LIMITS=signoff/einj_1200.limits.toml IR_LOGIC_MW=85.3 IR_POWER=build/signoff/einj_1200/power/instances.tsv \
	SEED_DESIGN=design_1200.json SCAN_TABLE=views/einj_1200/einj_scan_chains.txt LOG_STOP_NET= LOG_STOP_FLOP=u_csr.log_stop_q
grade-%:
	$(MAKE) --no-print-directory $* $(GRADE)
# any target on the grade's layout of release 1.9, which its shift balance made
grade-balance-%:
	$(MAKE) --no-print-directory $* $(GRADE) BUILD_DIR=$(GRADE_DIR)/balance

# the wide-bank derivative: the 1.125 GHz grade's function, clock, outline and pins with the mask store in four
# 256x256 macros, a layout of its own from its own file list, in a build folder of its own (make wide-final,
# wide-views, wide-checks, wide-seeds, wide-ci-flow)
WIDE_DIR = build/einj_wide
WIDE = BUILD_DIR=$(WIDE_DIR) BALANCE_FROM=$(WIDE_DIR) BALANCE_DIR=$(WIDE_DIR)/balance BALANCE_BEFORE=final SDC_DIR=constraints/einj_wide BASE_DESIGN=design_wide.json BASE_SOURCES= \
	GRADE_FLOW_CONFIG=flow/einj_wide.mk SRAM_MACROS="fakeram7_256x256 fakeram7_256x32" \
	MACRO_MODELS="sim/fakeram7_256x256.sv sim/fakeram7_256x32.sv" \
	IR_LIMITS=signoff/einj_wide.limits.toml IR_LOGIC_MW=80.0 IR_POWER=build/signoff/einj_wide/power/instances.tsv \
	SEED_DESIGN=design_wide.json SCAN_TABLE=views/einj_wide/einj_scan_chains.txt LOG_STOP_NET= LOG_STOP_FLOP=u_csr.log_stop_q
wide-%:
	$(MAKE) --no-print-directory $* $(WIDE)
wide-balance-%:
	$(MAKE) --no-print-directory $* $(WIDE) BUILD_DIR=$(WIDE_DIR)/balance

# the west-edge derivative: the 1.125 GHz grade's rtl and clock on the die turned a quarter clockwise, with the PHY
# pins on the west edge, a layout of its own in a build folder of its own (make west-final, west-views, west-checks)
WEST_DIR = build/einj_west
WEST = BUILD_DIR=$(WEST_DIR) BALANCE_FROM=$(WEST_DIR) BALANCE_DIR=$(WEST_DIR)/balance BALANCE_BEFORE=final SDC_DIR=constraints/einj_west BASE_DESIGN=design.json BASE_SOURCES= \
	GRADE_FLOW_CONFIG=flow/einj_west.mk \
	IR_LIMITS=signoff/einj_west.limits.toml IR_LOGIC_MW=80.0 IR_POWER=build/signoff/einj_west/power/instances.tsv \
	SEED_DESIGN=design.json SCAN_TABLE=views/einj_west/einj_scan_chains.txt LOG_STOP_NET= LOG_STOP_FLOP=u_csr.log_stop_q \
	OVERFLOW_PLACES="--west 62.58"
west-%:
	$(MAKE) --no-print-directory $* $(WEST)
west-balance-%:
	$(MAKE) --no-print-directory $* $(WEST) BUILD_DIR=$(WEST_DIR)/balance

# the release 1.4 layout timed at the grade's period, with the sign-off's parasitics of that layout:
# the worst path of each class and the port register arrivals against the mean
START_DB ?= build/clear/final.odb
START_PARASITICS ?= build/signoff/einj/parasitics
START_DIR ?= build/grade_start
.PHONY: grade-start
grade-start:
	@mkdir -p $(START_DIR)
	@status=0; \
	for run in func:slow mbist:slow func:fast; do \
		mode=$${run%:*}; corner=$${run#*:}; \
		MODE=$$mode CORNER=$$corner SDC_DIR=constraints/einj_1200 DESIGN_DB=$(START_DB) REPORT_DIR=$(START_DIR) \
			SPEF=$(START_PARASITICS)/$$(if [ $$corner = slow ]; then echo SS; else echo FF; fi).spef \
			$(LAYOUT_SCRIPT) scripts/grade_paths.tcl > $(START_DIR)/$${mode}_$$corner.log 2>&1 || status=1; \
		grep -E '^(class|arrival)|Error' $(START_DIR)/$${mode}_$$corner.log; \
	done; \
	exit $$status

# what the flow's extraction reads above the sign-off's parasitics for hold at FF and SS, by endpoint class: the
# register and SRAM endpoints give the hold margin of every repair. the worst hold slack that this timer reads on
# the sign-off's parasitics, and the early arrival of the register nearest the mean on each side, which each
# reading finds on its own parasitics as the sign-off does: how much earlier the sign-off's reference stands gives
# the receive pins' own figure.
MARGIN_PARASITICS ?= build/signoff/einj/parasitics
.PHONY: hold-margin
hold-margin:
	@mkdir -p $(BUILD_DIR)/reports
	@status=0; \
	for corner in fast slow; do \
		code=$$(if [ $$corner = fast ]; then echo FF; else echo SS; fi); \
		for source in flow signoff; do \
			spef=$$(if [ $$source = flow ]; then echo $(BUILD_DIR)/final_$$corner.spef; else echo $(MARGIN_PARASITICS)/$$code.spef; fi); \
			CORNER=$$corner DESIGN_DB=$(BUILD_DIR)/final.odb SPEF=$$spef OUT=$(BUILD_DIR)/reports/hold_$${source}_$$corner.tsv \
				$(LAYOUT_SCRIPT) scripts/hold_margin.tcl > $(BUILD_DIR)/reports/hold_$${source}_$$corner.log 2>&1 || status=1; \
			grep -E '^margin|Error' $(BUILD_DIR)/reports/hold_$${source}_$$corner.log | sed "s/^margin/margin $$source/"; \
		done; \
		tclsh scripts/compare_hold.tcl $$corner $(BUILD_DIR)/reports/hold_flow_$$corner.tsv $(BUILD_DIR)/reports/hold_signoff_$$corner.tsv || status=1; \
		flow_early=$$(sed -n 's/^reference .* early \(.*\) ps$$/\1/p' $(BUILD_DIR)/reports/hold_flow_$$corner.log); \
		signoff_early=$$(sed -n 's/^reference .* early \(.*\) ps$$/\1/p' $(BUILD_DIR)/reports/hold_signoff_$$corner.log); \
		if [ -z "$$flow_early" ] || [ -z "$$signoff_early" ]; then echo "receive $$corner: FAIL, no reference arrival"; status=1; \
		else awk -v corner=$$corner -v flow=$$flow_early -v signoff=$$signoff_early 'BEGIN { printf "receive %s: the sign-off'"'"'s reference register arrives early at %.2f ps, the flow'"'"'s at %.2f ps: %+.2f ps\n", corner, signoff, flow, flow - signoff }'; fi; \
	done; \
	exit $$status

# the core_clk clock gates and the port stages against the mean, at SS and FF, on the final layout with the given
# parasitics (default: the flow's own extraction)
GATES_PARASITICS ?=
.PHONY: clock-gates
clock-gates:
	@mkdir -p $(BUILD_DIR)/reports
	@status=0; \
	for corner in slow fast; do \
		code=$$(if [ $$corner = fast ]; then echo FF; else echo SS; fi); \
		spef=$$(if [ -n "$(GATES_PARASITICS)" ]; then echo $(GATES_PARASITICS)/$$code.spef; else echo $(BUILD_DIR)/final_$$corner.spef; fi); \
		CORNER=$$corner DESIGN_DB=$(BUILD_DIR)/final.odb SPEF=$$spef OUT=$(BUILD_DIR)/reports/gates_$$corner.tsv \
			$(LAYOUT_SCRIPT) scripts/clock_gates.tcl > $(BUILD_DIR)/reports/gates_$$corner.log 2>&1 || status=1; \
		grep -E '^(gate [a-z]+:|arrival)|Error' $(BUILD_DIR)/reports/gates_$$corner.log; \
		grep -E '^gate [a-z]+ u_stage0' $(BUILD_DIR)/reports/gates_$$corner.log | sort -t+ -k2 -g | tail -2; \
	done; \
	exit $$status

# the recovery's starting point: the 1.2 GHz grade's layout of release 1.5, rebuilt from its commit into
# START_BUILD, with its sign-off parasitics in START_PARASITICS: cells and hold cells by class, the clock gates and
# port stages against the mean, the global route's overflow, the detailed router's use of the crossing and the
# hold margin by endpoint class
START_BUILD ?= build/einj_1200_r15
START_SIGNOFF_PARASITICS ?= $(START_BUILD)/signoff_parasitics
.PHONY: recovery-start
recovery-start:
	@status=0; \
	$(MAKE) --no-print-directory census $(GRADE) BUILD_DIR=$(START_BUILD) CENSUS_SPEF=$(START_SIGNOFF_PARASITICS)/FF.spef || status=1; \
	$(MAKE) --no-print-directory clock-gates $(GRADE) BUILD_DIR=$(START_BUILD) GATES_PARASITICS=$(START_SIGNOFF_PARASITICS) || status=1; \
	$(MAKE) --no-print-directory route-overflow $(GRADE) BUILD_DIR=$(START_BUILD) || status=1; \
	$(MAKE) --no-print-directory routed-use $(GRADE) BUILD_DIR=$(START_BUILD) || status=1; \
	$(MAKE) --no-print-directory hold-margin $(GRADE) BUILD_DIR=$(START_BUILD) MARGIN_PARASITICS=$(START_SIGNOFF_PARASITICS) || status=1; \
	exit $$status

# the layout picture of the final layout, drawn by the open tools, and a copy of 800 pixels' width
.PHONY: layout-picture
layout-picture:
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) DEF=$(BUILD_DIR)/final.def IMAGE=$(BUILD_DIR)/layout.png \
		openroad -gui -no_splash flow/layout_picture.tcl > $(BUILD_DIR)/layout_picture.log 2>&1 || { tail -20 $(BUILD_DIR)/layout_picture.log; exit 1; }
	! grep -E 'GUI-0078|Error' $(BUILD_DIR)/layout_picture.log
	convert $(BUILD_DIR)/layout.png -resize 800x -colors 256 $(BUILD_DIR)/layout_small.png
	ls $(BUILD_DIR)/layout.png $(BUILD_DIR)/layout_small.png
