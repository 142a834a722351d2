==========================
Itaugua-EINJ specification
==========================

Design
======

Itaugua-EINJ is the flit-mode error-injection engine of a PCIe 6.0 and CXL protocol exerciser.
It sits in one direction of an x16 link at 64 GT/s, between the PHY's receive and transmit buses, and the exerciser chip carries two of them, one for each direction.
Every 256-byte flit passes from rx_data to tx_data with the same latency of 9 core_clk cycles, whatever the flit, the injection mode and the link width, so the link's replay timers see no change.
When its injection program selects a flit, the engine XORs one of 128 stored 2,048-bit masks onto it and patches the check fields as the injection mode requires.
The error is then corrected by FEC, caught by the CRC or silent.

The datapath runs on core_clk at 1.125 GHz, or at 1.2 GHz in the block's second speed grade, and moves 128 bytes a cycle, which is half a flit at x16.
At x8 it moves a quarter flit a cycle on eight lanes, so every byte has the same latency at both widths.
A register port on reg_clk (125 MHz, asynchronous to core_clk) loads the masks and the program, reads the log and counters, and starts memory BIST.
What is seen at the ports and registers, including the check code and every outcome where requests meet, is specified in Ports and registers.
This document gives the structure, timing and budgets behind it.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 12 12 15 15 46

   * - Clock
     - Port
     - Period, 1.125 GHz grade
     - Period, 1.2 GHz grade
     - Drives
   * - core_clk
     - core_clk
     - 888.889 ps (1.125 GHz)
     - 833.333 ps (1.2 GHz)
     - datapath, aligner, scheduler, mask store, check delta, event log, memory BIST, the core side of the register crossing and all ten SRAMs
   * - reg_clk
     - reg_clk
     - 8 ns (125 MHz)
     - 8 ns (125 MHz)
     - register port, ID register and the register side of the crossing
   * - shift clock
     - core_clk and reg_clk
     - 10 ns (100 MHz)
     - 10 ns (100 MHz)
     - every scan flop, in shift mode only

The two functional clocks are asynchronous.
In shift mode the chip drives both clock ports with its 100 MHz shift clock, so the block contains no clock mux and no divider.

Each domain has its own reset pin (core_rst_n, reg_rst_n), active low and asserted asynchronously.
It enters einj_reset_sync, where it clears a two-flop synchronizer at once and is released through it.
Two more flops in the same domain follow the synchronizer, and their output is the synchronous reset of all other logic in the domain.
Assertion and release therefore both reach the logic as timed signals, and no register sees half a reset.
Only the synchronizer flops have an asynchronous clear.
In test mode (test_mode = 1) the reset pin drives the logic's reset directly in place of the synchronizer.
What each reset clears and the minimum length of each are given in Ports and registers, section Resets.

Accesses from the register port that reach core_clk state cross by a four-phase level handshake.
A request level runs from reg_clk to core_clk and an acknowledge level runs back, each reset to 0 in its own domain and received through a two-flop synchronizer.
The address and data are held from request to acknowledge.
The core acts on a rising request, and the register side raises no new request until the acknowledge has fallen.
A toggle handshake is not used, because a reset of one side alone changes the toggle parity and then either acknowledges a lost access or repeats the last one.
Link configuration, injection enable and BIST start cross by the same handshake.

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 8 20 20 30 22

   * - Mode
     - Clocks, 1.125 GHz grade
     - Clocks, 1.2 GHz grade
     - Held by case analysis
     - Use
   * - func
     - core_clk 888.889 ps, reg_clk 8 ns
     - core_clk 833.333 ps, reg_clk 8 ns
     - scan_en = 0, test_mode = 0
     - normal operation
   * - shift
     - core_clk 10 ns, reg_clk 10 ns
     - core_clk 10 ns, reg_clk 10 ns
     - test_mode = 1
     - scan shift and capture at the shift clock
   * - mbist
     - core_clk 888.889 ps, reg_clk 8 ns
     - core_clk 833.333 ps, reg_clk 8 ns
     - scan_en = 0, test_mode = 0, u_mbist active_q = 1
     - memory BIST at speed

In mbist mode the single flop active_q in u_mbist steers every SRAM input mux to the BIST controller, so its output pin is held at 1.
In shift mode both clock ports carry the shift clock, so the paths between core_clk and reg_clk registers are timed as paths of one clock, setup and hold, and the crossing bounds of func and mbist are left out.
scan_en is timed from its pin with the scan ports' budget (3 ns of the 10 ns shift clock) against core_clk, because the tester changes it between the last shift and capture with the shift clock running.
Shift mode therefore times both the shift paths and the capture paths at the shift clock.
Every clock in every mode gets 27 ps of setup and 8 ps of hold uncertainty, a 5% derate on cells and nets, and a 10% derate on the SRAMs, whose Liberty views are typical only.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 20 44 12 24

   * - Module
     - Function
     - Cells (estimate)
     - Region
   * - einj_rx_xbar
     - de-stripes 16 lanes of 64 bits into flit byte order, x16 or x8, normal or reversed
     - 3,000
     - lane band
   * - einj_flit_align
     - beat and flit position from rx_flit_start and rx_valid, alignment errors
     - 300
     - lane band, center
   * - einj_sched
     - program entries, flit-type match, repeat count, decision
     - 1,500
     - lane band center and program SRAM
   * - einj_mask_store
     - eight bank wrappers, read addressing, BIST muxes
     - 600
     - bank row
   * - einj_mask_xor
     - 1,024-bit mask XOR, gated by the decision and the mode
     - 1,100
     - lane band
   * - einj_check_delta
     - column partials, reduction, position correction, CRC and FEC delta, patch
     - 18,000
     - bank channels and lane band
   * - einj_tx_xbar
     - re-stripes flit byte order onto the lanes, the mirror of einj_rx_xbar
     - 3,000
     - lane band
   * - einj_event_log
     - log of injected flits and the counters
     - 1,500
     - beside the log SRAM
   * - einj_csr
     - register port, register file and the crossing
     - 2,000
     - north center
   * - einj_mbist
     - March C- on all ten macros
     - 2,500
     - north center and bank channels
   * - stage registers
     - nine stages of 1,024 bits, inside the units above
     - 9,300
     - lane band

