#!/usr/bin/env python3
# ===========================================================================
# compare_flat.py : Block timed by tile views against flat timing
# ===========================================================================

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys

from check_handoff import CLOCK_GATES, GATE_CLOCK_PIN, fail, failures, tcl_list, view_name

# ---------------------------------------------------------------------------
# Pairs and bound
# ---------------------------------------------------------------------------

TOP     = "qdec_top"
TILE    = "qdec_tile"
CORNERS = ("ss", "ff")
MODES   = ("func", "shift")

SETUP_ENDPOINTS = 200
HOLD_ENDPOINTS  = 200
TILE_ENDPOINTS  = 50
SESSION_SECONDS = 1800

# Largest slack difference at one endpoint, view-based less flat. A view
# may read less slack than flat timing by up to the pessimism bound, and
# more by up to the optimism bound only. The integration notes (section 4)
# derive both.
OPTIMISM_PS  = 2.0
PESSIMISM_PS = 25.0

SPEF_JOIN = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "scripts", "spef_join.tcl")

# ---------------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------------

READ_VIEW = """\
read_verilog {{{top_netlist}}}
link_design {top}
set tiles [lsort [lmap cell [get_cells -filter "ref_name == {tile}" *] {{ get_full_name $cell }}]]
read_spef {{{top_spef}}}
"""

# The tiles' halves of the boundary nets are joined to the top's, as in
# flat sign-off timing, since the delay calculation sees only the top net.
READ_FLAT = """\
read_verilog {{{tile_netlist}}}
read_verilog {{{top_netlist}}}
link_design {top}
set tiles [lsort [lmap cell [get_cells -filter "ref_name == {tile}" *] {{ get_full_name $cell }}]]
source {{{spef_join}}}
read_spef {{{top_spef}}}
foreach instance $tiles {{
    read_spef -path $instance {{{tile_spef}}}
}}
puts "@@ boundary [join_boundary {{{top_spef}}} {{{tile_spef}}} $tiles {{{joined}}}]"
read_spef {{{joined}}}
file delete {{{joined}}}
"""

COMMON = """\
foreach library {{{libraries}}} {{
    read_liberty $library
}}
{read}
foreach instance $tiles {{
    puts "@@ tile $instance"
}}

read_sdc {{{sdc}}}

set held {{}}
foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ {gates}"] {{
    foreach pin [get_pins -of_objects $gate -filter "direction == input"] {{
        if {{[get_property $pin lib_pin_name] eq "{gate_clock}"}} continue
        if {{[sta::pin_sim_logic_value $pin] eq "1"}} {{
            lappend held $pin
        }}
    }}
}}
if {{[llength $held]}} {{
    suppress_msg 1521
    set_logic_dc $held
}}
puts "@@ opened [llength $held]"

with_output_to_variable text {{report_parasitic_annotation -report_unannotated}}
set missing 0
foreach line [lrange [split $text \\n] 1 end] {{
    set pin [get_pins -quiet [string trim $line]]
    if {{$pin eq ""}} continue
    set net [get_nets -quiet -of_objects $pin]
    if {{$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1}} {{
        incr missing
    }}
}}
puts "@@ unannotated $missing"

with_output_to_variable text {{report_worst_slack -max -digits 3}}
puts "@@ wns setup [lindex [string trim $text] end]"
with_output_to_variable text {{report_worst_slack -min -digits 3}}
puts "@@ wns hold [lindex [string trim $text] end]"
"""

# Worst endpoints of the view-based run, one path each: over the block, at
# the tiles' inputs, and reached from the tiles' outputs. Most of the block's
# worst paths never touch a tile, so the last two keep the views in the count.
ENDPOINTS = """\
set tile_cells [get_cells $tiles]
set into [get_pins -of_objects $tile_cells -filter "direction == input"]
set out_of [get_pins -of_objects $tile_cells -filter "direction == output"]
foreach {{side delay count}} {{setup max {setup_count} hold min {hold_count}}} {{
    foreach {{kind filter size}} [list to {{}} $count into [list -to $into] {tile_count} out_of [list -through $out_of] {tile_count}] {{
        foreach end [find_timing_paths {{*}}$filter -path_delay $delay -group_path_count $size -endpoint_path_count 1 -sort_by_slack] {{
            puts [format "@@ end %s %s %.3f %s" $side $kind [get_property $end slack] [get_full_name [get_property $end endpoint]]]
        }}
    }}

    # Tile pins that a negative case changes are compared whatever their slack
    foreach pin {{{forced}}} {{
        set objects [get_pins [lmap tile $tiles {{ string map {{[ \\[ ] \\]}} $tile/$pin }}]]
        foreach end [find_timing_paths -to $objects -path_delay $delay -group_path_count [llength $tiles] -endpoint_path_count 1] {{
            puts [format "@@ end %s into %.3f %s" $side [get_property $end slack] [get_full_name [get_property $end endpoint]]]
        }}
    }}
}}
puts "@@ done"
"""

