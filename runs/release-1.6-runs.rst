Release 1.6 runs
================

Release 1.6 lays the 1.2 GHz grade, configuration einj_1200, out again on the same RTL, outline, floorplan, power grid, macros, pin table and abstract as release 1.5, to recover the cells, hold padding, port room and routing that release 1.5 left.
Every layout run used 8 threads.
Sign-off figures of the trial layouts are from ``signoff run signoff/einj_1200.toml -D build_dir=... --only slack,clocks`` (timing) and, for the chosen layout, from the whole run.

Starting point
--------------

``make recovery-start`` reads the grade's layout of release 1.5 (commit 3d24d31, final DEF sha256 5f55f5ac513e..., rebuilt in a build folder of its own) with the parasitics of its record run.

Cells by class (``make census``; synthesis is the logic class):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Release 1.5
     - Release 1.6
     - 1.125 GHz grade, release 1.4
   * - logic from synthesis
     - 43,297
     - 43,301
     - 42,757
   * - port buffers
     - 1,959
     - 1,903
     - 1,890
   * - scan enable tree
     - 898
     - 718
     - 568
   * - repeaters and setup repair
     - 5,190
     - 5,396
     - 5,431
   * - clock tree buffers
     - 1,636
     - 1,458
     - 1,352
   * - hold cells
     - 3,446
     - 766
     - 1,592
   * - spare cells
     - 540
     - 540
     - 540
   * - placed cells
     - 56,966
     - 54,082
     - 54,130

The 41 clock gates that release 1.6 adds by splitting are counted with the logic, whose 43,301 hold them; the 91 gates of the RTL are there too.

Hold cells by class (``make census``, the classes of ``scripts/hold_classes.py``; each cell counted once):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Class
     - Release 1.5 (cells on endpoints)
     - Release 1.6
   * - receive pins
     - 1,388 on 754
     - 378 on 323
   * - paths out of S0
     - 18 on 16
     - 1 on 1
   * - register and SRAM inputs
     - 2,020 on 1,777
     - 369 on 365
   * - the rest (scan input ports, transmit and scan output ports)
     - 20 on 15
     - 18 on 10
   * - total
     - 3,446 on 2,562
     - 766 on 699

