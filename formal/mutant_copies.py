#!/usr/bin/env python3
# ======================================================================
# mutant_copies.py         Mutated copies of RTL modules for the proofs
# ======================================================================

import pathlib
import sys

# ----------------------------------------------------------------------
# Mutants as the mutant check draws them
# ----------------------------------------------------------------------

# Each copy renames its module and changes exactly one line of the RTL.
# Numbers are those of the check's mutants.csv at each level; "broken"
# is an observable change that the proofs must reject.
COPIES = {
    "11": [
        ("rtl/ccu_clock_gate.sv", "ccu_clock_gate",
         "  assign gated_clk = clk & enable_latched;",
         "  assign gated_clk = !clk & enable_latched;"),
        ("rtl/ccu_bank_mshr.sv", "ccu_bank_mshr",
         "    ccu_clock_gate u_gate (",
         "    ccu_clock_gate_row #(.ROW(r)) u_gate ("),
    ],
    "92": [
        ("rtl/ccu_bank.sv", "ccu_bank",
         "  ccu_bank_pipe u_pipe (",
         "  ccu_bank_pipe_mutant u_pipe ("),
        ("rtl/ccu_bank_pipe.sv", "ccu_bank_pipe",
         "  assign tag_enable = !tag_free || c3_valid || head_held;",
         "  assign tag_enable = !1'b0 || c3_valid || head_held;"),
    ],
    "104": [
        ("rtl/ccu_bank.sv", "ccu_bank",
         "  ccu_bank_pipe u_pipe (",
         "  ccu_bank_pipe_mutant u_pipe ("),
        ("rtl/ccu_bank_pipe.sv", "ccu_bank_pipe",
         "      c3_taken <= 1'b0;",
         "      c3_taken <= held || take;"),
    ],
    "28": [
        ("rtl/ccu_drain_stage.sv", "ccu_drain_stage",
         "    assign entry_enable[entry] = (write & (write_pointer == entry[5:0])) | !rst_core_n;",
         "    assign entry_enable[entry] = (write & (write_pointer == entry[5:0])) | 1'b0;"),
    ],
    "103": [
        ("rtl/ccu_drain_stage.sv", "ccu_drain_stage",
         "  assign read       = ahead | (staged & !loaded & admit);",
         "  assign read       = ahead | (1'b1 & admit);"),
    ],
    "broken": [
        ("rtl/ccu_drain_stage.sv", "ccu_drain_stage",
         "  assign read       = ahead | (staged & !loaded & admit);",
         "  assign read       = ahead;"),
    ],
}

# ----------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------

def copy(source, module, old, new, folder):
    lines = pathlib.Path(source).read_text().split("\n")
    header = f"module {module} ("
    if lines.count(header) != 1 or lines.count(old) != 1:
        sys.exit(f"mutant_copies: {source} no longer holds the line to mutate")
    lines[lines.index(header)] = f"module {module}_mutant ("
    lines[lines.index(old)] = new
    target = folder / f"{module}_mutant.sv"
    target.write_text("\n".join(lines))


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: mutant_copies.py FOLDER")
    for number, edits in COPIES.items():
        folder = pathlib.Path(sys.argv[1]) / number
        folder.mkdir(parents=True, exist_ok=True)
        for source, module, old, new in edits:
            copy(source, module, old, new, folder)


if __name__ == "__main__":
    main()