# The same endpoints in flat timing. A tile pin is matched with the worst
# path through it into the tile, an endpoint reached from the tiles with the
# worst path to it through any tile output.
MATCHES = """\
proc lookup {{name}} {{
    foreach query {{get_pins get_ports}} {{
        foreach form [list $name [string map {{[ \\[ ] \\]}} $name]] {{
            set object [$query -quiet $form]
            if {{[llength $object] == 1}} {{
                return $object
            }}
        }}
    }}
    return ""
}}

set out_of [get_pins -of_objects [get_cells $tiles] -filter "direction == output"]
foreach {{side kind method name}} {{{queries}}} {{
    set delay [expr {{$side eq "setup" ? "max" : "min"}}]
    set object [lookup $name]
    if {{$object eq ""}} {{
        puts "@@ match $side $kind missing $name"
        continue
    }}
    if {{$method eq "into"}} {{
        set ends [find_timing_paths -through $object -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    }} elseif {{$method eq "out_of_into"}} {{
        set ends [find_timing_paths -through $out_of -through $object -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    }} elseif {{$method eq "out_of"}} {{
        set ends [find_timing_paths -through $out_of -to $object -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    }} else {{
        set ends [find_timing_paths -to $object -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    }}
    if {{![llength $ends]}} {{
        puts "@@ match $side $kind unconstrained $name"
        continue
    }}
    set slack [tcl::mathfunc::min {{*}}[lmap end $ends {{ get_property $end slack }}]]
    set worst [lindex $ends [lsearch -exact [lmap end $ends {{ get_property $end slack }}] $slack]]
    puts [format "@@ match %s %s %.3f %s %s" $side $kind $slack $name [get_full_name [get_property $worst endpoint]]]
}}
puts "@@ done"
"""


# Full paths of named endpoints in both sessions, to trace a difference. A
# tile pin is an endpoint in the view-based session and a through point in
# the flat one.
PATHS = """\
proc lookup {{name}} {{
    foreach query {{get_pins get_ports}} {{
        foreach form [list $name [string map {{[ \\[ ] \\]}} $name]] {{
            set object [$query -quiet $form]
            if {{[llength $object] == 1}} {{
                return $object
            }}
        }}
    }}
    return ""
}}

foreach name {{{names}}} {{
    set object [lookup $name]
    if {{$object eq ""}} {{
        puts "@@ missing $name"
        continue
    }}
    set inside [expr {{[lsearch -exact $tiles [lindex [split $name /] 0]] >= 0}}]
    set point [expr {{$inside && {flat} ? "-through" : "-to"}}]
    foreach delay {{max min}} {{
        puts "@@ path $name $delay"
        report_checks $point $object -path_delay $delay -fields {{slew capacitance input_pins}} \\
            -format full_clock_expanded -digits 2
    }}
}}
puts "@@ done"
"""


def run_sta(script, log):
    try:
        result = subprocess.run(["sta", "-no_splash", "-exit", "-threads", "1", script],
                                capture_output=True, text=True, timeout=SESSION_SECONDS)
        text, code = result.stdout + result.stderr, result.returncode
    except FileNotFoundError:
        text, code = "sta not found\n", -1
    except subprocess.TimeoutExpired:
        text, code = f"time-out after {SESSION_SECONDS} s\n", -1
    with open(log, "w") as handle:
        handle.write(text)
    return code, text


