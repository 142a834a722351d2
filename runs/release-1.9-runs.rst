Release 1.9 runs
================

Release 1.9 mends two faults of the register crossing in every configuration that carries the released RTL: the 1.125 GHz grade, the 1.2 GHz grade, the wide-bank derivative and the west-edge derivative.
The RTL does not change.
A core reset alone now lasts at least 4 reg_clk cycles, and shift mode checks hold on the capture paths between the two clock ports, which a scripted stage on each routed layout then meets.

Register crossing under a core reset
------------------------------------

With a core reset of 4 core_clk cycles, the reset could drop the core's acknowledge level after the register side had sampled it.
The register side then took the read data (u_csr.ack_rdata_q) two reg_clk edges later, while the core, out of its reset, saw the request level still high, served the read again and rewrote the read data at its decode.
Nothing bounded that write against the reg_clk edge that took the first response, so a read could return a mix of two values.

Two mends were open: a hold-off in the core after its reset, which changes the RTL of four layouts, or a longer reset.
The power-up rule already asked 4 reg_clk cycles (32 ns) of both resets together, so the specification now asks that length of each reset pin, core_rst_n alone too (Ports and registers, Resets, Minimum length).
The core reset then ends at least two reg_clk cycles after the register side has either taken the response and lowered its request, or kept its request without it, so the core never serves the access again while the data is taken.
An access is performed once when csr_ack rose for it before the reset ended, and again otherwise, with no window where either can occur.
The address and data into the core's access registers were read the same way under each reset alone and under both: the register side loads them only with the request level low, and under a register reset the core takes a stale request at most three core_clk edges after the level falls, one reg_clk cycle before the register side can load them again.

tests/csr_crossing_tb.sv drives the register block with both reset synchronizers and sweeps core resets over the acknowledge of a LINK_CFG read, from 6 cycles before the acknowledge rises to 12 cycles after csr_ack rises, at 8 phases of core_clk against reg_clk, phase 0 being the known case.
At every reg_clk edge that takes a response it checks that ack_rdata_q does not change within one core_clk period on either side, and it checks every read against its first performance or its repeat.
``make csr-crossing`` runs it at the new minimum at both grades' periods, and at the old 4 core cycles, where it must fail::

   csr crossing: PASS, core_clk 888.890 ps, core reset 36 cycles, 32.000 ns, 8 phases, 344 resets, 704 responses (0 within a core cycle of a change of ack_rdata_q), 352 reads (0 wrong, 280 first performances, 72 repeats)
   csr crossing: PASS, core_clk 833.334 ps, core reset 39 cycles, 32.500 ns, 8 phases, 359 resets, 734 responses (0 within a core cycle of a change of ack_rdata_q), 367 reads (0 wrong, 291 first performances, 76 repeats)
   csr crossing: FAIL, core_clk 888.890 ps, core reset 4 cycles, 3.556 ns, 8 phases, 344 resets, 704 responses (16 within a core cycle of a change of ack_rdata_q), 352 reads (24 wrong, 184 first performances, 168 repeats)

At 4 core cycles the known case fails as "phase 0 offset 12: ack_rdata_q changed 0.215 ps after the response edge at 172.000 ns".
The check fails at resets of 6 to 12 cycles at both periods, and passes from 16 cycles at 888.889 ps and from 20 at 833.333 ps.

The bench holds every core reset to the new minimum (37 core cycles at its 888 ps, 39 at 832 ps), and its repeat verdict follows the exact rule: a reset that ends after csr_ack rose must not repeat the access, and one that ends before must.
Its sweep over an access now has three passes, a write, the same write with csr_req held 6 reg_clk cycles and a read, and each must see both outcomes.
Two more findings came out of the bench runs:

* At 833.333 ps every edge of both clocks falls on an odd picosecond, and some met exactly, which made FLIT_COUNT read one too high; the committed bench failed reset_timing at seeds 32 and 33 of 1 to 72 this way. The bench now rounds its half period to an even number of ps.
* When both resets land together and the core reset reaches the logic at a PROGRAM write's action, the write is not performed: the register reset has lowered the request before the core reset ends. With the old core reset the core repeated the write. Ports and registers, Register reset, now says so, and the bench expects it.

The bench at seeds 1 to 16 at both periods passed 384 of 384 runs in Verilator, its reset, registers, reset_timing and log_stop runs at seeds 17 to 72 passed 448 of 448, and the simulator passed 36 of 36 at seeds 1 to 3 at each period.
``signoff run signoff/einj.toml --only design,bench,coverage,mutants`` gave lines 100%, branches 97.97% and mutants 30 of 30 and 20 of 20, the figures of the committed bench on the same draw.

