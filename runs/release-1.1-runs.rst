Release 1.1 runs
================

Both runs start from the frozen RTL and the locked outline, with the fixes of the record Hold repair on release 1.0, 8 threads each.

Run A: delay cells in the flow's list
-------------------------------------

The first run freed HB1xp67 to HB4xp67 by taking them out of the flow's list of barred cells.
Placement then came out differently, because the timed global placement and its repair saw the freed cells too, and the tree followed the new placement.
The hold repairs did what the trial promised: 1,509 endpoints and 2,072 cells after the tree, 128 endpoints and 171 cells on global routes, and 54,010 logic cells in all.
Setup did not hold::

   stage eco mode func corner slow: setup wns 21.7 ps tns 0.0 ps (0 ends), hold wns 18.6 ps
   stage eco: 60459 instances, 54010 logic cells, 9.7% SLVT, utilization 52.4%

On release 1.0 the flow read +28.3 ps at this point, and the sign-off +41.4 ps.
The worst path, ``u_check_delta.g_column[7].partial_q[1]`` to ``half0_crc_q[22]``, launched 100 ps after its capture clock on the new tree, and its register drove 9.3 fF where release 1.0 had 6.1 fF.
The run was dropped, because a new draw of the placement and tree is not what this job changes.

Run B: delay cells for hold repair only
---------------------------------------

The delay cells stay barred, and each hold repair frees them for its own call, after the setup repair of its stage.
Placement is then the release 1.0 placement (``place.def`` sha256 f16f24d4... in both), and so is the tree before repair.

.. list-table::
   :header-rows: 1

   * - Stage
     - Hold endpoints under the margin, run B (release 1.0)
     - Hold cells, release 1.0
     - Hold cells, run B
   * - after the tree
     - 1,388 (5,927)
     - 9,294
     - 2,022
   * - global route
     - 194 (662)
     - 2,085
     - 363
   * - ECO, extracted
     - 72 (39)
     - 2,257
     - 79

The scan order put the 16 chains into 32 bands of 12 ps.
The routed wire length fell from 964,843 to 961,004 um and global route overflow from 3,208 to 3,134 tracks.
The flow read +48.4 ps of setup at SS and +6.2 ps of hold at FF after the ECO, with 53,992 logic cells and 8.9% SLVT.

A sign-off of slack and limits alone (``--only slack,electrical``) on this layout passed::

   PASS  electrical   19 of 19 items passed, 297 s
   PASS  slack        63 of 63 items passed, 298 s
   figures: period_ns=0.88889 setup_slack_ns=0.056064 hold_slack_ns=0.003682

Hold is +3.7 ps at FF, on ``u_stage3.g_column[7].column_q[79]`` to ``u_stage4.g_column[7].column_q[79]``, where the flow read +6.2 ps: 2.5 ps of the 6 ps margin were spent.
It is +9.9 ps at SS and +10.1 ps at TT.

The census of run B with the sign-off's FF parasitics:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Cells
     - Cells a path
     - Median slack before (ps)
     - Median slack after (ps)
   * - scan hop
     - 387
     - 396
     - 1.04
     - -1.4
     - 19.5
   * - data path
     - 689
     - 714
     - 1.04
     - +3.7
     - 19.5
   * - receive port
     - 684
     - 1,304
     - 1.91
     - -31.6
     - 23.7
   * - scan input port
     - 12
     - 20
     - 1.67
     - -41.1
     - 20.2
   * - SRAM input
     - 14
     - 22
     - 1.57
     - -2.5
     - 57.5
   * - register and test ports
     - 13
     - 8
     - 1.46
     - +0.1
     - 23.5

The scan hops went from 7,307 cells to 396, the data paths from 3,028 to 714 and the receive ports from 3,161 to 1,304.
The smallest delay cell still gives about 12 ps where a few are missing, so the median repaired endpoint keeps about 19 ps.
The receive ports remain the largest class, because their registers are clocked up to 17 ps after the reference at FF and their paths get no reconvergence credit.

Fifth whole sign-off run
------------------------

