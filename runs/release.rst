Release 1.0
===========

Release 1.0 is commit d809628.
Its flow inputs are those of commit 46cbf9e, whose layout passed the fourth whole sign-off run, and the commits between them change only documents and run records.

Clean rebuild
-------------

``make signoff NUM_CORES=8`` in a fresh clone of commit d809628, with an empty build folder and an empty HOME, in 23 minutes.
It built the layout from the RTL to GDS and every view, ran the floorplan check, the whole sign-off, the IR maps and the IR script, and the project's own checks, and none of them failed.
The final DEF has the same sha256 (2536efe2a25a...) as the layout of the fourth whole sign-off run, and the record check found every main figure within 2% of runs/signoff.csv.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS einj: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   floorplan check: all passed
   scan: PASS, 16 chains flushed with 96 bits each
   skew slow: ok, 66.5 ps within 80 ps
   slew slow func: ok, smallest margin 1.2 ps
   cells: ok, SLVT 6.4% of 65245 cells, at most 35%
   views slow tx setup: ok, flat 49.2 ps less credit 6.7 ps, liberty 41.3 ps, difference -1.2 ps, limit 5 ps, -7.9 ps against the flat slack with credit
   ir workload VDD: worst drop 5.91 mV (0.94%) at (189.1, 5.7), rebuffer2693, limit 18.90 mV, pass
   ir workload VSS: worst drop 8.22 mV (1.31%) at (139.5, 5.4), load_slew8646, limit 18.90 mV, pass
   ir: every rail within 18.9 mV

The views folder then held einj.gds, einj.lef, einj.v, einj_slow.lib, einj_typical.lib, einj_fast.lib, einj_slow.spef, einj_fast.spef, the three mode SDC files, the three insertion tables, einj_pins.csv and the IR maps of both rails.

Release run
-----------

``signoff run signoff/einj.toml --release`` in the same clone, on the rebuilt layout, in 14 minutes, exited 0::

   SIGNOFF PASS einj: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

signoff/pending and tb/pending do not exist, so nothing was open.

Continuous integration
----------------------

``.ci/run`` in a fresh clone of commit d809628 with an empty environment apart from PATH and HOME pointing to an empty folder passed in 3.5 minutes: the function checks, the flow through placement with the floorplan check, the equivalence proof (EQUIVALENT, exit 0) and the early sign-off.
The lock check had nothing to compare there, because the locked limits are kept outside the checkout.
