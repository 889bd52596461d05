#!/usr/bin/env python3
# ===========================================================================
# compare_block_views.py : Block views against flat timing at the ports
# ===========================================================================

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import sys
import time

from check_handoff import (CLOCK_GATES, GATE_CLOCK_PIN, fail, failures, reference_pins, sdc_commands,
                           tcl_list, view_name)
from compare_flat import COMMON, OPTIMISM_PS, PESSIMISM_PS, READ_FLAT, SPEF_JOIN, TILE, TOP, broken_set, run_sta

# ---------------------------------------------------------------------------
# Pairs and bounds
# ---------------------------------------------------------------------------

WRAPPER = "qdec_top_wrapper"
BLOCK   = "u_block"
CORNERS = ("ss", "ff")
MODES   = ("func", "shift")
JOBS    = 4

# The optimism bound carries over from the tile views. Both levels are
# written by the same command from a session without driving cells, so the
# block views lump the port nets and start their arcs from an ideal ramp at
# the pins as the tile views do, and their tables interpolate alike. The
# pessimism bound is raised by 5 ps, because the scan outputs take the setup
# pessimism of the tile views' clock-to-output arcs through a spine buffer
# and a port net of their own.
BOUNDS = {"optimism": OPTIMISM_PS, "pessimism": PESSIMISM_PS + 5.0}

# ---------------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------------

READ_WRAPPER = """\
read_verilog {{{wrapper_netlist}}}
link_design {wrapper}
set tiles {{}}
"""

# Clock arrival at each reference pin of the port delays, early and late
REFERENCES = """\
foreach {{clock pin}} {{{references}}} {{
    with_output_to_variable text [list report_arrival -digits 3 [get_pins $pin]]
    if {{[regexp "\\\\($clock \\\\^\\\\) r (\\\\S+):(\\\\S+)" $text -> early late]}} {{
        puts "@@ reference $clock $early $late $pin"
    }} else {{
        puts "@@ reference $clock none none $pin"
    }}
}}
"""

# Worst path from every input and to every output, setup and hold. The
# clocks' own ports are left out.
PORTS = """\
proc lookup_port {{name}} {{
    foreach form [list $name [string map {{[ \\[ ] \\]}} $name]] {{
        set port [get_ports -quiet $form]
        if {{[llength $port] == 1}} {{
            return $port
        }}
    }}
    return ""
}}

foreach {{name direction}} {{{ports}}} {{
    set port [lookup_port $name]
    if {{$port eq ""}} {{
        puts "@@ port missing $name"
        continue
    }}
    set found {{}}
    if {{$direction ne "clock"}} {{
        set point [expr {{$direction eq "input" ? "-from" : "-to"}}]
        set found [find_timing_paths $point $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1]
    }}
    foreach {{side delay}} {{setup max hold min}} {{
        set ends {{}}
        foreach end $found {{
            if {{[$end min_max] eq $delay}} {{
                lappend ends $end
            }}
        }}
        if {{![llength $ends]}} {{
            puts "@@ port $side $name none"
            continue
        }}
        set slacks [lmap end $ends {{ get_property $end slack }}]
        set slack [tcl::mathfunc::min {{*}}$slacks]
        set worst [lindex $ends [lsearch -exact $slacks $slack]]
        puts [format "@@ port %s %s %.3f %s %s" $side $name $slack \\
            [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    }}
}}
puts "@@ done"
"""

# Full paths of named ports in one session, to trace a difference
PATHS = """\
proc lookup_port {{name}} {{
    foreach form [list $name [string map {{[ \\[ ] \\]}} $name]] {{
        set port [get_ports -quiet $form]
        if {{[llength $port] == 1}} {{
            return $port
        }}
    }}
    return ""
}}

foreach name {{{names}}} {{
    set port [lookup_port $name]
    if {{$port eq ""}} {{
        puts "@@ missing $name"
        continue
    }}
    set point [expr {{[get_property $port direction] eq "input" ? "-from" : "-to"}}]
    foreach delay {{max min}} {{
        puts "@@ path $name $delay"
        report_checks $point $port -path_delay $delay -fields {{slew capacitance input_pins}} \\
            -format full_clock_expanded -digits 2
    }}
}}
puts "@@ done"
"""


