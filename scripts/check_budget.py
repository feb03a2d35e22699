#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

INSTANCES = ("u_eng0", "u_eng1", "u_eng2", "u_eng3")
CHECKS = {"slow": ("setup",), "typ": ("setup", "hold"), "fast": ("hold",)}
FIELDS = ("instance", "pin", "direction", "check", "status", "slack", "arrival", "required",
          "launch", "capture", "clock_late", "clock_early", "pin_late", "pin_early", "boundary_pin",
          "startpoint", "endpoint")
ACCEPTED = ("constant", "unconnected")
TOLERANCE = 0.0005   # ns, half of the last digit in the report


def fail(message):
    print(f"check_budget: {message}", file=sys.stderr)
    sys.exit(2)


# ENGINE BUDGET
# The engine's constraints are run in a plain Tcl interpreter in which the SDC
# commands only record their values. The sign-off helper is not sourced,
# because it needs a timing engine. Before a clock tree it gives "-clock NAME"
# alone, which the stub gives too.
SDC_STUB = r"""
proc options {words flags} {
    set found {}
    set rest {}
    for {set i 0} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        if {[dict exists $flags $word]} {
            if {[dict get $flags $word]} {
                dict set found $word [lindex $words [incr i]]
            } else {
                dict set found $word 1
            }
        } else {
            lappend rest $word
        }
    }
    list $found $rest
}
proc get_ports {args} {
    lassign [options $args {-filter 1 -quiet 0}] found rest
    return [lindex $rest 0]
}
proc get_clocks {args} { return [lindex $args end] }
proc all_inputs {} { return {} }
proc all_outputs {} { return {*} }
proc at_mean_arrival {clock} { return [list -clock $clock] }
proc set_driving_cell {args} {}
proc set_load {args} {
    lassign [options $args {-pin_load 0 -wire_load 0 -min 0 -max 0 -subtract_pin_load 0}] found rest
    lassign $rest value objects
    foreach object $objects { puts "load $object $value" }
}
proc set_timing_derate {args} {}
proc create_clock {args} {
    lassign [options $args {-name 1 -period 1 -waveform 1 -add 0}] found rest
    puts "clock [dict get $found -name] [dict get $found -period]"
}
proc set_clock_uncertainty {args} {
    lassign [options $args {-setup 0 -hold 0}] found rest
    foreach side {setup hold} {
        if {[dict exists $found -$side]} { puts "uncertainty $side [lindex $rest 0]" }
    }
}
proc set_case_analysis {args} {}
proc port_delay {direction words} {
    lassign [options $words {-clock 1 -reference_pin 1 -max 0 -min 0 -rise 0 -fall 0 -add_delay 0 -clock_fall 0}] found rest
    lassign $rest value objects
    foreach side {max min} {
        if {[dict exists $found -$side] || !([dict exists $found -max] || [dict exists $found -min])} {
            foreach object $objects { puts "$direction $object $side $value" }
        }
    }
}
proc set_input_delay {args} { port_delay input $args }
proc set_output_delay {args} { port_delay output $args }
rename source source_file
proc source {path} {}
source_file [lindex $argv 0]
"""


def read_budget(sdc, mode):
    environment = dict(os.environ, SIGNOFF_MODE=mode)
    try:
        result = subprocess.run(["tclsh", "/dev/stdin", sdc], input=SDC_STUB, env=environment,
                                capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"cannot evaluate {sdc}: {error}")
    if result.returncode != 0:
        fail(f"cannot evaluate {sdc} in mode {mode}: {result.stderr.strip()}")
    budget = {"period": None, "uncertainty": {}, "delays": [], "loads": []}
    for line in result.stdout.splitlines():
        words = line.split()
        if words[0] == "clock" and words[1] == "clk":
            budget["period"] = float(words[2])
        elif words[0] == "uncertainty":
            budget["uncertainty"][words[1]] = float(words[2])
        elif words[0] == "load":
            budget["loads"].append((pattern(words[1]), float(words[2])))
        elif words[0] in ("input", "output"):
            budget["delays"].append((words[0], pattern(words[1]), words[2], float(words[3])))
    if budget["period"] is None or set(budget["uncertainty"]) != {"setup", "hold"}:
        fail(f"{sdc}: no clock clk or no setup and hold uncertainty in mode {mode}")
    return budget


def pattern(text):
    return re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in text) + "$")


def port_budget(budget, direction, pin):
    found = {}
    for kind, regex, side, value in budget["delays"]:
        if kind == direction and regex.match(pin):
            found[side] = value
    return found


def port_load(budget, pin):
    found = None
    for regex, value in budget["loads"]:
        if regex.match(pin):
            found = value
    return found


