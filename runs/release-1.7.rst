Release 1.7
===========

Release 1.7 is commit eaf0b5a, with the run records of the commits after it.
It adds the wide-bank derivative, einj_wide, laid out from its own file list on the 1.125 GHz grade's outline and pins (record Release 1.7 runs), and times scan_en in the sign-off's shift mode in every configuration.
It keeps the 1.125 GHz grade's four layouts of release 1.4 and the 1.2 GHz grade's layout of release 1.6.
The commits after eaf0b5a change only documents and run records: b324b34 renews the record rows of the release 1.2 and 1.3 configurations, which only ``make signoff-earlier`` reads.
Release 1.6, commit 4661540, is the previous release.

Clean rebuild
-------------

``make signoff NUM_CORES=8`` in a fresh clone of commit eaf0b5a beside the locked limits, with an empty build folder and an empty HOME, exited 0.
It built the 1.125 GHz grade's base to GDS and views with the release 1.2, 1.3 and 1.4 changes and signed off the release 1.4 layout, built the 1.2 GHz grade's layout and signed it off, compared the five released layouts with their sha256, then built the derivative's layout, views and scan chain table and ran its floorplan check, whole sign-off, IR maps and script, own checks, the mask store alone and BIST with a stuck cell in each bank column on its final netlist, and none of them failed.
The derivative's final DEF came out with the sha256 of layout w5 and its record run, e179cb154c5b..., and its scan chain table and three Liberty views equal to the committed ones.

::

   PASS  frozen       5 of 5 items passed, 245 s
   PASS  faults       6 of 6 items passed, 215 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS einj: 32 passed; not applicable: antenna, levels
   ir workload VSS: worst drop 13.04 mV (2.07%) at (112.9, 4.9), output1603, limit 18.90 mV, pass
   scan: PASS, 16 chains flushed, 203645 bits checked at scan_out in 15619 shifts, order and inversions read back, LOG_STOP captured 3 times
   PASS  rebuilt      9 of 9 items passed, 6 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS einj_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   ir regional VDD: worst drop 14.97 mV (2.38%) at (75.2, 8.4), u_stage8.g_column[1].column_q[127]$_DFF_P_, limit 18.90 mV, pass
   build/einj/final.def: OK
   build/eco/final.def: OK
   build/scan/final.def: OK
   build/clear/final.def: OK
   build/einj_1200/final.def: OK
   check strap_columns: ok, 0 gcell columns hold an M5 pair and an M7 pair outside the macros; 54 single straps apart
   PASS  rebuilt      9 of 9 items passed, 9 s
   PASS  faults       6 of 6 items passed, 219 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS einj_wide: 31 passed; not applicable: frozen, antenna, levels
   ir workload VDD: worst drop 11.30 mV (1.79%) at (182.1, 8.9), load_slew12627, limit 18.90 mV, pass
   ir regional VDD: worst drop 12.51 mV (1.99%) at (68.1, 9.4), u_stage8.g_column[1].column_q[120]$_DFF_P_, limit 18.90 mV, pass
   scan: PASS, 16 chains flushed, 199935 bits checked at scan_out in 15373 shifts, order and inversions read back, LOG_STOP captured 3 times
   skew slow: ok, 58.2 ps within 80 ps
   slew slow func: largest 55.2 ps at clkbuf_leaf_3__012603__split2/A, limit 60.0 ps
   cells: ok, SLVT 8.3% of 55550 cells, at most 35%
   views slow tx setup: ok, flat 54.4 ps less credit 18.1 ps, liberty 35.0 ps, difference -1.3 ps, limit 5 ps, -19.4 ps against the flat slack with credit
   mask store: cases pass
   mask store: data_in_write caught by an assertion
   bist-columns rtl: PASS, every column named alone
   bist-columns netlist: column 7 (macro 3 upper, address 250 bit 247 stuck at 0): pass
   bist-columns netlist: build 0 s, 1066 s of runs in 538 s on 2 jobs, 538 s in all
   bist-columns netlist: PASS, every column named alone

It ran for 114 minutes, the last 23 of them beside the CI run below. The record rows of all three configurations, renewed in the working checkout for the shift mode's timing (einj, einj_1200) and by the derivative's record run, passed within 2%.
signoff/pending held the project's own rows ``flow_1200:route_overflow``, ``flow_wide:route_overflow`` and ``flow_wide:standard_cell_power``, and the sign-off took no check of any configuration as open.

Release run
-----------

``signoff run signoff/einj_wide.toml --release`` in the same clone, on its rebuilt layout, in 21 minutes::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 9 s
   PASS  faults       6 of 6 items passed, 195 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... power_mw=103.35 period_ns=0.88889 setup_slack_ns=0.075343 hold_slack_ns=1.6e-05 ... throughput_gbyte_per_s=144
   SIGNOFF PASS einj_wide: 31 passed; not applicable: frozen, antenna, levels

signoff/pending held only the project's own rows, which name no check of the sign-off.

Earlier configurations
----------------------

The clone was then brought to commit 1c8d3da, whose changes after eaf0b5a are documents and run records (the record rows of einj_log_stop and einj_scan with the shift mode's timing), and ``make signoff-earlier`` signed off the rebuilt base, release 1.2 and release 1.3 layouts, each with its own release's RTL and testbench and the new shift mode, in one whole run each, in 56 minutes::

   SIGNOFF PASS einj_base: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS einj_log_stop: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS einj_scan: 32 passed; not applicable: antenna, levels
   exit 0

Seed regression
---------------

``make wide-seeds`` in the working checkout ran every testbench run of design_wide.json at seeds 1 to 16 on the derivative's RTL: 192 passed in Verilator, and 192 passed in the four-state simulator (``SEED_SIMULATOR=four-state``).

Continuous integration
----------------------

``.ci/run`` in a fresh clone of commit b324b34 with an empty HOME and ``CI_THREADS=4`` passed in 22.9 minutes, beside the clean rebuild above, so over the aim of 20 minutes on a loaded machine. Again in a fresh clone of commit e0f7abb with an empty HOME and its default of 8 threads, on an otherwise idle machine, it passed in 19.2 minutes. It ran the test command, the seed regression (192 of 192 each), the flow through placement with the floorplan check and the equivalence proof (equivalent for each), and the early sign-off, for both grades and the derivative::

   seeds: 192 passed, 0 open, 0 failed
   floorplan check: all passed
   PASS  faults       6 of 6 items passed, 99 s
   SIGNOFF PARTIAL einj_wide (not signed off): 5 passed
   exit 0
