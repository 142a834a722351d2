# power sources of the released die (297.648 x 139.860 um, the PHY pins on the south edge), which the two grades,
# the wide-bank derivative and the earlier layouts share; written by the static IR script (scripts/ir_drop.tcl,
# its signoff_sources.toml) from the bump grid centred on that die
# the bumps, 16 um footprints at a 50 um pitch in a checkerboard, feed the M9 mesh; each point is
# a crossing of the rail's M8 and M9 straps under a footprint
[power]
sources.VDD = [["M9", 16.580, 13.820], ["M9", 16.580, 19.820], ["M9", 16.580, 25.820], ["M9", 22.580, 13.820], ["M9", 22.580, 19.820], ["M9", 22.580, 25.820], ["M9", 28.580, 13.820], ["M9", 28.580, 19.820], ["M9", 28.580, 25.820], ["M9", 16.580, 115.820], ["M9", 16.580, 121.820], ["M9", 16.580, 127.820], ["M9", 22.580, 115.820], ["M9", 22.580, 121.820], ["M9", 22.580, 127.820], ["M9", 28.580, 115.820], ["M9", 28.580, 121.820], ["M9", 28.580, 127.820], ["M9", 70.580, 67.820], ["M9", 70.580, 73.820], ["M9", 76.580, 67.820], ["M9", 76.580, 73.820], ["M9", 118.580, 13.820], ["M9", 118.580, 19.820], ["M9", 118.580, 25.820], ["M9", 124.580, 13.820], ["M9", 124.580, 19.820], ["M9", 124.580, 25.820], ["M9", 130.580, 13.820], ["M9", 130.580, 19.820], ["M9", 130.580, 25.820], ["M9", 118.580, 115.820], ["M9", 118.580, 121.820], ["M9", 118.580, 127.820], ["M9", 124.580, 115.820], ["M9", 124.580, 121.820], ["M9", 124.580, 127.820], ["M9", 130.580, 115.820], ["M9", 130.580, 121.820], ["M9", 130.580, 127.820], ["M9", 166.580, 67.820], ["M9", 166.580, 73.820], ["M9", 172.580, 67.820], ["M9", 172.580, 73.820], ["M9", 178.580, 67.820], ["M9", 178.580, 73.820], ["M9", 220.580, 13.820], ["M9", 220.580, 19.820], ["M9", 220.580, 25.820], ["M9", 226.580, 13.820], ["M9", 226.580, 19.820], ["M9", 226.580, 25.820], ["M9", 220.580, 115.820], ["M9", 220.580, 121.820], ["M9", 220.580, 127.820], ["M9", 226.580, 115.820], ["M9", 226.580, 121.820], ["M9", 226.580, 127.820], ["M9", 268.580, 67.820], ["M9", 268.580, 73.820], ["M9", 274.580, 67.820], ["M9", 274.580, 73.820], ["M9", 280.580, 67.820], ["M9", 280.580, 73.820]]
sources.VSS = [["M9", 19.580, 64.820], ["M9", 19.580, 70.820], ["M9", 19.580, 76.820], ["M9", 25.580, 64.820], ["M9", 25.580, 70.820], ["M9", 25.580, 76.820], ["M9", 31.580, 64.820], ["M9", 31.580, 70.820], ["M9", 31.580, 76.820], ["M9", 67.580, 16.820], ["M9", 67.580, 22.820], ["M9", 73.580, 16.820], ["M9", 73.580, 22.820], ["M9", 79.580, 16.820], ["M9", 79.580, 22.820], ["M9", 67.580, 112.820], ["M9", 67.580, 118.820], ["M9", 67.580, 124.820], ["M9", 73.580, 112.820], ["M9", 73.580, 118.820], ["M9", 73.580, 124.820], ["M9", 79.580, 112.820], ["M9", 79.580, 118.820], ["M9", 79.580, 124.820], ["M9", 121.580, 64.820], ["M9", 121.580, 70.820], ["M9", 121.580, 76.820], ["M9", 127.580, 64.820], ["M9", 127.580, 70.820], ["M9", 127.580, 76.820], ["M9", 169.580, 16.820], ["M9", 169.580, 22.820], ["M9", 175.580, 16.820], ["M9", 175.580, 22.820], ["M9", 181.580, 16.820], ["M9", 181.580, 22.820], ["M9", 169.580, 112.820], ["M9", 169.580, 118.820], ["M9", 169.580, 124.820], ["M9", 175.580, 112.820], ["M9", 175.580, 118.820], ["M9", 175.580, 124.820], ["M9", 181.580, 112.820], ["M9", 181.580, 118.820], ["M9", 181.580, 124.820], ["M9", 217.580, 64.820], ["M9", 217.580, 70.820], ["M9", 217.580, 76.820], ["M9", 223.580, 64.820], ["M9", 223.580, 70.820], ["M9", 223.580, 76.820], ["M9", 229.580, 64.820], ["M9", 229.580, 70.820], ["M9", 229.580, 76.820], ["M9", 271.580, 16.820], ["M9", 271.580, 22.820], ["M9", 277.580, 16.820], ["M9", 277.580, 22.820], ["M9", 271.580, 112.820], ["M9", 271.580, 118.820], ["M9", 271.580, 124.820], ["M9", 277.580, 112.820], ["M9", 277.580, 118.820], ["M9", 277.580, 124.820]]
