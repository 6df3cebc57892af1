#!/usr/bin/env python3
# ------------------------------------------------------------------
# fill_rules.py
# Metal fill rules without the named layers
# ------------------------------------------------------------------

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rules", required=True, help="the platform's fill rules")
    parser.add_argument("--out", required=True)
    parser.add_argument("--drop", nargs="*", default=[], help="layers left without fill")
    args = parser.parse_args()

    with open(args.rules) as source:
        rules = json.load(source)
    layers = rules.get("layers")
    if not isinstance(layers, dict):
        sys.exit(f"fill_rules.py: {args.rules} has no layers table")
    for layer in args.drop:
        if layer not in layers:
            sys.exit(f"fill_rules.py: {args.rules} has no rule for {layer}")
        del layers[layer]

    with open(args.out, "w") as target:
        json.dump(rules, target, indent=4)
        target.write("\n")
    print(f"fill rules for {', '.join(layers)}; none for {', '.join(args.drop) or 'no layer'}")


if __name__ == "__main__":
    main()
