Liberty views against the flat layout
=====================================

The chip times each engine by its Liberty view, so the view must give the same port slack as the flat layout.
``make check-views`` runs ``scripts/port_slack.tcl`` twice at each corner, each time in a session of its own.
The flat session reads the final database with that corner's parasitics and ``constraints/einj_func.sdc``, with the clocks propagated.
The Liberty session builds a small chip top that instantiates einj from its netlist header, reads the view of that corner and the abstract, and reads the same constraints: clocks, uncertainty, derates, drivers, loads and port delays.
Because the view's ports see the clock at the block's pin, each port delay is moved by the view's insertion delay (min_clock_tree_path and max_clock_tree_path at the slew of the clock driver): an input delay by the late insertion for setup and the early one for hold, and an output delay by the early insertion for setup and the late one for hold.
``scripts/compare_port_slack.tcl`` then fails on any port group whose worst setup or hold slack differs by more than 5 ps.

Result
------

``make check-views VIEW_CORNERS="slow typical fast"`` on the signed-off layout of commit 4ef35f4 (final DEF 714f4c5d) and its views failed::

   views slow rx setup: FAIL, flat 76.0 ps, liberty 49.3 ps, difference -26.7 ps, limit 5 ps
   views slow tx hold: FAIL, flat 92.8 ps, liberty 62.2 ps, difference -30.6 ps, limit 5 ps
   views fast tx hold: FAIL, flat 36.1 ps, liberty 17.4 ps, difference -18.7 ps, limit 5 ps

Worst port slack in ps, flat layout against the Liberty view:

.. list-table::
   :header-rows: 1

   * - Corner
     - Group
     - Setup flat
     - Setup Liberty
     - Hold flat
     - Hold Liberty
   * - SS
     - rx
     - 76.0
     - 49.3
     - 28.0
     - 24.8
   * - SS
     - tx
     - 40.8
     - 25.8
     - 92.8
     - 62.2
   * - SS
     - csr
     - 3387.0
     - 3396.9
     - 39.6
     - 37.5
   * - TT
     - rx
     - 202.4
     - 180.2
     - 22.7
     - 21.8
   * - TT
     - tx
     - 134.1
     - 118.7
     - 52.4
     - 34.2
   * - TT
     - csr
     - 3579.1
     - 3585.4
     - 20.4
     - 19.1
   * - FF
     - rx
     - 269.6
     - 248.2
     - 20.8
     - 17.0
   * - FF
     - tx
     - 183.0
     - 167.8
     - 36.1
     - 17.4
   * - FF
     - csr
     - 3685.7
     - 3690.2
     - 11.1
     - 9.8

Hold at the receive and register ports agrees within 4 ps at every corner.
Setup at the receive and transmit ports and hold at the transmit ports do not, and the view is pessimistic there by 15 to 31 ps.
Register port setup at SS and TT is 10 and 6 ps optimistic, on a slack of more than 3 ns.

Diagnosis
---------

The paths of the worst ports at SS, read from both sessions, show three causes.

The view's arcs carry no on-chip variation.
Without the derates in the Liberty session, the arc to tx_data[970] read 749.4 ps, and the flat late arrival at that port, less the 5.1 ps of the clock driver, is 786.8 ps, which is 1.05 times as much.
The early arcs are likewise the flat early arrival divided by 0.95.
The Liberty session therefore reads the same derates as the flat run, which apply them to the instance of einj, and this is what the chip must do.

The view's insertion delays span the register tree (310.9 ps early and 381.9 ps late at SS), while the flat budgets count from one register near the mean, whose clock arrives at 314.1 ps early and 370.1 ps late.
On the transmit ports the flat run also removes the common part of the two clock paths (clock reconvergence pessimism of 11.7 ps for setup and 18.7 ps for hold), which a view cannot know.

The view gives each input pin its whole net as one capacitance (25.0 fF at rx_data[1003]), so the BUFx4 driver of the budget takes 46.7 ps in the Liberty session against 31.0 ps into the extracted net of the flat run, both with the late derate.

