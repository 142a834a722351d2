# rtl/ and tb/ hold release 1.9. Release 1.4's testbench is a copy with eco/reset_length.patch taken back out,
# release 1.3's rtl and testbench (also release 1.2's rtl) that copy with eco/counter_clear.patch taken back out,
# and the base layers' (release 1.1) that copy with eco/base.patch applied. Each copy is checked file by file
# against the sums of its release.
RELEASE14_SRC = build/release14/src
RESET_LENGTH_PATCH = eco/reset_length.patch
RELEASE13_SRC = build/release13/src
COUNTER_CLEAR_PATCH = eco/counter_clear.patch
BASE_SRC = build/base/src
BASE_PATCH = eco/base.patch
RELEASE13_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/release13_design.json"))["files"]))')

.PHONY: base-sources release14-sources release13-sources

release14-sources:
	@rm -rf $(RELEASE14_SRC)
	@mkdir -p $(RELEASE14_SRC)
	@cp -r rtl tb $(RELEASE14_SRC)/
	@patch --quiet --reverse --no-backup-if-mismatch -d $(RELEASE14_SRC) -p1 < $(RESET_LENGTH_PATCH)
	@cd $(RELEASE14_SRC) && sha256sum --quiet --strict -c $(CURDIR)/eco/release14_sources.sha256
	@echo "release 1.4: $(RESET_LENGTH_PATCH) taken out of a copy in $(RELEASE14_SRC)"

release13-sources: release14-sources
	@rm -rf $(RELEASE13_SRC)
	@mkdir -p $(RELEASE13_SRC)
	@cp -r $(RELEASE14_SRC)/rtl $(RELEASE14_SRC)/tb $(RELEASE13_SRC)/
	@patch --quiet --reverse --no-backup-if-mismatch -d $(RELEASE13_SRC) -p1 < $(COUNTER_CLEAR_PATCH)
	@cd $(RELEASE13_SRC) && sha256sum --quiet --strict -c $(CURDIR)/eco/release13_sources.sha256
	@echo "release 1.3: $(COUNTER_CLEAR_PATCH) taken out of a copy in $(RELEASE13_SRC)"

# release 1.2's testbench, which release 1.3 changed; its rtl is release 1.3's
RELEASE12_SRC = build/release12/src
RELEASE12_TESTBENCH_PATCH = eco/release12_testbench.patch

.PHONY: release12-sources
release12-sources: release13-sources
	@rm -rf $(RELEASE12_SRC)
	@mkdir -p $(RELEASE12_SRC)
	@cp -r $(RELEASE13_SRC)/rtl $(RELEASE13_SRC)/tb $(RELEASE12_SRC)/
	@patch --quiet --no-backup-if-mismatch -d $(RELEASE12_SRC) -p1 < $(RELEASE12_TESTBENCH_PATCH)
	@cd $(RELEASE12_SRC) && sha256sum --quiet --strict -c $(CURDIR)/eco/release12_sources.sha256
	@echo "release 1.2: $(RELEASE12_TESTBENCH_PATCH) applied to a copy in $(RELEASE12_SRC)"

base-sources: release13-sources
	@rm -rf $(BASE_SRC)
	@mkdir -p $(BASE_SRC)
	@cp -r $(RELEASE13_SRC)/rtl $(RELEASE13_SRC)/tb $(BASE_SRC)/
	@patch --quiet --no-backup-if-mismatch -d $(BASE_SRC) -p1 < $(BASE_PATCH)
	@cd $(BASE_SRC) && sha256sum --quiet --strict -c $(CURDIR)/eco/base_sources.sha256
	@echo "base: $(BASE_PATCH) applied to a copy in $(BASE_SRC)"

# the sums above, written from the commits of the releases, and the patches between them
RELEASE14_COMMIT = d3fb8f7
RELEASE13_COMMIT = af449b5
RELEASE12_COMMIT = cf8f0ca
BASE_COMMIT = 0f2929e

