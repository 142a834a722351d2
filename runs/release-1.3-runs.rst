Release 1.3 runs
================

Release 1.3 moves the released RTL and testbench into rtl/ and tb/, fixes the testbench's time helper, and puts the LOG_STOP flop on a scan chain in metal on the release 1.2 layout, with a scan chain table among the views.
Every layout run used 8 threads.

Released RTL in rtl/
--------------------

At commit cf8f0ca, rtl/ and tb/ were compared with the RTL and testbench of commit 2fea87f with that release's LOG_STOP patch applied, in a scratch folder::

   git archive 2fea87f rtl tb eco/log_stop.patch | tar -x -C r12
   (cd r12 && patch -p1 < eco/log_stop.patch)
   diff -r r12/rtl rtl && diff -r r12/tb tb

Both diffs were empty.
``eco/base.patch`` makes release 1.1's RTL and testbench from rtl/ and tb/ in build/base/src, and every file of that copy equals its copy at commit 0f2929e.
The base flow reads the copy, and its synthesized netlist was byte for byte the one read from rtl/ before, since the netlist carries no source paths.
The base built from the copy in a fresh build folder (build/b13, 7 minutes) had final DEF sha256 9cf91a8f0247..., and the release 1.2 change on it 2a80d148b2ea..., the sha256 of the signed-off layouts.

LOG_STOP on a scan chain
------------------------

``eco/scan_log_stop.tcl`` finds the LOG_STOP flop by the net on its QN (eco_log_stop_n) and lists the 11,320 scan hops between core_clk registers whose scan input is driven from a scan flop through buffers alone.
For each hop it adds the Manhattan distance from the hop's last cell to LOG_STOP and from LOG_STOP to the hop's end, less the hop's own length, and takes the hop with the least.
That hop runs from u_mbist.we_q to u_csr.ack_rdata_q[11] on chain 8, 11.56 um long, and the cut adds 0.54 um.
The flop's D now comes from a spare AO22 of its own cluster (A1 on scan_en, A2 the previous flop's QN, B1 scan_en inverted by a spare INV of the cluster, B2 the function's next state), and its QN feeds u_csr.ack_rdata_q[11]/SI.

.. list-table::
   :header-rows: 1

   * - Hop
     - Length (um, centre to centre)
   * - u_mbist.we_q to the mux (spare_event_log_02_ao22_1)
     - 1.67
   * - mux to LOG_STOP (spare_event_log_02_dff_1)
     - 0.73
   * - LOG_STOP to u_csr.ack_rdata_q[11]
     - 10.88
   * - u_mbist.we_q to u_csr.ack_rdata_q[11] before
     - 11.56

The stage reported::

   eco: 11320 scan hops between registers of core_clk
   eco: LOG_STOP spare_event_log_02_dff_1 between u_mbist.we_q$_DFFE_PP_ and u_csr.ack_rdata_q\[11\]$_DFFE_PP_, 7 nets rerouted, 0 hold delays
   eco: 0 antenna violations

Two spares were used and seven nets were routed again: the scan net of u_mbist.we_q, eco_log_stop_d, eco_log_stop_n, eco_log_stop_next, eco_scan_enable_n, the scan enable net that the mux taps (net10602), and the cluster's tie net, which lost two inputs.
No hold delay was needed, so ``eco/scan_log_stop_hold.txt`` names none.
Run twice, the stage gave the same final DEF (sha256 dca4a66de013...).

Paths of the change
-------------------

``make scan-hops`` times the hops and the LOG_STOP function paths with the sign-off's parasitics of each layout: before on the release 1.2 layout with the parasitics of its sign-off, after on the release 1.3 layout with those of its own.
The scan hops are timed in shift mode, the function paths in func mode, setup at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.2
     - Release 1.3
   * - u_mbist.we_q to u_csr.ack_rdata_q[11]/SI, shift, setup SS / hold FF
     - +9,790.5 / +18.2 ps
     - no path
   * - u_mbist.we_q to LOG_STOP/D, shift, setup SS / hold FF
     - no path
     - +9,807.4 / +26.0 ps
   * - LOG_STOP to u_csr.ack_rdata_q[11]/SI, shift, setup SS / hold FF
     - no path
     - +9,772.2 / +24.9 ps
   * - into LOG_STOP/D, func, setup SS / hold FF
     - +371.0 / +26.7 ps
     - +334.9 / +38.7 ps
   * - from LOG_STOP, func, setup SS / hold FF
     - +223.1 / +47.8 ps
     - +204.8 / +24.9 ps

The function paths lost 36 ps and 18 ps of setup to the mux and the longer QN net, and keep more than 200 ps.

Scan flush and LOG_STOP capture
-------------------------------

