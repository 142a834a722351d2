Release 1.4 runs
================

Release 1.4 clears FLIT_COUNT, INJECT_COUNT and ALIGN_ERROR_COUNT at the core's action of the write, in rtl/einj_csr.sv and in metal on the release 1.3 layout.
Every layout run used 8 threads unless a line says otherwise.

Sources of the earlier releases
-------------------------------

rtl/ and tb/ hold release 1.4.
``eco/counter_clear.patch`` is the difference of rtl/ and tb/ from commit af449b5 (``make counter-clear-patch``), and ``make release13-sources`` takes it back out of a copy in build/release13/src.
``make release12-sources`` applies ``eco/release12_testbench.patch`` to that copy, since release 1.3 changed only the testbench, and ``make base-sources`` applies ``eco/base.patch`` to it as before.
Each target checks every file of its copy against the sha256 sums of its release's commit (``eco/release13_sources.sha256`` from af449b5, ``eco/release12_sources.sha256`` from cf8f0ca, where rtl/ and tb/ first held release 1.2, and ``eco/base_sources.sha256`` from 0f2929e), which ``make release-sums`` writes with git.
While the testbench was being changed the release 1.3 check failed on tb/einj_tb.sv until the patch was written again, as it must.

Release 1.2's and 1.3's synthesis now reads the copy, whose paths differ, so both changes ran again on the unchanged base.
Their final DEFs kept the signed-off sha256: base 9cf91a8f0247..., release 1.2 2a80d148b2ea..., release 1.3 dca4a66de013....

Directed case
-------------

The registers run's new case fails on release 1.3's RTL at the sign-off's default seed in Verilator and in the simulator, and passes on release 1.4's, and both seed regressions pass 192 of 192 (record Seed regression of the testbench, section Counter clear at the action)::

   BENCH FAIL registers: read of 0008 gave 00000000, expected 00000001 (ignoring 00000000, 1 hypotheses), FLIT_COUNT written at core edge 9793, the edge before its increment at 9794 (time 8793.521 ns, core edge 9903)
   counter clears: 6 writes placed at or one edge before an increment
   BENCH PASS

Counter clears in the netlist
-----------------------------

Each counter of einj_event_log clears when ``rst || clear_*`` is true, and the clear was a register of einj_csr loaded with the write's decode.
In the release 1.3 netlist each clear register is an SDFHx1 whose QN feeds one AND2 with the counter's inverted reset, and the scan input of the next flop on its chain.
Its D is an inverter of an OR3 of the index decode and a net ``_013393_`` for FLIT_COUNT and INJECT_COUNT, and a NOR2 of the index decode and ``_013393_`` for ALIGN_ERROR_COUNT.
``_013393_`` is an OR2 (``_048464_``) of the write decode's complement and the core reset, because the clear registers reset synchronously.

``eco/counter_clear.tcl`` finds the three registers by name, the counter logic by the loads of QN that are not scan inputs, and the complement of each D: the input of the inverter that drives D, or a spare inverter on D where a NOR2 drives it.
It moves the loads of QN to that complement.

First run: the reset through the decode
---------------------------------------

The first version took the complement as it was, reset included.
The final stage's timing of the changed layout then missed setup in shift mode at SS::

   stage final mode func corner slow: setup wns 40.4 ps tns 0.0 ps (0 ends), hold wns 11.1 ps tns 0.0 ps (0 ends)
   stage final mode shift corner slow: setup wns -55.6 ps tns -996.0 ps (45 ends), hold wns 11.1 ps tns 0.0 ps (0 ends)

The worst path started at the core_rst_n pin, which test_mode passes to the logic in shift mode and which the constraints bound to one core period from the pin::

   Startpoint: core_rst_n (input port clocked by core_clk)
   Endpoint: u_event_log.align_error_count[25]$_DFFE_PP_
     412.08 ^ core_rst_n (in)
     505.65 ^ rebuffer4336/Y (BUFx3_ASAP7_75t_SL)
     529.94 v rebuffer7620/Y (INVx2_ASAP7_75t_SL)
     580.46 v _048464_/Y (OR2x2_ASAP7_75t_R)
     616.44 ^ _077935_/Y (NOR2x1_ASAP7_75t_R)
     659.46 v spare_csr_02_inv_2/Y (INVx1_ASAP7_75t_R)
     695.50 v _048256_/Y (AND2x4_ASAP7_75t_SL)
     928.80 v u_event_log.align_error_count[25]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
     -55.64   slack (VIOLATED)

The reset now ran through the decode and then through the counter's own reset logic, 153 ps longer than its path into the AND2 before.
The counters reset through their own logic, so the decode needs no reset.
The script now finds, in the cone of each clear register's D, the gate where a net that depends on the core reset alone meets the decode, checks that it is an OR2, and moves the decode's pins from that OR's output to its other input.
The clear registers then capture the decode without the reset, which nothing reads.

Second run
----------

