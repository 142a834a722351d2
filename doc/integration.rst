=================
Integration notes
=================

Itaugua-EINJ is hardened as one flat ASAP7 block, einj, of 297.648 x 139.860 um with ten SRAM macros.
The exerciser chip places two of them, one for each direction of the x16 link.
Each engine sits with its south edge against the PHY strip, receives the PHY's receive bus and drives the PHY's transmit bus.
The behavior at the ports is specified in Ports and registers, and the floorplan in Floorplan and power grid.
The block comes in two speed grades with the same outline and pins, a 1.125 GHz and a 1.2 GHz core clock, and the section Release 1.5 gives what differs for the chip between them.

Unless a row names another run, the figures below are the 1.125 GHz grade's and come from the release 1.4 layout, the base layers of commit 0f2929e with the changes of releases 1.2, 1.3 and 1.4 made in metal (record Release 1.4 runs).
``make views`` and ``make check-views`` on that layout gave the insertion delays and port slack, and its whole sign-off run and ``make ir`` on the same layout gave power and drop.

Release 1.2
===========

Release 1.2 adds bit 1 of INJ_CTRL, LOG_STOP, at address 0x0001 beside ENABLE.
With LOG_STOP at 1, injection stops while the log is full, so that every injected flit has its log entry. With LOG_STOP at 0 the block behaves as release 1.1.
Ports and registers gives the bit's rules, including the edge at which a write takes effect against traffic and what STATUS shows while injection is held.
Software that wrote INJ_CTRL with bit 1 set, which release 1.1 ignored, must write it as 0 to keep the behavior of release 1.1.

The change was made in metal on the release 1.2 base layers, which carry 36 clusters of spare cells.
Only wires and vias changed, on M1 to M6: 33 nets were routed again, and no cell was added, moved, resized or removed.
A chip that takes release 1.2 in place of release 1.1 takes every view again, because the base layers themselves changed when the spares were laid.
A chip that has taken the release 1.2 base layers and then takes the change needs the following.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - View
     - After the LOG_STOP change
   * - einj.lef, einj_pins.csv
     - unchanged, and the sign-off rebuilds both and compares them with the copies in views/ of the repository
   * - einj_func.sdc, einj_shift.sdc, einj_mbist.sdc
     - unchanged, as the constraints are
   * - einj.gds
     - take again: the metal and via layers up to M6 changed
   * - einj.v
     - take again: 14 spare cells joined the logic
   * - einj_slow.spef, einj_fast.spef
     - take again: 33 nets have new wires
   * - einj_slow.lib, einj_typical.lib, einj_fast.lib, insertion tables
     - take again: the LOG_STOP flop joined a leaf of the core clock tree, which moved the register that the port budgets count from, and its arrival by up to 0.7 ps at each corner
   * - IR maps
     - take again, from the new layout's power

Release 1.3
===========

Release 1.3 changes no function.
It puts the LOG_STOP flop on scan chain 8, in metal on the release 1.2 layout, and adds the scan chain table to the views (section Scan).
Only wires and vias changed: 7 nets were routed again, two spare cells joined the logic as the flop's scan mux, and no cell was added, moved, resized or removed.
A chip that has taken release 1.2 needs the following.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - View
     - After the scan change
   * - einj.lef, einj_pins.csv
     - unchanged, and rebuilt and compared by the sign-off as before
   * - einj_func.sdc, einj_shift.sdc, einj_mbist.sdc
     - unchanged
   * - einj_scan_chains.txt
     - new: chain 8 holds 761 flops, with LOG_STOP at position 659
   * - einj.gds, einj.v
     - take again: the metal and via layers changed, and two spares joined the logic
   * - einj_slow.spef, einj_fast.spef
     - take again: 7 nets have new wires
   * - einj_slow.lib, einj_typical.lib, einj_fast.lib, insertion tables
     - take again: the new wires moved the clock arrivals by up to 1.0 ps through coupling, which moved the register that the port budgets count from
   * - IR maps
     - take again, from the new layout's power

Release 1.4
===========

Release 1.4 clears FLIT_COUNT, INJECT_COUNT and ALIGN_ERROR_COUNT at the core's action of the write, as Ports and registers states for every written register.
Up to release 1.3 the counter cleared one core_clk edge later, so an increment that fell on the edge after the action was lost.
A read after a clear can now show one count more than release 1.3 gave, the increment on the edge after the action, and nothing else changes at the ports.

