#!/usr/bin/env python3
"""Fold the die's clock-trim edits into a routed SPEF, so that a session that makes the edits times them on the
routed wires.

Usage: flow/spef_trim.py IN_SPEF OUT_SPEF EDITS

OpenSTA gives a pin that its net's SPEF does not name no wire delay. A delay cell that the trim
(flow/eco_trim_apply.tcl) puts in front of a load pin of a routed net takes the pin's place on that net, and a moved
clock-gate pin joins another routed net: left as they are, the routed wire up to the old pin drops out of the
timing (0.29 ns on the SCAN_CLK feed to the CLK_SMP multiplexer at slow, die of commit 54b9dcb), and the moved pin
gets no wire at all. Each line of EDITS is one edit:
  swap NET OLD_INST OLD_PIN NEW_INST NEW_PIN NEW_CELL
      the connection OLD_INST:OLD_PIN of NET is renamed NEW_INST:NEW_PIN (cell NEW_CELL), at the same node;
  leave NET INST PIN
      the connection INST:PIN leaves NET; its node stays as a wire node of NET;
  join NET DRIVER_INST DRIVER_PIN INST PIN CELL LENGTH_UM
      INST:PIN joins NET through a wire of LENGTH_UM from the driver's node, as one resistor and the wire's
      capacitance at the pin (0.4 ohm and 0.15 fF per um: the die's routed clock nets in this SPEF run 0.1 to
      0.2 fF per um on Metal2 to Metal4).
OUT_SPEF is IN_SPEF with the edits made; names are compared without SPEF's escapes. Exits non-zero, with a
message, when a net, an instance or a connection is missing.
"""
import sys

OHM_PER_UM = 0.4
PF_PER_UM = 0.15e-3


def unescape(name):
    return name.replace("\\", "")


def escape(name):
    return "".join("\\" + char if char in "[]$/:" else char for char in name)


def fail(message):
    sys.exit(f"spef_trim: {message}")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    in_path, out_path, edits_path = sys.argv[1:]
    edits = []
    with open(edits_path) as handle:
        for line in handle:
            fields = line.split()
            if fields:
                edits.append(fields)
    with open(in_path) as handle:
        lines = handle.readlines()
    # Name map.
    start = next((i for i, line in enumerate(lines) if line.startswith("*NAME_MAP")), None)
    if start is None:
        fail(f"no *NAME_MAP in {in_path}")
    index_of = {}
    top = 0
    end = start + 1
    last_entry = start
    while end < len(lines):
        fields = lines[end].split()
        if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
            index_of[unescape(fields[1])] = fields[0]
            top = max(top, int(fields[0][1:]))
            last_entry = end
        elif fields:
            break
        end += 1
    added_names = []

    def index(name, create=False):
        nonlocal top
        key = index_of.get(unescape(name))
        if key is None:
            if not create:
                fail(f"no name {name} in {in_path}")
            top += 1
            key = f"*{top}"
            index_of[unescape(name)] = key
            added_names.append(f"{key} {escape(name)}\n")
        return key

    # Sections of the nets that the edits name.
    sections = {}
    for number, line in enumerate(lines):
        if line.startswith("*D_NET "):
            sections[line.split()[1]] = number

    def section(net):
        key = index(net)
        if key not in sections:
            fail(f"no section for net {net}")
        first = sections[key]
        last = first
        while not lines[last].startswith("*END"):
            last += 1
        return key, first, last

    replace = {}
    leaves = 0
    for fields in edits:
        kind = fields[0]
        if kind == "swap":
            net, old_inst, old_pin, new_inst, new_pin, new_cell = fields[1:]
            key, first, last = section(net)
            old_node = f"{index(old_inst)}:{old_pin}"
            new_node = f"{index(new_inst, create=True)}:{new_pin}"
            body = replace.get(key, lines[first:last + 1])
            found = False
            out = []
            for line in body:
                parts = line.split()
                if parts[:2] == ["*I", old_node]:
                    out.append(f"*I {new_node} I *D {new_cell}\n")
                    found = True
                else:
                    out.append(" ".join(new_node if part == old_node else part for part in parts) + "\n")
            if not found:
                fail(f"no connection {old_inst}:{old_pin} on net {net}")
            replace[key] = out
        elif kind == "leave":
            net, inst, pin = fields[1:]
            key, first, last = section(net)
            node = f"{index(inst)}:{pin}"
            leaves += 1
            wire_node = f"{key}:{900000 + leaves}"
            body = replace.get(key, lines[first:last + 1])
            found = False
            out = []
            for line in body:
                parts = line.split()
                if parts[:2] == ["*I", node]:
                    found = True
                    continue
                out.append(" ".join(wire_node if part == node else part for part in parts) + "\n")
            if not found:
                fail(f"no connection {inst}:{pin} on net {net}")
            replace[key] = out
        elif kind == "join":
            net, driver_inst, driver_pin, inst, pin, cell, length = fields[1:]
            key, first, last = section(net)
            driver_node = f"{index(driver_inst)}:{driver_pin}"
            node = f"{index(inst)}:{pin}"
            length = float(length)
            body = replace.get(key, lines[first:last + 1])
            out = []
            part = None
            counts = {"*CAP": 0, "*RES": 0}
            for line in body:
                parts = line.split()
                if parts and parts[0] in ("*CAP", "*RES", "*END"):
                    # Close the section before: a new connection after *CONN's lines, new elements after the
                    # last of each list.
                    if part == "*CONN":
                        out.append(f"*I {node} I *D {cell}\n")
                    elif part == "*CAP":
                        out.append(f"{counts['*CAP'] + 1} {node} {PF_PER_UM * length:.6g}\n")
                    elif part == "*RES":
                        out.append(f"{counts['*RES'] + 1} {driver_node} {node} {OHM_PER_UM * length:.6g}\n")
                    part = parts[0]
                elif parts and parts[0] == "*CONN":
                    part = "*CONN"
                elif parts and part in counts and parts[0].isdigit():
                    counts[part] = max(counts[part], int(parts[0]))
                out.append(line)
            if part != "*END":
                fail(f"net {net}: section without *CAP, *RES and *END")
            if not any(line.split()[:2] == ["*I", driver_node] or line.split()[:2] == ["*P", driver_node]
                       for line in body):
                fail(f"net {net}: no driver {driver_inst}:{driver_pin}")
            # The total capacitance on the *D_NET line grows by the new wire.
            head = out[0].split()
            out[0] = f"{head[0]} {head[1]} {float(head[2]) + PF_PER_UM * length:.6g}\n"
            replace[key] = out
        else:
            fail(f"unparsed edit: {' '.join(fields)}")
    with open(out_path, "w") as out:
        skip_to = -1
        for number, line in enumerate(lines):
            if number < skip_to:
                continue
            if line.startswith("*D_NET ") and line.split()[1] in replace:
                key = line.split()[1]
                out.writelines(replace[key])
                last = number
                while not lines[last].startswith("*END"):
                    last += 1
                skip_to = last + 1
                continue
            out.write(line)
            if number == last_entry:
                out.writelines(added_names)


if __name__ == "__main__":
    main()
