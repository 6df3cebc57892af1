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
    parser.add_argument("--left-after-repair",
                        help="regular expression of the router's line for the tracks of overflow "
                             "left by an incremental route, the tracks as its first group")
    arguments = parser.parse_args()

    # The last congestion table holds the first route's overflow
    log = open(arguments.log).read()
    totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", log, re.M)
    if not totals:
        sys.exit(f"global route: no congestion total in {arguments.log}")
    overflow = int(totals[-1][2])

    # Repairs after that route reroute their nets incrementally, and the
    # last of those reroutes leaves the overflow that detailed routing gets
    if arguments.left_after_repair:
        reroutes = re.split(r"^global_route -end_incremental.*$", log, flags=re.M)[1:]
        if not reroutes:
            sys.exit(f"global route: no incremental route in {arguments.log}")
        last = reroutes[-1].split("\nglobal_route ")[0]
        left = re.findall(arguments.left_after_repair, last)
        after_repair = int(left[-1]) if left else 0
        print(f"  global route: first route {overflow} tracks of overflow, "
              f"{after_repair} after the last repair")
        overflow = max(overflow, after_repair)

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
