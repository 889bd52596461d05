#!/usr/bin/env python3
# ===========================================================================
# check_handoff.py : hand-off set timed alone in OpenSTA
# ===========================================================================

import argparse
import concurrent.futures
import csv
import os
import re
import shutil
import subprocess
import sys

# ---------------------------------------------------------------------------
# Set
# ---------------------------------------------------------------------------

# Each level, and the hardened block that it holds as a timing view
LEVELS  = {"qdec_tile": None, "qdec_top": "qdec_tile"}
MODES   = ("func", "shift")
CORNERS = ("ss", "tt", "ff")

SHARE_OF_PERIOD = 0.02
SESSION_SECONDS = 900

# Clock gates whose enable case analysis holds at 1 pass no edge in OpenSTA
# (sign-off and the router time their registers), so the session sets such
# enables to unknown and leaves those pins out of the endpoint count.
CLOCK_GATES     = "ICG*"
GATE_CLOCK_PIN  = "CLK"

# Commands and object queries that a stand-alone SDC may hold
SDC_COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock",
    "set_clock_uncertainty", "set_clock_latency", "set_clock_transition",
    "set_propagated_clock", "set_clock_groups", "set_input_delay",
    "set_output_delay", "set_load", "set_driving_cell", "set_input_transition",
    "set_case_analysis", "set_timing_derate", "set_max_delay", "set_min_delay",
    "set_false_path", "set_multicycle_path", "set_disable_timing",
    "set_max_transition", "set_max_capacitance", "set_max_fanout",
    "set_logic_zero", "set_logic_one", "set_logic_dc", "group_path",
}
SDC_QUERIES = {
    "get_ports", "get_pins", "get_clocks", "get_cells", "get_nets",
    "all_inputs", "all_outputs", "all_clocks",
}

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


def view_name(cell, mode, corner):
    return f"{cell}_{corner}.lib" if mode == "func" else f"{cell}_{mode}_{corner}.lib"


# ---------------------------------------------------------------------------
# Constraint files
# ---------------------------------------------------------------------------

def sdc_commands(path):
    """Commands of an SDC file, continuation lines joined, comments dropped."""
    commands = []
    pending = ""
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not pending and (not line.strip() or line.lstrip().startswith("#")):
                continue
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            commands.append(pending + line)
            pending = ""
    if pending:
        commands.append(pending)
    return commands


def check_standalone(path, label):
    """A stand-alone SDC runs plain SDC commands on named objects only."""
    commands = sdc_commands(path)
    if not commands:
        fail(f"{label}: {path} holds no command")
    for command in commands:
        first = command.split()[0]
        if first not in SDC_COMMANDS:
            fail(f"{label}: not a plain SDC command: {command[:100]}")
            continue
        bare = re.sub(r"\{[^{}]*\}", "", command)
        for query in re.findall(r"\[\s*(\S+)", bare):
            if query not in SDC_QUERIES:
                fail(f"{label}: query [{query} ...] in: {command[:100]}")
        if "$" in bare or "{*}" in command:
            fail(f"{label}: substitution in: {command[:100]}")
    return commands


def reference_pins(commands):
    """Clock and reference pin of each port delay that names one."""
    pins = {}
    for command in commands:
        match = re.search(r"-clock \[get_clocks \{([^}]+)\}\].*-reference_pin \[get_pins \{([^}]+)\}\]", command)
        if match:
            pins.setdefault(match.group(1), set()).add(match.group(2))
    return pins


def bounded_inputs(commands):
    """Ports that a set_max_delay -from bounds, such as asynchronous resets."""
    ports = set()
    for command in commands:
        if command.startswith("set_max_delay"):
            for group in re.findall(r"-from \[get_ports \{([^}]+)\}\]", command):
                ports.update(group.split())
    return ports


# ---------------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------------

