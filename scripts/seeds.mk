# every bench run of design.json at each seed, on the RTL that it names
SEED_DESIGN ?= design.json
SEED_DIR ?= $(BUILD_DIR)/seeds
SEEDS ?= $(shell seq 1 16)
# test names of design.json's runs, all of them when empty
SEED_RUNS ?=
SEED_TIMEOUT ?= 120
SEED_PENDING ?= tb/pending

# verilator, which the sign-off's bench check uses, or four-state, the simulator of tools/checks.mk.
# A verilator job takes one core, and a four-state job CHECK_THREADS.
SEED_SIMULATOR ?= verilator
SEED_BUILD_THREADS ?= 4
SEED_JOBS ?= $(if $(filter verilator,$(SEED_SIMULATOR)),4,2)

.PHONY: seeds

seeds: $(if $(filter four-state,$(SEED_SIMULATOR)),$(CELL_MODELS))
	@SEED_SIMULATOR=$(SEED_SIMULATOR) SEED_DIR=$(SEED_DIR) SEEDS="$(SEEDS)" SEED_RUNS="$(SEED_RUNS)" \
		SEED_JOBS=$(SEED_JOBS) SEED_BUILD_THREADS=$(SEED_BUILD_THREADS) SEED_TIMEOUT=$(SEED_TIMEOUT) \
		SEED_PENDING=$(SEED_PENDING) SIMULATE="$(SIMULATE_RTL)" CELL_MODELS=$(CELL_MODELS) \
		MACRO_MODELS="$(MACRO_MODELS)" scripts/seeds.sh $(SEED_DESIGN)
