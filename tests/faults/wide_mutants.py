#!/usr/bin/env python3
"""deliberate test bugs: mutants of the wide-bank derivative's mask store, planted in rtl_wide/ of a copy of the project.

Run from the root of that copy, with the mutant's name.
"""
import sys

STORE = "rtl_wide/einj_mask_store.sv"

MUTANTS = {
    # the staged bits go to the other column of the macro, and the written column keeps its old bits
    "wrong_column": [("        upper_q <= csr_bank[0];\n", "        upper_q <= !csr_bank[0];\n")],
    # the column that is not written takes the staged bits in place of its own read bits
    "merge_staged": [("                                      | {128{take_read[column]}} & rdata[128*column +: 128]\n",
                      "                                      | {128{take_read[column]}} & csr_wdata\n")],
    # the macro is not enabled in the write cycle, so the write is dropped
    "dropped_write": [("    assign ce = bist_active ? bist_ce : read_en || csr_select || write_q;\n",
                       "    assign ce = bist_active ? bist_ce : read_en || csr_select;\n")],
    # the write cycle takes the datapath's read address
    "write_address": [("    assign addr = bist_active ? bist_addr : csr_req || write_q ? csr_addr : read_addr;\n",
                       "    assign addr = bist_active ? bist_addr : csr_req ? csr_addr : read_addr;\n")],
    # a core reset in the write cycle drops the write
    "reset_write": [("      write_q <= csr_select && csr_we;\n",
                     "      write_q <= csr_select && csr_we && !rst;\n")],
    # the BIST data bit reaches only the lower column, so the upper column is written with zeros
    "bist_lower_only": [("                                      | {128{bist_bit}};\n",
                         "                                      | {128{bist_bit && column == 0}};\n")],
}

if len(sys.argv) != 2 or sys.argv[1] not in MUTANTS:
    sys.exit(f"usage: wide_mutants.py {'|'.join(MUTANTS)}")
text = open(STORE).read()
for old, new in MUTANTS[sys.argv[1]]:
    if text.count(old) != 1:
        sys.exit(f"mutant {sys.argv[1]}: the line to change is not in {STORE} once")
    text = text.replace(old, new)
open(STORE, "w").write(text)
print(f"mutant {sys.argv[1]} planted in {STORE}")
