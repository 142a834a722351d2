BUILD_DIR ?= build/einj
FLOW_HOME ?= /opt/orfs/flow
CHECK_DIR ?= $(BUILD_DIR)/checks

include tools/checks.mk

# design under check
CHECK_NETLIST ?= $(BUILD_DIR)/final.v
SCAN_TABLE ?= $(BUILD_DIR)/views/einj_scan_chains.txt
# the flop of INJ_CTRL.LOG_STOP, found by the net on its QN, or on a layout built from rtl/ by its name.
# The base layout has none, so its checks set both empty.
LOG_STOP_NET ?= eco_log_stop_n
LOG_STOP_FLOP ?=
CHECK_LAYOUT ?= $(BUILD_DIR)/final.def
CHECK_OUTLINE ?= $(BUILD_DIR)/outline.txt
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MACRO_MODELS ?= sim/fakeram_256x128.sv sim/fakeram7_256x32.sv

# targets of the specification
SKEW_LIMIT_PS = 80
# the constraints' limit on clock paths, which every mode must set
CLOCK_SLEW_LIMIT_PS = 60
SLVT_LIMIT_PCT = 35
START_UTILIZATION_PCT = 48

CHECK_CORNERS ?= slow typical fast
CHECK_MODES ?= func shift mbist
RESET_SEEDS ?= 1 2 3

.PHONY: checks scan-table scan-shift reset-xcheck csr-crossing clock-skew clock-slew cell-mix

checks: scan-shift reset-xcheck csr-crossing clock-skew clock-slew cell-mix check-views

# cell models at run time
# the kit models only the R flavour, so the L and SL copies are renamed from it. The flops get
# 10 ps from clock to output, so that the result does not hang on the order in which a
# simulator updates zero-delay flops behind clock buffer chains of different depth.
KIT_CELL_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
CELL_MODELS = $(CHECK_DIR)/cells/cells.f

$(CELL_MODELS): $(KIT_CELL_MODELS) scripts/checks.mk
	@rm -rf $(dir $@)
	@mkdir -p $(dir $@)
	@for model in $(KIT_CELL_MODELS); do \
		for flavour in R L SL; do \
			copy=$(dir $@)$$(basename $$model .v)_$$flavour.v; \
			sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" \
				-e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #(0.01) (\2, \3);/' $$model > $$copy; \
			echo "-v $$(realpath $$copy)" >> $@; \
		done; \
	done

scan-table:
	scripts/scan_table.py $(CHECK_NETLIST) $(BUILD_DIR)/views/einj_scan_chains.txt

scan-shift: $(CELL_MODELS)
	SIMULATE="$(SIMULATE_NETLIST)" CELL_MODELS=$(CELL_MODELS) MACRO_MODELS="$(MACRO_MODELS)" CHECK_DIR=$(CHECK_DIR) \
		LOG_STOP_NET=$(LOG_STOP_NET) LOG_STOP_FLOP=$(LOG_STOP_FLOP) scripts/scan_shift.sh $(CHECK_NETLIST) $(SCAN_TABLE)

reset-xcheck: $(CELL_MODELS)
	@status=0; \
	SIMULATE="$(SIMULATE_RTL)" CELL_MODELS=$(CELL_MODELS) MACRO_MODELS="$(MACRO_MODELS)" CHECK_DIR=$(CHECK_DIR) \
		SEEDS="$(RESET_SEEDS)" scripts/reset_xcheck.sh rtl $(RTL_FILES) || status=1; \
	SIMULATE="$(SIMULATE_NETLIST)" CELL_MODELS=$(CELL_MODELS) MACRO_MODELS="$(MACRO_MODELS)" CHECK_DIR=$(CHECK_DIR) \
		SEEDS="$(RESET_SEEDS)" scripts/reset_xcheck.sh netlist $(CHECK_NETLIST) || status=1; \
	exit $$status

# the register crossing alone, with core resets swept over the acknowledge
CROSSING_FILES = rtl/einj_sync.sv rtl/einj_reset_sync.sv rtl/einj_csr.sv

csr-crossing:
	@SIMULATE="$(SIMULATE_RTL)" CHECK_DIR=$(CHECK_DIR) scripts/csr_crossing.sh $(CROSSING_FILES)

clock-skew:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	for corner in $(CHECK_CORNERS); do \
		LAYOUT=$(CHECK_LAYOUT) CORNER=$$corner SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) \
			$(CHECK_LAYOUT_SCRIPT) scripts/clock_skew.tcl > $(CHECK_DIR)/clock_skew_$$corner.log 2>&1 || status=1; \
		grep -E '^skew|Error' $(CHECK_DIR)/clock_skew_$$corner.log || status=1; \
	done; \
	exit $$status