============================================ =========== ===============
Cause at SS                                  rx setup    tx hold
============================================ =========== ===============
view's late insertion against the reference  -11.8 ps    -11.8 ps
clock reconvergence pessimism                            -18.7 ps
input pin as one capacitance                 -15.7 ps
setup arc against the flat path              +0.8 ps
other                                                    -0.1 ps
total                                        -26.7 ps    -30.6 ps
============================================ =========== ===============

No fix has been made.
Writing the reference register's early and late arrival into the view as its insertion delay would remove the first cause, which leaves 11.8 to 18.8 ps at SS, still outside the 5 ps tolerance.
The other two causes lie in the form of a Liberty view, which holds one insertion delay for each clock pin and one capacitance for each input, and no setting of the views script removes them.
The check therefore stays failing, and the views are pessimistic at the ports by the figures above.

Bad input
---------

With the fast view copied in place of the slow one, the check failed at SS in every group, for example::

   views slow rx setup: FAIL, flat 76.0 ps, liberty 221.6 ps, difference +145.6 ps, limit 5 ps
   views slow tx hold: FAIL, flat 92.8 ps, liberty 19.6 ps, difference -73.2 ps, limit 5 ps
   views slow csr setup: FAIL, flat 3387.0 ps, liberty 3687.0 ps, difference +300.0 ps, limit 5 ps

Not checked
-----------

Only the functional mode is compared, and scan ports, resets and the shift and mbist views are not.
By default the check runs at SS and FF, and TT was compared once in the run above.

Reference insertion, input buffers and reconvergence
=====================================================

Insertion at the reference register
-----------------------------------

The budgets count from the register that ``at_mean_arrival`` picks, so ``flow/views.tcl`` now writes ``einj_insertion_CORNER.csv`` beside each Liberty view.
It holds that register and its early and late arrival, read after the model is written with the drivers of the constraints put back, so that the figures are the flat timing's own (314.1 and 370.1 ps for core_clk at SS).
write_timing_model has no option for another insertion, so the view itself still carries the whole tree.
The Liberty session moves the port delays by the file's figures, and the check now also fails when the file's register or arrival differs from the flat layout's by more than 0.1 ps.
With 381.9 ps written in place of 370.1 in the SS file, it failed::

   views slow core_clk insertion: FAIL, flat u_stage6.g_column[6].column_q[24]$_DFF_P_/CLK 314.1 and 370.1 ps, views u_stage6.g_column[6].column_q[24]$_DFF_P_/CLK 314.1 and 381.9 ps

The signed-off views, which have no such file, failed with no figure from the Liberty session.

Clock reconvergence
-------------------

The flat session now reports the part of each worst slack that clock reconvergence pessimism removal gives, by timing the ports again with it turned off.
With it off, the flat transmit slack at SS is 29.2 ps for setup and 74.0 ps for hold, and the Liberty session gives 29.0 and 74.0 ps, so the whole transmit difference is that credit.
It covers the tree that the launch register shares with the reference register, from the clock port through clkbuf_1_0_0_core_clk for setup (85.2 ps late against 73.6 early) and through clkbuf_2_2__f_core_clk for hold (138.8 against 120.1).
In the chip, the PHY's capture flop is clocked by the chip's own tree, which parts from the block's at the clock pin, so no part of that tree is common to both paths.
Neither derated arcs nor a clock-path part of each arc would change this, because the credit depends on where the capture flop sits in the block's tree.
The Liberty reading is therefore the right one, and the flat port check credits the transmit ports with a common path that the chip does not have.
The difference stays as a failure of the check.

Input buffers at their pins
---------------------------

The flow does buffer every port (``buffer_ports`` inserted 1,080 input and 1,059 output buffers), but timing-driven global placement then pulls each input buffer toward its loads, and sometimes turns it into two inverters.
At rx_data[1003] the buffer lies 89 um from the pin, on a 106 um route, and the view gives the pin 25.0 fF.
``flow/port_buffers.tcl`` (PRE_RESIZE_TCL) moves the single buffer or first inverter of each non-clock input to the core edge under its pin before repair and legalization, and keeps the port net from buffering.
Every receive pin then drives a short net, so the driver's load is the same in both sessions. All but four receive pins of the view hold under 3 fF, and the largest (12.3 fF at rx_data[106]) is the input of an inverter that repair sized up.
Moving the output buffers as well gave the same result at the receive ports but cost 14.8 ps of transmit setup slack at SS, and the transmit arcs already agreed without the credit, so only inputs are moved.

