# the 1.125 GHz grade's func mode: no figure of the west-edge floorplan enters it
source constraints/einj_func.sdc
