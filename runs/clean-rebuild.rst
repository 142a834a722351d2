Clean rebuild
=============

``make signoff NUM_CORES=8`` in a fresh checkout of commit 903cf0d, with an empty HOME and no build folder, in 28 minutes.
It built the layout from the RTL to GDS and the views, ran the floorplan check, the whole sign-off, the project's own checks and the IR script, and exited 0.

::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS einj: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   scan: PASS, 16 chains flushed with 96 bits each
   skew slow: ok, 61.9 ps within 80 ps
   cells: ok, SLVT 7.9% of 63193 cells, at most 35%
   ir VSS: worst drop 13.47 mV (2.14%), limit 18.90 mV, pass
   floorplan check: all passed

The final DEF has the same sha256 (714f4c5d...) as the layout of the third whole sign-off run, and the record check found every main figure within 2% of runs/signoff.csv.
The lock check had nothing to compare there, because the locked limits are kept outside the checkout; in the project's own checkout it passes.
