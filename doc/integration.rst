=================
Integration notes
=================

Itaugua-EINJ is hardened as one flat block, einj, in ASAP7, and the exerciser chip places two of them, one for each direction of the x16 link.
Each sits against the PHY strip with its south edge, receives the PHY's receive bus and drives the PHY's transmit bus.
These notes list what the chip must provide and what it receives.
The behavior at the ports is specified in Ports and registers.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Port
     - To provide
   * - core_clk
     - 1.125 GHz (888.889 ps), the clock of the PHY buses. In scan shift, the 100 MHz shift clock.
   * - reg_clk
     - 125 MHz (8 ns), asynchronous to core_clk, the clock of the register host. In scan shift, the same 100 MHz shift clock as core_clk.
   * - core_rst_n
     - active low, asserted asynchronously, held for at least 4 core_clk cycles
   * - reg_rst_n
     - active low, asserted asynchronously, held for at least 4 reg_clk cycles

The block contains no clock mux and no divider, so the chip selects the shift clock in front of both clock ports.
The two resets can be applied separately or together, in any order.
A core reset alone leaves the register port working, and a register reset alone leaves traffic and injection running.
The PHY should start no flit before the core reset has ended, at the edge given in Ports and registers, section Resets.

Port budgets
============

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Ports
     - Clock
     - Budget outside the block
   * - rx_data, rx_valid, rx_flit_start
     - core_clk
     - input delay 355 ps max and 0 min, from the mean clock arrival at the block's port registers
   * - tx_data, tx_valid, tx_flit_start
     - core_clk
     - output delay 355 ps max and 0 min, on the same reference
   * - csr_req, csr_we, csr_addr, csr_wdata
     - reg_clk
     - input delay 4 ns max and 0 min
   * - csr_ack, csr_rdata
     - reg_clk
     - output delay 4 ns max and 0 min
   * - core_rst_n, reg_rst_n
     - asynchronous
     - none, assertion only needs the minimum length
   * - scan_in, scan_out
     - shift clock
     - 30% of the 10 ns period in and out

The PHY budgets assume that the PHY is the adjacent neighbor, so its flops and the block's S0 and S8 registers see the same core_clk within the chip's skew.
The block keeps its port registers within 44 ps of its mean clock arrival, and the chip balances core_clk to that arrival, which the block's timing views give as the insertion delay.

Pins
====

The PHY pins are on the south edge in the PHY's lane-major order.
Lane 0 is at the west end, and each lane's 64 receive bits are followed by its 64 transmit bits, in ascending bit order.
rx_valid, rx_flit_start, tx_valid and tx_flit_start sit between lanes 7 and 8.
The register port, the clocks, the resets and the test pins are centered on the north edge.
The exact pin positions are in the LEF, and their derivation is in Floorplan and power grid.

Power
=====

Signals route on M1 to M7.
M8 and M9 carry the block's power mesh, and the chip feeds it from bumps at a 50 um pitch placed over the block, VDD and VSS alternating in a checkerboard.
The chip routes no signal over the block.
The block's static IR-drop limit is 3% per rail (18.9 mV at 0.63 V) at 1.25 times power-virus power, counted from the bumps, so the drop of the package and the chip above the bumps comes on top and must be budgeted by the chip.
The virus power is about 102 mW at SS (estimate), of which 21.6 mW are the macros at their estimated 2.5 mW and 0.8 mW each.

Scan
====

The block has 16 scan chains of about 700 flops each, from scan_in[i] to scan_out[i].
Chains 0 to 14 hold the core_clk flops and chain 15 the reg_clk flops, and no chain mixes the two.
The chip shifts all 16 together at 100 MHz with scan_en = 1 and test_mode = 1.
scan_en opens every clock gate, and test_mode lets the reset pins drive the logic's reset directly, so the chip controls both resets from the pins in test.
The reset synchronizer flops and the ten macros are not on the chains.
In functional operation scan_en and test_mode must be 0, and scan_out carries no meaning.
The final netlist holds the stitched chains.

Memory BIST
===========

The ten macros are tested by March C- through the register port.
The host clears INJ_CTRL.ENABLE, writes 1 to BIST_CTRL.START, and polls STATUS until BIST_BUSY is 0 and BIST_DONE is 1.
BIST_FAIL then tells whether any macro failed, and BIST_RESULT names the failing macros.
A run makes 2,560 accesses at core_clk, so it takes a few microseconds.
Flits keep passing without injection during the run.
BIST leaves the masks, the program and the log undefined, so the host loads the masks and the program again before it enables injection.

Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Content
   * - GDS
     - the routed block with the macros merged
   * - LEF
     - the abstract with signal pins, obstructions and supply pins
   * - Liberty
     - one timing view for each corner, SS (0.63 V, 100 C) and FF
   * - netlist
     - the final Verilog netlist with the scan chains stitched
   * - SPEF
     - the extracted parasitics for each corner
   * - SDC
     - one constraint set for each mode (func, shift, mbist)

The Makefile builds all of them with the target views, from the final routed database in build/einj/.

Known limits
============

* The latency is 9 cycles, equal to the limit, with no spare.
* The CRC reading (the byte order of the message and the placement of the remainder in bytes 242 to 249) follows Ports and registers, section Check code, and has not been compared with the generator matrix in Appendix K of PCI Express Base Specification, Revision 6.3.
* Link widths are x16 and x8, normal and reversed. x4 is not supported.
* The log holds 256 entries. Later injections are counted but not logged.
* The SRAM timing views are typical only and carry a 10% derate, and the macro power figures are estimates.
* BIST leaves every macro's contents undefined.
