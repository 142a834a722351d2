Release 1.3
===========

Release 1.3 is commit af449b5.
Its base layers are the layout of the flow inputs of commit 0f2929e, now built from the copy of release 1.1's RTL that ``eco/base.patch`` makes from rtl/, and the changes of releases 1.2 and 1.3 are made on them in metal (record Release 1.3 runs).
The commits after af449b5 change only documents, run records and the layout picture.
Release 1.2, commit 2fea87f, is the previous release.

Clean rebuild
-------------

``make signoff NUM_CORES=8`` in a fresh clone of commit af449b5 beside the locked limits, with an empty build folder and an empty HOME, in 30 minutes.
It built the base from the RTL copy to GDS and its views, the release 1.2 change and its views, and the release 1.3 change with its views and scan chain table, then ran the floorplan check, the whole sign-off of the release 1.3 layout, the IR maps and the IR script, and the project's own checks, and none of them failed.
The three final DEFs have the sha256 of the signed-off layouts: 9cf91a8f0247... for the base, 2a80d148b2ea... for release 1.2 and dca4a66de013... for release 1.3.

::

   eco: 14 spares used, 33 nets rerouted, 4 scheduler pins moved, 1 hold delays
   eco: LOG_STOP spare_event_log_02_dff_1 between u_mbist.we_q$_DFFE_PP_ and u_csr.ack_rdata_q\[11\]$_DFFE_PP_, 7 nets rerouted, 0 hold delays
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 198 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS einj: 32 passed; not applicable: antenna, levels
   scan: PASS, 16 chains flushed, 203645 bits checked at scan_out in 15619 shifts, order and inversions read back, LOG_STOP captured 3 times
   skew slow: ok, 54.1 ps within 80 ps
   slew slow func: largest 55.5 ps at clkbuf_2_0__f__012595_/A, limit 60.0 ps
   cells: ok, SLVT 8.3% of 54130 cells, at most 35%
   views slow tx setup: ok, flat 49.3 ps less credit 20.1 ps, liberty 27.8 ps, difference -1.4 ps, limit 5 ps, -21.5 ps against the flat slack with credit
   ir workload VDD: worst drop 6.11 mV (0.97%) at (191.6, 5.1), input751, limit 18.90 mV, pass
   ir workload VSS: worst drop 7.53 mV (1.20%) at (137.1, 122.0), clkbuf_3_2_0_core_clk, limit 18.90 mV, pass

The views folder of the release 1.3 layout held einj.gds, einj.lef, einj.v, the three Liberty views, both SPEF files, the three mode SDC files, the three insertion tables, einj_pins.csv, einj_scan_chains.txt and the IR maps of both rails.

Continuous integration
----------------------

``.ci/run`` in a fresh clone of commit af449b5 with an empty HOME and 4 threads passed in 5.3 minutes: the bench (16 of 16) and the mutants, the seed regression (178 passed, 14 open under ``seeds:registers``, 0 failed), the base flow through placement with its floorplan check and equivalence proof (EQUIVALENT), and the early sign-off of the base on its placed DEF.

Release run
-----------

``signoff run signoff/einj.toml --release`` in the same clone, on its rebuilt layout, in 17 minutes::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       5 of 5 items passed
   PASS  faults       5 of 5 items passed, 176 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS einj: 32 passed; not applicable: antenna, levels

Nothing stands in signoff/pending.
tb/pending holds one row of the project's own, ``seeds:registers``, which the sign-off does not judge: the counters clear one core_clk edge after a write's action, an RTL fault that ``make seeds`` shows at 14 of 16 seeds in Verilator and that the sign-off's default seed does not reach (record Seed regression of the testbench).
