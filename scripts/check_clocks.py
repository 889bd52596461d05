#!/usr/bin/env python3
# ===========================================================================
# check_clocks.py : flat clock, slack, SLVT and utilization targets
# ===========================================================================

import argparse
import re
import sys

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

BLOCK_INSERTION_MAX = 650.0
BLOCK_SKEW_MAX      = 120.0
TILE_PIN_MAX        = 270.0
TILE_INSERTION_MAX  = 380.0
TILE_SKEW_MAX       = 60.0
SLVT_SHARE_MAX      = 28.0
TILE_UTILIZATION    = (67.0, 70.0)

TILES          = 8
CORNERS        = ("ss", "ff")
SHIFT_SESSIONS = 1
CLOCK_CORNER   = "ss"

# Summary lines: name, count of values, and which of them are numbers
FORMATS = {
    "corner":              (1, ()),
    "mode":                (1, ()),
    "session":             (1, (0,)),
    "tiles":               (1, (0,)),
    "boundary_nets":       (1, (0,)),
    "opened_gates":        (1, (0,)),
    "unannotated_drivers": (1, (0,)),
    "setup_wns":           (1, (0,)),
    "setup_tns":           (1, (0,)),
    "hold_wns":            (1, (0,)),
    "hold_tns":            (1, (0,)),
    "setup_path":          (3, (0,)),
    "hold_path":           (3, (0,)),
    "clock":               (1, ()),
    "registers":           (1, (0,)),
    "insertion":           (3, (0, 1, 2)),
    "insertion_late_max":  (1, (0,)),
    "skew":                (1, (0,)),
    "tile_registers":      (2, (1,)),
    "tile_pin":            (2, (1,)),
    "tile_insertion":      (3, (1, 2)),
    "tile_skew":           (2, (1,)),
}

# Taps, fillers and decaps are no cells of the SLVT share. Taps count in
# the utilization, as the placer counts them; fillers and decaps do not.
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ENDCAP")
SLVT_SUFFIX = "_SL"

failures = 0
pending = []


# ---------------------------------------------------------------------------
# Pending list
# ---------------------------------------------------------------------------

def pending_keys(path):
    keys = []
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and not words[0].startswith("#") and ":" not in words[0]:
                    keys.append(words[0])
    except FileNotFoundError:
        pass
    return keys


def listed(key):
    return any(re.fullmatch(entry.replace(".", r"\.").replace("*", ".*"), key) for entry in pending)


def fail(message):
    global failures
    failures += 1
    print(f"FAIL {message}")


def judge(key, label, value, limit, direction):
    global failures
    bad = value > limit if direction == "max" else value < limit
    state = "ok"
    if bad:
        state = "pending" if listed(key) else "FAIL"
        failures += state == "FAIL"
    sign = "<=" if direction == "max" else ">="
    print(f"{label:44s} {value:9.1f}  {sign} {limit:7.1f}  {state:8s} {key}")
    return bad


# ---------------------------------------------------------------------------
# Summaries of the flat timing sessions
# ---------------------------------------------------------------------------

def read_summary(path):
    lines = []
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
        return None
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            name, values = words[0], words[1:]
            if name not in FORMATS or len(values) != FORMATS[name][0]:
                fail(f"{path}:{number}: unparsed line '{line.strip()}'")
                continue
            try:
                for index in FORMATS[name][1]:
                    values[index] = float(values[index])
            except ValueError:
                fail(f"{path}:{number}: '{name}' is not a number")
                continue
            lines.append((name, values))
    return lines


def single(lines, path, name):
    found = [values for key, values in lines if key == name]
    if len(found) != 1:
        fail(f"{path}: {len(found)} '{name}' figures, one expected")
        return None
    return found[0][0] if len(found[0]) == 1 else found[0]


def by_tile(lines, name):
    return {values[0]: values[1:] for key, values in lines if key == name}


