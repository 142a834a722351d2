Trial synthesis and placement
=============================

The first netlist of the whole design, with XBAR_SOURCES = 4, synthesized at SS and taken through the floorplan, the scan swap, the power grid, global placement with the scan stitch and detailed placement (``make ci-flow``, commit ec329a6).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 43,185, of them 11,389 registers
   * - Cell area after synthesis
     - 18,665 um2
   * - SLVT share after synthesis
     - 4.3% (1,869 of 43,175 kit cells)
   * - Outline at 48% starting utilization
     - core 295.488 x 134.460 um, die 297.648 x 139.860 um
   * - Placed instances
     - 56,099, of them 6,439 tap cells and 11,385 scan flops
   * - Utilization after placement
     - 51.4% with taps and macros
   * - Scan chains
     - 16, 15 on core_clk (753 or 754 flops) and 1 on reg_clk (89)
   * - Setup WNS at SS, func and mbist
     - -60.7 ps, TNS -332.1 ps
   * - Setup WNS at SS, shift
     - +373.0 ps

Sizing
------

XBAR_SOURCES stays at 4, the least value that carries x8.
The placed count without taps is about 49,700 before the clock tree and repair, against about 50,000 wanted, and the tree and repair add cells on top (counted by cause at the first routed run), so the placed count will lie above 50,000 by that addition.
A lower value would drop x8, so the count is left as it falls and the function is not changed.

Failing paths
-------------

All ten violating endpoints but one are bits of the register read-back word::

   239.80  239.80 v u_mask_store.g_bank[7].u_sram.u_macro/rd_out[106] (fakeram_256x128)
    ...
    85.30  889.55 v _049424_/Y (AO332x1_ASAP7_75t_L)
     0.02  889.57 v u_csr.ack_rdata_q[10]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
   -60.67   slack (VIOLATED)

The read-back selects one 32-bit word out of the 1,024 bits of bank read data and carries it to the register block at the north center in the same cycle as the SRAM access, across half the die.
The other start points are u_mask_store.csr_bank_q and u_csr.access_addr_q, which steer the same multiplexer.
The fix is in the RTL: the mask store registers the selected word in the cycle after the read, and the register block captures it one cycle later.
A register read of a memory then takes one more core cycle, which the handshake absorbs.

The remaining endpoint, u_check_delta.g_column[1].partial_q[16], is a column partial fed from the bank read data (review row L1), at -12 ps before the clock tree and repair.

Checks
------

The early sign-off run on the placed DEF gave SIGNOFF PARTIAL with lock, placement, constrained, exceptions and sdc passing (75,383 timed endpoints, 15 exceptions).
The placed netlist was proven equal to the RTL with scan_en held at 0.
The floorplan target script passed every item.
On a copy of the placed database with bank 0 turned upright (R0 in place of MY), it failed, as it should::

   check keep_outs: FAIL, 319 row pieces inside a macro or its halo
   check bank_pair_0: FAIL, R0 0 and R0 1, channel 3.28 um, 12.35 um from lanes 0 to 3, flush with the north edge
   floorplan check: 2 failed

That copy was made on the placed database of commit 4ef35f4.
