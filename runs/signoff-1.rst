First whole sign-off run
========================

``signoff run signoff/einj.toml --record`` on the layout built at RTL freeze (commit 412d39d, RTL of 65dde37), all three modes at SS, TT and FF, in 16 minutes.
The verdict was SIGNOFF FAIL, on one check::

   FAIL  gatesim      20 of 22 items passed, 484 s
         fail synth/test=bist_fault,...: fails from seed1, seed2, seed3, ones: BENCH FAIL bist_fault:
         read of 0005 gave 00000040, expected 00000140
         fail final/test=bist_fault,...: fails from seed1, seed2, seed3, ones: (the same)

Every other check passed or had nothing to judge (antenna: the kit has no antenna rules; frozen, rebuilt, levels, faults: nothing listed; record: the figures were written to runs/signoff.csv for the first time).

Cause and fix
-------------

The run +test=bist_fault names the faulty macros to the SRAM simulation models by scopes of their instance path (g_bank[6], u_sched).
The sign-off's gate-level runs flatten the netlist and prefix the top-level instance names, so the program SRAM became ``u_u_sched.u_sram.u_macro`` and the scope u_sched no longer matched a whole part of the path; its stuck cell was never set, and BIST_RESULT lacked bit 8.
The RTL run and the simulator's own runs on both netlists, with the names as written, had passed.
The models now also accept a scope behind a prefix that ends in an underscore.
No design change was involved.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup 29.8 ps at SS (bank 7 read data to a column partial), hold 7.7 ps
   * - clocks
     - port register skew 26.8 ps (at most 44.4), clock slew 42.0 ps at TT (at most 60)
   * - power
     - 72.99 mW on the workload at SS, 100% of 217,691 pins annotated
   * - ir
     - VSS 11.4 mV (1.80%, at most 2.4%), VDD 10.2 mV (1.62%), fed at the 64 bump points of each rail
   * - coverage
     - lines 100% (487), branches 98.0% (241 of 246)
   * - mutants
     - 30 of 30 and 20 of 20 caught
   * - crossings
     - 9 of 9, with the listed handshake and reset schemes
   * - drc, lvs, routing
     - pass (LVS traced metal and vias to the cells' pins; the kit has no LVS deck)
   * - goals
     - 144 GB/s, latency 9 cycles, die 41,629 um2

The power and IR figures rest on the macros' typical-only Liberty views and the specification's macro power estimates, so they are estimates.
