# the west-edge derivative: the 1.125 GHz grade's netlist on the die turned a quarter clockwise, with the PHY pins
# on the west edge from the north end and the register, clock, reset and test pins on the east edge

# outline: the released core turned, in whole rows, inset 4.32 um from the west edge for the pins' escapes
export FROZEN_CORE_WIDTH = 134.460
export FROZEN_CORE_HEIGHT = 295.380
export CORE_MARGIN_WEST = 4.32
export CORE_MARGIN_EAST = 1.08
export CORE_MARGIN_SOUTH = 1.08
export CORE_MARGIN_NORTH = 1.08

# pins: PHY pins on the west edge and the others on the east edge, both on every third M4 track; the east group
# centred on the free band between the north and middle rows of banks, where the register block stands
export PIN_EDGES = west east
export REGISTER_PIN_CENTRE = 199.0

# macros: three rows of banks in the east part of the core, each row's slots from west to east (the west slot
# faces the lane band, the middle and east slots share a channel); the two banks of a row's pair have their read
# bands in different halves of the row, so that their wires west over the west bank share its M6 tracks evenly
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros_west.tcl
export MACRO_ROW_NORTH = 1 0 2
export MACRO_ROW_MIDDLE = 5 3 4
export MACRO_ROW_SOUTH = 7 6 srams
# the middle row's top, in um below the die's north edge: the north row, a free band of about 23 um between the
# halos, then the middle row
export MIDDLE_ROW_TOP = 112
# the program SRAM stands this far over the log SRAM, on the M4 track grid
export SRAM_STACK_GAP = 0.96

# power grid: no M5 strap over the port strip (the input buffers and the first and last port stages, about 5 um
# from the west edge), whose rails are fed from the first pair east of it; the M7 pairs stand midway between two
# M5 pairs, as on the wide-bank derivative
export PDN_M5_OFFSET = 5.7
export PDN_M7_OFFSET = 7.805
export PDN_EDGE_CLEAR = 0.57

# clock gates among their registers, as on the 1.2 GHz grade of release 1.6
export GATE_SPLIT_UM = 80
export GATE_PLACE_UM = 40

# port stages: S8 clocked early for the transmit pins' setup, as on the wide-bank derivative, and S0 early for the
# receive pins' hold. on layout w4 the receive endpoints took 720 hold cells on 538 of the 1,026 endpoints, 11.1 ps
# short on average at FF without them, and on w6, with S0 aimed 10 ps early, still 628 on 478 endpoints, 5.2 ps
# short, each an S0 register beside its pin behind a delay cell; the receive paths have over 90 ps of setup at SS
# to give
export PORT_STAGE_OFFSETS = u_stage0 -20 u_stage8 -15
export PORT_STAGE_TOLERANCE = 6

# receive data pins take a delay cell as their input buffer, as on the 1.2 GHz grade of release 1.6
export RECEIVE_DELAY_CELL = HB4xp67_ASAP7_75t_R

# setup margin of the repairs after the tree and at global route, as on the wide-bank derivative
export SETUP_SLACK_MARGIN = 25

# global routing. on layout w1 the detailed router filled the vertical layers across the centre line in the lane
# band up to every free track (M3, M5 and M7 at the 99th percentile of windows of 1.14 um), and on layout w4 M4 to
# 92% and M6 to every free track in the band between the south and middle rows, where the global router's 0.25
# and 0.20 left it 75% and 80%; these layers take 0.10, under what the detailed router filled. M2, filled to 72%
# at most there and 54% in the lane band, keeps 0.25
export GRT_LAYER_ADJUSTMENTS = M3 0.10 M5 0.10 M7 0.10 M4 0.10 M6 0.10
# detailed routing starts from the repairs' incremental routes. a whole route after the repairs (layout w8) left 3
# tracks over capacity where the incremental routes of the same netlist left 1 (w7)
