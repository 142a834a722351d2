Fourth whole sign-off run
=========================

``signoff run signoff/einj.toml --record`` on the layout of commit 46cbf9e, in the project's own checkout, in 13 minutes.
The layout carries the PCI Express 6.3 check code, the clock tree with every pin within 60 ps at SS, the input buffers at their pins, and the grid additions of the hot-spot work.
The verdict was SIGNOFF PASS: 28 checks passed, the lock check compared the locked limits, and antenna, frozen, rebuilt, levels, faults and record had nothing to judge (record wrote runs/signoff.csv).

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        15 of 15 items passed, 156 s
   PASS  slack        63 of 63 items passed, 173 s
   PASS  gatesim      22 of 22 items passed, 410 s
   PASS  mutants      2 of 2 items passed, 506 s
   PASS  drc          3 of 3 items passed, 515 s
   PASS  ir           2 of 2 items passed, 527 s
   PASS  clocks       24 of 24 items passed, 789 s
   SIGNOFF PASS einj: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks (``make check-floorplan``, ``make checks`` and ``make ir``) passed on the same layout.

.. list-table::
   :header-rows: 1

   * - Check or script
     - Third run (commit 4ef35f4)
     - Fourth run (commit 46cbf9e)
   * - setup slack at SS, every mode
     - 66.3 ps
     - 41.4 ps
   * - hold slack at FF, every mode
     - 11.1 ps
     - 9.7 ps
   * - port register skew at SS
     - 35.6 ps
     - 41.5 ps (at most 44.4)
   * - power of the virus workload
     - 73.92 mW
     - 74.71 mW
   * - IR drop at virus power (sign-off)
     - 1.21% (7.65 mV)
     - 1.16% (7.31 mV) on VDD, 6.81 mV on VSS
   * - coverage, lines and branches
     - 100%, 98.0%
     - 100%, 97.97%
   * - mutants
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - placed logic cells
     - 63,193
     - 65,245
   * - core clock skew at SS, TT, FF (skew script)
     - 61.9, 48.3, 41.6 ps
     - 66.5, 47.6, 37.2 ps
   * - worst clock-tree pin at SS (slew script, every pin)
     - 90.6 ps (inner pins held to the library only)
     - 58.8 ps (limit 60)
   * - SLVT share (cell mix script)
     - 7.9%
     - 6.4%
   * - IR drop at 1.25 times, workload case (IR script)
     - not run
     - 5.91 mV on VDD, 8.22 mV on VSS
   * - IR drop at 1.25 times, regional case (IR script)
     - 13.47 mV on VSS
     - 14.19 mV on VDD, 12.12 mV on VSS
   * - Liberty views against the flat port slack less its credit (view check)
     - not run
     - within 1.2 ps at SS and FF

The placed count rose by 2,052 cells over the third run, although the check delta unit is 569 cells smaller.
The buffer census of the layout counts 5,540 data hold and 8,028 scan hold buffers, against 4,214 and 6,768 on the layout of commit a397fca, whose placement differs only by the input buffer stagger.
Hold repair on the scan hops follows the placement closely, and no cause beyond that was found.

The setup slack fell from 66.3 to 41.4 ps, and the worst clock-tree pin at SS is 58.8 ps against the limit of 60, so the tree has 1.2 ps of margin on this layout.