# the changes of releases 1.9 and 1.4, as the differences of rtl/ and tb/ from the commits of the releases before
.PHONY: release-sums reset-length-patch counter-clear-patch release12-testbench-patch
reset-length-patch:
	git diff --no-color $(RELEASE14_COMMIT) -- rtl tb > $(RESET_LENGTH_PATCH)

counter-clear-patch:
	git diff --no-color $(RELEASE13_COMMIT) $(RELEASE14_COMMIT) -- rtl tb > $(COUNTER_CLEAR_PATCH)

release12-testbench-patch:
	git diff --no-color $(RELEASE13_COMMIT) $(RELEASE12_COMMIT) -- tb > $(RELEASE12_TESTBENCH_PATCH)

release-sums:
	@for pair in $(RELEASE14_COMMIT):eco/release14_sources.sha256 $(RELEASE13_COMMIT):eco/release13_sources.sha256 $(RELEASE12_COMMIT):eco/release12_sources.sha256 $(BASE_COMMIT):eco/base_sources.sha256; do \
		commit=$${pair%%:*}; sums=$${pair#*:}; work=$$(mktemp -d); \
		git archive $$commit rtl tb | tar -x -C $$work && \
		( cd $$work && find rtl tb -type f | LC_ALL=C sort | xargs sha256sum ) > $$sums && \
		rm -rf $$work && echo "$$sums: $$(wc -l < $$sums) files of $$commit"; \
	done

# release 1.2: the LOG_STOP register, made in metal on the routed base layout of build/einj
BASE_DIR = build/einj
ECO_DIR = build/eco
LOG_STOP_SCRIPTS = eco/eco.mk eco/log_stop.tcl eco/log_stop_anchors.txt eco/log_stop_hold.txt eco/match_nets.py eco/patch_paths.tcl flow/fastroute.tcl

# combinational kinds of the spare clusters, which the patch may use
SPARE_KINDS = INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2xp5_ASAP7_75t_R NOR2xp33_ASAP7_75t_R \
	AOI22xp5_ASAP7_75t_R OAI22xp5_ASAP7_75t_R XOR2xp5_ASAP7_75t_R AO22x1_ASAP7_75t_R \
	OAI21xp5_ASAP7_75t_R AOI21xp5_ASAP7_75t_R

.PHONY: eco-synth eco-patch eco-layout eco-views

# release 1.2's rtl, synthesized as the base was, for the sign-off's equivalence
eco-synth: release13-sources
	$(MAKE) --no-print-directory synth BUILD_DIR=$(ECO_DIR) RTL_FILES="$(RELEASE13_RTL_FILES)"

# the patch cones on the spare kinds
eco-patch: BUILD_DIR = $(ECO_DIR)
eco-patch: PATCH_TOP = einj_log_stop_patch
eco-patch: PATCH_RTL = eco/log_stop_patch.sv
eco-patch: PATCH_NETLIST = $(ECO_DIR)/patch.v
eco-patch:
	$(call stage,patch,eco/log_stop_patch.sv tools/eco_patch.tcl tools/tools.mk eco/eco.mk,\
		mkdir -p $(ECO_DIR) && $(SYNTHESIZE_PATCH) > $(ECO_DIR)/patch.log 2>&1 || { tail -20 $(ECO_DIR)/patch.log; exit 1; })

# the patch on spare cells of the routed base, its nets routed again, then GDS and the stage reports
eco-layout: BUILD_DIR = $(ECO_DIR)
eco-layout: ORFS_RESULTS = $(ECO_DIR)/orfs/results/asap7/einj/base
eco-layout: eco-synth eco-patch
	$(MAKE) --no-print-directory final BUILD_DIR=$(BASE_DIR)
	$(call stage,final,$(BASE_DIR)/final.stamp $(ECO_DIR)/patch.stamp $(ECO_DIR)/synth.stamp $(LOG_STOP_SCRIPTS),\
		mkdir -p $(ECO_DIR)/reports $(ORFS_RESULTS) $(ECO_DIR)/orfs/logs/asap7/einj/base && \
		python3 eco/match_nets.py --netlist $(BASE_DIR)/final.v --targets eco/log_stop_anchors.txt --out $(ECO_DIR)/anchors.tcl \
			--liberty "$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*" && \
		DESIGN_DB=$(BASE_DIR)/final.odb DESIGN_OUT=$(ECO_DIR)/final.odb ANCHORS=$(ECO_DIR)/anchors.tcl HOLD_PINS=eco/log_stop_hold.txt \
			PATCH_NETLIST=$(ECO_DIR)/patch.v REPORT_DIR=$(ECO_DIR)/reports \
			$(LAYOUT_SCRIPT) eco/log_stop.tcl > $(ECO_DIR)/log_stop.log 2>&1 && grep -E '^eco' $(ECO_DIR)/log_stop.log && \
		cp $(ECO_DIR)/final.odb $(ORFS_RESULTS)/6_final.odb && \
		cp $(ECO_DIR)/final.def $(ORFS_RESULTS)/6_final.def && \
		cp $(ECO_DIR)/final.v $(ORFS_RESULTS)/6_final.v && \
		$(LAYOUT_FLOW) do-gds && \
		cp $(ORFS_RESULTS)/6_final.gds $(ECO_DIR)/final.gds && \
		cp $(BASE_DIR)/scan_chains.txt $(BASE_DIR)/outline.txt $(ECO_DIR)/ && \
		$(MAKE) --no-print-directory report-stage BUILD_DIR=$(ECO_DIR) STAGE=final PARASITICS=extraction SPEF=1 && \
		for corner in slow fast; do \
			CORNER=$$corner DESIGN_DB=$(ECO_DIR)/final.odb SPEF=$(ECO_DIR)/final_$$corner.spef REPORT_DIR=$(ECO_DIR)/reports \
				$(LAYOUT_SCRIPT) eco/patch_paths.tcl > $(ECO_DIR)/patch_paths_$$corner.log 2>&1 || exit 1; \
			grep -E '^eco path' $(ECO_DIR)/patch_paths_$$corner.log; \
		done)

# hand-off views of the changed layout
eco-views: eco-layout
	$(MAKE) --no-print-directory views-only BUILD_DIR=$(ECO_DIR)

# release 1.3: the LOG_STOP register on a scan chain, made in metal on the layout of release 1.2
SCAN_DIR = build/scan
SCAN_ECO_SCRIPTS = eco/eco.mk eco/scan_log_stop.tcl eco/scan_log_stop_hold.txt flow/fastroute.tcl

.PHONY: scan-layout scan-views

scan-layout: BUILD_DIR = $(SCAN_DIR)
scan-layout: ORFS_RESULTS = $(SCAN_DIR)/orfs/results/asap7/einj/base
scan-layout: eco-layout
	$(call stage,final,$(ECO_DIR)/final.stamp $(SCAN_ECO_SCRIPTS),\
		mkdir -p $(SCAN_DIR)/reports $(ORFS_RESULTS) $(SCAN_DIR)/orfs/logs/asap7/einj/base && \
		DESIGN_DB=$(ECO_DIR)/final.odb DESIGN_OUT=$(SCAN_DIR)/final.odb \
			HOLD_PINS=eco/scan_log_stop_hold.txt REPORT_DIR=$(SCAN_DIR)/reports \
			$(LAYOUT_SCRIPT) eco/scan_log_stop.tcl > $(SCAN_DIR)/scan_log_stop.log 2>&1 && grep -E '^eco' $(SCAN_DIR)/scan_log_stop.log && \
		cp $(SCAN_DIR)/final.odb $(ORFS_RESULTS)/6_final.odb && \
		cp $(SCAN_DIR)/final.def $(ORFS_RESULTS)/6_final.def && \
		cp $(SCAN_DIR)/final.v $(ORFS_RESULTS)/6_final.v && \
		$(LAYOUT_FLOW) do-gds && \
		cp $(ORFS_RESULTS)/6_final.gds $(SCAN_DIR)/final.gds && \
		cp $(ECO_DIR)/synth.v $(ECO_DIR)/outline.txt $(SCAN_DIR)/ && \
		$(MAKE) --no-print-directory report-stage BUILD_DIR=$(SCAN_DIR) STAGE=final PARASITICS=extraction SPEF=1)

# hand-off views of the layout with LOG_STOP on its chain, the scan chain table among them
scan-views: scan-layout
	$(MAKE) --no-print-directory views-only BUILD_DIR=$(SCAN_DIR)
	$(MAKE) --no-print-directory scan-table BUILD_DIR=$(SCAN_DIR)

# the scan hops around LOG_STOP and its function paths, setup at SS and hold at FF, on a layout and the
# sign-off's parasitics of it: make scan-hops HOP_DB=build/scan/final.odb HOP_PARASITICS=build/signoff/einj/parasitics
HOP_DB ?= $(SCAN_DIR)/final.odb
HOP_PARASITICS ?= build/signoff/einj/parasitics
HOP_PREVIOUS = u_mbist.we_q$$_DFFE_PP_
HOP_NEXT = u_csr.ack_rdata_q[11]$$_DFFE_PP_

.PHONY: scan-hops
scan-hops:
	@mkdir -p build/hops
	@for mode in shift func; do for corner in slow fast; do \
		PREVIOUS='$(HOP_PREVIOUS)' NEXT='$(HOP_NEXT)' MODE=$$mode CORNER=$$corner DESIGN_DB=$(HOP_DB) \
			SPEF=$(HOP_PARASITICS)/$$(if [ $$corner = slow ]; then echo SS; else echo FF; fi).spef \
			$(LAYOUT_SCRIPT) eco/hop_paths.tcl > build/hops/$${mode}_$$corner.log 2>&1 || { tail -5 build/hops/$${mode}_$$corner.log; exit 1; }; \
		grep -E '^hop' build/hops/$${mode}_$$corner.log; \
	done; done

# release 1.4: the counters cleared at the write's action, made in metal on the layout of release 1.3
CLEAR_DIR = build/clear
CLEAR_ECO_SCRIPTS = eco/eco.mk eco/counter_clear.tcl flow/fastroute.tcl

.PHONY: clear-synth clear-layout clear-views clear-paths

# the released rtl, synthesized as the base was, for the sign-off's equivalence
clear-synth:
	$(MAKE) --no-print-directory synth BUILD_DIR=$(CLEAR_DIR) RTL_FILES="$(RELEASED_RTL_FILES)"

clear-layout: BUILD_DIR = $(CLEAR_DIR)
clear-layout: ORFS_RESULTS = $(CLEAR_DIR)/orfs/results/asap7/einj/base
clear-layout: scan-layout clear-synth
	$(call stage,final,$(SCAN_DIR)/final.stamp $(CLEAR_ECO_SCRIPTS),\
		mkdir -p $(CLEAR_DIR)/reports $(ORFS_RESULTS) $(CLEAR_DIR)/orfs/logs/asap7/einj/base && \
		DESIGN_DB=$(SCAN_DIR)/final.odb DESIGN_OUT=$(CLEAR_DIR)/final.odb REPORT_DIR=$(CLEAR_DIR)/reports \
			$(LAYOUT_SCRIPT) eco/counter_clear.tcl > $(CLEAR_DIR)/counter_clear.log 2>&1 && grep -E '^eco' $(CLEAR_DIR)/counter_clear.log && \
		cp $(CLEAR_DIR)/final.odb $(ORFS_RESULTS)/6_final.odb && \
		cp $(CLEAR_DIR)/final.def $(ORFS_RESULTS)/6_final.def && \
		cp $(CLEAR_DIR)/final.v $(ORFS_RESULTS)/6_final.v && \
		$(LAYOUT_FLOW) do-gds && \
		cp $(ORFS_RESULTS)/6_final.gds $(CLEAR_DIR)/final.gds && \
		cp $(SCAN_DIR)/outline.txt $(CLEAR_DIR)/ && \
		$(MAKE) --no-print-directory report-stage BUILD_DIR=$(CLEAR_DIR) STAGE=final PARASITICS=extraction SPEF=1)

# hand-off views of the layout of release 1.4, the scan chain table among them
clear-views: clear-layout
	$(MAKE) --no-print-directory views-only BUILD_DIR=$(CLEAR_DIR)
	$(MAKE) --no-print-directory scan-table BUILD_DIR=$(CLEAR_DIR)

# setup at SS and hold at FF of the counters' clear paths, on a layout and the sign-off's parasitics of it:
# make clear-paths CLEAR_DB=build/scan/final.odb CLEAR_PARASITICS=build/signoff/einj_scan/parasitics
CLEAR_DB ?= $(CLEAR_DIR)/final.odb
CLEAR_PARASITICS ?= build/signoff/einj/parasitics
CLEAR_PATHS_DIR ?= build/clear_paths/$(notdir $(patsubst %/,%,$(dir $(CLEAR_DB))))

clear-paths:
	@mkdir -p $(CLEAR_PATHS_DIR)
	@for corner in slow fast; do \
		CHANGES=$(CLEAR_DIR)/reports/eco_changes.txt CORNER=$$corner DESIGN_DB=$(CLEAR_DB) \
			SPEF=$(CLEAR_PARASITICS)/$$(if [ $$corner = slow ]; then echo SS; else echo FF; fi).spef \
			$(LAYOUT_SCRIPT) eco/clear_paths.tcl > $(CLEAR_PATHS_DIR)/$$corner.log 2>&1 || { tail -5 $(CLEAR_PATHS_DIR)/$$corner.log; exit 1; }; \
		grep -E '^clear' $(CLEAR_PATHS_DIR)/$$corner.log; \
	done

# release 1.9: the register clock delayed at its root, so that shift-mode capture between the two clock ports meets
# hold, on the routed layout of each configuration: release 1.4 for the 1.125 GHz grade (build/balance), and the
# derivatives' own layouts, whose variable sets give BALANCE_FROM, BALANCE_DIR and BALANCE_BEFORE (make
# grade-shift-balance, wide-shift-balance, west-shift-balance)
BALANCE_FROM ?= $(CLEAR_DIR)
BALANCE_DIR ?= build/balance
BALANCE_BEFORE ?= clear-layout
BALANCE_SCRIPTS = eco/eco.mk eco/shift_balance.tcl flow/libraries.tcl flow/fastroute.tcl

.PHONY: shift-balance shift-balance-stage shift-balance-views

shift-balance: $(BALANCE_BEFORE)
	$(MAKE) --no-print-directory shift-balance-stage BUILD_DIR=$(BALANCE_DIR) BALANCE_FROM=$(BALANCE_FROM)

shift-balance-stage:
	$(call stage,final,$(BALANCE_FROM)/final.stamp $(BALANCE_SCRIPTS) $(SDC_FILES),\
		mkdir -p $(BUILD_DIR)/reports $(ORFS_RESULTS) $(BUILD_DIR)/orfs/logs/asap7/einj/base && \
		DESIGN_DB=$(BALANCE_FROM)/final.odb DESIGN_OUT=$(BUILD_DIR)/final.odb REPORT_DIR=$(BUILD_DIR)/reports HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN) \
			$(LAYOUT_SCRIPT) eco/shift_balance.tcl > $(BUILD_DIR)/shift_balance.log 2>&1 && grep -E '^balance' $(BUILD_DIR)/shift_balance.log && \
		cp $(BUILD_DIR)/final.odb $(ORFS_RESULTS)/6_final.odb && \
		cp $(BUILD_DIR)/final.def $(ORFS_RESULTS)/6_final.def && \
		cp $(BUILD_DIR)/final.v $(ORFS_RESULTS)/6_final.v && \
		$(LAYOUT_FLOW) do-gds && \
		cp $(ORFS_RESULTS)/6_final.gds $(BUILD_DIR)/final.gds && \
		cp $(BALANCE_FROM)/synth.v $(BALANCE_FROM)/outline.txt $(BUILD_DIR)/ && \
		$(MAKE) --no-print-directory report-stage STAGE=final PARASITICS=extraction SPEF=1)

# hand-off views of the changed layout, the scan chain table among them
shift-balance-views: shift-balance
	$(MAKE) --no-print-directory views-only BUILD_DIR=$(BALANCE_DIR)
	$(MAKE) --no-print-directory scan-table BUILD_DIR=$(BALANCE_DIR)
