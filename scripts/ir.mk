IR_DIR ?= $(BUILD_DIR)/ir
IR_ACTIVITY ?=
IR_SCOPE ?= einj_tb/dut
IR_DROP = FLOW_HOME=$(FLOW_HOME) $(LAYOUT_SCRIPT) scripts/ir_drop.tcl

.PHONY: ir-floorplan ir

# static drop on the placed design at the regional virus estimate, at 1.0 and 1.25 times
ir-floorplan: place
	@status=0; \
	for run in 1.0:15.12 1.25:18.9; do \
		scale=$${run%:*}; limit=$${run#*:}; out=$(IR_DIR)/floorplan_$$scale; \
		mkdir -p $$out; \
		DESIGN_DB=$(BUILD_DIR)/place.odb IR_DIR=$$out IR_SCALE=$$scale IR_LIMIT_MV=$$limit \
			$(IR_DROP) > $$out/ir.log 2>&1 || status=1; \
		grep -E '^(power|ir|Error)' $$out/ir.log; \
	done; \
	exit $$status

# static drop on the final layout at 1.25 times, from the workload's activity where IR_ACTIVITY names it
ir:
	@test -f $(BUILD_DIR)/final.def || { echo "ir: $(BUILD_DIR)/final.def is missing"; exit 1; }
	@mkdir -p $(IR_DIR)/final
	@DESIGN_DEF=$(BUILD_DIR)/final.def IR_DIR=$(IR_DIR)/final IR_SCALE=1.25 IR_LIMIT_MV=18.9 \
		IR_ACTIVITY=$(IR_ACTIVITY) IR_SCOPE=$(IR_SCOPE) \
		$(IR_DROP) > $(IR_DIR)/final/ir.log 2>&1; \
		status=$$?; grep -E '^(power|ir|Error)' $(IR_DIR)/final/ir.log; exit $$status
