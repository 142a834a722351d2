# the base layers' rtl and testbench, release 1.1's function, as a copy of rtl/ and tb/ with the patch applied
BASE_SRC = build/base/src
BASE_PATCH = eco/base.patch

.PHONY: base-sources

base-sources:
	@rm -rf $(BASE_SRC)
	@mkdir -p $(BASE_SRC)
	@cp -r rtl tb $(BASE_SRC)/
	@patch --quiet --no-backup-if-mismatch -d $(BASE_SRC) -p1 < $(BASE_PATCH)
	@echo "base: $(BASE_PATCH) applied to a copy in $(BASE_SRC)"

# release 1.2: the LOG_STOP register, made in metal on the routed base layout of build/einj
BASE_DIR = build/einj
ECO_DIR = build/eco
LOG_STOP_SCRIPTS = eco/eco.mk eco/log_stop.tcl eco/log_stop_anchors.txt eco/log_stop_hold.txt eco/match_nets.py eco/patch_paths.tcl flow/fastroute.tcl

# combinational kinds of the spare clusters, which the patch may use
SPARE_KINDS = INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2xp5_ASAP7_75t_R NOR2xp33_ASAP7_75t_R \
	AOI22xp5_ASAP7_75t_R OAI22xp5_ASAP7_75t_R XOR2xp5_ASAP7_75t_R AO22x1_ASAP7_75t_R \
	OAI21xp5_ASAP7_75t_R AOI21xp5_ASAP7_75t_R

.PHONY: eco-synth eco-patch eco-layout eco-views

# the released rtl, synthesized as the base was, for the sign-off's equivalence
eco-synth:
	$(MAKE) --no-print-directory synth BUILD_DIR=$(ECO_DIR) RTL_FILES="$(RELEASED_RTL_FILES)"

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
