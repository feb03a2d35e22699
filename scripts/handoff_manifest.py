#!/usr/bin/env python3
import argparse
import csv
import datetime
import functools
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, SCRIPTS)
import check_budget

LEVELS = ["bira_engine", "bira_top"]
ROLES = ("slow", "typ", "fast")
SETUP_ROLE = "slow"


class HandoffError(Exception):
    pass


@functools.cache
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def utc(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S")


# CORNERS
# Sign-off names its corners like slow_1p08V_125C. The role is the first word,
# and the voltage and temperature are checked against each Liberty view.
def corner_conditions(name):
    match = re.search(r"_(\d+)p(\d+)V_(m?)(\d+)C$", name)
    if not match:
        raise HandoffError(f"corner {name}: no voltage and temperature in its name")
    volts = float(f"{match.group(1)}.{match.group(2)}")
    celsius = -float(match.group(4)) if match.group(3) else float(match.group(4))
    return volts, celsius


def signoff_corners(parasitics):
    found = {}
    for name in sorted(os.listdir(parasitics)) if os.path.isdir(parasitics) else []:
        if name.endswith(".spef"):
            corner = name[:-len(".spef")]
            found[corner.split("_")[0]] = corner
    return found


def check_liberty(path, corner):
    volts, celsius = corner_conditions(corner)
    with open(path) as stream:
        head = stream.read(4000)
    voltage = re.search(r"nom_voltage\s*:\s*(-?[0-9.]+)", head)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[0-9.]+)", head)
    if not voltage or not temperature:
        raise HandoffError(f"{path}: no nom_voltage or nom_temperature")
    if abs(float(voltage.group(1)) - volts) > 1e-6 or abs(float(temperature.group(1)) - celsius) > 1e-6:
        raise HandoffError(f"{path}: written at {voltage.group(1)} V and {temperature.group(1)} C, "
                           f"not at the {corner} corner")


def check_abstract(lef, deffile):
    with open(lef) as stream:
        size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", stream.read(), re.M)
    with open(deffile) as stream:
        head = stream.read(1 << 16)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", head)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head)
    if not size or not units or not die:
        raise HandoffError(f"cannot read the outline of {lef} or {deffile}")
    scale = float(units.group(1))
    width = (int(die.group(3)) - int(die.group(1))) / scale
    height = (int(die.group(4)) - int(die.group(2))) / scale
    if abs(float(size.group(1)) - width) > 0.001 or abs(float(size.group(2)) - height) > 0.001:
        raise HandoffError(f"{lef} is {size.group(1)} x {size.group(2)} um, "
                           f"but {deffile} is {width:.2f} x {height:.2f} um")


# PARASITICS
# Sign-off extracts once and writes each corner with its own capacitance unit,
# so the files are compared below their headers.
def spef_header(path):
    units = {}
    body = hashlib.sha256()
    with open(path, "rb") as stream:
        for line in stream:
            if line.startswith(b"*NAME_MAP") or line.startswith(b"*PORTS") or line.startswith(b"*D_NET"):
                body.update(line)
                break
            match = re.match(rb"\*([RC])_UNIT (\S+) (\S+)", line)
            if match:
                units[match.group(1).decode()] = f"{match.group(2).decode()} {match.group(3).decode()}"
        for block in iter(lambda: stream.read(1 << 20), b""):
            body.update(block)
    return units, body.hexdigest()


def spef_notes(level, corners, paths):
    typical = spef_header(paths["typ"])
    notes = {}
    for role in ROLES:
        units, body = spef_header(paths[role]) if role != "typ" else typical
        note = f"{corners[role]}, capacitance unit {units.get('C', '?')}, resistance unit {units.get('R', '?')}"
        if role != "typ" and body == typical[1]:
            note += ("; the typical extraction with its capacitance scaled by the unit, resistance as at typ, "
                     "since sign-off extracts once with one rule set")
        if level != "bira_engine":
            note += "; top nets only, read each engine's file under u_eng0 to u_eng3 (read_spef -path)"
        notes[role] = note
    return notes


