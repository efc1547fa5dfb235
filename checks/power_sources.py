#!/usr/bin/env python3
"""The die's supply feed points in a sign-off configuration against the floorplan.

Usage: checks/power_sources.py POINTS TOML

POINTS holds the lines 'sources.NET = [...]' that flow/power_sources.tcl prints from the die's grid stage
(build/die/3_pdn.odb). TOML is the sign-off configuration (signoff/bateleur_dcr.toml). Every net's list of points
in its [power] table must equal the floorplan's, point for point, within 0.01 um. A point that no longer lies on
the ring (after a floorplan change) stops sign-off's IR check, so this runs with the floorplan checks.
"""
import sys
import tomllib


def fail(message):
    print(f"FAIL power_sources: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: checks/power_sources.py POINTS TOML")
    points_path, toml_path = sys.argv[1:]
    try:
        with open(points_path, encoding="utf-8") as f:
            lines = [line.strip() for line in f if line.strip()]
        with open(toml_path, "rb") as f:
            config = tomllib.load(f)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read the inputs: {error}")
    for line in lines:
        if not line.startswith("sources."):
            fail(f"{points_path}: unparsed line: {line}")
    try:
        floorplan = tomllib.loads("\n".join(lines)).get("sources", {})
    except tomllib.TOMLDecodeError as error:
        fail(f"{points_path}: cannot parse: {error}")
    if not floorplan:
        fail(f"{points_path}: no sources lines")
    configured = config.get("power", {}).get("sources", {})
    if not configured:
        fail(f"{toml_path}: no [power] sources")
    problems = []
    for net in sorted(set(floorplan) | set(configured)):
        want = floorplan.get(net)
        have = configured.get(net)
        if want is None or have is None:
            problems.append(f"{net}: in {'the configuration' if want is None else 'the floorplan'} only")
            continue
        if len(want) != len(have):
            problems.append(f"{net}: {len(have)} points configured, {len(want)} in the floorplan")
            continue
        for index, (w, h) in enumerate(zip(want, have)):
            if w[0] != h[0] or abs(w[1] - h[1]) > 0.01 or abs(w[2] - h[2]) > 0.01:
                problems.append(f"{net} point {index + 1}: configured {h}, floorplan {w}")
    if problems:
        for problem in problems:
            print(f"  {problem}")
        fail(f"{len(problems)} of the configuration's supply points differ from the floorplan's")
    count = sum(len(v) for v in floorplan.values())
    print(f"PASS power_sources: {count} supply points of {len(floorplan)} nets equal the floorplan's")


if __name__ == "__main__":
    main()
