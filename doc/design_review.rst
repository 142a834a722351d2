=============
Design review
=============

The plan was reviewed against the requirements before design work began, by reading concrete cases through it and recomputing its budgets.
Rows R1 to R9 are serious findings and L1 to L7 lesser ones.
A second reading of the revised plan gave rows S1 to S5 and X1.
A reading of the signed-off layout before hand-off gave rows C1 to C5, worked cases on the revised check code gave K1 to K4, and the hand-off views gave H1 and H2.
The LOG_STOP change of release 1.2 was worked the same way, through the cases where it meets the other parts, and gave rows E1 to E7.
Release 1.2 read as a block handed to a chip gave rows T1 to T4, and the seed regression that T1 called for found T5 to T7.
Release 1.3's open items gave T8 to T10, and the first attempt at the release 1.4 change in metal gave T11.
The plan of the 1.2 GHz grade was read the same way against its budgets, its modes and the two grades in one repository, and gave rows G1 to G6.
Each row gives the failing case, the fix now in the Itaugua-EINJ specification or in Ports and registers, and the testbench run (+test=NAME) or the record in runs/ that covers it.
The state column says whether the covering test or run has passed, on the release layout (record Release 1.0).

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 22 11

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - At x8 the DLP bytes reach S0 with the last quarter at edge 3, so a decision taking separate decode and decide stages is registered at edge 5. Quarters 0 and 1 have then been XORed under the previous flit's decision, and a mode 3 flit leaves with half its mask and a full-mask patch, which also corrupts the next flit.
     - serious
     - Decode and decide in one stage (edge 2 at x16, edge 4 at x8), bank read at edge 4, XOR between S4 and S5, patch with the egress crossbar between S7 and S8. The decision, mode and configuration travel with the beats.
     - +test=lanes, +test=modes, +test=workload, with every byte checked and the latency asserted on every flit. SS timing of the decision stage and of the patch and egress stage.
     - closed: the runs pass and setup is met at SS after routing (record Third whole sign-off run)
   * - R2
     - With toggle handshakes, a core reset returns the core toggle to 0, so the next write finds the toggles equal, is acknowledged during the reset and is lost. A register reset alone returns the request toggle to 0 and the core repeats the last access.
     - serious
     - Four-phase level handshake, each level reset in its own domain. The core acts on a rising request, and the register side waits for the acknowledge to fall.
     - +test=resets and +test=reset_timing, at the minimum reset length after odd and even numbers of accesses. The sign-off crossing check.
     - closed: the runs pass, and the sign-off crossing check passes
   * - R3
     - Nothing refuses a BIST start while injection runs. For about 2,560 cycles the scheduler reads March words as program entries and the XOR applies them as masks, and injection then goes on over March data.
     - serious
     - BIST starts only while injection is disabled, ENABLE is refused while BIST runs, STATUS.REFUSED records a refusal, and BIST leaves the memories undefined.
     - +test=bist, with every egress flit checked while the refused start is made, and +test=bist_fault with a failing macro.
     - closed: +test=bist passes
   * - R4
     - The kit's macro models OR a write into the old word, so writing 0 over 1 leaves 1 and the March read of 0 fails on all ten macros. A mask rewritten with fewer ones keeps the old ones.
     - serious
     - The project's own model of each macro, in which a write replaces the word, is used in every simulation and named in the sign-off configuration. Read data is used only after a read with ce high.
     - MBIST simulation on the final netlist. +test=program, which rewrites a mask with one that has fewer ones.
     - closed: +test=program passes, and +test=bist and +test=bist_fault pass on the final netlist in the sign-off gate-level runs
   * - R5
     - A link configuration write reaches both crossbars in the same cycle. Switching from normal to reversed under back-to-back traffic sends beats de-striped in normal order out reversed, and switching from x16 to x8 changes the aligner from two beats a flit to four in mid-flit.
     - serious
     - The configuration is written only while injection is disabled, taken at the next flit start in S0 and carried with each beat to S8.
     - +test=link_change, with the configuration changed at each cycle of a flit.
     - closed: +test=link_change passes
   * - R6
     - At x16 reversed each crossbar sends 512 bits each way across the center line, so about 2,048 crossbar wires and 112 partial bits cross x = 153 um, against about 1,145 M4 and 727 free M6 tracks in the 55 um lane band. A small SRAM at the center would also block M4 there over 84 um.
     - serious
     - No macro in the center gap. The crossing also uses M6 over the banks, and each M6 strap pair (13 tracks) is counted against it.
     - Global route of the first placed netlist, with M4 and M6 overflow read between x = 115 and 191 um and the congestion picture kept in runs/.
     - closed: record Center crossing congestion
   * - R7
     - At 1.25 times about 102 mW the block draws 3.0 W/mm2, and each rail has one bump per 5,000 um2. Each bump then feeds about 3.7 times the current of the kit's measured case of 1.3%, which scales to about 4.9%.
     - serious
     - A wide and dense M8 and M9 mesh, the bump footprints as sources, lower straps sized from a drop budget for each layer, and a static IR run on the floorplan before the grid is fixed.
     - The floorplan IR run with the virus power estimated by region, then the project's IR script at 1.25 times with maps and the three worst hot spots before and after.
     - closed: record Floorplan IR drop; 1.25 times run on the final layout in record Third whole sign-off run
   * - R8
     - The CRC and FEC delta fits 18,000 cells only when factored. A dense 112 x 128 column matrix has about 5,100 XOR2 unshared, and eight columns about 40,000.
     - serious
     - The generator emits a shared-term schedule that the RTL elaborates, about 1,950 XOR2 a column at depth 8, and the unit is synthesized alone first.
     - Trial synthesis of einj_check_delta alone, counted by column, recorded in runs/.
     - closed: record Check delta synthesized alone
   * - R9
     - The allowance of 6,200 cells for the tree and repair is too small. The 1,188 SRAM inputs need about 50 ps of hold, about five buffers each, scan hold needs about 3,000 buffers, and the tree and crossbar repeaters come on top, about 11,500 in all.
     - serious
     - The estimate is about 55,000 placed cells, the channels' area counts their hold buffers, and the SRAM clock pins join the flops' tree.
     - Buffer counts by cause (SRAM input hold, scan hold, tree, repeaters) from the first routed run.
     - closed: release 1.1 adds 11,085 cells to synthesis against 11,500, after release 1.0 had added 22,338 (records First routed run, Hold repair on release 1.0, Release 1.1 runs)
   * - L1
     - The SRAM read stage leaves about 480 ps of logic, not 620, once flop setup, 80 ps of skew and derate are counted.
     - lesser
     - Budget corrected.
     - Placed SS timing of the column partial stage.
     - closed: the column partial stage is the worst setup path after routing and meets the clock
   * - L2
     - Banks and lane band fill 84 + 55 = 139 um with no margin for halos and pins.
     - lesser
     - The outline gets a margin.
     - The floorplan target script.
     - closed: the floorplan target script passes
   * - L3
     - M5 straps that reach the south edge take tracks that the pins need.
     - lesser
     - M5 straps stop short of the south pin rows.
     - The floorplan target script (pin order and layers).
     - closed: the floorplan target script passes
   * - L4
     - Mask bits on a check field that the mode recomputes must not reach the output, which needs a mode term in the XOR.
     - lesser
     - The XOR stage drops those bits by mode.
     - +test=modes, with masks that have ones on the check bytes.
     - closed: +test=modes passes
   * - L5
     - An early flit start or an idle cycle inside a flit has no stated outcome.
     - lesser
     - The aligner counts alignment errors, and Ports and registers states what the egress carries.
     - +test=alignment.
     - closed: +test=alignment passes
   * - L6
     - A register with a synchronous reset behind a clock gate misses the reset while the gate is closed.
     - lesser
     - The reset is part of the gate's enable.
     - The four-state reset simulation.
     - closed: the four-state reset simulation passes on the RTL and the final netlist
   * - L7
     - The receive minimum input delay of 0 was read as relative to an ideal clock.
     - lesser
     - None needed. It counts from the mean clock arrival at the registers, so S0 hold needs only the skew to the mean.
     - FF hold on the receive paths.
     - closed: hold at FF is met on every path after routing
   * - S1
     - The plan counted 8 cycles of latency with one to spare. A beat that S0 samples at edge 0 is in S8 at edge 8 and is sampled by the PHY at edge 9, so the latency is 9, equal to the limit.
     - serious
     - The specification states 9 cycles with no spare, and no stage may be added.
     - +test=workload, which asserts the latency on every flit and prints it.
     - closed: +test=workload asserts 9 on every flit
   * - S2
     - At x8 the plan read each half once and used the read data again for the second quarter, a cycle after ce was low, when the macro's read data is unknown.
     - serious
     - Every quarter reads its half again. The project's macro models return unknown read data after a cycle with ce low, so a reuse fails in simulation.
     - +test=lanes.
     - closed: +test=lanes passes with the models that return unknown data after ce low
   * - S3
     - The asynchronous assertion of a reset reached logic with a synchronous reset untimed, so registers could take it in different cycles or go metastable.
     - serious
     - Two timed flops follow the synchronizer, so assertion and release both reach the logic on a clock edge.
     - The four-state reset simulation, +test=resets and +test=reset_timing at the minimum length, and sign-off timing of the reset paths.
     - closed: the four-state reset simulation and the reset runs pass, with the minimum length of the two resets together set by the specification
   * - S4
     - Clock slew was judged at TT only, and the tree can exceed the slew limit at SS.
     - lesser
     - The tree is built to the slew limit at SS, and a project script reads the slew at every clock-tree pin at each corner and mode.
     - The project's clock slew script on the routed layout.
     - closed: the clock slew script passes at SS, TT and FF in every mode on the final layout
   * - S5
     - A register access to the mask, program or log memory while injection or BIST runs had no stated outcome.
     - serious
     - Such accesses are refused. They are acknowledged, leave the memory untouched, read 0 and set STATUS.REFUSED.
     - +test=registers, +test=bist.
     - closed: +test=registers and +test=bist pass
   * - X1
     - XBAR_SOURCES of 5 or 6 would add x4, whose decision can be registered only after the flit's first eighth has passed the XOR, so x4 cannot keep the fixed latency.
     - lesser
     - XBAR_SOURCES is limited to 2 or 4.
     - +test=lanes at the chosen value 4.
     - closed: XBAR_SOURCES is 4
   * - C1
     - A PCIe 6.0 receiver decodes the FEC and checks the CRC of the link's own code, but the engine patched flits with the ECMA-182 CRC and a Reed-Solomon code of the project's own, so a mode 2 flit showed an error in every group and mode 3 was not silent.
     - serious
     - The check code is that of PCI Express Base Specification, Revision 6.3, sections 4.2.3.4.2.3 (CRC Bytes in Flit) and 4.2.3.4.2.4 (ECC Bytes in Flit), generated into the package from its definitions. The CRC reading is stated and listed as not compared with Appendix K.
     - The generator's self-check, the unit bench, and +test=modes with the receiver's decode on every egress flit (record Check delta unit alone, record Bench strictness).
     - closed: the generator's self-check, the unit bench and +test=modes pass, and so does the whole sign-off
   * - C2
     - The trunks of the gated subtrees carried up to 90.6 ps at SS against the flow's 60 ps clock-path limit, and the mode files left the limit out, so no check failed.
     - lesser
     - The trunk is broken into buffered pieces of at most 50 um, its buffers are sized up where the estimated net is over 36 ps, and the tree is built to 45 ps. The 60 ps limit on clock paths is in every mode file.
     - The clock slew script on every clock-tree pin at SS, TT and FF in every mode, and the sign-off's slew check with the limit in every mode file (record Clock slew at the slow corner).
     - closed: the clock slew script passes on every clock-tree pin at SS, TT and FF in every mode
   * - C3
     - The workload printed the latency from a parameter, so no run measured it.
     - lesser
     - Every run counts core_clk edges from the sampled rx_flit_start to the sampled tx_flit_start of each flit, prints the largest and fails on any flit that differs or exceeds 9.
     - Every testbench run that passes flits (record Bench strictness).
     - closed: bench_latency_cycles 9, measured in every run
   * - C4
     - The bench checked the BIST length only as at least 2,560 cycles, allowed a repeated access after a core reset in a window wider than the specification, and checked BIST results only in the planted-fault runs.
     - lesser
     - The specification states the BIST length and the repeat rule exactly, and the bench holds every BIST run to them.
     - +test=bist, +test=bist_fault, +test=reset_timing (record Bench strictness).
     - closed: the BIST runs bracket the end of the test to one edge, and reset_timing sweeps the repeat
   * - C5
     - The sign-off judged the scan ports against 0.2667 ns in shift mode too, where the SDC gives them 3.0 ns, and the integration notes listed Liberty at SS and FF only.
     - lesser
     - Shift mode has its own scan port entry at 3.0 ns, and the notes list every view that make views writes.
     - Sign-off timing in shift mode.
     - closed: sign-off slack passes in shift mode, and the notes list SS, TT and FF
   * - K1
     - The specification stated the CRC's move between halves as x^128 without saying which half the column matrices refer to; read from half 0, a mask in half 1 gives a wrong CRC delta.
     - moderate
     - The column matrices refer to half 1 positions, and the half 0 matrices move group g to (g + 1) mod 3, scale the check byte by alpha^42 or alpha^43 and multiply the CRC by x^128 mod g(x).
     - The generator's random-mask check of the decomposition on both halves, and +test=lanes at x8.
     - closed: the decomposition check passes 400 of 400 masks, and +test=lanes passes
   * - K2
     - The mode table's effects fail for some masks: a mask on dropped bytes only changes nothing in modes 2 and 3, and a mask of bytes 0 to 249 that is a multiple of g(x) leaves the CRC passing in mode 2.
     - minor
     - The table states both exceptions.
     - +test=modes, with masks on dropped bytes only and the CRC outcome checked against the mask's own CRC.
     - closed: +test=modes passes
   * - K3
     - The receiver's decode was stated for a single data byte error only, so an error in a check byte or two errors in one group had no stated outcome.
     - minor
     - Ports and registers states the receiver's action for one syndrome zero, for an offset out of range, and for two or more errors in a group.
     - +test=modes, with masks on the check and parity bytes in mode 1.
     - closed: +test=modes passes
   * - K4
     - The bit order inside a CRC byte is a third choice of the CRC reading, which the open list left out.
     - minor
     - The specification, the integration notes and the README list all three choices as not compared with Appendix K.
     - None: no copy of Appendix K is available.
     - open: not compared
   * - H1
     - The IR script at 1.25 times spread an estimated 80 mW of logic over the cells by area, so hot spots could be found in the wrong places.
     - lesser
     - The script's main case takes each instance's power of the power-virus workload from the sign-off's power table, times 1.25, with the regional estimate kept beside it. The three worst spots, all in the bottom rows of the lane band, are cleared by straps found by query.
     - make ir on the release layout (record IR hot spots at 1.25 times the workload).
     - closed: both rails within 18.9 mV in both cases
   * - H2
     - A chip top that read the Liberty views gave port slack 15 to 31 ps below the flat layout's.
     - lesser
     - Each view is written with the reference register's arrival beside it, the input buffers stand at their pins, and the remaining transmit difference is shown to be the flat run's reconvergence credit, which the chip does not get.
     - make check-views at SS and FF (record Liberty views against the flat layout).
     - closed: every port group within 5 ps of the flat slack less its credit
   * - E1
     - LOG_STOP is written in the cycles around the decision of the 256th injected flit. A hold that read a LOG_COUNT updated after the next decision, or a write whose edge is not stated, lets a 257th flit through unlogged at x16, where flits are two cycles apart.
     - serious
     - The hold is LOG_STOP and LOG_FULL as the decision reads them. LOG_COUNT counts each injection two edges after its decision, before the next flit can be decided, and LOG_STOP takes effect at the core's action of the write, as Ports and registers states under Requests that meet.
     - +test=log_stop, sweep part: 30 trials at x16 with the write's action at each edge from 2 before to 7 after the last beat of the 256th injected flit. Fault log_stop_late_full.
     - closed: the run passes and the fault is caught (record Release 1.2 runs)
   * - E2
     - ENABLE falls and rises with LOG_STOP set. If the hold outlived the restart, the new run would inject nothing.
     - serious
     - The rise of ENABLE clears LOG_COUNT as before, which ends the hold. LOG_STOP keeps its value, so the new run logs 256 flits and holds again.
     - +test=log_stop, x8 part: writes of 0x2 and 0x3, and a second run that logs 256 entries.
     - closed: the run passes
   * - E3
     - BIST starts while LOG_STOP is set, and an INJ_CTRL write is refused during BIST. A refused write that set LOG_STOP would change the next run.
     - lesser
     - BIST leaves LOG_STOP alone, and a refused write changes neither bit.
     - +test=log_stop, bist part. Fault log_stop_refused_write.
     - closed: the run passes and the fault is caught
   * - E4
     - A core reset during a hold. If LOG_STOP survived it, the first run after the reset would stop at 256 injections without a write asking for it. A register reset alone must leave it.
     - serious
     - The core reset clears LOG_STOP with ENABLE, and the register reset does not touch it.
     - +test=log_stop, resets part, with a read in the first cycle after each reset. Fault log_stop_no_reset.
     - closed: the run passes and the fault is caught
   * - E5
     - The log is read after a held run. Each entry must be the sequence field, mask index and mode of its injected flit, in order, with none of the held flits among them.
     - serious
     - Held flits are neither injected nor logged, so the log holds exactly the injected flits.
     - +test=log_stop, x16 part: all 256 entries compared, at x16 with back-to-back flits.
     - closed: the run passes
   * - E6
     - A held flit advanced the program, so that clearing LOG_STOP would resume at a later entry than the one held.
     - lesser
     - A held flit is treated as a flit that does not match, so the entry and its remaining count stay.
     - +test=log_stop, x16 part: after 0x1 is written, the held entry resumes with its 40 flits to go and the program ends at 299 injections. Fault log_stop_no_hold.
     - closed: the run passes and the fault is caught
   * - E7
     - In metal, the scheduler's enable is gated from the spare cells. Gating the enable register's whole net would also hold the memory lock, the refusals and the read-back of ENABLE, which must not change.
     - serious
     - The ECO moves only the loads of the enable whose fan-out reaches no register outside the scheduler, and stops if a load feeds both.
     - The sign-off's equivalence of the changed layout with the resynthesized new RTL.
     - closed: the equivalence passes (record Release 1.2 runs)
   * - T1
     - +test=bist is run at a seed other than the default. The testbench's ``now_ps`` drops the fraction of a nanosecond in Verilator, so a read timed to a core edge lands one edge late and the run fails (seeds 6, 7, 9, 10, 11, 13, 14 and 16). The bench is trusted at one seed only.
     - lesser
     - ``now_ps`` takes ``$realtime`` into a variable before it scales it, and every thread that draws seeds its own generator from +seed.
     - make seeds: every run at seeds 1 to 16, in Verilator and in the simulator (record Seed regression of the testbench).
     - closed: bist and bist_fault pass at every seed
   * - T2
     - A chip takes rtl/ as the block's RTL. rtl/ and tb/ held release 1.1, and LOG_STOP existed only as a patch applied in the build folder, so that chip would get a block without LOG_STOP.
     - serious
     - rtl/ and tb/ hold the released function, and ``eco/base.patch`` makes the base layers' RTL and testbench from them in a copy.
     - The empty diff against release 1.2's patched RTL and testbench, the signed-off sha256 of the base and release 1.2 layouts from the copy, and the sign-off's equivalence of the release 1.3 layout with rtl/ (record Release 1.3 runs).
     - closed
   * - T3
     - The LOG_STOP flop is outside the scan chains. Its state can be neither loaded nor observed in test, and a stuck-at fault in its input cone is seen only through the registers that it feeds.
     - serious
     - In metal, the flop joins chain 8 through a scan mux of spare cells, at the hop that costs the least wire.
     - make scan-shift: LOG_STOP loaded by shift, captured with scan_en low for both values and under the core reset, and unloaded. The same check fails on the release 1.2 layout. Sign-off frozen, slack in shift mode and equivalence.
     - closed (record Release 1.3 runs)
   * - T4
     - The chip's test insertion needs the chains' order and inversions, which it would have to trace from the netlist.
     - lesser
     - The views carry the scan chain table, written from the final netlist and listed as a rebuilt view, so that a later metal-only change shows whether it left the chains alone.
     - make scan-shift takes the order from the table and fails on a table that differs from the netlist. Sign-off rebuilt.
     - closed (record Release 1.3 runs)
   * - T5
     - A write clears FLIT_COUNT while flits complete. The register block registers the clear, so the counter clears one core_clk edge after the write's action, and a flit completed on that edge is lost, while Ports and registers loads a written register at the action.
     - lesser
     - Release 1.4 takes the clear from the write's decode at the action, in rtl/einj_csr.sv and in metal on the release 1.3 layout.
     - The registers run's directed case of T8, which fails on release 1.3's RTL at the default seed. make seeds: 192 of 192 in both simulators. Fault late_clear. The sign-off's equivalence of the release 1.4 layout with rtl/.
     - closed (records Seed regression of the testbench, Release 1.4 runs)
   * - T6
     - A read of INJECT_COUNT whose action falls one edge after the edge that samples an injected flit's last beat. The RTL counts the flit in FLIT_COUNT at that edge and in INJECT_COUNT and LOG_COUNT one edge later, and the specification gave no edge for either.
     - lesser
     - Ports and registers, section Log and counters, states the RTL's edges, and the model follows them.
     - make seeds: the resets run at seeds 1 to 16.
     - closed: the run passes at every seed
   * - T7
     - A core reset meets a LINK_CFG write, and the read that settles the link is acknowledged between the two beats of a flit. The testbench destriped each beat with the link that it believed at that beat, and reported a flit that the RTL had sent correctly as no codeword.
     - lesser
     - The testbench destripes a flit's beats together at its last beat, with the link of the hypothesis that decided the flit.
     - make seeds: the reset_timing run at seeds 1 to 16.
     - closed: the run passes at every seed
   * - T8
     - The registers run clears the counters against random traffic, so whether an increment falls on the edge after a clear's action is left to the draw. At the sign-off's default seed none does, and the bench passes with the late clear of T5.
     - serious
     - A directed case places a write to each counter one edge before an increment and on the same edge as one, and checks that the action and the increment landed on the planned edges.
     - The registers run at the default seed: it fails on release 1.3's RTL in Verilator and in the simulator, and passes on release 1.4's. Fault late_clear in the release 1.4 configuration.
     - closed (record Seed regression of the testbench)
   * - T9
     - The testbench changes of release 1.3 moved the workload run's window from 4,299.7 to 4,171.8 ns and raised the sign-off's power by 0.36 mW, with no change of the virus. The power configuration gave no window, so power and IR drop came from the average of a run whose virus is 26% of it and whose length follows the seed.
     - serious
     - The move comes from the thread seeding, which takes draws from Verilator's one generator, and is no testbench fault. Release 1.4's configuration counts power from virus_start_ns to virus_end_ns.
     - Each testbench change applied alone to release 1.2's testbench at seed 1. signoff run --only power,ir on the release 1.3 layout with and without the window (113.67 against 73.47 mW). The release 1.4 sign-off's power and ir, and make ir.
     - closed for release 1.4. The configurations of the earlier layouts keep the whole-run average at which they were recorded (record Seed regression of the testbench)
   * - T10
     - signoff/einj_log_stop.toml kept release 1.2's record rows, taken with release 1.2's testbench, but named the testbench of tb/, so a run of it failed its record. The same would follow for release 1.3's configuration once release 1.4 took tb/.
     - lesser
     - Each earlier configuration names the RTL and testbench of its own release, which make release12-sources and release13-sources make from rtl/ and tb/ by the patches of eco/ and check against the sums of their release's files.
     - make signoff-earlier: each earlier configuration on this checkout's rebuild of its layout.
     - closed (record Release 1.4 runs)
   * - T11
     - The clear registers reset synchronously, so the core reset is ORed into the decode that feeds them. Taking the clear from that decode put the test-mode path from the core_rst_n pin through the decode and then through the counter's own reset logic, and shift mode missed setup at SS by 55.6 ps at 45 endpoints.
     - serious
     - The ECO takes the decode's input from before the OR with the reset, since the counters reset through their own logic.
     - The final stage's timing of the release 1.4 layout in every mode, and the sign-off's slack and equivalence.
     - closed (record Release 1.4 runs)
   * - G1
     - The PHY port budget of a faster grade was written as 40% of the period. At 0.8 ns that is 320 ps, less than the PHY's own 355 ps, and with 355 ps kept the release 1.4 transmit paths (457.6 ps flat at SS) read about -40 ps flat and -61 ps by the Liberty view.
     - serious
     - The grade keeps 355 ps in and out, and runs at 1.2 GHz, where port paths get 451.3 ps.
     - make grade-start: the release 1.4 layout at 833.333 ps with its sign-off parasitics, by class (transmit -5.0 ps flat, -27.7 ps by the view, SRAM to column partial -7.5 ps). The grade's sign-off slack and make check-views on its layout.
     - closed (record Release 1.5 runs)
   * - G2
     - The port budgets count from the mean arrival over S0 and S8 together, so clocking S8 early to buy transmit setup clocks S0 late and costs receive hold cells.
     - serious
     - Both buses near the mean, no useful skew, and the transmit paths recovered by drive and threshold.
     - make grade-start on the release 1.4 layout and on the grade's: S0 and S8 against the mean at SS and FF. make census: receive hold cells against the 1,047 of the 1.125 GHz layout.
     - closed: S0 and S8 within 35.0 ps of the mean at SS; 1,388 receive hold cells, more than the 1,047, because the receive pins are repaired 7 ps early (record Release 1.5 runs)
   * - G3
     - The sign-off runs the testbench and the power workload at the design description's first clock, 0.888889 ns, so power and IR of the grade would fail at 0.833 ns and count the 1.125 GHz activity. The project's IR script read the 1.125 GHz macro estimates.
     - serious
     - The grade has its own design description (design_1200.json, core_clk 0.833333 ns). The IR script reads the macro estimates from the grade's limits and spreads 85.3 mW of logic in its regional case.
     - The grade's sign-off bench, gatesim, power and ir, and make grade-ir at 1.25 times.
     - closed (record Release 1.5 runs)
   * - G4
     - Any change to rtl/ breaks the rebuild of the 1.125 GHz grade, whose earlier releases are made from rtl/ by reversed patches checked against release sums.
     - serious
     - rtl/ is not changed: the grade closes on the RTL of release 1.4.
     - make signoff from a clean clone: the four 1.125 GHz layouts with their signed-off sha256, and SIGNOFF PASS of signoff/einj.toml, in the same run as the grade's.
     - closed (record Release 1.5)
   * - G5
     - The shared layout configuration included the 1.125 GHz limits, so the grade would carry both clocks and both macro estimates. Its scan budget of 0.2667 ns is 30% of the old period, and the committed scan chain table fails on a new layout.
     - serious
     - signoff/einj_layout.toml includes no limits and names each mode's constraints through a variable of the grade. Each grade's configuration includes its own limits and gives 30% of its core period to the scan ports in func and mbist. The grade has its own scan chain table and abstract in views/einj_1200.
     - The grade's lock, sdc and rebuilt checks. The 1.125 GHz grade's sdc check after the change.
     - closed (record Release 1.5 runs)
   * - G6
     - The plan's hazard list still gave the latency a spare cycle, and Ports and registers gave the reset length in core cycles at 1.125 GHz only.
     - lesser
     - All 9 cycles are used. Ports and registers states every figure that counts core cycles for both clocks.
     - Reading of Ports and registers.
     - closed
   * - P1
     - An early S0 moves receive hold onto the paths out of S0: the receive crossbar and the scheduler start at S0, are 1,024 bits wide and had +9.7 and +11.9 ps of hold at FF, so S0 15 ps early at SS would put them near 0 ps and move the delay cells to the inputs of S1.
     - serious
     - S0 stays on the mean and its late tail is pulled in at its cause: every clock gate whose registers spread over 80 um is split into parts of at most 80 um, and one over 40 um moves among its registers. Only S8 is clocked early.
     - make clock-gates on the release 1.5 layout and on g16 with their sign-off parasitics: S0 from -14.5 to +35.0 ps at SS, then -7.7 to +20.7 ps (average +0.8 ps), and S8 from -23.9 to +6.6 ps (average -12.5 ps). make grade-start, hold at FF by class: paths out of S0 +12.9 then +10.5 ps, receive crossbar +9.7 then +7.5 ps. make census: 18 then 1 hold cells on the paths out of S0, 1,388 then 378 on the receive pins.
     - closed (record Release 1.6 runs)
   * - P2
     - The hold reference bound costs cells, and the margin counted the same error twice: the 9 ps margin was set by readings at receive registers that came from the reference register, which the 7 ps receive figure already covered.
     - serious
     - The margin of every repair comes from register and SRAM endpoints alone: 6 ps. The receive pins take one early figure of their own, measured on the new layouts as how much earlier the sign-off's reference register arrives than the flow's: 5 ps. Both are stated as covering what was measured, not as bounds.
     - make hold-margin by endpoint class on release 1.5, g8, g10 and g16: register and SRAM endpoints at most 5.50 ps above the sign-off; the sign-off's reference register at most 4.82 ps earlier than the flow's at SS (release 1.5; 4.30 ps on the new layouts) and 1.32 ps at FF. make census by class. The sign-off's hold: +5.0 ps at FF and +13.9 ps at SS.
     - closed (record Release 1.6 runs)
   * - P3
     - The cell target and the hold target contradicted each other: release 1.5 placed 53,520 cells that are not hold cells, so 1,592 hold cells give 55,112, over the 55,000.
     - serious
     - The cell count binds, and the hold cells stay under what it leaves.
     - make census on g16: 54,082 placed cells, of which 766 hold cells (378 on the receive pins) and 53,316 others.
     - closed (record Release 1.6 runs)
   * - P4
     - The floorplan check was relaxed without need: dropping its lower bound only admits a netlist more than a point smaller, such as the rejected 46.99%.
     - lesser
     - The check keeps 47 to 49%; a smaller start would be listed as a miss, never padded.
     - The floorplan check in CI on the grade's placed layout and make grade-checks on g16: a start of 47.65%.
     - closed (record Release 1.6 runs)
   * - W1
     - The read-modify-write's merge cells and wires were missing from the channel's budget: 1,024 merge cells outside the 55,000, 256 loop nets of about 40 um a macro, staged bits that reach two pins 18.4 um apart, and a select resting on the read would toggle 512 wd_in pins every cycle of the virus.
     - serious
     - The merge cells are a class of their own above the 55,000, guided into a row across each channel between the pin bands; the channel's width comes from its nets before the grid was fixed; the select rests on the staged bits outside the write cycle and BIST.
     - scripts/channel_budget.py: the channel's nets take 44% of its 909 vertical tracks below the merge row. make census on layout w5: 1,024 merge cells, 55,550 placed cells. Sign-off power by class: the merge cells 0.003 mW, so the wd_in pins stay still. SRAM read class at SS by the sign-off: +75.3 ps, the worst setup path. Global route when detailed routing starts: 6 tracks over, one of them at macro 1's pin edge and none in a merge row (listed miss).
     - closed, with the overflow listed (record Release 1.7 runs)
   * - W2
     - The hold-cell target had no defined class: 1,047 fits only if the receive pins' delay cells leave the hold class.
     - serious
     - Hold cells are counted as release 1.6's census counts them, with the receive data pins' delay-cell input buffers among the port buffers and reported beside them.
     - make census on layout w5: 710 hold cells (396 on the receive pins), and 764 receive delay cells among 1,903 port buffers.
     - closed (record Release 1.7 runs)
   * - W3
     - The byte-for-byte claim had no file split behind it, and the 1.2 GHz grade's layout was not compared.
     - serious
     - The derivative has its own file list (design_wide.json, rtl_wide/), constraints (constraints/einj_wide), flow settings (flow/einj_wide.mk), macro placement (flow/macros_wide.tcl) and grid settings; every shared script changes only through a setting whose default is the released value; make signoff compares the five released layouts' sha256 (views/released_layouts.sha256).
     - make signoff from a clean clone: make released-layouts, and the sign-off of both grades and the derivative from the same commit (record Release 1.7).
     - closed (record Release 1.7)
   * - W4
     - The read-modify-write's safety rested on register spacing alone.
     - lesser
     - It owns both cycles against datapath reads, BIST and register accesses, asserts that in both, and completes its write cycle under a core reset.
     - The assertions run in every bench run (the locked bench passes on the derivative). make mask-store-unit: each of six planted violations fires an assertion, and a core reset in the write cycle still writes. Planted faults: the dropped write cycle is caught by the locked bench; the write cycle cleared by a core reset survives the locked bench, which puts no core reset against a mask write, and is caught by the unit testbench.
     - closed, with the survivor listed (record Release 1.7 runs)
   * - W5
     - The macro wrapper could not keep the old module's ports, and "half" meant both the flit half and the column within a word.
     - lesser
     - The wrapper is named for its macro (einj_sram_256x256), and the columns of a word are the lower and upper column.
     - Reading of the specification, section Wide-bank derivative.
     - closed
   * - W6
     - Macro facts: footprints of 11,172 against 11,236 um2, data pins 0.144 um apart, a macro and its channel filling a pair's 53.44 um, M4 blocked over the whole macro, and the sign-off's power adding each macro's Liberty energy, so that power must be compared by class.
     - lesser
     - The floorplan and the power comparison use these facts.
     - Floorplan and power grid, section Wide-bank derivative; scripts/power_classes.py against the 1.125 GHz grade on the layouts of release 1.9: the standard cells 55.18 mW against 54.61 mW (+1.05%, listed miss), the macros 26.57 mW of Liberty energy against 37.46 mW.
     - closed, with the power miss listed (record Release 1.7 runs; record Release 1.9 runs, section Power by class)
   * - R1
     - No mode of the sign-off timed a change of scan_en, since every mode file held it constant.
     - serious
     - The shift mode times scan_en from its pin with the scan ports' budget against core_clk at the shift clock, and bounds its paths into the reg_clk registers by the shift period, in every configuration.
     - crossings, slack, constrained, exceptions and sdc of the sign-off on the release 1.4 layout and the 1.2 GHz grade's g16, then the whole sign-off of every configuration in the clean rebuild (record Release 1.7).
     - closed (record Release 1.7 runs)
   * - R2
     - runs/runs.csv was said to hold the rows grade-g16, release-1.6 and earlier-1.6 twice.
     - lesser
     - Each row is kept once.
     - runs/runs.csv at commit d3d82d8, and at 4661540 and 9f03be4, read by a CSV parser: every row name occurs once and every row has 11 fields, so no row was removed.
     - closed

