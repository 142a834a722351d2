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
