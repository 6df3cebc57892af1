#!/usr/bin/env python3
# ------------------------------------------------------------------
# judge_global_route.py
# Overflow and slack gate before detailed routing
# ------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--floor", type=float, required=True)
    parser.add_argument("--overflow-limit", type=int, default=0,
                        help="tracks of overflow that detailed routing may start from")
    arguments = parser.parse_args()

    # The last congestion table of the log holds the final overflow
    totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)",
                        open(arguments.log).read(), re.M)
    if not totals:
        sys.exit(f"global route: no congestion total in {arguments.log}")
    overflow = int(totals[-1][2])

    figures = {}
    for line in open(arguments.summary):
        parts = line.split()
        if len(parts) == 2:
            figures[parts[0]] = parts[1]
    if "setup_wns_slow_ns" not in figures:
        sys.exit(f"global route: no setup slack in {arguments.summary}")
    slack = float(figures["setup_wns_slow_ns"])

    print(f"  global route: overflow {overflow}, worst setup slack {slack:.3f} ns "
          f"(floor {arguments.floor:.3f})")
    if overflow > arguments.overflow_limit:
        sys.exit("global route: overflow left, so detailed routing is not started")
    if overflow > 0:
        print(f"  global route: {overflow} tracks of overflow accepted "
              f"(limit {arguments.overflow_limit}), left to detailed routing")
    if slack < arguments.floor:
        sys.exit("global route: setup slack below the floor, so detailed routing is not started")
    return 0


if __name__ == "__main__":
    sys.exit(main())
