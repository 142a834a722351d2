#!/usr/bin/env python3
"""Mutants of the counter clears, planted in the rtl of a copy of the project.

Run from the root of that copy, with the mutant's name and, for an earlier release's copy of the rtl, the path of its einj_csr.sv.
"""
import sys

RESET = ("      refused_q <= 1'b0;\n"
         "    end else begin\n"
         "      inj_start <= enable_rise;\n"
         "      bist_start <= bist_write && !bist_refused;\n")
CLEARS = ("  // a written counter clears at the write's action, as every register loads\n"
          "  assign clear_flit_count = register_write && register_index == 4'h8;\n"
          "  assign clear_inject_count = register_write && register_index == 4'h9;\n"
          "  assign clear_align_error_count = register_write && register_index == 4'hA;\n"
          "\n")

MUTANTS = {
    # the clears are registered, as in release 1.3, so a counter clears an edge after the write's action
    "late_clear": [(RESET, "      refused_q <= 1'b0;\n"
                           "      clear_flit_count <= 1'b0;\n"
                           "      clear_inject_count <= 1'b0;\n"
                           "      clear_align_error_count <= 1'b0;\n"
                           "    end else begin\n"
                           "      inj_start <= enable_rise;\n"
                           "      bist_start <= bist_write && !bist_refused;\n"
                           "      clear_flit_count <= register_write && register_index == 4'h8;\n"
                           "      clear_inject_count <= register_write && register_index == 4'h9;\n"
                           "      clear_align_error_count <= register_write && register_index == 4'hA;\n"),
                   (CLEARS, "")],
}

if len(sys.argv) not in (2, 3) or sys.argv[1] not in MUTANTS:
    sys.exit(f"usage: counter_clear_mutants.py {'|'.join(MUTANTS)} [einj_csr.sv]")
CSR = sys.argv[2] if len(sys.argv) > 2 else "rtl/einj_csr.sv"
text = open(CSR).read()
for old, new in MUTANTS[sys.argv[1]]:
    if text.count(old) != 1:
        sys.exit(f"mutant {sys.argv[1]}: the line to change is not in {CSR} once")
    text = text.replace(old, new)
open(CSR, "w").write(text)
print(f"mutant {sys.argv[1]} planted in {CSR}")