::

   u_csr.clear_align_error_count$_DFF_P_: _077935_/B moved from _013393_, the decode ORed with the reset in _048464_, to _013391_
   u_csr.clear_flit_count$_DFF_P_: _048465_/C moved from _013393_, the decode ORed with the reset in _048464_, to _013391_
   u_csr.clear_inject_count$_DFF_P_: _048496_/C moved from _013393_, the decode ORed with the reset in _048464_, to _013391_
   u_csr.clear_align_error_count$_DFF_P_: D from _077935_ NOR2x1_ASAP7_75t_R, so spare spare_csr_02_inv_2 INVx1_ASAP7_75t_R at (144.56, 127.98) drives the complement eco_clear_align_error_count_n
   u_csr.clear_align_error_count$_DFF_P_: _048256_/B moved from _011455_ to eco_clear_align_error_count_n, 5.21 um from the clear register
   u_csr.clear_flit_count$_DFF_P_: D from inverter _077930_, whose input _013394_ is the complement
   u_csr.clear_flit_count$_DFF_P_: _048243_/A moved from _011450_ to _013394_, 2.13 um from the clear register
   u_csr.clear_inject_count$_DFF_P_: D from inverter _077934_, whose input _013425_ is the complement
   u_csr.clear_inject_count$_DFF_P_: _048253_/A moved from _011454_ to _013425_, 2.08 um from the clear register
   eco: counter clears at the action, 10 nets rerouted, 1 spares used
   eco: 0 antenna violations

Ten nets were routed again: the three QN nets, ``_013391_``, ``_013393_``, ``_013394_``, ``_013425_``, the D net of the ALIGN_ERROR_COUNT clear, the new complement, and the spare cluster's tie net, which lost the inverter's input.
The router reported no violation, and the OR2 ``_048464_`` is left without loads.
Every mode's timing at the final stage was that of release 1.3::

   stage final mode func corner slow: setup wns 40.4 ps tns 0.0 ps (0 ends), hold wns 11.1 ps tns 0.0 ps (0 ends)
   stage final mode shift corner slow: setup wns 81.5 ps tns 0.0 ps (0 ends), hold wns 11.1 ps tns 0.0 ps (0 ends)
   stage final mode func corner fast: setup wns 238.2 ps tns 0.0 ps (0 ends), hold wns 2.9 ps tns 0.0 ps (0 ends)

The final DEF has sha256 c82319bb9d66....

Clear paths
-----------

``make clear-paths`` times, for each counter, the worst path through the pin where its clear enters the counter logic into the counter's 32 registers and into the enable of its clock gate, setup at SS and hold at FF, in func mode, with the sign-off's parasitics of each layout.
Before is the release 1.3 layout with the parasitics of its sign-off, after the release 1.4 layout with those of its own.
Before, every path starts at the clear register; after, at the access address registers of einj_csr.

.. list-table::
   :header-rows: 1

   * - Path, setup SS / hold FF
     - Release 1.3
     - Release 1.4
   * - FLIT_COUNT registers
     - +466.1 / +54.5 ps
     - +177.9 / +115.6 ps
   * - FLIT_COUNT gate enable
     - +491.4 / +127.1 ps
     - +203.2 / +181.5 ps
   * - INJECT_COUNT registers
     - +470.5 / +61.2 ps
     - +184.7 / +124.6 ps
   * - INJECT_COUNT gate enable
     - +451.6 / +145.0 ps
     - +165.8 / +200.2 ps
   * - ALIGN_ERROR_COUNT registers
     - +438.7 / +72.2 ps
     - +123.8 / +139.4 ps
   * - ALIGN_ERROR_COUNT gate enable
     - +405.2 / +154.7 ps
     - +90.4 / +217.0 ps

The clears now carry the decode's delay, and the worst, into the ALIGN_ERROR_COUNT gate's enable through the spare inverter, keeps 90.4 ps of setup.

Sign-off
--------

``signoff run signoff/einj.toml --record`` on the release 1.4 layout of commit 95a2286's sources passed in 18 minutes::

   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 7 of 36727 compare points rest on 20000 random cycles
   PASS  faults       6 of 6 items passed
   PASS  power        4 of 4 items passed
           note: activity is counted from 4171.8 to 5989.6 ns of the run's 6843.06
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS einj: 31 passed; not applicable: antenna, levels, record

