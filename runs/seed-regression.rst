Seed regression of the testbench
================================

``make seeds`` runs each of the twelve bench runs of design.json at seeds 1 to 16, on the RTL and testbench that design.json names.
By default it builds the bench once in Verilator, with the options of the sign-off's bench check, and runs the binary with ``+verilator+seed+1 +seed=N`` as the sign-off calls it.
``SEED_SIMULATOR=four-state`` runs the simulator of tools/checks.mk instead, which compiles the bench at every run.
Verilator is the default because the sign-off judges the bench in it, because the time helper's fault below showed only there, and because the whole regression takes 84 s in it against 233 s in the simulator.

A run passes when its last line is ``BENCH PASS`` with a clean exit and no failure or error in its log.
A row of tb/pending keyed ``seeds:RUN`` holds the failures of that run open: they are printed with their message and do not fail the target.
Every other failure does, and a listed run that passes at every seed is reported so that its row can be removed.
The target also fails on an unknown run, simulator or seed, a missing source and a failed Verilator build.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Variable
     - Default
     - Meaning
   * - ``SEED_SIMULATOR``
     - verilator
     - ``verilator`` or ``four-state``
   * - ``SEEDS``
     - 1 to 16
     - seeds passed as ``+seed=N``
   * - ``SEED_RUNS``
     - all
     - test names of the runs to take
   * - ``SEED_JOBS``
     - 4 or 2
     - runs at a time: one core each in Verilator, CHECK_THREADS each in the simulator
   * - ``SEED_BUILD_THREADS``
     - 4
     - threads of the Verilator build and of its compiler
   * - ``SEED_DESIGN``
     - design.json
     - design description whose RTL and testbench are run
   * - ``SEED_PENDING``
     - tb/pending
     - list of open items

The regression was run on the released RTL of release 1.2 with the testbench of commit cf8f0ca and with the testbench after the fixes below, in both simulators:

.. code-block:: text

   make seeds SEED_DESIGN=build/tbwork/head-tb/design.json SEED_PENDING=none SEED_DIR=build/tbwork/seeds-verilator-before
   make seeds SEED_DIR=build/tbwork/seeds-verilator-after
   make seeds SEED_SIMULATOR=four-state SEED_DESIGN=build/tbwork/head-tb/design.json SEED_PENDING=none SEED_DIR=build/tbwork/seeds-four-state-before
   make seeds SEED_SIMULATOR=four-state SEED_DIR=build/tbwork/seeds-four-state-after

The design description of the first and third names the RTL of rtl/ and the two testbench files of commit cf8f0ca.

Time helper
-----------

``now_ps`` returned ``longint'($realtime * 1000.0 + 0.5)``.
Verilator truncates ``$realtime`` to whole nanoseconds inside an expression, so the helper returned a time up to 999 ps early (2396001 ps at 2396.749 ns).
A read timed to a core edge (``read_at_edge``) stretches one reg_clk phase by the distance from ``now_ps`` to the target, and the sampling edge then fell one core edge late::

   BENCH FAIL bist: read of 0004 placed at core edge 2661 landed at 2662 (time 2396.749 ns, core edge 2699)

In the simulator the product is exact, but the cast rounds, so the added half made the helper one picosecond late.
``now_ps`` now copies ``$realtime`` into a realtime variable and returns ``longint'(now / 1ps)``.
The core edge block held its own copy of the old expression and now calls ``now_ps``.
``exact_ps``, which read ``$realtime`` into a real first and returned ``longint'(now * 1000.0)``, gives the same picosecond for every time on the 1 ps grid and has been replaced by ``now_ps``.

Seed
----

``$urandom(seed)`` seeds the generator of the calling thread only.
In the simulator every other thread keeps the generator that it was given at time 0, so +seed changed little more than the phase of reg_clk, and the resets run failed with the same value at 14 of 16 seeds.
Each thread that draws (the test, and the always blocks of the ingress beats and of the host) now seeds its own generator from +seed, on a stream of its own, before its first draw.
Verilator keeps one generator for all threads, which +seed already reached, and ``srandom`` on a thread's process does not give the thread a generator of its own there. The draws of each thread still come from the shared generator, and each call of ``process::self()`` takes two draws from it, so the sequence after time 0 differs from that of the testbench before the fix (section Workload window).

