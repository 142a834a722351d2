Release 1.7 runs
================

Release 1.7 adds the wide-bank derivative, configuration einj_wide: the 1.125 GHz grade's function, clock, outline and pins with the mask store in four fakeram7_256x256 macros, laid out anew in build/einj_wide (``make wide-TARGET``).
It also times scan_en in the sign-off's shift mode in every configuration.
Every layout run used 6 to 8 threads and took 6.6 to 7.2 minutes to GDS.
Sign-off figures of the trial layouts are from ``signoff run signoff/einj_wide.toml -D build_dir=... --only ...``, and those of the chosen layout w5 from the whole run with ``--record``.

RTL and tests
-------------

The derivative's file list (design_wide.json) differs from rtl/'s in two files, rtl_wide/einj_mask_store.sv and rtl_wide/einj_sram_256x256.sv, and reads the project's model sim/fakeram7_256x256.sv (specification, section Wide-bank derivative).
Synthesis of the mask store alone made one AO221x1 for each wd_in pin, 1,024 in all, on 16 shared column selects; the top-level synthesis of the derivative gave 43,884 cells, 1,024 of them those merge cells.

The locked testbench passed unchanged on the derivative's RTL at seeds 1 and 2 in Verilator and in the four-state simulator (24 of 24 runs each), then in the whole sign-off (bench 16 of 16, gatesim 24 of 24 on the synthesized and final netlists).
The mask store alone (``make mask-store-unit``, tests/wide_mask_store_tb.sv) passed its cases, and each of its six planted violations ended the run on an assertion.

Planted faults of signoff/einj_wide.toml (tests/faults/wide_mutants.py), each in a copy of the project; the sign-off's faults check passed 6 of 6:

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Fault
     - Change
     - Caught by
   * - wide_wrong_column
     - the staged bits go to the other column of the word
     - the locked bench, 10 of 12 runs at seed 1
   * - wide_merge_staged
     - the unwritten column takes the staged bits in place of its read bits
     - the locked bench, 10 of 12 runs
   * - wide_dropped_write
     - the write cycle never enables the macro
     - the locked bench, 11 of 12 runs
   * - wide_write_address
     - the write cycle takes the datapath's read address
     - the locked bench, 11 of 12 runs
   * - wide_bist_lower_only
     - BIST data reaches only the lower column
     - the locked bench, 3 of 12 runs (bist, bist_fault, log_stop)
   * - wide_reset_write
     - a core reset clears the write cycle's flop
     - survivor of the locked bench, which puts no core reset against a mask write; caught by the unit testbench (16 failures)

The column map of BIST's compare has no fault of its own: BIST reads through the same bank_rdata as the datapath and the BIST controller is the released file, so a swapped compare is a datapath fault too.
A stuck cell in each bank column (``make bist-columns``, scripts/bist_columns.sh) made the bench's bist_fault run read BIST_RESULT as exactly that column, 8 of 8 on the RTL in Verilator; with +bist_result naming the neighbouring column every run failed.

Floorplan and grid
------------------

The channel's track budget (``scripts/channel_budget.py`` on the kit's LEFs), before the grid was fixed::

   pins: 256 rd_out at 0.060 to 36.780 um, 256 wd_in at 39.756 to 76.476 um, 11 more at 79.452 to 83.724 um; merge row at 38.268 um
   escapes: 523 pins on one edge, one per 0.144 um, every 3 M4 tracks
   channel 20.0 um: vertical tracks after straps and derating: M3 417, M5 292, M7 201, 909 in all
     below the rd_out band (-1.0 um): 400 nets, 44% of the tracks, 137% of M5 alone
     above the merge row (40.3 um): 263 nets, 29% of the tracks, 90% of M5 alone
   channel 16.0 um: vertical tracks after straps and derating: M3 333, M5 233, M7 161, 727 in all

The floorplan check's strap rule failed on the derivative's first placement, with the M7 pairs moved but the M5 pairs beside the macros where the released script puts them (``check strap_columns: FAIL, 2 gcell columns hold an M5 pair and an M7 pair outside the macros, at x 284.43, 218.88 um``), and passed once those pairs kept a gcell clear (``PDN_EDGE_CLEAR``). On the released grid the same rule finds 23 such columns.