Every kit cell that the RTL names is held in a wrapper: einj_sram_256x128 (fakeram_256x128), einj_sram_256x32 (fakeram7_256x32), einj_clock_gate (ICGx1_ASAP7_75t_R), einj_sync and einj_reset_sync.
The check code constants are generated into the package einj_code_pkg by scripts/gen_code_pkg.py.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 16 28 8 48

   * - Memory
     - Macro
     - Count
     - Content
   * - mask banks
     - fakeram_256x128 (16.72 x 84 um)
     - 8
     - 128 masks of 2,048 bits, at address 2 x mask + half
   * - program
     - fakeram7_256x32 (8.36 x 42 um)
     - 1
     - 256 program entries
   * - log
     - fakeram7_256x32
     - 1
     - one entry for each injected flit, up to 256

All ten are single-port.
Bank k holds, for each mask and half, the 16 bytes that travel on lanes 2k and 2k+1 at x16 normal, so the eight banks read together give the mask half in the same lane layout as rx_data, and each bank's read data lands in its own part of the lane band.
The exact bit mapping is in Ports and registers, section Mask word mapping.
The macros have no write mask, so the register port fills a 96-bit staging register with words 0 to 2 and writes the full 128-bit word when word 3 arrives.

The scheduler reads the program SRAM and the event log writes the log SRAM only while injection is enabled.
The register port reaches the program, log and mask SRAMs only while injection is disabled and BIST is idle, so a functional access and a register access never meet on one macro.

With INJ_CTRL.LOG_STOP set, the register block holds the scheduler's enable while LOG_COUNT is 256, so the scheduler neither decides an injection nor fetches an entry, and its current entry stays.
LOG_COUNT counts an injection at the edge after the one at which its decision is registered, and a complete flit takes at least two cycles, so the next decision always sees the count.
The bit came with release 1.2 as a change in metal on the spare cells of the base layers (Floorplan and power grid, section Spare cells).
Release 1.3 put its flop on scan chain 8 in metal, through a scan mux of two more spare cells (Integration notes, section Scan).

The kit's simulation models OR a write into the old word and return unknown read data after a cycle with ce_in low.
The project's own models in sim/ replace the word on a write, keep the unknown read data after a cycle with ce_in low, and are used in every simulation.
The design uses read data only in the cycle right after a read with ce_in high.
For that reason every valid beat in S3 reads all eight banks while injection is enabled, and at x8 each half is read twice, once for each of its quarters.

Pipeline and latency
====================

Edge e below is the core_clk edge that captures a stage.
Flit n's first beat is sampled into S0 at edge 0, and at x16 its second beat follows one edge behind it through every stage.
S0 captures the receive pins directly and S8 drives the transmit pins directly.
The crossbar sits between S0 and S1, the mask XOR between S4 and S5, and the patch of the check fields shares the last stage with the egress crossbar, between S7 and S8.

.. list-table:: x16, back-to-back flits
   :header-rows: 1
   :widths: 8 18 22 52

   * - Edge
     - Beat 0
     - Beat 1
     - Decision, mask and check path
   * - 0
     - S0
     -
     - flit n-1's decision has set the current program entry, whose mask index flit n reads
   * - 1
     - S1
     - S0
     -
   * - 2
     - S2
     - S1
     - flit n's decision is registered from its DLP bytes, tapped from beat 1 in S0
   * - 3
     - S3
     - S2
     - half 0 address (2 x mask) presented to all eight banks in the following cycle
   * - 4
     - S4
     - S3
     - banks capture the half 0 read, half 1 address presented
   * - 5
     - S5 (mask XORed)
     - S4
     - banks capture the half 1 read, half 0 column partials registered
   * - 6
     - S6
     - S5 (mask XORed)
     - half 1 column partials registered, half 0 partials reduced and corrected
   * - 7
     - S7
     - S6
     - CRC delta (64 bits) and mask FEC partial (48 bits) registered
   * - 8
     - S8, on tx_data
     - S7, patched in the following cycle
     - FEC delta registered
   * - 9
     - sampled by the PHY
     - S8, on tx_data
     -
   * - 10
     -
     - sampled by the PHY
     -

At x8 the four quarters of a flit enter S0 at edges 0 to 3, and the DLP bytes arrive with the last quarter.