clock-slew:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	for corner in $(CHECK_CORNERS); do \
		for mode in $(CHECK_MODES); do \
			LAYOUT=$(CHECK_LAYOUT) CORNER=$$corner MODE=$$mode CLOCK_SLEW_LIMIT_PS=$(CLOCK_SLEW_LIMIT_PS) \
				$(CHECK_LAYOUT_SCRIPT) scripts/clock_slew.tcl > $(CHECK_DIR)/clock_slew_$${corner}_$$mode.log 2>&1 || status=1; \
			grep -E '^slew|Error' $(CHECK_DIR)/clock_slew_$${corner}_$$mode.log || status=1; \
		done; \
	done; \
	exit $$status

cell-mix:
	@mkdir -p $(CHECK_DIR)
	@LAYOUT=$(CHECK_LAYOUT) OUTLINE=$(CHECK_OUTLINE) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
		START_UTILIZATION_PCT=$(START_UTILIZATION_PCT) \
		$(CHECK_LAYOUT_SCRIPT) scripts/cell_mix.tcl > $(CHECK_DIR)/cell_mix.log 2>&1; \
		status=$$?; grep -E '^cells|Error' $(CHECK_DIR)/cell_mix.log; exit $$status

# port slack of the Liberty views in a chip top against the flat layout, one corner a session.
# the typical corner reads the slow corner's parasitics, as the views do.
VIEW_DIR ?= $(BUILD_DIR)/views
VIEW_CORNERS ?= slow fast
VIEW_LIMIT_PS = 5

.PHONY: check-views

check-views:
	@mkdir -p $(CHECK_DIR)/views
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
		for view in flat liberty; do \
			CORNER=$$corner VIEW=$$view VIEW_DIR=$(VIEW_DIR) DESIGN_DB=$(BUILD_DIR)/final.odb \
				SPEF=$(BUILD_DIR)/final_$$(if [ $$corner = typical ]; then echo slow; else echo $$corner; fi).spef WORK_DIR=$(CHECK_DIR)/views/chip \
				$(CHECK_LAYOUT_SCRIPT) scripts/port_slack.tcl > $(CHECK_DIR)/views/$${view}_$$corner.log 2>&1 || status=1; \
			grep -E '^(ports|insertion|credit)|Error' $(CHECK_DIR)/views/$${view}_$$corner.log; \
		done; \
	done; \
	VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_LIMIT_PS=$(VIEW_LIMIT_PS) \
		tclsh scripts/compare_port_slack.tcl $(foreach corner,$(VIEW_CORNERS),$(CHECK_DIR)/views/flat_$(corner).log $(CHECK_DIR)/views/liberty_$(corner).log) \
		|| status=1; \
	exit $$status

# the wide-bank derivative's mask store alone, in the four-state simulator: its read-modify-write, merge, reset
# and BIST cases, then each of its assertions, which a planted violation must make fail
MASK_STORE_SOURCES = sim/fakeram7_256x256.sv rtl_wide/einj_sram_256x256.sv rtl_wide/einj_mask_store.sv tests/wide_mask_store_tb.sv
MASK_STORE_VIOLATIONS = read_in_read bist_in_read read_in_write bist_in_write access_in_write data_in_write

.PHONY: mask-store-unit
mask-store-unit:
	@mkdir -p $(CHECK_DIR)/mask_store
	@status=0; \
	$(SIMULATE_RTL) wide_mask_store_tb $(MASK_STORE_SOURCES) > $(CHECK_DIR)/mask_store/cases.log 2>&1 \
		&& echo "mask store: cases pass" || { echo "mask store: cases FAIL"; tail -5 $(CHECK_DIR)/mask_store/cases.log; status=1; }; \
	for bad in $(MASK_STORE_VIOLATIONS); do \
		if $(SIMULATE_RTL) wide_mask_store_tb $(MASK_STORE_SOURCES) +bad=$$bad > $(CHECK_DIR)/mask_store/$$bad.log 2>&1 \
				|| ! grep -q 'mask store: .* cycle of macro' $(CHECK_DIR)/mask_store/$$bad.log; then \
			echo "mask store: $$bad went unseen by the assertions, FAIL"; status=1; \
		else \
			echo "mask store: $$bad caught by an assertion"; \
		fi; \
	done; \
	exit $$status
