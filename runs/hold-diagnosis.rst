Hold repair on release 1.0
==========================

Release 1.0 (commit d809628, final DEF sha256 2536efe2...) places 65,245 logic cells, and 13,636 of them are hold buffers.
``scripts/hold_census.tcl`` was run on that layout with the FF libraries, the sign-off's own extracted parasitics (its FF SPEF) and the flow's constraints, in which scan_en is free so that scan hops and data paths are both timed.
It walks back from every endpoint behind a hold buffer to the original driver, and records the cells, the delay that they add along the worst hold path, the hold slack, and the launch and capture clocks.
The slack before repair is the slack less that delay, so it is an estimate: the driver also loses the load of the chain.
Each buffer is charged to the first saved stage that has it.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Cells
     - Cells a path
     - Fail at sign-off without
     - Median slack before (ps)
     - Median delay added (ps)
     - Median slack after (ps)
   * - scan hop (QN to SI)
     - 5,616
     - 7,307
     - 1.42
     - 2,090
     - +2.8
     - 19.9
     - 24.2
   * - data path
     - 2,491
     - 3,028
     - 1.22
     - 466
     - +8.5
     - 13.8
     - 25.2
   * - receive port
     - 696
     - 3,161
     - 4.54
     - 691
     - -32.9
     - 66.6
     - 34.4
   * - SRAM input
     - 62
     - 73
     - 1.29
     - 50
     - -3.1
     - 47.1
     - 41.8
   * - scan input port
     - 12
     - 43
     - 3.58
     - 12
     - -32.8
     - 62.4
     - 30.4
   * - register and test ports
     - 23
     - 24
     - 1.04
     - 2
     - +8.9
     - 11.9
     - 21.2

The deficit is what an endpoint lacks before repair, against the sign-off's 0 ps and against the flow's margin of 10 ps, and the cells are those on the worst path of each endpoint, so a cell shared by several endpoints counts for each.

.. list-table::
   :header-rows: 1

   * - Class
     - Median deficit to 0 ps of those failing (ps)
     - Median deficit to the 10 ps margin (ps)
     - Cells on the worst paths
   * - scan hop
     - 5.8
     - 7.2
     - BUFx2 4,902, BUFx4 1,728, HB1xp67 1,355
   * - data path
     - 3.3
     - 1.5
     - BUFx2 1,861, BUFx4 603, HB1xp67 564
   * - receive port
     - 32.9
     - 42.9
     - BUFx2 1,942, BUFx4 851, HB1xp67 368
   * - SRAM input
     - 7.6
     - 13.2
     - BUFx2 51, BUFx4 17, HB1xp67 12
   * - scan input port
     - 33.6
     - 43.6
     - BUFx2 27, HB1xp67 8, BUFx4 7, HB2xp67 1
   * - register and test ports
     - 7.6
     - 1.1
     - BUFx2 20, HB1xp67 3, BUFx6f 1

By start and end unit, 2,453 of the 2,491 data paths run from one bank column stage to the next (u_stageN to u_stageN+1) between columns on different clock gates.
The rest are 23 inside u_check_delta, 6 inside u_sched, 5 from u_event_log to u_csr, 2 from u_sched to u_event_log, and one each inside u_control and from u_sched to u_control.
In all, the cells were BUFx2 (8,367), BUFx4 (3,011) and HB1xp67 (2,256, all inserted by the ECO stage, which set no list of barred cells).
By stage, the repair after the clock tree inserted 9,294, the repair on global routes 2,085 and the ECO 2,257.

Causes
------

Most repaired endpoints met hold without any cell.
3,526 of the 5,616 scan hops and 2,025 of the 2,491 data paths have a positive slack before repair, and their cells only bring them up to the flow's margin of 10 ps.

The repair then overshoots that margin by about 14 ps at the median.
Its default pads endpoints that meet the margin narrowly, each stage repairs to the margin in its own estimate on top of the last, and a BUFx2 gives 12 to 19 ps at FF, so the smallest step is often larger than the deficit.
The padding shows plainly in the ECO stage, which found 39 endpoints under the margin and inserted 2,257 cells::

   [INFO RSZ-0046] Found 39 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2257 hold buffers.

