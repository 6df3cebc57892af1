#!/usr/bin/env python3
# ------------------------------------------------------------------
# package.py
# Hand-off folder and its manifest
# ------------------------------------------------------------------

import argparse
import csv
import hashlib
import json
import shutil
import subprocess
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL handoff: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_report(folder, level):
    path = Path(folder) / "report.json"
    if not path.is_file():
        fail(f"missing sign-off report {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} does not parse: {error}")
    if report.get("top") != level:
        fail(f"{path} is a sign-off of {report.get('top')}, not {level}")
    if report.get("verdict") != "PASS":
        fail(f"{path} ends in {report.get('verdict')}, not SIGNOFF PASS")
    if not isinstance(report.get("inputs"), dict) or not report["inputs"]:
        fail(f"{path} lists no inputs")
    return report


# A file that sign-off read must be the one it read. An ECO's sign-off
# also reads the frozen start under the same name, so where the path
# itself is not listed, any input of that name may match.
def check_signed(source, report, folder):
    inputs = report["inputs"]
    name = Path(source).name
    same_name = {listed: digest for listed, digest in inputs.items() if Path(listed).name == name}
    if not same_name:
        return False
    digest = sha256(source)
    if str(source) in inputs:
        matches = inputs[str(source)] == digest
    else:
        matches = digest in same_name.values()
    if not matches:
        fail(f"{source} differs from the {name} that sign-off {folder} read")
    return True


# The run's own sources must be those of the named commit
def check_commit(report, folder, commit):
    for name, digest in report["inputs"].items():
        if name.startswith("build/"):
            continue
        shown = subprocess.run(["git", "show", f"{commit}:{name}"], capture_output=True)
        if shown.returncode != 0:
            fail(f"{name}, an input of sign-off {folder}, is not in commit {commit}")
        if hashlib.sha256(shown.stdout).hexdigest() != digest:
            fail(f"{name} as sign-off {folder} read it differs from commit {commit}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--engine-signoff", required=True)
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--engine-run", required=True)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--commit", required=True, help="commit that the runs were built at")
    parser.add_argument("--views-commit", required=True, help="commit that wrote the top's LEF and Liberty")
    parser.add_argument("--engine-layout", required=True, help="routed engine folder, with its DEF")
    parser.add_argument("--top-views", required=True, help="top LEF and Liberty folder, with its DEF")
    parser.add_argument("--file", nargs=3, action="append", metavar=("NAME", "SOURCE", "ORIGIN"), required=True)
    arguments = parser.parse_args()

    # Sign-off verdicts and sources
    engine = read_report(arguments.engine_signoff, "me_engine")
    top = read_report(arguments.top_signoff, "me_top")
    check_commit(engine, arguments.engine_signoff, arguments.commit)
    check_commit(top, arguments.top_signoff, arguments.commit)
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        fail("no commit to name the hand-off by")
    changed = subprocess.run(["git", "status", "--porcelain", "scripts/handoff"], capture_output=True, text=True)
    written_at = head.stdout.strip() + (" with uncommitted changes in scripts/handoff" if changed.stdout.strip() else "")

    missing = [source for _, source, _ in arguments.file if not Path(source).is_file()]
    missing += [str(Path(folder) / name) for folder, name in
                ((arguments.engine_layout, "me_engine.def"), (arguments.top_views, "me_top.def"))
                if not (Path(folder) / name).is_file()]
    if missing:
        fail(f"{len(missing)} inputs missing: {', '.join(missing)}")

    # The views' folders hold the DEF that they were written from
    if not check_signed(Path(arguments.engine_layout) / "me_engine.def", engine, arguments.engine_signoff):
        fail(f"sign-off {arguments.engine_signoff} lists no me_engine.def")
    if not check_signed(Path(arguments.top_views) / "me_top.def", top, arguments.top_signoff):
        fail(f"sign-off {arguments.top_signoff} lists no me_top.def")

    engine_run = f"run {arguments.engine_run}, signed off in {arguments.engine_signoff} (SIGNOFF PASS)"
    top_run = f"run {arguments.top_run}, signed off in {arguments.top_signoff} (SIGNOFF PASS)"
    origins = {
        "engine-layout": (f"routed engine {arguments.engine_layout}, {engine_run}", arguments.commit),
        "engine-views": (f"make views-engine from {arguments.engine_layout}, {engine_run}", arguments.commit),
        "engine-signoff": (f"extraction of {engine_run}", arguments.commit),
        "top-layout": (f"final database of the top's flow, {top_run}", arguments.commit),
        "top-views": (f"make views-top into {arguments.top_views} from the final database, {top_run}",
                      arguments.views_commit),
        "top-signoff": (f"extraction of {top_run}", arguments.commit),
        "top-pins": (f"scripts/handoff/pin_list.py from the final DEF, {top_run}", head.stdout.strip()),
        "constraints": (f"constraints/ as read by runs {arguments.engine_run} and {arguments.top_run}",
                        arguments.commit),
        "documents": ("integration notes with the bank map, and the engine's port and bank timing "
                      f"tables of runs {arguments.engine_run} and {arguments.top_run}", head.stdout.strip()),
    }

    # Copies, checked against what sign-off read
    staging = Path(f"{arguments.out}.tmp")
    shutil.rmtree(staging, ignore_errors=True)
    staging.mkdir(parents=True)
    rows = []
    for name, source, origin in arguments.file:
        if origin not in origins:
            fail(f"unknown origin {origin} of {name}")
        signed = [check_signed(source, report, folder)
                  for report, folder in ((engine, arguments.engine_signoff), (top, arguments.top_signoff))]
        if origin in ("engine-views", "constraints") and not any(signed):
            fail(f"no sign-off run lists {source}, which it should have read")
        shutil.copyfile(source, staging / name)
        made_by, commit = origins[origin]
        if any(signed):
            made_by += "; the same file that sign-off read"
        rows.append([name, sha256(staging / name), (staging / name).stat().st_size, source, made_by, commit])

    with open(staging / "manifest.csv", "w", newline="") as stream:
        stream.write(f"# manifest.csv: hand-off of Barbizon-ME written by scripts/handoff/package.py "
                     f"at commit {written_at}\n")
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["file", "sha256", "bytes", "source", "made_by", "commit"])
        writer.writerows(rows)

    out = Path(arguments.out)
    shutil.rmtree(out, ignore_errors=True)
    staging.rename(out)
    print(f"PASS handoff: {len(rows)} files in {out}, engine {arguments.engine_run} and top "
          f"{arguments.top_run} in SIGNOFF PASS, listed in {out / 'manifest.csv'}")


if __name__ == "__main__":
    main()
