Release 1.2 runs
================

Release 1.2 lays spare cells into the base layers of release 1.1, signs that base off, and then adds INJ_CTRL.LOG_STOP in metal on it.
Every layout run used 8 threads, and the runs below are in the order in which they decided something.

First base with spare cells
---------------------------

``flow/spares.tcl`` places 36 clusters right after the scan stitch, each of 14 spares and a tie cell: 540 cells, 1% of the logic.
The clusters sit at the centroids of equal groups of each unit's registers, 8 over the register block, 6 over the scheduler, 5 over the event log, 3 over control, 2 over the aligner and 12 over the lane band (runs/spares.png, in green).
All 540 survived every stage unchanged, and the placed count came to 54,130 logic cells.
A sign-off of slack and limits (``--only slack,electrical``) on the layout built from the release 1.1 flow inputs with the spares added read::

   PASS  slack        63 of 63 items passed, 168 s
   figures: period_ns=0.88889 setup_slack_ns=0.040352 hold_slack_ns=0.000431

Setup at SS was 1.0 ps under the +41.4 ps that the base had to keep.
Global placement was the release 1.1 placement, but legalizing it with 540 more cells moved 44,273 cells by 0.44 um on average and 2.9 um at most.
The tree then came out different, with banks 3 to 7 clocked 14 to 22 ps earlier, and the repairs on global routes, which aim at 0 ps, left the worst path (SRAM bank 6 into ``u_check_delta.g_column[6].partial_q[39]``) about 38 ps slower than before, with its cells downsized.
No spare lies on or next to that path: its cells are 39 to 60 um from the nearest cluster.

The fix is a setup margin of 36 ps in the last repair on the routed layout (``flow/eco.tcl``), derived in the specification, section Setup margin, from the 7.0 to 7.7 ps by which the sign-off has read setup above the flow's extraction.
The flow then read setup at SS from +33.4 to +39.4 ps after that repair, and the same sign-off of slack and limits passed with +48.6 ps of setup and +1.1 ps of hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Spares, no margin
     - Spares, 36 ps margin (base)
   * - setup at SS, sign-off
     - +56.1 ps
     - +40.4 ps
     - +48.6 ps
   * - hold, sign-off, worst corner
     - +3.7 ps (FF)
     - +0.4 ps (SS)
     - +1.1 ps (SS); +4.6 ps at FF
   * - flow, setup at SS / hold at FF after the last repair
     - +48.4 / +6.2 ps
     - +33.4 / +0.9 ps
     - +39.4 / +2.8 ps
   * - placed logic cells
     - 53,992
     - 54,130
     - 54,130
   * - hold cells
     - 2,458
     - 1,582
     - 1,592

Base sign-off
-------------

The base layout, built from the flow inputs of commit 0f2929e, has final DEF sha256 9cf91a8f0247a3a36c5448e59e0af58e0647a84bcc98d525410c5b990445f91a.
``signoff run signoff/einj_base.toml --record`` on it took 16 minutes::

   PASS  bench        15 of 15 items passed, 168 s
   PASS  slack        63 of 63 items passed, 180 s
   PASS  rtl          7 of 7 items passed, 280 s
           note: not a full proof: 6 of 36733 compare points rest on 20000 random cycles (u_check_delta.g_column[4].partial_q[7], ...)
   PASS  clocks       24 of 24 items passed, 928 s
   figures: ... cell_area_um2=8726 wire_length_um=8.1461e+05 power_mw=73.11 period_ns=0.88889 setup_slack_ns=0.04858 hold_slack_ns=0.001085 ...
   SIGNOFF PASS einj_base: 29 passed; not applicable: frozen, antenna, levels, faults, record

Hold is +1.1 ps at SS, +7.3 ps at TT and +4.6 ps at FF, the port registers lie within 33.5 ps of the mean, and the committed abstract and pin table in views/ equal the ones built.
The own checks passed on it: every floorplan check, the scan flush of 16 chains, the four-state reset at three seeds, clock skew 54.2, 39.8 and 34.2 ps at SS, TT and FF, the worst clock-tree pin 55.5 ps at SS, 8.3% SLVT, the Liberty views within 0.9 ps of the flat layout, and IR at 1.25 times of 6.07 mV on VDD and 7.43 mV on VSS in the workload case and 13.52 and 13.24 mV in the regional case.
The clock slew check first failed on this layout, because the 36 spare flops have their clock pins tied low::

   slew fast func: FAIL, 36 clock pins outside the clock network