West-edge derivative
====================

The plan of the west-edge derivative was read the same way, in ordinary operation, at mode changes and limits and against the budgets, with the kit's views of the macros and the released floorplan, and gave its own rows T1 to T7 (four serious, three lesser); the reading of release 1.7 gave V1 to V3.
These rows are numbered apart from the release 1.2 rows of the same names above.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 22 11

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - T1
     - The register block, BIST controller and event log had no room in the south row's third slot beside the stacked program and log SRAMs.
     - serious
     - The register block and BIST controller stand in the free band of about 23 um between the north and middle rows, beside the east pins; only the event log stays beside the log SRAM.
     - make west-check-floorplan (macro rows, pin sides, the east group inside the band, 187.52 to 210.42 um); on layout w5's global route the band's cells filled 48 to 60% of its span, and detailed routing of every layout from w4 on ended with no violation.
     - closed (record Release 1.8 runs)
   * - T2
     - A bank's read data could cross the centre line uncounted, and bank 0's read band lay about 60 um from its lanes.
     - serious
     - Banks 0, 3 and 6 are flipped north-south, the north row stands against the north edge and the middle row's top 112 um from it, each bank's offsets are tabulated, and every row's own vertical nets are counted in the crossing.
     - make west-crossing-count on the first and the release placement (564 bank read data among 2,154 nets in the lane band, 252 among 675 over the middle row); the floorplan document's bank table and the floorplan check's read band rows. Banks 2 and 5 stand 26.5 and 26.7 um from their lanes' centre, beyond the plan's 15 um, listed.
     - closed, with the two offsets listed (record Release 1.8 runs)
   * - T3
     - Placing the M5 straps could not clear the west pins' M4 escapes of rail via stacks.
     - serious
     - No M5 strap with rail vias stands within 5.64 um of the core's west edge; the strip's rails are fed from the first pair.
     - make west-check-floorplan (port_strip: no strap and no via stack within 5 um, 1,095 of 1,095 rails fed from the east); make west-ir-floorplan (17.39 mV on VDD at 1.25 times, in the strip); global route of w7: one vertical track over capacity in the strip when detailed routing starts.
     - open: the one-sided reach costs far more than the plan's 0.5 mV, and the global route misses by one track (record Release 1.8 runs)
   * - T4
     - The power target gave away a second point by counting the macros in the 1%.
     - serious
     - The standard cells are held to 55.16 mW, by class against the 1.125 GHz grade.
     - The sign-off's power on w7 and scripts/power_classes.py: 52.78 mW against 54.61 mW (-3.4%), 111.47 mW in all.
     - closed (record Release 1.8 runs)
   * - T5
     - The turned core was not a whole number of rows.
     - lesser
     - The die is 139.860 x 297.540 um with a core of 1,094 rows.
     - The sign-off's goals: die_area_um2 41,614 (41,600 to 41,630).
     - closed
   * - T6
     - The east pins stood in two places.
     - lesser
     - They stand in one group centred 199.0 um from the south edge, beside the register band.
     - make west-check-floorplan (east_pins, pin_sides) and the committed pin table views/einj_west/einj_pins.csv.
     - closed
   * - T7
     - The requirements' floorplan rule puts the PHY pins on the south edge.
     - lesser
     - The specification, section West-edge derivative, keeps that rule for the grades and the wide-bank derivative and gives this derivative its order rule, pitch and layers on the turned edges; the floorplan check takes its edges from PIN_EDGES.
     - make west-check-floorplan; with PIN_EDGES set to the released edges it failed twelve checks on the derivative.
     - closed
   * - V1
     - The Liberty views of views/einj_1200 and views/einj_wide began with the layout tool's generated-by line.
     - lesser
     - The views step writes the project's own first comment (script, corner, sha256 of the final DEF).
     - The views written again from both released layouts differ from the old ones in that line only; the rebuilt check compares them in make signoff.
     - closed (record Release 1.8 runs)
   * - V2
     - The wide-bank derivative's scan input met hold at SS by 0.016 ps, since only the receive pins had an early figure.
     - serious
     - The derivative repairs the receive pins and the core_clk scan inputs against the same measured early figure (2 ps).
     - make west-hold-margin on w4 and w7 (the sign-off's reference at most 1.59 ps earlier); the sign-off's hold on w7: +3.2 ps at FF on scan_in[6], +15.2 ps at SS.
     - closed (record Release 1.8 runs)
   * - V3
     - The project's own rows in signoff/pending had keys with a colon.
     - lesser
     - They are flow_1200_route_overflow, flow_wide_route_overflow and flow_wide_standard_cell_power, with the README.
     - Reading of signoff/pending and the README.
     - closed

Register crossing and edges at the register port
================================================

A reading of the register crossing against each reset alone, and of the shift mode against the chip's one shift clock, gave rows A1 and A2 (both serious).
A reading of Ports and registers against the RTL, edge by edge, gave rows D1 to D6 (all lesser), which change the documents alone.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 22 11

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - A1
     - A core reset of 4 core_clk cycles alone dropped the acknowledge after the register side had sampled it, and the core, out of its reset, served the read again and rewrote the read data within a fraction of a picosecond of the reg_clk edge that took the first response, so a read could return a mix of two values.
     - serious
     - Each reset pin is held low for at least 4 reg_clk cycles (32 ns), core_rst_n alone too (Ports and registers, Resets, Minimum length), so the register side has taken the response or kept its request before the core can serve it again; the Core reset rules give once or again by whether csr_ack rose before the reset ended.
     - ``make csr-crossing``: the register crossing alone, core resets swept over the acknowledge at both grades' periods, with a check that the read data does not change within a core_clk period of the edge that takes it; the run at 4 core cycles must fail and does. The bench's reset runs at the new length.
     - closed (record Release 1.9 runs)
   * - A2
     - Shift mode took the asynchronous crossing exceptions of func, so no mode checked hold on the about 50 capture paths from reg_clk to core_clk registers, which missed by up to 137.6 ps at FF and 249.6 ps at SS on the released layouts.
     - serious
     - Shift mode times the two clock ports as one clock, and each configuration's layout delays its reg_clk tree by a chain of delay cells and a buffer at its root, pads the capture endpoints left under the margin, and gives its register inputs delay cells as input buffers (Itaugua-EINJ specification, Sizes and budgets, Capture between the clock ports).
     - The sign-off's hold in shift mode: with the corrected constraints it failed on the released layouts (-111.1 to -137.6 ps at FF, 50 endpoints each), and on the layouts of release 1.9 it is +4.5, +5.0, +5.0 and +4.5 ps at FF and +7.7, +12.5, +15.9 and +13.7 ps at SS (1.125 GHz grade, 1.2 GHz grade, wide-bank and west-edge derivatives), each in a whole run with SIGNOFF PASS.
     - closed (record Release 1.9 runs)
   * - D1
     - Register port placed the core's action at the third core_clk edge after the reg_clk edge that first samples csr_req, where the RTL loads the registers at the fourth, so a flit decided at that edge was documented as decided after the action and seen by the design before it.
     - lesser
     - The action is the fourth edge (two synchronizer edges, the edge that takes the access, then the action), and the statements that count from it follow: decision one edge after S0 samples a flit's last beat, FLIT_COUNT at the decision, INJECT_COUNT and LOG_COUNT one edge later, ALIGN_ERROR_COUNT one edge after the beat, the configuration taken one edge after the first beat, BIST_BUSY one edge after the START write's action.
     - Ports and registers as changed. The bench's checks are unchanged for these rows: its model takes the access at the third edge and loads a write at the fourth, the action.
     - closed
   * - D2
     - A beat outside a flit before any flit start had no stated configuration.
     - lesser
     - It uses x16 normal (Lanes and beats).
     - Ports and registers.
     - closed
   * - D3
     - An access repeated after a core reset, and an ENABLE write repeated so, had no stated action edge.
     - lesser
     - A repeated or waiting access takes its action at the third core_clk edge after the reset ends, and a repeated ENABLE write restarts the program there; flits decided before it pass without injection (Register port, Core reset, Requests that meet).
     - Ports and registers.
     - closed
   * - D4
     - An access whose csr_ack rose in the two reg_clk edges before a register reset reached the logic was documented as not returned.
     - lesser
     - It is complete, and csr_rdata is valid until csr_ack falls at the third edge (Register reset).
     - Ports and registers.
     - closed
   * - D5
     - tx_data while tx_valid is low could be read as following a new link width.
     - lesser
     - It holds the last beat sent on every lane, and the x8 rule applies to beats sent with tx_valid high (Egress).
     - Ports and registers.
     - closed
   * - D6
     - BIST's effect on LOG_COUNT and the log was not stated.
     - lesser
     - BIST leaves LOG_COUNT, and the entries below it are undefined afterwards (BIST_CTRL.START).
     - Ports and registers.
     - closed
