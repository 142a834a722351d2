Floorplan and power grid
========================

The block is a rectangle of 297.648 x 139.860 um with the PHY bus on the long south
edge, the register port and test pins on the north edge, and the ten SRAMs in a row
against the north edge. The lane band below the SRAMs holds the beat stages, both
crossbars, the XOR and the patch logic. The figures in this document come from the
first placed run of the complete RTL (43,185 cells after synthesis), unless another
run is named.

The 1.2 GHz grade uses the same outline, macro placement, pin placement and power
grid, made by the same scripts, so that the chip can take either grade in the same
place. Its cells are placed anew from the grade's own netlist. From release 1.6 its
global route gives M4 and M6 an adjustment of 0.10 and M2 0.20, from the detailed
router's measured use of the lane band's centre crossing, and routes every net again
after the repairs; detailed routing still starts with 7 tracks over capacity, six of
them in one gcell column under bank 3 where an M5 and an M7 strap pair stand side by
side (record Release 1.6 runs).

Outline
-------

The outline follows from the synthesized area at the starting utilization of 48%,
counting the macros:

=============================== ==============
Item                            Value
=============================== ==============
Logic after synthesis           6,969.8 um2
Eight 256x128 and two 256x32    11,938.1 um2
Core at 48%                     39,381 um2
Core at 2.2:1 from the area     294.4 x 133.8 um
South pin row                   295.5 um
Core, snapped to sites and rows 295.488 x 134.460 um
Die                             297.648 x 139.860 um
=============================== ==============

The 2,052 south pins need 295.5 um, slightly more than the width that the area
gives, so the pin row sets the width and the height follows from the 2.2:1 ratio.
The starting utilization is then 47.6%. The core is inset by 4.32 um (16 rows) from
the south edge, which keeps the M5 straps and the rows clear of the pins and leaves
room for their escape, and by 1.08 um on the other edges. The floorplan step
computes the outline from the netlist it is given (``flow/outline.tcl``), and the
figures above are to be fixed in the configuration at RTL freeze.

After the scan swap, port buffers, taps and placement repair, the run placed 56,099
instances (11,385 scan flip-flops, 6,439 taps and endcaps, ten macros), at 51.4% of
the core.

Pins
----

Every signal pin is an M5 rectangle of 0.024 x 0.240 um on every third M5 track
(0.144 um), which is the densest spacing that leaves the router a free track on each
side of a pin.

South edge, west to east, in the PHY's lane-major order:

* lanes 0 to 7, each as rx_data[64l] to rx_data[64l+63], then tx_data[64l] to tx_data[64l+63]
* rx_valid, rx_flit_start, tx_valid, tx_flit_start
* lanes 8 to 15, in the same order

The row is 295.3 um long and centered, so each lane spans 18.43 um. The 121 north
pins are centered on the north edge in the order scan_in, scan_en, test_mode,
csr_addr, csr_req, csr_we, csr_wdata, core_rst_n, core_clk, reg_clk, reg_rst_n,
csr_rdata, csr_ack and scan_out, over 17.3 um, above the center gap.

The order rule is exact. Counted from the west end of the south edge, the pins fall
into 33 runs: for each lane from 0 to 15, its 64 rx_data bits and then its 64 tx_data
bits, each in ascending bit order, with the run of the four control pins after the
run of lane 7. Every ``rx_`` and ``tx_`` pin is on the south edge, and every other
signal pin is on the north edge. ``scripts/pin_order.tcl`` reads the final DEF and writes the pin table
``einj_pins.csv`` into the views (name, direction, edge, layer, center in um, and
the index along the edge from the west end).

Macros
------

The macros are found by master name, and each mask bank by the index of its
``g_bank[k]`` instance. Bank k serves lanes 2k and 2k+1, so the pair of banks 2p
and 2p+1 is placed over lanes 4p to 4p+3, whose span is 73.73 um. A pair is
53.44 um wide: two banks of 16.72 um and a channel of 20 um between them. The west
bank of a pair is mirrored (MY) and the east bank upright (R0), so that both pin
edges, which are the banks' west edges on M4, face the channel that holds the pair's
column partials and BIST comparators.