def reference_list(references):
    return " ".join(f"{{{clock}}} {{{pin}}}" for clock, pin in references)


def block_ports(netlist):
    """Ports of the block, bit by bit, from its netlist."""
    ports = []
    declarations = []
    inside = False
    with open(netlist) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith(f"module {TOP} ") or text.startswith(f"module {TOP}("):
                inside = True
                continue
            if not inside:
                continue
            if text.startswith("endmodule"):
                break
            match = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text)
            if not match:
                continue
            direction, high, low, name = match.groups()
            if direction == "inout":
                raise ValueError(f"{netlist}: inout port {name}")
            declarations.append(text)
            if high is None:
                ports.append((name, direction))
            else:
                step = 1 if int(low) <= int(high) else -1
                ports.extend((f"{name}[{bit}]", direction) for bit in range(int(low), int(high) + step, step))
    if not ports:
        raise ValueError(f"{netlist}: no port of module {TOP}")
    return ports, declarations


def write_wrapper(declarations, path):
    names = [re.match(r"\w+\s+(?:\[\d+:\d+\]\s+)?(\w+)", line).group(1) for line in declarations]
    lines = [f"module {WRAPPER} ({', '.join(names)});"]
    lines += [f" {line}" for line in declarations]
    lines.append(f" {TOP} {BLOCK} (" + ",\n    ".join(f".{name}({name})" for name in names) + ");")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_wrapper_sdc(commands, arrivals, path):
    """The hand-off SDC on the wrapper's ports, its reference pins resolved.

    The reference pins lie inside the block, which the view hides, so each
    port delay that names one gets the flat session's clock arrival there
    instead. The timer takes the late arrival for a maximum delay and the
    early one for a minimum delay, at inputs and outputs alike, with no
    common path credit.
    """
    out = [f"# {WRAPPER}: {TOP} as its view, with the port delays of the hand-off SDC",
           "# counted from these clock arrivals of the flat session, ps:"]
    out += [f"#   {clock:<9} {pin:<54} early {early:9.3f}  late {late:9.3f}"
            for pin, (clock, early, late) in sorted(arrivals.items())]
    for command in commands:
        if command.startswith("current_design"):
            out.append(f"current_design {WRAPPER}")
            continue
        if "-reference_pin" in command:
            match = re.match(r"(set_input_delay|set_output_delay) (-?[\d.]+) (.*?)-reference_pin "
                             r"\[get_pins \{([^}]+)\}\] (.*)$", command)
            if not match or match.group(4) not in arrivals:
                raise ValueError(f"port delay not resolved: {command[:120]}")
            kind, value, head, pin, tail = match.groups()
            limits = [flag for flag in ("-min", "-max") if re.search(rf"(^| ){flag}( |$)", head + tail)]
            if len(limits) != 1:
                raise ValueError(f"port delay with no single -min or -max: {command[:120]}")
            _, early, late = arrivals[pin]
            arrival = late if limits[0] == "-max" else early
            moved = float(value) + arrival if kind == "set_input_delay" else float(value) - arrival
            out.append(f"{kind} {moved:.3f} {head}{tail}")
            continue
        bare = re.sub(r"\{[^{}]*\}", "", command)
        if re.search(r"\[\s*get_(pins|cells|nets)", bare):
            raise ValueError(f"object inside {TOP}: {command[:120]}")
        out.append(command)
    with open(path, "w") as handle:
        handle.write("\n".join(out) + "\n")


