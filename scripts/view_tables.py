#!/usr/bin/env python3
# ===========================================================================
# view_tables.py : Tile view check tables against the tile timed alone
# ===========================================================================

import argparse
import bisect
import os
import re
import subprocess
import sys

ARCS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "input_arcs.tcl")


# ---------------------------------------------------------------------------
# Liberty tables
# ---------------------------------------------------------------------------

def read_tables(path):
    with open(path) as handle:
        text = handle.read()
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\) \{(.*?)\}", text, re.S):
        templates[match.group(1)] = [[float(value) for value in index.split(",")]
                                     for index in re.findall(r'index_\d\("([^"]*)"\)', match.group(2))]
    return text, templates


def check_table(text, templates, pin, check, edge):
    start = text.find(f'pin("{pin}") {{')
    group = text.find(f"timing_type : {check}_rising;", start)
    table = text.find(f"{edge}_constraint(", group)
    if min(start, group, table) < 0:
        raise ValueError(f"no {check} {edge} table on {pin}")
    template = text[table:].split("(", 1)[1].split(")", 1)[0]
    values = text.find("values(", table)
    rows = [[float(value) for value in row.split(",")]
            for row in re.findall(r'"([^"]*)"', text[values:text.find(");", values)])]
    return templates[template], rows


def interpolate(x, points, values):
    index = max(1, min(len(points) - 1, bisect.bisect_left(points, x)))
    low, high = points[index - 1], points[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (x - low) / (high - low)


def lookup(indices, rows, clock_slew, data_slew):
    related, constrained = indices
    return interpolate(clock_slew, related, [interpolate(data_slew, constrained, row) for row in rows])


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare a tile view's check tables with the tile timed alone.")
    parser.add_argument("--view", required=True, help="characterized view, before margins")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True, help="the view's SDC")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--pins", nargs="+", required=True)
    parser.add_argument("--clock-slews", nargs="+", default=["0", "42"])
    parser.add_argument("--data-slews", nargs="+", default=["0", "51"])
    parser.add_argument("--log", required=True)
    arguments = parser.parse_args()

    environment = dict(os.environ, ARC_LIBS=" ".join(arguments.libs), ARC_NETLIST=arguments.netlist,
                       ARC_CELL="qdec_tile", ARC_SPEF=arguments.spef, ARC_SDC=arguments.sdc, ARC_CLOCK="clk",
                       ARC_PINS=" ".join(arguments.pins), ARC_CLOCK_SLEWS=" ".join(arguments.clock_slews),
                       ARC_DATA_SLEWS=" ".join(arguments.data_slews))
    try:
        result = subprocess.run(["sta", "-no_splash", "-exit", "-threads", "1", ARCS], env=environment,
                                capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"view_tables: timing session failed: {error}", file=sys.stderr)
        return 1
    with open(arguments.log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or "@@ done" not in result.stdout.splitlines():
        print(f"view_tables: timing session ended early, see {arguments.log}", file=sys.stderr)
        return 1

    text, templates = read_tables(arguments.view)
    largest = 0.0
    count = 0
    print(f"  {'pin':<14} {'edge':<5} {'check':<6} {'clock':>6} {'data':>6} {'alone ps':>9} {'view ps':>9} {'diff':>7}")
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) < 7 or words[:2] != ["@@", "arc"]:
            continue
        pin, edge, check, clock_slew, data_slew, arc = words[2:8]
        if arc == "none":
            print(f"view_tables: no {check} path from {pin} ({edge})", file=sys.stderr)
            return 1
        indices, rows = check_table(text, templates, pin, check, edge)
        view = lookup(indices, rows, float(clock_slew), float(data_slew))
        difference = view - float(arc)
        largest = max(largest, abs(difference))
        count += 1
        print(f"  {pin:<14} {edge:<5} {check:<6} {float(clock_slew):6.0f} {float(data_slew):6.0f} "
              f"{float(arc):9.2f} {view:9.2f} {difference:+7.2f}")
    if not count:
        print("view_tables: no arc in the session log", file=sys.stderr)
        return 1
    print(f"\n  {count} arcs, largest difference {largest:.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