def parse(label, code, text):
    """Figures of one session, or None after reporting why."""
    if code != 0 or "@@ done" not in text.splitlines():
        tail = " | ".join(text.strip().splitlines()[-3:])
        fail(f"{label}: session ended early (exit {code}): {tail}")
        return None
    figures = {"tiles": [], "wns": {}, "ends": {}, "matches": {}, "missing": []}
    for line in text.splitlines():
        if re.match(r"Error", line):
            fail(f"{label}: {line}")
            continue
        words = line.split()
        if len(words) < 2 or words[0] != "@@":
            continue
        try:
            key = words[1]
            if key == "done":
                continue
            if key == "tile":
                figures["tiles"].append(words[2])
            elif key in ("opened", "unannotated", "boundary"):
                figures[key] = int(words[2])
            elif key == "wns":
                figures["wns"][words[2]] = float(words[3])
            elif key == "end":
                ends = figures["ends"].setdefault((words[2], words[3]), {})
                ends[words[5]] = min(float(words[4]), ends.get(words[5], float("inf")))
            elif key == "match":
                if words[4] in ("missing", "unconstrained"):
                    figures["missing"].append(f"{words[2]} {words[3]} {words[5]} {words[4]}")
                else:
                    figures["matches"][(words[2], words[3], words[5])] = (float(words[4]), words[6])
            else:
                raise ValueError(key)
        except (IndexError, ValueError, KeyError):
            fail(f"{label}: unparsed line: {line}")
    if figures.get("unannotated") is None or set(figures["wns"]) != {"setup", "hold"}:
        fail(f"{label}: no annotation or worst slack figure in the session log")
        return None
    if figures["unannotated"]:
        fail(f"{label}: {figures['unannotated']} loaded drivers without parasitics")
    if not figures["tiles"]:
        fail(f"{label}: no instance of {TILE}")
        return None
    return figures


# ---------------------------------------------------------------------------
# One corner and mode
# ---------------------------------------------------------------------------