Shift mode and capture between the clock ports
----------------------------------------------

The shift mode sourced the crossing constraints of func, whose hold exceptions and datapath bounds assume asynchronous clocks.
In shift mode both clock ports carry the one shift clock, so the capture paths from reg_clk registers into core_clk registers are paths of one clock, and no mode checked their hold.
The reset exceptions now stand in constraints/einj_resets.sdc, which every mode sources, and only func, mbist and the flow keep the crossing bounds.

The sign-off's hold in shift mode with the corrected constraints, on the layouts as released (``signoff run ... --only slack``):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Layout
     - SS
     - TT
     - FF
     - Endpoints missing
   * - 1.125 GHz grade, release 1.4 (signoff/einj_clear.toml)
     - -216.2 ps
     - -152.7 ps
     - -118.4 ps
     - 50
   * - 1.2 GHz grade
     - -185.9 ps
     - -137.9 ps
     - -111.1 ps
     - 50
   * - wide-bank derivative
     - -249.6 ps
     - -177.9 ps
     - -137.6 ps
     - 50
   * - west-edge derivative
     - -218.1 ps
     - -160.8 ps
     - -130.3 ps
     - 50

The 50 endpoints are the first flop of the request synchronizer and the core's access registers (write enable, 16 address and 32 data bits).
The core_clk trees reach their registers at about 190 to 230 ps at FF, and the reg_clk trees, of 91 registers, at about 46 ps.
Padding 50 paths by some 140 ps at FF and 220 ps at SS would have taken about 250 delay cells in each layout, which the west-edge derivative's hold-cell target (1,047, with 982 used) does not leave.

The stage eco/shift_balance.tcl (``make shift-balance``, ``grade-shift-balance``, ``wide-shift-balance``, ``west-shift-balance``) starts from each configuration's routed layout and delays the whole reg_clk tree instead:

1. It extracts the layout and reads hold from reg_clk to core_clk registers and back at SS and FF in shift mode.
2. It puts one HB4xp67 between the reg_clk port and the root of its tree, and takes the change of each direction at each corner from it. The chain gets as many cells as bring the hold into core_clk up to the hold into reg_clk at every corner, and a BUFx4 next to the root, since the delay cells gave the root's input up to 70 ps of slew at SS.
3. It places the chain with every other cell locked, routes its nets, extracts again and sizes the two delay cells nearest the buffer (HB1xp67 to HB4xp67) to leave the fewest capture endpoints under the 6 ps hold margin, then the most slack.
4. Each capture endpoint still under the margin gets a delay cell at its pin, the smallest that restores the margin.
5. The longer tree takes more of the 5% derates between the port budgets' reference register and each capture register, and the register port's inputs lost 17 to 27 ps of hold (up to -27 ps at FF). Each input into reg_clk registers under the margin gets the smallest delay cell that restores it as its input buffer, and scan_in[15], whose buffer is already an HB4xp67, one more delay cell. Every other input outside the PHY bus that stands under the margin gets a delay cell ahead of its first cell; the receive pins keep their own flow's repair.
6. It places and routes the changed cells and nets, checks antennas, fills, checks the routing rules and writes the layout, and fails if any hold in shift mode or the capture hold is negative, or a chain cell drives more than 45 ps of slew.

