=================
Integration notes
=================

Itaugua-EINJ is hardened as one flat ASAP7 block, einj, of 297.648 x 139.860 um with ten SRAM macros.
The exerciser chip places two of them, one for each direction of the x16 link.
Each engine sits with its south edge against the PHY strip, receives the PHY's receive bus and drives the PHY's transmit bus.
The behavior at the ports is specified in Ports and registers, and the floorplan in Floorplan and power grid.

Unless a row names another run, the figures below come from the signed-off layout of commit 4ef35f4, whose final DEF the clean rebuild reproduced (record Clean rebuild).
``make check-views VIEW_CORNERS="slow typical fast"`` on that layout gave the insertion delays and port slack, and the third whole sign-off run (record Third whole sign-off run) and ``make ir`` on the same layout gave power and drop.

Hand-off views
==============

``make views`` writes the views into ``views/`` of the build folder, from the final routed database.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Content
   * - einj.gds
     - the routed block with the SRAM layouts merged
   * - einj.lef
     - the abstract: outline, signal pins on M5, VDD and VSS pins on M9, obstructions on M1 to M9
   * - einj.v
     - the final netlist with the 16 scan chains stitched
   * - einj_slow.lib, einj_typical.lib, einj_fast.lib
     - one timing view for each corner: SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
   * - einj_slow.spef, einj_fast.spef
     - the extracted parasitics at SS and FF (the rules are the same at every corner, so TT uses the SS file)
   * - einj_func.sdc, einj_shift.sdc, einj_mbist.sdc
     - the block's constraints for each mode, as the views were timed with them
   * - einj_insertion_slow.csv, einj_insertion_typical.csv, einj_insertion_fast.csv
     - the clock arrival that the port budgets count from, for each clock at that corner (section Clock insertion delay)
   * - einj_pins.csv
     - the pin table: name, direction, edge, layer, center (um) and index along the edge
   * - IR maps
     - for each rail (VDD, VSS), a PNG map and a CSV table of the static drop at 1.25 times the power-virus power

Each Liberty view is written in a session with only its own corner loaded, because with several corners loaded the fast view takes the slow corner's clock-to-output delay.
The views are written from the functional constraints without their set_driving_cell lines, so that no arc counts the driver of the clock ports.
Their arcs carry no on-chip variation, since an output arc at SS equals the flat run's late arrival divided by the late derate of 1.05.
The chip must therefore apply its own derates to the einj instances, as to its own cells.

Pins
====

All signal pins are M5 rectangles of 0.024 x 0.240 um on every third M5 track (0.144 um), centered on their edge.
The supply pins are the M9 straps of the block's mesh.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Edge
     - Pins
     - Order, west to east
   * - south
     - 2,052
     - lanes 0 to 7, the four control pins (rx_valid, rx_flit_start, tx_valid, tx_flit_start), then lanes 8 to 15. Each lane is rx_data[64l] to rx_data[64l+63] followed by tx_data[64l] to tx_data[64l+63].
   * - north
     - 121
     - scan_in, scan_en, test_mode, csr_addr, csr_req, csr_we, csr_wdata, core_rst_n, core_clk, reg_clk, reg_rst_n, csr_rdata, csr_ack, scan_out, each bus in ascending bit order
   * - west, east
     - 0
     -

The south row is the PHY's lane-major order, so a lane's 128 pins span 18.43 um and lane 0 starts 1.116 um from the west corner.
``einj_pins.csv`` holds the exact position of each pin, and ``make check-floorplan`` checks the layout and that table against the order above.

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

Clock insertion delay
=====================

The port budgets count from the clock arrival at one reference register for each clock, the register whose arrival lies nearest the mean of the register tree.
The chip therefore balances the PHY's flops to the early and late arrival of that register.
Each ``einj_insertion_CORNER.csv`` beside the Liberty view of its corner names the register and gives its early and late arrival as the flat timing reads it: from the clock edge at the input of a BUFx4 driving the clock port, with the 5% derates applied.
The root columns give the arrival at the input of the tree's root buffer, which is the share of that BUFx4 and of the pin's wire.
A chip that clocks the block otherwise adds its own early and late arrival at the clock pin to the figures less the root columns.

.. list-table::
   :header-rows: 1
   :widths: 14 12 20 20 34

   * - Clock
     - Corner
     - Early
     - Late
     - Of which at the root, early and late
   * - core_clk
     - SS
     - 314.1 ps
     - 370.1 ps
     - 3.7 and 5.3 ps
   * - core_clk
     - TT
     - 221.1 ps
     - 261.9 ps
     - 2.5 and 3.6 ps
   * - core_clk
     - FF
     - 171.3 ps
     - 198.8 ps
     - 2.1 and 2.9 ps
   * - reg_clk
     - SS
     - 78.2 ps
     - 92.0 ps
     - 6.0 and 7.4 ps
   * - reg_clk
     - TT
     - 55.4 ps
     - 64.9 ps
     - 4.0 and 4.9 ps
   * - reg_clk
     - FF
     - 42.5 ps
     - 49.5 ps
     - 3.1 and 3.7 ps

