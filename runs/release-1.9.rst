Release 1.9
===========

Release 1.9 changes the layouts of all four configurations and no RTL: each reset pin is held low for at least 4 reg_clk cycles, shift mode checks hold between the two clock ports, and a scripted stage on each routed layout balances reg_clk against core_clk for scan capture (record Release 1.9 runs).
Its code and views are commit 911ce99; the commits after it change only documents and run records, the sign-off's record rows (runs/signoff.csv) among them, and comments and messages: the shift-mode constraints' comment on core_func_period (commit 97b3132) and the testbench's names for the edge at which the core takes an access (commit 5e50075).
Release 1.8, commit d3fb8f7, is the previous release.

Clean rebuild
-------------

A fresh clone of 911ce99 beside the lock, with an empty build folder (a link to a new folder under /var/cache) and an empty HOME, ran ``make shift-balance-views grade-shift-balance-views wide-shift-balance-views west-shift-balance-views released-layouts NUM_CORES=4`` in about 65 minutes, beside the sign-off runs below and CI.
It built the 1.125 GHz grade's base layout and the metal-only changes of releases 1.2, 1.3 and 1.4, then the shift balance of each configuration with its views and scan chain table, and every final DEF matched views/released_layouts.sha256::

   build/einj/final.def: OK
   build/eco/final.def: OK
   build/scan/final.def: OK
   build/clear/final.def: OK
   build/einj_1200/final.def: OK
   build/einj_wide/final.def: OK
   build/einj_west/final.def: OK
   build/balance/final.def: OK
   build/einj_1200/balance/final.def: OK
   build/einj_wide/balance/final.def: OK
   build/einj_west/balance/final.def: OK

The 27 committed views (the 1.125 GHz grade's LEF, pin table and scan chains, and the derivatives' LEFs, pin tables, scan chains, Liberty views and insertion tables) equal the ones the clone built.
The clone did not run the sign-off command or the own checks: ``make signoff`` as a whole was not run in this release, and the sign-off runs below were made in the working checkout on layouts with the same sha256.

Release run
-----------

``signoff run signoff/einj.toml --release`` then ran in the working checkout at c3f4552, on the same layouts, and passed, the record check comparing the committed record rows::

   SIGNOFF PASS einj: 32 passed; not applicable: antenna, levels

CI
--

``.ci/run`` passed from a fresh clone of 911ce99 with an empty HOME and ``CI_THREADS=4`` in 32 minutes (1,919 s), beside the sign-off runs and the clean rebuild: the test command of each grade and the wide-bank derivative, the seed regression (192 of 192 for each of the three file lists), ``make csr-crossing`` (both grades pass, the old 4-cycle reset fails as it must), ``make ci-flow`` of the base, the 1.2 GHz grade and both derivatives with their equivalence proofs (EQUIVALENT), and the early sign-off of each.
It was not timed on an idle machine.