The gap of 20.29 um between pairs 0 and 1 would leave rows of about 6 um beside the
program SRAM, too narrow for taps. Pairs 0 and 1 therefore move 3.96 um toward each
other, as do pairs 2 and 3, which closes the gap to the 8.36 um SRAM and its halos.
Each pair's center then lies 3.96 um from the center of its lanes. The program SRAM
stands between banks 1 and 2, west of the center, and the log SRAM between banks 5
and 6, east of it. The center gap between banks 3 and 4 is 28.8 um wide and free of
macros, because the crossbars' reversal wiring crosses the vertical center line
there.

================== ========== ======================== ===========
Macro              Orient     Lower left (um)          Lanes
================== ========== ======================== ===========
bank 0             MY         15.174, 54.768           0, 1
bank 1             R0         51.894, 54.768           2, 3
program            R0         70.578, 96.768
bank 2             MY         80.946, 54.768           4, 5
bank 3             R0         117.666, 54.768          6, 7
bank 4             MY         163.188, 54.768          8, 9
bank 5             R0         199.908, 54.768          10, 11
log                R0         218.592, 96.768
bank 6             MY         228.960, 54.768          12, 13
bank 7             R0         265.680, 54.768          14, 15
================== ========== ======================== ===========

The tops of the macros lie 12 nm below the core's top edge. Their bottom edges are
on the 48 nm grid that puts the M4 pins on tracks, rounded down to stay inside the
core.

Keep-outs and taps
------------------

Each macro has a placement halo of 2 um on every side, and the rows are cut 2 um
around each macro. Taps stand in every row at a distance of 25 um, with a tap cell
at each end of every row piece, so no cell is farther than the kit's 30 um from a
tap.

Power grid
----------

The grid is a mesh of both supplies from M1 to M9:

========= ======== ============ ========= ==============================
Layer     Width    Pitch        Offset    Use
========= ======== ============ ========= ==============================
M1, M2    0.018    rows         rails     cell supply pins
M5        0.120    5.4          0.300     over the cells
M5        0.120    2.7          0.300     over the SRAMs, to their M4 pins
M5        0.120    pairs        halo      beside each macro's halo
M5        0.120    5.4, VDD     2.700     rows 0 to 8 under the south pins
M6        0.288    5.4          1.857     over the whole core
M7        0.544    10.8         1.000     over the whole core
M8        2.000    6.0          0.500     mesh under the bumps
M9        2.000    6.0          0.500     mesh under the bumps, pins
========= ======== ============ ========= ==============================

Widths, pitches and offsets are in um, and each pitch holds one VDD and one VSS strap.
Because the via arrays that the grid generator places above M6 break the cut spacing
rules, the M6 to M7 and M7 to M8 connections use a cut pitch of 0.078 um and the M8
to M9 connection one of 0.114 um. The M5 straps end at the core's south edge, 4.32 um
above the pins, because the pins take every third M5 track.

Two additions (flow/pdn_edges.tcl, after the grid) find their place by query. A VDD and
VSS pair stands just outside each vertical edge of every macro's halo, where the rows
end and the core straps inside the halo are cut, so that the rail ends there have a
via stack within reach. Over the bottom rows of the lane band, which hold the input
buffers at their pins and the first and last data stages, a VDD strap stands midway
between the core pairs, across the span of the south pins and up to the lowest M6
strap. It halves the rail reach where the power density is highest, and it takes
fewer M5 tracks from the pins' escape than a pair would (record IR hot spots at 1.25
times the workload).

The specification allows 18.9 mV of static drop per rail (3% of 0.63 V) at 1.25
times the power-virus power, about 127 mW, or 201 mA per rail. The drop is shared
out by layer:

