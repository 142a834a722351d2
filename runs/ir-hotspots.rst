IR hot spots at 1.25 times the workload
=======================================

``make ir`` runs ``scripts/ir_drop.tcl`` on the final DEF in two cases, both held to the specification's 18.9 mV per rail.
The workload case takes the power of every instance from the sign-off's power table of the power-virus workload (``IR_POWER``, by default ``build/signoff/einj/power/instances.tsv``), times 1.25, with each 256x128 macro at 2.5 mW and each 256x32 macro at 0.8 mW, times 1.25.
The regional case spreads 80 mW of logic over the cells by area, with the same macro figures, times 1.25.
The sources are the bump footprints as in record Floorplan IR drop.
The script fails when the table is missing, cannot be parsed, has no row for an instance of the layout, names another cell, or has rows for instances that the layout lacks.
``make ir-views`` copies the workload maps of both rails (``einj_ir_vdd.png``, ``einj_ir_vss.png`` and the CSV files in 2 um bins, x_um, y_um, drop_mv) into the views folder.
The sign-off's own ir check is unchanged.

Note that the sign-off's power adds the macro estimates to the macros' Liberty power (3.3 mW each), which is why its total is 73.9 mW, while the workload case replaces that power with the estimates (51.0 mW at 1.25 times).

Layout read
-----------

The figures below name the run and the layout they come from.
``make ir`` reads the final DEF.
The before and after columns of the hot-spot table come from the final database with its grid rebuilt, read as a database, once from ``flow/pdn.tcl`` alone and once with ``flow/pdn_edges.tcl`` after it (signal wires were left as they were, so these are estimates of the grid change only).
Reading the DEF gives about 0.9 mV more on the worst VDD pin than reading the database, so the two bases are not mixed in one row.

Per rail, final layout
----------------------

.. list-table::
   :header-rows: 1

   * - Case and run
     - VDD worst (mV)
     - VSS worst (mV)
   * - workload, ``make ir`` on the signed-off final DEF
     - 9.86 at (182.0, 4.6)
     - 7.59 at (48.9, 138.2)
   * - regional, ``make ir`` on the signed-off final DEF
     - 12.83 at (219.5, 74.2)
     - 13.47 at (225.2, 8.6)
   * - workload, final database, grid rebuilt, before
     - 8.95 at (187.7, 4.6)
     - 8.33 at (48.9, 137.7)
   * - workload, final database, grid rebuilt, after
     - 8.94 at (187.7, 4.6)
     - 6.72 at (101.0, 138.8)

Hot spots
---------

The three worst VDD spots of the script (at least 10 um apart), workload case, final database, grid rebuilt. The worst VSS spot lies at spot 2.

.. list-table::
   :header-rows: 1

   * - Rank
     - Place (um), rail
     - What lies there
     - Before (mV)
     - After (mV)
     - Fix
   * - 1
     - (187.7, 4.6), VDD
     - bottom row of the lane band: port and repair buffers (load_slew, rebuffer) with u_stage8 and u_stage0 registers, 2.9 W/mm2; VDD M5 2.1 um, M6 1.8 um, M7 4.7 um away, bump 45 um
     - 8.95
     - 8.94
     - none
   * - 2
     - (48.9, 138.0), VDD and VSS
     - top row of the channel west of bank 1: four leaf clock buffers (clkbuf_leaf_61 and neighbours), 0.5 W/mm2; the row ends at bank 1's halo 5.4 um past its last VDD M5 strap
     - 8.53 VDD, 8.33 VSS
     - 3.83 VDD, 3.30 VSS
     - M5 pair beside the macro
   * - 3
     - (219.6, 58.6), VDD
     - channel east of bank 5 below the log SRAM: leaf clock buffers (clkbuf_leaf_6) and u_check_delta cells; the row ends at the halo 4.3 um past its last VDD M5 strap
     - 8.45
     - 3.63
     - M5 pair beside the macro

With M1 and M2 made ideal, every spot fell to about 3 mV, and making any one upper layer ideal took off 1 to 2 mV at most, so the rails between via stacks carry most of the drop.
Spots 2 and 3 are rail ends beside a macro: the rows stop at the macro's halo, the core straps inside the halo are cut, and the last cells of each row hang from one strap up to a pitch away.
``flow/pdn_edges.tcl`` (``POST_PDN_TCL``) finds every macro by query, puts a VDD and VSS M5 pair 0.3 um outside each vertical edge of its halo, along the macro's height and clear of other macros' halos, skips an edge where a core strap already stands, and lets the grid generator drop the M2 to M5 and M5 to M6 vias onto them.
It added 13 pairs and no M6 strap, so the M6 tracks over the lane band's center crossing are unchanged.