def run_pair(arguments, handoff, work, corner, mode, forced=()):
    """View-based session, then the flat session on its worst endpoints."""
    libraries = {"ss": arguments.ss_libs, "ff": arguments.ff_libs}[corner]
    view = os.path.join(handoff, view_name(TILE, mode, corner))
    stem = os.path.join(work, f"{mode}_{corner}")
    fields = {
        "top": TOP, "tile": TILE, "gates": CLOCK_GATES, "gate_clock": GATE_CLOCK_PIN,
        "sdc": os.path.abspath(os.path.join(handoff, f"{TOP}_{mode}.sdc")),
        "top_netlist": os.path.abspath(os.path.join(handoff, f"{TOP}.v")),
        "top_spef": os.path.abspath(os.path.join(handoff, f"{TOP}.spef")),
        "tile_netlist": os.path.abspath(os.path.join(handoff, f"{TILE}.v")),
        "tile_spef": os.path.abspath(os.path.join(handoff, f"{TILE}.spef")),
        "spef_join": os.path.abspath(SPEF_JOIN), "joined": os.path.abspath(stem + "_boundary.spef"),
    }
    needed = [view, fields["sdc"], fields["top_netlist"], fields["top_spef"],
              fields["tile_netlist"], fields["tile_spef"], fields["spef_join"]]
    absent = [path for path in needed if not os.path.isfile(path)]
    if absent:
        fail(f"{mode} {corner}: no {' '.join(absent)}")
        return None

    # Tile by its view
    fields["libraries"] = tcl_list(libraries + [view])
    fields["read"] = READ_VIEW.format(**fields)
    script = COMMON.format(**fields) + ENDPOINTS.format(setup_count=SETUP_ENDPOINTS, hold_count=HOLD_ENDPOINTS,
                                                        tile_count=TILE_ENDPOINTS, forced=tcl_list(forced))
    with open(stem + "_view.tcl", "w") as handle:
        handle.write(script)
    viewed = parse(f"{mode} {corner} view", *run_sta(stem + "_view.tcl", stem + "_view.log"))
    if viewed is None:
        return None

    ends = {}
    queries = []
    for side, count in (("setup", SETUP_ENDPOINTS), ("hold", HOLD_ENDPOINTS)):
        for kind, size in (("to", count), ("into", TILE_ENDPOINTS), ("out_of", TILE_ENDPOINTS)):
            ranked = sorted(viewed["ends"].get((side, kind), {}).items(), key=lambda item: item[1])
            ranked = ranked[:size] + [item for item in ranked[size:]
                                      if item[0].rsplit("/", 1)[-1] in forced]
            if not ranked:
                fail(f"{mode} {corner} view: no {side} endpoint of kind {kind}")
            ends[(side, kind)] = ranked
            for name, _ in ranked:
                inside = name.rsplit("/", 1)[0] in viewed["tiles"]
                method = {"to": "into", "into": "into", "out_of": "out_of_into"}[kind] if inside else kind
                queries.append(f"{side} {kind} {method} {{{name}}}")

    # Tiles flat
    fields["libraries"] = tcl_list(libraries)
    fields["read"] = READ_FLAT.format(**fields)
    script = COMMON.format(**fields) + MATCHES.format(queries=" ".join(queries))
    with open(stem + "_flat.tcl", "w") as handle:
        handle.write(script)
    flat = parse(f"{mode} {corner} flat", *run_sta(stem + "_flat.tcl", stem + "_flat.log"))
    if flat is None:
        return None
    if not flat.get("boundary"):
        fail(f"{mode} {corner} flat: no boundary net joined")
    for entry in flat["missing"]:
        fail(f"{mode} {corner} flat: endpoint {entry}")
    if viewed["tiles"] != flat["tiles"]:
        fail(f"{mode} {corner}: tile instances differ between the two runs")

    result = {"wns": {"view": viewed["wns"], "flat": flat["wns"]}, "ends": {}}
    for side in ("setup", "hold"):
        compared = []
        for kind in ("to", "into", "out_of"):
            for name, slack in ends[(side, kind)]:
                if (side, kind, name) not in flat["matches"]:
                    fail(f"{mode} {corner}: no flat {side} figure for {name} ({kind})")
                    continue
                flat_slack, flat_end = flat["matches"][(side, kind, name)]
                compared.append({"endpoint": name, "kind": kind, "flat_endpoint": flat_end, "view": slack,
                                 "flat": flat_slack, "difference": slack - flat_slack})
        result["ends"][side] = compared
    return result


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def report(results):
    print()
    print(f"  {'mode corner':<12} {'side':<6} {'view ps':>8} {'flat ps':>8} {'ends':>5} "
          f"{'optimism':>9} {'pessimism':>10}  endpoints of the largest differences")
    for (mode, corner), result in sorted(results.items()):
        if result is None:
            print(f"  {mode + ' ' + corner:<12} {'-':<6} {'-':>8} {'-':>8}")
            continue
        for side in ("setup", "hold"):
            compared = result["ends"][side]
            if not compared:
                fail(f"{mode} {corner} {side}: no endpoint compared")
                continue
            high = max(compared, key=lambda end: end["difference"])
            low = min(compared, key=lambda end: end["difference"])
            print(f"  {mode + ' ' + corner:<12} {side:<6} {result['wns']['view'][side]:8.1f} "
                  f"{result['wns']['flat'][side]:8.1f} {len(compared):5d} {high['difference']:+9.1f} "
                  f"{low['difference']:+10.1f}  {high['endpoint']} {high['kind']} "
                  f"({high['view']:.1f} against {high['flat']:.1f}), {low['endpoint']} {low['kind']} "
                  f"({low['view']:.1f} against {low['flat']:.1f})")
            for end in compared:
                if end["difference"] > OPTIMISM_PS:
                    fail(f"{mode} {corner} {side}: {end['endpoint']} reads {end['difference']:+.1f} ps more "
                         f"slack by the view, more than {OPTIMISM_PS:.1f} ps")
                elif end["difference"] < -PESSIMISM_PS:
                    fail(f"{mode} {corner} {side}: {end['endpoint']} reads {-end['difference']:.1f} ps less "
                         f"slack by the view, more than {PESSIMISM_PS:.1f} ps")
    print(f"\n  Bounds: a view may read {OPTIMISM_PS:.1f} ps more slack than flat timing, "
          f"and {PESSIMISM_PS:.1f} ps less.")


def compare(arguments, handoff, work, pairs, forced=()):
    os.makedirs(work, exist_ok=True)
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(run_pair, arguments, handoff, work, corner, mode, forced): (mode, corner)
                   for corner, mode in pairs}
        for future in concurrent.futures.as_completed(futures):
            try:
                results[futures[future]] = future.result()
            except Exception as error:
                fail(f"{' '.join(futures[future])}: {error!r}")
                results[futures[future]] = None
    report(results)
    with open(os.path.join(work, "summary.json"), "w") as handle:
        json.dump({f"{mode}_{corner}": value for (mode, corner), value in results.items()}, handle, indent=1)
    return results


# ---------------------------------------------------------------------------
# Negative case
# ---------------------------------------------------------------------------

