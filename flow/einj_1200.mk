# synthesis
# built for the 833 ps clock, synthesis upsized the netlist (43,929 cells against 41,647 for area), and the
# tree over it came out 36 ps longer with the port registers up to 37 ps from the mean against 19 ps, so
# the grade's netlist is built for area and the placement's repairs size it for the clock
export SYNTH_FOR_AREA = 1

# hold margin of every repair
# on the first layout of the grade the flow's extraction read hold up to 6.9 ps above the sign-off's
# parasitics, and the layout tool's timer 1.2 ps above the sign-off's, so the margin covers 8.1 ps
export HOLD_SLACK_MARGIN = 9