A scan hop inside one leaf needs nothing.
The worst endpoint of the layout, ``u_sched.g_slot[2].entry_q[27]/SI``, has no hold buffer and +9.7 ps, with 12.3 ps of skew left after the reconvergence credit.
Clock to QN is 36.9 ps at FF against a hold time of 7.0 ps on SI, so a hop at zero skew keeps about 20 ps.
The stitch follows location alone, so a hop often runs from a register on one gated branch to one on a later branch: the repaired hops have a median skew of 20.4 ps.

A receive register is clocked up to 52 ps after the reference register from which the minimum input delay of 0 is counted, and gets no reconvergence credit across the port.
``rx_data[105]`` reaches ``u_stage0.g_column[0].column_q[105]``, clocked at 240.8 ps, from a reference clocked at 188.9 ps, and needed 74 ps in five buffers.

Estimate against extraction
---------------------------

The margin must cover what the repair's estimate reads above the sign-off's extracted slack.
A sample of 400 repaired endpoints (seed 11) was timed on the saved database of each stage, with that stage's parasitics, and compared with the sign-off slack.
The 217 endpoints repaired after the clock tree alone show the error of that estimate; for the others, later cells also count.

.. list-table::
   :header-rows: 1

   * - Stage, parasitics
     - Endpoints
     - Mean (ps)
     - 95th percentile (ps)
     - Largest (ps)
   * - clock tree, placement estimate
     - 217
     - -1.7
     - +2.9
     - +5.8
   * - global route, global route estimate
     - 217
     - -0.4
     - +3.3
     - +4.9
   * - routed, the flow's extraction
     - 400
     - +0.9
     - +2.5
     - +6.6

A positive figure is slack that the flow reads above the sign-off.
Over every endpoint of the layout, the flow's extraction reads register and SRAM endpoints within 30 ps of failing (15,166) at most 5.3 ps above the sign-off (99th percentile 3.1 ps, mean 0.75 ps).
Output ports read up to 10.8 ps above it, but their worst hold slack is 23 ps and none has a hold buffer.
With the sign-off's own SPEF, the layout tool's timer reads the 8,897 repaired endpoints at most 0.7 ps above the sign-off's timer.
Setting the via resistances of the platform before extraction changed no figure.

Trial on the release placement
------------------------------

The hold buffers were removed from the release layout, and the hold repair run again on placement estimates at both corners, to judge the settings before a run.

.. list-table::
   :header-rows: 1

   * - Margin (ps)
     - Padding
     - Cells
     - Hold cells
   * - 10
     - default
     - BUFx2, BUFx4
     - 9,595
   * - 10
     - none
     - BUFx2, BUFx4
     - 8,771
   * - 4
     - none
     - BUFx2, BUFx4
     - 6,224
   * - 4
     - none
     - HB1xp67 to HB4xp67
     - 3,903
   * - 7
     - none
     - HB1xp67 to HB4xp67
     - 5,150
   * - 8
     - none
     - HB1xp67 to HB4xp67
     - 5,584

With the delay cells free, the repair picks HB1xp67 to HB4xp67 (about 12, 19, 26 and 34 ps at FF) by deficit, and the receive ports take one or two cells in place of four or five.
These figures keep the location stitch, so the scan hops still count in full.

Fixes
-----

The next run (record Release 1.1 runs) took every fix that these figures justify:

* a margin of 6 ps at every repair, which covers the largest reading above the sign-off (5.3 ps plus 0.7 ps of timer) for the endpoints where the margin acts, derived in the specification;
* no padding past the margin;
* HB1xp67 to HB4xp67 freed for hold repair alone, after the setup repair of each stage;
* scan chains ordered along the built tree before the first hold repair, each chain from its latest clock arrival to its earliest in bands of 12 ps, each leaf's registers together;
* the ECO's extraction read into both corners, and the flow's list of barred cells in the ECO too.

The receive registers were left on the tree as it is built.
Pulling them to the reference arrival would move the port register skew, which is already 41.5 ps of its 44.4 ps, and the delay cells take the deficit in one or two cells.
