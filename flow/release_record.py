#!/usr/bin/env python3
"""Writes runs/release.rst, the record of one `make signoff` run, against the exit criteria of the requirements.

Usage: flow/release_record.py [--release DIR] [--signoff DIR] [--out FILE]

DIR of --release is what flow/release.mk writes (run.env, steps.tsv and each check's log; default build/release);
--signoff holds each level's sign-off output (default build/signoff). An input that is missing or cannot be read
is written as MISSING, and the script then exits non-zero.
"""
import argparse
import json
import os
import re
import sys

LEVELS = ["dft_bank", "bateleur_dcr"]
MODES = ["func", "shift", "capture"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
TIMING_CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]
# The specification's bars at the slow corner, as checks/clock_flat.py judges them.
INSERTION_NS = 3.5
SKEW_NS = 0.6
SPACING_TOLERANCE = 0.02
PERIODS_NS = {"CLK_CORE": 8.51, "CLK_SMP": 10.0}

missing = []


def lack(item):
    missing.append(item)
    return f"MISSING ({item})"


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            text = str(cell) if str(cell) else "-"
            lines.append(f"   {'*' if index == 0 else ' '} - {text}")
    return lines + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def read_lines(path):
    if not os.path.isfile(path):
        return None
    with open(path, errors="replace") as handle:
        return handle.read().splitlines()


def verdict_line(lines, name):
    """The last PASS or FAIL line of a check's log."""
    found = [line for line in lines if re.match(rf"^(PASS|FAIL) {name}\b", line)]
    return found[-1] if found else None


# RUN
def run_facts(release):
    facts = {}
    lines = read_lines(os.path.join(release, "run.env"))
    if lines is None:
        return None
    for line in lines:
        if "=" in line:
            key, value = line.split("=", 1)
            facts[key.strip()] = value.strip()
    return facts


def steps(release):
    lines = read_lines(os.path.join(release, "steps.tsv"))
    if lines is None:
        return None
    rows = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) < 5:
            continue
        rows.append(fields[:5])
    return rows


# EXIT CRITERION 1: SIGN-OFF IN EVERY MODE
def item_state(item):
    if item["status"] in ("pass", "n/a"):
        return "pass"
    return "open" if item.get("pending") else "fail"


