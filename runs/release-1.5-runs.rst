Release 1.5 runs
================

Release 1.5 adds the 1.2 GHz grade, configuration einj_1200: the RTL of release 1.4, laid out anew in build/einj_1200 at a core period of 833.333 ps, with the outline, floorplan, power grid, macros and pin table of the 1.125 GHz grade.
Every layout run used 8 threads, and every sign-off run the tool's defaults.

Starting point
--------------

``make grade-start`` times the release 1.4 layout at 833.333 ps with the parasitics of its own record run (commit 95a2286), in func and mbist at SS and in func at FF, and reports the worst path of each class.
func and mbist read the same figures.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 54

   * - Class
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Worst setup path
   * - SRAM to column partial
     - -7.5
     - +164.1
     - ``g_bank[6]`` rd_out[98] to ``u_check_delta.g_column[6].partial_q[3]``
   * - transmit ports, flat
     - -5.0
     - +32.2
     - ``u_stage8.g_column[0].column_q[100]`` to tx_data[100]
   * - receive ports
     - +54.0
     - +4.9
     - rx_data[768] to ``u_stage0.g_column[6].column_q[0]``
   * - scheduler decision
     - +18.9
     - +8.8
     - ``u_stage0.g_column[1].column_q[115]`` to ``u_sched.reserved_q[2]``
   * - receive crossbar (into S1)
     - +91.8
     - +5.7
     - ``u_control.start_q[0]`` to ``u_stage1.g_column[6].column_q[14]``
   * - transmit crossbar and patch (into S8)
     - +56.8
     - +9.2
     - ``u_control.index_q[7][0]`` to ``u_stage8.g_column[1].column_q[47]``
   * - register block
     - +65.5
     - +6.4
     - ``u_csr.access_addr_q[13]`` to ``u_csr.ack_rdata_q[4]``