# MODE CONSTRAINTS
# Each mode's constraints are those that sign-off wrote after reading the
# committed SDC in that mode. Only the reference pins of the port delays may
# differ between corners, because each session takes the register nearest
# its own mean clock arrival.
REFERENCE = re.compile(r" -reference_pin \[get_pins \{([^}]*)\}\]")
DELAY_CLOCK = re.compile(r"^set_(?:input|output)_delay .*?-clock \[get_clocks \{([^}]*)\}\]", re.M)
CASE = re.compile(r"^set_case_analysis (\S+) \[get_ports \{?([^}\]]+)\}?\]", re.M)


def reference_pins(text):
    pins = {}
    for line in text.splitlines():
        clock = DELAY_CLOCK.match(line)
        pin = REFERENCE.search(line)
        if clock and pin:
            pins.setdefault(clock.group(1), set()).add(pin.group(1))
    return pins


def body_without_references(text):
    lines = [line for line in text.splitlines() if not line.startswith("#")]
    return REFERENCE.sub("", "\n".join(lines))


# Sign-off writes its constraints in femtofarads, the unit of its session,
# with no units line. Loads are put back into the library's picofarads, and
# the file states its units, so that another session reads them as meant.
SCALE_TO_PF = {"fF": 1e-3, "pF": 1.0}
CAPACITANCE = re.compile(r"^set_(?:max_|min_)?capacitance|^set_wire_load|^set_port_fanout", re.M)
LOAD = re.compile(r"^(set_load (?:-pin_load |-wire_load )?)([-+0-9.eE]+)( .*)$")


def session_units(effective):
    script = os.path.join(os.path.dirname(effective), "sta.tcl")
    with open(script) as stream:
        match = re.search(r"set_cmd_units -time (\S+) -capacitance (\S+)", stream.read())
    if not match or match.group(1) != "ns" or match.group(2) not in SCALE_TO_PF:
        raise HandoffError(f"{script}: no time unit of ns and capacitance unit of fF or pF in its set_cmd_units")
    return SCALE_TO_PF[match.group(2)]


def in_picofarads(text, scale, path):
    if CAPACITANCE.search(text):
        raise HandoffError(f"{path}: a capacitance other than set_load, which the unit change does not cover")
    lines = []
    for line in text.splitlines():
        load = LOAD.match(line)
        lines.append(f"{load.group(1)}{float(load.group(2)) * scale:.6f}{load.group(3)}" if load else line)
    return "\n".join(lines) + "\n"


def mode_sdc(level, mode, main_mode, sdc_files, corners, effective, holds):
    texts = {}
    for role in ROLES:
        with open(effective[role]) as stream:
            texts[role] = in_picofarads(stream.read(), session_units(effective[role]), effective[role])
    for role in ROLES:
        if body_without_references(texts[role]) != body_without_references(texts[SETUP_ROLE]):
            raise HandoffError(f"{effective[role]} differs from {effective[SETUP_ROLE]} beyond the reference pins "
                               f"of the port delays")

    cases = {port: value for value, port in CASE.findall(texts[SETUP_ROLE])}
    added = []
    if mode == main_mode:
        for port, value in holds.items():
            if port in cases and cases[port] != str(value):
                raise HandoffError(f"{level} mode {mode}: the constraints hold {port} at {cases[port]}, "
                                   f"the inserted scan ports at {value}")
            if port not in cases:
                added.append((port, value))
                cases[port] = str(value)

    header = [
        "# Generated by scripts/handoff_manifest.py (make handoff). Do not edit.",
        f"# {level} in mode {mode}: {', '.join(sdc_files)} as the sign-off run read it on the",
        f"# routed layout at {corners[SETUP_ROLE]}, with every clock propagated.",
        "# Case analysis: " + (", ".join(f"{port} = {value}" for port, value in sorted(cases.items())) or "none"),
        "# Port delays count from the clock pin of the register nearest the mean clock",
        "# arrival. The sign-off session of each corner chose:",
    ]
    for role in ROLES:
        for clock, pins in sorted(reference_pins(texts[role]).items()):
            header.append(f"#   {corners[role]} {clock}: {', '.join(sorted(pins))}")
    lines = header + ["", "set_units -time ns -capacitance pF"] + texts[SETUP_ROLE].rstrip("\n").splitlines()
    if added:
        lines += ["", "# Held in functional mode as for the inserted scan logic at sign-off"]
        lines += [f"set_case_analysis {value} [get_ports {{{port}}}]" for port, value in added]
    return "\n".join(lines) + "\n"