SESSION = """\
foreach library {{{libraries}}} {{
    read_liberty $library
}}
read_verilog {{{netlist}}}
link_design {level}
read_spef {{{spef}}}

puts "@@ sdc"
read_sdc {{{sdc}}}
puts "@@ sdc end"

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
foreach pin $held {{
    puts "@@ opened [get_full_name $pin]"
}}

puts "@@ checks"
check_setup -verbose
puts "@@ checks end"

# Synchronizer inputs that sample a bounded asynchronous input. STA lists
# them as unconstrained endpoints, since no clock launches their data, but
# the set_max_delay bounds every path to them.
set bounded_names [list {bounded}]
foreach port [get_ports -quiet $bounded_names] {{
    foreach pin [get_fanout -from $port -endpoints_only -flat] {{
        set others 0
        foreach start [get_fanin -to $pin -startpoints_only -flat] {{
            if {{[lsearch -exact $bounded_names [get_full_name $start]] < 0}} {{
                incr others
            }}
        }}
        if {{$others == 0}} {{
            puts "@@ bounded_end [get_full_name $pin]"
        }}
    }}
}}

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

foreach clock [all_clocks] {{
    puts "@@ clock [get_name $clock] [get_property $clock period]"
}}
foreach {{clock pin}} {{{references}}} {{
    with_output_to_variable text [list report_arrival -digits 3 [get_pins $pin]]
    if {{[regexp "\\\\($clock \\\\^\\\\) r (\\\\S+):(\\\\S+)" $text -> early late]}} {{
        puts "@@ arrival $clock $early $late $pin"
    }}
}}

with_output_to_variable text {{report_worst_slack -max -digits 3}}
puts "@@ setup [lindex [string trim $text] end]"
with_output_to_variable text {{report_worst_slack -min -digits 3}}
puts "@@ hold [lindex [string trim $text] end]"
puts "@@ end"
"""


def tcl_list(items):
    return " ".join("{" + item + "}" for item in items)


def run_session(job):
    with open(job["script"], "w") as handle:
        handle.write(SESSION.format(**job["fields"]))
    try:
        result = subprocess.run(["sta", "-no_splash", "-exit", "-threads", "1", job["script"]],
                                capture_output=True, text=True, timeout=SESSION_SECONDS)
        text = result.stdout + result.stderr
        code = result.returncode
    except FileNotFoundError:
        text, code = "sta not found\n", -1
    except subprocess.TimeoutExpired:
        text, code = f"time-out after {SESSION_SECONDS} s\n", -1
    with open(job["log"], "w") as handle:
        handle.write(text)
    return job, code, text


def parse_session(job, code, text):
    """Figures of one session; every fault is reported as a failure."""
    label = job["label"]
    figures = {"clocks": {}, "arrivals": []}
    if code != 0 or "@@ end" not in text:
        tail = " | ".join(text.strip().splitlines()[-3:])
        fail(f"{label}: session ended early (exit {code}): {tail}")
        return None

    lines = text.splitlines()
    section = "read"
    opened = set()
    bounded_ends = set()
    checks = []
    for line in lines:
        if line == "@@ sdc":
            section = "sdc"
            continue
        if line == "@@ sdc end":
            section = "after"
            continue
        if line == "@@ checks":
            section = "checks"
            continue
        if line == "@@ checks end":
            section = "after"
            continue
        if section == "sdc":
            if re.match(r"(Warning|Error)", line):
                fail(f"{label}: constraint: {line}")
            continue
        if section == "checks":
            checks.append(line)
            continue
        if re.match(r"Error", line):
            fail(f"{label}: {line}")
            continue
        words = line.split()
        if not words or words[0] != "@@":
            continue
        key = words[1]
        try:
            if key == "opened":
                opened.add(words[2])
            elif key == "bounded_end":
                bounded_ends.add(words[2])
            elif key == "unannotated":
                figures["unannotated"] = int(words[2])
            elif key == "clock":
                figures["clocks"][words[2]] = float(words[3])
            elif key == "arrival":
                figures["arrivals"].append((words[2], float(words[3]), float(words[4]), words[5]))
            elif key in ("setup", "hold"):
                figures[key] = float(words[2])
        except (IndexError, ValueError):
            fail(f"{label}: unparsed line: {line}")

    for key in ("unannotated", "setup", "hold"):
        if key not in figures:
            fail(f"{label}: no {key} figure in the session log")
            return None
    if not figures["clocks"]:
        fail(f"{label}: no clock defined")
        return None
    if figures["unannotated"]:
        fail(f"{label}: {figures['unannotated']} loaded drivers without parasitics")

    # check_setup: a headline and the names below it
    kind = None
    for line in checks:
        headline = re.match(r"Warning: There (?:is|are) (\d+) (.+?)\.?$", line)
        if headline:
            kind = headline.group(2)
            continue
        name = line.strip()
        if not name:
            continue
        if kind is None:
            fail(f"{label}: unparsed check line: {line}")
        elif "unconstrained endpoint" in kind and (name in opened or name in bounded_ends):
            continue
        elif "missing set_input_delay" in kind and name in job["bounded"]:
            continue
        else:
            fail(f"{label}: {kind}: {name}")
    return figures