Counter increments
------------------

The resets run read INJECT_COUNT one lower than the model against back-to-back injection at x16::

   BENCH FAIL resets: read of 0009 gave 00000083, expected 00000084 (ignoring 00000000, 1 hypotheses) (time 4475.095 ns, core edge 5040)

For a flit whose last beat S0 samples at edge e, the RTL increments FLIT_COUNT at edge e + 1 (``decide`` comes from S0) and INJECT_COUNT and LOG_COUNT at edge e + 2 (``decision_valid`` is a register of the scheduler).
A read at its action returns FLIT_COUNT with every flit whose last beat came before the action, as the model does, and INJECT_COUNT one edge behind it.
A read whose action falls on edge e + 1 tells the two apart, and the failing read fell there.
The specification gives no edge for either increment, and it leaves the decision delay free, so the model assumed more than it states.
The model now counts an injected flit in INJECT_COUNT and LOG_COUNT at the edge after the one at which it counts it in FLIT_COUNT.
Ports and registers, section Log and counters, now states that edge.

Egress decode across two links
------------------------------

The reset_timing run decoded one egress flit with two links::

   BENCH FAIL reset_timing: mode 0 flit at core edge 8443 is no codeword: group 0 check a3 parity c0 group 1 check 3e parity 66 group 2 check 61 parity a6, CRC fails (time 7496.496 ns, core edge 8442)

A LINK_CFG write met by a core reset leaves hypotheses with LINK_CFG 0 and 2, which drive the same lanes for a flit that is not injected.
The read that drops one of them was acknowledged between the two beats of a flit, and the testbench had destriped each beat with the link of the first hypothesis at that beat.
It now keeps the beats of the flit and destripes them together at the last beat, with the link of the hypothesis that decided the flit.

Results
-------

The tables give the seeds at which each run failed.
Workload, modes, program, lanes, link_change, alignment and log_stop passed at all 16 seeds in every regression.

.. list-table:: Verilator
   :header-rows: 1
   :widths: 20 45 35

   * - Run
     - Before
     - After
   * - bist
     - 6 7 9 10 11 13 14 16
     - none
   * - bist_fault
     - 6 7 9 10 11 13 14 16
     - none
   * - registers
     - all but 1, 2 and 13
     - all but 1 and 9, open
   * - resets
     - 2 4 5 6 7 9 12 15 16
     - none
   * - reset_timing
     - 2 12
     - none
   * - passed
     - 152 of 192
     - 178 of 192, 14 open

.. list-table:: Simulator
   :header-rows: 1
   :widths: 20 45 35

   * - Run
     - Before
     - After
   * - bist, bist_fault
     - none
     - none
   * - registers
     - all but 8 and 13
     - all but 6, 10 and 12, open
   * - resets
     - all but 1 and 9
     - none
   * - reset_timing
     - 2 3 4 5 8 10 11 12 14 15
     - none
   * - passed
     - 154 of 192
     - 179 of 192, 13 open

In Verilator the testbench before the fix stopped at the ``$error`` of the decode, before its own failure line::

   [9547000] %Error: einj_tb.sv:373: Assertion failed in einj_tb.code_error: mode 0 flit at core edge 10752 is no codeword: ...

.. list-table:: Wall time on this machine
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Regression
     - Build
     - Runs
     - Single runs
     - Whole
   * - Verilator, before
     - 47 s
     - 37 s on 4 jobs
     - 141 s
     - 84 s
   * - Verilator, after
     - 50 s
     - 33 s on 4 jobs
     - 129 s
     - 83 s
   * - Simulator, before
     - none
     - 229 s on 2 jobs
     - 451 s
     - 229 s
   * - Simulator, after
     - none
     - 233 s on 2 jobs
     - 462 s
     - 233 s