``make signoff NUM_CORES=8`` on the committed flow of commit afcbb1b rebuilt the layout of run B, with the same final DEF (sha256 6115341f...), in 30 minutes.
Every check of the sign-off passed but the record, because the figures had moved from those of release 1.0 in runs/signoff.csv::

   FAIL  record       19 of 20 items passed, 0 s
           fail cell_area_um2: 8718.8, recorded as 9577.5 (within 192)
   SIGNOFF FAIL einj (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The floorplan check, the IR script and every own check passed::

   floorplan check: all passed
   scan: PASS, 16 chains flushed with 96 bits each
   skew slow: ok, 63.9 ps within 80 ps
   slew slow func: ok, smallest margin 2.9 ps
   cells: ok, SLVT 8.9% of 53992 cells, at most 35%
   views slow tx setup: ok, flat 53.1 ps less credit 6.7 ps, liberty 45.7 ps, difference -0.7 ps, limit 5 ps, -7.4 ps against the flat slack with credit
   ir workload VDD: worst drop 6.00 mV (0.95%) at (186.5, 5.7), load_slew8609, limit 18.90 mV, pass
   ir workload VSS: worst drop 7.56 mV (1.20%) at (192.2, 4.9), input756, limit 18.90 mV, pass
   ir: every rail within 18.9 mV

Sixth whole sign-off run
------------------------

``signoff run signoff/einj.toml --record`` on the same layout, in 18 minutes, wrote the figures to runs/signoff.csv and passed every other check, with the locked limits compared::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        63 of 63 items passed, 245 s
   PASS  clocks       24 of 24 items passed, 1048 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=8718.8 wire_length_um=8.1511e+05 power_mw=73.391 period_ns=0.88889 setup_slack_ns=0.056064 hold_slack_ns=0.003682 ...
   SIGNOFF PASS einj: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The port registers lie within 39.2 ps of their mean at SS, and the static drop at virus power is 7.29 mV on VDD and 6.81 mV on VSS.
Lines are covered in full and branches at 97.97%, and the mutants were all caught (30 of 30 and 20 of 20).

Against release 1.0
-------------------

The census rows come from ``make census`` (``scripts/buffer_census.tcl``, which leaves the macros out, and ``scripts/hold_census.tcl``), run on each final layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1 layout
     - Source
   * - logic cells placed
     - 65,245
     - 53,992
     - sign-off placed_cells
   * - from synthesis, after resizing and rebuilding
     - 42,758
     - 42,776
     - buffer census
   * - hold cells on scan hops
     - 8,028
     - 422
     - buffer census
   * - hold cells on data paths and ports
     - 5,540
     - 2,014
     - buffer census
   * - hold cells on SRAM inputs
     - 64
     - 22
     - buffer census
   * - repeaters and repair buffers
     - 4,947
     - 4,927
     - buffer census
   * - port buffers
     - 1,885
     - 1,887
     - buffer census
   * - clock tree
     - 1,339
     - 1,339
     - buffer census
   * - scan enable tree
     - 684
     - 605
     - buffer census
   * - cell area
     - 9,577.5 um2
     - 8,718.8 um2
     - sign-off
   * - utilization after routing, with taps
     - 54.63%
     - 52.46%
     - make cell-mix
   * - SLVT share
     - 6.4%
     - 8.9%
     - make cell-mix
   * - routed wire length
     - 817,830 um
     - 815,106 um
     - sign-off
   * - virus workload power at SS
     - 74.71 mW
     - 73.39 mW
     - sign-off power
   * - of which hold cells
     - 1.83 mW
     - 0.30 mW
     - sign-off power table
   * - setup at SS
     - +41.4 ps
     - +56.1 ps
     - sign-off slack
   * - hold at FF (SS, TT)
     - +9.7 ps (+33.0, +18.6)
     - +3.7 ps (+9.9, +10.1)
     - sign-off slack
   * - core clock skew at SS, TT, FF
     - 66.5, 47.6, 37.2 ps
     - 63.9, 46.3, 36.6 ps
     - make clock-skew
   * - port register skew
     - 41.5 ps
     - 39.2 ps
     - sign-off clocks
   * - worst clock-tree pin slew at SS
     - 58.8 ps
     - 57.1 ps
     - make clock-slew
   * - static drop at virus power
     - 7.31 mV
     - 7.29 mV
     - sign-off ir
   * - drop at 1.25 times, workload, VDD and VSS
     - 5.91 and 8.22 mV
     - 6.00 and 7.56 mV
     - make ir
   * - drop at 1.25 times, regional, VDD and VSS
     - 14.19 and 12.12 mV
     - 13.78 and 12.84 mV
     - make ir
   * - Liberty views against the flat ports
     - within 1.2 ps
     - within 0.7 ps
     - make check-views

Hold at FF fell from +9.7 to +3.7 ps, because the repair no longer pads and aims at 6 ps in place of 10; the sign-off bar of 0 ps, which the margin is derived to keep, is met.
The SLVT share rose from 6.4% to 8.9%, partly because the hold cells, all RVT, no longer dilute it, and partly because the repair on global routes took more cells to SLVT: 4,176 SLVT cells in release 1.0 and 4,805 now, of which the stage on global routes added 455 then and 1,329 now. Leakage rose by 0.05 mW.
The drop at 1.25 times rose by 0.09 mV on VDD in the workload case and by 0.72 mV on VSS in the regional case, and fell elsewhere: the lane band's bottom rows still carry the worst spots, with fewer hold cells but the same port buffers and repair buffers.