The change was made in metal on the release 1.3 layout.
Each counter's clear now comes from the decode of the write, which fed the clear's register, and that decode no longer takes the core reset, which the counters take themselves.
Only wires and vias changed: 10 nets were routed again, one spare inverter joined the logic, and no cell was added, moved, resized or removed.
The three registers that held the clears (``u_csr.clear_flit_count``, ``u_csr.clear_inject_count`` and ``u_csr.clear_align_error_count``) keep their places on chains and in the scan chain table, and still capture the decode, but nothing in the function reads them.
The OR gate that merged the reset into the decodes is left without loads.
Removing these cells would have needed a change of the base layers, so they stay.
The clear registers capture other values in test than in release 1.3, so scan patterns made from the release 1.3 netlist must be made again from the new one.
A chip that has taken release 1.3 needs the following.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - View
     - After the counter change
   * - einj.lef, einj_pins.csv, einj_scan_chains.txt
     - unchanged, and rebuilt and compared by the sign-off
   * - einj_func.sdc, einj_shift.sdc, einj_mbist.sdc
     - unchanged
   * - einj.gds, einj.v
     - take again: the metal and via layers changed, and one spare joined the logic
   * - einj_slow.spef, einj_fast.spef
     - take again: 10 nets have new wires
   * - einj_slow.lib, einj_typical.lib, einj_fast.lib, insertion tables
     - take again: the new wires moved arcs by up to 0.44 ps through coupling and changed the typical corner's reference register, whose arrivals moved by 0.5 ps; the port slack of every group and the SS and FF insertion tables are as in release 1.3
   * - IR maps
     - take again: they now come from the power of the virus alone (section Power and IR drop)

Release 1.5: the 1.2 GHz grade
==============================

Release 1.5 adds a second speed grade, einj_1200, with core_clk at 1.2 GHz (833.333 ps) in func and mbist.
It has the function of release 1.4, the same ten macros, the same outline and the same pin table (views/einj_pins.csv), so the chip can place either grade in the same place, and its abstract equals the 1.125 GHz grade's.
Its layout is its own, built from rtl/, so its netlist, parasitics, Liberty views, scan chain order and IR maps are its own.
``make grade-views`` writes its views into build/einj_1200/views, with the same files as the section Hand-off views lists, and views/einj_1200 keeps its abstract and scan chain table.
Unless a row names another run, the figures below come from the whole sign-off of signoff/einj_1200.toml with ``--record`` and the project's own checks on the grade's layout of commit d466104 (record Release 1.5 runs).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - For the chip
     - 1.125 GHz grade
     - 1.2 GHz grade
   * - core_clk in func and mbist
     - 888.889 ps
     - 833.333 ps
   * - reg_clk, shift clock
     - 8 ns, 10 ns
     - 8 ns, 10 ns
   * - PHY input and output delay
     - 355 ps
     - 355 ps
   * - scan ports in func and mbist
     - 266.7 ps
     - 250 ps
   * - throughput
     - 144 GB/s
     - 153.6 GB/s
   * - latency, 9 core_clk cycles
     - 8.0 ns
     - 7.5 ns
   * - core_rst_n and reg_rst_n, at least 4 reg_clk cycles
     - 32 ns
     - 32 ns
   * - both resets from power-up, core_clk cycles after reg_rst_n falls
     - 36
     - 39
   * - BIST run, 2,563 core_clk cycles
     - 2.278 us
     - 2.136 us
   * - core_clk insertion at the reference register, SS (early, late)
     - as in section Clock insertion delay
     - 369.2 and 429.8 ps
   * - core_clk insertion at the reference register, FF (early, late)
     - as in section Clock insertion delay
     - 193.7 and 225.8 ps
   * - port registers from the mean arrival
     - 33.5 ps, against 44.4 ps
     - 35.1 ps, against 41.7 ps
   * - transmit setup at SS by the Liberty view
     - +27.8 ps
     - +8.1 ps
   * - hold at FF, flat
     - +4.3 ps
     - +7.1 ps
   * - power of the virus at SS
     - 113.67 mW
     - 123.88 mW, 196.6 mA per rail at 0.63 V
   * - macro power estimates
     - 2.5 and 0.8 mW
     - 2.67 and 0.86 mW
   * - static drop at virus power (sign-off)
     - 8.72 mV on VDD, 9.78 mV on VSS
     - 10.5 mV on VDD, 11.7 mV on VSS
   * - static drop at 1.25 times, workload case
     - 10.97 mV on VDD, 13.04 mV on VSS
     - 13.32 mV on VDD, 15.60 mV on VSS
   * - static drop at 1.25 times, regional case
     - 13.52 mV on VDD, 13.24 mV on VSS
     - 14.73 mV on VDD, 13.32 mV on VSS
   * - scan chains
     - 16, lengths as views/einj_scan_chains.txt
     - 16, lengths as views/einj_1200/einj_scan_chains.txt (759 or 760 on chains 0 to 14, 89 on chain 15)

