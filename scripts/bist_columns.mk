# a stuck cell in each bank column of the wide-bank derivative, which BIST_RESULT must name alone
BIST_COLUMNS_DESIGN ?= design_wide.json
BIST_COLUMNS_DIR ?= $(BUILD_DIR)/bist_columns
BIST_COLUMNS_MODELS ?= sim/fakeram7_256x256.sv sim/fakeram7_256x32.sv
BIST_COLUMNS_SEED ?= 1
BIST_COLUMNS_JOBS ?= 4
# a four-state job takes CHECK_THREADS cores
BIST_COLUMNS_NETLIST_JOBS ?= 2

# the netlist also runs, in four states, when this names one (build/einj_wide/final.v)
BIST_COLUMNS_NETLIST ?=

.PHONY: bist-columns

bist-columns: $(if $(BIST_COLUMNS_NETLIST),$(CELL_MODELS))
	@BIST_COLUMNS_DIR=$(BIST_COLUMNS_DIR) BIST_COLUMNS_SEED=$(BIST_COLUMNS_SEED) BIST_COLUMNS_JOBS=$(BIST_COLUMNS_JOBS) \
		BIST_COLUMNS_NETLIST_JOBS=$(BIST_COLUMNS_NETLIST_JOBS) \
		SIMULATE_NETLIST="$(SIMULATE_NETLIST)" CELL_MODELS=$(CELL_MODELS) MACRO_MODELS="$(BIST_COLUMNS_MODELS)" \
		scripts/bist_columns.sh $(BIST_COLUMNS_DESIGN) $(BIST_COLUMNS_NETLIST)
