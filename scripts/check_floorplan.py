#!/usr/bin/env python3
# ===========================================================================
# check_floorplan.py : floorplan and scan targets of a placed level
# ===========================================================================

import argparse
import re
import sys

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

TILE_UTILIZATION     = (67.0, 70.0)
TILE_CHAINS          = 4
TOP_SPINE_CHAINS     = 2
CHANNEL_MAX_UM       = 12.0
SPINE_RANGE_UM       = (20.0, 25.0)
CHAIN_SPREAD_MAX     = 0.02

# A routed hop runs through up to ten hold buffers and an inverter pair
CHAIN_BUFFER_DEPTH   = 16

TOP_LAYER = {"qdec_tile": 6, "qdec_top": 7}

AHB_PORTS = ("hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot",
             "hmastlock", "hready", "hwdata", "hrdata", "hreadyout", "hresp",
             "hresetn")
CLOCK_PORTS = ("core_clk", "core_rst_n", "hclk", "scan_clk")

failures = []


def fail(message):
    failures.append(message)


# ---------------------------------------------------------------------------
# LEF and DEF reading
# ---------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    section = None
    current = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [float(x) for x in re.findall(r"-?\d+", text)]
                design["die"] = numbers[:4]
            elif text.startswith("ROW "):
                design["rows"].append(text)
            elif re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS) ", text):
                section = text.split()[0]
            elif text.startswith("END ") and text.split()[1] == section:
                section = None
            elif section in ("COMPONENTS", "PINS", "NETS"):
                statement += " " + text
                if text.endswith(";"):
                    parse_statement(design, section, statement)
                    statement = ""
    if "units" not in design or "die" not in design:
        fail(f"{path}: no UNITS or DIEAREA")
    return design