The block uses at most 15.60 mV of the 18.9 mV budget in the 1.2 GHz grade, so at least 3.3 mV of the block's share is unused, against 5.3 mV in the 1.125 GHz grade.
The three worst spots of the workload case lie in the lane band at the south edge on VDD (13.32, 12.88 and 12.39 mV, under clock gates and buffers of S0 and S8) and on VSS at a transmit port buffer (15.60 mV) and in the bank row (14.37 and 13.94 mV).
Scan patterns of the 1.125 GHz grade do not apply to the 1.2 GHz grade, whose chains hold other registers in another order.
Its 540 spare cells are laid by the same script over the same units, and none is in use.

Release 1.6: the 1.2 GHz grade laid out again
=============================================

Release 1.6 changes no function and no view that places the block: the 1.2 GHz grade keeps its RTL, outline, pin table (views/einj_pins.csv) and abstract (views/einj_1200/einj.lef), so a chip that took release 1.5 takes release 1.6 in the same place.
Its layout is new, so its netlist, parasitics, Liberty views, insertion delays, scan chain order and IR maps are new.
views/einj_1200 now keeps the grade's Liberty views for the three corners and their insertion tables beside its abstract and scan chain table, and the sign-off compares each with the one that the layout rebuilds.
Unless a row names another run, the figures come from the whole sign-off of signoff/einj_1200.toml and the project's own checks on the grade's layout g16 (record Release 1.6 runs); the release 1.5 figures are those of the section above.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - For the chip, 1.2 GHz grade
     - Release 1.5
     - Release 1.6
   * - core_clk insertion at the reference register, SS (early, late)
     - 369.2 and 429.8 ps
     - 320.6 and 378.6 ps
   * - core_clk insertion at the reference register, TT (early, late)
     - 255.9 and 299.5 ps
     - 226.8 and 265.4 ps
   * - core_clk insertion at the reference register, FF (early, late)
     - 193.7 and 225.8 ps
     - 173.4 and 202.7 ps
   * - port registers from the mean arrival, at SS
     - S0 -14.5 to +35.0 ps, S8 -7.2 to +28.1 ps
     - S0 -7.7 to +20.7 ps, S8 -23.9 to +6.6 ps
   * - receive ports by the Liberty view, setup at SS and hold at FF
     - +60.6 and +15.6 ps
     - +68.6 and +12.1 ps
   * - transmit ports by the Liberty view, setup at SS and hold at FF
     - +8.1 and +21.3 ps
     - +43.8 and +19.5 ps
   * - register port by the Liberty view, hold at FF
     - +8.6 ps
     - +6.0 ps
   * - hold at FF, flat
     - +7.1 ps
     - +5.0 ps
   * - power of the virus at SS
     - 123.88 mW
     - 121.46 mW, 192.8 mA per rail at 0.63 V
   * - static drop at virus power (sign-off)
     - 10.5 mV on VDD, 11.7 mV on VSS
     - 9.84 mV on VDD, 10.9 mV on VSS
   * - static drop at 1.25 times, workload case
     - 13.32 mV on VDD, 15.60 mV on VSS
     - 12.35 mV on VDD, 13.81 mV on VSS
   * - static drop at 1.25 times, regional case
     - 14.73 mV on VDD, 13.32 mV on VSS
     - 14.97 mV on VDD, 13.45 mV on VSS
   * - scan chains
     - 16, views/einj_1200/einj_scan_chains.txt of release 1.5
     - 16, in a new order, views/einj_1200/einj_scan_chains.txt (759 or 760 registers on chains 0 to 14, 89 on chain 15)