.. list-table:: The stage on each layout, in its own extraction
   :header-rows: 1
   :widths: 26 18 18 18 18

   * - 
     - 1.125 GHz grade
     - 1.2 GHz grade
     - wide-bank derivative
     - west-edge derivative
   * - capture hold before, SS (into core_clk, into reg_clk)
     - -217.7 and +298.1 ps
     - -189.0 and +329.5 ps
     - -252.6 and +332.8 ps
     - -219.2 and +367.2 ps
   * - capture hold before, FF
     - -118.7 and +157.4 ps
     - -111.9 and +166.3 ps
     - -137.2 and +168.0 ps
     - -129.7 and +186.0 ps
   * - chain, from the port
     - HB4, HB4, HB1, HB2, BUFx4
     - HB4, HB4, HB4, BUFx4
     - HB4, HB4, HB3, HB3, BUFx4
     - HB4, HB4, HB3, HB3, BUFx4
   * - capture endpoints padded
     - 19 (18 scan enable pins of reg_clk registers, 1 access address bit)
     - 0
     - 7 (scan enable pins of reg_clk registers)
     - 0
   * - register inputs given a delay cell as buffer
     - 49 (12 HB2, 37 HB3)
     - 49 (3 HB1, 19 HB2, 26 HB3, 1 HB4)
     - 45 (19 HB1, 23 HB3, 3 HB4)
     - 49 (35 HB3, 14 HB4)
   * - inputs given one delay cell more
     - scan_in[15], scan_in[14]
     - scan_in[15]
     - scan_in[15], scan_in[14], scan_in[3]
     - scan_in[15], scan_in[13], scan_in[6]
   * - capture hold after, SS
     - +39.4 and +5.9 ps
     - +77.0 and +18.5 ps
     - +40.1 and +17.3 ps
     - +82.2 and +13.8 ps
   * - capture hold after, FF
     - +7.0 and +17.2 ps
     - +18.2 and +15.6 ps
     - +6.8 and +11.9 ps
     - +17.8 and +14.7 ps
   * - worst hold in shift mode after
     - +5.2 ps
     - +6.2 ps
     - +6.1 ps
     - +5.0 ps
   * - largest slew on the chain, SS
     - 40.2 ps
     - 40.8 ps
     - 35.8 ps
     - 40.5 ps

The hold into reg_clk is bound by scan_en, whose input delay counts from the core_clk registers' mean arrival, at the scan enable pins of the reg_clk registers, and by the read data into csr_rdata.
The derates narrow the window between the two directions as the tree grows: at FF it was 31 ps wide in the wide-bank derivative before the change and a few ps after the chain, hence the pads.

Three earlier forms of the stage were run and replaced.
The third gave only the inputs into reg_clk registers a delay cell; its new wires moved the core_clk reference register by about a ps, and the sign-off then read the wide-bank derivative's scan_in[14], which had +0.016 ps of hold at SS in release 1.7, at -0.01 ps (``signoff run signoff/einj_wide.toml --record``, slack failed, killed after it). The inputs outside the PHY bus under the margin now get their delay cell too.
The second ended the chain on a delay cell, which left the root's input at 70.4 ps of slew at SS in the 1.2 GHz grade and 62.6 ps in the wide-bank derivative (make grade-checks and wide-checks, clock-slew), against the limit of 60.
The first sized the chain alone for the best worst slack, which left the wide-bank derivative's capture hold at -0.5 ps at FF; the pads of step 4 came from it.
A trial before the first also named the chain's nets as its cells, which a Verilog netlist cannot hold: the sign-off read them as nets without parasitics.

Sign-off
--------

Each configuration was then signed off in one whole run with ``--record``, one run at a time, on the layouts whose final DEFs the clean rebuild of record Release 1.9 gave again, and the project's own checks and IR script ran after each:

::

   SIGNOFF PASS einj: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS einj_1200: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS einj_wide: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS einj_west: 30 passed; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - 
     - 1.125 GHz grade
     - 1.2 GHz grade
     - wide-bank derivative
     - west-edge derivative
   * - setup at SS
     - +48.5 ps
     - +63.0 ps
     - +75.3 ps
     - +57.3 ps
   * - hold at FF and SS, every mode
     - +4.5 and +7.7 ps
     - +5.0 and +12.5 ps
     - +5.0 and +15.9 ps
     - +4.5 and +13.7 ps
   * - hold in shift mode at FF and SS
     - +4.5 and +7.7 ps
     - +5.0 and +12.5 ps
     - +5.0 and +15.9 ps
     - +4.5 and +13.7 ps
   * - placed cells
     - 54,156
     - 54,087
     - 55,565
     - 54,606
   * - virus power, standard cells and in all
     - 54.61 and 113.67 mW
     - 58.47 and 121.71 mW
     - 55.18 and 103.35 mW
     - 52.78 and 111.47 mW
   * - IR at 1.25 times, workload VDD/VSS, regional VDD/VSS
     - 10.97/13.04, 13.52/13.24 mV
     - 12.40/13.86, 14.97/13.45 mV
     - 11.30/11.70, 12.51/11.48 mV
     - 15.24/14.23, 16.89/17.52 mV
   * - core clock skew at SS, TT, FF (make clock-skew)
     - 54.1, 39.4, 33.6 ps
     - 60.5, 39.3, 27.5 ps
     - 58.2, 42.2, 42.2 ps
     - 68.2, 51.6, 44.8 ps
   * - largest clock-tree slew (make clock-slew)
     - 55.5 ps
     - 56.4 ps
     - 55.2 ps
     - 52.4 ps
   * - port register skew
     - 33.5 ps
     - 25.8 ps
     - 28.7 ps
     - 37.1 ps
   * - register port hold by the Liberty view at FF
     - +6.8 ps
     - +6.1 ps
     - +6.1 ps
     - +6.0 ps
   * - Liberty views against flat
     - within 1.4 ps
     - within 1.1 ps
     - within 1.4 ps
     - within 0.7 ps


