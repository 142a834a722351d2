Check delta synthesized alone (review R8)
=========================================

einj_check_delta was synthesized alone at SS against an 888.889 ps clock (``make synth-unit UNIT=einj_check_delta``, RTL of commit 65dde37), with a quarter period of input and output delay on every port.
The generator's shared-term schedule is elaborated as written, so the column matrices are factored before synthesis.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
   * - column 0
     - 1,689
   * - column 1
     - 1,581
   * - column 2
     - 1,552
   * - column 3
     - 1,529
   * - column 4
     - 1,565
   * - column 5
     - 1,692
   * - column 6
     - 1,689
   * - column 7
     - 1,671
   * - reduction, position corrections, CRC-to-FEC matrix, registers and patch
     - about 2,220
   * - the unit
     - 15,192

Each column was counted as the input cone of its partial register in the netlist.
The eight columns hold 12,968 cells, about 1,620 a column against the review's estimate of 1,950 XOR2 for the factored form and 5,100 unfactored, and the unit stays under the plan's 18,000.
The synthesis tool's own slack before repair was -55.1 ps, on the path from the column partials through the reduction and the half 0 correction (10 XOR levels); a correction depth of 6 in place of 7 gave -57.5 ps with more cells and was not kept.
In the whole design after routing every path of the unit meets the clock (record First routed run).

The unit's own bench (tests/check_delta_tb.sv) compares 480 patched flits with check fields computed from scratch and passes; a copy of the package with one wrong operand fails 152 of them.

New check code
--------------

The check code changed to that of PCI Express 6.3 (Ports and registers, Check code), so scripts/gen_code_pkg.py was rewritten from the code's definition and rerun with its defaults (``python3 scripts/gen_code_pkg.py``, seed 1, 8 draws per matrix).
It builds g(x) from its roots and stops unless the coefficients are the specified ones, and its reference computes the CRC by long division over GF(2^8) and the FEC by the sums of the definition.
Before the random-mask check of the decomposition, the reference is checked against the receiver's decode: both syndromes are zero on codewords, a single byte error at each of bytes 0 to 249 gives Synd_Parity = e and the right offset from the two logarithms and fails the CRC, an error in B84 or B85 alone zeroes the other syndrome, and a codeword leaves no remainder and is zero at alpha to alpha^8.

.. code-block:: text

   crc generator: x^8 + a^172 x^7 + a^116 x^6 + a^186 x^5 + a^172 x^4 + a^195 x^3 + a^134 x^2 + a^199 x + a^36
   columns: 13878 xor2 in all
   code check: passed (codewords, syndromes, single byte errors at every offset)
   self-check: 400 passed, 0 failed

.. list-table:: Generator, ones and XOR2 of each matrix
   :header-rows: 1

   * - Matrix
     - Ones, old code
     - Ones, new code
     - XOR2, old code
     - XOR2, new code
     - Depth, new code
   * - column 0
     - 5,212
     - 4,643
     - 1,917
     - 1,821
     - 8
   * - column 1
     - 4,812
     - 3,992
     - 1,762
     - 1,635
     - 7
   * - column 2
     - 4,776
     - 4,190
     - 1,742
     - 1,665
     - 7
   * - column 3
     - 4,768
     - 4,207
     - 1,735
     - 1,658
     - 8
   * - column 4
     - 4,818
     - 4,122
     - 1,757
     - 1,655
     - 7
   * - column 5
     - 5,078
     - 4,680
     - 1,884
     - 1,819
     - 8
   * - column 6
     - 5,034
     - 4,716
     - 1,880
     - 1,826
     - 8
   * - column 7
     - 5,096
     - 4,639
     - 1,865
     - 1,799
     - 8
   * - CRC correction, half 0
     -
     - 2,089
     - 790
     - 802
     - 7
   * - FEC correction, half 0
     -
     - 123
     - 114
     - 47
     - 3
   * - CRC-to-FEC
     -
     - 188
     - 127
     - 106
     - 4

The corrections of half 1 are the identity and take no XOR2.
The CRC correction needs about as many XOR2 as before, and the FEC correction needs 47 in place of 114, since only the check byte of each group is scaled and the parity byte only moves between groups.

The self-check was seen to fail on two wrong constants, each in a temporary copy of the script run with ``--check-only``.
With the logarithm of the constant term of g(x) given as 37, the script stopped with ``crc generator from its roots has the logarithms 172 116 186 172 195 134 199 36, not 172 116 186 172 195 134 199 37; package not written`` and exit 1.
With the check byte weight alpha^(85 - i) in place of alpha^(84 - i) in the matrices, it printed ``self-check: 9 passed, 391 failed`` and ``self-check failed, package not written`` and exit 1.

The unit was synthesized alone as above (``make synth-unit UNIT=einj_check_delta BUILD_DIR=build/codegen NUM_CORES=4``) with the regenerated package on commit 2e88d73.
For the before column the package of commit 65dde37 was synthesized again with the same synthesis version, which reproduced the 15,192 cells and every column count of the table above.
Each column was counted as before, as the input cone of its partial register with the registers and the column's clock gate.
The rest was split by the cones of the half 0 registers, the half 1 registers and the FEC delta register, with the cells that feed both halves taken as the reduction.
Synthesis maps XOR trees into full adders across these boundaries, so the split of the rest is approximate.

.. list-table:: Synthesized alone, old and new code
   :header-rows: 1

   * - Part
     - Cells, old code
     - Cells, new code
   * - column 0
     - 1,689
     - 1,631
   * - column 1
     - 1,581
     - 1,459
   * - column 2
     - 1,552
     - 1,492
   * - column 3
     - 1,529
     - 1,488
   * - column 4
     - 1,565
     - 1,487
   * - column 5
     - 1,692
     - 1,634
   * - column 6
     - 1,689
     - 1,666
   * - column 7
     - 1,671
     - 1,604
   * - eight columns
     - 12,968
     - 12,461
   * - reduction
     - 563
     - 551
   * - half 0 correction
     - 762
     - 741
   * - half 1 sum
     - 114
     - 114
   * - CRC-to-FEC matrix with mode select and sum
     - 207
     - 177
   * - registers, control and patch outside the above
     - 578
     - 579
   * - the unit
     - 15,192
     - 14,623
   * - worst slack before repair
     - -55.1 ps
     - -48.3 ps
   * - total negative slack before repair
     - -1,455.3 ps
     - -766.4 ps

The synthesis tool's layout estimate meets the clock with 2 ps to spare (0 ps for the old code), and its latest path now runs from read_data into a column partial (``read_data[802]`` to ``g_column[6].partial_q[32]``) instead of from a column partial through the reduction into the half 0 CRC sum.
The unit is 569 cells smaller, most of it in the columns.

Verilator's lint with -Wall reports only unused package constants on the unit, 13 against 14 with the old package (the kit's clock gate cell was given a behavioral model for the lint).
The unit's own bench (tests/check_delta_tb.sv) now computes the new code from scratch (the CRC by a shift register of g(x) over GF(2^8), the FEC by Horner's rule) and passed 480 of 480 patched flits in Verilator; a copy of the package with one operand of column 0 changed failed 152 of them.

In the whole flow with the new package, synthesis gave 42,907 cells against 43,587 with the old code, and the release layout has 65,245 placed logic cells (record Fourth whole sign-off run), where the third whole sign-off run had 63,193.
The check delta shrank, but the flow's hold buffers grew more, as that record explains.