# Two copies of a tile view, each with one arc moved, and each must fail at
# its pin. The setup arc of scan_in[3], an input whose setup check is among
# the block's worst at SS, is slowed by far more than the pessimism bound.
# The hold arc of the tile input that reads the most hold slack against flat
# timing at FF is lowered until it reads just more than the optimism bound,
# from its difference in the last comparison of the same set.
SETUP_PIN   = "scan_in[3]"
SETUP_PAIR  = ("ss", "func")
SETUP_EXTRA = 40.0
HOLD_PAIR   = ("ff", "func")
HOLD_BEYOND = 0.5


def move_arc(source, target, pin, timing_type, extra):
    with open(source) as handle:
        lines = handle.readlines()
    start = next((index for index, line in enumerate(lines) if line.strip() == f'pin("{pin}") {{'), None)
    if start is None:
        raise ValueError(f"no pin {pin} in {source}")
    arc = next((index for index in range(start, len(lines))
                if f"timing_type : {timing_type}" in lines[index]), None)
    if arc is None or any(line.strip().startswith("pin(") for line in lines[start + 1:arc]):
        raise ValueError(f"no {timing_type} arc on {pin} in {source}")

    # Every value of the arc's rise and fall tables, up to the group's end
    def shifted(match):
        return '"' + ",".join(f"{float(value) + extra:g}" for value in match.group(1).split(",")) + '"'

    depth = 1
    index = arc + 1
    changed = 0
    in_values = False
    while depth > 0 and index < len(lines):
        line = lines[index]
        if "values(" in line:
            in_values = True
        if in_values:
            changed += line.count('"') // 2
            line = re.sub(r'"([^"]*)"', shifted, line)
            if ");" in line:
                in_values = False
        depth += line.count("{") - line.count("}")
        lines[index] = line
        index += 1
    if not changed:
        raise ValueError(f"no table values under the {timing_type} arc of {pin}")
    with open(target, "w") as handle:
        handle.writelines(lines)
    return changed


def broken_set(arguments, folder, name, pin, timing_type, extra):
    """The hand-off set linked into folder, with one view's arc moved."""
    os.makedirs(folder, exist_ok=True)
    for entry in os.listdir(arguments.set):
        target = os.path.join(folder, entry)
        if os.path.lexists(target):
            os.remove(target)
        if entry != name:
            os.symlink(os.path.abspath(os.path.join(arguments.set, entry)), target)
    changed = move_arc(os.path.join(arguments.set, name), os.path.join(folder, name), pin, timing_type, extra)
    print(f"Broken copy in {folder}: {changed} rows of {timing_type} values of {pin} in {name} {extra:+.2f} ps")