Cells
-----

The buffer census before and after (``scripts/buffer_census.tcl`` on the final layouts):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - 
     - 1.125 GHz grade
     - 1.2 GHz grade
     - wide-bank derivative
     - west-edge derivative
   * - placed cells
     - 54,130 to 54,156
     - 54,082 to 54,087
     - 55,550 to 55,565
     - 54,598 to 54,606
   * - clock tree
     - 1,352 to 1,357
     - 1,458 to 1,462
     - 1,666 to 1,671
     - 1,035 to 1,040
   * - hold cells as the census counts them
     - 1,592 to 1,595
     - 766 to 767
     - 710 to 713
     - 982 to 985
   * - capture pads in the scan enable tree, which the census counts there
     - 18
     - 0
     - 7
     - 0
   * - delay cells among the port buffers, receive and other
     - 54 and 49
     - 761 and 49
     - 764 and 45
     - 760 and 49

Each layout keeps its pins, pin order, outline, LEF and scan chain table; the sign-off's frozen check (logic, ports, pins, pin order and outline against the layout it starts from) passes on each.

Power by class
--------------

The virus power of the two layouts that the target compares, by class, from the sign-off's instance tables of the whole runs above (the 1.125 GHz grade's from its ``--release`` run, the wide-bank derivative's from its ``--record`` run), with ``scripts/power_classes.py grade=build/signoff/einj/power/instances.tsv:build/balance/final.v wide=build/signoff/einj_wide/power/instances.tsv:build/einj_wide/balance/final.v``::

   class                            grade          wide      change
   macros                       37.463 mW     26.569 mW  -10.894 mW -29.08%
   registers                    20.813 mW     20.602 mW   -0.211 mW  -1.02%
   clock tree and gates          7.986 mW      8.429 mW   +0.444 mW  +5.56%
   merge cells                   0.000 mW      0.003 mW   +0.003 mW
   port buffers                  1.921 mW      1.908 mW   -0.013 mW  -0.69%
   hold cells                    0.295 mW      0.110 mW   -0.185 mW -62.59%
   repeaters and repair          9.132 mW      9.677 mW   +0.545 mW  +5.96%
   spare cells                   0.002 mW      0.000 mW   -0.001 mW -78.73%
   logic                        14.462 mW     14.455 mW   -0.007 mW  -0.05%
   standard cells               54.611 mW     55.184 mW   +0.573 mW  +1.05%
   total                        92.075 mW     81.753 mW  -10.321 mW -11.21%

The standard cells are the sign-off's total less its macro power in both reports (113.675 - 59.063 and 103.353 - 48.169 mW), 54.611 and 55.184 mW, 1.049% apart: the wide-bank derivative misses its target of 1% by the same figure as in release 1.7, and the clock and repair classes carry the difference as they did then (record Release 1.7 runs, section Power by class).
The sign-off adds its macro estimates (21.6 mW in each) to the sums of the table, which gives its 113.67 and 103.35 mW.

What failed or was not run
--------------------------

* The first record run of the 1.2 GHz grade failed the rebuilt check: its configuration, and the wide-bank derivative's, compared the committed views with those of the layout before the stage (build/einj_1200/views), where the west-edge derivative's already used ``$build_dir``. Both now do (commit 12cad21), and the run was made again.
* Four sign-off runs started side by side with the layout stages took all 47 GiB of memory, and the kernel ended the west-edge derivative's routing check (openroad exited with -9); those runs were stopped, and every sign-off after them ran alone.
* A clean rebuild started in a clone that two make runs shared wrote one DEF twice at once and failed; it was stopped, and the rebuild of record above ran in a fresh clone.
* ``make signoff`` as a whole was not run. Its steps were run one by one in the working checkout: the four layouts' views and scan tables, the four whole sign-off runs, the IR script and the own checks of each, the wide-bank derivative's mask store alone and BIST columns, and the released sha256 list. ``make check-floorplan`` and its grade-, wide- and west- forms were not run again, since the stage leaves the floorplans as they were.
* ``make signoff-earlier`` was not run. Under the corrected shift constraints the earlier layouts fail hold in shift mode, as the table above shows for release 1.4.