A Verilator job takes one core and the build four, and a simulator job two, so no regression used more than four cores.
With six jobs and six build threads the Verilator regression took 70 s (46 s of build).

The sign-off's function checks pass with the fixed testbench and the pending row, at the figures of release 1.2 (``signoff run signoff/einj.toml --only design,bench,coverage,mutants,faults -j 4``, 593 s):

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Result
   * - design
     - 14 of 14 items passed
   * - bench
     - 12 runs and 4 items passed
   * - coverage
     - lines 100 % (489 of 489), branches 97.97 % (241 of 246)
   * - mutants
     - 30 of 30 over all modules, 20 of 20 in control logic
   * - faults
     - the five LOG_STOP faults caught, each by the log_stop run

Release 1.3 open row
--------------------

The registers run still fails at most seeds in both simulators::

   BENCH FAIL registers: read of 0008 gave 0000002a, expected 0000002b (ignoring 00000000, 1 hypotheses) (time 4898.147 ns, core edge 5516)

A write to FLIT_COUNT, INJECT_COUNT or ALIGN_ERROR_COUNT clears the counter one core_clk edge after the action of the write, because einj_csr registers the clear (``clear_flit_count``) before einj_event_log acts on it.
A flit completed on that edge is lost to the clear.
Section Register port of the interface specification loads a written register at the action, and INJ_CTRL and LINK_CFG are loaded there, so this is a fault of the RTL, and the testbench is left as it is.
A copy of the model that clears the counters one edge late passed every run at all 16 seeds in both simulators, so the clear explains every remaining failure.

The fault stands in tb/pending under the key ``seeds:registers``, which make seeds reads.
The sign-off's bench runs the default seed, at which the registers run passes, and a row ``einj:bench:registers`` failed the bench check with "nothing fails under the pending row einj:bench:registers: remove the row".
Its fix in the RTL would have changed rtl/ of a released layout and was left to release 1.4 (section Counter clear at the action).
With the row in place, ``make seeds`` passed and printed the open failures, and on seeds 1 and 9 alone it reported that the row could be removed.

Counter clear at the action
---------------------------

The registers run now opens with a directed case for each of the three counters.
With every flit injected, the testbench queues one increment, an idle gap and a second increment, so that the second lands on a known core edge, and places a write to the counter whose action falls one edge before that increment, and then one whose action falls on the same edge.
The reg_clk phase before the write is stretched as for the BIST reads, and the testbench checks that the action landed on the planned edge and that the model counted the increment at the planned edge, so that a drift of the traffic fails the run instead of moving the case off its edge.
A write one edge before the increment must leave the counter at 1, and one on the same edge must leave it at 0 (the clear wins) and at 1 after one more increment.
Shifting the gap by one edge in a scratch copy failed the run with "increment placed at core edge X counted at Y".

On release 1.3's RTL (a copy made by ``make release13-sources``) with the new testbench, the registers run fails at the sign-off's default seed in both simulators, at the first case::

   Verilator:  BENCH FAIL registers: read of 0008 gave 00000000, expected 00000001 (ignoring 00000000, 1 hypotheses), FLIT_COUNT written at core edge 9793, the edge before its increment at 9794 (time 8793.521 ns, core edge 9903)
   simulator:  BENCH FAIL registers: read of 0008 gave 00000000, expected 00000001 (ignoring 00000000, 1 hypotheses), FLIT_COUNT written at core edge 9602, the edge before its increment at 9603 (time 8615.913 ns, core edge 9703)

Copies whose loop starts at INJECT_COUNT and at ALIGN_ERROR_COUNT failed the same way in the simulator (``read of 0009 gave 00000000, expected 00000001`` and ``read of 000a gave 00000000, expected 00000001``).
On release 1.3's RTL only the case one edge before the increment fails; a scratch RTL in which the increment wins over the clear failed the same-edge case (``read of 0008 gave 00000003, expected 00000000``).
On the RTL of release 1.4 the run prints ``counter clears: 6 writes placed at or one edge before an increment`` and passes at the default seed in both simulators.
The fault ``late_clear`` of tests/faults/counter_clear_mutants.py plants the registered clear of release 1.3 back into rtl/einj_csr.sv, which then equals release 1.3's file, and fails the run at the default seed in Verilator with the line above.