The insertion delay is about 50 ps shorter at SS, so a chip top that balanced its tree to release 1.5's must balance it again to the new insertion tables.
S8 is clocked about 12 ps before the mean at SS, which gives the transmit ports 35.7 ps more setup by the view and takes 8.1 ps of their hold at SS and 1.8 ps at FF; the receive pins keep their budgets from the same mean.
The block uses at most 14.97 mV of the 18.9 mV budget, so at least 3.9 mV of its share is unused.
Scan patterns of release 1.5 do not apply, because the chains hold the registers in another order.
From release 1.7 the shift mode times scan_en from its pin at the shift clock, with 3 ns of input delay against core_clk and the shift period as the bound into the reg_clk registers, in both grades and in the wide-bank derivative; func and mbist hold it at 0. The released layouts meet it unchanged (record Release 1.7 runs, section Shift mode and scan_en).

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
   * - einj_scan_chains.txt
     - the scan chain table (section Scan)
   * - einj_ir_vdd.png, einj_ir_vss.png, einj_ir_vdd.csv, einj_ir_vss.csv
     - the IR maps: for each rail, a picture and a table (x_um, y_um, drop_mv in 2 um bins) of the static drop at 1.25 times the power-virus workload's power of each instance, with the macros at the specification's estimates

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
     - active low, asserted asynchronously, held for at least 4 reg_clk cycles (32 ns), also when it is asserted alone
   * - reg_rst_n
     - active low, asserted asynchronously, held for at least 4 reg_clk cycles (32 ns)

The block contains no clock mux and no divider, so the chip selects the shift clock in front of both clock ports.
The two resets can be applied separately or together, in any order.
A core reset alone leaves the register port working, and a register reset alone leaves traffic and injection running.
The PHY should start no flit before the core reset has ended, at the edge given in Ports and registers, section Resets.

Clock insertion delay
=====================

The port budgets count from the clock arrival at one reference register for each clock, the register whose arrival lies nearest the mean of the register tree.
The chip therefore balances the PHY's flops to the early and late arrival of that register.
Each ``einj_insertion_CORNER.csv`` beside the Liberty view of its corner names the register and gives its early and late arrival as the flat timing reads it: from the clock edge at the input of a BUFx4 driving the clock port, with the 5% derates applied.
The table gives the 1.125 GHz grade's figures on its release 1.9 layout (``make views`` of build/balance); the reg_clk figures include the delay chain at the root of its tree (section Release 1.9).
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
     - 347.9 ps
     - 407.9 ps
     - 13.1 and 15.7 ps
   * - core_clk
     - TT
     - 243.9 ps
     - 284.5 ps
     - 8.8 and 10.6 ps
   * - core_clk
     - FF
     - 185.6 ps
     - 215.7 ps
     - 6.9 and 8.2 ps
   * - reg_clk
     - SS
     - 328.7 ps
     - 383.8 ps
     - 4.9 and 6.1 ps
   * - reg_clk
     - TT
     - 223.3 ps
     - 259.6 ps
     - 3.2 and 4.0 ps
   * - reg_clk
     - FF
     - 164.3 ps
     - 190.2 ps
     - 2.4 and 3.0 ps

The views' min_clock_tree_path and max_clock_tree_path on each clock pin span the whole register tree, so they are not the budgets' reference.
The port registers lie within 33.5 ps of the mean at SS (sign-off clocks, whole sign-off run of release 1.3).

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

Timed in a chip top by the Liberty views, with these budgets moved by the reference register's arrival on each side, the worst slack of every port group agrees with the flat run within 1.4 ps at SS and FF once the flat run's clock reconvergence credit is taken out.
That credit is 20.1 ps for setup and 14.5 ps for hold of the transmit ports at SS, and 11.5 and 7.9 ps at FF, and no other group has any.
It is for the part of the tree that a transmit register shares inside the block with the reference register, which the PHY's flops do not share, so the Liberty figure is the one that the chip must meet: 27.8 ps of setup and 63.9 ps of hold slack at SS, and 225.7 and 25.7 ps at FF (make check-views; the method is in the record Liberty views against the flat layout).
Every input has a buffer at its pin, so the view's pin capacitance is that of one short net.