def parse(label, code, text, flat):
    """Figures of one session, or None after reporting why."""
    if code != 0 or "@@ done" not in text.splitlines():
        tail = " | ".join(text.strip().splitlines()[-3:])
        fail(f"{label}: session ended early (exit {code}): {tail}")
        return None
    figures = {"tiles": [], "wns": {}, "references": {}, "ports": {}, "missing": []}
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
            elif key == "reference":
                if words[3] == "none":
                    fail(f"{label}: no {words[2]} arrival at {words[5]}")
                    continue
                figures["references"][words[5]] = (words[2], float(words[3]), float(words[4]))
            elif key == "port":
                if words[2] == "missing":
                    figures["missing"].append(words[3])
                elif words[4] == "none" and len(words) == 5:
                    figures["ports"][(words[2], words[3])] = None
                elif len(words) == 7:
                    figures["ports"][(words[2], words[3])] = (float(words[4]), words[5], words[6])
                else:
                    raise ValueError(line)
            else:
                raise ValueError(key)
        except (IndexError, ValueError, KeyError):
            fail(f"{label}: unparsed line: {line}")
    if figures.get("unannotated") is None or set(figures["wns"]) != {"setup", "hold"}:
        fail(f"{label}: no annotation or worst slack figure in the session log")
        return None
    if figures["unannotated"]:
        fail(f"{label}: {figures['unannotated']} loaded drivers without parasitics")
    if flat and not figures["tiles"]:
        fail(f"{label}: no instance of {TILE}")
        return None
    if flat and not figures.get("boundary"):
        fail(f"{label}: no boundary net joined")
    for name in figures["missing"]:
        fail(f"{label}: no port {name}")
    return figures


# ---------------------------------------------------------------------------
# Port classes
# ---------------------------------------------------------------------------

def port_facts(commands):
    """What the SDC states of each port that can leave it without a path."""
    facts = {}

    def note(names, text):
        for name in names.split():
            facts.setdefault(name, []).append(text)

    delayed = set()
    for command in commands:
        ports = re.findall(r"\[get_ports \{([^}]+)\}\]", command)
        if command.startswith("create_clock"):
            for names in ports:
                note(names, "clock of the mode")
        elif command.startswith("set_case_analysis"):
            for names in ports:
                note(names, f"held at {command.split()[1]} by case analysis")
        elif command.startswith(("set_input_delay", "set_output_delay")):
            for names in ports:
                delayed.update(names.split())
        elif command.startswith("set_max_delay") and "-from [get_ports" in command:
            value = command.split()[-1]
            for names in re.findall(r"-from \[get_ports \{([^}]+)\}\]", command):
                note(names, f"set_max_delay {value} from the pin")
        elif command.startswith("set_false_path -hold") and "-from [get_ports" in command:
            for names in re.findall(r"-from \[get_ports \{([^}]+)\}\]", command):
                note(names, "no hold check (set_false_path -hold)")
    return facts, delayed


def unconstrained_reason(name, direction, facts, delayed):
    reasons = facts.get(name, [])
    for fixed in ("clock of the mode", "held at"):
        chosen = [text for text in reasons if text.startswith(fixed)]
        if chosen:
            return chosen[0]
    if name not in delayed:
        reasons = [f"no {direction} delay"] + reasons
    return ", ".join(reasons) or "no arc in the view and no path in flat timing"


# ---------------------------------------------------------------------------
# One corner and mode
# ---------------------------------------------------------------------------

