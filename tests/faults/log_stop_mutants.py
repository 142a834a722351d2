#!/usr/bin/env python3
"""deliberate test bugs: mutants of the LOG_STOP logic, planted in the rtl of a copy of the project.

Run from the root of that copy, with the mutant's name and, for an earlier release's copy of the rtl, the path of its einj_csr.sv.
"""
import sys


HOLD = "  assign inj_run = inj_enable_q && !(log_stop_q && log_full);\n"
WRITE = "        inj_enable_q <= access_wdata_q[0];\n        log_stop_q <= access_wdata_q[1];\n      end\n"

MUTANTS = {
    # the scheduler runs on with a full log and LOG_STOP set
    "no_hold": [(HOLD, "  assign inj_run = inj_enable_q;\n")],
    # the hold sees the log fill a cycle late, so a decision in flight slips past
    "late_full": [(HOLD, "  logic log_full_late;\n\n  always_ff @(posedge core_clk) begin\n"
                         "    log_full_late <= log_full;\n  end\n\n"
                         "  assign inj_run = inj_enable_q && !(log_stop_q && log_full_late);\n")],
    # a refused INJ_CTRL write still sets LOG_STOP
    "refused_write": [(WRITE, "        inj_enable_q <= access_wdata_q[0];\n      end\n"
                              "      if (enable_write) begin\n        log_stop_q <= access_wdata_q[1];\n      end\n")],
    # the core reset leaves LOG_STOP as it was
    "no_reset": [("      log_stop_q <= 1'b0;\n", ""),
                 (WRITE, "        inj_enable_q <= access_wdata_q[0];\n      end\n"),
                 ("  assign inj_enable = inj_enable_q;\n",
                  "  always_ff @(posedge core_clk) begin\n    if (enable_write && !enable_refused) begin\n"
                  "      log_stop_q <= access_wdata_q[1];\n    end\n  end\n\n  assign inj_enable = inj_enable_q;\n")],
    # INJ_CTRL reads LOG_STOP as 0
    "no_readback": [("4'h1: register_rdata = {30'b0, log_stop_q, inj_enable_q};",
                     "4'h1: register_rdata = {31'b0, inj_enable_q};")],
}

CSR = sys.argv[2] if len(sys.argv) > 2 else "rtl/einj_csr.sv"
text = open(CSR).read()
for old, new in MUTANTS[sys.argv[1]]:
    if text.count(old) != 1:
        sys.exit(f"mutant {sys.argv[1]}: the line to change is not in {CSR} once")
    text = text.replace(old, new)
open(CSR, "w").write(text)
print(f"mutant {sys.argv[1]} planted in {CSR}")
