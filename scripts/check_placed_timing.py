#!/usr/bin/env python3
# ===========================================================================
# check_placed_timing.py : negative placed slack must be listed
# ===========================================================================

import re
import sys

FIELDS = {
    "setup": r"^worst slack max\s+(-?[\d.]+)",
    "setup_tns": r"^tns max\s+(-?[\d.]+)",
    "hold": r"^worst slack min\s+(-?[\d.]+)",
}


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


def listed(level, item, keys):
    wanted = f"placed_timing.{level}.{item}"
    return any(re.fullmatch(key.replace("*", ".*"), wanted) for key in keys)


def main():
    if len(sys.argv) != 4:
        print("usage: check_placed_timing.py LEVEL REPORT PENDING")
        return 2
    level, report, pending = sys.argv[1:]

    try:
        text = open(report).read()
    except OSError as error:
        print(f"FAIL cannot read {report}: {error}")
        return 1

    keys = pending_keys(pending)
    failures = 0
    for item, pattern in FIELDS.items():
        match = re.search(pattern, text, re.MULTILINE)
        if not match:
            print(f"FAIL {level}: no '{item}' figure in {report}")
            failures += 1
            continue
        value = float(match.group(1))
        state = "ok"
        if value < 0:
            state = "listed" if listed(level, item, keys) else "FAIL"
            failures += state == "FAIL"
        print(f"{level:10s} {item:10s} {value:9.1f} ps  {state}")

    print("PLACED TIMING " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