.. list-table:: x8, one flit
   :header-rows: 1
   :widths: 8 12 12 12 14 42

   * - Edge
     - Quarter 0
     - Quarter 1
     - Quarter 2
     - Quarter 3
     - Decision, mask and check path
   * - 0
     - S0
     -
     -
     -
     -
   * - 1
     - S1
     - S0
     -
     -
     -
   * - 2
     - S2
     - S1
     - S0
     -
     -
   * - 3
     - S3
     - S2
     - S1
     - S0
     -
   * - 4
     - S4
     - S3
     - S2
     - S1
     - decision registered, half 0 read for quarter 0
   * - 5
     - S5 (XORed)
     - S4
     - S3
     - S2
     - half 0 read again for quarter 1, half 0 partials registered
   * - 6
     - S6
     - S5 (XORed)
     - S4
     - S3
     - half 1 read for quarter 2
   * - 7
     - S7
     - S6
     - S5 (XORed)
     - S4
     - half 1 read again for quarter 3, half 1 partials registered
   * - 8
     - S8, on tx_data
     - S7
     - S6
     - S5 (XORed)
     - CRC delta registered
   * - 9
     - sampled by the PHY
     - S8
     - S7
     - S6
     - FEC delta registered
   * - 10
     -
     - sampled by the PHY
     - S8
     - S7, patched in the following cycle
     -
   * - 11
     -
     -
     - sampled by the PHY
     - S8, on tx_data
     -
   * - 12
     -
     -
     -
     - sampled by the PHY
     -

The latency is 9 cycles from pin to pin.
It is counted from the edge at which S0 samples a beat to the edge at which the PHY samples the same beat from tx_data, and it is the same for every beat, flit, mode and width.
This equals the limit of 9 cycles, with no spare cycle, so no stage can be added anywhere on the path.

The decision for flit n needs flit n's own DLP bytes, which arrive in its last beat.
Its bank read therefore uses the mask index of the entry that is current after flit n-1's decision, which is the entry that flit n's decision then uses, and the decision is made in a single stage.
Each beat carries a sideband through S1 to S8 (valid, flit start, its beat or quarter index, the link configuration it entered with and a 2-bit flit tag).
The decisions (inject, mode, mask index) are kept in a four-entry table indexed by the flit tag and read at the XOR stage and at the patch, because at x16 up to four flits lie between a decision and its patch.
The data stage registers are clock gated on the valid of the incoming beat, one gate for each bank column of 128 bits.

CRC and FEC delta
=================

The CRC and the FEC bytes are linear over GF(2) in the flit data, so the change that a mask causes in each check field is the code of the mask alone.
The flit data never enters the delta path, and the engine computes the deltas from the mask read data while the flit moves through S5 to S7.

Column partials
   Each bank column (128 bits, lanes 2k and 2k+1) computes a partial CRC of 64 bits and a partial FEC of 48 bits (a check byte and a parity byte for each of the three groups) of its own mask bits, with one matrix that serves both halves.
   The column matrix is the code of the column's mask bits at their half 1 byte positions, taken as positions of the code also where they fall on bytes 242 to 255.
   On half 1 the column inputs of bytes 242 to 255 are zeroed, so the partials cover mask bytes 0 to 241 only.
   A dense 112 x 128 column matrix has about 4,400 ones (3,992 to 4,716), which is about 4,300 XOR2 unshared and 34,300 for eight columns.
   The generator therefore emits a shared-term schedule, which brings one column to about 1,730 XOR2 (1,635 to 1,826) at a depth of 7 or 8, and the RTL elaborates that schedule.
   These figures are from the generator run in the record Check delta synthesized alone, section New check code.

Reduction and position correction
   The eight column partials of a half are XORed together.
   A fixed matrix for half 0 then moves the sum from half 1 positions to half 0 positions, 64 x 64 for the CRC and 48 x 48 for the FEC, and the matrix of half 1 is the identity.
   From half 1 to half 0 the FEC matrix moves interleave group g to group (g + 1) mod 3, because 128 mod 3 = 2, and multiplies its check byte by alpha^42 (from group 2) or alpha^43 (from groups 0 and 1), since the byte's offset falls by 42 or 43, and leaves the parity byte as it is.
   The CRC matrix multiplies by x^128 mod g(x), since byte p is one of x^(249 - p).
   Half 0 is reduced and corrected one edge after its partials, and half 1 is added to it in the next edge, giving the CRC delta and the mask FEC partial.
   Only these 112 bits, and in mode 2 the mask's 64 CRC bits, cross the width of the block.

CRC field contribution
   The FEC also covers the CRC field, bytes 242 to 249.
   Its contribution is one 64-to-48 matrix, fed with the CRC delta in mode 3 and with the mask's own bytes 242 to 249 in mode 2.
   Its output is XORed with the mask FEC partial to give the FEC delta one edge after the CRC delta.

Modes
   Mode 1 uses no delta.
   Mode 2 patches the FEC bytes with the FEC delta and leaves the CRC bytes with the mask XORed onto them.
   Mode 3 patches the CRC bytes with the CRC delta and the FEC bytes with the FEC delta.
   The XOR stage drops the mask bits on every field that the mode recomputes (bytes 250 to 255 in mode 2, bytes 242 to 255 in mode 3).
   The patch XORs the deltas onto the last beat of the flit (beat 1 at x16, quarter 3 at x8) between S7 and S8.

Both deltas stay registered until the flit's patch, which is before the next flit's CRC delta at x16 (every 2 cycles) and at x8 (every 4 cycles).
The reference model computes the check fields from scratch by polynomial arithmetic, so the testbench checks this decomposition, and the generator checks it against a direct computation on random masks, and that computation against the receiver's syndromes.

Sizes and budgets
=================

Throughput
   The datapath moves 1,024 bits a cycle, and 1,024 bits x 1.125 GHz = 1,152 Gb/s = 144 GB/s.
   The link carries 16 lanes x 64 GT/s = 128 GB/s, so the PHY fills 8 of every 9 cycles and inserts idle cycles only between flits.
   In the 1.2 GHz grade it is 1,024 bits x 1.2 GHz = 1,228.8 Gb/s = 153.6 GB/s, and the PHY fills 5 of every 6 cycles.

