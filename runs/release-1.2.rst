Release 1.2
===========

Release 1.2 is commit 2fea87f.
Its base layers are the layout of the flow inputs of commit 0f2929e, signed off by ``signoff/einj_base.toml``, and the LOG_STOP change is made on them in metal (record Release 1.2 runs).
The commits after 2fea87f change only documents and run records.
Release 1.1, commit 95ba176, is the previous release.

Clean rebuild
-------------

``make signoff NUM_CORES=8`` in a fresh clone of commit 2fea87f, with an empty build folder and an empty HOME, in 33 minutes.
It built the base from the RTL to GDS and its views, put the changed RTL and testbench together from eco/log_stop.patch, synthesized the new RTL and the patch, ran the ECO stage on the routed base, built the changed layout's GDS and views, ran the floorplan check, the whole sign-off of the changed layout, the IR maps and the IR script, and the project's own checks, and none of them failed.
Both final DEFs have the sha256 of the signed-off layouts: 9cf91a8f0247... for the base and 2a80d148b2ea... for the changed layout.

::

   eco: 14 spares used, 33 nets rerouted, 4 scheduler pins moved, 1 hold delays
   eco: 0 antenna violations
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  slack        63 of 63 items passed, 211 s
   PASS  frozen       5 of 5 items passed, 240 s
   PASS  faults       5 of 5 items passed, 177 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS einj: 31 passed; not applicable: lock, antenna, levels
   floorplan check: all passed
   scan: PASS, 16 chains flushed with 96 bits each
   skew slow: ok, 54.1 ps within 80 ps
   slew slow func: ok, smallest margin 4.5 ps
   cells: ok, SLVT 8.3% of 54130 cells, at most 35%
   views slow tx setup: ok, flat 41.2 ps less credit 11.1 ps, liberty 28.8 ps, difference -1.3 ps, limit 5 ps, -12.4 ps against the flat slack with credit
   ir workload VDD: worst drop 6.08 mV (0.96%) at (191.6, 5.1), input751, limit 18.90 mV, pass
   ir workload VSS: worst drop 7.53 mV (1.20%) at (137.1, 122.0), clkbuf_3_2_0_core_clk, limit 18.90 mV, pass

The clone stood where no locked limits lie beside it, so the lock check had nothing to compare and was not applicable.
The locked limits were compared by the whole sign-off runs in the working checkout (``PASS lock 2 of 2``) and by the release run below.
The views folder of the changed layout then held einj.gds, einj.lef, einj.v, the three Liberty views, both SPEF files, the three mode SDC files, the three insertion tables, einj_pins.csv and the IR maps of both rails.

Continuous integration
----------------------

``.ci/run`` in a fresh clone of commit 2fea87f with an empty HOME and 4 threads passed in 4.4 minutes: the bench (16 of 16) and the mutants on the changed RTL, the base flow through placement with its floorplan check and equivalence proof (EQUIVALENT), and the early sign-off of the base on its placed DEF.

Release run
-----------

``signoff run signoff/einj.toml --release`` in a clone of commit 2fea87f that stands beside the locked limits, on the rebuilt layout (its build folder a link to the clean rebuild's), in 18 minutes, exited 0::

   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS einj: 32 passed; not applicable: antenna, levels

signoff/pending and tb/pending do not exist, so nothing was open.
