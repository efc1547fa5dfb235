#!/usr/bin/env python3
"""Two-pulse test of every clock controller in a netlist, in Icarus with the kit's cell models and SDF timing.

Usage: checks/two_pulse.py TOP NETLIST [NETLIST ...] [--parasitics DIR] [--bank-parasitics DIR] [--work DIR]

TOP is bateleur_dcr (give the die's netlist and the bank's) or occ (the controller synthesized alone).
The controllers are found by query: each sg13g2_lgcp_* and the clock multiplexer that its GCLK feeds.
SDF is written by OpenSTA at the slow and the fast corner and annotated on the kit's Verilog models. Wire delays
that Icarus cannot take are folded into the cells' paths; the others are counted, and one on a controller's path
is a failure (Design checks, section Two pulses).
DIR holds a level's CORNER.spef files as signoff writes them (parasitics/): --parasitics the top's,
--bank-parasitics the bank's, read under the bank's instance. Without them the wires have no delay.
"""
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")

TOPS = {
    "bateleur_dcr": {"periods": {"CLK_CORE": 8.51, "CLK_SMP": 10.0}, "scan_clk": "SCAN_CLK",
                     "test_mode": "TEST_MODE", "scan_en": "SCAN_EN", "reset": ["RST_N"], "high": ["CS_N"]},
    "occ": {"periods": {"clk_in": 8.51}, "scan_clk": "scan_clk", "test_mode": "test_mode", "scan_en": "scan_en",
            "reset": [], "high": []},
}
# Corner: (standard cells and signoff's corner name, I/O cells, SRAMs, SDF value used: OpenSTA writes min::max)
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_3p0V_125C", "slow_1p08V_125C", "max"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_3p6V_m40C", "fast_1p32V_m55C", "min"),
}
SRAMS = ("RM_IHPSG13_2P_512x16_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist",
         "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist")
SCAN_PERIOD = 50.0
SHIFT_PULSES = 6
CAPTURE_LOW = 200.0                    # SCAN_EN low in capture; the specification asks for at least 100 ns
CAPTURE_OFFSETS = [5.0, 8.7, 12.4]     # SCAN_EN falls at different phases of the functional clocks
FUNC_TIME = 300.0
RESET_TIME = 100.0                     # the functional logic is reset for its first 100 ns, so that it holds no X
SPACING_TOLERANCE = 0.02               # two pulses one functional period apart, within 2%
SIM_TIMEOUT = 3 * 3600                 # seconds per corner; the whole die takes minutes
FLOP = re.compile(r"^sg13g2_(sdf|df)")


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def run(command, cwd, what, timeout=None):
    try:
        result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout, env=dict(os.environ, TMPDIR="/tmp"))
    except subprocess.TimeoutExpired:
        fail(f"{what} timed out after {timeout} s")
    if result.returncode != 0:
        print("\n".join(result.stdout.splitlines()[-15:]))
        fail(f"{what} failed (exit {result.returncode})")
    return result.stdout


# NAMES
# Icarus's SDF reader takes an escaped "." for hierarchy, so every escaped identifier becomes a plain one, in the
# netlist copy and in the SDF alike.

def safe(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def sanitize_verilog(text):
    return re.sub(r"\\(\S+)(?=\s)", lambda match: safe(match.group(1)), text)


def sdf_parts(path):
    """An SDF path as its hierarchy levels, escapes removed."""
    return [re.sub(r"\\(.)", r"\1", part) for part in re.split(r"(?<!\\)/", path)]


def icarus_path(parts):
    return "/".join(safe(part) for part in parts)


def icarus_pin(parts):
    """A cell pin's path; a bus pin keeps its index."""
    match = re.match(r"^(.*)\[(\d+)\]$", parts[-1])
    pin = f"{safe(match.group(1))}[{match.group(2)}]" if match else safe(parts[-1])
    return "/".join([safe(part) for part in parts[:-1]] + [pin])


# LIBERTY ARCS
# A wire delay that is folded into a cell's path goes to the output edge that the wire's edge causes.

LIB_TOKEN = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*(\"[^\"]*\"|[^;\s]+)\s*;")


def read_arcs(paths):
    """{(cell, input pin, output pin): {output edge: set of input edges}} from the Liberty delay arcs."""
    arcs = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
        stack = []
        timing = None
        for match in LIB_TOKEN.finditer(text):
            group, name, close, key, value = match.groups()
            if group:
                stack.append((group, name.strip().strip('"')))
                if group == "timing":
                    timing = {}
            elif close:
                if not stack:
                    fail(f"unbalanced braces in {path}")
                kind, _ = stack.pop()
                if kind == "timing" and timing is not None:
                    cell = next((n for k, n in stack if k == "cell"), None)
                    pin = next((n for k, n in reversed(stack) if k == "pin"), None)
                    edges = arc_edges(timing.get("timing_type", "combinational"), timing.get("timing_sense"))
                    if cell and pin and edges:
                        for related in timing.get("related_pin", "").split():
                            entry = arcs.setdefault((cell, related, pin), {"rise": set(), "fall": set()})
                            for out_edge, in_edges in edges.items():
                                entry[out_edge] |= in_edges
                    timing = None
            elif timing is not None and stack and stack[-1][0] == "timing":
                timing[key] = value.strip('"')
    return arcs


def arc_edges(timing_type, sense):
    if re.match(r"^(setup|hold|recovery|removal|skew|min_pulse|minimum_period|nochange|non_seq)", timing_type):
        return None
    if timing_type == "rising_edge":
        return {"rise": {"rise"}, "fall": {"rise"}}
    if timing_type == "falling_edge":
        return {"rise": {"fall"}, "fall": {"fall"}}
    if sense == "positive_unate":
        return {"rise": {"rise"}, "fall": {"fall"}}
    if sense == "negative_unate":
        return {"rise": {"fall"}, "fall": {"rise"}}
    return {"rise": {"rise", "fall"}, "fall": {"rise", "fall"}}


# SDF

VALUES = r"((?:\s*\([^()]*\))+)"
INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT (\S+) (\S+)" + VALUES + r"\s*\)\s*$")
IOPATH = re.compile(r"^(\s*)\(IOPATH (\((?:posedge|negedge) \S+\)|\S+) (\S+)" + VALUES + r"\s*\)(\)?)\s*$")


