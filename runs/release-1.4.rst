Release 1.4
===========

Release 1.4 is commit ca9ec89.
Its base layers are the layout of the flow inputs of commit 0f2929e, built from the copy of release 1.1's RTL that the patches of eco/ make from rtl/, and the changes of releases 1.2, 1.3 and 1.4 are made on them in metal (record Release 1.4 runs).
The commits after ca9ec89 change only documents, run records and the layout picture.
Release 1.3, commit af449b5, is the previous release.

Clean rebuild
-------------

``make signoff NUM_CORES=8`` in a fresh clone of commit ca9ec89 beside the locked limits, with an empty build folder and an empty HOME, in 34 minutes.
It made the sources of releases 1.3 and 1.1 in copies and checked them against their sums, built the base to GDS and its views, the release 1.2, 1.3 and 1.4 changes with their views, then ran the floorplan check, the whole sign-off of the release 1.4 layout, the IR maps and the IR script, and the project's own checks, and none of them failed.
The four final DEFs have the sha256 of the signed-off layouts: 9cf91a8f0247... for the base, 2a80d148b2ea... for release 1.2, dca4a66de013... for release 1.3, and c82319bb9d66... for release 1.4, the one of its record run.

::

   eco: 14 spares used, 33 nets rerouted, 4 scheduler pins moved, 1 hold delays
   eco: LOG_STOP spare_event_log_02_dff_1 between u_mbist.we_q$_DFFE_PP_ and u_csr.ack_rdata_q\[11\]$_DFFE_PP_, 7 nets rerouted, 0 hold delays
   eco: counter clears at the action, 10 nets rerouted, 1 spares used
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 210 s
   PASS  equiv        6 of 6 items passed, 267 s
   PASS  faults       6 of 6 items passed, 187 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS einj: 32 passed; not applicable: antenna, levels
   scan: PASS, 16 chains flushed, 203645 bits checked at scan_out in 15619 shifts, order and inversions read back, LOG_STOP captured 3 times
   skew slow: ok, 54.1 ps within 80 ps
   slew slow func: largest 55.5 ps at clkbuf_2_0__f__012595_/A, limit 60.0 ps
   cells: ok, SLVT 8.3% of 54130 cells, at most 35%
   views slow tx setup: ok, flat 49.3 ps less credit 20.1 ps, liberty 27.8 ps, difference -1.4 ps, limit 5 ps, -21.5 ps against the flat slack with credit
   ir workload VDD: worst drop 10.97 mV (1.74%) at (74.7, 8.4), clkbuf_leaf_3__012588_, limit 18.90 mV, pass
   ir workload VSS: worst drop 13.04 mV (2.07%) at (112.9, 4.9), output1603, limit 18.90 mV, pass

The views folder of the release 1.4 layout held einj.gds, einj.lef, einj.v, the three Liberty views, both SPEF files, the three mode SDC files, the three insertion tables, einj_pins.csv, einj_scan_chains.txt and the IR maps of both rails.

Release run
-----------

``signoff run signoff/einj.toml --release`` in the same clone, on its rebuilt layout, in 19 minutes::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 219 s
   PASS  faults       6 of 6 items passed, 190 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS einj: 32 passed; not applicable: antenna, levels

Continuous integration
----------------------

``.ci/run`` in a fresh clone of commit ca9ec89 with an empty HOME and 4 threads, beside the release run, passed in 6.7 minutes: the bench (16 of 16) and the mutants, the seed regression (192 passed, 0 open, 0 failed), the base flow through placement with its floorplan check and equivalence proof (EQUIVALENT), and the early sign-off of the base on its placed DEF.

Earlier configurations
----------------------

The configurations of the base, release 1.2 and release 1.3 layouts were run whole in the working checkout, whose rebuild of the three layouts has the same sha256 (record Release 1.4 runs, section Earlier configurations).

Nothing stands in signoff/pending, and tb/pending is empty.