def parse_statement(design, section, statement):
    words = statement.split()
    if not words or words[0] != "-":
        return
    name = words[1]
    if section == "COMPONENTS":
        master = words[2]
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if place:
            design["components"][name] = (master, float(place.group(2)),
                                          float(place.group(3)), place.group(4))
        else:
            design["components"][name] = (master, None, None, None)
    elif section == "PINS":
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        special = "+ SPECIAL" in statement
        design["pins"][name] = (layer.group(1) if layer else None,
                                (float(place.group(2)), float(place.group(3))) if place else None,
                                special)
    elif section == "NETS":
        connections = re.findall(r"\( (\S+) (\S+) \)", statement)
        design["nets"][name] = connections


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def layer_number(layer):
    match = re.match(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else None


def check_pin_layers(design, top):
    for name, (layer, _, special) in design["pins"].items():
        if special:
            continue
        number = layer_number(layer)
        if number is None or number > TOP_LAYER[top]:
            fail(f"pin {name} on {layer}, above M{TOP_LAYER[top]}")


def pin_side(design, name):
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    _, place, _ = design["pins"][name]
    if place is None:
        return None, None
    x, y = place
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    side = min(distances, key=distances.get)
    return side, (x - x0) / units


def base_name(pin):
    return pin.split("[")[0]


def utilization(design, sizes, classes):
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    core = 0.0
    for row in design["rows"]:
        match = re.search(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", row)
        site_width, site_height = sizes.get(match.group(1), (None, None))
        if site_width is None:
            fail(f"site {match.group(1)} has no size")
            continue
        core += int(match.group(4)) * site_width * site_height
    cells = 0.0
    for name, (master, _, _, _) in design["components"].items():
        if master not in sizes:
            fail(f"no LEF size for {master}")
            continue
        kind = classes.get(master, "")
        if kind.startswith("CORE SPACER"):
            continue
        width, height = sizes[master]
        cells += width * height
    if core == 0.0:
        fail("no placement rows")
        return 0.0
    return 100.0 * cells / core


def scan_sinks(design, pin_net, net, depth=0):
    sinks = []
    outs = []
    for instance, pin in design["nets"].get(net, []):
        master = design["components"].get(instance, ("",))[0]
        if instance == "PIN" and pin.startswith("scan_out"):
            outs.append((instance, pin))
        elif pin == "SI" or (master == "qdec_tile" and pin.startswith("scan_in")):
            sinks.append((instance, pin))
        elif pin == "A" and depth < CHAIN_BUFFER_DEPTH and re.match(r"(BUF|INV|HB)", master):
            more_sinks, more_outs = scan_sinks(design, pin_net, pin_net.get((instance, "Y")), depth + 1)
            sinks += more_sinks
            outs += more_outs
    return sinks, outs


def trace_chains(design, count, first_port, scan_ports):
    pin_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
    lengths = []
    for chain in range(first_port, first_port + count):
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        visited = set()
        ended = False
        while net is not None and net not in visited:
            visited.add(net)
            sinks, outs = scan_sinks(design, pin_net, net)
            if outs:
                if outs[0][1] != f"scan_out[{chain}]":
                    fail(f"chain {chain} ends on {outs[0][1]}")
                ended = True
                break
            flops = [(i, p) for i, p in sinks if p == "SI"]
            if len(flops) != 1:
                tile_sinks = [(i, p) for i, p in sinks if p.startswith("scan_in")]
                if len(tile_sinks) == 1 and scan_ports:
                    instance, pin = tile_sinks[0]
                    out_pin = pin.replace("scan_in", "scan_out")
                    net = pin_net.get((instance, out_pin))
                    length += 1
                    continue
                fail(f"chain {chain} breaks at net {net} ({len(sinks)} scan inputs)")
                break
            instance = flops[0][0]
            length += 1
            net = pin_net.get((instance, "QN")) or pin_net.get((instance, "Q"))
        if not ended:
            fail(f"chain {chain} does not reach scan_out[{chain}]")
        lengths.append(length)
    return lengths


def check_tile(design, sizes, classes):
    used = utilization(design, sizes, classes)
    low, high = TILE_UTILIZATION
    print(f"utilization  {used:6.2f} %   band {low:.0f} to {high:.0f} %")
    if not low <= used <= high:
        fail(f"utilization {used:.2f}% outside {low:.0f} to {high:.0f}%")

    x0, y0, x1, y1 = design["die"]
    if abs((x1 - x0) - (y1 - y0)) > 1:
        fail("tile outline is not square")

    for name, (_, _, special) in design["pins"].items():
        if special:
            continue
        side, _ = pin_side(design, name)
        if side != "north":
            fail(f"tile pin {name} on the {side} edge, not the north")

    lengths = trace_chains(design, TILE_CHAINS, 0, False)
    report_chains(lengths)


def report_chains(lengths):
    print(f"chains       {len(lengths)}   lengths {lengths}")
    if lengths and min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        if spread > CHAIN_SPREAD_MAX:
            fail(f"chain lengths differ by {100 * spread:.1f}%")


def check_top(design, sizes, classes):
    units = design["units"]
    tiles = {name: value for name, value in design["components"].items()
             if value[0] == "qdec_tile"}
    if sorted(tiles) != [f"u_tile{p}" for p in range(8)]:
        fail(f"tile instances {sorted(tiles)}")
        return
    tile_width, tile_height = sizes["qdec_tile"]

    for p in range(8):
        _, x, y, orientation = tiles[f"u_tile{p}"]
        wanted = "N" if p < 4 else "FS"
        if orientation != wanted:
            fail(f"u_tile{p} placed {orientation}, not {wanted}")
    columns = [tiles[f"u_tile{p}"][1] / units for p in range(4)]
    for p in range(4, 8):
        if abs(tiles[f"u_tile{p}"][1] / units - columns[p - 4]) > 0.01:
            fail(f"u_tile{p} not above u_tile{p - 4}")
    for c in range(3):
        channel = columns[c + 1] - columns[c] - tile_width
        if channel < 0 or channel > CHANNEL_MAX_UM + 0.001:
            fail(f"channel {c} is {channel:.2f} um")
    spine = tiles["u_tile4"][2] / units - (tiles["u_tile0"][2] / units + tile_height)
    print(f"spine        {spine:6.2f} um  channels {[round(columns[c + 1] - columns[c] - tile_width, 3) for c in range(3)]}")
    if not SPINE_RANGE_UM[0] <= spine <= SPINE_RANGE_UM[1]:
        fail(f"spine {spine:.2f} um outside {SPINE_RANGE_UM}")

    x0, _, x1, _ = design["die"]
    width = (x1 - x0) / units
    for name, (_, _, special) in design["pins"].items():
        if special:
            continue
        side, x = pin_side(design, name)
        base = base_name(name)
        if base in AHB_PORTS or base in CLOCK_PORTS:
            wanted = "north"
            if not width / 4 <= x <= 3 * width / 4:
                fail(f"pin {name} at x = {x:.1f} um, not in the north centre")
        elif base.startswith("syn_"):
            wanted = "west"
        elif base.startswith("corr_"):
            wanted = "east"
        elif base.startswith("scan_"):
            wanted = "south"
        else:
            fail(f"pin {name} belongs to no interface")
            continue
        if side != wanted:
            fail(f"pin {name} on the {side} edge, not the {wanted}")

    lengths = trace_chains(design, TOP_SPINE_CHAINS, 32, False)
    report_chains(lengths)
    trace_chains(design, 32, 0, True)


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["qdec_tile", "qdec_top"], required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    try:
        sizes, classes = read_lef_sizes(arguments.lef)
        design = read_def(arguments.def_path)
        check_pin_layers(design, arguments.level)
        if arguments.level == "qdec_tile":
            check_tile(design, sizes, classes)
        else:
            check_top(design, sizes, classes)
    except (OSError, KeyError, ValueError, AttributeError, IndexError) as error:
        fail(f"check could not run: {error!r}")

    for message in failures:
        print(f"FAIL {message}")
    print("FLOORPLAN " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
