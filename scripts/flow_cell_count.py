#!/usr/bin/env python3
"""Cell counts of synthesized levels, from the flow's Yosys statistics."""
import re
import sys


def count(path):
    cells = {}
    for line in open(path):
        match = re.match(r"\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_\w+|fake\w+)\s*$", line)
        if match:
            cells[match.group(2)] = cells.get(match.group(2), 0) + int(match.group(1))
    return cells


print(f"{'statistics':60} {'cells':>7} {'logic':>7} {'buffers':>7} {'flops':>6} {'macros':>6} {'SLVT':>6}")
for path in sys.argv[1:]:
    cells = count(path)
    total = sum(cells.values())
    macros = sum(n for name, n in cells.items() if name.startswith("fake"))
    buffers = sum(n for name, n in cells.items() if name.startswith(("BUF", "HB")))
    ties = sum(n for name, n in cells.items() if name.startswith("TIE"))
    flops = sum(n for name, n in cells.items() if name.startswith(("DFF", "SDF")))
    slvt = sum(n for name, n in cells.items() if name.endswith("_SL"))
    logic = total - macros - buffers - ties
    print(f"{path:60} {total:7} {logic:7} {buffers:7} {flops:6} {macros:6} {100 * slvt / total:5.1f}%")