Both layouts below were built to the final stage from commit 2f9c35b in a build folder of their own, the second with the input buffers moved, and checked with ``make check-views``::

   views slow rx setup: ok, flat 86.6 ps, liberty 86.7 ps, difference +0.1 ps, limit 5 ps, flat reconvergence credit 0.0 ps
   views slow tx hold: FAIL, flat 82.8 ps, liberty 68.7 ps, difference -14.1 ps, limit 5 ps, flat reconvergence credit 13.7 ps

================================== ================ ===================
Figure                             flow as it was   input buffers moved
================================== ================ ===================
logic cells                        61,160           61,612
func setup WNS at SS               34.9 ps          43.3 ps
func hold WNS at FF                11.6 ps          11.9 ps
SLVT share                         7.2%             8.5%
rx setup, flat and Liberty, SS     93.0 / 86.7 ps   86.6 / 86.7 ps
rx hold, flat and Liberty, SS      50.2 / 55.8 ps   39.8 / 39.7 ps
rx setup, flat and Liberty, FF     271.3 / 265.3 ps 263.2 / 263.3 ps
tx setup difference and credit, SS -12.5 / 12.4 ps  -12.5 / 12.1 ps
tx hold difference and credit, SS  -12.5 / 12.4 ps  -14.1 / 13.7 ps
================================== ================ ===================

The receive ports lose 6.4 ps of setup slack at SS, which the flow does not recover because those paths already meet, and the block gains 452 cells.

Result
------

``make check-views VIEW_CORNERS="slow typical fast"`` on the signed-off layout of commit 4ef35f4, with views written again from its final database by the new script (the Liberty files are byte for byte the signed-off ones), in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Group
     - Check
     - Flat
     - Liberty before
     - Liberty after
     - Flat credit
   * - SS
     - rx
     - setup
     - 76.0
     - 49.3
     - 61.1
     - 0.0
   * - SS
     - rx
     - hold
     - 28.0
     - 24.8
     - 28.0
     - 0.0
   * - SS
     - tx
     - setup
     - 40.8
     - 25.8
     - 29.0
     - 11.7
   * - SS
     - tx
     - hold
     - 92.8
     - 62.2
     - 74.0
     - 18.7
   * - SS
     - csr
     - setup
     - 3387.0
     - 3396.9
     - 3387.1
     - 0.0
   * - SS
     - csr
     - hold
     - 39.6
     - 37.5
     - 39.2
     - 0.0
   * - TT
     - rx
     - setup
     - 202.4
     - 180.2
     - 190.4
     - 0.0
   * - TT
     - tx
     - setup
     - 134.1
     - 118.7
     - 119.7
     - 14.3
   * - TT
     - tx
     - hold
     - 52.4
     - 34.2
     - 44.4
     - 8.0
   * - FF
     - rx
     - setup
     - 269.6
     - 248.2
     - 260.8
     - 0.0
   * - FF
     - rx
     - hold
     - 20.8
     - 17.0
     - 21.0
     - 0.0
   * - FF
     - tx
     - setup
     - 183.0
     - 167.8
     - 171.7
     - 11.3
   * - FF
     - tx
     - hold
     - 36.1
     - 17.4
     - 30.0
     - 6.1
   * - FF
     - csr
     - setup
     - 3685.7
     - 3690.2
     - 3685.7
     - 0.0

The rows left out (TT rx hold, TT csr and FF csr hold) differ by up to 6.3 ps before and by at most 0.3 ps after.
On this layout the check still fails at the receive setup (14.9 ps at SS, 8.8 at FF), which the moved input buffers remove once the block is built again, and at the transmit ports by the reconvergence credit alone, which stays.
The layout with the input buffers moved was checked at SS and FF only, and was not signed off.
