Release 1.8
===========

Release 1.8 is commit d3fb8f7: the west-edge derivative's layout w7 with its views and record row, both grades and the wide-bank derivative as released, the Liberty views' own first comment and the pending rows without a colon.
Later commits change only documents, run records and signoff/pending (the project's own row flow_west_route_overflow).

Clean rebuild
-------------

A fresh clone of d3fb8f7 in /work beside the lock, with an empty build folder (a link to a new folder under /var/cache) and an empty HOME, ran ``make signoff NUM_CORES=8`` in 125.6 minutes, while CI ran beside it at 4 threads for its first 21 minutes.
Every step passed and the target exited without a failed step:

* the 1.125 GHz grade's base layout and the metal-only changes of releases 1.2, 1.3 and 1.4 with their views, the floorplan check, ``signoff run signoff/einj.toml`` (SIGNOFF PASS, 32 passed), its IR maps and own checks;
* the 1.2 GHz grade's layout, views, scan chain table and floorplan check, ``signoff run signoff/einj_1200.toml`` (SIGNOFF PASS, 30 passed), its IR maps and own checks;
* the wide-bank derivative's layout, views, scan chain table and floorplan check, ``signoff run signoff/einj_wide.toml`` (SIGNOFF PASS, 31 passed), its IR maps, own checks, the mask store alone and BIST with a stuck cell in each column on its final netlist (8 of 8);
* the six released layouts against views/released_layouts.sha256::

     build/einj/final.def: OK
     build/eco/final.def: OK
     build/scan/final.def: OK
     build/clear/final.def: OK
     build/einj_1200/final.def: OK
     build/einj_wide/final.def: OK

* the west-edge derivative's layout, whose final DEF has the sha256 of its record run (4c4c11da7cea...), its views and scan chain table equal to the committed ones (rebuilt 9 of 9), the floorplan check (45 of 45), ``signoff run signoff/einj_west.toml`` (SIGNOFF PASS, 30 passed, the record row compared), its IR maps (15.24/14.23 mV workload, 16.89/17.52 mV regional at 1.25 times) and own checks (scan shift, reset at seeds 1 to 3, skew 68.2/51.6/44.8 ps, slew at most 52.4 ps, SLVT 9.5%, Liberty views within 0.7 ps of flat).

The Liberty views of the 1.2 GHz grade and the wide-bank derivative, with their new first comment, were compared by the rebuilt check of each configuration and found equal.

Release run
-----------

The clone was then brought to 1ffd602 (documents, run records and the pending row only), and ``signoff run signoff/einj_west.toml --release`` ran in it and passed in 16.2 minutes::

   SIGNOFF PASS einj_west: 30 passed; not applicable: frozen, antenna, levels, faults

Earlier configurations
----------------------

After the release run, ``make signoff-earlier`` in the same clone passed einj_base (30 passed), einj_log_stop (31) and einj_scan (32), each in one whole run, in 51.2 minutes.

CI
--

``.ci/run`` passed from a fresh clone of d3fb8f7 with an empty HOME and 4 threads in 20.9 minutes, beside the clean rebuild: the test command of each grade and the wide-bank derivative, the seed regression (192 of 192 for each of the three file lists), ``make ci-flow`` of the base, the 1.2 GHz grade and both derivatives (the west-edge derivative's beside the function's runs at 4 threads, with its floorplan check and its equivalence proof, EQUIVALENT), and the early sign-off of each.
CI was not run again on an idle machine at 8 threads in this release; release 1.7's idle run at 8 threads took 19.2 minutes without the west-edge derivative's flow, which runs beside the function's runs here.
