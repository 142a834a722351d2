Clock slew at the slow corner
=============================

The sign-off judges the clock pins of the registers at TT, against 60 ps.
The second review's case S4 asked that the tree be built to its slew limit at SS and read at every clock-tree pin in every corner and mode.
``scripts/clock_slew.tcl`` now holds the clock pins of registers, clock gates and SRAMs to 60 ps at SS, TT and FF in func, shift and mbist, and every other clock-tree pin to the library's limit (320 ps, 227 ps at the SRAM clock pins).

On a trial tree built without a bound on the leaf cluster span (one leaf net fed 17 clock gates across the die) the script failed::

   slew slow func: u_check_delta.g_column[3].u_clock_gate.u_icg/CLK at 84.6 ps, limit 60.0 ps
   slew slow func: FAIL, 881 clock pins over their limit

The layout of the second whole sign-off run, which passed the sign-off with 42.1 ps at TT, still reached 68.6 ps at SS on clock gate pins.

Fix
---

The flow's constraint file now sets ``set_max_transition -clock_path 60`` on both clocks, which the tree builder and its repair work to at SS, and the tree builder's own bound on slew at the sinks went from 60 to 45 ps.
The mode files leave the tree's inner pins to the library's limit, because the trunks of the gated subtrees carry up to 85 ps at SS over their long wires, which meets the library but not 60 ps.
A build with the limit in every mode file showed those trunk pins as the only misses, so the limit stays on the sinks.

.. list-table::
   :header-rows: 1

   * - Tree
     - Worst clock pin of a register, gate or SRAM at SS
     - Worst inner tree pin at SS
   * - leaf clusters unbounded (first main run)
     - 112 ps
     - 108 ps
   * - leaf clusters of 20 um, sink bound 60 ps (second sign-off run)
     - 68.6 ps
     - 108 ps
   * - flow limit 60 ps on clock paths, sink bound 45 ps
     - 49.1 ps
     - 85 ps

Trunks of the gated bank columns
--------------------------------

With the limit of 60 ps read at every pin of the tree, the signed-off layout has 21 pins over it at SS, by its own slow SPEF, on five nets.
The project's script, which reads the DEF and extracts it afresh, finds 27::

   slew slow func: largest 90.6 ps at clkbuf_2_3__f__012598_/A, limit 60.0 ps
   slew slow func: clkbuf_2_3__f__012598_/A at 90.6 ps, limit 60.0 ps
   slew slow func: clkbuf_2_3__f__012589_/A at 87.9 ps, limit 60.0 ps
   slew slow func: clkbuf_2_0__f__012589_/A at 84.5 ps, limit 60.0 ps
   slew slow func: FAIL, 27 clock pins over their limit

Every one of the five nets is the first level of a gated subtree, from the buffer that the tree builder puts beside the clock gate to the next buffers.
The figures below are from the SPEF, at SS.

.. list-table::
   :header-rows: 1

   * - Gate
     - Worst pin
     - Slew
     - Driver, loads
     - Wire, farthest load
     - Gate to sink centroid, sink spread
   * - u_stage8.g_column[2]
     - clkbuf_2_3__f__012598_/A
     - 83.7 ps
     - BUFx12f, 4
     - 189 um (134 on M6, 53 on M7), 72.4 um
     - 47.8 um, 151 x 13 um
   * - u_stage0.g_column[7]
     - clkbuf_2_3__f__012589_/A
     - 84.6 ps
     - BUFx10, 4
     - 161 um (118 on M6, 33 on M7), 68.6 um
     - 25.9 um, 140 x 24 um
   * - u_check_delta.u_delta_gate
     - clkbuf_leaf_0__012609_/A
     - 63.1 ps
     - BUFx5, 6
     - 69 um, 28.7 um
     - 0.2 um, 46 x 18 um
   * - u_stage8.g_column[0]
     - clkbuf_leaf_9__012596_/A
     - 62.3 ps
     - BUFx16f, 10
     - 129 um, 65.1 um
     - 14.2 um, 102 x 23 um
   * - u_stage8.g_column[1]
     - clkbuf_2_1__f__012597_/A
     - 61.4 ps
     - BUFx5, 2
     - 65 um, 32.7 um
     - 11.9 um, 118 x 15 um

The gate itself is not the limit: on the two worst nets the ICGx1 drives only the buffer beside it, over less than a micron, at 23 and 39 ps.
A data stage column of 128 registers spreads over 100 to 150 um of the block's width, because the lane-major pins spread its bytes across the block, and the tree builder strung the whole column from one buffer.
The three smaller misses are drivers too small for their nets (BUFx5 over 65 to 69 um of wire, BUFx16f over 129 um to 10 loads).
It sized that buffer on the placement estimate, which read at most 51 ps on these nets (53.8 ps at worst on the whole tree), where the routed and extracted nets read 84 to 91 ps.
The routed trunks are about 1.4 times as long as the span of their pins and the extraction adds coupling, so both the unbuffered span and the driver's load were judged too low.

Where the gate sits against its sinks matters less than it seems.
The tree builder places every clock gate again itself: a trial that moved each gate to the centroid of its sinks before the tree (by query, legalized) came out with u_stage8.g_column[2] at the same place (154.7, 8.9 um) as without the move, so that step was dropped.

Fix
---