It now passes a spare flop's clock pin only if it lies on its own cluster's tie net, and counts such pins apart.

``make census`` and ``make spare-map`` on the base give the spare table of the floorplan document, section Spare cells: 95% of the register block's registers lie within 7.3 um of a spare of each kind, and of the scheduler's within 5.5 um.

The LOG_STOP change
-------------------

The RTL change adds ``log_stop_q`` to the register block, its read-back in INJ_CTRL and an enable for the scheduler that is held while LOG_STOP and LOG_FULL are set.
The resynthesized netlist (42,857 cells) is files.synth of ``signoff/einj.toml``.
The patch cones, written as one small module (eco/log_stop_patch.sv) over nets of the base, were synthesized onto the spare kinds alone: 12 cells (3 INVx1, 4 NAND2xp5, 1 NOR2xp33, 3 OAI21xp5, 1 AOI21xp5).

The nets that the patch reads are found in the base netlist by function: register names are kept by synthesis, but gate and net names are not.
``eco/match_nets.py`` gives the registers and ports random words and finds the nets whose words equal each target's.
A first version drew the words uniformly and matched every target of twenty literals to a constant net, because such a conjunction was never true in 4,096 samples; half the samples now meet the target's literals but for zero, one or two.
On the release 1.1 layout it failed, as it must, for a read decode that no net carries::

   match page1: no net carries it

The ECO stage found the accepted INJ_CTRL write, the core reset, the decode state, the register page and the low address bits, moved the four scheduler pins of the enable (found by the registers that each reaches), put the read-back onto ``u_csr.ack_rdata_q[1]``, and clocked a spare flop from the enable register's leaf:

.. list-table::
   :header-rows: 1

   * - Spare
     - Used as
   * - spare_event_log_02_dff_1
     - LOG_STOP, on clknet_leaf_69_core_clk
   * - spare_event_log_02 inv_2, oai21_1, aoi21_1
     - LOG_STOP's true output and its next state
   * - spare_event_log_02 nand2_1, nand2_2, nor2_2, spare_csr_00 nand2_1, spare_csr_02 nand2_1
     - the read decode of INJ_CTRL
   * - spare_csr_00 inv_2, oai21_1
     - read-back into INJ_CTRL bit 1
   * - spare_csr_00 inv_1, spare_csr_02 oai21_1
     - the scheduler's enable, held by LOG_STOP and LOG_FULL
   * - spare_lanes_03_buf_1
     - the hold delay below

A trial of the stage on the first base with spares used 13 spares and routed 30 nets again in 3 seconds, with no routing or antenna violation, and the equivalence checker proved the result equal to the new RTL in 14 seconds.

One run failed by its own script: the first ``make eco-views`` built the views through the base flow's prerequisites in the change's build folder, and so placed and routed the new RTL from scratch for 12 minutes.
Its netlist had none of the patch's nets, which showed it. The views of the changed layout are now built without those prerequisites (``views-only``).

First sign-off of the changed layout
------------------------------------

``signoff run signoff/einj.toml --record`` failed on one hold path and passed every other check, the frozen check, the equivalence with the new RTL and the five LOG_STOP faults among them::

   FAIL  slack        60 of 63 items passed, 180 s
           fail hold/func/SS: -5e-05 ns (at least 0), rx_data[662] to u_stage0.g_column[5].column_q[22]$_DFF_P_/D; 1 of 24258 endpoints miss, by 5e-05 ns in all
   PASS  frozen       5 of 5 items passed, 214 s
   PASS  faults       5 of 5 items passed, 192 s
   SIGNOFF FAIL einj (not signed off): 30 passed; failed: slack; not applicable: antenna, levels, record

The data path was the base's to the picosecond.
What moved was the input budget, which counts from the register nearest the mean core clock arrival: with the LOG_STOP flop on the tree and leaf 69 routed again, that register changed from ``u_stage5.g_column[0].column_q[53]`` at 346.7 ps to ``u_stage2.g_column[7].column_q[27]`` at 345.5 ps at SS, and this receive register lost the 1.1 ps that it had on the base.
The repair is in metal too: ``eco/log_stop_hold.txt`` names the register input, and the stage puts the nearest free spare buffer in front of it.
A sign-off of slack and the frozen check on the repaired layout then passed, with 33 nets routed again and 0 cells added, removed, resized or moved::

   PASS  frozen       5 of 5 items passed, 128 s
   PASS  slack        63 of 63 items passed, 232 s
   figures: period_ns=0.88889 setup_slack_ns=0.04858 hold_slack_ns=0.003305