def session_fields(arguments, handoff, work, corner, mode):
    stem = os.path.join(work, f"{mode}_{corner}")
    fields = {
        "top": TOP, "tile": TILE, "wrapper": WRAPPER, "gates": CLOCK_GATES, "gate_clock": GATE_CLOCK_PIN,
        "top_netlist": os.path.abspath(os.path.join(handoff, f"{TOP}.v")),
        "top_spef": os.path.abspath(os.path.join(handoff, f"{TOP}.spef")),
        "tile_netlist": os.path.abspath(os.path.join(handoff, f"{TILE}.v")),
        "tile_spef": os.path.abspath(os.path.join(handoff, f"{TILE}.spef")),
        "spef_join": os.path.abspath(SPEF_JOIN), "joined": os.path.abspath(stem + "_boundary.spef"),
        "handoff_sdc": os.path.abspath(os.path.join(handoff, f"{TOP}_{mode}.sdc")),
        "view": os.path.abspath(os.path.join(handoff, view_name(TOP, mode, corner))),
        "wrapper_netlist": os.path.abspath(stem + "_wrapper.v"),
        "wrapper_sdc": os.path.abspath(stem + "_wrapper.sdc"),
        "cell_libraries": {"ss": arguments.ss_libs, "ff": arguments.ff_libs}[corner],
    }
    needed = [fields[key] for key in ("top_netlist", "top_spef", "tile_netlist", "tile_spef", "spef_join",
                                      "handoff_sdc", "view")]
    absent = [path for path in needed if not os.path.isfile(path)]
    if absent:
        raise ValueError(f"no {' '.join(absent)}")
    return stem, fields


def flat_script(fields, body):
    fields = dict(fields, libraries=tcl_list(fields["cell_libraries"]), sdc=fields["handoff_sdc"])
    fields["read"] = READ_FLAT.format(**fields)
    return COMMON.format(**fields) + body


def view_script(fields, body):
    fields = dict(fields, libraries=tcl_list(fields["cell_libraries"] + [fields["view"]]), sdc=fields["wrapper_sdc"])
    fields["read"] = READ_WRAPPER.format(**fields)
    return COMMON.format(**fields) + body


def run_pair(arguments, handoff, work, corner, mode):
    """Flat session, then the view in its wrapper under the same constraints."""
    label = f"{mode} {corner}"
    try:
        stem, fields = session_fields(arguments, handoff, work, corner, mode)
        ports, declarations = block_ports(fields["top_netlist"])
        commands = sdc_commands(fields["handoff_sdc"])
    except (OSError, ValueError) as error:
        fail(f"{label}: {error}")
        return None
    references = [(clock, pin) for clock, pins in sorted(reference_pins(commands).items()) for pin in sorted(pins)]
    clocks = {name for command in commands if command.startswith("create_clock")
              for names in re.findall(r"\[get_ports \{([^}]+)\}\]", command) for name in names.split()}
    port_list = " ".join(f"{{{name}}} {'clock' if name in clocks else direction}" for name, direction in ports)
    seconds = {}

    # Flat, with the reference pins' arrivals
    started = time.time()
    with open(stem + "_flat.tcl", "w") as handle:
        handle.write(flat_script(fields, REFERENCES.format(references=reference_list(references))
                                 + PORTS.format(ports=port_list)))
    flat = parse(f"{label} flat", *run_sta(stem + "_flat.tcl", stem + "_flat.log"), flat=True)
    seconds["flat"] = round(time.time() - started)
    if flat is None:
        return None
    if len(flat["references"]) != len(references):
        fail(f"{label} flat: arrivals at {len(flat['references'])} of {len(references)} reference pins")
        return None

    # View in its wrapper
    started = time.time()
    try:
        write_wrapper(declarations, fields["wrapper_netlist"])
        write_wrapper_sdc(commands, flat["references"], fields["wrapper_sdc"])
    except ValueError as error:
        fail(f"{label}: {error}")
        return None
    with open(stem + "_view.tcl", "w") as handle:
        handle.write(view_script(fields, PORTS.format(ports=port_list)))
    viewed = parse(f"{label} view", *run_sta(stem + "_view.tcl", stem + "_view.log"), flat=False)
    seconds["view"] = round(time.time() - started)
    if viewed is None:
        return None
    if viewed["tiles"]:
        fail(f"{label} view: {TILE} instances in the wrapper")

    facts, delayed = port_facts(commands)
    result = {"seconds": seconds, "wns": {"view": viewed["wns"], "flat": flat["wns"]},
              "references": {pin: {"clock": clock, "early": early, "late": late}
                             for pin, (clock, early, late) in flat["references"].items()},
              "ports": {}, "unconstrained": {}}
    for name, direction in ports:
        entry = {"direction": direction}
        for side in ("setup", "hold"):
            if (side, name) not in viewed["ports"] or (side, name) not in flat["ports"]:
                fail(f"{label} {side}: no figure for port {name}")
                continue
            view_slack = viewed["ports"][(side, name)]
            flat_slack = flat["ports"][(side, name)]
            if view_slack is None and flat_slack is None:
                entry[side] = {"status": "unconstrained",
                               "reason": unconstrained_reason(name, direction, facts, delayed)}
            elif view_slack is None or flat_slack is None:
                timed = "flat timing" if view_slack is None else "the view"
                entry[side] = {"status": "one-sided", "view": view_slack[0] if view_slack else None,
                               "flat": flat_slack[0] if flat_slack else None}
                fail(f"{label} {side}: {name} has a path only in {timed}")
            else:
                entry[side] = {"status": "compared", "view": view_slack[0], "flat": flat_slack[0],
                               "difference": round(view_slack[0] - flat_slack[0], 3),
                               "view_path": list(view_slack[1:]), "flat_path": list(flat_slack[1:])}
        result["ports"][name] = entry
        if all(entry.get(side, {}).get("status") == "unconstrained" for side in ("setup", "hold")):
            result["unconstrained"][name] = entry["setup"]["reason"]
    return result


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def ranges(names):
    """Bus bits folded into ranges, for the table."""
    buses = {}
    for name in names:
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        key, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(key, []).append(bit)
    folded = []
    for key, bits in sorted(buses.items()):
        if bits == [None]:
            folded.append(key)
            continue
        bits = sorted(bits)
        runs = [[bits[0], bits[0]]]
        for bit in bits[1:]:
            if bit == runs[-1][1] + 1:
                runs[-1][1] = bit
            else:
                runs.append([bit, bit])
        folded += [f"{key}[{high}:{low}]" if high != low else f"{key}[{low}]" for low, high in runs]
    return folded