Power and IR drop
=================

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Value
     - Run
   * - power of the virus at SS, from its first to its last egress beat
     - 113.67 mW, 180 mA per rail at 0.63 V
     - sign-off power, whole sign-off run of release 1.4
   * - virus power at 1.25 times, macros at the estimates
     - 95.3 mW, 151.2 mA per rail
     - ``make ir``, workload case
   * - regional virus estimate at 1.25 times
     - 127.0 mW, 201.6 mA per rail
     - ``make ir``, regional case
   * - worst static drop at 1.25 times, workload case
     - 10.97 mV (1.74%) on VDD, 13.04 mV (2.07%) on VSS
     - ``make ir``
   * - worst static drop at 1.25 times, regional case
     - 13.52 mV (2.15%) on VDD, 13.24 mV (2.10%) on VSS
     - ``make ir``
   * - worst static drop at 1.0 times
     - 8.72 mV on VDD, 9.78 mV on VSS
     - sign-off ir, whole sign-off run of release 1.4

Up to release 1.3 the sign-off counted power over the whole workload run, of which the virus is about a quarter, and gave 73.47 mW, with 6.11 and 7.53 mV in the workload case. From release 1.4 it counts the virus alone.
The sign-off's power adds the macro estimates to the macros' own Liberty power, while the IR script replaces that power with the estimates, so the workload case is the lower figure.
The regional case spreads 80 mW of logic by cell area and is kept as a bound above the workload.

M8 and M9 carry the block's power mesh, and the chip feeds it from bumps at a 50 um pitch placed over the block, VDD and VSS alternating in a checkerboard.
Signals route on M1 to M7, and the chip routes no signal over the block.
The block's share of the static drop is 3% per rail (18.9 mV at 0.63 V) at 1.25 times the virus power, counted from the bumps.
The block uses at most 13.04 mV of it in the workload case and 13.52 mV in the regional case, so at least 5.3 mV of the block's share is unused.
The drop of the package, the bumps and anything above them is outside this share and must be budgeted by the chip.
The IR maps in the views show where the drop lies, and the IR record of the block lists its three worst hot spots.

Scan
====

The block has 16 scan chains, from scan_in[i] to scan_out[i], with 11,489 flops in all.
The chip shifts all 16 together at 100 MHz with scan_en = 1 and test_mode = 1.
scan_en opens every clock gate, and test_mode lets the reset pins drive the logic's reset directly, so the chip controls both resets from the pins in test.
The reset synchronizer flops, the unused spare flops and the ten macros are not on the chains.
The chains invert at every stage, because the scan flops have only an inverted output.
In functional operation scan_en and test_mode must be 0, and scan_out carries no meaning.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Clock
     - Flops each
     - scan_out after the last shift
   * - 0
     - core_clk
     - 759
     - inverted
   * - 1 to 7, 9 to 14
     - core_clk
     - 760
     - not inverted
   * - 8
     - core_clk
     - 761
     - inverted
   * - 15
     - reg_clk
     - 89
     - inverted

Since release 1.3 the LOG_STOP flop (spare_event_log_02_dff_1) is on chain 8, at position 659 counted from scan_in[8], between u_mbist.we_q and u_csr.ack_rdata_q[11].
A plain flop without a scan input, it takes its D through a scan mux of spare cells (an AO22 with an inverter on scan_en), so it shifts and captures as the scan flops do.
It stores the value of LOG_STOP.

The scan chain table, ``einj_scan_chains.txt`` among the views, gives for each chain its scan_in, scan_out, clock, length and whether scan_out is inverted, and for each position the flop's instance and whether the bit that it stores is the complement of the bit applied at scan_in.
It is written from the final netlist by ``scripts/scan_table.py``, which traces the chains from the ports.
``make scan-shift`` takes the order from the table and fails where the netlist differs from it.

Memory BIST
===========

The ten macros are tested by March C- through the register port.
The host clears INJ_CTRL.ENABLE, writes 1 to BIST_CTRL.START, and polls STATUS until BIST_BUSY is 0 and BIST_DONE is 1.
BIST_FAIL then tells whether any macro failed, and BIST_RESULT names the failing macros.
A run makes 2,560 accesses at core_clk and ends 2,563 cycles after its start, about 2.3 us.
Flits keep passing without injection during the run.
BIST leaves the masks, the program and the log undefined, so the host loads the masks and the program again before it enables injection.

Known limits
============