Port budgets
   The receive input delay is 355 ps, so 888.9 - 355 - 27 = 506.9 ps remain from the pin to the D input of S0, less setup and derate.
   The transmit output delay is also 355 ps, which leaves the same 506.9 ps from the clock of S8 to the pin, less derate.
   In the 1.2 GHz grade both paths keep 451.3 ps (section The 1.2 GHz grade).
   The minimum delays are 0, counted from the mean clock arrival at the port registers, so S0 and S8 must lie within 5% of the period (44 ps, and 41.7 ps in the 1.2 GHz grade) of that mean arrival.
   The register port has 4 ns in and out on reg_clk, half of its period.
   In func and mbist the scan ports have 30% of the core period in and out, which is 266.7 ps, and 250 ps in the 1.2 GHz grade.

SRAM read stage
   The macro's clock to output is 218 ps at SS (240 ps with the 10% derate), from a typical-only view, so these figures are estimates.
   With 80 ps of skew and 27 ps of uncertainty, 888.9 - 240 - 80 - 27 = 541.9 ps remain, and flop setup and the 5% derate on the logic leave about 480 ps for the XOR and the column partials.
   In the 1.2 GHz grade 486.3 ps remain, which leaves about 425 ps for the logic.

Hold margin
   In the 1.125 GHz grade every hold repair of the flow aims at 6 ps of hold slack in its own estimate, on top of the 8 ps of hold uncertainty in the constraints, and adds nothing to an endpoint that meets it.
   On the release 1.0 layout the flow's extraction read the register and SRAM endpoints within 30 ps of failing at most 5.3 ps above the sign-off's extraction, and the layout tool's timer read at most 0.7 ps above the sign-off's on the same parasitics, so 6 ps covers the largest difference seen.
   The estimates after the tree and on global routes read at most 5.8 ps and 4.9 ps above the sign-off, and the ECO repairs last on extracted parasitics.
   The sign-off must therefore read hold of 0 ps or more at FF with the margin fully spent, and typically reads a few picoseconds more.
   Output ports read up to 10.8 ps above the sign-off but meet hold by over 20 ps without cells.
   The repairs of the 1.2 GHz grade aimed at 9 ps in release 1.5 and aim at 6 ps from release 1.6, derived from that grade's register and SRAM endpoints in the same way (section The 1.2 GHz grade).

Setup margin
   In both grades the last repair on the routed layout aims at 36 ps of setup slack in its own estimate, where the others aim at 0 in the 1.125 GHz grade and at 25 ps in the 1.2 GHz grade from release 1.6 (section The 1.2 GHz grade).
   The sign-off read setup 7.7 ps above the flow's extraction on the release 1.1 layout and 7.0 ps above it on the first base with spare cells, so in the 1.125 GHz grade 36 ps keeps the sign-off above the +41.4 ps of release 1.0 with about 1.6 ps to spare.
   Without it, laying the spares moved the placement enough that the repairs on global routes left the sign-off at +40.4 ps (record Release 1.2 runs).

Cells
   In the 1.125 GHz grade the units sum to 43,587 cells after synthesis at RTL freeze, against the plan's 43,000, and to 42,907 with the PCI Express 6.3 check code.
   The plan allowed about 11,500 for the clock tree and repair, most of them hold buffers on the 1,188 SRAM inputs.
   Release 1.2 places 54,130 logic cells: 42,757 from synthesis after resizing and rebuilding, 5,431 repeaters and repair buffers, 1,890 port buffers, 1,352 clock-tree cells, 568 in the scan enable tree, 540 spare cells and tie cells, and 1,592 hold cells (buffer census of the release 1.2 base).
   By the hold census, which counts a cell shared by two endpoints with each, 1,047 of the hold cells are on receive ports, 315 on data paths, 227 on scan hops and scan inputs, 2 on register and test ports and 3 on SRAM inputs.
   The receive ports need most, because the minimum input delay is counted from the reference register and a receive register clocked later at FF needs that lateness plus the 8 ps uncertainty and its hold time, with no reconvergence credit across the port.
   Release 1.1 placed 53,992, with 2,458 hold cells.
   The scan hops need few because each chain is ordered along the built tree, and the SRAM inputs few because the SRAM clock pins sit at register depth on the tree.
   Release 1.0 had 65,245, with 13,636 hold buffers, before the hold margin was derived and the chains were ordered (record Hold repair on release 1.0).
   The placed count lies 8% over the estimate of about 50,000 and under the plan's 55,000 for synthesis, tree and repair, with XBAR_SOURCES at its least value of 4.

Threshold voltage
   At most 35% of the cells are SLVT.
   The share is counted on the final netlist by the project's own script.

Clock skew
   The core clock skew is at most 80 ps, measured by the project's own script as the spread of the clock arrival over every register and SRAM clock pin at SS, TT and FF.
   The SRAM clock pins join the flops' tree and are balanced with it.
   The clock gates' own clock pins sit upstream of their registers and are not counted; their enables are timed as setup and hold.