``make scan-shift`` on the release 1.3 netlist with the committed table passed::

   scan: LOG_STOP register spare_event_log_02_dff_1 at chain 8 position 659
   scan: 15 loads read back at every register
   scan: LOG_STOP 0, core_rst_n 1 in capture: captured 0 (scan_out[8] 0 after 101 shifts)
   scan: LOG_STOP 1, core_rst_n 1 in capture: captured 1 (scan_out[8] 1 after 101 shifts)
   scan: LOG_STOP 1, core_rst_n 0 in capture: captured 0 (scan_out[8] 0 after 101 shifts)
   scan: PASS, 16 chains flushed, 203645 bits checked at scan_out in 15619 shifts, order and inversions read back, LOG_STOP captured 3 times

On the release 1.2 netlist, with the table written from it, the same check failed::

   scan: FAIL, the LOG_STOP register spare_event_log_02_dff_1 (QN on eco_log_stop_n) is on no chain of build/scanwork/eco/views/einj_scan_chains.txt

With LOG_STOP_NET empty, the flush and read-back passed on the base and on the release 1.2 netlist.
A copy of the release 1.2 table with two instances of chain 3 swapped failed::

   scan: address bit 1 load: chain 3 position 100 (u_stage6.g_column[6].column_q[113]$_DFF_P_) stores 1, expected 0
   scan: FAIL, 2 errors

Copies with an instance moved to the same position of another chain, an inversion flipped, a length changed or an instance renamed failed as well, and so did a scratch netlist whose mux had its function input tied low (``LOG_STOP 1, core_rst_n 1 in capture: captured 0, expected 1``).
The table of the release 1.3 netlist differs from that of release 1.2 in chain 8 alone, which is one longer, with the inversion of positions 660 to 760 flipped.

Sign-off of the release 1.3 layout
----------------------------------

A first run of the layout, timing and logic checks (``--only frozen,rtl,equiv,structure,crossings,corners,parasitics,slack,clocks,electrical,rebuilt``) passed, and so did a second of the layout checks and decks.
After the testbench fixes, ``signoff run signoff/einj.toml --record`` on the layout of commit de4e7cb took 17 minutes::

   PASS  frozen       5 of 5 items passed, 197 s
   PASS  rtl          7 of 7 items passed, 331 s
   PASS  gatesim      24 of 24 items passed, 408 s
   PASS  clocks       24 of 24 items passed, 779 s
   PASS  faults       5 of 5 items passed, 188 s
   figures: ... power_mw=73.467 period_ns=0.88889 setup_slack_ns=0.04858 hold_slack_ns=0.004332 ...
   SIGNOFF PASS einj: 31 passed; not applicable: antenna, levels, record

The frozen check counted 0 cells added, removed, resized or moved and 7 nets routed again against the release 1.2 layout, and the equivalence proved the layout equal to rtl/, with 7 of 36,736 compare points on random cycles as before.
The worst hold at FF is the same path as in release 1.2 (scan_in[14] to ``u_check_delta.g_column[7].partial_q[52]``), 1.0 ps better.
The new wires moved the core clock arrivals by up to 1.0 ps through coupling, although no clock net was routed again, and the register nearest the mean arrival changed at each corner.
The own checks (``make checks`` with the committed scan chain table, ``make ir``) passed on the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - setup at SS, sign-off
     - +48.6 ps
     - +48.6 ps
   * - hold at FF / SS, sign-off
     - +3.3 / +12.8 ps
     - +4.3 / +11.6 ps
   * - setup in shift mode at SS, sign-off
     - +90.4 ps
     - +89.3 ps
   * - core clock skew, sign-off / own at SS, TT, FF
     - 51.4 / 54.1, 39.8, 34.1 ps
     - 51.5 / 54.1, 39.8, 34.1 ps
   * - port register skew
     - 33.5 ps
     - 33.5 ps
   * - worst clock-tree pin at SS
     - 55.5 ps
     - 55.5 ps
   * - transmit setup at SS, flat / Liberty view
     - +41.2 / +28.8 ps
     - +49.3 / +27.8 ps
   * - Liberty views against the flat layout
     - within 1.3 ps
     - within 1.4 ps
   * - workload power
     - 73.11 mW
     - 73.47 mW
   * - IR at 1.25 times, workload VDD / VSS; regional VDD
     - 6.08 / 7.53; 13.52 mV
     - 6.11 / 7.53; 13.52 mV
   * - cells added / nets routed again / spares used, against the layout before
     - 0 / 33 / 14
     - 0 / 7 / 2
   * - SLVT share
     - 8.3%
     - 8.3%

With the testbench changes the workload run's window moved from 4,299.7 to 4,171.8 ns, and the workload power rose by 0.36 mW. The cause of the shift was not traced.
The record rows of ``signoff/einj_log_stop.toml`` in runs/signoff.csv are those of release 1.2's sign-off, taken with the old testbench, so a run of that configuration here would find the workload window 3% off its record.
