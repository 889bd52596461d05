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

# The block's views lump each port net at the pin and start their arcs
# from an ideal ramp there, as the tile's views do. Every input then reads
# up to 2.1 ps more setup slack than flat timing, and the scan outputs,
# which add the spine's port nets to the tile's own, up to 8.1 ps more hold
# slack. A path that the SDC bounds with set_max_delay -ignore_clock_latency
# is misread by a clock insertion that its arc counts from the clock pin:
# the capture latency that the writer takes off the setup arc of
# core_rst_n, and in the functional mode the hclk launch latency of
# scan_out[33], whose output delay counts from a core_clk arrival. The
# integration notes (section 4) give the figures. TT takes the SS figures.
#
#   setup         added to every input's setup arc
#   early_output  taken off every early clock-to-output arc
#   pins          added to the setup arc of an input, or to the late
#                 clock-to-output arcs of an output
BLOCK_MARGINS = {
    ("func", "ss"):  {"setup": 3.0, "early_output": 10.0, "pins": {"core_rst_n": 342.0, "scan_out[33]": 242.0}},
    ("func", "tt"):  {"setup": 3.0, "early_output": 10.0, "pins": {"core_rst_n": 342.0, "scan_out[33]": 242.0}},
    ("func", "ff"):  {"setup": 3.0, "early_output": 6.0,  "pins": {"core_rst_n": 207.0, "scan_out[33]": 145.0}},
    ("shift", "ss"): {"setup": 3.0, "early_output": 10.0, "pins": {"core_rst_n": 350.0}},
    ("shift", "tt"): {"setup": 3.0, "early_output": 10.0, "pins": {"core_rst_n": 350.0}},
    ("shift", "ff"): {"setup": 3.0, "early_output": 6.0,  "pins": {"core_rst_n": 207.0}},
}

VALUES = re.compile(r'"([^"]*)"')


def shift(line, amount):
    def moved(match):
        return '"' + ",".join(f"{float(value) + amount:.2f}" for value in match.group(1).split(",")) + '"'
    return VALUES.sub(moved, line)


def apply(lines, margins):
    """Margined lines and the count of changed groups of each kind."""
    pins = margins.get("pins", {})
    kinds = ["hold"] if "hold_per_ff" in margins else []
    kinds += ["setup", "early_output"] + (["late_output"] if pins else [])
    counts = dict.fromkeys(kinds, 0)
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
            if (direction == "input" and group["type"] == "hold_rising" and text.endswith("{") and "constraint" in text
                    and "hold_per_ff" in margins):
                if capacitance is None:
                    raise ValueError(f"pin {pin}: no capacitance ahead of its hold arc")
                kind, amount = "hold", margins["hold_per_ff"] * capacitance
            elif direction == "input" and group["type"] == "setup_rising" and "constraint" in text:
                kind, amount = "setup", margins["setup"] + pins.get(pin, 0.0)
            elif (direction == "output" and group["type"] == "rising_edge" and group["early"] and "cell_" in text
                    and "early_output" in margins):
                kind, amount = "early_output", -margins["early_output"]
            elif (direction == "output" and group["type"] == "rising_edge" and not group["early"] and "cell_" in text
                    and pin in pins):
                kind, amount = "late_output", pins[pin]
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


def group_tables(text, kind, table):
    """Tables of one name in the timing groups of one type."""
    return sum(body.count(table) for body in text.split("timing() {")[1:] if f"timing_type : {kind};" in body
               and (kind != "rising_edge" or "sdf_cond :" in body))


def late_groups(text, pins):
    """Late clock-to-output groups of the named output pins."""
    count = 0
    for pin in pins:
        start = text.find(f'pin("{pin}") {{')
        if start < 0:
            raise ValueError(f"no pin {pin}")
        end = text.find("pin(", start + 1)
        body = text[start:end if end > 0 else len(text)]
        if "direction : output;" in body:
            count += len(re.findall(r"timing_type : rising_edge;(?!\s*sdf_cond :)", body))
    return count


def main():
    parser = argparse.ArgumentParser(description="Add the boundary margins to a tile or block timing view.")
    parser.add_argument("--corner", required=True, choices=sorted(MARGINS))
    parser.add_argument("--level", choices=("tile", "block"), default="tile")
    parser.add_argument("--mode", choices=sorted({mode for mode, _ in BLOCK_MARGINS}),
                        help="mode of a block view")
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()
    if (arguments.level == "block") != (arguments.mode is not None):
        parser.error("--mode goes with --level block, and only there")

    with open(arguments.source) as handle:
        lines = handle.readlines()
    if arguments.level == "block":
        margins = BLOCK_MARGINS[(arguments.mode, arguments.corner)]
    else:
        margins = MARGINS[arguments.corner]
    out, counts = apply(lines, margins)

    # Each check and each early clock-to-output group of a tile view holds a
    # rise and a fall table. A block view's checks are counted table by
    # table, since the reset's check has a rise table only.
    text = "".join(lines)
    early = len(re.findall(r'timing_type : rising_edge;\s*sdf_cond :', text))
    if arguments.level == "block":
        try:
            late = late_groups(text, margins["pins"])
        except ValueError as error:
            print(f"view_margins: {arguments.source}: {error}", file=sys.stderr)
            return 1
        expected = {"setup": group_tables(text, "setup_rising", "_constraint("),
                    "early_output": group_tables(text, "rising_edge", "cell_rise(")
                    + group_tables(text, "rising_edge", "cell_fall("),
                    "late_output": 2 * late}
    else:
        expected = {"hold": 2 * text.count("timing_type : hold_rising;"),
                    "setup": 2 * text.count("timing_type : setup_rising;"),
                    "early_output": 2 * early}
    if counts != expected:
        print(f"view_margins: {arguments.source}: changed tables {counts}, expected {expected}", file=sys.stderr)
        return 1

    if arguments.level == "block":
        pins = ", ".join(f"{pin} {amount} ps" for pin, amount in margins["pins"].items())
        note = (f"  /* Boundary margins from scripts/view_margins.py, block, {arguments.mode} "
                f"{arguments.corner.upper()}: setup {margins['setup']} ps, early clock-to-output "
                f"-{margins['early_output']} ps, clock latency {pins}. */\n")
        summary = (f"{counts['setup']} setup, {counts['early_output']} early output and "
                   f"{counts['late_output']} late output tables")
    else:
        note = (f"  /* Boundary margins from scripts/view_margins.py, {arguments.corner.upper()}: "
                f"hold {margins['hold_per_ff']} ps per fF of pin, setup {margins['setup']} ps, "
                f"early clock-to-output -{margins['early_output']} ps. */\n")
        summary = (f"{counts['hold']} hold, {counts['setup']} setup and "
                   f"{counts['early_output']} early output tables")
    head = next(index for index, line in enumerate(out) if line.startswith("library ("))
    out.insert(head + 1, note)
    with open(arguments.target, "w") as handle:
        handle.writelines(out)
    print(f"{arguments.target}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