Spot 1 is not cleared.
The lane band's bottom rows hold the port buffers, and denser M5 there would take the tracks that the south pins escape on, because the pins are on M5.
Clock buffers were not spread: the clusters at spots 2 and 3 draw little power (0.5 W/mm2 at spot 2) and their drop came from the rail ends, and placement padding on clock buffers belongs to the clock tree step's own hooks, which were not changed here.

Trial flow
----------

The change was run through floorplan, placement, global route for congestion and the clock tree in a folder of its own, from the signed-off synthesis netlist.
The before column is the signed-off run's stages (congestion rerun on its placed database).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After (trial)
   * - placed func setup WNS at SS
     - -16.4 ps
     - -35.4 ps
   * - clock tree func setup WNS at SS
     - +25.8 ps
     - +29.3 ps
   * - clock tree func hold WNS at SS / FF
     - +14.9 / +10.0 ps
     - +16.4 / +10.0 ps
   * - global route overflow, total
     - 2203
     - 1616
   * - M6 overflow at the center crossing
     - 313 tracks on 312 gcell edges
     - 216 tracks on 216 gcell edges
   * - regional case on the placed design, VDD / VSS
     - 12.43 / 12.84 mV
     - 12.49 / 12.99 mV

The placement changed with the grid, so the slack and overflow differences are mostly placement variation.
The regional case on the placed design does not move, because its worst spots lie in the lane band and along bank 3's east edge in the center gap, where a core strap already stands and no pair was added.
The trial used the constraint files of the working tree at the time, which held changes not yet committed.

Check on a bad input
--------------------

With the power table less the row of clkbuf_leaf_61_core_clk the script stopped with status 2:
``Error: /tmp/irt/missing.tsv has no row for 1 instances of the layout, first clkbuf_leaf_61_core_clk``.

Not done
--------

The trial was not routed in detail, and no IR figure with workload power exists on a layout built with the change, because the power table names the signed-off layout's instances.
Spot 1 and the clock buffer spreading are open.

.. image:: ir-hotspots-before-vdd.png
.. image:: ir-hotspots-after-vdd.png
.. image:: ir-hotspots-before-vss.png
.. image:: ir-hotspots-after-vss.png

The maps run from 0 mV (blue) to the 18.9 mV limit (red), with the macros grey and the rail's bumps outlined in magenta.

Spot 1, the bottom rows of the lane band
----------------------------------------

The south input buffers are now placed under their pins, so the bottom rows of the lane band hold them beside the u_stage8 and u_stage0 registers.
On the new placement the buffers of the 1,026 input nets fill rows 0 to 4 (366, 398, 211, 40 and 11 cells).
The VDD rail at 4.59 um serves rows 0 and 1, and its current runs along M1 and M2 for up to 2.7 um to the via stack of the nearest VDD M5 strap (core pitch 5.4 um).
With M1 and M2 ideal the spot fell to about 3 mV, so the rail length between stacks is the cause.

``flow/pdn_edges.tcl`` now adds a VDD M5 strap midway between each two core pairs, across the span of the south pins.
Each runs from the core's south edge to the top of the lowest VDD M6 strap (4.32 to 6.705 um, rows 0 to 8), and the same grid pass drops the M2 to M5 and M5 to M6 vias onto it.
The pins, the core straps, the lowest M6 strap and the macro halos are found by query, and the script reports 54 straps:
``pdn_edges: 54 VDD M5 straps over the port rows, 4.320 to 6.705 um``.
VSS gets no strap, because its bottom rows drop less (6.34 mV in the workload case) and the trials below showed the cost of a pair.

Drop before and after
~~~~~~~~~~~~~~~~~~~~~

Each layout was read as a database with its grid rebuilt from ``flow/pdn.tcl`` and ``flow/pdn_edges.tcl`` (before: the committed script, after: with the VDD straps), at 1.25 times.
The workload case needs a power table whose instances match the layout, and the only such table names the instances of the previous final database, so the workload figures come from that layout, which has the port buffers away from the pins.
The new placement and the new final database were read in the regional case only.

.. list-table::
   :header-rows: 1

   * - Case, layout, rail
     - Before (mV)
     - After (mV)
   * - workload, previous final database, VDD worst
     - 8.94 at (187.7, 4.6)
     - 5.90 at (181.4, 4.6)
   * - workload, previous final database, VDD in the 2 um bin at (187, 5)
     - 8.94
     - 5.60
   * - workload, previous final database, VSS worst / bottom rows
     - 6.72 / 6.34
     - 6.72 / 6.34
   * - regional, new placement, VDD bottom rows (y below 7 um) / worst
     - 12.05 / 12.41 at (79.6, 9.4)
     - 10.71 / 12.34 at (79.6, 9.4)
   * - regional, new placement, VSS bottom rows / worst
     - 10.32 / 13.27
     - 10.32 / 13.27
   * - regional, new final database, VDD bottom rows / worst
     - 13.14 / 13.38 at (69.1, 8.9)
     - 11.48 / 13.29 at (68.9, 8.9)