# ENGINE BUDGET
def budget_rows(sdc, netlist, modes):
    ports = check_budget.read_ports(netlist)
    rows = []
    for mode in modes:
        budget = check_budget.read_budget(sdc, mode)
        period = budget["period"]
        groups = {}
        for pin, direction in ports:
            name = pin.split("[")[0]
            sides = check_budget.port_budget(budget, direction, pin)
            key = (name, direction, sides.get("max"), sides.get("min"))
            groups.setdefault(name, []).append(key)
        for name, keys in groups.items():
            for key in sorted(set(keys), key=keys.index):
                _, direction, most, least = key
                if most is None or least is None:
                    raise HandoffError(f"{sdc}: no max or min {direction} delay for {name} in mode {mode}")
                rows.append({
                    "port": name, "direction": direction, "width": keys.count(key), "mode": mode,
                    "period_ns": f"{period:g}", "max_delay_ns": f"{most:.3f}", "min_delay_ns": f"{least:.3f}",
                    "max_delay_pct": f"{100 * most / period:.1f}",
                })
    return rows


# INPUTS
def level_inputs(args, level):
    routed = args.engine_routed if level == "bira_engine" else args.top_routed
    signoff = os.path.join(args.signoff, level)
    config_path = f"signoff/{level}.toml"
    with open(config_path, "rb") as stream:
        config = tomllib.load(stream)
    modes = [entry["name"] for entry in config.get("mode", [])]
    sdc_files = sorted({path for entry in config.get("mode", []) for path in entry.get("sdc", [])})
    holds = {}
    for entry in config.get("inserted", []):
        holds.update({port: value for port, value in entry.get("hold", {}).items() if "/" not in port})
    corners = signoff_corners(os.path.join(signoff, "parasitics"))
    return routed, signoff, modes, sdc_files, holds, corners


