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

Comments and documents after the release
----------------------------------------

Commits 97b3132, 5e50075 and c33ed70 change comments and messages in the shift-mode constraints and the testbench, eco/reset_length.patch, documents and run records; no constraint value, check or layout changes.
97b3132 says in the shift-mode constraints of the 1.125 GHz grade, the 1.2 GHz grade and the wide-bank derivative that core_func_period bounds the reset pins.
5e50075 names the testbench's constant and variables for the edge at which the core takes an access (``TAKE_EDGES``, ``take_edge``) and words their comments and messages as Ports and registers, Register port, does; ``make reset-length-patch`` wrote eco/reset_length.patch again from it, and ``make release14-sources release13-sources release12-sources base-sources`` gave every earlier release's sources with their sums.
c33ed70 brings the README, the design review and signoff/pending to the release (the wide-bank derivative's standard-cell power is +1.05% in each; record Release 1.9 runs, section Power by class).

In the working checkout at 5e50075 the test command of signoff/einj.toml (``--only lock,design,bench,mutants``) passed (4 passed), and ``--only faults`` passed, with the fault late_clear caught at the same edges as in record Release 1.4 runs, in the new words::

   BENCH FAIL registers: read of 0008 gave 00000000, expected 00000001 (ignoring 00000000, 1 hypotheses), FLIT_COUNT write taken at core edge 9793, its action one edge before the increment that the model counts at 9794 (time 8793.521 ns, core edge 9903)

The constraint files are inputs of every synthesis stage, so a cached build redoes every stage after 97b3132.
A fresh clone of c33ed70 beside the lock, with an empty build folder and an empty HOME, ran the make command of the clean rebuild above in 61 minutes (3,645 s) at 4 threads, beside CI: every final DEF matched views/released_layouts.sha256 (the same eleven lines OK), and the 27 committed views equal the ones it built.
``signoff run CONFIG --release`` then ran in that clone, one at a time, and passed for each configuration, the record check comparing the committed record rows::

   SIGNOFF PASS einj: 32 passed; not applicable: antenna, levels                  (1,487 s)
   SIGNOFF PASS einj_1200: 31 passed; not applicable: antenna, levels, faults     (1,278 s)
   SIGNOFF PASS einj_wide: 32 passed; not applicable: antenna, levels             (1,432 s)
   SIGNOFF PASS einj_west: 31 passed; not applicable: antenna, levels, faults     (1,087 s)

Their figures equal the record runs': setup at SS +48.5, +63.0, +75.3 and +57.3 ps, hold +4.5, +5.0, +5.0 and +4.5 ps, virus power 113.67, 121.71, 103.35 and 111.47 mW.
The equivalence of each rests on 20,000 random cycles for a few compare points, all column partials of the check delta: 7 of 36,727, 5 of 36,727, 5 of 36,707 and 4 of 36,727.

``.ci/run`` passed from a fresh clone of c33ed70 with an empty HOME and ``CI_THREADS=8`` in 27 minutes (1,632 s), beside the clean rebuild: the test command of each grade and the wide-bank derivative, the seed regression (192 of 192 for each of the three file lists), ``make csr-crossing`` (both grades pass, the old 4-cycle reset fails as it must), ``make ci-flow`` of the base, the 1.2 GHz grade and both derivatives with their equivalence proofs (EQUIVALENT), and the early sign-off of each.
``make signoff`` as a whole and ``make signoff-earlier`` were not run.
