Testbench held to the specification
===================================

The testbench was brought in line with the link's own check code and made stricter in four places where it had been lenient.

Check code and receiver decode
------------------------------

The reference model now encodes the flit code of Ports and registers, section Check code, from its definitions: the CRC by long division of x^8 a(x) by g(x) over GF(2^8) with 0x12B, and each FEC group's check and parity bytes by their sums over GF(2^8) with 0x11D.
At start-up the model builds g(x) from its roots alpha to alpha^8 and compares its coefficients with the logarithms printed in the specification, and the run stops if one differs.
Every ingress flit is a sum of codewords made by this encoder.

Every complete egress flit whose ingress was a codeword is decoded from tx_data.
A flit that is not injected, and one injected in mode 3, must have both syndromes zero in every group and pass the CRC.
In mode 2 the syndromes must be zero, and the CRC must fail unless the mask's own bytes 0 to 249 pass it.
In mode 1 with a mask of one byte per group, each group locates its byte from the two logarithms, and the corrected flit must have zero syndromes and pass the CRC.
A wrong value is an ``$error``.
The modes run adds masks of one data byte per group, one of the check byte, parity byte and a CRC byte, and one on bytes 242 to 255 alone, and fails unless the decode saw at least 3 plain, 4 corrected, 5 mode 2 and 5 mode 3 flits.
Flits that the aligner completes from beats of two flits (the alignment and link change runs) are no codewords and are counted but not decoded.

With the package of commit 44b54bd in place of the regenerated one, taken into a scratch file list, the modes run fails at the first mode 2 flit, on the FEC bytes:

.. code-block:: text

   egress mismatch at core edge 21081: tx_valid 1 expected 1, tx_flit_start 0 expected 0
     lane 10 byte 7: seen d8 expected 9a
     lane 15 byte 7: seen 14 expected e6
   BENCH FAIL modes: egress differs from the model (1 hypotheses)

Latency at the pins
-------------------

The workload printed ``FIGURE latency_cycles`` from a constant.
Every run now measures, for each flit, the core_clk edges from the edge that samples rx_flit_start with rx_valid to the edge at which the PHY samples tx_flit_start with tx_valid.
A flit start sampled while the core logic is in reset, or lost in a core reset, is dropped, and a start left over at the end of the run is an error.
A latency that differs from the first flit's, or exceeds 9, is an ``$error``, and the run prints the largest.

BIST, repeated accesses and BIST results
----------------------------------------

Ports and registers now states that BIST takes exactly 2,560 core_clk cycles from the core's action of the START write, and the model ends the test at that edge instead of accepting any end after 2,560 cycles.
It also states that an access performed before a core reset is performed again when csr_ack has not risen within one reg_clk cycle after the reset ends, and only once when csr_ack rose more than a reg_clk cycle before the reset ended.
The model now requires or forbids the repeat accordingly, where before it allowed one at any time until the host had seen csr_ack low.
The bist run now also reads BIST_RESULT after its second test.

Bad inputs
----------

Each new check was run once on a bad input, from a scratch copy of the testbench outside the repository.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Check
     - Bad input
     - Output
   * - latency
     - tx_flit_start seen one cycle late from the 40th flit of the workload
     - ``flit latency 8 cycles at core edge 4922, the first flit took 9`` (the first late strobe repeats the one before)
   * - decode
     - one bit of byte 100 flipped in every 50th decoded flit of the modes run
     - ``mode 3 flit at core edge 21092 is no codeword: group 0 check 00 parity 00 group 1 check 0a parity 01 ...``
   * - code
     - the package of commit 44b54bd
     - modes fails at the first mode 2 flit, above
   * - BIST length
     - the model's length set to 2,400, 2,530, 2,590, 2,700 cycles
     - 2,700 fails with ``read of 0004 gave 00000004, expected 00000002``; 2,530 and 2,590 pass
   * - repeat
     - no repeat ever after a core reset, in reset_timing
     - passes