The regional case spreads the logic power by cell area, so its worst VDD spot lies in the stage register rows just above the new straps, where the workload case drew 4.3 mV.

Routing and placement cost
~~~~~~~~~~~~~~~~~~~~~~~~~~

Global routes were run by ``flow/congestion.tcl``.
A placement in a trial folder with the committed script reproduced the flow's ``place.odb`` exactly, so the re-placed column differs from the before column only by the grid.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After, same placement
     - After, placed again
   * - global route overflow, total
     - 1729
     - 1789
     - 2107
   * - overflow in the bottom rows (router markers, y below 7 um)
     - 238
     - 245
     - 333
   * - M6 overflow at the center crossing
     - 208
     - 239
     - 268
   * - M5 capacity (gcell tracks)
     - 986,175
     - 984,810
     - 984,810
   * - south pins whose M5 track ends at a strap in the core
     - 110 of 2,052
     - 191
     - 191
   * - placed func setup WNS at SS
     - -34.4 ps
     - 
     - +1.3 ps

The placer follows the grid's capacity, so the re-placed overflow is also placement variation.
Other grids were tried on the same placement.
A VSS strap beside each new VDD strap gave 2294 (1802 for the VSS straps alone), and VDD straps up to the second M6 pair (12.1 um) gave 1907 with 5.81 mV at the spot, so neither was taken.

Not done
~~~~~~~~

No workload figure exists on a layout with the port buffers at their pins, because no power table names its instances, and no layout with the straps was routed in detail.
The hot-spot table above still shows the grid before this change.

Bottom rows on both rails
-------------------------

The run of ``make ir`` on the final layout of commit 8159d62, which has the input buffers at their pins but not the VDD straps over the port rows, put all three worst spots of each rail in the bottom rows of the lane band:

::

   ir workload VDD: worst drop 11.91 mV (1.89%) at (192.8, 4.6), input761, limit 18.90 mV, pass
   ir workload VSS: worst drop 10.02 mV (1.59%) at (192.3, 4.9), rebuffer17943, limit 18.90 mV, pass
   ir workload VSS hot spot 2: 9.95 mV at (112.6, 4.9) in the lane band, load_slew17697

On that layout the input buffers fill rows 0 to 2 (362, 368 and 223 of the 1,026 south buffers), and with the repair buffers on their nets those rows draw 0.63 to 0.80 mW each at the workload power, against about 0.1 mW in every row from 5 up.
Of the 2.2 mW in rows 0 to 2, the input buffers take 0.89 mW, the rebuffer and load_slew cells 1.13 mW.
The VDD straps over the port rows shorten the VDD rail reach only, so the VSS rail there still carries the full density.

``flow/port_buffers.tcl`` now places the buffers of neighbouring pins in successive rows, by pin index along the edge, over eight rows (2.16 um, below the top of the VDD straps).
Each buffer keeps the x of its pin, so the port net grows by at most 1.9 um.
A VSS strap beside each VDD strap was not taken again, because it raised the overflow to 2294 (see above).

Drop before and after
~~~~~~~~~~~~~~~~~~~~~

