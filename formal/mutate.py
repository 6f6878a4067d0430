#!/usr/bin/env python3

import argparse
import pathlib
import sys

# Each mutation is applied to the generate instance that sign-off mutated, through a
# condition on the generate index, so the other streams keep the original logic.
MUTATIONS = {
    # value of in_line after 'if (list_grant[n])' stuck at 1, stream 1
    "in_line": ("vsb_pool", [
        ("          seg_words <= seg_words + 6'd1;\n        end\n",
         "          seg_words <= seg_words + 6'd1;\n        end\n"
         "        if (n == 1) begin\n          in_line <= 1'b1;\n        end\n"),
    ]),

    # the tag's top bit left uninverted where a line start clears a room mark, stream 1
    "room_clear": ("vsb_pool", [
        ("room_mask[ent_data[64*n + 47 +: 4] ^ 4'd8] <= 1'b0;",
         "room_mask[ent_data[64*n + 47 +: 4] ^ (n == 1 ? 4'd0 : 4'd8)] <= 1'b0;"),
    ]),

    # '!report' stuck at 1 in push, stream 1
    "push": ("vsb_pool", [
        ("assign push = (take && !report) || cut;",
         "assign push = (take && (!report || n == 1)) || cut;"),
    ]),

    # '!in_line || drop' stuck at 0 in skip, stream 0
    "skip": ("vsb_pool", [
        ("assign skip = is_data && (!in_line || drop);",
         "assign skip = is_data && (!in_line || drop) && n != 0;"),
    ]),

    # read_ptr[0] stuck at 0 for every reader, stream 0
    "read_ptr": ("vsb_pool", [
        ("    logic [1:0]           read_ptr;\n",
         "    logic [1:0]           read_ptr;\n    logic [1:0]           read_index;\n"),
        ("    assign head_valid = count != 3'd0;\n",
         "    assign read_index = {read_ptr[1], read_ptr[0] && n != 0};\n"
         "    assign head_valid = count != 3'd0;\n"),
        ("read_ptr <= read_ptr + 2'd1;", "read_ptr <= read_index + 2'd1;"),
        ("entry[read_ptr][65:64]", "entry[read_index][65:64]"),
        ("entry[read_ptr][63:0]", "entry[read_index][63:0]"),
    ]),

    # output of the update flop inverted for every reader, its own hold path included
    "update": ("vsb_ring", [
        ("      update <= 1'b0;\n"
         "    end else if (ring_reset_q || config_write) begin\n"
         "      update <= !update;\n"
         "    end\n"
         "  end\n",
         "      update_flop <= 1'b0;\n"
         "    end else if (ring_reset_q || config_write) begin\n"
         "      update_flop <= !update;\n"
         "    end else begin\n"
         "      update_flop <= update;\n"
         "    end\n"
         "  end\n\n"
         "  assign update = !update_flop;\n"),
        ("  logic       update;\n", "  logic       update;\n  logic       update_flop;\n"),
    ]),

    # rst_ring stuck at 0 as the condition that holds core_snapshot, so the copy is
    # taken in reset as well; core_request is still cleared
    "core_snapshot": ("vsb_ring", [
        ("    end else if (core_ack_sync == core_request) begin\n"
         "      core_snapshot <= core_held;\n"
         "      core_request  <= !core_request;\n"
         "    end\n"
         "  end\n",
         "    end else if (core_ack_sync == core_request) begin\n"
         "      core_request  <= !core_request;\n"
         "    end\n"
         "  end\n\n"
         "  always_ff @(posedge clk_ring_tree) begin\n"
         "    if (core_ack_sync == core_request) begin\n"
         "      core_snapshot <= core_held;\n"
         "    end\n"
         "  end\n"),
    ]),

    # 'core_ack_sync == core_request' stuck at 1 in core_snapshot, so a copy is taken
    # in every clk_ring cycle outside reset
    "core_load": ("vsb_ring", [
        ("    end else if (core_ack_sync == core_request) begin\n"
         "      core_snapshot <= core_held;\n"
         "      core_request  <= !core_request;\n"
         "    end\n",
         "    end else begin\n"
         "      core_snapshot <= core_held;\n"
         "      if (core_ack_sync == core_request) begin\n"
         "        core_request <= !core_request;\n"
         "      end\n"
         "    end\n"),
    ]),

    # 'ring_in_valid && position == 2'd2' inverted in execute_byte
    "execute": ("vsb_ring", [
        ("assign execute_byte = ring_in_valid && position == 2'd2 && execute;",
         "assign execute_byte = !(ring_in_valid && position == 2'd2) && execute;"),
    ]),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutation", choices=sorted(MUTATIONS))
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    module, edits = MUTATIONS[args.mutation]
    text = (pathlib.Path(args.rtl) / f"{module}.sv").read_text()

    # Every edit and the module line must match exactly once
    edits = edits + [(f"module {module} ", f"module {module}_mutant ")]
    for old, new in edits:
        found = text.count(old)
        if found != 1:
            sys.exit(f"mutate: {args.mutation}: {found} matches for {old.strip()!r} in {module}.sv")
        text = text.replace(old, new)

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)


if __name__ == "__main__":
    main()