Static IR on the placed floorplan with the regional virus power (``make wide-ir-floorplan``): 101.6 mW in all, 9.37 mV on VDD and 8.48 mV on VSS at 1.0 times, 11.71 and 10.60 mV at 1.25 times, against 15.12 and 18.9 mV.

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 10 20 12

   * - Layout
     - Change
     - Cells
     - Setup, flow
     - Global route: first, after repairs, at detailed routing
     - Result
   * - w1
     - every channel at its slot's west end (R0); release 1.6's clock gate split, hold margin, delay cells, adjustments and whole route; no port offsets
     - 55,784
     - +57.7 ps
     - 4, 3, 11
     - four of the 11 at macro 1's pin edge, whose gcell lay 0.04 um into the channel
   * - w2
     - macro 1 mirrored, its channel facing the centre; pin edges placed in their gcells
     - 56,227
     - +45.5 ps
     - 12, 25, 9
     - over the cell limit; scan enable tree of 1,017 buffers
   * - w3
     - w2 with scan_en's setup left to the mode files, the receive figure of 5 ps and S8 15 ps early
     - 55,404
     - +50.8 ps
     - 20, 74, 34
     - the check delta logic's vertical traffic crossed the merge row of channel 1
   * - w4
     - w3 with every channel at its slot's west end
     - 55,526
     - +36.6 ps
     - 7, 6, 15
     - the whole route after the repairs raised the overflow
   * - w5
     - w4 without the whole route after the repairs
     - 55,550
     - +54.4 ps
     - 7, 6, 6
     - SIGNOFF PASS, the release layout
   * - w6
     - w3 without the whole route
     - 55,394
     - +54.4 ps
     - 20, 74, 74
     - kept the mirrored channel's overflow
   * - w7
     - w5 with no setup margin in the repairs
     - 54,959
     - +7.6 ps
     - not read
     - setup far under the target
   * - w8
     - w5 with a setup margin of 15 ps
     - 55,332
     - +46.1 ps
     - not read
     - sign-off hold at SS -0.26 ps (scan_in[14] to a scan input)
   * - w9
     - w8 without the clock gate split
     - not finished
     - 
     - 
     - stopped when the disk filled
   * - w10
     - w8 with the scan inputs repaired against the receive figure of 5 ps
     - 55,002
     - +36.4 ps
     - 3, 47, 47
     - standard cells +0.74% of the 1.125 GHz grade's; sign-off slack passed; overflow far over w5's
   * - w11
     - w10 without the clock gate split (gates only moved among their registers)
     - not read
     - -16.0 ps
     - not read
     - setup missed after the ECO stage

On w5 the six tracks over capacity when detailed routing starts lie on six gcell edges: two in the port rows at x 200.6 um, three in the lane band beside the M5 strap columns at x 130.5 and 141.4 um, whose via stacks to the rails take horizontal tracks, and one at macro 1's pin edge (x 100.3 um, y 68.4 um). Detailed routing ends with no violation. The congestion picture of each channel when detailed routing starts (``make wide-route-overflow``, ``make wide-channel-pictures``; channels 0 to 3 from the west, each with the west edge of its macro):

.. image:: congestion-wide-channels.png

The layout picture (``make wide-layout-picture``):

.. image:: layout-wide.png

Sign-off of w5
--------------

``signoff run signoff/einj_wide.toml --record``: SIGNOFF PASS, 30 passed (frozen, antenna, levels and record not applicable), final DEF sha256 e179cb154c5b...::

   figures: ... synth_cells=43878 ... cell_area_um2=8873.8 wire_length_um=8.8458e+05 power_mw=103.35 period_ns=0.88889
   setup_slack_ns=0.075343 hold_slack_ns=1.6e-05 timed_endpoints=87806 exceptions=15 excepted_endpoints=1359
   slack setup/func/SS | 0.075343 ns, u_mask_store.g_macro[1].u_sram.u_macro/rd_out[38] to u_check_delta.g_column[2].partial_q[9]
   slack hold/func/SS | 1.6e-05 ns, scan_in[14] to u_stage4.g_column[1].column_q[68]/SI
   clocks port_skew/func/SS/core_clk | 0.028691 ns (at most 0.044444)
   ir drop/VDD | 1.3856 %, 8.73 mV; drop/VSS | 1.3816 %, 8.7 mV

Hold at SS is thin on one scan input: the sign-off's reference register stands 2.5 ps earlier than the flow's at SS (``make wide-hold-margin``), and the flow repairs the scan inputs, unlike the receive pins, against a minimum delay of 0 ps. Layout w8 missed by 0.26 ps on the same path.

Own checks on w5 (``make wide-checks``, ``make wide-ir-views``): scan shift through views/einj_wide/einj_scan_chains.txt (16 chains, 11,494 registers), four-state reset at seeds 1 to 3 on RTL and netlist, clock skew 58.2/42.2/42.2 ps (SS/TT/FF, at most 80), clock slew at most 55.2 ps at SS (limit 60), SLVT 8.3% of 55,550 cells, start utilization 47.70%, Liberty views within 1.3 ps of flat, transmit setup by the view +35.0 ps at SS.

