#!/usr/bin/env python3
"""Bad inputs and parasitics for the two-pulse check, made from the die-shaped test top's synthesized netlist.

Usage: tests/checks/make_two_pulse_cases.py NETLIST OUTDIR

Writes into OUTDIR:
  one_pulse.v         the netlist with the CLK_CORE controller's gate reading the pulse register's first bit:
                      one pulse in place of two,
  spef/CORNER.spef    parasitics for the netlist: a 500 ohm, 0.1 pF branch to each load of the SCAN_EN and the
                      CLK_CORE pad outputs (50 ps a wire), the same at both corners,
  wrapped.v           the netlist with the CLK_CORE controller's first synchronizer flip-flop inside a submodule,
  spef_wrapped/CORNER.spef  the same parasitics for wrapped.v: the wire from the SCAN_EN pad to that flip-flop's D
                      pin crosses a module port, which Icarus cannot annotate.
"""
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
import netlist  # noqa: E402

CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")
RESISTANCE = 500.0     # ohm a branch
CAPACITANCE = 0.1      # pF at each load pin
NETS = ("scan_en_pad", "clk_core_pad")
SYNC_FIRST = "u_occ_core.u_occ_sync.meta"


def spef_name(name):
    return re.sub(r"([^A-Za-z0-9_/])", r"\\\1", name)


def write_spef(path, top, pins):
    """pins: {net: (driver pin, [load pins])}, each pin as (instance path, pin name)."""
    lines = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{top}"', '*DATE "0"',
             '*VENDOR "tests/checks/make_two_pulse_cases.py"', '*PROGRAM "tests/checks/make_two_pulse_cases.py"',
             '*VERSION "1"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :",
             "*BUS_DELIMITER [ ]", "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    for net, (driver, loads) in pins.items():
        node = lambda pin: f"{spef_name(pin[0])}:{pin[1]}"  # noqa: E731
        lines.append(f"*D_NET {spef_name(net)} {CAPACITANCE * len(loads):.4f}")
        lines.append("*CONN")
        lines.append(f"*I {node(driver)} O")
        lines += [f"*I {node(load)} I" for load in loads]
        lines.append("*CAP")
        lines += [f"{index} {node(load)} {CAPACITANCE}" for index, load in enumerate(loads, 1)]
        lines.append("*RES")
        lines += [f"{index} {node(driver)} {node(load)} {RESISTANCE}" for index, load in enumerate(loads, 1)]
        lines.append("*END")
        lines.append("")
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    source, out = sys.argv[1], sys.argv[2]
    os.makedirs(out, exist_ok=True)
    text = open(source).read()
    modules = netlist.read_modules([source])
    top = modules["bateleur_dcr"]

    # The pins on each net, and the first synchronizer flip-flop, by query.
    pins = {net: [None, []] for net in NETS}
    sync_first = None
    for master, instance, connections in top.instances:
        for pin, bits in connections.items():
            for net in NETS:
                if bits == [net]:
                    if master.startswith("sg13g2_IOPadIn") and pin == "p2c":
                        pins[net][0] = (instance, pin)
                    else:
                        pins[net][1].append((instance, pin))
        if master.startswith("sg13g2_df") and connections.get("Q") == [SYNC_FIRST]:
            sync_first = (master, instance)
    if sync_first is None or any(driver is None or not loads for driver, loads in pins.values()):
        sys.exit(f"the netlist has no flip-flop driving {SYNC_FIRST} or no pad driving {', '.join(NETS)}")

    # ONE PULSE
    bad, count = re.subn(r"\.(?!Q\()(\w+)\(\\u_occ_core\.occ_pulse \[1\]\)", r".\1(\\u_occ_core.occ_pulse [0])", text)
    if count == 0:
        sys.exit("the netlist has no reader of u_occ_core.occ_pulse[1]")
    with open(os.path.join(out, "one_pulse.v"), "w") as handle:
        handle.write(f"// Written by tests/checks/make_two_pulse_cases.py from {source}.\n" + bad)

    # PARASITICS
    for corner in CORNERS:
        write_spef(os.path.join(out, "spef", f"{corner}.spef"), "bateleur_dcr", pins)

    # WRAPPED
    master, instance = sync_first
    header = re.compile(re.escape(master) + r"\s+\\?" + re.escape(instance) + r"\s*\(")
    wrapped, count = header.subn("two_pulse_wrap u_wrap (", text)
    if count != 1:
        sys.exit(f"instance {instance} found {count} times")
    wrapped += ("\nmodule two_pulse_wrap (CLK, D, Q, RESET_B);\n  input CLK;\n  input D;\n  output Q;\n"
                f"  input RESET_B;\n  {master} u_flop (.CLK(CLK), .D(D), .Q(Q), .RESET_B(RESET_B));\nendmodule\n")
    with open(os.path.join(out, "wrapped.v"), "w") as handle:
        handle.write(f"// Written by tests/checks/make_two_pulse_cases.py from {source}.\n" + wrapped)
    moved = {net: (driver, [("u_wrap/u_flop", pin) if name == instance else (name, pin) for name, pin in loads])
             for net, (driver, loads) in pins.items()}
    for corner in CORNERS:
        write_spef(os.path.join(out, "spef_wrapped", f"{corner}.spef"), "bateleur_dcr", moved)


main()