Testbench and faults
--------------------

The new run ``+test=log_stop`` checks the LOG_STOP rules in five parts (bist, x16, x8, sweep and resets), with an egress monitor of its own beside the model.
On the new RTL every run passes (``--only bench``, 16 of 16 items, 10.0 s of simulation for the twelve runs, 3.9 s of it for log_stop).
On the RTL of release 1.1 the ten unchanged runs pass, and the registers run and the new run fail::

   BENCH FAIL registers: read of 0001 gave 00000000, expected 00000002
   BENCH FAIL log_stop: read of 0001 gave 00000000, expected 00000002

Each part of the new run, run alone on the old RTL, fails too, the sweep with ``8 flits injected past a full log with INJ_CTRL 00000001, then 00000003 at -2 edges from the last beat``.
The sign-off's faults check planted each of five mutants of the LOG_STOP logic in a copy and saw the bench fail on each: the hold removed, the hold reading the log full a cycle late, a refused write setting LOG_STOP, LOG_STOP kept through the core reset, and the read-back dropped.
The late hold is caught at the 257th flit of the back-to-back x16 part.

A probe with other seeds found a fault of the release 1.1 testbench: ``now_ps`` loses the fraction of a nanosecond, so a read timed to an edge can land an edge late, and +test=bist fails with seeds 6 and 7 (``read of 0004 placed at core edge 2661 landed at 2662``).
The release 1.1 items are left unchanged, and the README lists it.

Sign-off of the changed layout
------------------------------

``signoff run signoff/einj.toml --record`` on the repaired layout took 15 minutes::

   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 153 s
   PASS  slack        63 of 63 items passed, 188 s
   PASS  equiv        6 of 6 items passed, 196 s
   PASS  frozen       5 of 5 items passed, 230 s
   PASS  rtl          7 of 7 items passed, 377 s
           note: not a full proof: 7 of 36736 compare points rest on 20000 random cycles (u_check_delta.g_column[4].partial_q[7], ...)
   PASS  faults       5 of 5 items passed, 186 s
   figures: ... cell_area_um2=8726 wire_length_um=8.1479e+05 power_mw=73.112 period_ns=0.88889 setup_slack_ns=0.04858 hold_slack_ns=0.003305 ...
   SIGNOFF PASS einj: 31 passed; not applicable: antenna, levels, record

The frozen check found 0 cells added, removed, resized or moved, and 33 nets routed again, with the base layers, ports, pins, pin order and outline unchanged.
Every other net of the DEF is the base's, byte for byte, and the wires of the 33 nets lie on M1 to M6.
The abstract and the pin table, rebuilt from the changed layout, equal the copies in views/.
The own checks passed on the changed layout too (``make ir-views``, ``make checks``): the scan flush, the four-state reset on the new RTL and the changed netlist, skew, slew with the LOG_STOP flop on the tree and 35 spare flops apart, the cell mix, the Liberty views within 1.3 ps of the flat layout, and IR.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - After the change
   * - setup at SS, sign-off
     - +48.6 ps
     - +48.6 ps
   * - hold at FF, sign-off
     - +4.6 ps
     - +3.3 ps (scan_in[14] into a check delta partial)
   * - hold at SS, sign-off
     - +1.1 ps
     - +12.8 ps
   * - core clock skew, sign-off
     - 51.4 ps
     - 51.4 ps
   * - core clock skew at SS, TT and FF, own check
     - 54.2, 39.8 and 34.2 ps
     - 54.1, 39.8 and 34.1 ps
   * - port register skew at SS
     - 33.5 ps
     - 33.5 ps
   * - worst clock-tree pin at SS, own check; at TT, sign-off
     - 55.5 ps; 29.1 ps
     - 55.5 ps; 29.1 ps
   * - power of the workload at SS
     - 73.11 mW
     - 73.11 mW
   * - IR at 1.25 times, workload case, VDD and VSS
     - 6.07 and 7.43 mV
     - 6.08 and 7.53 mV

The worst paths through the patch, on the flow's extraction (``eco/patch_paths.tcl``), have 128.7 ps of setup at SS, from ``u_csr.access_addr_q[13]`` through the read decode into ``u_csr.ack_rdata_q[1]``, and 27.5 ps of hold at FF, from ``u_csr.access_wdata_q[1]`` into the LOG_STOP flop.
The path through the hold delay has 33.8 ps of hold at FF on the same extraction.
