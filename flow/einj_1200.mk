# synthesis
# synthesis takes the grade's clock with the area goal. with the default goal it upsized the netlist to meet
# its own estimate, and the layout met setup by 19.0 ps against 36.7 ps with the area goal. without a clock
# the layout met setup by 47.2 ps, but the smaller netlist started the fixed core at 46.99%.
export SYNTH_GOAL = area

# hold margin of every repair
# derived from register and SRAM endpoints only: on the grade's layout of release 1.5 the flow's extraction read
# hold up to 5.33 ps above the sign-off's parasitics there, with the same timer within 0.2 ps. the larger
# readings at the receive registers came from the reference register, which the receive pins' own figure in
# the grade's flow constraints covers
export HOLD_SLACK_MARGIN = 6

# clock gates among their registers: a gate whose registers spread over more than 80 um is split into parts of
# at most 80 um, one over more than 40 um moves to their centre
export GATE_SPLIT_UM = 80
export GATE_PLACE_UM = 40
# clock offsets against the mean late arrival at SS, on the tree's estimated parasitics, within 6 ps: S0 on the
# mean; S8 early, for the transmit pins' setup, whose paths into S8 have over 80 ps of setup to give; the SRAMs
# early, for their read paths, which bound setup, whose address and data inputs have 90 ps of setup to give. on
# layout g8 the port stages' branches came out 7 to 9 ps later against the mean in the final extraction than in
# the estimate that placed them, so the stages' aims stand that much earlier
export PORT_STAGE_OFFSETS = u_stage0 -7 u_stage8 -22
export SRAM_CLOCK_AIM = -20
export PORT_STAGE_TOLERANCE = 6

# global routing. on the grade's layout of release 1.5 the global router left 2,133 tracks over capacity, 1,621 of
# them on horizontal edges in the lane band's centre crossing. the detailed router then filled up to 96% of the M4
# tracks and every free M6 track in windows of 1.14 um across the crossing (99th percentile 92% and 100%) without a
# violation, where the global router's 0.25 left it 75%; M4 and M6 take 0.10, under what the detailed router filled.
# on layout g8, routed so, the detailed router filled M2 to 84% at the 99th percentile, and M2 takes 0.20
export GRT_LAYER_ADJUSTMENTS = M2 0.20 M4 0.10 M6 0.10
# and after the repairs, every net is routed again before detailed routing
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_after.tcl
export GRT_FINAL_ROUTE = 1

# receive data pins: the sign-off counts their minimum delay of 0 ps from the register nearest the mean, so every
# receive data path needs about 40 ps more than its input buffer and wire give at FF, which the hold repair met with
# one to three delay cells a path (1,342 cells on 750 paths on layout g10). the input buffer of each receive data
# pin is a delay cell instead; on layout g10 these paths met setup at SS by 99.8 ps or more with up to 250 ps of
# hold delay on them
export RECEIVE_DELAY_CELL = HB4xp67_ASAP7_75t_R

# setup margin of the repairs after the tree and at global route
# the sign-off read setup 5 to 10 ps above the flow's extraction on the grade's layouts g8 to g14, and the layouts
# ended between +17.2 and +58.4 ps at SS by the sign-off with no margin; the specification's target for the grade is
# +36.7 ps, so the repairs work to 25 ps on the flow's parasitics
export SETUP_SLACK_MARGIN = 25