def values(text, pick):
    """The delays of an SDF entry at the corner's end of OpenSTA's min::max (None where none is given)."""
    out = []
    for triple in re.findall(r"\(([^()]*)\)", text):
        parts = triple.split(":")
        if len(parts) == 2 or len(parts) > 3:
            fail(f"SDF value ({triple}) not understood")
        chosen = parts[0] if len(parts) == 1 else parts[0] if pick == "min" else parts[2] or parts[1]
        out.append(float(chosen) if chosen.strip() else None)
    return out


def value_text(numbers):
    return " ".join("()" if v is None else f"({v:.4f}:{v:.4f}:{v:.4f})" for v in numbers)


class Sdf:
    """OpenSTA's SDF: the header, the cells with their paths, and the wires of the top cell."""

    def __init__(self, text, pick):
        self.pick = pick
        self.header = []
        self.cells = []          # [celltype, instance key, paths]; a key is a tuple of hierarchy levels
        self.wires = []          # (driver key, load key, [rise, fall]); the last level of a key is the pin
        cell = None
        cond = None
        depth = 0
        for number, line in enumerate(text.splitlines(), 1):
            stripped = line.strip()
            plain_line = re.sub(r"\\.", "", stripped)
            start = depth
            depth += plain_line.count("(") - plain_line.count(")")
            if start <= 1:
                if stripped == "(CELL":
                    cell = [None, None, []]
                    section = None
                elif start == 1 and depth == 1:
                    # Icarus reads no min::max triple in the header; those entries are optional.
                    if not re.match(r"^\((VOLTAGE|TEMPERATURE|PROCESS) ", stripped):
                        self.header.append(line)
                elif not (start == 0 and stripped == "(DELAYFILE") and not (start == 1 and depth == 0):
                    fail(f"SDF line {number} not understood: {stripped[:80]}")
                continue
            if start == 2 and depth == 1:
                self.cells.append(cell)
                cell = None
                continue
            if start == 2:
                match = re.match(r'^\(CELLTYPE "(.*)"\)$', stripped)
                if match:
                    cell[0] = match.group(1)
                    continue
                match = re.match(r"^\(INSTANCE ?(.*)\)$", stripped)
                if match:
                    cell[1] = tuple(sdf_parts(match.group(1))) if match.group(1) else ()
                    continue
                if stripped in ("(DELAY", "(TIMINGCHECK"):
                    # Icarus runs no timing checks: TIMINGCHECK is read past.
                    section = stripped[1:]
                    continue
            elif section == "TIMINGCHECK":
                continue
            elif start == 3 and stripped == "(ABSOLUTE" or start in (3, 4) and stripped == ")":
                continue
            elif start == 4:
                match = INTERCONNECT.match(line)
                if match:
                    if cell[1] != ():
                        fail(f"SDF line {number}: INTERCONNECT outside the top cell")
                    wire = values(match.group(3), pick)
                    self.wires.append((tuple(sdf_parts(match.group(1))), tuple(sdf_parts(match.group(2))),
                                       wire * 2 if len(wire) == 1 else wire))
                    continue
                if stripped.startswith("(COND ") and depth == 5:
                    cond = line
                    continue
            match = IOPATH.match(line)
            if match and start in (4, 5) and depth == 4:
                source = match.group(2)
                edge = None
                edged = re.match(r"^\((posedge|negedge) (\S+)\)$", source)
                if edged:
                    edge, source = edged.groups()
                cell[2].append({"cond": cond if start == 5 else None, "indent": match.group(1), "edge": edge,
                                "source": source, "target": match.group(3), "values": values(match.group(4), pick),
                                "close": match.group(5)})
                cond = None
                continue
            fail(f"SDF line {number} not understood: {stripped[:80]}")
        if cell is not None or depth != 0:
            fail("SDF ends inside a cell")


def constant(flat, net):
    """A net tied to 0 or 1, which never switches after time 0."""
    driver = flat.driver(net)
    return net.startswith("1'b") or (driver is not None and flat.cells[driver[0]][0].startswith("sg13g2_tie"))