* The CRC reading makes three choices (byte 0 as the highest power of the message, the remainder placed from its highest coefficient down in bytes 242 to 249, and bit k of each byte as the coefficient of alpha^k), which follow Ports and registers, section Check code, and have not been compared with the generator matrix in Appendix K of PCI Express Base Specification, Revision 6.3. A confirmed reading changes the generated package only.
* The SRAM timing views are typical only and carry a 10% derate at every corner, so every timing figure that passes through a macro is an estimate.
* The macro power figures are the specification's estimates, so the power and IR figures are estimates too.
* The block has 54,130 placed logic cells, 540 of them spares (census of the release 1.2 base), 8% over the specification's estimate of about 50,000. Release 1.1 had 53,992 and release 1.0 65,245.
* Hold inside the block is +4.3 ps at FF at its worst, because the flow's repairs aim only at the 6 ps that cover the difference between their estimates and the sign-off. A chip that times the block flat must see that margin with its own clock arrival at core_clk.
* The sign-off's flat port check credits the transmit ports with clock reconvergence on the block's own tree, 20.1 ps at SS in the flat run of make check-views, which the chip does not get, as stated under Port budgets.
* The clock tree's worst pin at SS is 55.5 ps against the limit of 60 ps.
* The latency is 9 cycles, equal to the limit, with no spare.
* Link widths are x16 and x8, normal and reversed. x4 is not supported.
* The log holds 256 entries. With LOG_STOP at 0, later injections are counted but not logged, and with LOG_STOP at 1 injection stops until the log restarts or LOG_STOP is cleared.

Release 1.7: the wide-bank derivative
=====================================

The wide-bank derivative, einj_wide, holds the mask store in four fakeram7_256x256 macros in place of the eight fakeram_256x128 banks, with the function, register map, latency, throughput, core clock (1.125 GHz), program and log SRAMs, outline, pin table (views/einj_pins.csv) and abstract (views/einj.lef) of the 1.125 GHz grade, so a chip takes it in the same place with the same software.
Its layout is its own, so its netlist, parasitics, Liberty views (views/einj_wide), insertion delays, scan chain table (views/einj_wide/einj_scan_chains.txt) and IR maps are its own.
Unless a row names another run, the figures come from the whole sign-off of signoff/einj_wide.toml with ``--record`` and the project's own checks on its layout w5 (record Release 1.7 runs); the 1.125 GHz grade's are those of its release 1.4 layout.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - For the chip
     - 1.125 GHz grade
     - Wide-bank derivative
   * - macros
     - 8 fakeram_256x128 (16.72 x 84 um), 2 fakeram7_256x32
     - 4 fakeram7_256x256 (33.25 x 84 um), 2 fakeram7_256x32
   * - macro power estimates of the specification
     - 2.5 mW a bank, 0.8 mW a small SRAM
     - 5.0 mW a macro, 0.8 mW a small SRAM
   * - BIST_RESULT bits 0 to 7
     - bank k
     - column k mod 2 (lower, upper) of macro k/2
   * - core_clk insertion at the reference register, SS (early, late)
     - 347.4 and 408.4 ps
     - 384.4 and 448.4 ps
   * - core_clk insertion at the reference register, TT (early, late)
     - 243.9 and 284.6 ps
     - 268.1 and 312.9 ps
   * - core_clk insertion at the reference register, FF (early, late)
     - 185.1 and 216.2 ps
     - 203.5 and 235.9 ps
   * - port registers from the mean arrival, at SS
     - 33.5 ps, against 44.4 ps
     - 28.7 ps, against 44.4 ps
   * - receive ports by the Liberty view, setup at SS and hold at FF
     - +95.4 and +4.1 ps
     - +96.7 and +7.7 ps
   * - transmit ports by the Liberty view, setup at SS and hold at FF
     - +27.8 and +25.7 ps
     - +35.0 and +15.7 ps
   * - hold at FF, flat
     - +4.3 ps
     - +3.1 ps (+0.016 ps at SS)
   * - power of the virus at SS
     - 113.67 mW
     - 103.35 mW
   * - static drop at virus power (sign-off)
     - 8.72 mV on VDD, 9.78 mV on VSS
     - 8.73 mV on VDD, 8.70 mV on VSS
   * - static drop at 1.25 times, workload case
     - 10.97 mV on VDD, 13.04 mV on VSS
     - 11.30 mV on VDD, 11.70 mV on VSS
   * - static drop at 1.25 times, regional case
     - 13.52 mV on VDD, 13.24 mV on VSS
     - 12.51 mV on VDD, 11.48 mV on VSS
   * - scan chains
     - 16, views/einj_scan_chains.txt
     - 16, views/einj_wide/einj_scan_chains.txt (760 or 761 registers on chains 0 to 14, 89 on chain 15)

