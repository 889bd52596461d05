#!/usr/bin/env python3
# ===========================================================================
# shift_sessions.py : shift session table from measured power
# ===========================================================================

import argparse
import json
import sys
from pathlib import Path

TILES = 8

# Flops in a tile's longest chain, the length of its shift test
TILE_CHAIN = 1122

# Tiles whose clocks run in each session of the present RTL table
RTL_SESSIONS = [tuple(range(8))]


def read_run(folder):
    path = folder / "report.json"
    report = json.loads(path.read_text())
    checks = report["checks"]
    for name in ("power", "ir"):
        if name not in checks:
            raise ValueError(f"{path}: the check {name} did not run")
        if checks[name]["status"] not in ("pass", "fail"):
            raise ValueError(f"{path}: the check {name} could not run ({checks[name]['status']})")
    figures = report["figures"]
    for name in ("power_mw", "ir_drop_pct"):
        if name not in figures:
            raise ValueError(f"{path}: no figure {name}")
    return {"folder": str(folder), "figures": figures,
            "ir_status": checks["ir"]["status"]}


def list_schedule(tests, base, budget):
    """Sessions by list scheduling on the constant additive power model.

    Tests are taken longest first, then highest power first. Each goes into
    the open session with the lowest power that still has room, or opens a
    new session when none has."""
    sessions = []
    for name, length, power in sorted(tests, key=lambda test: (-test[1], -test[2], test[0])):
        if base + power > budget:
            raise ValueError(f"{name} alone needs {base + power:.3f} mW, over the {budget:.3f} mW limit")
        room = [session for session in sessions if session["power"] + power <= budget]
        if room:
            chosen = min(room, key=lambda session: (session["power"], len(session["tests"])))
        else:
            chosen = {"power": base, "tests": []}
            sessions.append(chosen)
        chosen["power"] += power
        chosen["tests"].append(name)
    return sessions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path, help="folder of the power runs")
    arguments = parser.parse_args()
    folder = arguments.folder

    try:
        tile_func   = read_run(folder / "tile_func")
        tile_round  = read_run(folder / "tile_round")
        tile_shift  = read_run(folder / "tile_shift")
        block_func  = read_run(folder / "top_func")
        block_round = read_run(folder / "top_round")
        spine_shift = [read_run(folder / f"top_shift{session}") for session in range(len(RTL_SESSIONS))]
    except (OSError, KeyError, ValueError) as error:
        print(f"shift_sessions: {error}", file=sys.stderr)
        return 1

    # Constant additive model: a session draws the spine's shift power, its
    # own tiles' shift power and the stopped tiles' leakage.
    peak       = block_func["figures"]["power_mw"]
    tile_on    = tile_shift["figures"]["power_mw"]
    tile_off   = tile_shift["figures"]["leakage_power_mw"]
    spine_each = [run["figures"]["power_mw"] - run["figures"]["macro_power_mw"] for run in spine_shift]
    spine      = max(spine_each)
    base       = spine + TILES * tile_off

    print("Measured power (mW) and drop (% of supply)")
    rows = [("tile, decode phase", tile_func), ("tile, whole busiest round", tile_round),
            ("tile, shift", tile_shift),
            ("block, decode phase", block_func), ("block, whole busiest round", block_round)]
    rows += [(f"top, session {session}, 8 tiles on", run) for session, run in enumerate(spine_shift)]
    for label, run in rows:
        figures = run["figures"]
        print(f"  {label:<28} {figures['power_mw']:8.3f} mW  drop {figures['ir_drop_pct']:6.3f} %"
              f"  ({run['ir_status']})  {run['folder']}")
    print(f"  spine shift power            {spine:8.3f} mW  (largest of {', '.join(f'{mw:.3f}' for mw in spine_each)})")
    print(f"  stopped tile                 {tile_off:8.4f} mW")
    print()

    print(f"Present table against the functional peak of {peak:.3f} mW")
    for session, tiles in enumerate(RTL_SESSIONS):
        power = base + len(tiles) * (tile_on - tile_off)
        print(f"  session {session}: tiles {', '.join(map(str, tiles)):<6} {power:8.3f} mW  "
              f"{100 * power / peak:5.1f} % of peak")
    print()

    tests = [(f"tile {tile}", TILE_CHAIN, tile_on - tile_off) for tile in range(TILES)]
    try:
        sessions = list_schedule(tests, base, peak)
    except ValueError as error:
        print(f"shift_sessions: no table fits: {error}", file=sys.stderr)
        return 1
    print(f"List-scheduled table, each session under {peak:.3f} mW")
    for session, chosen in enumerate(sessions):
        tiles = sorted(int(name.split()[1]) for name in chosen["tests"])
        print(f"  session {session}: tiles {', '.join(map(str, tiles)):<22} {chosen['power']:8.3f} mW  "
              f"{100 * chosen['power'] / peak:5.1f} % of peak")
    return 0


if __name__ == "__main__":
    sys.exit(main())
