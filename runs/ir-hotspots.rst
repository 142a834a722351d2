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
