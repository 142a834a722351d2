Third whole sign-off run
========================

``signoff run signoff/einj.toml --record`` on the layout of commit 4ef35f4 (RTL frozen at 65dde37), built by ``make views`` with the clock tree held to 60 ps on clock paths at SS, in 18 minutes.
The verdict was SIGNOFF PASS: 28 checks passed, and antenna, frozen, rebuilt, levels, faults and record had nothing to judge (record wrote runs/signoff.csv).

::

   PASS  slack        63 of 63 items passed, 255 s
   PASS  gatesim      22 of 22 items passed, 589 s
   PASS  ir           2 of 2 items passed, 718 s
   PASS  mutants      2 of 2 items passed, 725 s
   PASS  drc          3 of 3 items passed, 736 s
   SIGNOFF PASS einj: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check or script
     - Second run (commit b51fed2)
     - Third run (commit 4ef35f4)
   * - setup slack at SS
     - 29.8 ps
     - 66.3 ps (bank 3 read data to a column partial)
   * - hold slack
     - 7.8 ps
     - 11.1 ps at FF (csr_wdata to its request register)
   * - transmit output slack at SS
     - 96.9 ps
     - 106.2 ps
   * - port register skew at SS
     - 26.7 ps
     - 35.6 ps (at most 44.4)
   * - clock pin slew at TT (sign-off)
     - 42.1 ps
     - 31.6 ps
   * - clock pin slew at SS (slew script)
     - 68.6 ps
     - 49.4 ps
   * - core clock skew at SS, TT, FF (skew script)
     - 54.2, 41.9, 35.4 ps
     - 61.9, 48.3, 41.6 ps
   * - workload power at SS
     - 73.08 mW
     - 73.92 mW
   * - IR drop at virus power (sign-off)
     - 11.4 mV on VSS
     - 7.65 mV on VDD (1.21%), 7.15 mV on VSS
   * - IR drop at 1.25 times, regional estimate (IR script)
     - 13.45 mV
     - 13.47 mV on VSS
   * - SLVT share
     - 5.4%
     - 7.9%
   * - logic cells after routing
     - 62,812
     - 63,193

The project's own checks (``make checks``, ``make ir``, ``make check-floorplan``) all passed on this layout: 16 chains flushed, no control output unknown after reset on the RTL and the final netlist from three seeds, skew and slew as above, SLVT 7.9% of 63,193 cells, and every floorplan target.

Hot spots of the IR script at 1.25 times on this layout: 13.47 mV at (225.2, 8.6) um, 13.04 mV at (235.8, 8.6) um and 12.91 mV at (214.3, 8.6) um on VSS, all on the south row of the lane band under the east bank pairs, 40 to 50 um from a VSS bump.
They stay well within the limit, so no strap was added after the floorplan run (record Floorplan IR drop gives the hot spots before and after the grid fix).

Buffers by cause on this layout (``scripts/buffer_census.tcl``): hold at scan inputs 7,536, hold at data inputs 3,458, hold at SRAM inputs 39, repeaters and repair 4,958, port buffers 1,938, clock tree 1,293, scan enable tree 569, synthesized logic 43,412.