def plan(args):
    files = []        # (destination, source, target, note, levels whose sign-off read it)
    generated = []    # (destination, builder, target, note)
    missing = []

    def need(path, target):
        if not os.path.isfile(path):
            missing.append(f"{path} ({'committed file' if target == 'committed' else 'make ' + target})")
        return path

    levels = {}
    for level in LEVELS:
        routed, signoff, modes, sdc_files, holds, corners = level_inputs(args, level)
        report = need(os.path.join(signoff, "report.json"), "signoff")
        levels[level] = {"signoff": signoff, "report": report, "modes": modes}
        route_target = {"bira_engine": "route-engine", "bira_top": "route-top"}[level]
        for role in ROLES:
            if role not in corners:
                missing.append(f"{signoff}/parasitics/{role}_*.spef, sign-off's {role} corner (make signoff)")
        if not modes:
            missing.append(f"a [[mode]] in signoff/{level}.toml")

        readers = tuple(LEVELS) if level == "bira_engine" else (level,)
        files.append((f"{level}/{level}.gds", need(f"{routed}/6_final.gds", route_target), route_target,
                      "stream of the routed layout, memories merged" +
                      (", engines included" if level != "bira_engine" else ""), readers))
        files.append((f"{level}/{level}.def", need(f"{routed}/6_final.def", route_target), route_target,
                      "routed layout that sign-off read", (level,)))
        files.append((f"{level}/{level}.v", need(f"{signoff}/layout/final.v", "signoff"), "signoff",
                      "final netlist as sign-off wrote it from the routed DEF, with the antenna diodes "
                      "whose pins the parasitics hold (the flow's 6_final.v leaves them out)", None))
        files.append((f"{level}/{level}.pg.v", need(f"{signoff}/layout/final.pg.v", "signoff"), "signoff",
                      "the same netlist with supply pins", None))
        files.append((f"{level}/{level}_signoff.json", report, "signoff", "sign-off report", None))

        spef = {role: need(f"{signoff}/parasitics/{corners[role]}.spef", "signoff")
                for role in ROLES if role in corners}
        for role, path in spef.items():
            files.append((f"{level}/{level}_{role}.spef", path, "signoff", f"spef:{level}:{role}", None))

        for mode in modes:
            effective = {role: need(f"{signoff}/timing/{mode}/{corners[role]}/effective.sdc", "signoff")
                         for role in ROLES if role in corners}
            generated.append((f"{level}/{level}_{mode}.sdc",
                              ("sdc", level, mode, modes[0], sdc_files, corners, effective, holds),
                              "handoff", f"constraints of mode {mode}, generated"))

        if level == "bira_engine":
            files.append(("bira_engine/bira_engine.lef", need(f"{routed}/bira_engine.lef", route_target),
                          route_target, "abstract of the routed engine", (LEVELS[1],)))
            for role in ROLES:
                note = f"timing model at {corners.get(role, role)}, from the routed engine's parasitics, " \
                       f"written without port drivers"
                files.append((f"bira_engine/bira_engine_{role}.lib",
                              need(f"{routed}/bira_engine_{role}.lib", route_target), route_target, note,
                              (LEVELS[1],)))
        for sdc in sdc_files:
            levels[level].setdefault("sdc", []).append(need(sdc, "committed"))

    # Engine budget and flat timing
    budget_sdc = need("constraints/bira_engine.sdc", "committed")
    files.append(("budget/bira_engine.sdc", budget_sdc, "committed",
                  "the engine's port budget as the flow and the budget check read it; its delays count from "
                  "at_mean_arrival of the sign-off helper, and bira_engine_budget.csv gives them in ns", None))
    files.append(("budget/budgets.rst", need("doc/budgets.rst", "committed"), "committed",
                  "the budget rule and its derivation", None))
    generated.append(("budget/bira_engine_budget.csv", ("budget", budget_sdc, args.flat_engine_netlist,
                                                        levels["bira_engine"]["modes"]),
                      "handoff", "every engine port's delays, evaluated from budget/bira_engine.sdc"))

    flat_inputs = [need(path, "route-top") for path in args.flat_inputs]
    for report in args.flat_top + args.flat_engine:
        folder = os.path.dirname(report)
        name = os.path.basename(folder)
        for part in ("ports.txt", "groups.txt", "report.txt"):
            files.append((f"flat/{name}/{part}", need(os.path.join(folder, part), "flat-timing"), "flat-timing",
                          f"flat:{name}", None))
    files.append(("flat/flat_timing.rst", need("doc/flat_timing.rst", "committed"), "committed",
                  "how the flat runs and the budget check read and judge", None))
    generated.append(("flat/check_budget.txt", ("check", args.flat_engine_netlist, args.flat_top, args.flat_engine),
                      "handoff", "the budget check's report over the six top runs"))
    files.append(("integration.rst", need("doc/integration.rst", "committed"), "committed",
                  "integration notes", None))

    if missing:
        raise HandoffError("missing inputs, nothing handed off:\n  " + "\n  ".join(missing))
    return levels, files, generated, flat_inputs


# SIGN-OFF AGREEMENT
# Every layout file and view that a sign-off run read must be the one handed
# off, or the netlists and parasitics of that run describe another layout.
def judge(levels, files, allow):
    verdicts = {}
    periods = {}
    read = {}
    for level, info in levels.items():
        with open(info["report"]) as stream:
            report = json.load(stream)
        if "verdict" not in report or "inputs" not in report:
            raise HandoffError(f"{info['report']}: no verdict or inputs, the sign-off run did not finish")
        verdicts[level] = report["verdict"]
        if "period_ns" not in report.get("figures", {}):
            raise HandoffError(f"{info['report']}: no period_ns figure")
        periods[level] = report["figures"]["period_ns"]
        read[level] = {os.path.normpath(path): digest for path, digest in report["inputs"].items()}

    unjudged = {}
    checks = [(source, level) for _, source, _, _, readers in files for level in readers or ()]
    checks += [(sdc, level) for level, info in levels.items() for sdc in info.get("sdc", [])]
    for source, level in checks:
        path = os.path.normpath(source)
        if path not in read[level]:
            why = f"not read by the sign-off run of {level}"
        elif read[level][path] != sha256(source):
            why = f"changed since the sign-off run of {level} read it"
        else:
            continue
        unjudged[source] = f"{unjudged[source]}, {why}" if source in unjudged else why
    if unjudged and not allow:
        lines = [f"{path}: {why}" for path, why in unjudged.items()]
        raise HandoffError("the layout is not the one that sign-off judged; run the sign-off command again "
                           "(make signoff), or set HANDOFF_UNJUDGED=allow to hand it off marked as such:\n  "
                           + "\n  ".join(lines))
    return verdicts, periods, unjudged