The fault late_clear was caught by the registers run (``read of 0008 gave 00000000, expected 00000001 ..., FLIT_COUNT written at core edge 9793, the edge before its increment at 9794``), and the five LOG_STOP faults as before.
The equivalence has 9 compare points fewer than release 1.3, the three clear registers and their scan paths, which the RTL no longer has and nothing observes with scan_en at 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - cells added, removed, resized, moved
     - 0
     - 0
   * - nets routed again, spares used, against the layout before
     - 7, 2
     - 10, 1
   * - setup at SS
     - +48.6 ps
     - +48.6 ps
   * - hold at FF / SS
     - +4.3 / +11.6 ps
     - +4.3 / +11.6 ps
   * - shift setup at SS
     - +89.3 ps
     - +89.3 ps
   * - core clock skew (sign-off)
     - 51.5 ps
     - 51.4 ps
   * - port register skew
     - 33.5 ps
     - 33.5 ps
   * - clock slew, own check at SS
     - 55.5 ps
     - 55.5 ps
   * - transmit setup at SS, flat / Liberty view
     - +49.3 / +27.8 ps
     - +49.3 / +27.8 ps
   * - coverage, lines / branches
     - 100 / 97.97%
     - 100 / 97.97%
   * - mutants
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - power, whole run / virus window
     - 73.47 / 113.67 mW
     - 113.67 mW, virus window
   * - IR at virus power, VDD / VSS (sign-off)
     - 7.28 / 7.03 mV, whole run
     - 8.72 / 9.78 mV, virus window
   * - IR at 1.25 times, VDD / VSS (make ir, workload case)
     - 6.11 / 7.53 mV, whole run
     - 10.97 / 13.04 mV, virus window
   * - SLVT share
     - 8.3%
     - 8.3%

The release 1.3 window figure (113.67 mW) comes from ``signoff run --only power,ir`` on that layout with the window set (record Seed regression of the testbench).
Power, IR drop and the IR maps move only because release 1.4 counts the virus window; the change itself moves no figure above by more than its last digit.

Views and own checks
--------------------

``make clear-views`` gave einj.lef, einj_pins.csv and einj_scan_chains.txt byte for byte equal to the committed views, which the sign-off's rebuilt check also found.
The Liberty views differ from release 1.3's by at most 0.44 ps in an arc (SS), and the typical insertion table names another reference register, u_stage5.g_column[0].column_q[110] for u_stage6.g_column[2].column_q[70], with arrivals 0.5 ps apart.
``make check-views`` gave every port group's slack and the SS and FF insertions exactly as on release 1.3.

``make checks`` on the release 1.4 layout passed: scan shift with the committed table (LOG_STOP captured 0, 1 and 0 under the core reset), the four-state reset of the RTL and the final netlist at three seeds, core clock skew 54.1, 39.8 and 34.1 ps at SS, TT and FF, clock slew 55.5 ps at SS, SLVT 8.3%, and the Liberty views within 1.4 ps of the flat layout.
``make ir-views`` with the sign-off's power table of the virus window::

   power workload: 54.6 mW of logic from build/signoff/einj/power/instances.tsv, macros at their estimates, times 1.25
   ir workload VDD: worst drop 10.97 mV (1.74%) at (74.7, 8.4), clkbuf_leaf_3__012588_, limit 18.90 mV, pass
   ir workload VSS: worst drop 13.04 mV (2.07%) at (112.9, 4.9), output1603, limit 18.90 mV, pass
   ir regional VDD: worst drop 13.52 mV (2.15%) at (69.3, 10.0), u_stage8.g_column[6].column_q[86]$_DFF_P_, limit 18.90 mV, pass

The three worst hot spots of the workload case are 10.97, 10.83 and 10.62 mV on VDD and 13.04, 11.33 and 11.28 mV on VSS, all in the lane band.

Earlier configurations
----------------------

Each configuration kept for an earlier layout now names that release's RTL and testbench: ``signoff/einj_base.toml`` the copy in build/base/src, ``signoff/einj_log_stop.toml`` the copy in build/release12/src through ``eco/release12_design.json``, and ``signoff/einj_scan.toml``, release 1.3's configuration, the copy in build/release13/src through ``eco/release13_design.json``.
Up to release 1.3 einj_log_stop.toml named tb/, whose testbench release 1.3 had changed, so that a run of it found the workload window 3% off its record.
The LOG_STOP faults of einj_scan.toml plant their mutants into the copy's einj_csr.sv, which ``tests/faults/log_stop_mutants.py`` now takes as a second argument.
runs/signoff.csv keeps each configuration's record rows, and release 1.3's rows, taken by its whole sign-off at commit de4e7cb, stand under einj_scan.

Each was run whole on this checkout's rebuild of its layout, one at a time:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Layout
     - Result
   * - signoff/einj_scan.toml
     - release 1.3, dca4a66de013...
     - SIGNOFF PASS, 32 passed, record 20 of 20 and the five LOG_STOP faults caught, 22 minutes
   * - signoff/einj_log_stop.toml
     - release 1.2, 2a80d148b2ea...
     - SIGNOFF PASS, 31 passed, record 20 of 20, 15 minutes (power 73.112 mW and window 4,299.7 ns as recorded)
   * - signoff/einj_base.toml
     - base, 9cf91a8f0247...
     - SIGNOFF PASS, 30 passed, record 20 of 20, 14 minutes

``make signoff-earlier`` runs the three in turn after ``make signoff``. The target itself was not run, and each configuration was run with ``signoff run`` alone.

Not checked
-----------

The change was not run on silicon-like delays: the netlist simulations of the sign-off run without cell delays.
The hot spots of the virus window were not cleared further, since every rail keeps 5.8 mV of its 18.9 mV.