Three endpoints failed, one SRAM path and two transmit ports.
By the Liberty views of release 1.4 in a chip top at 833.333 ps (``make check-views`` with the grade's constraints), the transmit ports read -6.3 ps flat, of which 20.1 ps is the reconvergence credit of the block's own tree, and -27.7 ps by the view, 1.3 ps under the flat figure without the credit.
The port registers against the mean arrival, at SS: S0 from -7.9 to +33.4 ps (average +7.5 ps), S8 from -7.2 to +28.1 ps (average +3.6 ps); at FF, S0 from -3.3 to +16.7 ps and S8 from -5.3 to +15.4 ps.
The figures count the 1,024 data registers of each stage that the pins reach, without the clock gates.

Layouts of the grade
--------------------

Each layout ran the whole flow from synthesis to GDS in 6 to 7 minutes.
Sign-off figures are from ``signoff run signoff/einj_1200.toml -D build_dir=... --only slack,clocks`` (timing) and, for the chosen layout, from the whole run.

.. list-table::
   :header-rows: 1
   :widths: 8 30 10 10 10 10 10 12

   * - Run
     - Synthesis and flow settings
     - Setup SS (ps)
     - Hold (ps)
     - Skew (ps)
     - Port skew (ps)
     - Cells
     - Start utilization
   * - g1
     - no clock read (a fault: the grade's constraints sourced a file outside the folders that synthesis may read), hold margin 6 ps
     - +43.8
     - +2.0 SS
     - 41.6
     - 19.2
     - 55,352
     - 46.99%
   * - g2
     - the grade's clock, default goal, margin 6 ps
     - +19.0
     - +3.8 FF
     - 56.4
     - 36.8
     - 54,911
     - 47.76%
   * - g3
     - no clock (area), margin 9 ps; whole sign-off PASS
     - +43.8
     - +0.5 SS
     - 39.9
     - 19.2
     - 55,585
     - 46.99%
   * - g4
     - as g3, and the receive pins repaired 7 ps early in the flow
     - +47.2
     - +7.5 FF, +12.5 SS
     - 39.9
     - 19.9
     - 55,373
     - 46.99%
   * - g5
     - the grade's clock with the area goal, margin 9 ps, receive pins 7 ps early
     - +36.7
     - +7.1 FF, +17.7 SS
     - 59.6
     - 35.1
     - 56,966
     - 47.65%

g5 is the release layout, and ``flow/einj_1200.mk`` and the grade's constraints hold its settings.
Placed, before the tree, g5 reads setup -22.4 ps at SS in func and mbist with scan flops, clock gates, derates and uncertainty (``make grade-ci-flow``), within the 42 ps (5% of the period) at which detailed routing was started.
Global routing of g5 leaves 2,133 edges over capacity, with 2.3% of the die above 100% at worst 108%; the 1.125 GHz grade's base leaves 2,533 and 1.9%, and detailed routing cleared both with no violation.
A fresh build of the grade from those files gave the same final DEF as g5 (sha256 5f55f5ac513e...).

Synthesis
~~~~~~~~~

In g1 the grade's flow constraints sourced ``constraints/mode_flow.sdc``, which synthesis may not read beside the file's own folder, so it read no clock and built for area (41,647 cells, FLOW-040 "no path is timed").
With the folder allowed (g2) it built for the 833 ps clock and upsized the netlist to 43,929 cells, met by its estimate with 2 ps to spare.
The layout over that netlist met setup by only 19.0 ps, and the clock tree came out 36 ps longer, with a gated branch of S0 column 0 reaching 35 ps past the mean.
The area goal beside the clock (g5) built 43,476 cells and met setup by 36.7 ps.
The netlist without a clock (g3, g4) gave the best layout, +47.2 ps with the port registers within 19.9 ps of the mean, but it is 2.8% smaller than the 1.125 GHz grade's and starts the fixed core at 46.99%, outside the floorplan check's one point of 48% (``make checks`` failed on it: ``cells: FAIL, the start was 46.99%, not 48%``).
The grade keeps its clock in synthesis, with the area goal.

Receive hold and the hold margin
--------------------------------

g3 passed the whole sign-off with hold at SS of +0.5 ps, on ``rx_data[647]`` into ``u_stage0.g_column[5].column_q[7]``::

   0.3480 v input external delay
   0.3885 v input788/Y (BUFx2_ASAP7_75t_SL)
   0.4209 v u_stage0.g_column[5].column_q[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
   0.4171 ^ u_stage0.g_column[5].column_q[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   0.0005   slack (MET)

The minimum input delay counts from the early arrival of the register nearest the mean, which the sign-off finds on its own parasitics (``u_stage1.g_column[2].column_q[106]`` here).
On the flow's final extraction the nearest register is another one, whose early arrival is 6.9 ps later, so the flow read the same endpoint at +7.2 ps and left it alone.
The flow's constraints of the grade now repair the receive pins against a minimum delay of -7 ps (``constraints/einj_1200/einj_flow.sdc``); the sign-off's mode constraints keep 0.

``make hold-margin`` times every endpoint at FF and SS twice in one timer, on the flow's extraction and on the sign-off's, each with the reference register found on its own parasitics, and compares the endpoints that the flow reads within 30 ps of failing.
On g5, at FF the flow reads register and SRAM endpoints at most 5.33 ps above the sign-off (13,564 endpoints, 99th percentile 2.75 ps), receive registers at most 6.39 ps (626) and ports at most 6.30 ps (24); at SS at most 4.09 ps.
The timer reads the sign-off's parasitics at 7.15 ps at FF against the sign-off's 7.1 ps.
On g3 the largest reading above the sign-off was 6.89 ps, at a receive register at SS.
The 1.125 GHz grade's margin of 6 ps does not cover 6.9 ps, so the grade repairs with 9 ps.

Closure by class
----------------

The classes of the starting point on the release layout, with its sign-off parasitics (``make grade-start`` on build/einj_1200):

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 17 19

   * - Class
     - Setup SS, release 1.4 at 833 ps
     - Setup SS, grade
     - Hold FF, grade
     - What fixed it
   * - SRAM to column partial
     - -7.5
     - +36.3
     - +156.1
     - the parity tree mapped without the full adder cell of release 1.4 (FAx1, 52 ps) and with SLVT on half its gates: 467 ps from rd_out to D against 522 ps
   * - transmit ports, flat
     - -5.0
     - +39.6
     - +34.5
     - an SLVT inverter and port buffer in place of an LVT repeater, inverter and SLVT port buffer: 358 ps from the clock pin of S8 to tx_data against 403 ps
   * - receive ports
     - +54.0
     - +63.6
     - +14.2
     - setup unchanged in kind; hold by the receive pins repaired 7 ps early
   * - scheduler decision
     - +18.9
     - +51.7
     - +11.9
     - repair at the grade's clock
   * - receive crossbar
     - +91.8
     - +106.3
     - +9.7
     -
   * - transmit crossbar and patch
     - +56.8
     - +86.9
     - +12.9
     -
   * - register block
     - +65.5
     - +92.2
     - +8.9
     -

No RTL was changed, and no useful skew was kept.
The port registers against the mean at SS: S0 from -14.5 to +35.0 ps (average +3.8 ps) and S8 from -7.2 to +28.1 ps (average +6.3 ps); at FF, S0 from -8.2 to +19.3 ps and S8 from -2.7 to +13.8 ps.
The latest port registers are those of S0 column 0, behind the clock gate ``u_stage0.g_column[0].u_gate``, whose branch reaches from x = 119 um to x = 195 um through three levels of buffers.

Sign-off and own checks of the release layout
---------------------------------------------

The whole run of ``signoff run signoff/einj_1200.toml --record`` on build/einj_1200 (commit d466104) passed in 14.8 minutes::

   figures: ... power_mw=123.88 period_ns=0.83333 setup_slack_ns=0.036675 hold_slack_ns=0.007134 ... throughput_gbyte_per_s=153.6
   SIGNOFF PASS einj_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

The bench, gatesim (MBIST among them) and the power workload ran at the grade's period from its design description: ``the workload test=workload runs core_clk at 0.834 ns, and the mode func signs it off at 0.83333 ns``.
The rtl check proved the netlist equal to rtl/ but for 7 of 36,727 compare points, all column partials of the check delta, which rest on 20,000 random cycles, as on the 1.125 GHz grade's layouts.
``make grade-checks`` passed: scan shift through the grade's committed scan chain table (16 chains, 11,486 registers, LOG_STOP captured three times), four-state reset on the RTL and the netlist at three seeds, clock skew 69.6 ps at SS, clock slew 55.3 ps at SS (4.7 ps under the limit), SLVT 12.2%, a start of 47.65%, and the Liberty views within 1.1 ps of the flat layout less its credit.
``make grade-seeds`` passed 192 of 192 at 833 ps in Verilator, and 192 of 192 with ``SEED_SIMULATOR=four-state`` in the simulator.
``make grade-ir`` passed at 1.25 times, with the macros at 2.67 and 0.86 mW from the grade's limits::

   power workload: 60.8 mW of logic from build/signoff/einj_1200/power/instances.tsv, macros at their estimates, times 1.25
   ir workload VDD: worst drop 13.32 mV (2.11%) at (80.2, 9.4), u_stage0.g_column[2].u_gate.u_icg, limit 18.90 mV, pass
   ir workload VSS: worst drop 15.60 mV (2.48%) at (117.0, 4.9), output1848, limit 18.90 mV, pass
   ir regional VDD: worst drop 14.73 mV (2.34%) at (74.8, 9.4), u_stage8.g_column[2].column_q[20]$_DFF_P_, limit 18.90 mV, pass

The three worst spots of each rail are recorded; none needed clearing, so there is no after figure.
The plan estimated about 14 mV at 1.25 times; the workload case reads 15.60 mV on VSS, at a transmit port buffer on the south edge.

Against the 1.125 GHz grade
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.125 GHz, release 1.4
     - 1.2 GHz, release 1.5
   * - placed logic cells
     - 54,130
     - 56,966
   * - hold cells (census, receive ports)
     - 1,592 (1,047)
     - 3,446 (1,388)
   * - SLVT share
     - 8.3%
     - 12.2%
   * - setup at SS, hold at FF
     - +48.6, +4.3 ps
     - +36.7, +7.1 ps
   * - core clock skew, sign-off and own check at SS
     - 51.4 and 54.1 ps
     - 59.6 and 69.6 ps
   * - port register skew
     - 33.5 ps (of 44.4)
     - 35.1 ps (of 41.7)
   * - transmit setup at SS, flat and by the Liberty view
     - +49.3 and +27.8 ps
     - +20.6 and +8.1 ps
   * - virus power at SS
     - 113.67 mW
     - 123.88 mW
   * - IR at 1.25 times, workload case, VDD and VSS
     - 10.97 and 13.04 mV
     - 13.32 and 15.60 mV
   * - IR at 1.25 times, regional case, VDD
     - 13.52 mV
     - 14.73 mV

The flat transmit figure of this table is the Liberty view check's, on the flow's parasitics with its own reference register; the sign-off's parasitics give +39.6 ps for the same class.

Not run
-------

signoff/einj_1200.toml lists no faults, so no fault was planted in the grade's run; the function's faults run in signoff/einj.toml on the same RTL.
g1, g2 and g4 were judged by the sign-off's timing and clock checks alone, and were not signed off whole.