Two checks are weaker than the specification they hold to.
The core's action of an access is known at the pins only as some edge between the rise of csr_req and the rise of csr_ack, about 30 core_clk cycles, so the bench brackets the BIST length to within that window of 2,560 cycles and not to the cycle.
The polls of STATUS run back to back from 400 cycles before the expected end for that reason.
The reset_timing run of seed 1 also passes when the model never repeats, so no reset in it falls after a performed access whose repeat changes the state.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - sign-off bench (``--only bench``), runs passed
     - 11 of 11
     - 11 of 11
   * - bench_latency_cycles
     - 9 (the constant)
     - 9 (measured, every run)
   * - bench_egress_bytes_per_cycle
     - 128
     - 128
   * - simulation time of the 11 runs
     - 7.4 s
     - 16.9 s
   * - coverage, lines and branches
     - 100%, 98.0%
     - 100%, 98.0% (241 of 246)
   * - mutants caught
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

The figures after are from ``signoff run signoff/einj.toml --only bench`` and ``--only coverage,mutants`` on the working tree with the regenerated package of commit 37786a3.
The simulation time more than doubled, mostly in the two BIST runs, where the exact test length keeps one hypothesis for each possible edge of the START write, and in reset_timing.

Exact BIST length and the repeat after a core reset
===================================================

Both checks that the first round left weaker than the specification are now exact.

The core's action
-----------------

Ports and registers, section Register port, now defines the core's action as one core_clk edge.
A write loads its register at that edge and a read returns the value held just before it.
In simulation the action is the third core_clk edge after the reg_clk edge that first samples csr_req high, and in silicon it can come one edge later.
The edge was found at the pins before it was written down: with all accesses held to one edge, the counter reads against traffic (link_change, registers, resets) pass only at the third edge, and the LINK_CFG writes under traffic pass only when writes use the same edge as reads.
The testbench now holds every access to that edge while no reset meets it, apart from INJ_CTRL writes.
Those still land anywhere up to the acknowledge, because which flits an ENABLE write meets is free in that window, and held to the same edge they fail the resets run at a flit decided on the action edge.
Holding the accesses to one edge also removed most hypotheses, and every run now ends with one.

BIST length
-----------

BIST_CTRL.START now states that BIST_BUSY is set at the START write's action, edge s, and that the test ends at s + 2,560, so a STATUS read with its action at s + k sees busy for k up to 2,560 and done from 2,561.
Each BIST run brackets the end with one STATUS read placed on an exact edge, at s + 2,560 (busy) in its first test and s + 2,561 (done) in its second.
The testbench generates reg_clk, so it stretches one low phase of it (never below 8 ns) until the reg_clk edge that samples csr_req falls midway between the two core edges before the reference edge.
It fails if the read's action does not land on the planned edge.

The RTL does not meet this.
Its STATUS shows busy at s + 2,563 and done at s + 2,564, three cycles later than the specification, in both tests of both BIST runs:

.. code-block:: text

   BENCH FAIL bist: read of 0004 gave 00000022, expected 00000024 (ignoring 00000020, 1 hypotheses) (time 10374.443 ns, core edge 11683)
   BENCH FAIL bist_fault: read of 0004 gave 0000000a, expected 0000000c (ignoring 00000020, 1 hypotheses) (time 4894.595 ns, core edge 5512)

The check was not loosened and the RTL was not changed.
The two runs stand in tb/pending until the RTL or the specification is settled.

Repeat after a core reset
-------------------------

The reset_timing run now ends with a directed sweep.
A write of LINK_CFG = 2 is met by a core reset of the minimum 4 cycles, started 0, 1, 2 and so on core_clk cycles after csr_req rises, until the access has completed before the reset starts.
The core reset returns LINK_CFG to 0, so the read after each case shows whether the write was performed again.
The rule of Resets, Core reset, decides each case from the reg_clk edge that raised csr_ack and the core_clk edge at which the reset ended.
The deadline of a required repeat now counts from the edge that raises csr_ack, where it counted from the host seeing it half a reg_clk cycle later.
The run fails unless the sweep contains at least one case in which the repeat is forbidden and one in which it is required.
The sweep decides only because the LINK_CFG write is held to its action edge.
While it could still land anywhere up to the acknowledge, a model that never repeats passed the sweep, since the testbench could always take the action to have come after the reset.
Seed 1 gives:

