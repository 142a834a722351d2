The project's own checks on bad inputs
======================================

Each of the project's own scripts was run once on an input made bad on purpose, in a scratch folder, to see it fail.

.. list-table::
   :header-rows: 1
   :widths: 18 37 45

   * - Script
     - Bad input
     - Output
   * - scan shift
     - a copy of the placed netlist with one SI pin in chain 3 tied to 0
     - ``scan: chain 3 bit 1 after 754 edges: scan_out 1, expected 0`` and ``scan: FAIL, 44 bits wrong``
   * - four-state reset
     - a copy of einj_csr with the reset of csr_rdata_q removed
     - ``reset: csr_ack 0, csr_rdata xxxxxxxx at 48000`` and ``FAIL, 6 unknown or wrong samples``
   * - four-state reset
     - the placed netlist with both resets ended after 4 cycles each, shorter than the minimum length of the two together
     - core_state_q and csr_ack unknown after reset; this run found the stale request level that the specification's Resets section now guards against
   * - clock skew
     - the placed database, which has no clock tree
     - ``skew slow: FAIL, 2312.0 ps over the 80 ps limit``
   * - clock slew
     - the placed database, which has no clock tree
     - ``slew slow func: FAIL, 11491 clock pins over their limit``
   * - clock slew
     - a routed trial layout whose leaf clusters were not bounded
     - ``slew slow func: FAIL, 881 clock pins over their limit`` (record Clock slew at the slow corner)
   * - cell mix
     - a DEF with every RVT cell changed to SLVT, and an outline record of a 60% start
     - ``cells: FAIL, SLVT 81.8% of 49650 cells, over 35%`` and ``cells: FAIL, the start was 60.25%, not 48%``
   * - IR drop
     - a limit of 1 mV, and an activity file that does not exist
     - both rails marked FAIL with exit 1, and ``Error: activity file ... cannot be read`` with exit 2
   * - floorplan targets
     - the placed database with bank 0 turned upright
     - ``check bank_pair_0: FAIL`` and ``check keep_outs: FAIL`` (record Trial synthesis and placement)
   * - floorplan targets, pin order
     - a copy of the placed DEF with the pins of lanes 0 and 1 exchanged, and the pin table of the final DEF
     - ``check lane_order: FAIL, run 0 from the west is 64 pins of lane 1 rx where 64 of lane 0 rx are planned``, ``check pin_table: FAIL, 2173 rows for 2173 placed pins, 256 with another edge or order`` and ``check south_pins: FAIL``
   * - Liberty views against the flat layout
     - the fast Liberty view copied in place of the slow one
     - ``views slow csr setup: FAIL, flat 3387.0 ps, liberty 3687.0 ps, difference +300.0 ps, limit 5 ps`` and every other group failed (record Liberty views against the flat layout)

A missing netlist or layout also fails each of them.
