#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# cell_classes.py
# Cell counts by class of a synthesized netlist
# ------------------------------------------------------------------------------

import re
import sys
from collections import Counter

CLASSES = (
    ("Flip-flops", r"(sg13g2_s?dfrbp|sg13g2_dfrbpq|sky130_fd_sc_hd__(s?df|edf))"),
    ("Clock gates", r"(sg13g2_s?lgcp|sky130_fd_sc_hd__s?dlclkp)"),
    ("Tie cells", r"(sg13g2_tie|sky130_fd_sc_hd__conb)"),
    ("Buffers", r"(sg13g2_buf_|sky130_fd_sc_hd__(clk)?buf_)"),
    ("Macros", r"(RM_IHPSG13|sky130_sram)"),
)


def main():
    if len(sys.argv) != 2:
        print("usage: cell_classes.py NETLIST", file=sys.stderr)
        return 2
    counts = Counter()
    cell = re.compile(r"^\s*((sg13g2|sky130_fd_sc_hd__|RM_IHPSG13|sky130_sram)\w*)\s+\S+\s*\(", re.M)
    for match in cell.finditer(open(sys.argv[1]).read()):
        name = match.group(1)
        kind = next((label for label, pattern in CLASSES if re.match(pattern, name)), "Logic")
        counts[kind] += 1
    if not counts:
        print(f"cell_classes: FAIL: no cell found in {sys.argv[1]}", file=sys.stderr)
        return 1
    for label in ("Logic", "Flip-flops", "Tie cells", "Buffers", "Clock gates"):
        print(f"{label:12s} {counts[label]:7d}")
    print(f"{'Total':12s} {sum(counts[k] for k in counts if k != 'Macros'):7d}")
    print(f"{'Macros':12s} {counts['Macros']:7d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