.. code-block:: text

   repeat sweep: 6 once, 14 again, 18 either (10 of them repeated), 8 closed before the reset ended

The 46 cases cover every core_clk cycle from the rise of csr_req to the fall of csr_ack.

Bad models
----------

Each bad model is a scratch copy of the testbench outside the repository, with the run of seed 1.
For the repeat, the copies leave out the 30 random rounds of reset_timing, so that the sweep alone is judged.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Bad model
     - Runs
     - Output
   * - BIST of 2,559 cycles
     - bist, bist_fault
     - both fail, ``read of 0004 gave 00000022, expected 00000024``
   * - BIST of 2,561 cycles
     - bist, bist_fault
     - both fail in the same way
   * - BIST of 2,562 cycles
     - bist, bist_fault
     - both fail in the same way
   * - BIST of 2,563 cycles
     - bist, bist_fault
     - both pass, which is the length that the RTL has
   * - BIST of 2,564 cycles
     - bist, bist_fault
     - both fail, ``read of 0004 gave 00000004, expected 00000002``
   * - never repeats
     - reset_timing, sweep alone
     - fails, ``read of 0002 gave 00000002, expected 00000000``
   * - always repeats
     - reset_timing, sweep alone
     - fails, ``read of 0002 gave 00000000, expected 00000002``

The simulator of the tools README also ran the program run of this testbench once, four-state, and printed BENCH PASS.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - sign-off bench (``--only bench``), runs passed
     - 11 of 11
     - 9 of 11, bist and bist_fault pending (SIGNOFF PARTIAL, bench OPEN)
   * - BIST end, bracket
     - within about 30 cycles
     - exact, RTL at s + 2,563
   * - repeat after a core reset, cases that decide
     - none (a model that never repeats passed)
     - 20 of 46 in the sweep
   * - hypotheses at most, every run
     - about 30
     - 1 or 2
   * - simulation time of the 11 runs
     - 16.9 s
     - 8.1 s
   * - coverage, lines and branches
     - 100%, 97.97%
     - not measured
   * - mutants caught
     - 30 of 30, 20 of 20
     - not measured

The figures after are from ``signoff run signoff/einj.toml --only bench`` on the working tree.
``--only coverage,mutants`` did not measure either figure, because both checks need every run to pass with no mutant on, and they stop at the bist run:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 68 s
           error run: with no mutant on, run test=bist of einj_tb does not pass on the RTL as Yosys reads it: BENCH FAIL bist: read of 0004 gave 00000022, expected 00000024 ...

Coverage and mutants stay unmeasured on the committed testbench until the BIST length of the RTL and the specification agree.
As a measure of the testbench alone, the same command on a scratch copy of this commit with the model's BIST length set to the RTL's 2,563 cycles gave 100% of lines and 97.97% of branches, and caught 30 of 30 and 20 of 20 mutants.

BIST length settled
-------------------

The exact bracket showed the RTL's test ending at edge s + 2,563, three edges after the 2,560 that the specification had been given from the access count alone.
The three edges are the compare of the last read: its read data, the registered mismatch and the recorded result.
The specification now counts them (Ports and registers, BIST_CTRL.START: 2,563 cycles, busy at s + 2,563 and done from s + 2,564), the model's BIST_CYCLES is 2,563, and the two rows of tb/pending were removed.
``signoff run signoff/einj.toml --only bench`` then passed 15 of 15 items, with bench_latency_cycles 9 and bench_egress_bytes_per_cycle 128.
A model of 2,562 or 2,564 cycles fails the bracket, as the record above shows for the neighbours of 2,563.