============================== ========== ===================
Part of the path               Budget     Estimate
============================== ========== ===================
M8 and M9 mesh from the bumps  9.0 mV     6.8 mV
M7 straps, V6 and V7           2.5 mV
M6 straps                      2.0 mV
M5 straps and V5               2.0 mV
V2 to V4 under each M5 strap   2.0 mV     0.6 mV
M1 and M2 rails                1.4 mV     0.1 mV
============================== ========== ===================

The estimates are by hand. Each rail has a bump every 5,000 um2 (50 um pitch, VDD
and VSS alternating), so about 8 bumps per rail carry 24 mA each. Per net, M8 and M9
straps of 2.0 um at 6.0 um make a sheet of about 1.2 ohm per square in each direction
at the 0.4 ohm per square of M9. A bump that feeds a disc of 40 um radius from a
footprint of 8 um radius then drops I Rs / 2 pi (ln(R/r) - 1/2), or about 5 mV. A
rail piece between straps of 5.4 um, with M1 and M2 in parallel at about 28 ohm/um,
drops 0.1 mV at 3.0 W/mm2, and the three cuts from M2 to M5 at each strap carry
14 uA for 0.6 mV.

The static IR run on the placed trial netlist, with the virus power spread by region
and the bump footprints as sources, showed that the layers below M8 take far more of
the drop than these estimates: with M8 and M9 made ideal, the first grid still dropped
7.4 mV on VDD and 10.8 mV on VSS. The worst VSS drop lay along the east edge of bank 3,
where a VSS M5 strap fell inside the macro's halo. The M8 and M9 straps were widened to
the 2 um that the technology allows, and the M6 pattern was moved so that a strap pair
reaches the top rows. The run record Floorplan IR drop gives the figures before and
after (16.8 mV and 12.6 mV on VSS at 1.25 times).

Scan
----

After the floorplan, every DFFHQN flip-flop is replaced by the SDFH flip-flop of the
same drive and threshold, keeping its name and its clock, data and output nets, and
its SE pin is tied to scan_en. The asynchronous flip-flops of the reset synchronizers
have no scan twin and stay off the chains. After the first global placement the scan
flip-flops are stitched by location into 16 chains, QN to SI, so the chains invert
at every stage. Chains 0 to 14 hold the core_clk registers and chain 15 the reg_clk
registers, and the constraints time scan_in[15] and scan_out[15] on reg_clk. Each
domain's registers are cut by x into strips of equal count, and each strip is walked
down its west half and back up its east half, so a chain starts and ends near the
north edge. A chain never ends on the first stage of a synchronizer. The stitch
writes each chain's order to ``scan_chains.txt`` beside the placed database.

Once the clock tree is built, and before any hold repair, each chain keeps its
registers and its last register but is walked again in order of clock arrival at
SS, from the latest to the earliest, in bands of 12 ps. Within a band the
registers of one leaf follow each other and the band snakes along the strip, so
that the next band starts near where the last one ended. A hop within a leaf meets
hold by about 20 ps at FF without any cell, and a hop between bands runs towards
the earlier clock, which adds to that. The stitch by location alone had hops from
early to late branches of the gated tree, and 8,028 hold buffers on them (record
Hold repair on release 1.0). The new order is written to ``scan_chains_ordered.txt``
and becomes the build's chain record.

============ ================== ===========
Chains       Clock              Registers
============ ================== ===========
0 to 14      core_clk           759 or 760
15           reg_clk            89
============ ================== ===========

Placement repair builds the scan_en buffer tree. In this run it holds 681 buffers,
and no net of the tree drives more than 64 loads.

Spare cells
-----------

The base layers carry spare cells, so that a later functional change can be made in
metal alone. Right after the scan stitch, ``flow/spares.tcl`` adds 36 clusters of 15
cells, 540 cells in all, or 1% of the placed logic cells. They count against the limit
of 55,000 placed logic cells.

A cluster holds what one new control bit with read-back and gating takes, and a cell
each for a compare and a repeater. The kit has no MUX2, so a multiplexer is built from
an AO22 and an inverter on its select.