.. list-table:: Release 1.4, seeds 1 to 16
   :header-rows: 1
   :widths: 30 35 35

   * - Regression
     - Result
     - Wall time
   * - Verilator, 4 jobs
     - 192 of 192 passed, none open
     - 103.5 s (build 64 s)
   * - Simulator, 2 jobs of 2 threads
     - 192 of 192 passed, none open
     - 324 s

The row ``seeds:registers`` has left tb/pending, which is empty.

Workload window
---------------

With the testbench of release 1.3 the workload run's window moved from 4,299.7 to 4,171.8 ns and its end from 6,117.4 to 5,989.6 ns, at the default seed in Verilator.
Each change of release 1.3's testbench was applied alone to release 1.2's testbench, on release 1.3's RTL (``make seeds SEED_RUNS=workload``, seed 1).
Only the seeding of the drawing threads moves the window, and a copy in which it is replaced by two discarded ``$urandom`` draws for each thread gives the same figures to the edge.
In Verilator each call of ``process::self()`` takes two draws from the one shared generator, and the six draws of the three threads change every later draw.
The draws that set the start are the reset timing at start-up and the 0 to 2 reg_clk cycles that the host holds csr_req after each acknowledge.
At seed 1 the first access starts one reg_clk cycle earlier, the 73 mask and program writes hold csr_req 67 cycles in all instead of 80, and the INJ_CTRL write holds it 0 cycles instead of 2, so the set-up is 16 reg_clk cycles (128 ns) shorter and the first egress beat comes 144 core_clk periods (127.9 ns) earlier.
The window keeps its 2,048 beats over 2,047 periods at every seed with both testbenches.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Testbench, seed 1
     - Start (ns)
     - End (ns)
     - Core edges
   * - release 1.2
     - 4299.7
     - 6117.4
     - 7895
   * - release 1.2 with ``now_ps``, the destripe or the counter edges alone
     - 4299.7
     - 6117.4
     - 7895
   * - release 1.2 with the thread seeding alone
     - 4171.8
     - 5989.6
     - 7706
   * - release 1.3
     - 4171.8
     - 5989.6
     - 7706

This is no fault of the testbench: +seed reaches the shared generator, and the start varies over seeds 1 to 16 (4,170.9 to 4,338.8 ns).
The fault is in the sign-off's power configuration of releases 1.1 to 1.3, whose ``[power]`` table gave no window, so that power and IR drop came from the average over the whole run.
The virus takes 26% of it, and the set-up and closing checks around it draw 58.9 mW.
The shorter run of release 1.3 moved that average by 0.36 mW towards the virus, while the power inside the window stayed at 113.66 and 113.67 mW.

.. list-table:: Release 1.3 layout, ``signoff run --only power,ir``
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Whole run, as configured
     - Virus window
   * - power
     - 73.47 mW
     - 113.67 mW
   * - IR, VDD
     - 7.28 mV (1.16%)
     - 8.72 mV (1.38%)
   * - IR, VSS
     - 7.03 mV (1.12%)
     - 9.78 mV (1.55%)

Release 1.4's configuration sets ``from_ns`` and ``to_ns`` to the run's virus_start_ns and virus_end_ns, so its power, its IR drop and the project's own IR script (which takes the sign-off's power of each instance) count the virus alone.
The configurations kept for the earlier layouts keep the whole-run average, at which their records were taken.

Not checked
-----------

The netlists, seeds above 16, and Verilator seeds other than ``+verilator+seed+1`` were not run.
The Verilator build gives the clock gate cell a latch of its own and leaves out the sign-off's probe of clocks and reset, which only observes them.
The whole-run power at seeds other than 1 was not measured.
Nothing of the window was run in the simulator, where ``srandom`` does act for each thread.