# OUTPUT LOADS
# Each engine output's load in place, from loads.txt beside a report of the
# top, against the load that the engine's constraints give the output.
def check_loads(path, budget, ports):
    loads_path = os.path.join(os.path.dirname(path), "loads.txt")
    try:
        with open(loads_path) as handle:
            lines = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        fail(f"cannot read {loads_path}: {error}")
    found = {}
    for words in lines:
        if len(words) != 5:
            fail(f"{loads_path}: cannot parse {' '.join(words)}")
        try:
            found[(words[0], words[1])] = tuple(float(word) for word in words[2:])
        except ValueError:
            fail(f"{loads_path}: cannot parse {' '.join(words)}")
    rows = []
    violations = []
    for instance in INSTANCES:
        for pin, direction in ports:
            if direction != "output":
                continue
            limit = port_load(budget, pin)
            if limit is None:
                violations.append(f"UNBUDGETED load {instance}/{pin}: no set_load in the engine's constraints")
                continue
            if (instance, pin) not in found:
                violations.append(f"MISSING load {instance}/{pin}: no line in {loads_path}")
                continue
            wire, pins, load = found[(instance, pin)]
            rows.append((instance, pin, wire, pins, load, limit))
            if load > limit:
                violations.append(f"LOAD {instance}/{pin}: {load * 1000:.1f} fF in place against {limit * 1000:.1f} fF")
    return rows, violations


# ENGINE PORTS
def read_ports(netlist):
    try:
        text = open(netlist).read()
    except OSError as error:
        fail(str(error))
    module = re.search(r"^module bira_engine\b.*?^endmodule", text, re.S | re.M)
    if not module:
        fail(f"{netlist}: no module bira_engine")
    ports = []
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                                 module.group(0), re.M):
        if name == "clk":
            continue
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            ports += [(f"{name}[{bit}]", direction) for bit in range(low, high + 1)]
        else:
            ports.append((name, direction))
    if not ports:
        fail(f"{netlist}: no ports of bira_engine")
    return ports


# FLAT REPORT
def read_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(str(error))
    header = re.match(r"# corner (\w+) mode (\w+) period ([0-9.]+)$", lines[0]) if lines else None
    if not header or header.group(1) not in CHECKS:
        fail(f"{path}: no corner, mode and period in the first line")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != len(FIELDS):
            fail(f"{path}:{number}: {len(words)} fields, expected {len(FIELDS)}")
        row = dict(zip(FIELDS, words))
        if row["status"] == "timed":
            try:
                for name in ("slack", "arrival", "required", "launch", "capture", "clock_late", "clock_early",
                             "pin_late", "pin_early"):
                    row[name] = float(row[name])
            except ValueError:
                fail(f"{path}:{number}: a number does not parse")
        key = (row["instance"], row["pin"], row["check"])
        if key in rows and rows[key]["status"] == "timed" and row["status"] == "timed":
            fail(f"{path}:{number}: {' '.join(key)} is reported twice")
        if key not in rows or row["status"] == "unconstrained":
            rows[key] = row
    return header.group(1), header.group(2), float(header.group(3)), rows


# Each boundary path's slack is split at the time that the budget gives the
# pin: the top's margin before it and the engine's margin after it. On an
# output path the engine's margin compares two events behind its own clk pin,
# the launch and the mean, so the early and late arrivals at the pin are
# common to both and the mean is taken with the launch's one. The real path's
# common clock credit then stays with the top's capture.
def margins(row, period, budget, delay):
    spread = row["pin_late"] - row["pin_early"]
    arrival = row["arrival"]
    required = row["required"]
    if row["direction"] == "input" and row["check"] == "setup":
        boundary = row["capture"] - period + row["clock_late"] + delay
        return boundary - arrival, required - boundary, boundary
    if row["direction"] == "input":
        boundary = row["capture"] + row["clock_early"] + delay
        return arrival - boundary, boundary - required, boundary
    if row["check"] == "setup":
        boundary = row["launch"] + period + row["clock_early"] + spread - budget["uncertainty"]["setup"] - delay
        return required - boundary, boundary - arrival, boundary
    boundary = row["launch"] + row["clock_late"] - spread + budget["uncertainty"]["hold"] - delay
    return boundary - required, arrival - boundary, boundary


# The engine timed alone against its budget has its own slack at each port,
# and the engine's margin in place is compared with it. A negative change
# points at a driver, load or clock that differs from what the budget assumed.
def read_alone(paths):
    slacks = {}
    for path in paths:
        corner, mode, period, rows = read_report(path)
        for (instance, pin, check_type), row in rows.items():
            if row["status"] == "timed":
                slacks[(corner, mode, pin, check_type)] = row["slack"]
    return slacks


