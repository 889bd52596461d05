#!/usr/bin/env python3
# ===========================================================================
# view_margins.py : Boundary margins in the tile's timing views
# ===========================================================================

import argparse
import re
import sys

# ---------------------------------------------------------------------------
# Margins, ps
# ---------------------------------------------------------------------------

# A view lumps each boundary net's wire inside the tile at the pin and starts
# its arcs from an ideal ramp there, while flat timing sees the whole net as
# distributed RC. The spine's drivers therefore read slower into a tile input
# with a long internal wire, and the clock reads later at the tile's clk pin,
# than flat timing has them. The integration notes (section 4) derive each
# figure from the block's comparison with flat timing. TT, which is not
# compared, takes the SS figures, since every delay is shorter there.
#
#   hold_per_ff  added to an input's hold arc for each fF of its pin
#   setup        added to every input's setup arc
#   early_output taken off every early clock-to-output arc
MARGINS = {
    "ss": {"hold_per_ff": 1.5, "setup": 7.0, "early_output": 10.0},
    "tt": {"hold_per_ff": 1.5, "setup": 7.0, "early_output": 10.0},
    "ff": {"hold_per_ff": 0.9, "setup": 5.0, "early_output": 7.0},
}

VALUES = re.compile(r'"([^"]*)"')


def shift(line, amount):
    def moved(match):
        return '"' + ",".join(f"{float(value) + amount:.2f}" for value in match.group(1).split(",")) + '"'
    return VALUES.sub(moved, line)


def apply(lines, margins):
    """Margined lines and the count of changed groups of each kind."""
    counts = {"hold": 0, "setup": 0, "early_output": 0}
    pin = None
    direction = None
    capacitance = None
    group = None
    table = False
    depth = 0
    group_depth = None
    out = []
    for line in lines:
        text = line.strip()
        match = re.match(r'pin\("([^"]+)"\) \{', text)
        if match:
            pin, direction, capacitance, group = match.group(1), None, None, None
        elif text.startswith("direction :"):
            direction = text.split(":")[1].strip(" ;")
        elif text.startswith("capacitance :") and capacitance is None:
            capacitance = float(text.split(":")[1].strip(" ;"))
        elif text == "timing() {":
            group = {"type": None, "early": False}
            group_depth = depth
        elif group is not None and text.startswith("timing_type :"):
            group["type"] = text.split(":")[1].strip(" ;")
        elif group is not None and text.startswith("sdf_cond :"):
            group["early"] = True

        # Tables of a check or an early clock-to-output arc
        if group is not None and re.match(r"(rise|fall)_constraint\(|cell_(rise|fall)\(", text):
            kind = None
            if direction == "input" and group["type"] == "hold_rising" and text.endswith("{") and "constraint" in text:
                if capacitance is None:
                    raise ValueError(f"pin {pin}: no capacitance ahead of its hold arc")
                kind, amount = "hold", margins["hold_per_ff"] * capacitance
            elif direction == "input" and group["type"] == "setup_rising" and "constraint" in text:
                kind, amount = "setup", margins["setup"]
            elif direction == "output" and group["type"] == "rising_edge" and group["early"] and "cell_" in text:
                kind, amount = "early_output", -margins["early_output"]
            if kind:
                table = (kind, amount)
                counts[kind] += 1
        if table and "values(" in line or (table and line.startswith(' "')):
            line = shift(line, table[1])
            if ");" in line:
                table = False

        depth += line.count("{") - line.count("}")
        if group is not None and depth <= group_depth:
            group = None
        out.append(line)
    return out, counts


def main():
    parser = argparse.ArgumentParser(description="Add the boundary margins to a tile timing view.")
    parser.add_argument("--corner", required=True, choices=sorted(MARGINS))
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        lines = handle.readlines()
    margins = MARGINS[arguments.corner]
    out, counts = apply(lines, margins)

    # Each check and each early clock-to-output group holds a rise and a
    # fall table
    text = "".join(lines)
    early = len(re.findall(r'timing_type : rising_edge;\s*sdf_cond :', text))
    expected = {"hold": 2 * text.count("timing_type : hold_rising;"),
                "setup": 2 * text.count("timing_type : setup_rising;"),
                "early_output": 2 * early}
    if counts != expected:
        print(f"view_margins: {arguments.source}: changed tables {counts}, expected {expected}", file=sys.stderr)
        return 1

    note = (f"  /* Boundary margins from scripts/view_margins.py, {arguments.corner.upper()}: "
            f"hold {margins['hold_per_ff']} ps per fF of pin, setup {margins['setup']} ps, "
            f"early clock-to-output -{margins['early_output']} ps. */\n")
    head = next(index for index, line in enumerate(out) if line.startswith("library ("))
    out.insert(head + 1, note)
    with open(arguments.target, "w") as handle:
        handle.writelines(out)
    print(f"{arguments.target}: {counts['hold']} hold, {counts['setup']} setup and "
          f"{counts['early_output']} early output tables")
    return 0


if __name__ == "__main__":
    sys.exit(main())
