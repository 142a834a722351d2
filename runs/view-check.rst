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