The views' min_clock_tree_path and max_clock_tree_path on each clock pin span the whole register tree (310.9 and 381.9 ps for core_clk at SS, at the slew of the BUFx4), so they are not the budgets' reference.
The port registers lie within 35.6 ps of the mean at SS (sign-off clocks, third whole sign-off run).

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
     - input delay 355 ps max and 0 min, from the mean clock arrival at the block's registers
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

Every input is budgeted for a BUFx4 driver and every output for a 2 fF load.
The PHY budgets assume that the PHY is the adjacent neighbor, clocked by core_clk within the chip's skew of the block's mean arrival.

Timed in a chip top by the Liberty views, with these budgets moved by the reference register's arrival on each side, the worst slack at the register ports and the receive hold agree with the flat run within 0.5 ps at SS, TT and FF.
The receive setup of this layout is 14.9 ps (SS) and 8.8 ps (FF) below the flat run's, because its input buffers lie up to 90 um from their pins and the view gives that whole route as one capacitance at the pin.
The flow now places every input buffer at its pin, and a layout built so agreed within 0.1 ps at the receive ports (record Liberty views against the flat layout, section Reference insertion, input buffers and reconvergence).
The transmit slack in the chip is below the flat run's by the flat run's clock reconvergence credit: 11.7 ps for setup and 18.7 ps for hold at SS, 11.3 and 6.1 ps at FF.
That credit is for the part of the tree that a transmit register shares inside the block with the reference register, which the PHY's flops do not share, so the Liberty figure is the one that the chip must meet.

Power and IR drop
=================

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Value
     - Run
   * - power of the virus workload at SS
     - 73.92 mW, 117 mA per rail at 0.63 V
     - sign-off power, third whole sign-off run
   * - regional virus estimate at 1.25 times
     - 127.0 mW, 201.6 mA per rail
     - ``make ir``
   * - of which the ten SRAMs (estimate)
     - 21.6 mW at 1.0 times
     - specification's figures of 2.5 and 0.8 mW a macro
   * - worst static drop at 1.25 times, VDD
     - 12.83 mV (2.04%)
     - ``make ir``, regional estimate
   * - worst static drop at 1.25 times, VSS
     - 13.47 mV (2.14%)
     - ``make ir``, regional estimate
   * - worst static drop at 1.0 times
     - 7.65 mV on VDD, 7.15 mV on VSS
     - sign-off ir, third whole sign-off run

M8 and M9 carry the block's power mesh, and the chip feeds it from bumps at a 50 um pitch placed over the block, VDD and VSS alternating in a checkerboard.
Signals route on M1 to M7, and the chip routes no signal over the block.
The block's share of the static drop is 3% per rail (18.9 mV at 0.63 V) at 1.25 times the virus power, counted from the bumps.
The block uses 13.47 mV of it, so 5.4 mV of the block's share is unused.
The drop of the package, the bumps and anything above them is outside this share and must be budgeted by the chip.
The IR maps in the views show where the drop lies, and the IR record of the block lists its three worst hot spots.

Scan
====

The block has 16 scan chains, from scan_in[i] to scan_out[i].
Chains 0 to 14 hold 759 or 760 core_clk flops each and chain 15 holds the 89 reg_clk flops, so no chain mixes the two clocks (floorplan check on the placed layout of the same build).
The chip shifts all 16 together at 100 MHz with scan_en = 1 and test_mode = 1.
scan_en opens every clock gate, and test_mode lets the reset pins drive the logic's reset directly, so the chip controls both resets from the pins in test.
The reset synchronizer flops and the ten macros are not on the chains.
The chains invert at every stage, because the scan flops have only an inverted output.
In functional operation scan_en and test_mode must be 0, and scan_out carries no meaning.

Memory BIST
===========

The ten macros are tested by March C- through the register port.
The host clears INJ_CTRL.ENABLE, writes 1 to BIST_CTRL.START, and polls STATUS until BIST_BUSY is 0 and BIST_DONE is 1.
BIST_FAIL then tells whether any macro failed, and BIST_RESULT names the failing macros.
A run makes 2,560 accesses at core_clk, so it takes a few microseconds.
Flits keep passing without injection during the run.
BIST leaves the masks, the program and the log undefined, so the host loads the masks and the program again before it enables injection.

Known limits
============

* The CRC reading (the byte order of the message and the placement of the remainder in bytes 242 to 249) follows Ports and registers, section Check code, and has not been compared with the generator matrix in Appendix K of PCI Express Base Specification, Revision 6.3.
* The SRAM timing views are typical only and carry a 10% derate at every corner, so every timing figure that passes through a macro is an estimate.
* The macro power figures are the specification's estimates, so the power and IR figures are estimates too.
* The block has 63,193 placed logic cells (third whole sign-off run), 26% over the specification's estimate of about 50,000, mostly hold buffers on scan hops.
* The Liberty views time the ports up to 30.6 ps more pessimistically than the flat layout, as stated under Port budgets.
* The latency is 9 cycles, equal to the limit, with no spare.
* Link widths are x16 and x8, normal and reversed. x4 is not supported.
* The log holds 256 entries. Later injections are counted but not logged.