The insertion delay is about 37 ps longer at SS than the 1.125 GHz grade's, so a chip top balanced to that grade must balance again to the derivative's insertion tables.
Power is 10.3 mW lower, because four macros replace eight: the sign-off counts each macro's Liberty energy (26.6 mW against 37.5 mW) beside the same 20 mW of estimates for the mask store. The standard cells draw 55.18 mW against 54.61 mW.
The workload's hot spots stay in the lane band along the south edge on both rails, under clock and repair buffers of the port stages (three worst of each rail in record Release 1.7 runs); none lies under a macro.
The block uses at most 12.51 mV of the 18.9 mV budget, so at least 6.4 mV of its share is unused.
Register writes to the mask window take one more core_clk edge inside the block (a read-modify-write), which no access at the register port can see.
Scan patterns and BIST diagnosis of the 1.125 GHz grade do not apply: the chains hold other registers in another order, and a failing BIST_RESULT bit names a column of a wide macro.

Release 1.8: the west-edge derivative
=====================================

The west-edge derivative, einj_west, is the 1.125 GHz grade for a chip whose PHY strip runs along the block's west side: the same RTL, function, register map, latency, throughput, clocks, modes, macros and port budgets, on the released die turned a quarter clockwise.
Its layout is its own, so its outline, pin table (views/einj_west/einj_pins.csv), abstract (views/einj_west/einj.lef), Liberty views and insertion tables (views/einj_west), scan chain table (views/einj_west/einj_scan_chains.txt), netlist, parasitics and IR maps are its own.
Unless a row names another run, the figures come from the whole sign-off of signoff/einj_west.toml with ``--record`` and the project's own checks on its layout w7 (record Release 1.8 runs); the 1.125 GHz grade's are those of its release 1.4 layout.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - For the chip
     - 1.125 GHz grade
     - West-edge derivative
   * - die
     - 297.648 x 139.860 um
     - 139.860 x 297.540 um (41,614 um2)
   * - PHY pins
     - south edge, M5, every third track, lane 0 at the west end
     - west edge, M4, every third track, lane 0 at the north end
   * - register, clock, reset and test pins
     - north edge, M5, centred
     - east edge, M4, centred 199.0 um from the south edge, north to south in the released order
   * - core_clk insertion at the reference register, SS (early, late)
     - 347.4 and 408.4 ps
     - 331.5 and 399.2 ps
   * - core_clk insertion at the reference register, TT (early, late)
     - 243.9 and 284.6 ps
     - 233.8 and 280.6 ps
   * - core_clk insertion at the reference register, FF (early, late)
     - 185.1 and 216.2 ps
     - 179.2 and 213.0 ps
   * - port registers from the mean arrival, at SS
     - 33.5 ps, against 44.4 ps
     - 37.0 ps, against 44.4 ps
   * - receive ports by the Liberty view, setup at SS and hold at FF
     - +95.4 and +4.1 ps
     - +64.8 and +5.8 ps
   * - transmit ports by the Liberty view, setup at SS and hold at FF
     - +27.8 and +25.7 ps
     - +27.2 and +18.4 ps
   * - hold at FF, flat
     - +4.3 ps
     - +3.2 ps (scan_in[6])
   * - power of the virus at SS
     - 113.67 mW
     - 111.47 mW
   * - static drop at virus power (sign-off)
     - 8.72 mV on VDD, 9.78 mV on VSS
     - 12.5 mV on VDD, 11.7 mV on VSS
   * - static drop at 1.25 times, workload case
     - 10.97 mV on VDD, 13.04 mV on VSS
     - 15.24 mV on VDD, 14.23 mV on VSS
   * - static drop at 1.25 times, regional case
     - 13.52 mV on VDD, 13.24 mV on VSS
     - 16.89 mV on VDD, 17.52 mV on VSS
   * - scan chains
     - 16, views/einj_scan_chains.txt
     - 16, views/einj_west/einj_scan_chains.txt (759 or 760 registers on chains 0 to 14, 89 on chain 15)