def report(results):
    print()
    print(f"  {'mode corner':<12} {'side':<6} {'ports':>5} {'view ps':>8} {'flat ps':>8} "
          f"{'optimism':>9} {'pessimism':>10}  ports of the largest differences")
    for (mode, corner), result in sorted(results.items()):
        if result is None:
            print(f"  {mode + ' ' + corner:<12} {'-':<6}")
            continue
        for side in ("setup", "hold"):
            compared = [(name, entry[side]) for name, entry in result["ports"].items()
                        if entry.get(side, {}).get("status") == "compared"]
            if not compared:
                fail(f"{mode} {corner} {side}: no port compared")
                continue
            high_name, high = max(compared, key=lambda item: item[1]["difference"])
            low_name, low = min(compared, key=lambda item: item[1]["difference"])
            view_worst = min(entry["view"] for _, entry in compared)
            flat_worst = min(entry["flat"] for _, entry in compared)
            print(f"  {mode + ' ' + corner:<12} {side:<6} {len(compared):5d} {view_worst:8.1f} {flat_worst:8.1f} "
                  f"{high['difference']:+9.1f} {low['difference']:+10.1f}  "
                  f"{high_name} ({high['view']:.1f} against {high['flat']:.1f}), "
                  f"{low_name} ({low['view']:.1f} against {low['flat']:.1f})")
            for name, entry in compared:
                if entry["difference"] > BOUNDS["optimism"]:
                    fail(f"{mode} {corner} {side}: {name} reads {entry['difference']:+.1f} ps more slack "
                         f"by the view, more than {BOUNDS['optimism']:.1f} ps")
                elif entry["difference"] < -BOUNDS["pessimism"]:
                    fail(f"{mode} {corner} {side}: {name} reads {-entry['difference']:.1f} ps less slack "
                         f"by the view, more than {BOUNDS['pessimism']:.1f} ps")
    for (mode, corner), result in sorted(results.items()):
        if result is None:
            continue
        reasons = {}
        for name, reason in result["unconstrained"].items():
            reasons.setdefault(reason, []).append(name)
        print(f"\n  Unconstrained in both sessions, {mode} {corner}:")
        for reason, names in sorted(reasons.items()):
            print(f"    {reason}: {' '.join(ranges(names))}")
    print(f"\n  Bounds: a view may read {BOUNDS['optimism']:.1f} ps more slack than flat timing "
          f"at a port, and {BOUNDS['pessimism']:.1f} ps less.")


