#!/usr/bin/env python3
# ------------------------------------------------------------------
# ir_split.py
# Static IR drop of both levels added per rail
# ------------------------------------------------------------------

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

RAILS = ("VDD", "VSS")


def fail(message):
    print(f"FAIL ir_split: {message}")
    sys.exit(1)


def rail_drops(report_path, level):
    """Drop in percent of each rail from a sign-off report's ir check"""
    path = Path(report_path)
    if not path.is_file():
        fail(f"missing {level} sign-off report {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} is not readable JSON ({error})")
    check = report.get("checks", {}).get("ir")
    if not check:
        fail(f"{path} has no ir check")
    if check.get("status") not in ("pass", "fail"):
        fail(f"the ir check in {path} ended as '{check.get('status')}'")
    drops = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        figure = re.match(r"\s*(-?[\d.]+(?:e-?\d+)?)\s*%", item.get("text", ""))
        if match and figure:
            drops[match[1]] = float(figure[1])
        elif match:
            fail(f"cannot read the drop of {match[1]} in {path}: '{item.get('text', '')}'")
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        fail(f"{path} gives no drop for {', '.join(missing)}")
    return drops


def locked_limit(limits_path):
    path = Path(limits_path)
    if not path.is_file():
        fail(f"missing limits file {path}")
    limit = tomllib.loads(path.read_text()).get("limits", {}).get("ir_drop_pct")
    if not isinstance(limit, (int, float)):
        fail(f"{path} sets no [limits] ir_drop_pct")
    return float(limit)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engine-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--engine-limits", required=True)
    parser.add_argument("--top-limits", required=True)
    parser.add_argument("--total-limit-pct", type=float, default=3.0)
    arguments = parser.parse_args()
    arguments.engine_limit_pct = locked_limit(arguments.engine_limits)
    arguments.top_limit_pct = locked_limit(arguments.top_limits)

    engine = rail_drops(arguments.engine_report, "engine")
    top = rail_drops(arguments.top_report, "top")
    misses = []
    parts = []
    for rail in RAILS:
        total = engine[rail] + top[rail]
        parts.append(f"{rail} {engine[rail]:.3f} + {top[rail]:.3f} = {total:.3f}%")
        if engine[rail] > arguments.engine_limit_pct:
            misses.append(f"engine {rail} over {arguments.engine_limit_pct:g}%")
        if top[rail] > arguments.top_limit_pct:
            misses.append(f"top {rail} over {arguments.top_limit_pct:g}%")
        if total > arguments.total_limit_pct:
            misses.append(f"{rail} over {arguments.total_limit_pct:g}% in all")
    figure = f"{'; '.join(parts)} (engine + top, limits {arguments.engine_limit_pct:g} + " \
             f"{arguments.top_limit_pct:g} = {arguments.total_limit_pct:g}%)"
    if misses:
        fail(f"{figure}: {', '.join(misses)}")
    print(f"PASS ir_split: {figure}")


if __name__ == "__main__":
    main()