Capture between the clock ports
   In capture the reg_clk registers of the held request (the request level, write enable, address and data, 50 registers) launch into core_clk registers on the same shift clock edge, and core_clk registers launch the acknowledge level and read data back.
   The core_clk tree reaches its registers much later than the small reg_clk tree, about 210 ps against 46 ps at FF in the west-edge derivative, so the first direction would need about 140 ps more data delay at FF to hold.
   A chain between the reg_clk port and its tree therefore delays the whole reg_clk domain to about the core_clk insertion: three or four delay cells (HB1xp67 to HB4xp67) and a BUFx4 next to the root, which keeps the root's input slew under the tree's 45 ps.
   The chain's length follows from the change that one delay cell gives each direction at each corner, and its delay cells are sized on the routed wires to leave the fewest capture endpoints under the 6 ps hold margin.
   The 5% derates narrow the window between the two directions as the tree grows, to a few ps at FF in some layouts, so each endpoint still under the margin gets a delay cell of its own at its pin (mostly the scan enable pins of reg_clk registers, which scan_en reaches from its core_clk budget).
   The register port's budgets count from the mean reg_clk arrival and move with it.
   The longer tree takes more of the derates between the budgets' reference register and each capture register, so the register inputs' buffers are delay cells, as the 1.2 GHz grade's receive pins are.
   Every other input outside the PHY bus that falls under the margin gets a delay cell ahead of its first cell (scan_in[15], and a scan input or two in three of the configurations).
   The change is a scripted stage on each configuration's routed layout (eco/shift_balance.tcl), in which only the new and resized cells are placed and only their nets are routed again.

Clock slew
   Every pin of the clock tree (buffers, clock gates, SRAM and register clock pins) sees at most 60 ps of slew at every corner, SS included, where the sign-off judges the same limit at the register pins at TT.
   The limit stands in the constraints of every mode, and the project's own script reads every clock-tree pin against it in every corner and mode.
   Each data stage gate clocks a bank column of 128 registers that spreads over up to 150 um of the block's width.
   The tree therefore places a buffer at least every 50 um along its way, is built to 45 ps, and takes a trunk buffer up in size where the placement estimate reads its net over 36 ps, because routed trunks extract up to a third slower than that estimate.

Power virus
   The virus toggles every mask bit every cycle, reads all eight banks each cycle and patches every flit in mode 3.
   The plan estimated about 80 mW in the logic and 21.6 mW in the macros (8 x 2.5 mW and 2 x 0.8 mW), all estimates because the macros have no characterized power.
   That is about 2.4 W/mm2 at 1.0 times and 3.0 W/mm2 at 1.25 times.
   In the 1.2 GHz grade the estimates are 2.67 mW for a 256x128, 0.86 mW for a 256x32 (23.08 mW for the ten macros) and 85.3 mW in the logic, which is about 2.6 W/mm2 at 1.0 times and 3.3 W/mm2 at 1.25 times.
   The sign-off measures the virus from its first to its last egress beat (virus_start_ns to virus_end_ns of the workload run), because the register set-up before it takes about three quarters of the run.
   On the release 1.4 layout of the 1.125 GHz grade at SS that is 113.67 mW, of which 54.61 mW in the cells and 59.06 mW that it takes for the macros from their Liberty views and the estimates together (whole sign-off run of release 1.4).
   The IR analysis uses both figures.
   Its workload case takes each cell's power from the sign-off's table with the macros at the estimates (76.2 mW at 1.0 times on the same layout), and its regional case spreads the plan's logic power over the cells by area (80 mW, and 85.3 mW in the 1.2 GHz grade), as a bound above the workload.

IR drop
   The limit is 3% per rail at 1.25 times virus power, which is 18.9 mV at 0.63 V.
   Static drop scales with current, so the limit at 1.0 times is 3% / 1.25 = 2.4% (15.1 mV), which is the figure that the sign-off analysis checks at SS.

The 1.2 GHz grade
=================

The 1.2 GHz grade is the same engine with core_clk at 833.333 ps in func and mbist.
It has the same RTL, function, memories, ports and registers, and the same latency of 9 core_clk cycles, all of which are used, so no stage can be added for the faster clock.
reg_clk stays at 125 MHz and the shift clock at 100 MHz, and the throughput rises to 153.6 GB/s.
The grade is signed off as a configuration of its own, einj_1200, with its own limits and its own design description (design_1200.json), so that the testbench and the workload's activity run at the grade's clock.
Both grades are built and signed off from the same commit.

The PHY's receive and transmit delays stay 355 ps, because they are the PHY's own and do not scale with the core clock.
The port paths therefore lose all of the 55.6 ps by which the period shrinks, and keep 833.3 - 355 - 27 = 451.3 ps from the pin to S0 and from S8 to the pin, less setup and derate.
The port registers must lie within 5% of the period (41.7 ps) of the mean clock arrival.
That mean counts every rising-edge core_clk register but the SRAMs and clock gates (about 11,400), and the port budgets count from the register nearest it; S0 and S8 are 2,048 of those registers, so each can be offset from the mean without moving the other.
A stage's clock offset moves hold slack from the paths into it to the paths out of it, so the offsets differ by stage.
S8 is clocked early, about 15 ps before the mean at SS, because its outgoing paths end at the transmit pins, which had +34.5 ps of hold in release 1.5, and the paths into it had +86.9 ps of setup.
S0 stays on the mean, because the paths out of it (receive crossbar +9.7 ps and scheduler +11.9 ps of hold at FF in release 1.5) are 1,024 bits wide too, and an early S0 would move its hold cells from the receive pins to the inputs of S1.
Release 1.5 kept both buses near the mean on the premise, now corrected, that the mean counted S0 and S8 alone, so that S8 early would put S0 late.
The SRAM read keeps 833.3 - 240 - 80 - 27 = 486.3 ps after the macro's clock to output, the skew and the uncertainty, and flop setup and the 5% derate leave about 425 ps for the XOR and the column partials.
The scan ports have 30% of the core period in func and mbist, which is 250 ps.