def drop_constant_paths(sdf, flat):
    """Leaves out the paths from pins tied to a constant: their delay has no effect, and Icarus cannot match a path
    from a pin that shares its tie net with another pin of the cell (a flip-flop with D and RESET_B on one tie)."""
    dropped = 0
    for cell in sdf.cells:
        if not cell[1]:
            continue
        pins = flat.cells["/".join(cell[1])][1] if "/".join(cell[1]) in flat.cells else {}
        kept = [path for path in cell[2] if not (path["source"] in pins and constant(flat, pins[path["source"]]))]
        dropped += len(cell[2]) - len(kept)
        cell[2] = kept
    return dropped


def classify_wires(sdf, flat, arcs, guarded):
    """Gives each wire with a delay to Icarus in one of three ways, or counts it as not annotated.

    * folded into the load cell's paths from the load pin (the wire's edge picks the output edge by the arc's sense),
    * folded into the driver cell's paths to the driver pin when the wire is the net's only one,
    * kept as an INTERCONNECT when it lies on a controller's path and both ends are cell pins of one module.
    Returns the counts per kind, the wires kept and the wires not annotated."""
    pick = max if sdf.pick == "max" else min
    celltypes = {key: celltype for celltype, key, _ in sdf.cells}
    from_pin = {}
    to_pin = {}
    for _, key, paths in sdf.cells:
        for path in paths:
            from_pin.setdefault(key + (path["source"],), []).append(path)
            to_pin.setdefault(key + (path["target"],), []).append(path)
    fanout = {}
    for driver, _, _ in sdf.wires:
        fanout[driver] = fanout.get(driver, 0) + 1

    def master(key):
        if not key[:-1]:
            return None                  # a port of the top
        cell = flat.cells.get("/".join(key[:-1]))
        if cell is None:
            fail(f"SDF names {'/'.join(key[:-1])}, which is no cell of the netlist")
        return cell[0]

    def fold_into_load(key, wire):
        for path in from_pin[key]:
            numbers = path["values"]
            for index, out_edge in enumerate(("rise", "fall")[:len(numbers)]):
                if numbers[index] is None:
                    continue
                if path["edge"]:
                    in_edges = {"rise"} if path["edge"] == "posedge" else {"fall"}
                else:
                    # Without a Liberty arc, either edge may cause the output edge.
                    arc = arcs.get((celltypes[key[:-1]], path["source"], path["target"]), {})
                    in_edges = arc.get(out_edge) or {"rise", "fall"}
                numbers[index] += pick(wire[0] if in_edge == "rise" else wire[1] for in_edge in in_edges)

    def fold_into_driver(key, wire):
        for path in to_pin[key]:
            numbers = path["values"]
            for index in range(min(2, len(numbers))):
                if numbers[index] is not None:
                    numbers[index] += wire[index]

    kinds = ("zero", "constant", "inert", "load", "driver", "kept", "lost")
    counts = {kind: 0 for kind in kinds}
    on_path_counts = {kind: 0 for kind in kinds}
    kept = []
    lost = []
    for driver, load, wire in sdf.wires:
        wire = [0.0 if value is None else value for value in wire]
        load_master = master(load)
        driver_master = master(driver)
        on_path = ("/".join(load[:-1]), load[-1]) in guarded
        if not any(wire):
            kind = "zero"
        elif driver_master and driver_master.startswith("sg13g2_tie"):
            kind = "constant"
        elif load_master and (load_master.startswith("RM_IHPSG13_")
                              or "OUTPUT" not in flat.lef_pins.get(load_master, {}).values()):
            # The SRAM stubs read no input and hold their outputs at 0; antenna diodes and the pad ring's passive
            # cells have no output.
            kind = "inert"
        elif load in from_pin:
            fold_into_load(load, wire)
            kind = "load"
        elif fanout[driver] == 1 and driver in to_pin:
            fold_into_driver(driver, wire)
            kind = "driver"
        elif (on_path and load_master and driver_master and load[:-2] == driver[:-2]
              and "pad" not in (load[-1], driver[-1])):
            # Icarus finds a wire between two cell ports of one module; a pad's inout pad pin is no such port.
            kept.append((driver, load, wire))
            kind = "kept"
        else:
            lost.append((driver, load, on_path))
            kind = "lost"
        counts[kind] += 1
        on_path_counts[kind] += on_path
    return counts, on_path_counts, kept, lost


def write_sdf(sdf, top, kept, path):
    """The SDF for Icarus: escaped names made plain, one value per delay, no SRAM and no timing checks."""
    with open(path, "w") as handle:
        handle.write("(DELAYFILE\n")
        handle.writelines(line + "\n" for line in sdf.header)
        if kept:
            handle.write(f' (CELL\n  (CELLTYPE "{top}")\n  (INSTANCE)\n  (DELAY\n   (ABSOLUTE\n')
            for driver, load, wire in kept:
                handle.write(f"    (INTERCONNECT {icarus_pin(driver)} {icarus_pin(load)} {value_text(wire)})\n")
            handle.write("   )\n  )\n )\n")
        for celltype, key, paths in sdf.cells:
            if not key or celltype.startswith("RM_IHPSG13_") or not paths:
                continue
            handle.write(f' (CELL\n  (CELLTYPE "{celltype}")\n  (INSTANCE {icarus_path(key)})\n  (DELAY\n   (ABSOLUTE\n')
            for path in paths:
                if path["cond"]:
                    handle.write(path["cond"] + "\n")
                source = f"({path['edge']} {path['source']})" if path["edge"] else path["source"]
                handle.write(f"{path['indent']}(IOPATH {source} {path['target']} {value_text(path['values'])})"
                             f"{path['close']}\n")
            handle.write("   )\n  )\n )\n")
        handle.write(")\n")


