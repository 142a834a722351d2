Release 1.5
===========

Release 1.5 is commit 3d24d31.
It adds the 1.2 GHz grade, einj_1200, laid out from rtl/ (record Release 1.5 runs), and keeps the 1.125 GHz grade's four layouts of release 1.4.
The commits after 3d24d31 change only documents and run records.
Release 1.4, commit ca9ec89, is the previous release.

First clean rebuild
-------------------

``make signoff NUM_CORES=8`` in a fresh clone of commit d466104 beside the locked limits, with an empty build folder and an empty HOME, ran in 61 minutes, beside the CI run below.
The 1.125 GHz grade passed whole: the four final DEFs kept their sha256, SIGNOFF PASS of signoff/einj.toml (32 passed, with lock 3 of 3, frozen 5 of 5, faults 6 of 6 and record 20 of 20), and every own check and the IR script passed.
The 1.2 GHz grade's layout came out with the record run's final DEF (sha256 5f55f5ac513e...), and its own checks and IR script passed, but its sign-off failed on one item::

   ERROR rebuilt      2 of 3 items passed, 0 s
           error run: rebuilt.built: there is no file build/einj_1200/views/einj_scan_chains.txt
   SIGNOFF FAIL einj_1200 (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

The working checkout had written that table by hand with ``make grade-scan-table`` before the record run, and ``make signoff`` had no such step.
Commit 3d24d31 adds it ahead of the grade's floorplan check and sign-off.

Clean rebuild
-------------

``make signoff NUM_CORES=8`` in a fresh clone of commit 3d24d31 beside the locked limits, with an empty build folder and an empty HOME, ran in 57 minutes and exited 0.
It made the sources of releases 1.3 and 1.1 in copies and checked them against their sums, built the 1.125 GHz grade's base to GDS and views and the release 1.2, 1.3 and 1.4 changes with their views, ran the floorplan check, the whole sign-off of the release 1.4 layout, the IR maps and script and the own checks, then built the 1.2 GHz grade's layout to GDS, views and scan chain table, ran its floorplan check, its whole sign-off, its IR maps and script and its own checks, and none of them failed.
The five final DEFs: 9cf91a8f0247... for the base, 2a80d148b2ea... for release 1.2, dca4a66de013... for release 1.3 and c82319bb9d66... for release 1.4, the sha256 of the signed-off layouts, and 5f55f5ac513e... for the 1.2 GHz grade, the one of its record run.

::

   eco: 14 spares used, 33 nets rerouted, 4 scheduler pins moved, 1 hold delays
   eco: LOG_STOP spare_event_log_02_dff_1 between u_mbist.we_q$_DFFE_PP_ and u_csr.ack_rdata_q\[11\]$_DFFE_PP_, 7 nets rerouted, 0 hold delays
   eco: counter clears at the action, 10 nets rerouted, 1 spares used
   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 184 s
   PASS  faults       6 of 6 items passed, 194 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS einj: 32 passed; not applicable: antenna, levels
   scan: PASS, 16 chains flushed, 203645 bits checked at scan_out in 15619 shifts, order and inversions read back, LOG_STOP captured 3 times
   views slow tx setup: ok, flat 49.3 ps less credit 20.1 ps, liberty 27.8 ps, difference -1.4 ps, limit 5 ps, -21.5 ps against the flat slack with credit
   ir workload VSS: worst drop 13.04 mV (2.07%) at (112.9, 4.9), output1603, limit 18.90 mV, pass
   PASS  rebuilt      3 of 3 items passed, 0 s
   SIGNOFF PASS einj_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   scan: PASS, 16 chains flushed, 208197 bits checked at scan_out in 15923 shifts, order and inversions read back, LOG_STOP captured 3 times
   skew slow: ok, 69.6 ps within 80 ps
   slew slow func: largest 55.3 ps at clkbuf_leaf_0__012594_/A, limit 60.0 ps
   cells: ok, SLVT 12.2% of 56966 cells, at most 35%
   views slow tx setup: ok, flat 20.6 ps less credit 11.4 ps, liberty 8.1 ps, difference -1.1 ps, limit 5 ps, -12.5 ps against the flat slack with credit
   ir workload VSS: worst drop 15.60 mV (2.48%) at (117.0, 4.9), output1848, limit 18.90 mV, pass

The grade's sign-off now compares its record rows (record 20 of 20 items within 2%), which the record run had written.
The grade's views folder held einj.gds, einj.lef, einj.v, the three Liberty views, both SPEF files, the three mode SDC files, the three insertion tables, einj_pins.csv, einj_scan_chains.txt and the IR maps of both rails.

Release run
-----------

``signoff run signoff/einj_1200.toml --release`` in the same clone, on its rebuilt layout, in 16 minutes::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS einj_1200: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing stood in signoff/pending or tb/pending.

Continuous integration
----------------------

``.ci/run`` in a fresh clone of commit d466104 with an empty HOME and 4 threads, beside the first clean rebuild, passed in 11.1 minutes.
For the 1.125 GHz grade it ran the bench (16 of 16) and the mutants, the seed regression (192 passed, 0 open, 0 failed), the base flow through placement with its floorplan check and equivalence proof (EQUIVALENT), and the early sign-off on the placed DEF.
For the 1.2 GHz grade it ran the bench at 833 ps (16 of 16), the seed regression (192 passed), the grade's flow through placement (setup -22.4 ps at SS placed, start utilization 47.65%, floorplan check passed, EQUIVALENT), and its early sign-off (placement, constrained, exceptions and sdc passed).
Outside the project's folder the lock check had no locked limits to compare and gave N/A; the clean rebuilds ran it beside them, and it passed.
``.ci/run`` on commit 3d24d31, in a fresh clone with an empty HOME and 4 threads beside the release run, passed again in 13.7 minutes with the same results (192 seeds passed for each grade, EQUIVALENT twice).

Earlier configurations
----------------------

The configurations of the base, release 1.2 and release 1.3 layouts now include the limits and the scan budget of func and mbist themselves, as signoff/einj.toml does, in place of the shared layout file.
In the working checkout, whose rebuild of their layouts has the signed-off sha256, ``signoff run ... --only lock,sdc`` passed for each (lock 2 of 2, sdc 30 of 30), and then ``make signoff-earlier`` ran the three whole in 47 minutes, after the release run::

   SIGNOFF PASS einj_base: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS einj_log_stop: 31 passed; not applicable: antenna, levels, faults
   ERROR faults       0 of 5 items passed, 18 s
           error log_stop_no_readback: the project could not be copied: [Errno 28] No space left on device: ...
   SIGNOFF FAIL einj_scan (not signed off): 31 passed; failed: faults; not applicable: antenna, levels

The build folders of the five trial layouts and two clean clones had filled the disk, so the sign-off could not copy the project for the planted faults.
With those folders removed, ``signoff run signoff/einj_scan.toml --only faults`` passed 5 of 5 in 3.4 minutes.
The einj_scan configuration was therefore not passed in one whole run in release 1.5.

Nothing stands in signoff/pending, and tb/pending is empty.
