#!/usr/bin/env python3
# ------------------------------------------------------------------
# extra_rules.py
# The kit's extra DRC rule set in deep (hierarchical) mode
# ------------------------------------------------------------------
#
# Runs the kit's extra rule deck (rule_decks/sg13g2_maximal.drc) in
# KLayout's batch mode, deep mode, at a fixed thread count, on one
# GDS, and summarizes its report per rule. The deck is run from the
# kit's install; nothing of it is copied.
#
# Exit status: 0 only when the deck ended within the time limit, its
# report was read in full and it holds no marker. A deck that stops,
# crashes, times out or leaves no readable report fails, and the
# summary says which rules it reached.

import argparse
import os
import re
import signal
import subprocess
import sys
import time
import xml.etree.ElementTree as ET
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
DECK = KIT / "libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc"

RULE_LINE = re.compile(r"^Rule (\S+): (\d+) error\(s\)\s*$")


def deck_rules(deck):
    """Rule names in the order the deck writes them."""
    names = re.findall(r"\.output\(\s*[\"']([^\"']+)[\"']", deck.read_text())
    if not names:
        sys.exit(f"extra_rules: no rule outputs found in {deck}")
    return names


def read_report(report):
    """Marker count per rule from a KLayout report database."""
    counts = {}
    root = ET.parse(report).getroot()
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise ValueError(f"{report} has no categories or items section")
    for category in categories.iter("category"):
        name = category.findtext("name")
        if name is None:
            raise ValueError(f"{report}: a category without a name")
        counts[name.strip("'")] = 0
    for item in items.iter("item"):
        name = item.findtext("category")
        if name is None:
            raise ValueError(f"{report}: an item without a category")
        name = name.strip("'")
        counts[name] = counts.get(name, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--limit-hours", type=float, default=4.0)
    parser.add_argument("--klayout", default="klayout")
    args = parser.parse_args()

    if not DECK.is_file():
        sys.exit(f"extra_rules: the kit's extra deck is missing: {DECK}")
    if not args.gds.is_file():
        sys.exit(f"extra_rules: no layout {args.gds}")
    rules = deck_rules(DECK)
    args.out.mkdir(parents=True, exist_ok=True)
    report = args.out / "extra_rules.lyrdb"
    log = args.out / "extra_rules.log"
    deck_log = args.out / "deck.log"
    summary = args.out / "summary.txt"
    for stale in (report, log, deck_log, summary):
        stale.unlink(missing_ok=True)

    command = [args.klayout, "-b", "-r", str(DECK),
               "-rd", f"input={args.gds.resolve()}",
               "-rd", f"topcell={args.top}",
               "-rd", f"report={report.resolve()}",
               "-rd", f"log={deck_log.resolve()}",
               "-rd", "run_mode=deep",
               "-rd", f"threads={args.threads}"]
    start = time.time()
    with open(log, "w") as stream:
        stream.write(" ".join(command) + "\n")
        stream.flush()
        process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=args.limit_hours * 3600)
            timed_out = False
        except subprocess.TimeoutExpired:
            # KLayout's batch mode can sit out a SIGTERM inside a long
            # operation, so it gets a minute before it is killed
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=60)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            status = None
            timed_out = True
    seconds = time.time() - start

    reached = []
    for line in log.read_text(errors="replace").splitlines():
        match = RULE_LINE.match(line.split(" : ")[-1].strip()) or RULE_LINE.match(line.strip())
        if match:
            reached.append((match.group(1), int(match.group(2))))

    lines = [f"layout: {args.gds}", f"top cell: {args.top}", f"deck: {DECK}",
             f"mode: deep, {args.threads} threads", f"time: {seconds:.0f} s",
             f"rules in the deck: {len(set(rules))}",
             f"rules reached: {len({name for name, _ in reached})}"]
    failed = False
    if timed_out:
        lines.append(f"NOT ENDED: stopped at the limit of {args.limit_hours} h")
        failed = True
    elif status != 0:
        lines.append(f"FAILED: the deck exited with status {status}")
        failed = True

    counts = None
    if not timed_out and status == 0:
        if not report.is_file():
            lines.append("FAILED: the deck wrote no report")
            failed = True
        else:
            try:
                counts = read_report(report)
            except (ET.ParseError, ValueError) as error:
                lines.append(f"FAILED: the report cannot be read: {error}")
                failed = True
    # A rule inside a loop reports once for each pass
    missing = sorted(set(rules) - {name for name, _ in reached})
    if counts is not None and missing:
        lines.append(f"FAILED: {len(missing)} of the deck's {len(set(rules))} rules reported nothing,"
                     f" first {missing[0]}")
        failed = True
    if counts is not None:
        markers = sum(counts.values())
        lines.append(f"markers: {markers}")
        for name, count in sorted(counts.items()):
            if count:
                lines.append(f"  {name}: {count}")
        if markers:
            failed = True
    else:
        with_markers = [(name, count) for name, count in reached if count]
        lines.append("markers of the rules reached: "
                     + (", ".join(f"{n} {c}" for n, c in with_markers) or "none"))
    if reached:
        lines.append(f"last rule reached: {reached[-1][0]}")
    lines.append("extra rules: " + ("FAIL" if failed else "PASS"))
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