def level_modes(signoff, level):
    """Per mode, and for the items that no mode names: state, failing items and item count."""
    path = os.path.join(signoff, level, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
        checks = report["checks"]
        verdict = report["verdict"]
    except (OSError, ValueError, KeyError):
        return None, None, None
    groups = {mode: [] for mode in MODES + ["other"]}
    for check, data in checks.items():
        items = data.get("items", [])
        if not items and data.get("status") not in ("pass", "n/a"):
            items = [{"name": "", "status": data.get("status"), "text": "no items", "pending": None}]
        for item in items:
            parts = item["name"].split("/")
            modes = [mode for mode in MODES if mode in parts]
            for mode in modes or ["other"]:
                groups[mode].append((f"{check}:{item['name']}", item_state(item), item.get("text", "")))
    summary = {}
    for mode, items in groups.items():
        if not items and mode != "other":
            summary[mode] = None
            continue
        failing = [entry for entry in items if entry[1] == "fail"]
        pending = [entry for entry in items if entry[1] == "open"]
        state = "FAIL" if failing else "OPEN" if pending else "PASS"
        summary[mode] = (state, failing, pending, len(items))
    return verdict, summary, report.get("not_run", [])


def criterion_signoff(signoff):
    lines = heading("Exit criterion 1: signed off in every mode", "=") + [
             "Each level's sign-off items are grouped by the mode that their name holds; items that name no mode "
             "(design, bench, layout, DRC, LVS and the like) hold for every mode and are shown apart. "
             "OPEN means that every failing item stands in ``signoff/pending``; only PASS is signed off.", ""]
    rows = []
    details = []
    met = True
    for level in LEVELS:
        verdict, summary, not_run = level_modes(signoff, level)
        if summary is None:
            rows.append([f"``{level}``"] + [lack(f"{level}/report.json")] * 5)
            met = False
            continue
        cells = []
        for mode in MODES + ["other"]:
            entry = summary.get(mode)
            if entry is None:
                cells.append(lack(f"{level}/report.json has no item of mode {mode}"))
                met = False
                continue
            state, failing, pending, count = entry
            met = met and state == "PASS"
            cells.append(f"{state} ({count} items, {len(failing)} failing, {len(pending)} pending)")
            for name, _, text in failing:
                details.append(f"* ``{level}`` {mode}: ``{name}``: {text.splitlines()[0] if text else ''}")
        rows.append([f"``{level}``"] + cells + [f"SIGNOFF {verdict}" + (f", not run: {', '.join(not_run)}" if not_run else "")])
        met = met and verdict == "PASS"
    lines += table(["level", "func", "shift", "capture", "no mode", "run"], rows, [12, 17, 17, 17, 17, 20])
    if details:
        lines += ["Failing items that are not pending:", ""] + details + [""]
    lines += [f"Criterion 1 is {'met' if met else 'not met'}.", ""]
    return lines, met


# EXIT CRITERION 2: TWO PULSES AND CLOCK-GATING CHECKS
def two_pulse(release):
    lines = heading("Two pulses per capture on the final netlist", "-")
    log = read_lines(os.path.join(release, "two_pulse.log"))
    if log is None:
        return lines + [lack("two_pulse.log"), ""], False
    verdict = verdict_line(log, "two_pulse")
    if verdict is None:
        return lines + [lack("two_pulse.log has no PASS or FAIL line"), ""], False
    rows = []
    stray = []
    counts = {}
    for line in log:
        found = re.match(r"^\s+(slow|fast) (\S+) capture (\d+): first pulse ([\d.]+) ns after the fall, spacing ([\d.]+) ns, "
                         r"width ([\d.]+) ns(?:; at the sink ([+-][\d.]+) ns, spacing ([\d.]+) ns)?", line)
        if found:
            corner, clock, capture, delay, spacing, width, sink, sink_spacing = found.groups()
            period = PERIODS_NS.get(clock)
            error = f"{(float(spacing) - period) / period * 100:+.2f}%" if period else "MISSING period"
            rows.append([corner, clock, capture, "2", delay, spacing, f"{period}", error, width,
                         f"{sink_spacing} ({sink} ns)" if sink else "no sink probe"])
            counts[(corner, clock)] = counts.get((corner, clock), 0) + 1
            continue
        found = re.match(r"^\s+(slow|fast) (\S+) (?:controller|at \S+): capture (\d+): (\d+) pulses after", line)
        if found:
            corner, clock, capture, pulses = found.groups()
            rows.append([corner, clock, capture, pulses, "", "", f"{PERIODS_NS.get(clock)}", "", "", ""])
            continue
        if "stray rises" in line or "rises passed" in line:
            stray.append(line.strip())
    if not rows:
        return lines + [lack("two_pulse.log has no capture rows"), f"``{verdict}``", ""], False
    lines += table(["corner", "controller", "capture", "pulses", "first after SCAN_EN falls (ns)", "spacing (ns)",
                    "period (ns)", "spacing error", "width (ns)", "spacing at a sink (delay)"], rows)
    outside = ("none: every functional and SCAN_CLK rise outside the captures passed once and no other rise came "
               "(``func and shift followed``)" if verdict.startswith("PASS") and not stray
               else "; ".join(stray) if stray else "not stated by the check")
    lines += [f"Pulses outside a capture: {outside}.", "", "The check's verdict::", "", f"    {verdict}", ""]
    return lines, verdict.startswith("PASS")


def sta_facts(path):
    """Clock-gate masters, instances per master, slack rows and case analysis of one sign-off timing session."""
    gate_masters = set()
    instances = {}
    slacks = []
    cases = []
    with open(path, errors="replace") as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "cell_arc" and len(fields) >= 5 and fields[2] == "setup" and fields[3] == "CLK" and fields[4] == "GATE":
                gate_masters.add(fields[1])
            elif kind == "cell" and len(fields) >= 4:
                instances[fields[1]] = fields[3:]
            elif kind == "slack" and len(fields) >= 7:
                slacks.append((fields[1], fields[2], float(fields[4]), fields[5], fields[6]))
            elif kind == "sdc" and len(fields) >= 4 and fields[1] == "set_case_analysis":
                cases.append((fields[2], fields[3]))
    gates = {name: master for master in gate_masters for name in instances.get(master, [])}
    return gates, instances, slacks, cases


def clock_muxes(report_paths):
    """Multiplexer cells on the capture clock paths of sign-off's path reports."""
    muxes = {}
    for path in report_paths:
        lines = read_lines(path) or []
        in_clock = after_arrival = False
        for line in lines:
            if "data arrival time" in line:
                after_arrival = True
            elif after_arrival and re.search(r"clock \S+ \((rise|fall) edge\)", line):
                in_clock = True
            elif in_clock and re.search(r"clock uncertainty|clock reconvergence|library |data required time", line):
                in_clock = after_arrival = False
            elif line.startswith("Startpoint:"):
                in_clock = after_arrival = False
            elif in_clock:
                found = re.search(r"[\^v] (\S+)/\w+ \((sg13g2_mux\w+)\)", line)
                if found:
                    muxes[found.group(1)] = found.group(2)
    return muxes


def gating_paths(path):
    """Endpoints of the clock gating checks that a path report shows, with their slack."""
    lines = read_lines(path) or []
    found = []
    endpoint = None
    for index, line in enumerate(lines):
        if line.startswith("Endpoint:"):
            text = line + " " + (lines[index + 1] if index + 1 < len(lines) else "")
            endpoint = line.split()[1] if "gating-check" in text else None
        elif endpoint and re.search(r"slack \((MET|VIOLATED)\)", line):
            found.append((endpoint, float(line.split()[0])))
            endpoint = None
    return found


def gating(signoff):
    lines = heading("Clock-gating checks of static timing", "-") + [
             "Read from each sign-off timing session: the slack of every setup and hold check at a clock gate's "
             "``GATE`` pin (``timing/MODE/CORNER/sta.tsv``, one row per endpoint), the gates by their Liberty arcs "
             "(a setup check from ``CLK`` to ``GATE``), and the gating-check paths that ``setup.rpt`` and "
             "``hold.rpt`` show. The clock multiplexers are the multiplexer cells on the capture clock paths of those "
             "reports.", ""]
    rows = []
    met = True
    listing = []
    for level in LEVELS:
        all_gates = {}
        checked = {}
        muxes = {}
        mode_cases = {}
        mux_checks = {}
        for mode in MODES:
            for corner in CORNERS:
                folder = os.path.join(signoff, level, "timing", mode, corner)
                tsv = os.path.join(folder, "sta.tsv")
                setup_rpt = os.path.join(folder, "setup.rpt")
                hold_rpt = os.path.join(folder, "hold.rpt")
                absent = [name for name in (tsv, setup_rpt, hold_rpt) if not os.path.isfile(name)]
                if absent:
                    rows.append([f"``{level}``", mode, corner, lack(", ".join(os.path.relpath(name, signoff) for name in absent)),
                                 "", "", ""])
                    met = False
                    continue
                gates, _, slacks, cases = sta_facts(tsv)
                if not gates:
                    rows.append([f"``{level}``", mode, corner, lack(f"{level} {mode} {corner}: no clock gate in sta.tsv"),
                                 "", "", ""])
                    met = False
                    continue
                all_gates.update(gates)
                found = {name: master for name, master in clock_muxes([setup_rpt, hold_rpt]).items()}
                muxes.update(found)
                mode_cases.setdefault(mode, cases)
                for name in muxes:
                    mux_checks[name] = mux_checks.get(name, 0) + sum(
                        1 for row in slacks if row[3].startswith(f"{name}/"))
                at_gates = [row for row in slacks if row[3].endswith("/GATE") and row[3][:-5] in gates]
                for row in at_gates:
                    checked.setdefault(row[3][:-5], set()).add(mode)
                setup = [row for row in at_gates if row[1] == "setup"]
                hold = [row for row in at_gates if row[1] == "hold"]
                failing = [row for row in at_gates if row[2] < 0]
                met = met and not failing and bool(at_gates)

                def worst(group):
                    if not group:
                        return "no check"
                    row = min(group, key=lambda entry: entry[2])
                    return f"{row[2]:+.3f} ns at ``{row[3][:-5]}``"
                shown = gating_paths(setup_rpt) + gating_paths(hold_rpt)
                rows.append([f"``{level}``", mode, corner,
                             f"{len({row[3] for row in at_gates})} gates, {len(setup)} setup and {len(hold)} hold checks",
                             worst(setup), worst(hold),
                             f"{len(failing)}" + (f" ({', '.join(f'``{name}``' for name in sorted({row[3][:-5] for row in failing})[:4])})" if failing else "")
                             + f"; reports show {len(shown)}"])
        if all_gates:
            masters = {}
            for name, master in all_gates.items():
                masters.setdefault(master, []).append(name)
            for master, names in sorted(masters.items()):
                named = sorted(names, key=lambda name: (name.startswith("_") or name.startswith("clone"), name))
                unchecked = [name for name in named if name not in checked]
                listing.append(f"* ``{level}``, {len(names)} ``{master}``: " + ", ".join(f"``{name}``" for name in named)
                               + (f". Without a check in any mode: {', '.join(unchecked)}" if unchecked else ""))
            partial = {name: sorted(modes) for name, modes in checked.items() if len(modes) < len(MODES)}
            if partial:
                listing.append(f"* ``{level}``, gates without a gating check in some modes (the modes with one in "
                               f"brackets): "
                               + ", ".join(f"``{name}`` ({', '.join(modes)})" for name, modes in sorted(partial.items())))
        for name, master in sorted(muxes.items()):
            selects = []
            for mode in MODES:
                cases = mode_cases.get(mode, [])
                on_pin = [value for value, target in cases if target == f"pins:{name}/S"]
                ports = ", ".join(f"{target[6:]} {value}" for value, target in cases if target.startswith("ports:"))
                selects.append(f"{mode}: S = {on_pin[0]} by case analysis" if on_pin
                               else f"{mode}: no case analysis on S, ports {ports or 'free'}")
            listing.append(f"* ``{level}``, clock multiplexer ``{name}`` (``{master}``): {mux_checks.get(name, 0)} timing "
                           f"checks end at its pins; select in each mode: " + "; ".join(selects))
    lines += table(["level", "mode", "corner", "checks", "worst setup", "worst hold", "failing; gating paths in the reports"],
                   rows, [10, 8, 14, 20, 18, 18, 12])
    lines += ["Gates and multiplexers:", ""] + listing + [""]
    lines += ["OpenSTA checks clock gating at the integrated gates (Liberty setup and hold arcs from ``CLK`` to ``GATE``). "
              "It infers no gating check on a multiplexer, so the multiplexers' select changes are covered by the "
              "two-pulse simulation above, not by static timing.", ""]
    return lines, met


# EXIT CRITERION 3: SKEW AND INSERTION
def clock_flat(release):
    lines = heading("Exit criterion 3: skew and insertion per domain and mode", "=") + [
             f"From ``checks/clock_flat.py`` over both final netlists and their sign-off SPEFs, from the pads. The bars "
             f"({INSERTION_NS} ns insertion, {SKEW_NS} ns skew) hold at the slow corner; fast is shown for reference.", ""]
    log = read_lines(os.path.join(release, "clock_flat.log"))
    if log is None:
        return lines + [lack("clock_flat.log"), ""], False
    verdict = verdict_line(log, "clock_flat")
    rows = []
    seen = set()
    met = True
    for line in log:
        found = re.match(r"^\s+(\w+) (slow|fast) (\S+): (\d+) sinks, insertion ([\d.-]+) to ([\d.-]+) ns, skew ([\d.-]+) ns", line)
        if not found:
            continue
        mode, corner, clock, sinks, low, high, skew = found.groups()
        seen.add(mode)
        judged = ""
        if corner == "slow":
            ok = float(high) <= INSERTION_NS and float(skew) <= SKEW_NS
            met = met and ok
            judged = "met" if ok else "missed"
        rows.append([mode, clock, corner, sinks, f"{low} to {high}", skew, judged])
    for mode in MODES:
        if mode not in seen:
            rows.append([mode, "", "", lack(f"clock_flat.log has no row of mode {mode}"), "", "", ""])
            met = False
    if verdict is None:
        lines.append(lack("clock_flat.log has no PASS or FAIL line"))
        met = False
    lines += table(["mode", "domain", "corner", "sinks", "insertion (ns)", "skew (ns)", "bars at slow"], rows)
    if verdict:
        lines += ["The check's verdict::", "", f"    {verdict}", ""]
    lines += ["In shift, the rows of CLK_CORE and CLK_SMP are the controllers' own registers, which count the "
              "functional clock and stay off SCAN_CLK.", "",
              f"Criterion 3 is {'met' if met else 'not met'}.", ""]
    return lines, met


def metal_eco(build, signoff):
    """Release 1.2: the base against release 1.1, the patch and its proof, the ECO stage's checks, the masks that
    changed and sign-off's frozen figures. Each part is read from the file that its step writes."""
    out = heading("Release 1.2: the metal-only ECO on release 1.1's die", "=")
    ok = True

    def excerpt(title, path, select=None):
        nonlocal ok
        lines = read_lines(path)
        if lines is None:
            ok = False
            return [f"{title}: {lack(path)}", ""]
        chosen = [line for line in lines if select is None or select(line)]
        if not chosen:
            ok = False
            return [f"{title}: {lack(path + ' (no line of the expected kind)')}", ""]
        return [f"{title} (``{path}``)::", ""] + [f"    {line}" for line in chosen] + [""]

    out += excerpt("Base: the unpacked die database and its DEF and netlist against release/1_1/MANIFEST",
                   os.path.join(build, "die", "reports", "1_1_base.txt"), lambda l: l.startswith(("PASS", "FAIL")))
    out += excerpt("Bank: rebuilt from the same RTL and flow, against release/1_1/MANIFEST",
                   os.path.join(build, "bank", "reports", "1_1_base.txt"), lambda l: l.startswith(("PASS", "FAIL")))
    out += excerpt("Patch (flow/eco_patch.py)", os.path.join(build, "die", "6_1_patch.log"),
                   lambda l: l.startswith(("registers:", "changed next state", "new registers", "PASS", "FAIL", "patch:"))
                   or "form taken" in l)
    out += excerpt("Spares used", os.path.join(build, "die", "reports", "6_1_patch_table.txt"))
    out += excerpt("ECO stage (flow/eco_metal.tcl)", os.path.join(build, "die", "reports", "6_2_metal.txt"),
                   lambda l: l.strip().startswith(("PASS", "FAIL")) or "rerouted" in l.lower())
    out += excerpt("Masks (flow/mask_diff.py, release 1.1's die GDS against this one)",
                   os.path.join(build, "die", "reports", "6_2_metal_masks.txt"),
                   lambda l: " changed" in l or l.startswith(("masks changed", "FAIL")))
    path = os.path.join(signoff, "bateleur_dcr", "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
        names = ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted")
        frozen = {key: value for key, value in report.get("figures", {}).items()
                  if any(key == name or key.endswith("_" + name) for name in names)}
        if not frozen:
            ok = False
            out += [f"Sign-off's frozen figures: {lack(path + ' has no frozen figures')}", ""]
        else:
            out += ["Sign-off's frozen figures (bateleur_dcr): " + ", ".join(f"{k} {v:g}" for k, v in sorted(frozen.items())), ""]
    except (OSError, ValueError):
        ok = False
        out += [f"Sign-off's frozen figures: {lack(path)}", ""]
    return out, ok


def main():
    parser = argparse.ArgumentParser(description="Record of one make signoff run against the exit criteria.")
    parser.add_argument("--release", default=os.path.join("build", "release"))
    parser.add_argument("--signoff", default=os.path.join("build", "signoff"))
    parser.add_argument("--out", default=os.path.join("runs", "release.rst"))
    parser.add_argument("--metal-eco", action="store_true",
                        help="add the section of release 1.2's metal-only ECO (make signoff at commit 8c0c0d4)")
    args = parser.parse_args()

    facts = run_facts(args.release)
    if facts is None:
        facts = {}
        lack("run.env")

    def fact(key):
        return facts.get(key) or lack(f"run.env has no {key}")

    commit = fact("COMMIT")
    changed = fact("CHANGED")
    out = ["..", f"   Generated by flow/release_record.py at commit {commit} from build/release and build/signoff, the "
           "outputs of ``make signoff``. Do not edit: run ``make signoff`` again.", "",
           "===========", "Release run", "===========", ""]
    out += [f"Commit {commit}, with {changed} tracked files changed against it. "
            f"Threads per tool (THREADS): {fact('THREADS')}. "
            f"Wall time {fact('WALL_S')} s, from {fact('START')} to {fact('END')}.", ""]

    rows = steps(args.release)
    out += heading("Steps", "=")
    if rows is None:
        out += [lack("steps.tsv"), ""]
    else:
        out += table(["step", "exit", "time (s)", "result"], [[f"``{name}``", code, seconds, result]
                                                            for name, code, seconds, result, _ in rows], [22, 8, 10, 60])

    section, met_one = criterion_signoff(args.signoff)
    out += section
    out += heading("Exit criterion 2: two pulses and the clock-gating checks", "=")
    section, pulses_met = two_pulse(args.release)
    out += section
    section, gating_met = gating(args.signoff)
    out += section
    out += [f"Criterion 2 is {'met' if pulses_met and gating_met else 'not met'}: the two-pulse simulation "
            f"{'passes' if pulses_met else 'does not pass'}, and the clock-gating checks "
            f"{'are met' if gating_met else 'are not all met'} in every mode and corner.", ""]
    section, met_three = clock_flat(args.release)
    out += section
    if args.metal_eco:
        section, eco_read = metal_eco(os.path.dirname(os.path.normpath(args.signoff)) or ".", args.signoff)
        out += section

    out += heading("Summary", "=")
    out += [f"* Criterion 1, signed off in every mode: {'met' if met_one else 'not met'}.",
            f"* Criterion 2, two pulses and clock-gating checks: {'met' if pulses_met and gating_met else 'not met'}.",
            f"* Criterion 3, skew and insertion: {'met' if met_three else 'not met'}.", ""]
    if missing:
        out += ["Inputs missing from this record:", ""] + [f"* {item}" for item in missing] + [""]

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    if missing:
        for item in missing:
            print(f"  MISSING {item}")
        print(f"FAIL release_record: {len(missing)} inputs missing, first: {missing[0]}; wrote {args.out}")
        sys.exit(1)
    print(f"PASS release_record: wrote {args.out}; criteria met: 1 {met_one}, 2 {pulses_met and gating_met}, 3 {met_three}")


if __name__ == "__main__":
    main()
