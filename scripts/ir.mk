IR_DIR ?= $(BUILD_DIR)/ir
IR_POWER ?= build/signoff/einj/power/instances.tsv
# the grade's macro estimates, and the plan's logic power at virus activity for the regional case
IR_LIMITS ?= signoff/einj.limits.toml
IR_LOGIC_MW ?= 80.0
IR_DROP = FLOW_HOME=$(FLOW_HOME) IR_LIMITS=$(IR_LIMITS) IR_LOGIC_MW=$(IR_LOGIC_MW) $(LAYOUT_SCRIPT) scripts/ir_drop.tcl

.PHONY: ir-floorplan ir ir-views

# static drop on the placed design at the regional virus estimate, at 1.0 and 1.25 times
ir-floorplan: place
	@status=0; \
	for run in 1.0:15.12 1.25:18.9; do \
		scale=$${run%:*}; limit=$${run#*:}; out=$(IR_DIR)/floorplan_$$scale; \
		mkdir -p $$out; \
		DESIGN_DB=$(BUILD_DIR)/place.odb IR_DIR=$$out IR_SCALE=$$scale IR_LIMIT_MV=$$limit IR_CASES=regional \
			$(IR_DROP) > $$out/ir.log 2>&1 || status=1; \
		grep -E '^(power|ir|Error)' $$out/ir.log; \
	done; \
	exit $$status

# static drop on the final layout at 1.25 times, from the workload's power of each instance
# and from the regional estimate
ir:
	@test -f $(BUILD_DIR)/final.def || { echo "ir: $(BUILD_DIR)/final.def is missing"; exit 1; }
	@mkdir -p $(IR_DIR)/final
	@DESIGN_DEF=$(BUILD_DIR)/final.def IR_DIR=$(IR_DIR)/final IR_SCALE=1.25 IR_LIMIT_MV=18.9 \
		IR_CASES="workload regional" IR_POWER=$(IR_POWER) \
		$(IR_DROP) > $(IR_DIR)/final/ir.log 2>&1; \
		status=$$?; grep -E '^(power|ir|Error)' $(IR_DIR)/final/ir.log; exit $$status

# the workload's drop maps as hand-off views, copied even when a rail is over the limit
ir-views:
	@status=0; \
	rm -f $(IR_DIR)/final/ir_workload_*; \
	$(MAKE) --no-print-directory ir || status=1; \
	mkdir -p $(BUILD_DIR)/views; \
	for rail in vdd vss; do for kind in png csv; do \
		cp $(IR_DIR)/final/ir_workload_$$rail.$$kind $(BUILD_DIR)/views/einj_ir_$$rail.$$kind || status=1; \
	done; done; \
	exit $$status