======= =============== =========== ==============================================
Kind    Cell            Per cluster Used for
======= =============== =========== ==============================================
dff     DFFHQNx1        1           the register of a new control bit
ao22    AO22x1          1           its hold multiplexer, with an inverter
inv     INVx1           2           the select of that multiplexer, a polarity fix
nand2   NAND2xp5        2           write decode, a gated condition
nor2    NOR2xp33        2           write decode, a gated condition
aoi22   AOI22xp5        1           read-back into the read multiplexer
oai22   OAI22xp5        1           read-back, a gated condition
aoi21   AOI21xp5        1           a gated condition
oai21   OAI21xp5        1           a gated condition
xor2    XOR2xp5         1           a parity or compare fix
buf     BUFx2           1           a repeater on a longer connection
tie     TIELOx1         1           holds every input of the cluster low
======= =============== =========== ==============================================

Every cell is of the R flavour (``_ASAP7_75t_R``). The tie cell drives one net that
holds every input of the cluster's spares low, the data and clock pins of the flop
included, so that no clock tree serves the flop. The combinational spares, the tie
cell and its net are dont_touch, so that no repair resizes, buffers or removes them.
The flop is left free of dont_touch, because such a flop stops the clock tree
builder. The placement check lists the clock pins of the 36 flops but does not count
them as unclocked.

Every instance and net of a cluster begins with ``spare``, so that a check can except
them all by ``spare*``. The cells are named ``spare_<unit>_<index>_<kind>_<n>``
(``spare_csr_02_nand2_1``), the tie cell ``spare_<unit>_<index>_tie`` and its net
``spare_<unit>_<index>_low``.

After synthesis only registers and clock gates keep their unit's name, so each unit
is found by its registers. The crossbars hold none, so the lane band is found by the
beat stages on either side of them (``u_stage0`` and ``u_stage1`` around the receive
crossbar, ``u_stage7`` and ``u_stage8`` around the transmit crossbar). Each unit's
registers, as global placement leaves them, are halved across the longer side of
their spread until there is one group per cluster, each with the same number of
registers. A cluster is placed in three rows at the centroid of its group, and
detailed placement legalizes it. The clusters are therefore densest where the
registers are.

A spare gate drives a wire to the cells that the change connects. A NAND2xp5 at SS
slows by about 9.6 ps per fF on a rising output and signal wire adds 0.17 fF/um, so
every 10 um between a spare and its load costs about 17 ps. The register block and
the scheduler, where the next change lands, get a cluster for every 36 to 53
registers, which keeps 95% of their registers within 8 um of a spare of each kind.
The event log, the control unit and the aligner spread their registers wider and keep
95% within 27 um. The lane band, which holds 4,096 registers in identical columns,
gets one cluster for every 341 registers.

``make spare-map`` measures, for every register of the design, the Manhattan distance
to the nearest spare of each kind, and draws the clusters over the placement
(``spares.png`` in the build folder, kept as runs/spares.png). ``make census`` counts
the spares as a class of their own. The figures below are from the base layout of
release 1.2 (record Release 1.2 runs). The kinds are within 3 um of each other in every
row, and the table gives the worst kind.

=============== ========= ======== ============= ===========
Unit            Registers Clusters 95% within    Farthest
=============== ========= ======== ============= ===========
u_csr           424       8        7.3 um        9.5 um
u_sched         217       6        5.5 um        10.7 um
u_event_log     172       5        26.2 um       31.2 um
u_control       105       3        19.2 um       25.9 um
u_align         24        2        24.2 um       24.7 um
lane band       4,096     12       24.3 um       44.8 um
other units     6,454     0        40.5 um       72.9 um
every register  11,492    36       36.2 um       72.9 um
=============== ========= ======== ============= ===========

The other units are the beat stages 2 to 6, the check delta, the mask store, the MBIST
controller and the reset synchronizers.

