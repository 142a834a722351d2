CHECK_THREADS ?= 2

# simulator: four states, the kit's cell models with their specify blocks off for netlists
SIMULATE_RTL = poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --top
SIMULATE_NETLIST = poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -nospecify --top

# layout tool, on a saved database or DEF
CHECK_LAYOUT_SCRIPT = NUM_CORES=$(CHECK_THREADS) /usr/local/bin/laypnr -no_splash -exit
