#!/usr/bin/env python3
# ===========================================================================
# check_stage.py : routed-stage slack, router markers and utilization
# ===========================================================================

import argparse
import re
import sys

# Figures held per corner, with their limit and direction
CHECKS = {
    "ss": [("setup_wns", 0.0, "min"), ("setup_tns", 0.0, "min")],
    "ff": [("hold_wns", 0.0, "min"), ("hold_tns", 0.0, "min")],
}
ROUTED_CHECKS = [("router_violations", 0.0, "max")]


def read_report(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2:
                figures[words[0]] = words[1:]
    return figures


def pending_keys(path):
    keys = []
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and not words[0].startswith("#"):
                    keys.append(words[0])
    except FileNotFoundError:
        pass
    return keys


def listed(key, keys):
    return any(re.fullmatch(entry.replace(".", r"\.").replace("*", ".*"), key) for entry in keys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--reports", required=True, help="folder of STAGE_CORNER.txt")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--routed", action="store_true")
    parser.add_argument("--utilization-band", type=float, nargs=2, metavar=("LOW", "HIGH"))
    arguments = parser.parse_args()

    keys = pending_keys(arguments.pending)
    failures = 0
    for corner, checks in CHECKS.items():
        path = f"{arguments.reports}/{arguments.stage}_{corner}.txt"
        try:
            figures = read_report(path)
        except OSError as error:
            print(f"FAIL cannot read {path}: {error}")
            failures += 1
            continue
        if arguments.routed and corner == "ss":
            checks = checks + ROUTED_CHECKS
        if arguments.utilization_band is not None and corner == "ss":
            low, high = arguments.utilization_band
            checks = checks + [("utilization_pct", low, "min"), ("utilization_pct", high, "max")]
        for name, limit, direction in checks:
            if name not in figures:
                print(f"FAIL {path}: no '{name}' figure")
                failures += 1
                continue
            try:
                value = float(figures[name][0])
            except ValueError:
                print(f"FAIL {path}: '{name}' is not a number")
                failures += 1
                continue
            bad = value < limit if direction == "min" else value > limit
            key = f"stage.{arguments.level}.{arguments.stage}.{name}"
            state = "ok"
            if bad:
                state = "listed" if listed(key, keys) else "FAIL"
                failures += state == "FAIL"
            print(f"{arguments.level:10s} {arguments.stage:8s} {corner}  {name:18s} {value:10.1f}  {state}")

    print("STAGE " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
