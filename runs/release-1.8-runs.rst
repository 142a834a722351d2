Release 1.8 runs
================

Release 1.8 adds the west-edge derivative, configuration einj_west: the 1.125 GHz grade's RTL (rtl/), design description (design.json) and clock on the released die turned a quarter clockwise, with the PHY pins on the west edge, laid out anew in build/einj_west (``make west-TARGET``).
Its settings are in flow/einj_west.mk, its macro placement in flow/macros_west.tcl, its flow constraints in constraints/einj_west (the mode files read the grade's own), its bump sources in signoff/einj_west_bumps.toml and its views in views/einj_west.
Every layout run used 7 or 8 threads and took 6 to 9 minutes from synthesis to GDS; layout w7 built again at 8 threads in build/einj_west gave the same final DEF (sha256 4c4c11da7cea...).
Sign-off figures of the trial layouts are from ``signoff run signoff/einj_west.toml -D build_dir=... --out ...``, those of the chosen layout w7 from the whole run with ``--record``.
Figures marked "flow" are the flow's own stage reports at SS.

Floorplan and grid
------------------

The outline, pins and macro rows are described in Floorplan and power grid, section West-edge derivative.
The netlist starts the core at 47.45% (``make west-check-floorplan``).
The floorplan check passed on every layout from w4 on; on w1 to w3, before the SRAM gap, it was not yet run, and on w4 it first failed ``small_srams`` until the check read the gap from the settings.
The check was seen to fail on two bad inputs of the first placed floorplan: with bank 3 turned to MY, bank 4 moved 3 um west and an M5 strap added in the port strip it reported ``macro_row_middle``, ``read_band_3``, ``port_strip`` and ``keep_outs`` as failed and exited with status 1, and with ``PIN_EDGES`` set to the released ``south north`` it failed twelve checks, among them the pin rows, pin count, pin sides and lane order.
Its output on the released databases of the 1.2 GHz grade, the wide-bank derivative and the 1.125 GHz grade is byte for byte what it was before the derivative's checks were added.

Nets across the horizontal centre line (148.77 um), from the global route's guides of ``make west-congestion`` (``make west-crossing-count``), before the grid was fixed (first placement, w1) and on the release layout's placement (w7):

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Across the centre line
     - Tracks after straps
     - Nets, w1
     - Nets, w7
     - Use, w7
   * - lane band, M3
     - 1,695
     - 1,017
     - 974
     - 61%
   * - lane band, M5
     - 1,226
     - 742
     - 737
     - 61%
   * - lane band, M7
     - 878
     - 506
     - 496
     - 57%
   * - middle row, M3 (735 clear of the macros' M3 blockage)
     - 2,130
     - 223
     - 197
     - 9%
   * - middle row, M5
     - 1,424
     - 259
     - 263
     - 19%
   * - middle row, M7
     - 1,067
     - 208
     - 218
     - 20%

By kind on w7, the 2,154 nets in the lane band are 954 wires between a PHY pin and its first or last stage register, 564 bank read data, 176 crossbar wires between stages, 144 check-delta partials, 22 mask CRC bits and 294 others; the plan's 2,048 crossbar wires appear mostly as pin wires, because the placer draws the S0 and S8 registers towards the lanes that they serve after the reversal.
The 675 nets over the middle row are 252 bank read data, 143 bank inputs, 82 partials, 2 CRC bits and 196 others.
The script classifies a net by the registers, macros and ports that it reaches through combinational cells, since synthesis keeps unit names only on registers.
M6 over each row's west bank, for the two banks behind it (w1 and w7): bank 1 129 and 136 nets, bank 5 347 and 368, bank 7 173 and 166, on 1,120 to 1,133 tracks clear of the M6 straps (at most 32.5%).
So the macros' 2.7 um M5 pitch stays over the middle row, and the M6 over the west banks is left as it is.
The script stopped with an error on a truncated, an empty and a missing guide file, and on guides in which no net crosses the line.

Static IR on the placed floorplan with the regional virus power (``make west-ir-floorplan``, 101.6 mW in all), three worst spots of each rail at 1.25 times, first placement (w1) and release placement (w7):

.. list-table::
   :header-rows: 1
   :widths: 14 28 28 30

   * - Rail
     - w1
     - w7
     - Nearest M5 pair
   * - VDD
     - 17.36 mV at (4.6, 183.9), 15.83 at (5.1, 80.7), 15.63 at (5.1, 66.7)
     - 17.39 mV at (4.5, 184.9), 15.80 at (5.1, 76.4), 15.74 at (4.6, 65.1)
     - 5.0 to 5.6 um east
   * - VSS
     - 16.63 mV at (4.8, 216.0), 16.13 at (4.6, 199.8), 15.51 at (4.8, 232.7)
     - 17.04 mV at (4.6, 214.9), 15.64 at (4.6, 200.3), 14.98 at (4.9, 227.3)
     - 5.2 to 5.3 um east

At 1.0 times the worst spots read 13.89 and 13.30 mV (w1), against 15.12 mV.
Every hot spot lies in the port strip under its input buffers and first and last stage registers, fed one-sided from the first M5 pair, 5.64 um from the core's west edge; the plan's estimate of that reach (about 0.5 mV) is far below what these runs show, in which the strip's cells draw 3.5 to 4.9 W/mm2 and the nearest bump centre stands 30 to 50 um away.

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 9 20 18

   * - Layout
     - Change
     - Cells
     - Setup, flow
     - Global route: first, when detailed routing starts
     - Result
   * - w1
     - floorplan as above, the wide-bank derivative's flow settings, the stock global-route adjustment of 0.25
     - 53,875
     - +49.5
     - 409 tracks, 353 tracks
     - 2 routing faults (M4 spacing where the program and log SRAMs abut); sign-off failed routing only, setup +60.2 ps, hold +5.2 ps
   * - w2
     - the S0 and S8 registers of each lane fenced into a 6.48 um port strip at their pins; M3, M5 and M7 0.10, M6 0.20
     - 57,800 at route
     - +20.7 at route
     - 42, 37 (in the strip)
     - stopped after routing: about 1,500 more delay cells (HB1, HB3, HB4) from the tree's hold repair, over the cell target
   * - w3
     - as w2 without the fence
     - 53,683
     - +45.7
     - 5, 2
     - the same 2 routing faults
   * - w4
     - program SRAM 0.96 um over the log SRAM
     - 54,501
     - +50.1
     - 4, 6
     - no routing fault; sign-off passed all but record (setup +59.6 ps, hold +3.5 ps); 1,156 hold cells
   * - w5
     - M4 and M6 0.10, from w4's measured use in the band between rows
     - 54,451
     - +41.6
     - 2, 1
     - 1,062 hold cells
   * - w6
     - receive and scan figure 2 ps (measured on w4), S0 aimed 10 ps early
     - 54,432
     - +35.2
     - 0, 7 (in the strip)
     - 1,071 hold cells; sign-off setup +59.3 ps, hold +5.3 ps
   * - w7
     - S0 aimed 20 ps early
     - 54,598
     - +45.4
     - 1, 1
     - release layout: 982 hold cells, sign-off PASS
   * - w8
     - every net routed again after the repairs
     - 54,749
     - +34.6
     - 1, 3 (after the whole route)
     - 988 hold cells; the whole route is not kept
   * - w9
     - two M5 pairs over the west slot (69.5, 80.3 um) without via stacks to the rails in the bands between rows
     - 54,779
     - +35.5
     - 0, 0
     - 7 slew faults, clock gate pins up to 69.3 ps of slew; 1,483 hold cells
   * - w10
     - port stage moves bounded at 45 ps of estimated slew
     - 54,775
     - +33.2
     - 0, 0
     - clock slew at most 46.5 ps; 1,367 hold cells, 368 of them on direct S6 to S7 paths
   * - w11
     - S7 held to the mean
     - 54,465
     - +53.9
     - 0, 1 (in the strip)
     - 1,444 hold cells

Cells are the placed cells as the census counts them (taps and fill aside, spares included), hold cells are counted by ``make west-census`` (with the flow's FF parasitics on the trial layouts and the sign-off's on w4 and w7), and the global route counts tracks over capacity from the router's reports (``make west-route-overflow``; a route that leaves no edge over capacity writes no report, which the count reads from the router's log).

w1: the first route left 241 horizontal and 168 vertical tracks over capacity, across the centre line in the lane band, in the port strip and at the middle row's west bank; after routing, the detailed router's use of the lane band across the centre line (``make routed-use`` on the final DEF with the lane band's box, windows of 1.14 um) reached every free track of M3, M5 and M7 at the 99th percentile, M6 78%, M4 71% and M2 54%, with 2 routing faults, both where the program SRAM's lowest pins abut the log SRAM.
So the vertical layers take an adjustment of 0.10 from w2 on.
w2's fence put S0 beside its pin with only the receive delay cell between, and the tree's hold repair then added about 1,500 more delay cells.
w4's gap removed the routing faults; its measured use in the band between the south and middle rows (M4 92%, M6 every free track at the 99th percentile) gave M4 and M6 0.10 on w5.
w4's receive endpoints took 720 hold cells, 11.1 ps short at FF on average without them; ``make west-hold-margin`` on w4 put the sign-off's reference register 0.71 ps earlier at FF and 1.59 ps at SS than the flow's, so the receive pins and the scan inputs are repaired against a minimum delay 2 ps early from w6 on, and S0 is aimed early for the rest.
On w5 to w11 the last tracks over capacity sat on gcell columns of the bands between the rows of banks that hold an M5 pair with via stacks to the rails (18 to 21 horizontal tracks against 22 or 23 beside them), or in the port strip at lanes 9 and 10 (x 4.6 to 10.3 um, y 110.6 to 115.7 um) on vertical layers.
Clearing the via stacks of two such pairs in the bands (w9, w10) left no track over capacity, but the changed placement moved the clock gates of S6 and S7 apart and the hold cells rose above the target on each; holding S7 to the mean (w11) brought neither back.
w7 meets every target but one: it starts detailed routing with one track over capacity, in the port strip (x 5.1 um, y 112.9 um, 33 tracks against 32).

Sign-off of w7
--------------

``signoff run signoff/einj_west.toml --record``: SIGNOFF PASS, 29 passed (frozen, antenna, levels, faults and record not applicable), in func, shift and mbist at SS, TT and FF, 16 minutes at 8 threads.

::

   PASS  slack        63 of 63 items passed
   PASS  clocks ...   port_skew/func/SS/core_clk 0.036995 ns (at most 0.044444), 0 of 2082 port registers over
   PASS  power        111.5 mW on the run test=workload, mode func, corner SS
   PASS  ir           VDD 1.986 % (at most 2.4), 12.5 mV; VSS 1.859 %, 11.7 mV
   PASS  goals        die_area_um2 41614 (41600 to 41630), throughput 144, latency 9
   SIGNOFF PASS einj_west: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 46 26 28

   * - Target
     - w7
     - Limit
   * - setup at SS, func and mbist (sign-off)
     - +57.3 ps
     - at least +41.4 ps
   * - hold at FF and SS, every mode (sign-off)
     - +3.2 ps at FF (scan_in[6]), +15.2 ps at SS (rx_data[709])
     - at least 0
   * - hold at the ports (make west-checks, flat)
     - scan_in[6] +3.2 ps (sign-off), receive +6.0 ps, register port +6.3 ps, transmit +29.2 ps at FF
     - at least +1 ps
   * - transmit setup by the Liberty view at SS
     - +27.2 ps
     - at least +20 ps
   * - port registers from the mean (sign-off)
     - 37.0 ps at SS, 24.6 at TT, 22.2 at FF
     - at most 44.4 ps
   * - clock skew (own check, SS/TT/FF)
     - 68.2, 51.6, 44.8 ps
     - at most 80 ps
   * - clock slew at every tree pin (own check)
     - 52.4 ps at SS
     - at most 60 ps
   * - placed cells, spares included
     - 54,598
     - at most 55,000
   * - hold cells
     - 982 (receive delay cells 764 beside them)
     - at most 1,047
   * - standard-cell virus power at SS
     - 52.78 mW
     - at most 55.16 mW
   * - IR at 1.25 times (workload, regional)
     - 15.24 and 17.52 mV
     - at most 18.9 mV
   * - global-route overflow when detailed routing starts
     - 1 track on 1 gcell edge
     - none: MISS
   * - start utilization
     - 47.45%
     - 47 to 49%

Own checks on w7 (``make west-checks``, ``make west-check-floorplan``): scan shift through views/einj_west/einj_scan_chains.txt (16 chains, 11,486 registers, 206,487 bits checked at scan_out), four-state reset at seeds 1 to 3 on RTL and netlist, clock skew and slew as above, SLVT 9.5% of 54,598 cells, Liberty views within 5 ps of flat at SS and FF (transmit setup 27.2 ps by the view against 45.4 ps flat less its credit of 17.5 ps), floorplan check 45 of 45.
MBIST ran in the sign-off's gatesim on the final netlist at 1.125 GHz (gatesim 24 of 24, the bist and bist_fault runs among them).

Hold margin on w7 (``make west-hold-margin`` with the sign-off's parasitics): register endpoints read at most 4.40 ps above the sign-off at FF and 1.82 ps at SS, within the margin of 6 ps; SRAM input pins read up to 6.49 ps above it at FF, where every SRAM input keeps at least 50 ps of hold after its padding. The sign-off's reference register stands 0.01 ps later than the flow's at FF and 0.44 ps earlier at SS, within the receive and scan figure of 2 ps.

Cells and hold by class
-----------------------

``make west-census`` on w7, with the sign-off's FF parasitics::

   census logic                   42698
   census port buffers             1917
   census scan enable tree          711
   census repeaters and repair     6715
   census spare cells               540
   census clock tree               1035
   census data hold                 848
   census scan hold                 124
   census SRAM input hold            10
   census total                   54598
   census receive delay cells       764 (among the port buffers)

Hold cells by class: receive pins 559 on 444 endpoints, scan inputs 21, paths between registers 289 (between S5 and S6, and S2 and S3, mostly), scan hops 103, SRAM inputs 10, register and test ports 3 (982 in all).

Power by class
--------------

``scripts/power_classes.py`` on the sign-off's instance table of w7 at SS over the virus window, beside the 1.125 GHz grade's release 1.4 layout (record Release 1.7 runs, section Power by class). The sign-off adds 21.6 mW of macro estimates to both, which gives 111.47 and 113.67 mW.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Class
     - 1.125 GHz grade
     - West-edge derivative, w7
     - Change
   * - macros, Liberty energy
     - 37.463 mW
     - 37.091 mW
     - -1.0%
   * - registers
     - 20.813 mW
     - 20.498 mW
     - -1.5%
   * - clock tree and gates
     - 7.985 mW
     - 6.884 mW
     - -13.8%
   * - port buffers
     - 1.921 mW
     - 1.479 mW
     - -23.0%
   * - hold cells
     - 0.295 mW
     - 0.168 mW
     - -43.1%
   * - repeaters and repair
     - 9.132 mW
     - 9.360 mW
     - +2.5%
   * - logic
     - 14.462 mW
     - 14.387 mW
     - -0.5%
   * - standard cells
     - 54.611 mW
     - 52.777 mW
     - -3.4%

IR drop
-------

Three worst spots of each rail at 1.25 times on w7 (``make west-ir-views``), against the floorplan's regional run above:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Case, rail
     - Spots
     - Under them
   * - workload, VDD
     - 15.24 mV at (4.9, 177.9), 14.80 at (4.6, 189.3), 14.75 at (4.5, 86.1)
     - port buffers and repair buffers of S8 and S0
   * - workload, VSS
     - 14.23 mV at (4.6, 198.7), 12.90 at (4.5, 133.4), 12.50 at (4.9, 221.4)
     - input buffers and S0
   * - regional, VDD
     - 16.89 mV at (4.5, 184.9), 15.91 at (5.1, 66.7), 15.75 at (7.0, 194.7)
     - port buffers, S8 and S0
   * - regional, VSS
     - 17.52 mV at (4.6, 214.9), 16.15 at (4.6, 203.6), 16.04 at (4.6, 232.2)
     - port buffers and S0

The sign-off's static run at virus power gave 12.5 mV on VDD and 11.7 mV on VSS (limit 15.12 mV).
All spots stay in the port strip, whose rails are fed from one side; the regional case leaves 1.4 mV of the 18.9 mV budget, the least of any configuration.

Pictures
--------

The layout picture (``make west-layout-picture``), and the global route's markers when detailed routing starts over the placement after the tree, cut to the lane band and the middle row (``make west-route-overflow``; x 0 to 80 um, y 90 to 210 um, with the centre line at 148.77 um and the port strip along the left edge; its one marker lies at x 5.1, y 112.9 um):

.. image:: layout-west.png

.. image:: congestion-west-centre.png

Findings of the release 1.7 reading
-----------------------------------

V1: the views step writes the project's own first comment in every Liberty view (flow/views.tcl), naming the script, the corner and the sha256 of the final DEF. The views of the 1.2 GHz grade and the wide-bank derivative, written again from their released layouts, differ from the committed ones in that line alone, and the rebuilt check compares the new ones.
V3: the project's own rows in signoff/pending are flow_1200_route_overflow, flow_wide_route_overflow and flow_wide_standard_cell_power, without a colon.
V2 is designed into the flow above: the scan inputs take the same early figure as the receive pins. On w7 the sign-off's worst hold at FF is a scan input's (scan_in[6], +3.2 ps), and the scan inputs' padded paths hold with 13.5 ps on average in the census.

Not checked
-----------

The census of the trial layouts w5, w6 and w8 to w11 read the flow's own FF parasitics, since their sign-off did not run; only the cell counts are compared.
The power of the trial layouts other than w1, w4 and w7 was not read.
The plan's read band offsets of about 15 um are not met by banks 2 and 5 (26.5 and 26.7 um between centres); no check bounds them.
