First routed run
================

The trial netlist with the read-back fix (RTL of commit 65dde37, 43,549 cells after synthesis) taken from synthesis to GDS by ``make final`` with the stages of commit a9b5225, on 8 threads.
A second build of the same commit in another folder gave the same netlist and the same slack at every stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Setup WNS at SS, func
     - Hold WNS at FF, func
     - Instances
     - SLVT
     - Utilization
   * - clock tree
     - about 1 min
     - +28.9 ps
     - +10.0 ps
     - 63,313
     - 5.4%
     - 53.0%
   * - route
     - 2 min 6 s
     - +34.9 ps
     - +3.2 ps
     - 66,465
     - 9.0%
     - 53.7%
   * - ECO
     - 1 min 34 s
     - nothing to repair
     -
     -
     -
     -
   * - final
     - 1 min 43 s
     - +34.9 ps
     - +3.2 ps
     - 66,465
     - 9.0%
     - 53.7%

TNS was 0 in every mode at both corners after the tree, and shift and mbist were no worse than func.
Detailed routing ended with no violation.

Clock tree
----------

At SS after routing the core_clk registers are clocked from 302.5 to 364.3 ps, a spread of 61.9 ps (25.6 ps at FF), the receive port registers lie within 38.6 ps and the transmit port registers within 26.3 ps of the mean, and the ten SRAM clock pins within -20.5 to +8.7 ps of it.
The worst clock slew at SS is 72.8 ps.
The plan hung the SRAM clock pins on the register tree after building it.
That was tried first: most registers sit behind the 91 clock gates, the nearest ungated leaf was up to 93 um from a bank, and the SRAMs came out 90 to 136 ps late with 176 ps of slew.
Left on the tree from the start, each SRAM gets its own leaf at register depth, which gave the figures above.
A first tree had one leaf net feeding 17 clock gates across the die, whose clock pins reached 112 ps of slew at SS and 89.6 ps at TT, over the sign-off's limit at TT; the leaf clusters are now held to a span of 20 um, which doubled the clock buffers (572 to 1,132).

Buffers by cause (review R9)
----------------------------

Counted on the final database by ``scripts/buffer_census.tcl``, which follows each inserted buffer to the pins that it finally drives.

.. list-table::
   :header-rows: 1

   * - Cause
     - Cells
   * - synthesized logic, resized in place
     - 43,368
   * - hold buffers ending at scan inputs
     - 4,851
   * - hold buffers ending at data inputs
     - 3,035
   * - hold buffers ending at SRAM inputs
     - 13
   * - repeaters and timing and electrical repair
     - 5,066
   * - port buffers
     - 1,939
   * - clock tree
     - 1,137
   * - scan enable tree
     - 617
   * - total, without taps and fill
     - 60,026

The flow added 16,658 cells against the plan's allowance of about 11,500.
The plan's five hold buffers per SRAM input were not needed, because the SRAM clock pins sit at register depth and the input paths run through the register and BIST multiplexers.
Hold at scan inputs took most: the chains are stitched by location, so neighbouring flops often share a leaf and a scan hop has no clock skew to absorb.
At the tree step the worst hold miss was -71 ps.
The placed count of 60,026 logic cells lies 20% over the specification's estimate of about 50,000; XBAR_SOURCES is already at its least value of 4.

Sign-off on this layout
-----------------------

``signoff run --only slack,electrical`` passed (setup slack 82.6 ps, hold slack 7.7 ps, after a buffer was put before each scan_out port, which the first electrical run asked for).
A run of the logic and layout groups gave::

   PASS  placement, size, structure, grid, equiv, macros, parasitics, corners, lvs, rtl, routing, drc
   N/A   antenna      the kit has no antenna rules
   FAIL  crossings    2 of 4 items passed
         fail unlisted/func: 87 crossings with no [[crossing]] entry

The crossings are the register handshake's levels and held data and the two reset synchronizers, now listed with their schemes in the sign-off configuration.

.. image:: first-route-placement.png