The chip places the derivative with its PHY edge facing west and routes the PHY bus to M4 pins 0.144 um apart; the pin table counts order from the south end on the west and east edges.
Its insertion delay is within 16 ps of the 1.125 GHz grade's at every corner, but a chip top balanced to that grade must read the derivative's own insertion tables.
Its standard cells draw 52.78 mW of virus power against the grade's 54.61 mW, and the macros the same.
The drop is higher than the grade's on both rails: every hot spot lies in the port strip along the west edge, whose rails are fed from one side by the first M5 pair 5.64 um into the core, so that no strap's via stacks take the PHY pins' M4 escapes; the regional case leaves 1.4 mV of the 18.9 mV budget. A chip that adds its own drop in that strip must count from these figures.
Scan patterns of the 1.125 GHz grade do not apply: the chains hold the same registers in another order. BIST_RESULT bits keep the released meaning, bank k.

Release 1.9: register crossing and shift capture
================================================

Release 1.9 changes the layouts of all four configurations and no function.
It asks two things of the chip.

* Each reset pin, core_rst_n alone too, is held low for at least 4 reg_clk cycles (32 ns). A shorter core reset can let the core serve a read again while the register side takes its first read data (Ports and registers, Resets, Minimum length).
* In scan capture both clock ports still take the one shift clock, and the block meets hold on every path between them, so the chip masks none of these registers.

Each layout has a chain of a BUFx4 and three or four delay cells between the reg_clk port and its tree, which brings the reg_clk registers to about the core_clk insertion, and delay cells as the input buffers of the register port.
The register port's budgets count from the mean reg_clk arrival, as before, so a chip top that clocks its register master from the block's insertion tables sees the same budgets; one that balanced its reg_clk tree to release 1.8's figures must balance it again, 123 to 147 ps later at FF and 252 to 301 ps later at SS.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - View
     - In release 1.9
   * - einj.lef, einj_pins.csv, einj_scan_chains.txt
     - unchanged in every configuration, and the sign-off rebuilds and compares them
   * - einj_shift.sdc
     - take again: the paths between core_clk and reg_clk are timed as paths of one clock, with no crossing exception
   * - einj_func.sdc, einj_mbist.sdc
     - the same constraints, read from constraints/einj_resets.sdc and constraints/einj_crossings.sdc
   * - einj_slow.lib, einj_typical.lib, einj_fast.lib, insertion tables
     - take again: the reg_clk arrival and the register port's arcs moved with the chain
   * - einj.gds, einj.v, SPEF
     - take again: 4 or 5 chain cells, 1 to 19 hold cells and about 50 resized input buffers in each layout

reg_clk insertion at the reference register, early and late, before and after the chain:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Configuration
     - SS
     - TT
     - FF
   * - 1.125 GHz grade, release 1.4 layout
     - 76.7 and 90.1 ps
     - 54.3 and 63.6 ps
     - 41.5 and 48.5 ps
   * - 1.125 GHz grade, release 1.9
     - 328.7 and 383.8 ps
     - 223.3 and 259.6 ps
     - 164.3 and 190.2 ps
   * - 1.2 GHz grade, release 1.9
     - 340.6 and 399.8 ps
     - 231.6 and 270.5 ps
     - 171.1 and 199.3 ps
   * - wide-bank derivative, release 1.9
     - 375.6 and 442.5 ps
     - 256.1 and 300.0 ps
     - 189.9 and 221.6 ps
   * - west-edge derivative, release 1.9
     - 374.7 and 439.7 ps
     - 254.4 and 296.8 ps
     - 187.4 and 217.8 ps

Before the chain the reg_clk reference register stood at 73.5 to 82.9 ps (late, 86.3 to 98.0 ps) at SS and 39.9 to 45.9 ps (late, 46.6 to 54.1 ps) at FF in the four configurations.
The core_clk insertion moved by at most 1.1 ps, through the new wires' coupling and a change of reference register, and each configuration's insertion tables give it.
By the Liberty views the register port's inputs hold by +6.8, +6.1, +6.1 and +6.0 ps at FF (1.125 GHz grade, 1.2 GHz grade, wide-bank and west-edge derivatives), and the views stay within 1.4 ps of the flat timing at every port group (make check-views on each release 1.9 layout).
Power, drop, skew and the other figures of the release 1.9 layouts stand in the README's table Release 1.9; virus power moved by at most 0.24 mW (the 1.2 GHz grade's, +0.2%).
