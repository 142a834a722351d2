Second whole sign-off run
=========================

``signoff run signoff/einj.toml --record`` on the layout of commit b51fed2 (RTL frozen at 65dde37), after the ECO stage had taken away the one slew miss that the flow's own timing saw (one pin 4 ps over at SS) and added about 2,200 hold buffers to reach its 10 ps hold margin.
The verdict was SIGNOFF PASS: 28 checks passed, and antenna, frozen, rebuilt, levels, faults and record had nothing to judge (record wrote runs/signoff.csv).
The constraint file for the flow was edited during the run's last minutes, for the next run; the mode files that the sign-off reads were not.

::

   PASS  gatesim      22 of 22 items passed, 430 s
   PASS  slack        63 of 63 items passed, 213 s
   PASS  clocks       24 of 24 items passed
   PASS  ir           2 of 2 items passed, 639 s
   SIGNOFF PASS einj: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup 29.8 ps at SS (bank 7 read data to a column partial), hold 7.8 ps
   * - clocks
     - port register skew 26.7 ps (at most 44.4), clock pin slew 42.1 ps at TT (at most 60)
   * - electrical
     - worst slew 273.7 ps against 320 ps, on a hold buffer
   * - power
     - 73.08 mW on the workload at SS
   * - ir
     - VSS 11.4 mV (1.80%, at most 2.4%), VDD 10.2 mV (1.62%)
   * - gatesim
     - all eleven runs, MBIST and the BIST fault run included, pass on the synthesized and the final netlist from three random starts and from all ones
   * - coverage, mutants
     - lines 100%, branches 98.0%; 30 of 30 and 20 of 20 mutants caught
   * - routing, drc
     - 0 violations, 0 opens, 0 shorts

The project's own checks on the same layout passed (scan shift through all 16 chains, four-state reset on the RTL and the final netlist, clock skew 54.2 ps at SS, SLVT 5.4%, IR at 1.25 times 13.45 mV), except that the clock slew script was then judging only the library's limits.
Held to 60 ps at the clock pins of the registers, gates and SRAMs at every corner, the way the sign-off judges them at TT, this tree reached 68.6 ps at SS on clock gate pins, so a clock tree that passed the sign-off would have been too slow where setup is closed (record Clock slew at the slow corner).
