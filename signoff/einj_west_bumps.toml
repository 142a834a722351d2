# power sources of the west-edge derivative's die (139.860 x 297.540 um), written by the static IR script
# (scripts/ir_drop.tcl, its signoff_sources.toml of make west-ir-floorplan) from the bump grid centred on that die:
# 16 um footprints at a 50 um pitch in a checkerboard feed the M9 mesh, and each point is a crossing of the
# rail's M8 and M9 straps under a footprint
[power]
sources.VDD = [["M9", 13.820, 16.580], ["M9", 13.820, 22.580], ["M9", 13.820, 28.580], ["M9", 19.820, 16.580], ["M9", 19.820, 22.580], ["M9", 19.820, 28.580], ["M9", 25.820, 16.580], ["M9", 25.820, 22.580], ["M9", 25.820, 28.580], ["M9", 13.820, 118.580], ["M9", 13.820, 124.580], ["M9", 13.820, 130.580], ["M9", 19.820, 118.580], ["M9", 19.820, 124.580], ["M9", 19.820, 130.580], ["M9", 25.820, 118.580], ["M9", 25.820, 124.580], ["M9", 25.820, 130.580], ["M9", 13.820, 220.580], ["M9", 13.820, 226.580], ["M9", 19.820, 220.580], ["M9", 19.820, 226.580], ["M9", 25.820, 220.580], ["M9", 25.820, 226.580], ["M9", 67.820, 70.580], ["M9", 67.820, 76.580], ["M9", 73.820, 70.580], ["M9", 73.820, 76.580], ["M9", 67.820, 166.580], ["M9", 67.820, 172.580], ["M9", 67.820, 178.580], ["M9", 73.820, 166.580], ["M9", 73.820, 172.580], ["M9", 73.820, 178.580], ["M9", 67.820, 268.580], ["M9", 67.820, 274.580], ["M9", 67.820, 280.580], ["M9", 73.820, 268.580], ["M9", 73.820, 274.580], ["M9", 73.820, 280.580], ["M9", 115.820, 16.580], ["M9", 115.820, 22.580], ["M9", 115.820, 28.580], ["M9", 121.820, 16.580], ["M9", 121.820, 22.580], ["M9", 121.820, 28.580], ["M9", 127.820, 16.580], ["M9", 127.820, 22.580], ["M9", 127.820, 28.580], ["M9", 115.820, 118.580], ["M9", 115.820, 124.580], ["M9", 115.820, 130.580], ["M9", 121.820, 118.580], ["M9", 121.820, 124.580], ["M9", 121.820, 130.580], ["M9", 127.820, 118.580], ["M9", 127.820, 124.580], ["M9", 127.820, 130.580], ["M9", 115.820, 220.580], ["M9", 115.820, 226.580], ["M9", 121.820, 220.580], ["M9", 121.820, 226.580], ["M9", 127.820, 220.580], ["M9", 127.820, 226.580]]
sources.VSS = [["M9", 16.820, 67.580], ["M9", 16.820, 73.580], ["M9", 16.820, 79.580], ["M9", 22.820, 67.580], ["M9", 22.820, 73.580], ["M9", 22.820, 79.580], ["M9", 16.820, 169.580], ["M9", 16.820, 175.580], ["M9", 16.820, 181.580], ["M9", 22.820, 169.580], ["M9", 22.820, 175.580], ["M9", 22.820, 181.580], ["M9", 16.820, 271.580], ["M9", 16.820, 277.580], ["M9", 22.820, 271.580], ["M9", 22.820, 277.580], ["M9", 64.820, 19.580], ["M9", 64.820, 25.580], ["M9", 64.820, 31.580], ["M9", 70.820, 19.580], ["M9", 70.820, 25.580], ["M9", 70.820, 31.580], ["M9", 76.820, 19.580], ["M9", 76.820, 25.580], ["M9", 76.820, 31.580], ["M9", 64.820, 121.580], ["M9", 64.820, 127.580], ["M9", 70.820, 121.580], ["M9", 70.820, 127.580], ["M9", 76.820, 121.580], ["M9", 76.820, 127.580], ["M9", 64.820, 217.580], ["M9", 64.820, 223.580], ["M9", 64.820, 229.580], ["M9", 70.820, 217.580], ["M9", 70.820, 223.580], ["M9", 70.820, 229.580], ["M9", 76.820, 217.580], ["M9", 76.820, 223.580], ["M9", 76.820, 229.580], ["M9", 112.820, 67.580], ["M9", 112.820, 73.580], ["M9", 112.820, 79.580], ["M9", 118.820, 67.580], ["M9", 118.820, 73.580], ["M9", 118.820, 79.580], ["M9", 124.820, 67.580], ["M9", 124.820, 73.580], ["M9", 124.820, 79.580], ["M9", 112.820, 169.580], ["M9", 112.820, 175.580], ["M9", 112.820, 181.580], ["M9", 118.820, 169.580], ["M9", 118.820, 175.580], ["M9", 118.820, 181.580], ["M9", 124.820, 169.580], ["M9", 124.820, 175.580], ["M9", 124.820, 181.580], ["M9", 112.820, 271.580], ["M9", 112.820, 277.580], ["M9", 118.820, 271.580], ["M9", 118.820, 277.580], ["M9", 124.820, 271.580], ["M9", 124.820, 277.580]]