def check_flat_age(files, flat_inputs, allow):
    newest = max(os.path.getmtime(path) for path in flat_inputs)
    stale = sorted({os.path.dirname(source) for _, source, target, _, _ in files
                    if target == "flat-timing" and os.path.getmtime(source) < newest})
    if stale and not allow:
        raise HandoffError("flat timing is older than the routed netlists or parasitics that it reads; "
                           "run make check-budget again:\n  " + "\n  ".join(stale))
    return set(stale)


# MANIFEST
class Provenance:
    def __init__(self):
        self.head = git("rev-parse", "HEAD")
        self.head_time = int(git("log", "-1", "--format=%ct", "HEAD"))
        self.dirty = bool(git("status", "--porcelain", "--untracked-files=no"))

    def built(self, path, target):
        if target == "committed":
            commit = git("log", "-1", "--format=%H", "--", path) or "not committed"
            tree = "dirty" if git("status", "--porcelain", "--", path) else "clean"
            return commit, tree
        when = os.path.getmtime(path)
        if when >= self.head_time:
            return self.head, "dirty" if self.dirty else "clean"
        commit = git("log", "-1", "--format=%H", f"--before={int(when)}", "HEAD")
        return commit or "unknown", "unknown"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--engine-routed", required=True)
    parser.add_argument("--top-routed", required=True)
    parser.add_argument("--flat-engine-netlist", required=True)
    parser.add_argument("--flat-inputs", nargs="+", required=True, help="files that the flat runs read")
    parser.add_argument("--flat-top", nargs="+", required=True, help="ports.txt of each flat run of the top")
    parser.add_argument("--flat-engine", nargs="+", required=True, help="ports.txt of each run of the engine alone")
    parser.add_argument("--release", required=True, help="release that the views make up")
    parser.add_argument("--allow-unjudged", action="store_true")
    args = parser.parse_args()

    out = os.path.normpath(args.out)
    partial = out + ".partial"
    for folder in (out, partial):
        shutil.rmtree(folder, ignore_errors=True)

    try:
        levels, files, generated, flat_inputs = plan(args)
        verdicts, periods, unjudged = judge(levels, files, args.allow_unjudged)
        stale = check_flat_age(files, flat_inputs, args.allow_unjudged)
        engine_corners = level_inputs(args, "bira_engine")[5]
        for role in ROLES:
            check_liberty(f"{args.engine_routed}/bira_engine_{role}.lib", engine_corners[role])
        check_abstract(f"{args.engine_routed}/bira_engine.lef", f"{args.engine_routed}/6_final.def")

        # Netlists, parasitics and constraints of a sign-off run that read
        # another DEF belong to that earlier layout.
        earlier = {level for level in LEVELS
                   if any(destination == f"{level}/{level}.def" and source in unjudged
                          for destination, source, _, _, _ in files)}
        earlier_note = "; FROM AN EARLIER LAYOUT: the sign-off run read another DEF than the one handed off"

        provenance = Provenance()
        rows = []
        spef_paths = {}
        for destination, source, target, note, _ in files:
            if note.startswith("spef:"):
                _, level, role = note.split(":")
                spef_paths.setdefault(level, {})[role] = (destination, source)
        spef_text = {}
        for level, paths in spef_paths.items():
            _, _, _, _, _, corners = level_inputs(args, level)
            for role, text in spef_notes(level, corners, {role: source for role, (_, source) in paths.items()}).items():
                spef_text[paths[role][0]] = text

        # Copied files
        for destination, source, target, note, _ in files:
            path = os.path.join(partial, destination)
            os.makedirs(os.path.dirname(path), exist_ok=True)
            shutil.copy2(source, path)
            if note.startswith("spef:"):
                note = spef_text[destination]
            elif note.startswith("flat:"):
                note = f"flat timing run {note[5:]}"
            elif destination.endswith("_signoff.json"):
                note = f"sign-off report, verdict {verdicts[destination.split('/')[0]]}"
            if source in unjudged:
                note += f"; NOT JUDGED: {unjudged[source]}"
            if os.path.dirname(source) in stale:
                note += "; OLDER than the routed netlists or parasitics that it reads"
            if target == "signoff" and destination.split("/")[0] in earlier:
                note += earlier_note
            commit, tree = provenance.built(source, target)
            rows.append({"file": destination, "target": target, "commit": commit, "tree": tree,
                         "built_utc": utc(os.path.getmtime(source)), "sha256": sha256(source), "note": note})

        # Generated files
        for destination, recipe, target, note in generated:
            path = os.path.join(partial, destination)
            os.makedirs(os.path.dirname(path), exist_ok=True)
            if recipe[0] == "sdc":
                text = mode_sdc(*recipe[1:])
                if recipe[1] in earlier:
                    note += earlier_note
            elif recipe[0] == "budget":
                table = budget_rows(*recipe[1:])
                with open(path, "w", newline="") as stream:
                    writer = csv.DictWriter(stream, fieldnames=list(table[0]))
                    writer.writeheader()
                    writer.writerows(table)
                text = None
            else:
                _, netlist, top_reports, engine_reports = recipe
                result = subprocess.run([sys.executable, os.path.join(SCRIPTS, "check_budget.py"),
                                         "--engine-netlist", netlist, *top_reports, "--alone", *engine_reports],
                                        capture_output=True, text=True)
                if result.returncode not in (0, 1):
                    raise HandoffError(f"the budget check could not run:\n{result.stderr.strip()}")
                text = result.stdout + result.stderr
                note += ", PASS" if result.returncode == 0 else ", FAIL"
            if text is not None:
                with open(path, "w") as stream:
                    stream.write(text)
            rows.append({"file": destination, "target": target, "commit": provenance.head,
                         "tree": "dirty" if provenance.dirty else "clean",
                         "built_utc": utc(os.path.getmtime(path)), "sha256": sha256(path), "note": note})

        # Release
        path = os.path.join(partial, "RELEASE")
        with open(path, "w") as stream:
            stream.write(f"Limestone-BIRA release {args.release}\n"
                         f"levels: {', '.join(f'{level} {verdicts[level]}' for level in LEVELS)}\n"
                         f"clk period: {', '.join(f'{level} {periods[level]:.2f} ns' for level in LEVELS)}\n"
                         f"commit: {provenance.head}{' with uncommitted changes' if provenance.dirty else ''}\n")
        rows.append({"file": "RELEASE", "target": "handoff", "commit": provenance.head,
                     "tree": "dirty" if provenance.dirty else "clean", "built_utc": utc(os.path.getmtime(path)),
                     "sha256": sha256(path), "note": f"release {args.release}, the levels, their verdicts and clk periods"})

        with open(os.path.join(partial, "manifest.csv"), "w", newline="") as stream:
            writer = csv.DictWriter(stream, fieldnames=list(rows[0]))
            writer.writeheader()
            writer.writerows(sorted(rows, key=lambda row: row["file"]))
        os.rename(partial, out)
    except (HandoffError, OSError, subprocess.CalledProcessError, tomllib.TOMLDecodeError) as error:
        shutil.rmtree(partial, ignore_errors=True)
        print(f"handoff: {error}", file=sys.stderr)
        sys.exit(1)
    except BaseException:
        shutil.rmtree(partial, ignore_errors=True)
        raise

    print(f"handoff: release {args.release}, {len(rows)} files in {out}, commit {provenance.head}"
          f"{' with uncommitted changes' if provenance.dirty else ''}")
    for level in LEVELS:
        print(f"handoff: sign-off of {level} {verdicts[level]}")
    for source, why in unjudged.items():
        print(f"handoff: NOT JUDGED {source}: {why}")
    for folder in sorted(stale):
        print(f"handoff: OLDER than its inputs {folder}")


if __name__ == "__main__":
    main()