def check_session(path, corner, mode, session):
    lines = read_summary(path)
    if lines is None:
        return None
    label = f"{corner} {mode}{'' if session is None else session}"

    if single(lines, path, "corner") != corner or single(lines, path, "mode") != mode:
        fail(f"{path}: corner or mode differs from the file name")
    if session is not None and single(lines, path, "session") != session:
        fail(f"{path}: session differs from the file name")
    tiles = single(lines, path, "tiles")
    if tiles is not None and tiles != TILES:
        fail(f"{path}: {tiles:.0f} tiles, {TILES} expected")
    for name in ("boundary_nets", "registers"):
        value = single(lines, path, name)
        if value is not None and value <= 0:
            fail(f"{path}: no {name.replace('_', ' ')}")

    # Every driven net carries parasitics
    missing = single(lines, path, "unannotated_drivers")
    if missing is not None:
        judge(f"flat_timing.{mode}.{corner}.parasitics", f"{label} unannotated drivers", missing, 0.0, "max")

    # Slack, with the worst endpoints of a miss
    for side in ("setup", "hold"):
        key = f"flat_timing.{mode}.{corner}.{side}"
        missed = False
        for figure in ("wns", "tns"):
            value = single(lines, path, f"{side}_{figure}")
            if value is not None:
                missed |= judge(key, f"{label} {side} {figure.upper()} (ps)", value, 0.0, "min")
        if missed:
            for key_name, values in lines:
                if key_name == f"{side}_path" and values[0] < 0:
                    print(f"    {values[0]:8.1f}  {values[1]}  from {values[2]}")

    clocked = {name for name, values in by_tile(lines, "tile_registers").items() if values[0] > 0}
    if mode != "func":
        return clocked

    # Clock tree of the core clock, judged at the slow corner
    insertion = single(lines, path, "insertion")
    skew = single(lines, path, "skew")
    late = single(lines, path, "insertion_late_max")
    judged = corner == CLOCK_CORNER
    if insertion is not None and skew is not None and late is not None:
        if judged:
            judge("clocks.qdec_top.insertion", f"{label} block insertion max (ps)", insertion[2], BLOCK_INSERTION_MAX, "max")
            judge("clocks.qdec_top.skew", f"{label} block skew (ps)", skew, BLOCK_SKEW_MAX, "max")
        print(f"{label} block insertion min/mean/max {insertion[0]:.1f} / {insertion[1]:.1f} / {insertion[2]:.1f} ps,"
              f" late max {late:.1f} ps, skew {skew:.1f} ps")

    pins = by_tile(lines, "tile_pin")
    inner = by_tile(lines, "tile_insertion")
    skews = by_tile(lines, "tile_skew")
    if len(clocked) != TILES:
        fail(f"{path}: {len(clocked)} of {TILES} tiles have clocked registers")
    for tile in sorted(clocked):
        if tile not in pins or tile not in inner or tile not in skews:
            fail(f"{path}: {tile} lacks a clock figure")
            continue
        if judged:
            judge("clocks.qdec_top.tile_pin", f"{label} {tile} clk pin latency (ps)", pins[tile][0], TILE_PIN_MAX, "max")
            judge("clocks.qdec_tile.insertion", f"{label} {tile} insertion max (ps)", inner[tile][1], TILE_INSERTION_MAX, "max")
            judge("clocks.qdec_tile.skew", f"{label} {tile} skew (ps)", skews[tile][0], TILE_SKEW_MAX, "max")
        else:
            print(f"{label} {tile} pin {pins[tile][0]:.1f} ps, insertion {inner[tile][0]:.1f} to"
                  f" {inner[tile][1]:.1f} ps, skew {skews[tile][0]:.1f} ps")
    return clocked


# ---------------------------------------------------------------------------
# Cells of the final layouts
# ---------------------------------------------------------------------------

def read_lef(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        try:
            handle = open(path)
        except OSError as error:
            fail(f"cannot read {path}: {error}")
            continue
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def read_def(path):
    masters = []
    rows = []
    section = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
        return None, None
    with handle:
        for line in handle:
            text = line.strip()
            if text.startswith("ROW "):
                rows.append(text)
            elif text.startswith("COMPONENTS "):
                section = True
            elif text.startswith("END COMPONENTS"):
                section = False
            elif section and text.startswith("- "):
                masters.append(text.split()[2])
    if not masters:
        fail(f"{path}: no components")
    return masters, rows


def cell_share(level, path, sizes, classes, utilization):
    masters, rows = read_def(path)
    if not masters:
        return
    cells = 0
    slvt = 0
    area = 0.0
    for master in masters:
        if master not in classes:
            fail(f"{path}: no LEF for {master}")
            return
        kind = classes[master]
        if kind.startswith("BLOCK") or kind.startswith(PHYSICAL_CLASSES):
            if kind.startswith("CORE WELLTAP"):
                area += sizes[master]
            continue
        cells += 1
        slvt += master.endswith(SLVT_SUFFIX)
        area += sizes[master]
    if not cells:
        fail(f"{path}: no standard cells")
        return
    judge(f"cells.{level}.slvt", f"{level} SLVT share (% of {cells} cells)", 100.0 * slvt / cells, SLVT_SHARE_MAX, "max")

    if utilization:
        core = 0.0
        for row in rows:
            match = re.match(r"ROW \S+ (\S+) \S+ \S+ \S+ DO (\d+) BY (\d+)", row)
            if not match or match.group(1) not in sizes:
                fail(f"{path}: unparsed row '{row}'")
                return
            core += int(match.group(2)) * int(match.group(3)) * sizes[match.group(1)]
        if core <= 0:
            fail(f"{path}: no rows")
            return
        low, high = TILE_UTILIZATION
        judge(f"cells.{level}.utilization", f"{level} utilization (%)", 100.0 * area / core, low, "min")
        judge(f"cells.{level}.utilization", f"{level} utilization (%)", 100.0 * area / core, high, "max")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    global pending
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True, help="folder of flat_CORNER_SESSION.txt")
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pending", required=True)
    arguments = parser.parse_args()
    pending = pending_keys(arguments.pending)

    for corner in CORNERS:
        check_session(f"{arguments.flat}/flat_{corner}_func.txt", corner, "func", None)
        covered = set()
        for session in range(SHIFT_SESSIONS):
            clocked = check_session(f"{arguments.flat}/flat_{corner}_shift{session}.txt", corner, "shift", session)
            covered |= clocked or set()
        judge(f"flat_timing.shift.{corner}.coverage", f"{corner} shift tiles clocked in some session",
              len(covered), TILES, "min")

    sizes, classes = read_lef(arguments.lef)
    cell_share("qdec_tile", arguments.tile_def, sizes, classes, True)
    cell_share("qdec_top", arguments.top_def, sizes, classes, False)

    print("CLOCKS " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
