#!/usr/bin/env python3
# Mutant copies of the RTL for the survivor proofs

import argparse
import json
import pathlib
import shutil
import sys

# Each edit is (file, old text, new text), and the old text must occur exactly once.
# A mutant of a shared module gets its own module copy, so the other instances stay as written.
SYNC_UNRESET = """// Two-flop synchronizer, second flop without reset

module dfe_sync_unreset #(
    parameter RESET_VALUE = 1'b0
) (
    input  wire clk,
    input  wire rst_n,
    input  wire d,
    output wire q
);

    reg meta;
    reg stable;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            meta <= RESET_VALUE;
        else
            meta <= d;
    end

    always @(posedge clk) begin
        stable <= meta;
    end

    assign q = stable;

endmodule
"""

MUTANTS = {
    # burst_row[2] stuck at 1 while no row is issued
    "16": {
        "edits": [
            ("dfe_trainer_pass.v",
             "                burst_row <= issue_row + 5'd1;\n            end\n",
             "                burst_row <= issue_row + 5'd1;\n            end else begin\n"
             "                burst_row[2] <= 1'b1;\n            end\n"),
        ],
    },
    # the same bit stuck at 1 while a row is issued, which the proof must find
    "16-issued": {
        "edits": [
            ("dfe_trainer_pass.v",
             "                burst_row <= issue_row + 5'd1;\n",
             "                burst_row <= (issue_row + 5'd1) | 5'd4;\n"),
        ],
    },
    # second flop of the APB request synchronizer without reset
    "22": {
        "new_files": {"dfe_sync_unreset.v": SYNC_UNRESET},
        "edits": [
            ("dfe_registers.v", "    dfe_sync u_req_sync (", "    dfe_sync_unreset u_req_sync ("),
        ],
    },
    # the request taken through one flop instead of two, which the proof must find
    "22-short": {
        "new_files": {"dfe_sync_unreset.v": SYNC_UNRESET.replace(
            "        stable <= meta;\n", "        stable <= d;\n")},
        "edits": [
            ("dfe_registers.v", "    dfe_sync u_req_sync (", "    dfe_sync_unreset u_req_sync ("),
        ],
    },
    # framer group count without reset
    "105": {
        "edits": [
            ("dfe_framer.v",
             "            group_index        <= 24'd0;\n            group_count        <= 8'd0;\n"
             "            in_group           <= 1'b0;\n            group_broken       <= 1'b0;\n"
             "            symbol_address     <= 12'd0;\n",
             "            group_index        <= 24'd0;\n"
             "            in_group           <= 1'b0;\n            group_broken       <= 1'b0;\n"
             "            symbol_address     <= 12'd0;\n"),
            ("dfe_framer.v",
             "            group_index        <= 24'd0;\n            group_count        <= 8'd0;\n"
             "            in_group           <= 1'b0;\n            group_broken       <= 1'b0;\n"
             "            decide_valid       <= 1'b0;\n",
             "            group_index        <= 24'd0;\n"
             "            in_group           <= 1'b0;\n            group_broken       <= 1'b0;\n"
             "            decide_valid       <= 1'b0;\n"),
            ("dfe_framer.v",
             "                group_count  <= group_count + 8'd1;\n",
             ""),
            ("dfe_framer.v",
             "    // Time the slot, its requests and the sync error\n",
             "    always @(posedge state_clk) begin\n"
             "        if (start)\n            group_count <= 8'd0;\n"
             "        else if (pin_group_start)\n            group_count <= group_count + 8'd1;\n"
             "    end\n\n"
             "    // Time the slot, its requests and the sync error\n"),
        ],
    },
    # the group count cleared by reset only, not by the start pulse, which the proof must find
    "105-kept": {
        "edits": [
            ("dfe_framer.v",
             "            group_index        <= 24'd0;\n            group_count        <= 8'd0;\n"
             "            in_group           <= 1'b0;\n            group_broken       <= 1'b0;\n"
             "            decide_valid       <= 1'b0;\n",
             "            group_index        <= 24'd0;\n"
             "            in_group           <= 1'b0;\n            group_broken       <= 1'b0;\n"
             "            decide_valid       <= 1'b0;\n"),
        ],
    },
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Copy the RTL as the design lists it
    files = json.load(open(args.design))["files"]
    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for name in files:
        shutil.copy(name, out / pathlib.Path(name).name)

    # Apply the edits
    mutant = MUTANTS[args.mutant]
    for name, text in mutant.get("new_files", {}).items():
        (out / name).write_text(text)
    for name, old, new in mutant["edits"]:
        path = out / name
        text = path.read_text()
        count = text.count(old)
        if count != 1:
            sys.exit(f"mutate: {args.mutant}: {count} matches in {name}, expected 1")
        path.write_text(text.replace(old, new))
        print(f"mutate: {args.mutant}: edited {name}")

    # List the sources, new modules first
    order = list(mutant.get("new_files", {})) + [pathlib.Path(name).name for name in files]
    (out / "files.f").write_text("".join(f"{(out / name).resolve()}\n" for name in order))
    print(f"mutate: {args.mutant}: {len(order)} files in {out}")


if __name__ == "__main__":
    main()
