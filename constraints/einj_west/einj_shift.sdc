# the 1.125 GHz grade's shift mode: no figure of the west-edge floorplan enters it
source constraints/einj_shift.sdc
