#!/usr/bin/env python3
# ------------------------------------------------------------------
# count_cells.py
# Cell counts of a gate netlist by kind
# ------------------------------------------------------------------

import re
import sys
from collections import Counter
from pathlib import Path

KINDS = [
    ("buffers",   r"sg13g2_(buf|dlygate)\w*"),
    ("ties",      r"sg13g2_tie(hi|lo)"),
    ("registers", r"sg13g2_(s?df\w+|dl\w+)"),
    ("clock gates", r"sg13g2_s?lgcp\w*"),
    ("memories",  r"RM_IHPSG13_\w+"),
    ("fill",      r"sg13g2_(fill|decap|antenna)\w*"),
]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: count_cells.py NETLIST.v TOP")
    text = Path(sys.argv[1]).read_text()
    top = sys.argv[2]

    body = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        sys.exit(f"count_cells.py: no module {top} in {sys.argv[1]}")
    code = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", body[1], flags=re.S)
    cells = Counter(re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?\\?[\w.\[\]$]+\s*\(", code, re.M | re.S))
    for keyword in ("module", "input", "output", "inout", "wire", "assign", "reg", "logic", "supply0", "supply1"):
        cells.pop(keyword, None)
    if not cells:
        sys.exit(f"count_cells.py: module {top} holds no cells")

    counted = Counter()
    for name, number in cells.items():
        kind = next((kind for kind, pattern in KINDS if re.fullmatch(pattern, name)), None)
        if kind is None:
            kind = "logic" if name.startswith("sg13g2_") else "blocks"
        counted[kind] += number

    total = sum(cells.values())
    print(f"{'cells':<26}{total:>8}")
    for kind in ["logic", "registers", "clock gates", "buffers", "ties", "memories", "blocks", "fill"]:
        print(f"{kind:<26}{counted[kind]:>8}")
    print(f"{'cells without buffers':<26}{total - counted['buffers']:>8}")


if __name__ == "__main__":
    main()
