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
