Release 1.1
===========

Release 1.1 is commit 95ba176.
Its flow inputs are those of commit afcbb1b, whose layout passed the sixth whole sign-off run, and the commit between them changes only documents and run records (record Release 1.1 runs).
Release 1.0, commit d809628, is the previous release.

Clean rebuild
-------------

``make signoff NUM_CORES=8`` in a fresh clone of commit 95ba176, with an empty build folder and an empty HOME, in 30 minutes.
It built the layout from the RTL to GDS and every view, ran the floorplan check, the whole sign-off, the IR maps and the IR script, and the project's own checks, and none of them failed.
The final DEF has the same sha256 (6115341fa6cf...) as the layout of the fifth and sixth whole sign-off runs, and the record check found every main figure within its bounds of runs/signoff.csv.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS einj: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   floorplan check: all passed
   scan: PASS, 16 chains flushed with 96 bits each
   skew slow: ok, 63.9 ps within 80 ps
   slew slow func: ok, smallest margin 2.9 ps
   cells: ok, SLVT 8.9% of 53992 cells, at most 35%
   views slow tx setup: ok, flat 53.1 ps less credit 6.7 ps, liberty 45.7 ps, difference -0.7 ps, limit 5 ps, -7.4 ps against the flat slack with credit
   ir workload VDD: worst drop 6.00 mV (0.95%) at (186.5, 5.7), load_slew8609, limit 18.90 mV, pass
   ir workload VSS: worst drop 7.56 mV (1.20%) at (192.2, 4.9), input756, limit 18.90 mV, pass
   ir: every rail within 18.9 mV

The views folder then held einj.gds, einj.lef, einj.v, einj_slow.lib, einj_typical.lib, einj_fast.lib, einj_slow.spef, einj_fast.spef, the three mode SDC files, the three insertion tables, einj_pins.csv and the IR maps of both rails.

Release run
-----------

``signoff run signoff/einj.toml --release`` in the same clone, on the rebuilt layout, in 18 minutes, exited 0::

   SIGNOFF PASS einj: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

signoff/pending and tb/pending do not exist, so nothing was open.
tb/einj_tb.sv and tb/einj_model.sv are equal to their locked copies.

Continuous integration
----------------------

``.ci/run`` in a fresh clone of commit 95ba176 with an empty environment apart from PATH and HOME pointing to an empty folder passed in 3.8 minutes: the function checks, the flow through placement with the floorplan check, the equivalence proof (EQUIVALENT, exit 0) and the early sign-off.
The lock check had nothing to compare there, because the locked limits are kept outside the checkout.
