#!/usr/bin/env python3
# ------------------------------------------------------------------
# design_files.py
# Lists the sources that a design description names
# ------------------------------------------------------------------

import json
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3 or sys.argv[2] not in ("files", "bench", "sdc", "flow"):
        sys.exit("usage: design_files.py DESIGN.json files|bench|sdc|flow")
    design = json.loads(Path(sys.argv[1]).read_text())

    if sys.argv[2] == "files":
        names = design["files"]
    elif sys.argv[2] == "bench":
        names = design["bench"]["files"]
    elif sys.argv[2] == "sdc":
        names = design["flow"]["sdc"]
    else:
        names = [design["flow"]["config"]]

    print(" ".join(names))


if __name__ == "__main__":
    main()