The port stages against the mean arrival over every core_clk register but the SRAMs and clock gates (``make clock-gates``, on the sign-off's parasitics), in ps:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - Release 1.5, SS
     - Release 1.5, FF
     - Release 1.6, SS
     - Release 1.6, FF
   * - S0, range
     - -14.5 to +35.0
     - -8.2 to +19.3
     - -7.7 to +20.7
     - -4.1 to +11.9
   * - S0, average
     - +3.8
     - +4.6
     - +0.8
     - +1.8
   * - S8, range
     - -7.2 to +28.1
     - -2.7 to +13.8
     - -23.9 to +6.6
     - -13.0 to +6.1
   * - S8, average
     - +6.3
     - +3.5
     - -12.5
     - -5.1

On release 1.5, 77 of the 91 core_clk clock gates drove registers spread over more than 40 um.
The latest S0 registers hung below the gate of S0 column 0, whose 128 registers spread over 183.1 x 18.4 um, 112.0 um from the gate at the farthest, through four buffer levels, the latest at +35.0 ps at SS; column 7 spread over 131.0 um and reached +33.6 ps.
In release 1.6 column 0's registers are three parts of 26, 16 and 86 registers, over 88.0, 77.2 and 10.0 um, whose averages are +8.1, -2.9 and -0.9 ps at SS.

The clock gates of the port stages on release 1.5, at SS on its sign-off parasitics (``make clock-gates``; span of the registers, way from the gate to the farthest one, buffer levels below the gate, latest register against the mean):

.. list-table::
   :header-rows: 1
   :widths: 30 20 18 12 20

   * - Gate
     - Span (um)
     - Farthest (um)
     - Levels
     - Latest (ps)
   * - u_stage0.g_column[0]
     - 183.1 x 18.4
     - 112.0
     - 4
     - +35.0
   * - u_stage0.g_column[1]
     - 28.4 x 13.5
     - 25.0
     - 2
     - -3.1
   * - u_stage0.g_column[2]
     - 42.7 x 18.4
     - 27.0
     - 2
     - +1.2
   * - u_stage0.g_column[3]
     - 92.0 x 22.9
     - 92.0
     - 3
     - +20.1
   * - u_stage0.g_column[4]
     - 74.1 x 21.9
     - 64.4
     - 3
     - +5.1
   * - u_stage0.g_column[5]
     - 62.5 x 17.3
     - 45.2
     - 3
     - +14.9
   * - u_stage0.g_column[6]
     - 68.1 x 17.8
     - 44.0
     - 2
     - -1.4
   * - u_stage0.g_column[7]
     - 131.0 x 16.5
     - 114.7
     - 4
     - +33.6
   * - u_stage8.g_column[0]
     - 96.6 x 17.3
     - 60.0
     - 3
     - +28.1
   * - u_stage8.g_column[1]
     - 28.7 x 15.7
     - 24.1
     - 2
     - -5.0
   * - u_stage8.g_column[2]
     - 39.4 x 9.2
     - 27.1
     - 2
     - +8.9
   * - u_stage8.g_column[3]
     - 81.3 x 18.1
     - 69.6
     - 3
     - +23.0
   * - u_stage8.g_column[4]
     - 76.1 x 17.8
     - 64.6
     - 3
     - +16.5
   * - u_stage8.g_column[5]
     - 49.6 x 15.9
     - 35.4
     - 2
     - +3.1
   * - u_stage8.g_column[6]
     - 100.2 x 15.1
     - 66.4
     - 3
     - +12.7
   * - u_stage8.g_column[7]
     - 123.3 x 19.7
     - 80.5
     - 3
     - +13.7

Global routing of release 1.5 (the flow's route stage; the router counts tracks over capacity on gcell edges):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Layer
     - First route, release 1.5
     - First route, release 1.6
   * - M2
     - 410
     - 3
   * - M3
     - 20
     - 0
   * - M4
     - 1,107
     - 1
   * - M5
     - 10
     - 0
   * - M6
     - 584
     - 1
   * - M7
     - 2
     - 0
   * - total
     - 2,133
     - 5

By place (``scripts/overflow_places.py``; the centre crossing is x 115 to 191 um below the banks at 52.8 um):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Route
     - centre crossing
     - rest of the lane band
     - bank rows
   * - release 1.5, first route
     - 1,622
     - 150
     - 361
   * - release 1.5, when detailed routing started
     - 1,502
     - 157
     - 227
   * - release 1.6, first route
     - 1
     - 1
     - 3
   * - release 1.6, after the repairs' incremental routes
     - 29
     - 10
     - 0
   * - release 1.6, the whole route before detailed routing
     - 6
     - 0
     - 1

.. image:: congestion-1200-release-1.5.png

Release 1.5: the router's markers over the placement after the tree, when detailed routing started (``make route-overflow``).
They stand in upright stripes across the centre crossing, where the M5 straps' vias come down to the rails and take horizontal tracks.

.. image:: congestion-1200-release-1.6.png

Release 1.6: the markers of the whole route before detailed routing, 7 tracks on 7 gcell edges.

The detailed router's use of the crossing on the routed layout of release 1.5 (``make routed-use``): in windows of 1.14 um, M4 up to 96% of its tracks (99th percentile 92%), M6 up to 100% of its free tracks (99th percentile 100%), M2 99th percentile 79%, M3, M5 and M7 at most 84, 92 and 94% (99th percentiles 71 to 75%), with no violation.
The global router's adjustment of 0.25 gives every layer 75%.

Hold margin and the receive figure
----------------------------------

``make hold-margin`` compares the flow's extraction with the sign-off's parasitics for hold at FF and SS, by endpoint class, and reads the early arrival of each side's reference register, the register nearest the mean, which each finds on its own parasitics.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Reading (ps)
     - Release 1.5
     - g8
     - Release 1.6 (g16)
   * - register and SRAM endpoints, FF
     - +5.33
     - +5.50
     - +4.82
   * - register and SRAM endpoints, SS
     - +4.09
     - +2.68
     - +2.20
   * - receive registers, FF and SS
     - +6.39, no endpoint within 30 ps
     - +6.87, +7.27
     - +7.50, +8.12
   * - sign-off's reference register earlier than the flow's, FF
     - +0.17
     - +1.32
     - +0.34
   * - the same, SS
     - +4.82
     - +3.31
     - +1.67

g10 read +1.11 ps at FF and +4.30 ps at SS for the reference registers, and at most +4.16 ps for register and SRAM endpoints.
The margin of every repair is 6 ps, which covers the register and SRAM readings of every layout here.
The receive pins take 5 ps early in the flow's constraints, which covers the reference readings of g8, g10 and g16; with the margin the flow repairs them to 11 ps, above the largest receive reading of 8.12 ps.
Both figures cover what was measured; neither is a bound.

Layouts
-------

Each layout ran the whole flow from synthesis to GDS in 6 to 7 minutes, and each was judged at the tree and global route before the sign-off's timing.
The figures of the grade's layouts: setup at SS and hold at FF by the sign-off's timing, placed cells with the hold cells (receive pins) by ``make census``, and tracks over capacity at the first global route and when detailed routing started.

.. list-table::
   :header-rows: 1
   :widths: 6 44 9 8 17 16

   * - Run
     - What changed, and why
     - Setup SS
     - Hold FF
     - Cells, hold (receive)
     - Overflow, first / at detailed routing
   * - g6
     - Gates whose registers spread over more than 80 um split at the median, over 40 um moved to their centre; port stages hung at their offsets; hold margin 6 ps; the crossing's capacity by region adjustments. The region adjustment takes capacity away, and the port stages went back and forth between moves and buffers. Stopped after routing.
     - -
     - -
     - 55,837 at route
     - 22,794 / -
   * - g7
     - The tree stage alone: moves up the tree first, then buffers whose threshold flavour lands nearest. S0 within -2.9 to +5.0 ps and S8 within -20.1 to -9.4 ps of their aims on the estimate.
     - -
     - -
     - -
     - -
   * - g8
     - M4 and M6 adjusted to 0.10 from the detailed router's measured use. S0 came out +9.3 ps and S8 -6.6 ps on average at SS, 7 to 9 ps later than the estimate that placed them.
     - +34.9
     - +4.2
     - 56,116, 1,932 (1,411)
     - 10 / 10
   * - g9
     - The SRAMs' clock pins hung early too (aim -20 ps), and gates split where the larger part is least. Hung on trunk nets, an SRAM clock pin read 166 ps of slew. Stopped.
     - -
     - -
     - -
     - -
   * - g10
     - The SRAMs move by the input of the leaf buffer that drives them alone; the stages' aims 7 to 8 ps earlier; receive figure 4 ps.
     - +58.4
     - +4.7
     - 55,252, 1,765 (1,342)
     - 13 / 29
   * - g11
     - Delay cells as the receive data pins' input buffers. Hold cells fell by 792, but the weak delay cells' nets took 216 more repeaters at placement, and the scan enable tree grew to 1,254 buffers.
     - +38.6
     - +3.3
     - 55,250, 973 (544)
     - 12 / 20
   * - g12
     - The tree stage alone: clock pins also hung on nearby tree nets. An SRAM came out +103.9 ps late; dropped.
     - -
     - -
     - -
     - -
   * - g13
     - scan_en given 12 cycles in the flow. The scan enable tree fell to 676 buffers, but the multicycle made scan_en's paths to reg_clk registers fail by 61 ps in the flow, and the tree came out 480 ps deep with a check delta column 80 ps late.
     - +17.2
     - +4.9
     - 54,454, 1,019 (405)
     - 6 / 38
   * - g14
     - scan_en's setup left to the mode files in the flow, which all hold it constant.
     - +32.6
     - +5.3
     - 54,420, 830 (381)
     - 11 / 69
   * - g15
     - Setup margin of 25 ps for the repairs after the tree and at global route.
     - +66.2
     - +5.0
     - 54,068, 787 (372)
     - 6 / 35
   * - g16
     - M2 adjusted to 0.20 from the detailed router's use on g8 (84% at the 99th percentile), and every net routed again after the repairs. The release layout.
     - +63.0
     - +5.0
     - 54,082, 766 (378)
     - 5 / 7

g16 is the release layout, and ``flow/einj_1200.mk`` and ``constraints/einj_1200/einj_flow.sdc`` hold its settings.
The hold cell counts of g8 to g15 are on the flow's FF extraction, and g16's on the sign-off's; on g16 both read 766.

What each change did
~~~~~~~~~~~~~~~~~~~~

- Clock gates (P1). Before the tree, 39 gates whose registers spread over more than 80 um are split, where the larger part's spread is least, into 41 more parts, each with a clone of the gate on the same clock, enable and test enable at the centre of its part; 43 gates over 40 um move to the centre of their registers. The sign-off's equivalence proves the netlist with the clones (``equiv`` 6 of 6, and ``rtl`` with 5 of 36,727 compare points on random cycles, against 7 in release 1.5). The core clock skew fell from 59.6 to 49.7 ps in the sign-off.
- Port stages (P1). After the tree, each clock gate of S0 and S8 hangs on the tree net that brings its registers' average to the stage's aim: a late branch moves up the tree, an early one gets a clock buffer whose threshold flavour lands nearest. S0 aims at the mean and S8 about 15 ps before it; the aims in the flow stand 7 to 8 ps earlier, which g8 measured between the tree's estimate and the final extraction. S8's average came out -12.5 ps at SS and -5.1 ps at FF, and every port register within 23.9 ps of the mean at SS.
- SRAMs. The same step hangs the leaf buffer of each SRAM's clock pin about 20 ps early, since the SRAM read paths bound setup (release 1.5: +36.3 ps) while their address and data inputs had 90 ps of setup to give. The SRAM read class reads +62.7 ps.
- Receive pins. The input buffer of each receive data pin whose input buffer is a buffer (764 of 1,024 pins) is the delay cell HB4xp67; on the other 260 pins the first cell is not a single buffer, and it stays. The receive pins' hold cells fell from 1,342 (g10) to 378, and the receive data paths keep +73.0 ps of setup at SS.
- scan_en. Every mode file holds scan_en constant (0 in func and mbist, 1 in shift), so no sign-off mode times a change of it. The grade's flow constraints leave its setup untimed and keep its hold checks, so the tree is built for slew and load: 718 buffers, against 898 in release 1.5.
- Setup margin. With no margin the layouts ended between +17.2 and +58.4 ps; with 25 ps, g15 and g16 read +66.2 and +63.0 ps.
- Routing. M4 and M6 take 0.10 and M2 0.20 in the global route, each under what the detailed router was measured to fill across the crossing; the first route fell from 2,133 tracks over capacity to 5. The repairs' incremental routes left 35 to 69; routing every net again after them leaves 7.

Cells
~~~~~

Against release 1.5, hold cells fell by 2,680 and the scan enable tree by 180 buffers, and the clock tree by 178; the repeaters and setup repair rose by 206, and the clock gate clones add 41.
The placed cells are 54,082, under the specification's 55,000 with spares, and the hold cells 766, under the 1,480 that the count left.
The start of the fixed core stays 47.65%, within one point of 48% (P4).

Hold by class at FF
~~~~~~~~~~~~~~~~~~~

``make grade-start`` on each layout with its sign-off parasitics (worst path of each class; setup at SS and hold at FF, in ps):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Class
     - Setup, release 1.5
     - Setup, release 1.6
     - Hold, release 1.5
     - Hold, release 1.6
   * - SRAM to column partial
     - +36.3
     - +62.7
     - +156.1
     - +151.9
   * - transmit ports
     - +39.6
     - +61.4
     - +34.5
     - +21.8
   * - receive ports
     - +63.6
     - +73.0
     - +14.2
     - +10.1
   * - scheduler decision
     - +51.7
     - +79.4
     - +11.9
     - +6.7
   * - receive crossbar (into S1)
     - +106.3
     - +123.5
     - +9.7
     - +7.5
   * - paths out of S0
     - +65.6
     - +79.4
     - +12.9
     - +10.5
   * - transmit crossbar and patch (into S8)
     - +86.9
     - +90.0
     - +12.9
     - +6.3
   * - register block
     - +92.2
     - +175.4
     - +8.9
     - +5.8
   * - every path
     - +36.3
     - +61.4
     - +7.1
     - +5.0

S0 stays on the mean, so the paths out of S0 keep +10.5 ps of hold at FF with one hold cell.
S8 early takes 12.7 ps of hold from the transmit pins, which keep +21.8 ps.
The other classes' hold now ends nearer the margin of 6 ps than release 1.5's 9 ps; the transmit crossbar's worst is a scan hop between two S8 gates hung at different offsets.

Sign-off and own checks of the release layout
---------------------------------------------

The whole run of ``signoff run signoff/einj_1200.toml`` on g16 in build/einj_1200 passed every check but ``record``, which compares with release 1.5's row, in 20.6 minutes; ``--record`` then wrote the grade's rows::

   figures: ... power_mw=121.46 period_ns=0.83333 setup_slack_ns=0.063034 hold_slack_ns=0.004967 ... throughput_gbyte_per_s=153.6
   SIGNOFF FAIL einj_1200 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

Hold at SS is +13.9 ps, and the same figures hold in func and mbist; shift mode reads +107.6 ps of setup at SS.
The sign-off's clock skew is 49.7 ps and its port skew 23.9 ps, at ``u_stage8.g_column[4].column_q[55]``, 23.9 ps before the mean, of 41.7 ps.
The rebuilt check passed on the pin table, the abstract, the new scan chain table and the Liberty views with their insertion tables.

``make grade-checks`` passed: scan shift through the new committed scan chain table (16 chains, 11,486 registers, LOG_STOP captured three times), four-state reset on the RTL and the netlist at three seeds, clock skew 60.5, 39.3 and 27.5 ps at SS, TT and FF, clock slew within 60 ps at every corner and mode (3.6 ps to spare at SS), SLVT 9.8%, a start of 47.65%, and the Liberty views within 1.0 ps of the flat layout less its credit, with transmit setup +43.8 ps at SS by the view (flat +50.9 ps, credit 6.1 ps).
``make grade-seeds`` passed 192 of 192 at 833 ps in Verilator, and 192 of 192 with ``SEED_SIMULATOR=four-state``.
``make grade-ir`` passed at 1.25 times, with the macros at 2.67 and 0.86 mW from the grade's limits::

   power workload: 58.3 mW of logic from the sign-off's power table, macros at their estimates, times 1.25
   ir workload VDD: worst drop 12.35 mV (1.96%) at (78.9, 8.4), clkbuf_leaf_3__012586_, limit 18.90 mV, pass
   ir workload VSS: worst drop 13.81 mV (2.19%) at (136.6, 61.6), rebuffer3280, limit 18.90 mV, pass
   ir regional VDD: worst drop 14.97 mV (2.38%) at (75.2, 8.4), u_stage8.g_column[1].column_q[127]$_DFF_P_, limit 18.90 mV, pass
   ir regional VSS: worst drop 13.45 mV (2.13%) at (137.0, 101.0), _066938_, limit 18.90 mV, pass

The three worst spots of each rail in the workload case: VDD 12.35, 11.73 and 10.94 mV, at (78.9, 8.4), (68.3, 7.8) and (172.7, 52.1), under S0 and S8 and the lane band's top; VSS 13.81, 13.78 and 12.70 mV, at (136.6, 61.6) in the bank row and (127.8, 5.4) and (117.6, 5.4) at the south edge.

.. image:: layout-1200.png

The layout of release 1.6 (``make grade-layout-picture``).

Against release 1.5
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.5
     - Release 1.6
   * - placed cells
     - 56,966
     - 54,082
   * - hold cells (receive pins)
     - 3,446 (1,388)
     - 766 (378)
   * - SLVT share
     - 12.2%
     - 9.8%
   * - setup at SS, hold at FF and SS
     - +36.7, +7.1 and +17.7 ps
     - +63.0, +5.0 and +13.9 ps
   * - core clock skew, sign-off and own check at SS
     - 59.6 and 69.6 ps
     - 49.7 and 60.5 ps
   * - port register skew
     - 35.1 ps (of 41.7)
     - 23.9 ps (of 41.7)
   * - transmit setup at SS, flat and by the Liberty view
     - +20.6 and +8.1 ps
     - +50.9 and +43.8 ps
   * - virus power at SS
     - 123.88 mW
     - 121.46 mW
   * - IR at 1.25 times, workload case, VDD and VSS
     - 13.32 and 15.60 mV
     - 12.35 and 13.81 mV
   * - IR at 1.25 times, regional case, VDD
     - 14.73 mV
     - 14.97 mV
   * - global-route overflow when detailed routing started
     - 1,886 tracks
     - 7 tracks

Open
----

Detailed routing still starts with 7 tracks over capacity, one on each of 7 gcell edges: six in the gcell column at x 130.5 to 131.1 um under bank 3, where a VSS and VDD M5 strap pair and an M7 strap pair of the grid stand side by side, and one at bank 3's pin edge.
Three attempts were made: capacity added in the crossing by region (g6; the region adjustment takes capacity away), M4 and M6 at 0.10 from the detailed router's measured use (g8: 10 tracks), and M2 at 0.20 with every net routed again after the repairs (g16: 7 tracks).
More congestion iterations (100 against 30) left the same edges over in a trial route of g8, and M3 and M5 at 0.20 left 4 there, but the detailed router's use of M3 and M5 does not reach 80% at the 99th percentile, so they keep 0.25.
The grid may not change in this release, so the straps stay.
Detailed routing ends with no violation.

Not run
-------

signoff/einj_1200.toml lists no faults, so no fault was planted in the grade's run; the function's faults run in signoff/einj.toml on the same RTL.
g8 to g15 were judged by the sign-off's timing and clock checks alone, and not signed off whole.