# CONTROLLERS AND THEIR PATHS
# Clock pass-through cells: master prefix to (clock input pin, output pin).
PASS_CELL = {"sg13g2_buf_": ("A", "X"), "sg13g2_dlygate": ("A", "X"), "sg13g2_inv_": ("A", "Y"),
             "sg13g2_lgcp_": ("CLK", "GCLK"), "sg13g2_slgcp_": ("CLK", "GCLK")}


def passes(master, pin):
    for prefix, (clock_pin, out_pin) in PASS_CELL.items():
        if master.startswith(prefix) and pin == clock_pin:
            return out_pin
    return None


def trace_to_port(flat, net, ports):
    """The top port that drives a clock net, through buffers and input pads."""
    for _ in range(100):
        net = flat.find(net)
        if net in ports:
            return ports[net]
        driver = flat.driver(net)
        if driver is None:
            return None
        cell, _ = driver
        master, pins = flat.cells[cell]
        source = pins.get("A") if re.match(r"^sg13g2_(buf|dlygate)", master) else pins.get("pad") if "IOPadIn" in master else None
        if source is None:
            return None
        net = source
    return None


def find_controllers(flat, spec, ports):
    """Each sg13g2_lgcp_* cell, the multiplexer whose A0 its GCLK reaches through buffers, and the clock port."""
    controllers = []
    for cell, (master, pins) in sorted(flat.cells.items()):
        if not master.startswith("sg13g2_lgcp_"):
            continue
        muxes = []
        nets = [pins["GCLK"]]
        while nets:
            for load, pin in flat.loads.get(nets.pop(), []):
                load_master, load_pins = flat.cells[load]
                if load_master.startswith("sg13g2_mux2_") and pin == "A0":
                    muxes.append(load)
                elif re.match(r"^sg13g2_(buf|dlygate)", load_master):
                    nets.append(load_pins["X"])
        clock = trace_to_port(flat, pins["CLK"], ports)
        if len(muxes) != 1 or clock not in spec["periods"]:
            fail(f"controller gate {cell}: {len(muxes)} clock multiplexers, clock from {clock}")
        output = flat.cells[muxes[0]][1]["X"]
        if "/" in output:
            fail(f"controller {cell} lies inside a submodule")
        controllers.append({"gate": cell, "mux": muxes[0], "clock": clock, "output": output})
    return controllers


def backward_cone(flat, starts):
    """Input pins from the start pins back to the top's ports, through every cell on the way."""
    pins = set()
    cells = set()
    stack = list(starts)
    while stack:
        cell, pin = stack.pop()
        if (cell, pin) in pins:
            continue
        pins.add((cell, pin))
        driver = flat.driver(flat.cells[cell][1][pin])
        if driver is None or driver[0] in cells:
            continue
        cells.add(driver[0])
        master, driver_pins = flat.cells[driver[0]]
        for name in driver_pins:
            if flat.lef_pins[master].get(name, "INPUT") == "INPUT":
                stack.append((driver[0], name))
    return pins, cells


def clock_tree(flat, net):
    """Load pins of the tree from a net through buffers, inverters and clock gates, and the flops that it reaches
    through buffers and an even number of inverters only, as (depth, cell, clock net)."""
    pins = set()
    sinks = []
    stack = [(flat.find(net), 0, 0, False)]
    seen = set()
    while stack:
        net, depth, inversions, gated = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, pin in flat.loads.get(net, []):
            pins.add((cell, pin))
            master, cell_pins = flat.cells[cell]
            out_pin = passes(master, pin)
            if out_pin and out_pin in cell_pins:
                stack.append((cell_pins[out_pin], depth + 1, inversions + master.startswith("sg13g2_inv_"),
                              gated or "lgcp" in master))
            elif FLOP.match(master) and pin == "CLK" and inversions % 2 == 0 and not gated:
                sinks.append((depth, cell, net))
    return pins, sinks


def verilog_ref(module, net):
    match = re.match(r"^(.*)\[(\d+)\]$", net)
    if match and match.group(1) in module.widths:
        return net
    return safe(net)