def check(path, sdc, ports, args, alone):
    corner, mode, period, rows = read_report(path)
    budget = read_budget(sdc, mode)
    if abs(budget["period"] - period) > TOLERANCE:
        fail(f"{path}: clk period {period} differs from the engine's {budget['period']} in mode {mode}")
    violations = []
    counts = {"timed": 0, "constant": 0, "unconnected": 0, "scan data": 0}
    worst = {}
    for instance in INSTANCES:
        for pin, direction in ports:
            for check_type in CHECKS[corner]:
                key = (instance, pin, check_type)
                where = f"{corner} {mode} {instance}/{pin} {check_type}"
                row = rows.get(key)
                if row is None:
                    violations.append(f"MISSING {where}: no line in the report")
                    continue
                if row["direction"] != direction:
                    violations.append(f"DIRECTION {where}: reported as {row['direction']}")
                    continue
                if row["status"] in ACCEPTED:
                    counts[row["status"]] += 1
                    continue
                if row["status"] != "timed":
                    violations.append(f"{row['status'].upper()} {where}: {row['startpoint']} to {row['endpoint']}")
                    continue

                # In func the top's segment after an engine chain starts at a
                # scan flop's SCD, and an engine chain starts at one too. SCD
                # captures only with scan_en = 1, so such a path must have
                # slack, but the budget is judged in shift.
                if mode == "func" and pin.startswith(("scan_out", "scan_in")) and row["endpoint"].endswith("/SCD"):
                    counts["scan data"] += 1
                    if row["slack"] < 0:
                        violations.append(f"SLACK {where}: {row['slack']:+.4f} ns from {row['startpoint']} to {row['endpoint']}")
                    continue
                counts["timed"] += 1

                sides = port_budget(budget, direction, pin)
                side = "max" if check_type == "setup" else "min"
                if side not in sides:
                    violations.append(f"UNBUDGETED {where}: no {side} {direction} delay in the engine's constraints")
                    continue
                delay = sides[side] - args.tighten if side == "max" else sides[side] + args.tighten
                expected = row["required"] - row["arrival"] if check_type == "setup" else row["arrival"] - row["required"]
                if abs(expected - row["slack"]) > 2 * TOLERANCE:
                    violations.append(f"INCONSISTENT {where}: slack {row['slack']:.4f} against arrival "
                                      f"{row['arrival']:.4f} and required {row['required']:.4f}")
                    continue

                top, engine, boundary = margins(row, period, budget, delay)
                label = f"{where}: arrival {row['arrival']:.4f} required {row['required']:.4f} " \
                        f"budget time {boundary:.4f} top {top:+.4f} engine {engine:+.4f} ns"
                if top < 0:
                    violations.append(f"TOP {label}")
                if engine < 0:
                    violations.append(f"ENGINE {label}")
                figures = [("slack", row["slack"]), ("top", top), ("engine", engine)]
                if (corner, mode, pin, check_type) in alone:
                    figures.append(("change", engine - alone[(corner, mode, pin, check_type)]))
                for name, value in figures:
                    entry = (check_type, name)
                    if entry not in worst or value < worst[entry][0]:
                        worst[entry] = (value, f"{instance}/{pin}")
    return corner, mode, counts, worst, violations


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="ports.txt of each flat timing run")
    parser.add_argument("--sdc", default="constraints/bira_engine.sdc")
    parser.add_argument("--engine-netlist", required=True)
    parser.add_argument("--alone", nargs="*", default=[], help="ports.txt of the engine timed alone")
    parser.add_argument("--tighten", type=float, default=0.0,
                        help="ns taken from the top's share of every port budget, to see the check fail")
    args = parser.parse_args()

    ports = read_ports(args.engine_netlist)
    alone = read_alone(args.alone)
    total = 0
    for path in args.reports:
        corner, mode, counts, worst, violations = check(path, args.sdc, ports, args, alone)
        for line in violations:
            print(line)
        total += len(violations)
        figures = ", ".join(f"{check_type} {name} {value:+.3f} ({pin})" for (check_type, name), (value, pin) in worst.items())
        print(f"{corner} {mode}: {counts['timed']} timed, {counts['constant']} constant, "
              f"{counts['unconnected']} unconnected, {counts['scan data']} scan data into SCD, "
              f"{len(violations)} violations; worst {figures}")
    # Loads are judged once, from the first report of the top.
    budget = read_budget(args.sdc, read_report(args.reports[0])[1])
    rows, violations = check_loads(args.reports[0], budget, ports)
    print("engine output loads in place (fF): instance pin wire pins load budget")
    for instance, pin, wire, pins, load, limit in rows:
        print(f"  {instance} {pin} {wire * 1000:.1f} {pins * 1000:.1f} {load * 1000:.1f} {limit * 1000:.1f}")
    for line in violations:
        print(line)
    total += len(violations)
    print(f"check_budget: {'FAIL' if total else 'PASS'}, {total} violations in {len(args.reports)} reports and the output loads")
    sys.exit(1 if total else 0)


if __name__ == "__main__":
    main()