# ---------------------------------------------------------------------------
# Record
# ---------------------------------------------------------------------------

def read_record(path):
    record = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            try:
                record.setdefault(row["name"], {})[row["figure"]] = float(row["value"])
            except (KeyError, ValueError):
                fail(f"{path}: unparsed row {row}")
    return record


def compare(label, measured_ps, recorded_ns, period_ps):
    recorded_ps = recorded_ns * 1000.0
    bound = SHARE_OF_PERIOD * period_ps
    difference = measured_ps - recorded_ps
    verdict = "ok" if abs(difference) <= bound else "FAIL"
    print(f"  {label:<28} {measured_ps:9.1f} {recorded_ps:9.1f} {difference:+8.1f} {bound:7.1f}  {verdict}")
    if verdict != "ok":
        fail(f"{label}: {measured_ps:.1f} ps against the record's {recorded_ps:.1f} ps, "
             f"more than {bound:.1f} ps apart")


# ---------------------------------------------------------------------------
# Check of one set
# ---------------------------------------------------------------------------

def check_set(arguments, handoff, work, levels):
    kit = {"ss": arguments.ss_libs, "tt": arguments.tt_libs, "ff": arguments.ff_libs}
    record = read_record(arguments.record)
    os.makedirs(work, exist_ok=True)

    jobs = []
    for level in levels:
        block = LEVELS[level]
        netlist = os.path.join(handoff, f"{level}.v")
        spef = os.path.join(handoff, f"{level}.spef")
        for path in (netlist, spef):
            if not os.path.isfile(path):
                fail(f"{level}: no {path}")
        for mode in MODES:
            sdc = os.path.join(handoff, f"{level}_{mode}.sdc")
            if not os.path.isfile(sdc):
                fail(f"{level} {mode}: no {sdc}")
                continue
            commands = check_standalone(sdc, f"{level} {mode}")
            references = reference_pins(commands)
            for clock, pins in references.items():
                if len(pins) > 1:
                    fail(f"{level} {mode}: {clock} counts from {len(pins)} reference pins")
            for corner in CORNERS:
                libraries = list(kit[corner])
                if block:
                    view = os.path.join(handoff, view_name(block, mode, corner))
                    if not os.path.isfile(view):
                        fail(f"{level} {mode} {corner}: no {view}")
                        continue
                    libraries.append(view)
                stem = os.path.join(work, f"{level}_{mode}_{corner}")
                jobs.append({
                    "level": level, "mode": mode, "corner": corner,
                    "label": f"{level} {mode} {corner}",
                    "script": stem + ".tcl", "log": stem + ".log",
                    "bounded": bounded_inputs(commands),
                    "fields": {
                        "libraries": tcl_list(libraries), "netlist": netlist, "level": level,
                        "bounded": tcl_list(sorted(bounded_inputs(commands))),
                        "spef": spef, "sdc": sdc, "gates": CLOCK_GATES, "gate_clock": GATE_CLOCK_PIN,
                        "references": " ".join(f"{clock} {{{pin}}}" for clock, pins in sorted(references.items())
                                               for pin in sorted(pins)),
                    },
                })

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for job, code, text in pool.map(run_session, jobs):
            results[(job["level"], job["mode"], job["corner"])] = parse_session(job, code, text)

    print()
    print(f"  {'session':<22} {'setup ps':>9} {'hold ps':>9}  reference pin arrival, mean of early and late (ps)")
    for (level, mode, corner), figures in sorted(results.items()):
        if figures is None:
            print(f"  {level + ' ' + mode + ' ' + corner:<22} {'-':>9} {'-':>9}")
            continue
        arrivals = ", ".join(f"{clock} {(early + late) / 2:.1f}" for clock, early, late, pin in figures["arrivals"])
        print(f"  {level + ' ' + mode + ' ' + corner:<22} {figures['setup']:9.1f} {figures['hold']:9.1f}  {arrivals}")

    print()
    print(f"  {'against runs/signoff.csv':<28} {'measured':>9} {'record':>9} {'diff':>8} {'bound':>7}")
    for level in levels:
        sessions = {key: value for key, value in results.items() if key[0] == level}
        if not sessions or any(value is None for value in sessions.values()):
            fail(f"{level}: slack not compared, since a session failed")
            continue
        recorded = arguments.top_record if level == "qdec_top" else level
        figures = record.get(recorded, {})
        for name in ("setup_slack_ns", "hold_slack_ns", "period_ns"):
            if name not in figures:
                fail(f"{level}: no {name} of {recorded} in {arguments.record}")
        if any(name not in figures for name in ("setup_slack_ns", "hold_slack_ns", "period_ns")):
            continue
        period_ps = figures["period_ns"] * 1000.0
        for side in ("setup", "hold"):
            worst = min(value[side] for value in sessions.values())
            compare(f"{level} {side}", worst, figures[f"{side}_slack_ns"], period_ps)

        # Figures of one mode and corner, where the record holds them
        for (_, mode, corner), value in sorted(sessions.items()):
            for side in ("setup", "hold"):
                name = f"{side}_slack_{mode}_{corner.upper()}_ns"
                if name in figures:
                    mode_period = min(value["clocks"].values())
                    compare(f"{level} {side} {mode} {corner}", value[side], figures[name], mode_period)