Hold margin on w5 (``make wide-hold-margin`` with the sign-off's parasitics): register and SRAM endpoints read at most 5.38 ps above the sign-off at FF and 3.14 ps at SS, within the margin of 6 ps; the sign-off's reference register arrives 0.13 ps later than the flow's at FF and 2.51 ps earlier at SS, within the receive figure of 5 ps.

Cells and hold by class
-----------------------

``make wide-census`` with the sign-off's FF parasitics, beside the 1.125 GHz grade's release 1.4 layout (record Release 1.6 runs):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Class
     - 1.125 GHz grade
     - Derivative, w5
   * - logic from synthesis
     - 42,757
     - 42,646
   * - merge cells
     - 
     - 1,024
   * - port buffers (receive delay cells among them)
     - 1,890
     - 1,903 (764)
   * - scan enable tree
     - 568
     - 681
   * - repeaters and setup repair
     - 5,431
     - 6,380
   * - clock tree buffers
     - 1,352
     - 1,666
   * - hold cells
     - 1,592
     - 710
   * - spare cells
     - 540
     - 540
   * - placed cells
     - 54,130
     - 55,550

Hold cells of w5 by class: receive pins 396 on 295 endpoints, paths out of S0 7, register and SRAM inputs 292, the rest 15 (710).

Power by class
--------------

``scripts/power_classes.py`` on the sign-off's instance tables of the 1.125 GHz grade's release 1.4 layout and of w5, at SS over the virus window. The sign-off adds the macro estimates (21.6 mW and 21.6 mW) to these sums, which gives 113.67 and 103.35 mW.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Class
     - 1.125 GHz grade
     - Derivative, w5
     - Change
   * - macros, Liberty energy
     - 37.463 mW
     - 26.569 mW
     - -29.1%
   * - registers
     - 20.813 mW
     - 20.602 mW
     - -1.0%
   * - clock tree and gates
     - 7.985 mW
     - 8.429 mW
     - +5.6%
   * - merge cells
     - 
     - 0.003 mW
     - 
   * - port buffers
     - 1.921 mW
     - 1.908 mW
     - -0.7%
   * - hold cells
     - 0.295 mW
     - 0.110 mW
     - -62.6%
   * - repeaters and repair
     - 9.132 mW
     - 9.677 mW
     - +6.0%
   * - logic
     - 14.462 mW
     - 14.454 mW
     - -0.05%
   * - standard cells
     - 54.611 mW
     - 55.183 mW
     - +1.05%

The standard cells miss the 1% by 0.05 points. The clock class carries 75 clock gate clones of the split and 314 more tree buffers, and the repair class 949 more repeaters from the setup margin of 25 ps; without the margin (w7) setup fell to +7.6 ps, and with 15 ps (w8) hold at SS missed. Layout w10, with 15 ps and the scan inputs repaired against the receive figure, drew 55.01 mW in its standard cells (+0.74%; clock +5.5%, repair +1.1%, port buffers +2.4%) and passed the sign-off's slack, but its global route started detailed routing with 47 tracks over capacity against w5's 6, so w5 stays the release layout and both targets stay open. Without the clock gate split (w11) setup missed by 16 ps. The merge cells draw almost nothing, so the wd_in pins stay still during the virus.

IR drop
-------

Three worst spots of each rail at 1.25 times, workload case (``make ir``):

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Rail
     - 1.125 GHz grade, release 1.4
     - Derivative, w5
   * - VDD
     - 10.97 mV (74.7, 8.4), 10.83 mV (85.1, 7.3), 10.62 mV (161.8, 40.8)
     - 11.30 mV (182.1, 8.9), 10.92 mV (172.0, 6.8), 10.90 mV (75.5, 8.4)
   * - VSS
     - 13.04 mV (112.9, 4.9), 11.33 mV (139.4, 5.4), 11.28 mV (122.9, 5.4)
     - 11.70 mV (101.9, 5.4), 10.76 mV (208.9, 44.8), 10.35 mV (145.7, 42.7)

The regional case gives 12.51 mV on VDD and 11.48 mV on VSS on w5, against 13.52 and 13.24 mV. The hot spots stay in the lane band; none moves under a macro.

Shift mode and scan_en
----------------------

With scan_en timed in shift mode (constraints/mode_shift.sdc), ``signoff run ... --only sdc,slack,constrained,exceptions,crossings`` passed on the release 1.4 layout of the 1.125 GHz grade and on the 1.2 GHz grade's g16. A first form, which referred scan_en to both clocks and cut each reference from the other clock by a false path, failed constrained (the cross paths lost their bound) and exceptions (the false paths matched no path); the bound by the shift period replaced it. The sign-off's timed endpoints rose from 76,006 to 87,584 on the release 1.4 layout, with its worst setup and hold unchanged.

runs.csv
--------

runs/runs.csv holds each of grade-g16, release-1.6 and earlier-1.6 once at commit d3d82d8 (and at 4661540 and 9f03be4), as a CSV parser reads it, so no row was removed.

Not checked
-----------

BIST with a stuck cell in each column on the final netlist, the seed regression of the derivative at 16 seeds in both simulators, and the whole sign-off of every configuration with the new shift mode ran in the clean rebuild and after it (record Release 1.7).
The power of w10 was read from the sign-off's instance table with ``--only slack,power,clocks``; its other checks did not run.
