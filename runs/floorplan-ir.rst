Floorplan IR drop (review R7)
=============================

A static IR run at SS on the placed trial netlist (commit ec329a6), before the grid was fixed, with ``scripts/ir_drop.tcl`` (``make ir-floorplan``).
There was no workload activity yet, so the power is the regional estimate of the virus: 80 mW of logic spread by cell area, 2.5 mW for each 256x128 macro and 0.8 mW for each 256x32 macro, scaled to 1.25 times (127.0 mW, 201.6 mA a rail).
The sources are the bump footprints, 16 um squares at a 50 um pitch, VDD and VSS in a checkerboard centred on the die.
M8 and M9 are taken at 0.401 ohm a square.
The limit is 18.9 mV a rail at 1.25 times.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD at 1.25 times (mV)
     - VSS at 1.25 times (mV)
     - Worst over the bump offsets tried (mV)
   * - M8 and M9 1.6 um at 6.4 um, M6 offset 0.513 (commit ec329a6)
     - 14.21
     - 16.80
     - 19.07 (VSS, fails)
   * - M8 and M9 2.0 um at 6.0 um only
     - 12.21
     - 14.97
     - 16.57
   * - M8 and M9 2.0 um at 6.0 um, M6 offset 1.857 (commit 9153e29)
     - 12.48
     - 12.60
     - 13.96

Hot spots
---------

.. list-table::
   :header-rows: 1

   * - Rank
     - Before: place (um), rail, mV
     - After: place (um), rail, mV
   * - 1
     - (136.7, 138.2), VSS, 16.80, top of the center gap beside bank 3
     - (137.2, 57.2), VSS, 12.60, beside bank 3
   * - 2
     - (220.2, 23.2), VSS, 14.21, lane band
     - (219.4, 62.9), VDD, 12.48, beside bank 5
   * - 3
     - (74.8, 8.4), VDD, 14.21, lane band
     - (136.7, 138.2), VSS, 12.39, beside bank 3

With M8 and M9 ideal the old grid still dropped 7.4 mV on VDD and 10.8 mV on VSS, so the layers below M8 take most of the drop, far more than the hand budget of the specification's Floorplan section.
The VSS hot spots line the east edge of bank 3, where the VSS M5 strap at x = 136.32 falls inside the macro's halo and the cells from x = 136.4 to 141.7 are fed from one side.
Moving the M6 pattern so that a strap pair reaches the top rows removed the worst of it.

Removing every other M6 strap over the center crossing of the lane band (four pairs, about 52 M6 tracks, done by hand on the database) read 14.53 mV against 14.52 mV, so the crossing can have those tracks back if routing needs them; the grid script cannot yet vary the pitch by region, and this was not put into the flow.

Not checked here: the grid's DRC (the 2 um straps follow the technology LEF's width and spacing table), and any figure on a routed layout or with workload activity.
The placed setup slack moved with the grid on the same netlist (func WNS -70.2 ps with the new grid, -60.7 ps with the old), which is placement variation and is watched at the next run.

.. image:: floorplan-ir-after-vss.png