# ---------------------------------------------------------------------------
# Negative case
# ---------------------------------------------------------------------------

# The tile's functional SDC, broken three ways, must fail for each of them
BROKEN_PORT        = "round_valid"
BROKEN_NAME        = "round_valid_unknown"
DROPPED_PORT       = "corr_ready"
UNCERTAINTY_SHIFT  = 60.0
EXPECTED_FAILURES  = (
    ("a port name that matches nothing", "not found"),
    ("an input with no delay", f"missing set_input_delay: {DROPPED_PORT}"),
    ("setup slack off the record", "qdec_tile setup:"),
)


def break_set(handoff, broken):
    os.makedirs(broken, exist_ok=True)
    for name in os.listdir(handoff):
        target = os.path.join(broken, name)
        if os.path.lexists(target):
            os.remove(target)
        if name == "qdec_tile_func.sdc":
            continue
        os.symlink(os.path.abspath(os.path.join(handoff, name)), target)

    lines = []
    with open(os.path.join(handoff, "qdec_tile_func.sdc")) as handle:
        for line in handle:
            if line.startswith("set_input_delay") and f"[get_ports {{{DROPPED_PORT}}}]" in line:
                continue
            line = line.replace(f"[get_ports {{{BROKEN_PORT}}}]", f"[get_ports {{{BROKEN_NAME}}}]")
            match = re.match(r"set_clock_uncertainty -setup (\S+) (.*)", line)
            if match:
                line = f"set_clock_uncertainty -setup {float(match.group(1)) + UNCERTAINTY_SHIFT:.4f} {match.group(2)}\n"
            lines.append(line)
    with open(os.path.join(broken, "qdec_tile_func.sdc"), "w") as handle:
        handle.writelines(lines)


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Time each hand-off set alone and compare with sign-off.")
    parser.add_argument("--set", required=True, help="hand-off folder")
    parser.add_argument("--record", required=True, help="runs/signoff.csv")
    parser.add_argument("--top-record", default="qdec_top",
                        help="name of the top's rows in the record, qdec_top_eco after the ECO")
    parser.add_argument("--work", required=True, help="folder for session scripts and logs")
    parser.add_argument("--ss-libs", nargs="+", required=True)
    parser.add_argument("--tt-libs", nargs="+", required=True)
    parser.add_argument("--ff-libs", nargs="+", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--negative", action="store_true",
                        help="check a broken copy of the tile's constraints, which must fail")
    arguments = parser.parse_args()

    if shutil.which("sta") is None:
        fail("sta not found")
        return 1

    if not arguments.negative:
        check_set(arguments, arguments.set, arguments.work, list(LEVELS))
        print()
        if failures:
            print(f"HANDOFF CHECK FAIL: {len(failures)} faults")
            return 1
        print("HANDOFF CHECK PASS")
        return 0

    broken = os.path.join(arguments.work, "broken")
    break_set(arguments.set, broken)
    print(f"Broken copy in {broken}: {BROKEN_PORT} renamed {BROKEN_NAME}, no input delay on {DROPPED_PORT}, "
          f"setup uncertainty {UNCERTAINTY_SHIFT:+.0f} ps")
    check_set(arguments, broken, os.path.join(arguments.work, "broken_sessions"), ["qdec_tile"])
    found = list(failures)
    print()
    missed = [reason for reason, text in EXPECTED_FAILURES if not any(text in entry for entry in found)]
    for reason, text in EXPECTED_FAILURES:
        print(f"  {reason:<34} {'caught' if reason not in missed else 'MISSED'}")
    if missed:
        print("NEGATIVE CASE FAIL: the check passed a fault")
        return 1
    print(f"NEGATIVE CASE PASS: the broken set failed with {len(found)} faults")
    return 0


if __name__ == "__main__":
    sys.exit(main())
