#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# apply.py   Mutant copies of RTL modules for the proofs
# ----------------------------------------------------------------------------

import pathlib
import sys

# Each change is one edit of the frozen RTL, made on a copy whose module is
# renamed with the suffix _mutant
CHANGES = {
    # 4: restart stuck at 0 in the logic of shift, which then leaves the
    # search block and ignores restart
    "path_deskew": [
        ("      hold_count     <= 2'd0;\n      shift          <= 3'd0;\n    end else if (restart) begin",
         "      hold_count     <= 2'd0;\n    end else if (restart) begin"),
        ("      shift          <= bs_position[1] - bs_position[0];\n      held           <= 2'b00;",
         "      held           <= 2'b00;"),
        ("  always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) begin\n      underflow_count <= 3'd0;",
         "  always_ff @(posedge clk or negedge rst_n) begin\n"
         "    if (!rst_n) begin\n"
         "      shift <= 3'd0;\n"
         "    end else if (lockstep) begin\n"
         "    end else if (held == 2'b11) begin\n"
         "      shift <= bs_position[1] - bs_position[0];\n"
         "    end\n"
         "  end\n\n"
         "  always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) begin\n      underflow_count <= 3'd0;"),
    ],
    # 24: end_valid stuck at 0 in the logic of collect_length
    "mst_packet_decoder": [
        ("      collect_count <= 3'd0;\n    end else if (collect_open) begin",
         "      collect_count <= 3'd0;\n      if (collect_open) collect_length <= length_next;\n"
         "    end else if (collect_open) begin"),
    ],
    # 30: ~group_error[k] stuck at 1 in the logic of checked_k, for the
    # symbol that MUTANT_K selects
    "lane_frontend": [
        ("  import perak_pkg::*;\n(", "  import perak_pkg::*;\n#(parameter int MUTANT_K = 0)\n("),
        ("      checked_k[k]     <= decoded_k[k] & ~group_error[k];",
         "      checked_k[k]     <= decoded_k[k] & ((k == MUTANT_K) | ~group_error[k]);"),
    ],
}


def main():
    rtl = pathlib.Path(sys.argv[1])
    out = pathlib.Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    for module, edits in CHANGES.items():
        text = (rtl / f"{module}.sv").read_text()
        text = text.replace(f"module {module}\n", f"module {module}_mutant\n", 1)
        for old, new in edits:
            if text.count(old) != 1:
                sys.exit(f"{module}: the text to change is not found exactly once")
            text = text.replace(old, new)
        (out / f"{module}_mutant.sv").write_text(text)


if __name__ == "__main__":
    main()
