# memories
# the mask store in four 256x256 macros, each with its channel in the slot of a bank pair
export SRAM_MACROS = fakeram7_256x256 fakeram7_256x32
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros_wide.tcl
export MACRO_SLOT_WIDTH = 53.44
export BANK_CHANNEL = 20
# every channel at its slot's west end. with macro 1 mirrored, so that its channel faced the check delta logic
# in the centre (layouts w2 and w3), that logic's vertical traffic crossed the merge row in its channel, and the
# global route started detailed routing with 9 and 34 tracks over; with none mirrored (w1, w4), 11 and 15
export MACRO_ORIENTATIONS = R0 R0 R0 R0
# gcell of the global router on this kit, in which each macro's pin edge is placed
export MACRO_PIN_GCELL = 0.57
# the cells that drive the wd_in pins stand in a row of this height, centred between the rd_out and wd_in pin bands
export MERGE_ROW_HEIGHT = 4.32

# power grid
# the M7 pairs stand midway between two M5 pairs, 1.8 um from each, so no gcell column holds a pair of both layers
export PDN_M7_OFFSET = 2.405
# and the M5 pairs beside the macros' edges keep one gcell clear of the M7 pairs
export PDN_EDGE_CLEAR = 0.57

# clock gates among their registers, as on the 1.2 GHz grade of release 1.6
export GATE_SPLIT_UM = 80
export GATE_PLACE_UM = 40

# port stages: S8 clocked early for the transmit pins' setup, the worst class on layout w2 (+45.5 ps at SS, with
# S8 from -5.6 to +28.3 ps against the mean), whose paths into S8 have over 95 ps of setup to give
export PORT_STAGE_OFFSETS = u_stage8 -15
export PORT_STAGE_TOLERANCE = 6

# receive data pins take a delay cell as their input buffer, as on the 1.2 GHz grade of release 1.6
export RECEIVE_DELAY_CELL = HB4xp67_ASAP7_75t_R

# global routing, with the adjustments that the detailed router's measured use of the lane band's
# centre crossing gave on the 1.2 GHz grade of release 1.6, whose lane band and crossing are the same,
# and every net routed again after the repairs
export GRT_LAYER_ADJUSTMENTS = M2 0.20 M4 0.10 M6 0.10
# the whole route after the repairs, which lowered the 1.2 GHz grade's overflow, raised the derivative's on
# layouts w1 and w4 (4 and 7 tracks over at the first route, 3 and 6 after the repairs, 11 and 15 after the whole
# route), so detailed routing starts from the repairs' incremental route

# setup margin of the repairs after the tree and at global route, as on the 1.2 GHz grade of release 1.6
export SETUP_SLACK_MARGIN = 25