The macro power estimates scale with the clock.
The specification's limits for the grade take the 1.125 GHz estimates times 1.2 / 1.125, rounded up, which gives 2.67 mW for a 256x128 and 0.86 mW for a 256x32.
The IR analysis takes each grade's macro estimates from that grade's limits, and the regional case of this grade spreads 85.3 mW of logic (the plan's 80 mW times 1.2 / 1.125).
The IR limit is the same 3% per rail.

The grade has a layout of its own, built from synthesis on in the build folder build/einj_1200 (make grade-<target>).
It is built from rtl/, which holds the function of release 1.4, so LOG_STOP and the counter clear are ordinary logic in it and not changes in metal.
The outline, floorplan, macro placement, power grid and pin table are those of the 1.125 GHz grade, so the chip can take either grade in the same place.
Its cells, clock tree, scan chain order and routing are its own, and so are its scan chain table and LEF view.
Releases 1.0 to 1.4, and every measured figure outside this section, belong to the 1.125 GHz grade.

Synthesis takes the grade's clock with the area goal (flow/einj_1200.mk).
With the default goal it upsized the netlist to meet its own estimate, and the layout met setup by 19.0 ps against 36.7 ps with the area goal.
Without a clock the layout met setup by 47.2 ps, but the netlist came out 2.8% smaller than the 1.125 GHz grade's and started the fixed core at 46.99%, outside one point of the 48% that fixed the outline (record Release 1.5 runs).

Release 1.6 lays the grade out again on the same RTL, outline, floorplan, power grid, macros, pin table and abstract (record Release 1.6 runs).

- Clock gates. A bank column's gate drives 128 registers that placement spreads along the lane band. Before the tree, a gate whose registers spread over more than 80 um is split, where the larger part's spread is least, into parts of at most 80 um, each past the first with a clone of the gate on the same clock, enable and test enable; each gate stands at the centre of its part, and a gate over 40 um moves to the centre of its registers. The RTL keeps one gate per bank column; the clones are the placement's (flow/gate_split.tcl).
- Clock offsets. After the tree, each clock gate of S0 and S8, and the leaf buffer of each SRAM's clock pin, hangs on the tree net that brings its registers to the stage's aim: a late branch moves up the tree, and an early one gets a clock buffer whose threshold flavour lands nearest (flow/port_stages.tcl). S0 aims at the mean and S8 at about 15 ps before it. The SRAMs are clocked about 20 ps early, because their read paths bound setup, while their address and data inputs have about 90 ps of setup to give. The aims in the flow stand 7 to 8 ps earlier than these, which the grade's layouts measured between the tree's estimate and the final extraction.
- Hold margin. Every hold repair of the grade aims at 6 ps of hold slack in its own estimate, on top of the 8 ps of hold uncertainty. The margin comes from register and SRAM endpoints alone, where the flow's extraction read hold at most 5.50 ps above the sign-off's on the grade's layouts (make hold-margin); the larger readings at the receive registers came from the reference register, not from extraction.
- Receive pins. Their minimum input delay counts from the register nearest the mean arrival, which each timer finds on its own parasitics; on the grade's layouts of release 1.6 the sign-off's stood up to 4.3 ps earlier than the flow's at SS and 1.3 ps at FF. The flow's constraints of the grade repair the receive pins against a minimum delay of -5 ps, and the sign-off's keep 0. Both figures cover what was measured, and neither is a bound. The input buffer of each receive data pin that has a single buffer is a delay cell (HB4xp67), which gives the receive data paths most of the 40 ps of hold that they need at FF.
- scan_en. func and mbist hold scan_en at 0, and shift mode times it from its pin at the shift clock (Modes). The grade's flow constraints leave its setup untimed and keep its hold checks, so that its tree is built for slew and load, and no longer for the clock gates' test enable checks against the 1.2 GHz period (flow constraints of the grade, section scan enable).
- Setup margin. The repairs after the tree and at global route work to 25 ps of setup on the flow's parasitics, since without it the grade's layouts ended between +17.2 and +58.4 ps at SS.
- Global routing. M4 and M6 take a layer adjustment of 0.10 and M2 0.20, each under what the detailed router was measured to fill across the lane band's centre crossing (92% and 100% at the 99th percentile on M4 and M6, 84% on M2), and every net is routed again after the repairs. The other layers keep 0.25.

.. list-table:: Results of the 1.2 GHz grade, release 1.5 (whole sign-off with --record of commit d466104) and release 1.6 (whole sign-off of layout g16, make grade-ir, make census)
   :header-rows: 1
   :widths: 28 36 36

   * - Result
     - Release 1.5
     - Release 1.6
   * - setup and hold slack
     - setup +36.7 ps at SS, hold +7.1 ps at FF and +17.7 ps at SS
     - setup +63.0 ps at SS, hold +5.0 ps at FF and +13.9 ps at SS, the same in func and mbist
   * - placed cells
     - 56,966, of which 3,446 hold cells (1,388 on receive pins), 540 spare cells and 12.2% SLVT
     - 54,082, of which 766 hold cells (378 on receive pins), 540 spare cells and 9.8% SLVT
   * - port registers from the mean, transmit setup by the Liberty view
     - 35.1 ps, +8.1 ps
     - 23.9 ps, +43.8 ps
   * - virus power at SS
     - 123.88 mW
     - 121.46 mW, of which 58.32 mW in the cells and 63.15 mW that the sign-off takes for the macros
   * - worst static drop at 1.25 times
     - 13.32 mV on VDD and 15.60 mV on VSS in the workload case, 14.73 mV on VDD in the regional case
     - 12.35 mV on VDD and 13.81 mV on VSS in the workload case, 14.97 mV on VDD in the regional case, against 18.9 mV

Detailed routing of the grade starts with 7 tracks over capacity on 7 gcell edges, six of them in one gcell column under bank 3 where an M5 and an M7 strap pair of the grid stand side by side; the grid stays as it is, and detailed routing ends with no violation.

Wide-bank derivative
====================

The wide-bank derivative (configuration einj_wide, design description design_wide.json) holds the mask store in four fakeram7_256x256 macros (33.25 x 84 um) in place of the eight fakeram_256x128 banks.
Its function, ports, registers, latency, throughput and clocks are those of the 1.125 GHz grade, so the locked testbench runs on it unchanged.
Its file list differs from the released one in two files: rtl_wide/einj_mask_store.sv, with the module name and ports of the released mask store, and the macro wrapper rtl_wide/einj_sram_256x256.sv.
No released file list reads rtl_wide/.

Macro map
---------

Macro j holds, for each mask and flit half, the 32 bytes that travel on lanes 4j to 4j+3 at x16 normal.
Bank column 2j is the lower column of its word (bits 127:0) and bank column 2j+1 the upper column (bits 255:128).
The read data of macro j is bank_rdata[256j+255:256j], so bank_rdata keeps its layout, reads keep their address (2 x mask + flit half), and the column logic, check delta and mask XOR are unchanged.
Bank k of the register map and of the mask word mapping is bank column k here.

.. list-table::
   :header-rows: 1
   :widths: 10 40 20 20 10

   * - Macro
     - Instance in einj_mask_store
     - Lower column
     - Upper column
     - Lanes
   * - 0
     - g_macro[0].u_sram.u_macro
     - 0
     - 1
     - 0 to 3
   * - 1
     - g_macro[1].u_sram.u_macro
     - 2
     - 3
     - 4 to 7
   * - 2
     - g_macro[2].u_sram.u_macro
     - 4
     - 5
     - 8 to 11
   * - 3
     - g_macro[3].u_sram.u_macro
     - 6
     - 7
     - 12 to 15

Register writes
---------------

The macros have no write mask, so a write of mask word 3 to bank column k becomes a read-modify-write of macro floor(k/2) in two core_clk cycles.
The register block presents the request in the cycle after the core's action.
In that cycle, the read cycle, the macro is read at the word's address (ce_in 1, we_in 0).
In the next cycle, the write cycle, the macro is written at the same address, column k mod 2 takes the 128 bits {csr_wdata, staged words 2 to 0}, and the other column takes the read data of the same pins back unchanged.
The word is therefore stored one core_clk edge later than in the released design. No access can see the difference, because the next register access takes its action several core_clk cycles later.
Register reads of the mask window take one read cycle, as in the released design.

The write cycle takes the address and the 128 bits from the register block, which holds them from the read cycle until its next memory request.
The read-modify-write owns both of its cycles: no datapath read, BIST access or other register access falls in them, because register accesses to the mask window are refused while ENABLE is 1 or BIST is busy.
Simulation assertions in einj_mask_store check this in every run.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Assertion
     - Cycle
     - Must hold
   * - rmw_read_alone
     - read cycle
     - read_en and bist_active are 0
   * - rmw_write_alone
     - write cycle
     - read_en, bist_active and csr_req are 0
   * - rmw_write_held
     - write cycle
     - csr_addr and csr_wdata are those of the read cycle

They stand in an ifndef SYNTHESIS block, and synthesis and the equivalence reference define SYNTHESIS, so neither reads them.

Merge cells
-----------

Every wd_in pin has its own merge cell, 256 a macro and 1,024 in all.
Pin i of macro j takes the staged bit (csr_wdata[i mod 128]), the read data of the same pin (rd_out[i]) or the BIST data bit.
The two selects of a column are shared by its 128 pins.
Outside the write cycle and outside BIST the select rests on the staged bits, so the wd_in pins stay still while datapath reads toggle rd_out every cycle, and they change only with a new staged word, in a write cycle and in BIST.
Synthesis maps each merge to one AO221x1, whose two AND terms take the staged and read bits with their column selects and whose OR input takes bist_active AND bist_data.
The merge cells are a class of their own, counted above the 55,000 placed cells.

Reset
-----

Each macro's flop that marks the write cycle (write_q) and the flop that holds the written column (upper_q) have no reset.
A write whose read cycle has happened is therefore completed even when the core reset is asserted in its read or write cycle, as a write whose action has happened is in the released design.
write_q loads csr_req AND csr_we, which the register block clears in a core reset, so it is known from the second core_clk edge of a core reset on.

BIST
----

The BIST controller is unchanged.
bist_ce, bist_we and bist_addr drive all four macros, and every wd_in pin takes bist_data.
The read is compared by 128-bit column, so BIST_RESULT bit k (0 to 7) reports column k mod 2 of macro floor(k/2), and bits 8 and 9 report the program and log SRAMs as before.
BIST_FAIL and the test length of 2,563 core_clk cycles are unchanged.

Simulation model
----------------

sim/fakeram7_256x256.sv is the project's model of the macro and is used in every simulation of the derivative.
As in the other models, a write replaces the word and the read data is unknown after a cycle with ce_in low.
The plusargs +sram_stuck and +sram_coupling name a scope of the instance path and a bit from 0 to 255.
Bit b of bank column k is bit b + 128 x (k mod 2) of scope g_macro[floor(k/2)], so the bench's bist_fault run couples bit 100 of g_macro[3] (column 6) and expects BIST_RESULT = 0x140, as the released design does with g_bank[6].

tests/wide_mask_store_tb.sv tests the mask store alone: every column written beside its neighbour and read back through both the register and the datapath read, a core reset in the write cycle, still wd_in pins during datapath reads, and BIST.
Its plusarg +bad=NAME gives one bad input (read_in_read, bist_in_read, read_in_write, bist_in_write, access_in_write or data_in_write), on which an assertion must end the run with an error.
``make mask-store-unit`` runs it, and each bad input, in the four-state simulator.

West-edge derivative
====================

The west-edge derivative (configuration einj_west) is the 1.125 GHz grade on a second footprint, for a chip whose PHY strip runs along the block's west side.
Its design description is the grade's own (design.json): the same file list (rtl/), clock, register map, latency, throughput, modes, macros and port budgets, so the locked testbench and the grade's seed regression and planted faults cover it.
Only the layout differs.
The kit's routing directions are fixed, so the layout is made anew rather than turned.

The die is the released die turned a quarter clockwise, with the core in whole rows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Die
     - 139.860 x 297.540 um (41,614 um2)
   * - Core
     - 134.46 x 295.38 um in 1,094 rows, 4.32 um from the west edge and 1.08 um from the others
   * - PHY pins
     - west edge, M4, every third track (0.144 um), centred, from the north end
   * - Register, clock, reset and test pins
     - east edge, M4, every third track, one group centred 199.0 um from the south edge, north to south
   * - Pin table and abstract
     - views/einj_west/einj_pins.csv and views/einj_west/einj.lef

The floorplan requirement's edges (the wide interfaces on the long south edge with lane 0 at the west end, the register port and test pins on the north edge) hold for the two grades and the wide-bank derivative.
This derivative keeps its order rule, pin pitch and layers on the turned edges instead: the PHY pins run lane-major from the north end (lane 0 at the north end, each lane's 64 receive bits then its 64 transmit bits, the four strobe and valid pins after lane 7), and the other pins keep the released north-edge order from north to south.
The pin table counts order from the south end on the west and east edges, as it does from the west end on the south and north edges.

Banks
-----

The banks stand in three rows of 84 um in the east part of the core, beside a lane band of about 58 um along the west edge.
In each row the west slot's bank has its pin edge facing the lane band, and the middle and east slots hold a mirrored pair whose pin edges face a shared 20 um channel.
A bank's read data leaves from the lower 36.6 um of its pin edge in R0 and MY and from the upper in MX and R180, so each bank is flipped north-south where that puts its read band nearer the centre of its two lanes.
The register block and the BIST controller stand in the free band of about 23 um between the north and middle rows, beside the east pins.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 14 22 22

   * - Row
     - West slot
     - Middle slot
     - East slot
     - Row's y (um)
     - Lanes
   * - North
     - bank 1, R0
     - bank 0, R180
     - bank 2, R0
     - 212.45 to 296.45
     - 0 to 5
   * - Middle
     - bank 5, R0
     - bank 3, R180
     - bank 4, R0
     - 101.52 to 185.52
     - 6 to 11
   * - South
     - bank 7, R0
     - bank 6, R180
     - program SRAM over log SRAM, R0
     - 1.08 to 85.10
     - 12 to 15

A row spans 84 um, about 4.6 lanes, while its three banks serve six lanes, so the read bands of banks 2 and 5 lie about 26.5 um from the centre of their lanes, although each band overlaps its lanes' span; the other banks lie within 10.5 um.
The floorplan check reports each bank's figures.

Test
====

The block has full scan with 16 chains of about 700 flops each, and no chain mixes the two clock domains.
ASAP7's scan flops (SDFH) have no asynchronous reset, so only the reset synchronizers use asynchronous flops, and they are left off the chains.
Every other register resets synchronously or not at all, and a register with a synchronous reset behind a clock gate has the reset in the gate's enable.
The clock gates (ICG, test enable = scan_en) sit on each beat stage of each bank column and on idle logic, and scan_en opens all of them in shift.
scan_out is tied to 0 in the RTL, and the scan stitch after placement connects scan_in and scan_out to the chains.

Memory BIST runs March C- at speed on all ten macros together.
The sequence is up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0), which is ten accesses to each of the 256 words.
It is started and read through the register port, runs while flits pass without injection, and records a fail bit for each macro.
Its pass is shown by simulation on the final netlist, and the scan shift simulation flushes every chain.

Crossbar sources
================

The sizing parameter XBAR_SOURCES sets the number of source bytes for each output byte of both crossbars.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - XBAR_SOURCES
     - Link configurations
   * - 4 (chosen)
     - x16 normal, x16 reversed, x8 normal, x8 reversed
   * - 2
     - x16 normal and reversed only, with LINK_CFG.X8 ignored and read as 0
   * - 5, 6
     - not supported

Values 5 and 6 would add x4, which cannot keep the fixed latency.
At x4 a flit arrives in eighths at edges 0 to 7, and its DLP bytes come with the last eighth.
The decision for the flit can therefore be registered at edge 8 at the earliest, after its first eighth has been XORed at edge 5.
Moving the XOR behind the decision would add three stages.
Each step of the parameter moves about 1,500 cells (estimate).

Floorplan
=========

The outline is a rectangle of about 2.2:1, given by 48% utilization counting the macros, with margins for pins and halos.
The eight mask banks stand against the north edge in mirrored pairs whose pin edges face a shared channel, and each bank sits above the lanes that its data serves (bank k above lanes 2k and 2k+1).
The program SRAM stands west of the center and the log SRAM east of it, and the center gap is kept free of macros for the crossbars' reversal wires.
The PHY pins run along the south edge in lane-major order, lane 0 at the west end, with each lane's receive bits next to its transmit bits.
The register port, clocks, resets and test pins sit on the north edge.
Signals route on M1 to M7, and M8 and M9 carry power from bumps at a 50 um pitch.
The derivation of the outline, the pin pitch, the macro positions and the power grid is in Floorplan and power grid.