def nearest_hold_pin(arguments):
    """Tile input of the hold pair with the largest difference, and that difference."""
    corner, mode = HOLD_PAIR
    path = os.path.join(arguments.work, "summary.json")
    try:
        with open(path) as handle:
            summary = json.load(handle)
        compared = summary[f"{mode}_{corner}"]["ends"]["hold"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise ValueError(f"no hold figures of {mode} {corner} in {path} ({error!r}): run the comparison first")
    inputs = [end for end in compared if end["kind"] == "into" and "/" in end["endpoint"]]
    if not inputs:
        raise ValueError(f"no tile input among the hold endpoints of {mode} {corner} in {path}")
    nearest = max(inputs, key=lambda end: end["difference"])
    return nearest["endpoint"].rsplit("/", 1)[1], nearest["difference"]


def negative(arguments):
    caught = []

    # Setup arc slowed: the view reads far less slack
    corner, mode = SETUP_PAIR
    folder = os.path.join(arguments.work, "broken_setup")
    broken_set(arguments, folder, view_name(TILE, mode, corner), SETUP_PIN, "setup_rising", SETUP_EXTRA)
    before = len(failures)
    compare(arguments, folder, os.path.join(arguments.work, "broken_setup_sessions"), [SETUP_PAIR])
    found = [entry for entry in failures[before:]
             if entry.startswith(f"{mode} {corner} setup:") and f"/{SETUP_PIN} reads" in entry]
    print(f"\nSetup arc of {SETUP_PIN} {SETUP_EXTRA:+.1f} ps: {'failed' if found else 'PASSED'}")
    caught.append(bool(found))

    # Hold arc lowered to just beyond the optimism bound
    corner, mode = HOLD_PAIR
    try:
        pin, difference = nearest_hold_pin(arguments)
    except ValueError as error:
        fail(str(error))
        print(f"NEGATIVE CASE FAIL: {error}")
        return 1
    extra = -(OPTIMISM_PS - difference + HOLD_BEYOND)
    folder = os.path.join(arguments.work, "broken_hold")
    broken_set(arguments, folder, view_name(TILE, mode, corner), pin, "hold_rising", extra)
    before = len(failures)
    compare(arguments, folder, os.path.join(arguments.work, "broken_hold_sessions"), [HOLD_PAIR], forced=[pin])
    found = [entry for entry in failures[before:]
             if entry.startswith(f"{mode} {corner} hold:") and f"/{pin} reads" in entry]
    print(f"\nHold arc of {pin} {extra:+.2f} ps (difference {difference:+.2f} ps before): "
          f"{'failed' if found else 'PASSED'}")
    caught.append(bool(found))

    print()
    if not all(caught):
        print("NEGATIVE CASE FAIL: a moved arc passed the comparison")
        return 1
    print(f"NEGATIVE CASE PASS: both moved arcs failed the comparison ({len(failures)} faults)")
    return 0


# ---------------------------------------------------------------------------
# Paths
# ---------------------------------------------------------------------------

def paths(arguments):
    corner, mode = arguments.pair
    libraries = {"ss": arguments.ss_libs, "ff": arguments.ff_libs}[corner]
    handoff = arguments.set
    os.makedirs(arguments.work, exist_ok=True)
    fields = {
        "top": TOP, "tile": TILE, "gates": CLOCK_GATES, "gate_clock": GATE_CLOCK_PIN,
        "sdc": os.path.abspath(os.path.join(handoff, f"{TOP}_{mode}.sdc")),
        "top_netlist": os.path.abspath(os.path.join(handoff, f"{TOP}.v")),
        "top_spef": os.path.abspath(os.path.join(handoff, f"{TOP}.spef")),
        "tile_netlist": os.path.abspath(os.path.join(handoff, f"{TILE}.v")),
        "tile_spef": os.path.abspath(os.path.join(handoff, f"{TILE}.spef")),
        "spef_join": os.path.abspath(SPEF_JOIN),
        "names": tcl_list(arguments.paths),
    }
    code = 0
    for session in ("view", "flat"):
        stem = os.path.join(arguments.work, f"paths_{mode}_{corner}_{session}")
        fields["joined"] = os.path.abspath(stem + "_boundary.spef")
        if session == "view":
            fields["libraries"] = tcl_list(libraries + [os.path.join(handoff, view_name(TILE, mode, corner))])
            fields["read"] = READ_VIEW.format(**fields)
        else:
            fields["libraries"] = tcl_list(libraries)
            fields["read"] = READ_FLAT.format(**fields)
        fields["flat"] = 1 if session == "flat" else 0
        with open(stem + ".tcl", "w") as handle:
            handle.write(COMMON.format(**fields) + PATHS.format(**fields))
        status, text = run_sta(stem + ".tcl", stem + ".log")
        if status != 0 or "@@ done" not in text.splitlines() or "@@ missing" in text:
            fail(f"{mode} {corner} {session}: path session failed, see {stem}.log")
            code = 1
        print(f"{mode} {corner} {session}: {stem}.log")
    return code


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare the block timed by the tile views with flat timing.")
    parser.add_argument("--set", required=True, help="hand-off folder")
    parser.add_argument("--work", required=True, help="folder for session scripts and logs")
    parser.add_argument("--ss-libs", nargs="+", required=True)
    parser.add_argument("--ff-libs", nargs="+", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--negative", action="store_true",
                        help="compare with tile views whose setup or hold arc is moved, which must fail")
    parser.add_argument("--paths", nargs="+", metavar="ENDPOINT",
                        help="only report these endpoints' paths in both sessions of --pair")
    parser.add_argument("--pair", nargs=2, metavar=("CORNER", "MODE"), default=("ss", "func"))
    arguments = parser.parse_args()

    if shutil.which("sta") is None:
        fail("sta not found")
        return 1
    if not 1 <= arguments.jobs <= 3:
        fail(f"--jobs {arguments.jobs}: one to three sessions at once")
        return 1

    if arguments.paths:
        return paths(arguments)
    if arguments.negative:
        return negative(arguments)

    compare(arguments, arguments.set, arguments.work, [(corner, mode) for corner in CORNERS for mode in MODES])
    print()
    if failures:
        print(f"VIEW AGAINST FLAT FAIL: {len(failures)} faults")
        return 1
    print("VIEW AGAINST FLAT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