def write_netlist_copy(paths, top, probes, out, inert):
    """The netlists without the instances of the inert masters, with Icarus-safe names and one output port per probe
    on the top module. Returns the count of instances left out."""
    text = "".join(open(path).read() + "\n" for path in paths)
    removed = 0
    if inert:
        instance = r"^[ \t]*(?:" + "|".join(re.escape(master) for master in sorted(inert)) + r")\s+\S+\s*\([^;]*\);[ \t]*\n"
        text, removed = re.subn(instance, "", text, flags=re.M)
    text = sanitize_verilog(text)
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\(", text)
    if header is None:
        fail(f"no module {top} in the netlist")
    names = [name for name, _ in probes]
    text = text[:header.end()] + " " + ", ".join(names) + ", " + text[header.end():]
    end = text.index("endmodule", header.end())
    body = "".join(f"  output {name};\n  assign {name} = {ref};\n" for name, ref in probes)
    text = text[:end] + body + text[end:]
    with open(out, "w") as handle:
        handle.write(f"// Written by checks/two_pulse.py from {', '.join(paths)}.\n" + text)
    return removed


def write_bench(path, module, spec, probes, sdf, events):
    periods = spec["periods"]
    lines = ["// Written by checks/two_pulse.py.", "`timescale 1ns/1ps", "module two_pulse_tb;"]
    for port in module.ports:
        width = module.widths.get(port)
        decl = f"[{width[0]}:{width[1]}] " if width else ""
        if module.directions.get(port) == "input":
            lines.append(f"  reg {decl}{port} = '0;")
        else:
            lines.append(f"  wire {decl}{port};")
    for probe in probes:
        lines.append(f"  wire {probe};")
    lines.append("  integer log;")
    lines.append("  integer cycle;")
    connections = ", ".join(f".{port}({port})" for port in module.ports + probes)
    lines.append(f"  {module.name} dut ({connections});")
    lines.append(f'  initial $sdf_annotate("{sdf}", dut);')
    lines.append(f'  initial log = $fopen("{events}", "w");')
    for index, (port, period) in enumerate(periods.items()):
        if port in module.directions:
            # Free-running functional clocks, started at different phases.
            lines.append(f"  initial begin #{1.0 + 1.3 * index:.1f}; forever #{period / 2:.3f} {port} = ~{port}; end")
            lines.append(f'  always @({port}) $fdisplay(log, "%.3f {port} %b", $realtime, {port});')
    for signal in probes + [spec["scan_clk"], spec["scan_en"], spec["test_mode"]]:
        lines.append(f'  always @({signal}) $fdisplay(log, "%.3f {signal} %b", $realtime, {signal});')
    lines.append("  initial begin")
    for port in spec["high"]:
        if port in module.directions:
            lines.append(f"    {port} = 1'b1;")
    resets = [port for port in spec["reset"] if port in module.directions]
    if resets:
        lines.append(f"    #{RESET_TIME};")
        lines.extend(f"    {port} = 1'b1;" for port in resets)
    lines.append(f"    #{FUNC_TIME - (RESET_TIME if resets else 0)};")
    lines.append(f"    {spec['test_mode']} = 1'b1;")
    lines.append(f"    {spec['scan_en']} = 1'b1;")
    for offset in CAPTURE_OFFSETS + [None]:
        lines.append(f"    for (cycle = 0; cycle < {SHIFT_PULSES}; cycle = cycle + 1) begin")
        lines.append(f"      #{SCAN_PERIOD / 2} {spec['scan_clk']} = 1'b1;")
        lines.append(f"      #{SCAN_PERIOD / 2} {spec['scan_clk']} = 1'b0;")
        lines.append("    end")
        if offset is None:
            break
        lines.append(f"    #{offset} {spec['scan_en']} = 1'b0;")
        lines.append(f"    #{CAPTURE_LOW} {spec['scan_en']} = 1'b1;")
    lines.append('    $fdisplay(log, "END");')
    lines.append("    #20 $fclose(log);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def rises(events, signal):
    return [time for time, name, value in events if name == signal and value == "1"]


def falls(events, signal):
    return [time for time, name, value in events if name == signal and value == "0"]


def judge(events, probe, clock, period, spec):
    """Problems of one probe, and its first pulse time, spacing and width per capture."""
    problems = []
    out_rise = rises(events, probe)
    out_fall = falls(events, probe)
    clock_rise = rises(events, clock)
    scan_rise = rises(events, spec["scan_clk"])
    enable_fall = falls(events, spec["scan_en"])
    test_on = min(rises(events, spec["test_mode"]))
    # SCAN_EN rises with TEST_MODE to start the first shift window; later rises end each capture.
    enable_rise = [t for t in rises(events, spec["scan_en"]) if t > test_on]

    def within(times, start, end):
        return [t for t in times if start <= t < end]

    def follows(outputs, inputs, start, end, lag, what):
        # Each input rise gives one output rise within lag, and no other output rise.
        outs = within(outputs, start, end)
        ins = within(inputs, start, end - lag)
        matched = [t for t in ins if any(t <= o < t + lag for o in outs)]
        stray = [o for o in outs if not any(t <= o < t + lag for t in within(inputs, start - lag, end))]
        if len(matched) != len(ins) or stray:
            problems.append(f"{what}: {len(matched)} of {len(ins)} rises passed, {len(stray)} stray rises")

    # FUNC
    follows(out_rise, clock_rise, 2 * period, test_on, period / 2, f"func, {clock}")

    # SHIFT AND CAPTURE
    starts = [test_on] + enable_rise
    figures = []
    for index, start in enumerate(starts):
        stop = enable_fall[index] if index < len(enable_fall) else float("inf")
        follows(out_rise, scan_rise, start + 1.0, stop, SCAN_PERIOD / 2, f"shift window {index}, {spec['scan_clk']}")
        if index >= len(enable_fall):
            break
        low_end = enable_rise[index] if index < len(enable_rise) else float("inf")
        pulses = within(out_rise, stop, low_end)
        if len(pulses) != 2:
            problems.append(f"capture {index}: {len(pulses)} pulses after {spec['scan_en']} falls, 2 expected")
            figures.append(None)
            continue
        spacing = pulses[1] - pulses[0]
        delay = pulses[0] - stop
        widths = [min([f for f in out_fall if f > p], default=float("inf")) - p for p in pulses]
        figures.append((pulses[0], delay, spacing, min(widths)))
        if abs(spacing - period) > SPACING_TOLERANCE * period:
            problems.append(f"capture {index}: pulses {spacing:.3f} ns apart, {clock} period {period} ns")
        if min(widths) < 0.4 * period:
            problems.append(f"capture {index}: a pulse is {min(widths):.3f} ns wide")
        if delay < 2 * period:
            problems.append(f"capture {index}: first pulse {delay:.3f} ns after {spec['scan_en']} falls, under two periods")
        if not all(any(c <= p < c + period / 2 for c in clock_rise) for p in pulses):
            problems.append(f"capture {index}: a pulse does not follow a {clock} rise")
    return problems, figures


def run_corner(corner, args, build, flat, top, spec, arcs_by_corner, guarded, probes, models, bank, muxes):
    """SDF, annotation and simulation at one corner: the events, the wire counts, the wires not annotated, the
    multiplexers' delays and the run time of each step."""
    cell_view, io_view, sram_view, pick = CORNERS[corner]
    seconds = {}
    clock = time.monotonic()

    # SDF
    raw = os.path.join(build, f"{corner}_raw.sdf")
    script = os.path.join(build, f"{corner}_sdf.tcl")
    with open(script, "w") as handle:
        handle.write("# Written by checks/two_pulse.py.\n")
        handle.writelines(f"read_liberty {lib}\n" for lib in liberty_files(corner))
        handle.writelines(f"read_verilog {os.path.abspath(path)}\n" for path in args.netlists)
        handle.write(f"link_design {args.top}\n")
        for folder, path in ((args.parasitics, ""), (args.bank_parasitics, bank)):
            if not folder:
                continue
            spef = os.path.abspath(os.path.join(folder, f"{cell_view}.spef"))
            if not os.path.isfile(spef):
                fail(f"cannot read {spef}")
            handle.write(f"read_spef {'-path ' + path + ' ' if path else ''}{spef}\n")
        handle.write(f"write_sdf -digits 4 -no_timestamp {raw}\n")
    output = run(["sta", "-no_init", "-no_splash", "-exit", script], build, f"SDF at {corner}")
    # The pad ring's passive cells (bond pads, corners, fillers: no signal pin in their LEF) have no Liberty view;
    # OpenSTA makes them black boxes, which is right for cells without timing. Any other message is a failure.
    def passive_black_box(line):
        match = re.match(r"^Warning \d+: .* module (\S+) not found\. Creating black box for ", line)
        kinds = flat.lef_pins.get(match.group(1)).values() if match and match.group(1) in flat.lef_pins else None
        return kinds is not None and "INPUT" not in kinds and "OUTPUT" not in kinds

    warnings = [line for line in output.splitlines()
                if re.match(r"^(Warning|Error)", line) and not passive_black_box(line)]
    if warnings:
        print("\n".join(warnings[:5]))
        fail(f"OpenSTA gave {len(warnings)} warnings at {corner}")
    seconds["SDF"] = time.monotonic() - clock

    clock = time.monotonic()
    with open(raw) as handle:
        sdf = Sdf(handle.read(), pick)
    constant_paths = drop_constant_paths(sdf, flat)
    counts, on_path_counts, kept, lost = classify_wires(sdf, flat, arcs_by_corner[corner], guarded)
    # The multiplexers' A0 to X delays (rise, fall), wires folded in, for the report.
    mux_delays = {}
    for celltype, key, paths in sdf.cells:
        if "/".join(key) in muxes:
            found = [path["values"] for path in paths if path["source"] == "A0" and path["target"] == "X"]
            mux_delays["/".join(key)] = found[0] if found else None
    sdf_path = os.path.join(build, f"{corner}.sdf")
    write_sdf(sdf, args.top, kept, sdf_path)
    seconds["wires"] = time.monotonic() - clock

    # SIMULATION
    clock = time.monotonic()
    bench = os.path.join(build, f"{corner}_tb.v")
    events_path = f"{corner}_events.txt"
    write_bench(bench, top, spec, [name for name, _ in probes], f"{corner}.sdf", events_path)
    vvp = os.path.join(build, f"{corner}.vvp")
    # INTERCONNECT needs -ginterconnect, which makes every port a separate node; it is given only when needed.
    flags = ["-ginterconnect"] if kept else []
    run(["iverilog", "-g2012", "-gspecify", *flags, "-o", vvp, bench, *models], build, f"iverilog at {corner}")
    seconds["compile"] = time.monotonic() - clock
    clock = time.monotonic()
    output = run(["vvp", "-n", vvp], build, f"simulation at {corner}", timeout=SIM_TIMEOUT)
    seconds["annotation and simulation"] = time.monotonic() - clock
    messages = [line for line in output.splitlines() if line.startswith(("SDF ERROR", "SDF WARNING"))]
    if messages:
        print("\n".join(messages[:5]))
        fail(f"{len(messages)} SDF annotation errors and warnings at {corner}")
    events = []
    ended = False
    with open(os.path.join(build, events_path)) as handle:
        for line in handle:
            fields = line.split()
            if fields == ["END"]:
                ended = True
                continue
            if len(fields) != 3:
                fail(f"event line not understood at {corner}: {line.strip()}")
            events.append((float(fields[0]), fields[1], fields[2]))
    if not ended:
        fail(f"the simulation at {corner} did not reach the end of the bench")
    written = [paths for celltype, key, paths in sdf.cells if key and paths and not celltype.startswith("RM_IHPSG13_")]
    return {"events": events, "counts": counts, "on_path": on_path_counts, "lost": lost, "seconds": seconds,
            "constant": constant_paths, "muxes": mux_delays, "cells": len(written),
            "paths": sum(len(paths) for paths in written)}


def liberty_files(corner):
    cell_view, io_view, sram_view, _ = CORNERS[corner]
    return ([f"{KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_{cell_view}.lib", f"{KIT}/sg13g2_io/lib/sg13g2_io_{io_view}.lib"]
            + [f"{KIT}/sg13g2_sram/lib/{macro}_{sram_view}.lib" for macro in SRAMS])


def main():
    parser = argparse.ArgumentParser(description="Two-pulse test of the clock controllers.")
    parser.add_argument("top", choices=sorted(TOPS))
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--parasitics", help="folder of the top's CORNER.spef files for the SDF")
    parser.add_argument("--bank-parasitics", help="folder of the bank's CORNER.spef files, read under its instance")
    parser.add_argument("--work", help="folder for the SDF, models and simulation (default build/checks/two_pulse/TOP)")
    args = parser.parse_args()
    spec = TOPS[args.top]
    build = os.path.abspath(args.work) if args.work else os.path.join(ROOT, "build", "checks", "two_pulse", args.top)
    os.makedirs(build, exist_ok=True)

    # CONTROLLERS BY QUERY
    try:
        modules = netlist.read_modules(args.netlists)
        flat = netlist.Flat(modules, args.top, netlist.read_lef_pins(netlist.kit_lefs()))
    except netlist.NetlistError as error:
        fail(str(error))
    top = modules[args.top]
    ports = {flat.find(bit): bit for port in top.ports for bit in top.bits(port)}
    controllers = find_controllers(flat, spec, ports)
    want = len(spec["periods"])
    if len(controllers) != want:
        fail(f"{len(controllers)} controllers found, {want} expected")
    # The hardened block, for its SPEF: the one instance of another module of the netlists.
    banks = [instance for master, instance, _ in top.instances if master in modules]
    if args.bank_parasitics and len(banks) != 1:
        fail(f"{len(banks)} instances of a submodule in {args.top}, one expected for --bank-parasitics")
    bank = banks[0] if banks else None

    # The controllers' paths: from the ports through the pads to the gate and the multiplexer, and the clock tree
    # from the multiplexer's output to the first cell that is no buffer, inverter or clock gate.
    starts = [(c["gate"], pin) for c in controllers for pin in ("CLK", "GATE")]
    starts += [(c["mux"], pin) for c in controllers for pin in ("A0", "A1", "S")]
    guarded, cone = backward_cone(flat, starts)
    probes = []
    for index, controller in enumerate(controllers):
        tree, sinks = clock_tree(flat, controller["output"])
        guarded |= tree
        controller["tree"] = len(tree)
        probes.append((f"occ_probe_{index}", verilog_ref(top, controller["output"])))
        # One flop of the top module at the deepest level of the tree, for the clock at a sink.
        sinks = sorted((-depth, cell, net) for depth, cell, net in sinks if "/" not in net)
        controller["sink"] = None
        if sinks:
            depth, cell, net = sinks[0]
            controller["sink"] = (cell, -depth)
            probes.append((f"sink_probe_{index}", verilog_ref(top, net)))

    # MODELS
    # The kit's models with -gspecify: Icarus rejects 'ifnone' on edge-sensitive paths, so a copy drops that
    # keyword and the path becomes unconditional.
    cells = os.path.join(build, "sg13g2_stdcell_timed.v")
    with open(f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v") as handle:
        text = re.sub(r"^\s*ifnone\s*$", "", handle.read(), flags=re.M)
    with open(cells, "w") as handle:
        handle.write("// Written by checks/two_pulse.py from the kit's sg13g2_stdcell.v without 'ifnone'.\n" + text)
    io = f"{KIT}/sg13g2_io/verilog/sg13g2_io.v"
    stubs = netlist.sram_stubs(os.path.join(build, "sram_stubs.v"), flat)
    # Cells without an output (fillers, decaps, antenna diodes, the pad ring's supply pads, corners, fillers and bond
    # pads) act on nothing. They are left out of the copy: the fillers are most of a final netlist's instances, and
    # Icarus's SDF reader searches a module's instances once for each cell.
    inert = {master for master, _ in flat.cells.values() if "OUTPUT" not in flat.lef_pins[master].values()}
    copy = os.path.join(build, "netlist_probed.v")
    removed = write_netlist_copy(args.netlists, args.top, probes, copy, inert)
    print(f"  {removed} cells without output left out of the simulation")
    models = [copy, cells, f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v", io, stubs]
    arcs = {corner: read_arcs(liberty_files(corner)) for corner in CORNERS}

    # CORNERS, SIDE BY SIDE: one OpenSTA and one Icarus process each.
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(CORNERS)) as pool:
        muxes = [controller["mux"] for controller in controllers]
        jobs = {corner: pool.submit(run_corner, corner, args, build, flat, top, spec, arcs, guarded, probes, models,
                                    bank, muxes)
                for corner in CORNERS}
        results = {corner: job.result() for corner, job in jobs.items()}

    # JUDGEMENT
    problems = []
    lost_on_path = []
    for corner, result in results.items():
        counts = result["counts"]
        seconds = result["seconds"]
        steps = ", ".join(f"{step} {value:.0f} s" for step, value in seconds.items())
        print(f"  {corner}: {sum(seconds.values()):.0f} s ({steps})")
        print(f"  {corner}: {result['cells']} cells with {result['paths']} paths annotated, {result['constant']} paths "
              f"from pins tied to a constant left out")
        for name, numbers in (("all", counts), ("on the controllers' paths", result["on_path"])):
            print(f"  {corner}: wires, {name}: {sum(numbers.values())}; {numbers['zero']} without delay, "
                  f"{numbers['constant']} from tie cells, {numbers['inert']} into SRAM stubs and cells without output, "
                  f"{numbers['load']} folded into the load's paths, {numbers['driver']} into the driver's, "
                  f"{numbers['kept']} kept as INTERCONNECT, {numbers['lost']} not annotated")
        if result["lost"]:
            pins = {}
            for driver, load, _ in result["lost"]:
                master = flat.cells["/".join(load[:-1])][0] if len(load) > 1 else "port"
                kind = f"{master.rsplit('_', 1)[0]}/{load[-1]}"
                pins[kind] = pins.get(kind, 0) + 1
            print(f"  {corner}: not annotated, by load pin: "
                  + ", ".join(f"{kind} {count}" for kind, count in sorted(pins.items(), key=lambda item: -item[1])[:8]))
        lost_on_path += [(corner, driver, load) for driver, load, on_path in result["lost"] if on_path]
        for index, controller in enumerate(controllers):
            clock = controller["clock"]
            period = spec["periods"][clock]
            delays = result["muxes"].get(controller["mux"])
            if delays:
                print(f"  {corner} {clock}: multiplexer A0 to X " + "/".join(f"{v:.3f}" for v in delays if v is not None)
                      + " ns (rise/fall)")
            found, figures = judge(result["events"], f"occ_probe_{index}", clock, period, spec)
            problems += [f"{corner} {clock} controller: {problem}" for problem in found]
            sink_figures = [None] * len(figures)
            if controller["sink"]:
                found, sink_figures = judge(result["events"], f"sink_probe_{index}", clock, period, spec)
                problems += [f"{corner} {clock} at {controller['sink'][0]}: {problem}" for problem in found]
            for capture, (figure, sink) in enumerate(zip(figures, sink_figures)):
                if figure is None:
                    continue
                first, delay, spacing, width = figure
                row = (f"  {corner} {clock} capture {capture}: first pulse {delay:.2f} ns after the fall, "
                       f"spacing {spacing:.3f} ns, width {width:.3f} ns")
                if sink:
                    row += f"; at the sink {sink[0] - first:+.3f} ns, spacing {sink[2]:.3f} ns"
                print(row)
    for controller in controllers:
        sink = (f"sink {controller['sink'][0]} at depth {controller['sink'][1]}" if controller["sink"]
                else "no flip-flop of the top as sink")
        print(f"  {controller['clock']}: gate {controller['gate']}, multiplexer {controller['mux']}, "
              f"{controller['tree']} clock tree pins, {sink}")
    print(f"  controllers' paths: {len(guarded)} pins, {len(cone)} cells back to the ports")

    wires = "cell and wire delays" if args.parasitics or args.bank_parasitics else "cell delays only"
    figure = (f"{len(controllers)} controllers ({', '.join(c['clock'] for c in controllers)}), "
              f"{len(CAPTURE_OFFSETS)} captures each at slow and fast with SDF ({wires}, {len(lost_on_path)} delayed "
              f"wires on the controllers' paths not annotated); func and shift followed")
    if lost_on_path:
        for corner, driver, load in lost_on_path[:10]:
            print(f"  {corner}: wire {'/'.join(driver)} to {'/'.join(load)} on a controller's path not annotated")
        problems.append(f"{len(lost_on_path)} wires on the controllers' paths not annotated")
    if problems:
        for problem in problems:
            print(f"  {problem}")
        fail(figure)
    print(f"PASS two_pulse: {figure}")


if __name__ == "__main__":
    try:
        main()
    except (CheckError, OSError) as error:
        print(f"FAIL two_pulse: {error}")
        sys.exit(1)
