Release 1.6
===========

Release 1.6 is commit 4661540.
It lays the 1.2 GHz grade, einj_1200, out again from rtl/ on the same outline, floorplan, grid, macros, pin table and abstract (record Release 1.6 runs), and keeps the 1.125 GHz grade's four layouts of release 1.4.
The commits after 4661540 change only documents and run records.
Release 1.5, commit 3d24d31, is the previous release; its grade layout builds from its own checkout, whose clean rebuild gave the final DEF sha256 5f55f5ac513e... (record Release 1.5).

Clean rebuild
-------------

``make signoff NUM_CORES=8`` in a fresh clone of commit 4661540 beside the locked limits, with an empty build folder and an empty HOME, ran in 57 minutes and exited 0.
It made the sources of releases 1.3 and 1.1 in copies and checked them against their sums, built the 1.125 GHz grade's base to GDS and views and the release 1.2, 1.3 and 1.4 changes with their views, ran the floorplan check, the whole sign-off of the release 1.4 layout, the IR maps and script and the own checks, then built the 1.2 GHz grade's layout to GDS, views and scan chain table, ran its floorplan check, its whole sign-off, its IR maps and script and its own checks, and none of them failed.
The five final DEFs: 9cf91a8f0247... for the base, 2a80d148b2ea... for release 1.2, dca4a66de013... for release 1.3 and c82319bb9d66... for release 1.4, the sha256 of the signed-off layouts, and ae5f074bc744... for the 1.2 GHz grade, the one of layout g16 and its record run.
The grade's scan chain table and its three Liberty views came out equal to the committed ones.

::

   eco: 14 spares used, 33 nets rerouted, 4 scheduler pins moved, 1 hold delays
   eco: LOG_STOP spare_event_log_02_dff_1 between u_mbist.we_q$_DFFE_PP_ and u_csr.ack_rdata_q\[11\]$_DFFE_PP_, 7 nets rerouted, 0 hold delays
   eco: counter clears at the action, 10 nets rerouted, 1 spares used
   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 191 s
   PASS  faults       6 of 6 items passed, 202 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS einj: 32 passed; not applicable: antenna, levels
   scan: PASS, 16 chains flushed, 203645 bits checked at scan_out in 15619 shifts, order and inversions read back, LOG_STOP captured 3 times
   views slow tx setup: ok, flat 49.3 ps less credit 20.1 ps, liberty 27.8 ps, difference -1.4 ps, limit 5 ps, -21.5 ps against the flat slack with credit
   ir workload VSS: worst drop 13.04 mV (2.07%) at (112.9, 4.9), output1603, limit 18.90 mV, pass
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 6 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS einj_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   scan: PASS, 16 chains flushed, 212427 bits checked at scan_out in 16205 shifts, order and inversions read back, LOG_STOP captured 3 times
   skew slow: ok, 60.5 ps within 80 ps
   slew slow func: largest 56.4 ps at clkbuf_leaf_0__012586__split2/A, limit 60.0 ps
   cells: ok, SLVT 9.8% of 54082 cells, at most 35%
   views slow tx setup: ok, flat 50.9 ps less credit 6.1 ps, liberty 43.8 ps, difference -1.0 ps, limit 5 ps, -7.1 ps against the flat slack with credit
   ir workload VSS: worst drop 13.81 mV (2.19%) at (136.6, 61.6), rebuffer3280, limit 18.90 mV, pass
   ir regional VDD: worst drop 14.97 mV (2.38%) at (75.2, 8.4), u_stage8.g_column[1].column_q[127]$_DFF_P_, limit 18.90 mV, pass

The grade's sign-off compares its record rows, which the record run of layout g16 in the working checkout had written (record 20 of 20 within 2%), and its rebuilt check compares nine views: the pin table, the abstract, the scan chain table, the three Liberty views and their three insertion tables.
signoff/pending held the project's own row ``flow_1200:route_overflow``, and the sign-off took no check of either configuration as open.

Release run
-----------

``signoff run signoff/einj_1200.toml --release`` in the same clone, on its rebuilt layout, in 14 minutes::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 6 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... power_mw=121.46 period_ns=0.83333 setup_slack_ns=0.063034 hold_slack_ns=0.004967 ... throughput_gbyte_per_s=153.6
   SIGNOFF PASS einj_1200: 30 passed; not applicable: frozen, antenna, levels, faults

signoff/pending held only the project's own row for the global-route overflow, which names no check of the sign-off, and tb/pending is removed.

Continuous integration
----------------------

``.ci/run`` in a fresh clone of commit 4661540 with an empty HOME and 4 threads, beside the clean rebuild, passed in 10.5 minutes.
For the 1.125 GHz grade it ran the bench (16 of 16) and the mutants, the seed regression (192 passed, 0 open, 0 failed), the base flow through placement with its floorplan check and equivalence proof (EQUIVALENT), and the early sign-off on the placed DEF.
For the 1.2 GHz grade it ran the bench at 833 ps (16 of 16), the seed regression (192 passed), the grade's flow through placement (start utilization 47.65%, floorplan check passed, EQUIVALENT), and its early sign-off (placement, constrained, exceptions and sdc passed).
Placed, before the tree, the grade reads setup -53.4 ps at SS in func, on the SRAM read of bank 6 into the column partials of column 6; release 1.5's placement read -22.4 ps. The SRAMs are clocked early only after the tree, and the repairs work to 25 ps from there.
Outside the project's folder the lock check had no locked limits to compare and gave N/A; the clean rebuild ran it beside them, and it passed.

Earlier configurations
----------------------

``make signoff-earlier NUM_CORES=8`` in the same clone, after the release run, ran the sign-off configurations of the base, release 1.2 and release 1.3 layouts of this rebuild, each whole, in 48 minutes, and exited 0.
The trial build folders of the working checkout had been cleared before, and the disk kept 32 GB free::

   SIGNOFF PASS einj_base: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  frozen       5 of 5 items passed, 227 s
   SIGNOFF PASS einj_log_stop: 31 passed; not applicable: antenna, levels, faults
   PASS  frozen       5 of 5 items passed, 210 s
   PASS  faults       5 of 5 items passed, 194 s
   SIGNOFF PASS einj_scan: 32 passed; not applicable: antenna, levels

Each passed lock (2 of 2) and record (20 of 20). In release 1.5 einj_scan's faults had found the disk full; here they passed 5 of 5 in the whole run.