def compare(arguments, handoff, work, pairs):
    os.makedirs(work, exist_ok=True)
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(run_pair, arguments, handoff, work, corner, mode): (mode, corner)
                   for corner, mode in pairs}
        for future in concurrent.futures.as_completed(futures):
            try:
                results[futures[future]] = future.result()
            except Exception as error:
                fail(f"{' '.join(futures[future])}: {error!r}")
                results[futures[future]] = None
    report(results)
    with open(os.path.join(work, "summary.json"), "w") as handle:
        json.dump({"bounds_ps": BOUNDS, "faults": list(failures),
                   "pairs": {f"{mode}_{corner}": value for (mode, corner), value in sorted(results.items())}},
                  handle, indent=1)
    return results


# ---------------------------------------------------------------------------
# Negative case
# ---------------------------------------------------------------------------

# The hold arc of one block input is lowered in a copy of the FF functional
# view until the view reads just more hold slack than the optimism bound,
# from its difference in the last comparison of the same set. The input is
# the one nearest the bound that still passes, so the failure is the moved
# arc's own.
HOLD_PAIR   = ("ff", "func")
HOLD_BEYOND = 0.5


def nearest_hold_port(arguments):
    corner, mode = HOLD_PAIR
    path = os.path.join(arguments.work, "summary.json")
    try:
        with open(path) as handle:
            ports = json.load(handle)["pairs"][f"{mode}_{corner}"]["ports"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise ValueError(f"no figures of {mode} {corner} in {path} ({error!r}): run the comparison first")
    inputs = [(name, entry["hold"]["difference"]) for name, entry in ports.items()
              if entry["direction"] == "input" and entry.get("hold", {}).get("status") == "compared"
              and entry["hold"]["difference"] <= BOUNDS["optimism"]]
    if not inputs:
        raise ValueError(f"no block input within the optimism bound for hold at {mode} {corner} in {path}")
    return max(inputs, key=lambda item: item[1])


def negative(arguments):
    corner, mode = HOLD_PAIR
    try:
        port, difference = nearest_hold_port(arguments)
    except ValueError as error:
        fail(str(error))
        print(f"NEGATIVE CASE FAIL: {error}")
        return 1
    extra = -(BOUNDS["optimism"] - difference + HOLD_BEYOND)
    folder = os.path.join(arguments.work, "broken_hold")
    try:
        broken_set(arguments, folder, view_name(TOP, mode, corner), port, "hold_rising", extra)
    except (OSError, ValueError) as error:
        fail(str(error))
        print(f"NEGATIVE CASE FAIL: {error}")
        return 1
    before = len(failures)
    compare(arguments, folder, os.path.join(arguments.work, "broken_hold_sessions"), [HOLD_PAIR])
    found = [entry for entry in failures[before:] if entry.startswith(f"{mode} {corner} hold: {port} reads +")]
    others = [entry for entry in failures[before:] if entry not in found]
    print(f"\nHold arc of {port} {extra:+.2f} ps (difference {difference:+.2f} ps before): "
          f"{'failed' if found else 'PASSED'}")
    print()
    if not found:
        print("NEGATIVE CASE FAIL: the lowered hold arc passed the comparison")
        return 1
    print(f"NEGATIVE CASE PASS: the lowered hold arc failed the comparison "
          f"({len(found)} fault there, {len(others)} elsewhere)")
    return 0


# ---------------------------------------------------------------------------
# Paths
# ---------------------------------------------------------------------------

def paths(arguments):
    corner, mode = arguments.pair
    os.makedirs(arguments.work, exist_ok=True)
    try:
        stem, fields = session_fields(arguments, arguments.set, arguments.work, corner, mode)
        _, declarations = block_ports(fields["top_netlist"])
        commands = sdc_commands(fields["handoff_sdc"])
    except (OSError, ValueError) as error:
        fail(f"{mode} {corner}: {error}")
        return 1
    stem = os.path.join(arguments.work, f"paths_{mode}_{corner}")
    fields["joined"] = os.path.abspath(stem + "_boundary.spef")
    fields["wrapper_netlist"] = os.path.abspath(stem + "_wrapper.v")
    fields["wrapper_sdc"] = os.path.abspath(stem + "_wrapper.sdc")
    references = [(clock, pin) for clock, pins in sorted(reference_pins(commands).items()) for pin in sorted(pins)]
    body = PATHS.format(names=tcl_list(arguments.paths))
    code = 0

    with open(stem + "_flat.tcl", "w") as handle:
        handle.write(flat_script(fields, REFERENCES.format(references=reference_list(references)) + body))
    status, text = run_sta(stem + "_flat.tcl", stem + "_flat.log")
    arrivals = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) == 6 and words[:2] == ["@@", "reference"] and words[3] != "none":
            arrivals[words[5]] = (words[2], float(words[3]), float(words[4]))
    if status != 0 or "@@ done" not in text.splitlines() or "@@ missing" in text or len(arrivals) != len(references):
        fail(f"{mode} {corner} flat: path session failed, see {stem}_flat.log")
        return 1
    print(f"{mode} {corner} flat: {stem}_flat.log")

    try:
        write_wrapper(declarations, fields["wrapper_netlist"])
        write_wrapper_sdc(commands, arrivals, fields["wrapper_sdc"])
    except ValueError as error:
        fail(f"{mode} {corner}: {error}")
        return 1
    with open(stem + "_view.tcl", "w") as handle:
        handle.write(view_script(fields, body))
    status, text = run_sta(stem + "_view.tcl", stem + "_view.log")
    if status != 0 or "@@ done" not in text.splitlines() or "@@ missing" in text:
        fail(f"{mode} {corner} view: path session failed, see {stem}_view.log")
        code = 1
    print(f"{mode} {corner} view: {stem}_view.log")
    return code


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare the block's timing views with its flat timing at the ports.")
    parser.add_argument("--set", required=True, help="hand-off folder")
    parser.add_argument("--work", required=True, help="folder for session scripts and logs")
    parser.add_argument("--ss-libs", nargs="+", required=True)
    parser.add_argument("--ff-libs", nargs="+", required=True)
    parser.add_argument("--jobs", type=int, default=JOBS)
    parser.add_argument("--negative", action="store_true",
                        help="compare with a view whose input hold arc is lowered, which must fail")
    parser.add_argument("--paths", nargs="+", metavar="PORT",
                        help="only report these ports' paths in both sessions of --pair")
    parser.add_argument("--pair", nargs=2, metavar=("CORNER", "MODE"), default=("ss", "func"))
    arguments = parser.parse_args()

    if shutil.which("sta") is None:
        fail("sta not found")
        return 1
    if not 1 <= arguments.jobs <= JOBS:
        fail(f"--jobs {arguments.jobs}: one to {JOBS} sessions at once")
        return 1

    if arguments.paths:
        return paths(arguments)
    if arguments.negative:
        return negative(arguments)

    compare(arguments, arguments.set, arguments.work, [(corner, mode) for corner in CORNERS for mode in MODES])
    print()
    if failures:
        print(f"BLOCK VIEWS AGAINST FLAT FAIL: {len(failures)} faults")
        return 1
    print("BLOCK VIEWS AGAINST FLAT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