Three bounds now shape the tree, each at the stage where it acts:

* the tree builder puts a buffer at least every 50 um along its way (``-distance_between_buffers 50``), which breaks the column trunks;
* the tree is built to 45 ps on clock paths, and the repair after it reads the constraints' 60 ps again;
* after the tree, a buffer that drives further tree buffers goes up one size, among the sizes that the tree uses, while its net reads over 36 ps on the estimate (60 buffers on this placement).

The limit itself moved from the flow's constraint file into ``constraints/einj_clocks.sdc``, which every mode sources, and ``scripts/clock_slew.tcl`` now holds every pin of every clock net to the limit that the constraints apply.
It fails where a pin has no limit, where a register, gate or SRAM clock pin lies on no measured clock net, and where the constraints leave a clock-tree pin with a looser limit than 60 ps.
With the old mode files it failed on the SRAM clock pins, which had no limit at all::

   slew slow func: no limit at u_mask_store.g_bank[5].u_sram.u_macro/clk
   slew slow func: FAIL, 10 clock pins without a limit

Run with ``CLOCK_SLEW_LIMIT_PS=50`` on the trial's routed layout, whose constraints set 60 ps, it failed on every pin::

   slew slow func: FAIL, the constraints leave 14716 clock pins above 50 ps

Trial
-----

The trial ran the tree and routing from the signed-off layout's placement (``make cts route``, ECO and final stages not run).
The worst pin at SS is now 53.9 ps on the routed database and 56.2 ps through its DEF, at clkbuf_2_0_0__012598_/A on the same column, and the script passes in all nine runs (worst 42.1 ps at TT and 36.0 ps at FF).
Skew is the spread over registers and SRAM clock pins by ``scripts/clock_skew.tcl``, and the other figures are from the stage reports, setup in func at SS and hold at SS and FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed-off layout
     - Trial
   * - Worst tree pin at SS after the tree (estimate)
     - 53.8 ps
     - 46.2 ps
   * - Worst tree pin at SS after routing (database)
     - 84.8 ps
     - 53.9 ps
   * - Worst tree pin at SS through the DEF
     - 90.6 ps (final)
     - 56.2 ps (route)
   * - Skew at SS after the tree
     - 30.2 ps
     - 30.9 ps
   * - Skew at SS after routing
     - 59.6 ps
     - 54.8 ps (57.9 ps through the DEF)
   * - Setup after the tree, after routing
     - +25.8 ps, +47.4 ps
     - +38.8 ps, +48.7 ps
   * - Hold SS and FF after the tree
     - +14.9 ps, +10.0 ps
     - +13.1 ps, +10.0 ps
   * - Hold SS and FF after routing
     - +10.2 ps, +4.0 ps
     - +9.3 ps, +2.3 ps
   * - Hold buffers at the tree, at global routing
     - 5,979, 2,841
     - 8,103, 2,047
   * - Clock buffers
     - 1,293
     - 1,515
   * - Mean register clock arrival at SS after routing
     - 342.1 ps
     - 391.5 ps
   * - Logic cells after routing
     - 60,977
     - 62,790

The other variants, from the same placement, each missed:

.. list-table::
   :header-rows: 1

   * - Variant
     - Worst tree pin at SS, routed (database, DEF)
     - Result
   * - buffer every 40 um, built to 60 ps
     - 60.4 ps
     - latency up by 100 ps, register spread 80.6 ps after routing
   * - buffer every 60 um, built to 60 ps
     - 67.1 ps
     - weak leaf drivers over
   * - buffer every 60 um, built to 50 ps
     - 58.0 ps, 62.1 ps
     - over through the DEF
   * - buffer every 50 um, built to 50 ps
     - 57.7 ps, 60.1 ps
     - over through the DEF, setup -26.5 ps at a transmit port after routing
   * - buffer every 50 um, built to 45 ps
     - 58.7 ps, 61.1 ps
     - over through the DEF
   * - buffer every 50 um, trunk sizing, built to 60 ps
     - 59.2 ps (DEF)
     - 0.8 ps of margin, register spread 57.2 ps, setup +27.7 ps

Open points
-----------

The tree costs 1,330 more hold buffers by the end of global routing and about 49 ps more insertion delay at SS, which moves the insertion delays and port figures of the views at the next build.
Global routing overflow rose from 2,487 to 4,740 before detailed routing, which finished with no violations.
The tree builder placed the stage gates farther from their shared enable drivers than before, and 14 enable pins read slew misses of up to 460 ps after the tree, which the repair at global routing cleared.
The database and its DEF extract differently (53.9 and 56.2 ps on the same pin), and the sign-off reads the DEF, so the margin at SS is 3.8 ps.
The ECO and final stages, the sign-off command and the other own checks were not run on the trial.

Release layout
--------------

On the layout of commit 46cbf9e, which passed the fourth whole sign-off run, ``make clock-slew`` read 14,430 pins on 1,465 clock nets in each corner and mode, with the worst at 58.8 ps at SS (clkbuf_2_0_0__012591_/A), 44.3 ps at TT and 38.1 ps at FF, all within 60 ps.
The margin at SS is 1.2 ps on this layout, less than on the trial, because its placement differs.
Skew over registers and SRAM clock pins is 66.5 ps at SS, 47.6 ps at TT and 37.2 ps at FF.