Release 1.2 used 14 spares: the flop and 12 gates of the event log's cluster 2 and the
register block's clusters 0 and 2, and a buffer of the lane band. Release 1.3 took the
AO22 and an inverter of the event log's cluster 2 for the LOG_STOP flop's scan mux, and
release 1.4 an inverter of the register block's cluster 2 for a counter clear, so 523
spares remain free.

Routing layers
--------------

Signals route on M2 to M7, with M1 for pin access, and the clock from M4 up. M8 and
M9 carry only the supply mesh. All signal pins are on M5.

Wide-bank derivative
--------------------

The derivative keeps the outline, pins, grid pitches, program and log SRAMs and start
utilization of the 1.125 GHz grade (47.7% at its start), and places its four
fakeram7_256x256 macros (``flow/macros_wide.tcl``). Each macro and its channel take
the slot of a bank pair, computed as the released placement computes the pairs, so
the program SRAM between slots 0 and 1 and the log SRAM between slots 2 and 3 keep
their places. A macro stands flush with the north edge in R0, with its pin edge facing
a 20 um channel at the west end of its slot. Every pin of the macro is on that edge, in
M4: rd_out in the lower 37 um, wd_in in the next 37 um, both one pin every 0.144 um,
then the address and controls.

The channel width was set from its nets before the grid was fixed
(``scripts/channel_budget.py`` on the kit's LEFs). Below the merge row every channel
carries the 256 rd_out nets from the lane band up to the merge row, the 128 staged
bits and the selects to the row, and the 11 control pins; above it, the wd_in nets
from the row to their pins. After the M5 and M7 strap pairs and the global router's
derating of 0.25, a 20 um channel has 909 vertical tracks (M3 417, M5 292, M7 201),
of which these nets take 44% below the row and 29% just above it. A 16 um channel
leaves 727 tracks (55% taken), and the M5 tracks alone would not hold the nets below
the row at any of the widths tried, so the channel relies on M3 and M7 as well. The
523 pins escape west on M4, one on every third track.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Cut across a 20 um channel
     - Nets
     - Of the tracks
     - Of M5
     - Tracks
   * - below and in the rd_out band
     - 400
     - 44%
     - 137%
     - 909
   * - above the merge row
     - 263
     - 29%
     - 90%
     - 909
   * - middle of the wd_in band
     - 138
     - 15%
     - 47%
     - 909

The 1,024 cells that drive the wd_in pins (one AO221 each) are guided into a row
across each channel between the two pin bands, 4.32 um tall, where each loop from an
rd_out pin to the merge cell of the same bit's wd_in pin is about 40 um.

The gcell of the global router (0.57 um) that holds a macro's pin edge must lie mostly
in the channel, so that the pins' escapes keep their horizontal tracks: the macro is
moved by whole sites until its edge stands 0.42 to 0.55 um into its gcell. On layout
w1, whose macro 1 edge stood 0.04 um into its gcell, four of the eleven overflowing
gcell edges were that gcell.

Mirroring macro 1, so that its channel faced the check delta logic in the centre,
was tried on layouts w2, w3 and w6. That logic's vertical traffic then crossed the
merge row in channel 1, and detailed routing started with 9, 34 and 74 tracks over
capacity, against 11, 15 and 6 with every channel at the west end (w1, w4, w5).

The grid is the 1.125 GHz grade's with two settings of the derivative's own. The M7
pairs stand midway between two M5 pairs (``PDN_M7_OFFSET``, 2.405 um), 1.8 um from
each, where the released grid has them 0.4 um beside an M5 pair. The M5 pairs that
feed the rail ends beside each macro move out, away from the macro, until they keep
one gcell clear of any M7 pair (``PDN_EDGE_CLEAR``). The floorplan check then finds no
gcell column outside the macros that holds an M5 pair and an M7 pair; on the released
grid it finds 23.

The static IR run on the placed floorplan with the virus power by region (80 mW of
logic by cell area and the macros at the specification's estimates, 5.0 mW for each
256x256 macro, 101.6 mW in all) gave 9.37 mV on VDD and 8.48 mV on VSS, and 11.71 and
10.60 mV at 1.25 times, against 18.9 mV (``make wide-ir-floorplan``).

West-edge derivative
--------------------

The west-edge derivative (``flow/einj_west.mk``) places the 1.125 GHz grade's netlist
on the released die turned a quarter clockwise: 139.860 x 297.540 um, a core of
134.46 x 295.38 um in 1,094 rows, 4.32 um from the west edge for the pins' escapes and
1.08 um from the others. The netlist starts the core at 47.4%. The 2,052 PHY pins stand
on the west edge on M4, every third track from the north end, and the 121 other pins in
one group on the east edge, centred 199.0 um from the south edge beside the band that
holds the register block (``flow/pins.tcl`` with ``PIN_EDGES``).

The banks stand in three rows in the east part of the core (``flow/macros_west.tcl``).
The east slot is flush with the core's east edge, the middle slot 20 um west of it
with its pin edge facing the channel, and the west slot back to back with the middle
one, their halos touching, so that the west slot's pin edge stands 64.58 um from the
die's west edge and the lane band west of it is 58.3 um wide. The north row is flush
with the core's north edge, the middle row's top stands 112 um below the die's north
edge, and the south row is flush with the core's south edge, which leaves bands of
22.9 and 12.4 um of rows between the rows. The program SRAM stands 0.96 um over the
log SRAM in the south row's east slot: abutted, their facing pins gave the router an
M4 spacing fault. A bank is flipped north-south (R180 in the middle slot, MX in the
others) where that puts its read band nearer the centre of its two lanes; unflipped
macros stand on the 48 nm track grid and flipped ones 24 nm off it, so that their M4
pins land on tracks.

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 20 20 22

   * - Bank
     - Row, slot
     - Orientation
     - Read band (um)
     - Lanes (um)
     - Centres apart (um)
   * - 0
     - north, middle
     - R180
     - 259.78 to 296.38
     - 259.68 to 296.42
     - 0.02
   * - 1
     - north, west
     - R0
     - 212.50 to 249.10
     - 222.82 to 259.56
     - 10.39
   * - 2
     - north, east
     - R0
     - 212.50 to 249.10
     - 185.95 to 222.70
     - 26.47
   * - 3
     - middle, middle
     - R180
     - 148.85 to 185.45
     - 149.09 to 185.83
     - 0.31
   * - 4
     - middle, east
     - R0
     - 101.57 to 138.17
     - 111.65 to 148.39
     - 10.15
   * - 5
     - middle, west
     - R0
     - 101.57 to 138.17
     - 74.78 to 111.53
     - 26.71
   * - 6
     - south, middle
     - R180
     - 48.43 to 85.03
     - 37.92 to 74.66
     - 10.44
   * - 7
     - south, west
     - R0
     - 1.15 to 37.75
     - 1.06 to 37.80
     - 0.02

Every read band overlaps the span of its lanes. Banks 2 and 5 lie at the far end of
a row that spans 84 um for six lanes of 110 um, so their bands stand about 26.5 um from
their lanes' centre, beyond the plan's 15 um; no orientation brings them nearer, since
the rows' places are fixed by the north edge and the band for the register block.

The grid keeps the released pitches, with three settings of the derivative's own. The
core's M5 pairs start 5.7 um into the core (``PDN_M5_OFFSET``), so that no M5 strap
with via stacks to the rails stands over the port strip, where the pins' M4 escapes,
input buffers and first and last stages lie; the strip's rails are fed from the first
pair, 5.64 um from the core's west edge. The M7 pairs stand midway between two M5
pairs (``PDN_M7_OFFSET``) and the M5 pairs beside the macros keep a gcell clear of them
(``PDN_EDGE_CLEAR``), as on the wide-bank derivative, so no gcell column outside the
macros holds both. M8 and M9 and the bumps at a 50 um pitch are laid on the new die as
on the released one (``signoff/einj_west_bumps.toml``).

The crossbars' lane reversal crosses the horizontal centre line (148.77 um), which
runs through the middle row. Before the grid was fixed, the nets across it were
counted on the first placement from the global route's guides
(``make west-congestion west-crossing-count``, ``scripts/centre_crossing.tcl``),
against the tracks left after the straps:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14

   * - Across the centre line
     - Nets
     - Tracks
     - Use
   * - lane band, M3
     - 1,017
     - 1,695
     - 63%
   * - lane band, M5
     - 742
     - 1,226
     - 61%
   * - lane band, M7
     - 506
     - 878
     - 58%
   * - middle row, M5
     - 259
     - 1,424
     - 19%
   * - middle row, M7
     - 208
     - 1,067
     - 20%

Of the 2,218 nets in the lane band, 947 are wires between a pin and its first or last
stage register, which the placer draws towards the lanes they serve after the
reversal, 593 bank read data and 178 crossbar wires between stages. The middle row's
M5 and M7 carry a fifth of their tracks, so the macros' 2.7 um M5 pitch stays. On M6
over the west slot's banks, the two banks behind each carry 129, 347 and 173 nets on
about 1,120 tracks (bank 1, 5 and 7). The global router's adjustments follow the
detailed router's use (``flow/einj_west.mk``).

The static IR run on the first placed floorplan with the virus power by region
(``make west-ir-floorplan``, 101.6 mW in all) gave 13.89 mV on VDD and 13.30 mV on
VSS, and 17.36 and 16.63 mV at 1.25 times, against 15.12 and 18.9 mV. Every hot spot
lies in the port strip, 5.0 to 5.5 um from the first M5 pair that feeds its rails, so
the strip's one-sided reach leaves the least margin of any configuration.

For the derivative (``make west-check-floorplan``, in CI too) the check takes its pin
edges from ``PIN_EDGES``: every PHY pin on the west edge on M4 and on every third
track, lane-major from the north end and centred, the east group in the released
order from north to south within the band between the north and middle rows and
centred on ``REGISTER_PIN_CENTRE``, the pin table, each row's banks, orientations,
channel and alignment, each bank's read band on the side nearer its lanes, the SRAM
stack and its gap, and no M5 strap or via stack to the rails within 5 um of the
core's west edge. With bank 3 turned to MY, bank 4 moved 3 um west and an M5 strap
added in the port strip, it failed four checks and exited with status 1.

Checks
------

``make check-floorplan`` holds the placed design and the flow settings to this
floorplan and fails on any miss: starting utilization within one point of 48% and
placed utilization at most 65%, a 2 um halo on every macro with no row inside it, the
pin order, layer, track and edge of every signal pin, the orientation, channel, lane
offset and north alignment of each bank pair, the places of the two small SRAMs and
the free center gap, the 16 chains traced through the netlist (one clock each, every
scan flip-flop on one chain, no chain ending on a synchronizer's first stage), the
scan_en tree, and the routing layers. It also checks the south edge against the
run rule above, each pin against its side, and, when it is given the pin table
(``PIN_TABLE``), every row of the table against the edge and index of the placed pin.
On a placed DEF in which two south pins were swapped and bank 0 was turned upright, it
reported the south pin row and bank pair 0 as failed and exited with status 1. On a
placed DEF with the pins of lanes 0 and 1 exchanged, it reported the south pin row, the
lane order (lane 1 first from the west) and 256 rows of the pin table as failed.

For the wide-bank derivative (``make wide-check-floorplan``, in CI too) the check
takes the four macros in place of the bank pairs: orientation, free width on the pin
side, slot offset from the lanes and north alignment of each, the places of the small
SRAMs, every wd_in pin driven by a cell inside its macro's merge row, and no gcell
column outside the macros with an M5 pair and an M7 pair. On the derivative's first placement, before
the edge pairs were moved, it reported two such columns (x 284.43 and 218.88 um) and
exited with status 1.