The layout is the final database of commit 8159d62 with its grid rebuilt from ``flow/pdn.tcl`` and ``flow/pdn_edges.tcl``, read as a database, in the workload case at 1.25 times (``IR_POWER`` the sign-off's power table of that layout).
For the spread, the zero-power filler and decap cells were removed, the new hook moved the 1,096 input buffers, and ``detailed_placement`` legalized them (maximum displacement 2.8 um).
The filler rows were taken out of the power table, since the script fails on rows for absent instances.
Figures are the 2 um bins at the spots of the ``make ir`` run.

.. list-table::
   :header-rows: 1

   * - Rail, spot (um)
     - Grid of 8159d62 (mV)
     - With the VDD straps (mV)
     - VDD straps and spread (mV)
   * - VDD, (192.8, 4.6)
     - 10.77
     - 6.85
     - 5.50
   * - VDD, (203.7, 4.6)
     - 8.69
     - 5.44
     - 4.95
   * - VDD, (161.0, 4.6)
     - 8.72
     - 5.78
     - 5.78
   * - VDD, worst of the rail
     - 10.77 at (192.8, 4.6)
     - 6.86 at (191.9, 4.6)
     - 5.78 at (161.9, 5.1)
   * - VSS, (192.3, 4.9)
     - 8.96
     - 8.96
     - 6.61
   * - VSS, (112.6, 4.9)
     - 8.91
     - 8.91
     - 8.54
   * - VSS, (203.7, 4.9)
     - 7.83
     - 7.83
     - 6.54
   * - VSS, worst of the rail
     - 8.96 at (192.8, 4.9)
     - 8.96 at (192.8, 4.9)
     - 8.55 at (111.5, 4.9)

The database reads about 1 mV below the DEF of the ``make ir`` run, as noted under Layout read.
The VSS spot at (112.6, 4.9) barely moves, because it lies under rebuffer and load_slew cells (rebuffer17961 is now the worst instance), and the trial moves only the input buffers.

Routing cost
~~~~~~~~~~~~

``flow/congestion.tcl`` on the placed database of the same layout, with the grid rebuilt including the VDD straps, before and after the spread (1,085 buffers moved, legalized with a maximum displacement of 0.9 um):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - global route overflow, total
     - 1789
     - 1734
   * - overflow in the bottom rows (router markers, y below 7 um)
     - 245
     - 215
   * - M6 overflow at the center crossing
     - 239
     - 209
   * - south pins whose M5 track ends at a strap in the core
     - 191
     - 191

The grid is the same in both columns, so the pin count does not change.

Not done
~~~~~~~~

The change has not been through the flow.
The repair buffers are placed after the hook, so in the flow they can follow the spread buffers up, which the trial does not show, and the VSS spot at (112.6, 4.9) is open until that run.
``make check-views``, timing and detailed routing were not run on the trial, so the Liberty view agreement with the longer port nets is unchecked.
No VSS strap at another position and no M4 or M6 addition was tried.

Release layout
--------------

The whole flow was run twice with the port buffers at their pins: once at commit 8159d62, with the macro-edge pairs but neither bottom-row fix, and once at commit 46cbf9e, with the VDD straps over the bottom rows and the input buffers staggered over eight rows.
Each layout went through a whole sign-off run, and ``make ir`` read each with the power table of its own run, so these figures need no grid rebuild (workload case, 1.25 times, 2 um bins of the map).
On the layout of 8159d62 the three worst spots of the workload case were all in the bottom rows of the lane band, under the input buffers, the repair buffers on their nets and the first and last data stages.

.. list-table::
   :header-rows: 1

   * - Rank
     - Place (um), rail
     - 8159d62 (mV)
     - 46cbf9e (mV)
     - Fix
   * - 1
     - (192.8, 4.6), VDD
     - 11.91
     - 5.49
     - VDD straps over rows 0 to 8, input buffers staggered
   * - 2
     - (192.3, 4.9), VSS
     - 10.02
     - 6.80
     - input buffers staggered
   * - 3
     - (112.6, 4.9), VSS, and (203.7, 4.6), VDD, equal
     - 9.95 and 9.95
     - 6.48 and 3.89
     - input buffers staggered, and VDD straps

.. list-table::
   :header-rows: 1

   * - Figure
     - 8159d62
     - 46cbf9e
   * - worst drop, VDD, workload case
     - 11.91 mV at (192.8, 4.6)
     - 5.91 mV at (189.1, 5.7)
   * - worst drop, VSS, workload case
     - 10.02 mV at (192.3, 4.9)
     - 8.22 mV at (139.5, 5.4)
   * - worst drop, VDD and VSS, regional case
     - 14.49 and 12.46 mV
     - 14.19 and 12.12 mV
   * - setup slack at SS, hold slack at FF (sign-off)
     - +89.1 ps, +9.0 ps
     - +41.4 ps, +9.7 ps
   * - global route overflow, total
     - 3108
     - 3208
   * - detailed route violations
     - 0
     - 0

The new worst VSS spot at (139.5, 5.4) read 5.57 mV on the earlier layout and lies under load_slew cells that the repair placed there after the stagger.
It is within the limit with 10.7 mV to spare and was not treated further.
Timing stayed closed in every mode and corner on both layouts, but the setup slack at SS fell by 47.7 ps, and the placed count rose from 60,867 to 65,245 cells, most of it hold buffers (record Fourth whole sign-off run).

.. image:: ir-bottom-before-vdd.png
.. image:: ir-release-vdd.png
.. image:: ir-bottom-before-vss.png
.. image:: ir-release-vss.png

The pictures show the workload case at 1.25 times on VDD, before and after, then on VSS, before and after.
