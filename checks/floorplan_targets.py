#!/usr/bin/env -S openroad -no_init -no_splash -python -exit
"""The placed levels and the flow's settings against the floorplan and scan targets of the specification.

Usage: checks/floorplan_targets.py DIE_ODB BANK_ODB [--die-chains FILE] [--bank-chains FILE] [--flow DIR]

Targets: macros, pin sides, keep-out, routing layers, chain lengths, chain ends, utilization.
One PASS or FAIL line each, then a summary line. The chain files default to reports/scan_chains.txt
beside each database, and the flow to the repository's flow/ folder.
"""
import argparse
import glob
import os
import re
import subprocess
import sys

import odb

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)

# place_macro moves each macro onto the routing grid, up to 2 um from the position that the flow asks for.
TOLERANCE_UM = 2.0

# WIN sits at the west end, within two 40 um halos of the bank's west core edge.
WIN_WEST_UM = 80.0

BUFFER_MASTER = "RM_IHPSG13_2P_512x16_c2_bm_bist"
RESQ_MASTER = "RM_IHPSG13_1P_256x64_c2_bm_bist"
CAR_MASTER = "RM_IHPSG13_1P_512x32_c2_bm_bist"
WIN_MASTER = "RM_IHPSG13_1P_512x16_c2_bm_bist"

BANK_WEST_PINS = ["smp_*", "ld_*", "cfg_*", "pair_*", "bin_*", "clk"]
SOUTH_PADS = (["SCLK", "CS_N", "MOSI", "MISO", "IRQ", "RST_N", "TEST_MODE", "SCAN_EN", "SCAN_CLK"]
              + [f"SCAN_OUT[{bit}]" for bit in range(8)])
NORTH_PADS = ["CLK_CORE"]
# ADC pads and CLK_SMP: the west side, or its wrap onto the west half of the north and south sides.
ADC_PADS = ([f"ADC_REF_D[{bit}]" for bit in range(14)] + ["ADC_REF_OR"]
            + [f"ADC_TGT_D[{bit}]" for bit in range(14)] + ["ADC_TGT_OR", "CLK_SMP"])

# Signals route on Metal1 to TopMetal1 at the die and Metal1 to Metal5 in the bank; TopMetal2 carries power only.
TOP_SIGNAL_LAYER = {"bateleur_dcr": "TopMetal1", "dft_bank": "Metal5"}
POWER_ONLY_LAYER = "TopMetal2"
KEEPOUT_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]

# Chains: five die chains, then three die segments each followed by one bank chain (flow/die/scan.tcl).
DIE_CHAINS = 8
BANK_CHAINS = 3
BALANCE = 1.10  # lengths within 10% of each other
FIRST_STAGE = re.compile(r"(^|[./])(meta|stage1_q)($|[$\[_.\\])")

results = []


def report(target, problems, figure):
    verdict = "FAIL" if problems else "PASS"
    for problem in problems:
        print(f"  {problem}")
    print(f"{verdict} {target}: {figure}")
    results.append((target, verdict))


def stop(message):
    print(f"FAIL floorplan_targets: {message}")
    sys.exit(1)


def readable(path):
    return os.path.isfile(path) and os.access(path, os.R_OK)


def load(path):
    if not readable(path):
        stop(f"cannot read {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        stop(f"{path} holds no design")
    return db.getChip().getBlock()


def side_of(box, area):
    # The nearest edge of the area names the side.
    distances = {
        "west": box.xMin() - area.xMin(),
        "east": area.xMax() - box.xMax(),
        "south": box.yMin() - area.yMin(),
        "north": area.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


# MACROS
# The kit's SRAM LEFs put every signal pin on the macro's bottom edge (y 0 to 0.26 um). R0 and MY therefore face
# the pins down, MX and R180 face them up. The facing is read from the placed pin shapes, so that it follows the
# LEF rather than a table of orientations.
def facing(inst):
    box = inst.getBBox()
    ys = [(iterm.getBBox().yMin() + iterm.getBBox().yMax()) / 2 for iterm in inst.getITerms()
          if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getMTerm().getMPins()]
    if not ys:
        return "no pins"
    share = (sum(ys) / len(ys) - box.yMin()) / (box.yMax() - box.yMin())
    if share < 0.1:
        return "down"
    if share > 0.9:
        return "up"
    return "mid-height"


def by_master(block, master):
    return sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == master), key=lambda i: i.getName())


def by_name(insts, pattern):
    found = [inst for inst in insts if re.search(pattern, inst.getName())]
    return found[0] if len(found) == 1 else None


def check_macros(die, bank):
    problems = []
    notes = []
    um = float(die.getDbUnitsPerMicron())
    core = die.getCoreArea()
    tolerance = TOLERANCE_UM * um

    # Die: REF_A and REF_B above the spine with pins down, TGT_A and TGT_B below it with pins up. The spine is the
    # band between the two rows, and it must hold the core's centre height, where the plan puts it.
    buffers = by_master(die, BUFFER_MASTER)
    rows = {}
    for label, pattern, want in (("REF_A", r"u_ref_a\.", "down"), ("REF_B", r"u_ref_b\.", "down"),
                                 ("TGT_A", r"u_tgt_a\.", "up"), ("TGT_B", r"u_tgt_b\.", "up")):
        inst = by_name(buffers, pattern)
        if inst is None:
            problems.append(f"{label}: no single {BUFFER_MASTER} instance matches {pattern}")
            continue
        rows[label] = inst.getBBox()
        pins = facing(inst)
        notes.append(f"{label} {inst.getOrient()} pins {pins}")
        if pins != want:
            problems.append(f"{label} ({inst.getName()}) {inst.getOrient()}: pins {pins}, {want} expected (facing the spine)")
    if len(rows) == 4:
        spine_low = max(rows["TGT_A"].yMax(), rows["TGT_B"].yMax())
        spine_high = min(rows["REF_A"].yMin(), rows["REF_B"].yMin())
        middle = (core.yMin() + core.yMax()) / 2
        notes.append(f"spine core y {(spine_low - core.yMin()) / um:.2f} to {(spine_high - core.yMin()) / um:.2f} um")
        if not spine_low < middle < spine_high:
            problems.append(f"no spine at the core's centre height ({(middle - core.yMin()) / um:.2f} um) between TGT tops at "
                            f"{(spine_low - core.yMin()) / um:.2f} um and REF bottoms at {(spine_high - core.yMin()) / um:.2f} um")

    resq = by_master(die, RESQ_MASTER)
    if len(resq) != 1:
        problems.append(f"RESQ: {len(resq)} instances of {RESQ_MASTER}, 1 expected")
    else:
        inst = resq[0]
        pins = facing(inst)
        notes.append(f"RESQ {inst.getOrient()} pins {pins}")
        if inst.getBBox().yMin() - core.yMin() > tolerance:
            problems.append(f"RESQ ({inst.getName()}) {(inst.getBBox().yMin() - core.yMin()) / um:.2f} um above the core's south edge")
        if pins != "up":
            problems.append(f"RESQ ({inst.getName()}) {inst.getOrient()}: pins {pins}, up expected")

    keep = core.dx() // 5
    banks = by_master(die, bank.getName())
    if len(banks) != 1:
        problems.append(f"the die holds {len(banks)} instances of {bank.getName()}, 1 expected")
    else:
        box = banks[0].getBBox()
        notes.append(f"bank {banks[0].getOrient()} at core x {(box.xMin() - core.xMin()) / um:.0f} um")
        if (box.xMin() + box.xMax()) / 2 <= (core.xMin() + core.xMax()) / 2:
            problems.append(f"bank ({banks[0].getName()}) centre west of the core's centre")
        if box.yMax() > core.yMax() - keep:
            problems.append(f"bank ({banks[0].getName()}) top at core y {(box.yMax() - core.yMin()) / um:.2f} um, "
                            f"above the keep-out's bottom ({(core.dy() - keep) / um:.2f} um)")

    # Bank: CAR0 and CAR1 on the north edge pins down, CAR2 and CAR3 on the south edge pins up, WIN at the west end.
    um_bank = float(bank.getDbUnitsPerMicron())
    bank_core = bank.getCoreArea()
    tolerance_bank = TOLERANCE_UM * um_bank
    cars = by_master(bank, CAR_MASTER)
    for lane in range(4):
        label = f"CAR{lane}"
        inst = by_name(cars, rf"lane\\?\[{lane}\\?\].*u_car\.")
        if inst is None:
            problems.append(f"{label}: no single {CAR_MASTER} instance of lane {lane}")
            continue
        box = inst.getBBox()
        pins = facing(inst)
        notes.append(f"{label} {inst.getOrient()} pins {pins}")
        if lane < 2:
            if bank_core.yMax() - box.yMax() > tolerance_bank:
                problems.append(f"{label} ({inst.getName()}) {(bank_core.yMax() - box.yMax()) / um_bank:.2f} um below the bank's north edge")
            want = "down"
        else:
            if box.yMin() - bank_core.yMin() > tolerance_bank:
                problems.append(f"{label} ({inst.getName()}) {(box.yMin() - bank_core.yMin()) / um_bank:.2f} um above the bank's south edge")
            want = "up"
        if pins != want:
            problems.append(f"{label} ({inst.getName()}) {inst.getOrient()}: pins {pins}, {want} expected")

    win = by_master(bank, WIN_MASTER)
    if len(win) != 1:
        problems.append(f"WIN: {len(win)} instances of {WIN_MASTER}, 1 expected")
    else:
        west = (win[0].getBBox().xMin() - bank_core.xMin()) / um_bank
        notes.append(f"WIN {west:.0f} um from the west edge")
        if west > WIN_WEST_UM:
            problems.append(f"WIN ({win[0].getName()}) {west:.2f} um from the bank's west core edge, at most {WIN_WEST_UM:.0f} um")

    report("macros", problems, "; ".join(notes))


# PIN SIDES
def check_pins(die, bank):
    problems = []

    # Bank: the ports that face the die's buffer reader, host logic and clock controller, on the west edge.
    bank_area = bank.getDieArea()
    counted = 0
    west = 0
    for pattern in BANK_WEST_PINS:
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + r"(\[\d+\])?$")
        terms = [term for term in bank.getBTerms() if regex.match(term.getName())]
        if not terms:
            problems.append(f"bank: no port matches {pattern}")
        for term in terms:
            counted += 1
            boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
            if not boxes:
                problems.append(f"bank port {term.getName()} has no pin shape")
                continue
            sides = {side_of(box, bank_area) for box in boxes}
            if sides == {"west"}:
                west += 1
            else:
                problems.append(f"bank port {term.getName()} on the {', '.join(sorted(sides))} edge, west expected")

    # Die: every pad of these ports on its side; an ADC pad on the west side or the west half of north or south.
    die_area = die.getDieArea()
    middle = (die_area.xMin() + die_area.xMax()) / 2
    pads = {}
    for inst in die.getInsts():
        if not inst.getMaster().getType().startswith("PAD"):
            continue
        iterm = inst.findITerm("pad")
        net = iterm.getNet() if iterm else None
        if net is not None and net.getBTerms():
            pads[net.getBTerms()[0].getName()] = inst
    placed = 0
    for names, allowed in ((ADC_PADS, "west"), (SOUTH_PADS, "south"), (NORTH_PADS, "north")):
        for name in names:
            inst = pads.get(name)
            if inst is None:
                problems.append(f"no pad on port {name}")
                continue
            box = inst.getBBox()
            side = side_of(box, die_area)
            if allowed == "west":
                good = side == "west" or (side in ("north", "south") and (box.xMin() + box.xMax()) / 2 < middle)
                where = "west side or the west half of north or south"
            else:
                good = side == allowed
                where = f"{allowed} side"
            if good:
                placed += 1
            else:
                problems.append(f"pad {name} ({inst.getName()}) on the {side} side, {where} expected")
    expected = len(ADC_PADS) + len(SOUTH_PADS) + len(NORTH_PADS)
    report("pin sides", problems[:20],
           f"bank {west}/{counted} ports west; die {placed}/{expected} pads on their sides")


# KEEP-OUT
# A hard placement blockage and routing obstructions on Metal1 to TopMetal1 that cover the square and are its size.
# checks/keepout.py makes the full check of what lies inside.
def check_keepout(die):
    problems = []
    um = float(die.getDbUnitsPerMicron())
    core = die.getCoreArea()
    side = core.dx() // 5
    square = (core.xMax() - side, core.yMax() - side, core.xMax(), core.yMax())
    tolerance = TOLERANCE_UM * um

    def fits(box):
        x0, y0, x1, y1 = square
        covers = box.xMin() <= x0 and box.yMin() <= y0 and box.xMax() >= x1 and box.yMax() >= y1
        sized = (abs(box.xMin() - x0) <= tolerance and abs(box.yMin() - y0) <= tolerance
                 and abs(box.xMax() - x1) <= tolerance and abs(box.yMax() - y1) <= tolerance)
        return covers and sized

    hard = [b for b in die.getBlockages() if not b.isSoft() and fits(b.getBBox())]
    if not hard:
        problems.append(f"no hard placement blockage of {side / um:.2f} um covers the keep-out ({len(die.getBlockages())} blockages in all)")
    layers = {o.getBBox().getTechLayer().getName() for o in die.getObstructions()
              if o.getBBox().getTechLayer() is not None and fits(o.getBBox())}
    missing = [layer for layer in KEEPOUT_LAYERS if layer not in layers]
    if missing:
        problems.append(f"no routing obstruction of the keep-out's size on {', '.join(missing)}")
    report("keep-out", problems,
           f"{side / um:.2f} um square at ({square[0] / um:.2f}, {square[1] / um:.2f}) um: {len(hard)} placement blockage, "
           f"obstructions on {len(layers & set(KEEPOUT_LAYERS))} of {len(KEEPOUT_LAYERS)} layers")


# ROUTING LAYERS
# The flow sets each level's layers in set_level_routing (flow/common/platform.tcl): the dft_bank branch and the
# other branch. Every set_routing_layers in the flow is read, so that no second setting goes unseen, and the
# databases' own maximum routing layer is compared.
def layer_ranges(text):
    return re.findall(r"-(signal|clock)\s+(\w+)-(\w+)", text)


def check_routing(die, bank, flow):
    problems = []
    found = {}
    scripts = sorted(glob.glob(os.path.join(flow, "**", "*.tcl"), recursive=True))
    platform = os.path.join(flow, "common", "platform.tcl")
    if not readable(platform):
        report("routing layers", [f"cannot read {platform}"], "no settings read")
        return
    settings = 0
    on_power_layer = 0
    for script in scripts:
        with open(script) as handle:
            for number, line in enumerate(handle, 1):
                code = line.split("#", 1)[0]
                if not re.search(r"\b(set_routing_layers|global_route|detailed_route)\b", code):
                    continue
                if POWER_ONLY_LAYER in code:
                    on_power_layer += 1
                    problems.append(f"{os.path.relpath(script, flow)}:{number} routes on {POWER_ONLY_LAYER}: {code.strip()}")
                if "set_routing_layers" in code:
                    settings += 1

    text = open(platform).read()
    body = re.search(r"proc set_level_routing\s*\{[^}]*\}\s*\{(.*?)\n\}", text, re.S)
    if body is None:
        problems.append("flow/common/platform.tcl has no set_level_routing")
    else:
        branches = re.split(r"\}\s*else\s*\{", body.group(1))
        if len(branches) != 2 or "dft_bank" not in branches[0]:
            problems.append("set_level_routing has no dft_bank branch and other branch")
        else:
            for level, branch in (("dft_bank", branches[0]), ("bateleur_dcr", branches[1])):
                ranges = layer_ranges(branch)
                if not ranges:
                    problems.append(f"set_level_routing sets no layers for {level}")
                for kind, _, top in ranges:
                    found[(level, kind)] = top
                    if top != TOP_SIGNAL_LAYER[level]:
                        problems.append(f"{level} {kind} routing up to {top}, {TOP_SIGNAL_LAYER[level]} expected")

    # The databases keep the maximum routing layer that set_routing_layers gave them.
    for level, block in (("bateleur_dcr", die), ("dft_bank", bank)):
        tech = block.getDataBase().getTech()
        layer = next((l for l in tech.getLayers() if l.getRoutingLevel() == block.getMaxRoutingLayer()), None)
        name = layer.getName() if layer else "no layer set"
        found[(level, "database")] = name
        if name != TOP_SIGNAL_LAYER[level]:
            problems.append(f"{level} database routes up to {name}, {TOP_SIGNAL_LAYER[level]} expected")

    figure = (f"die signal to {found.get(('bateleur_dcr', 'signal'), '?')}, clock to {found.get(('bateleur_dcr', 'clock'), '?')}, "
              f"database to {found.get(('bateleur_dcr', 'database'))}; bank signal to {found.get(('dft_bank', 'signal'), '?')}, "
              f"clock to {found.get(('dft_bank', 'clock'), '?')}, database to {found.get(('dft_bank', 'database'))}; "
              f"{settings} set_routing_layers in {len(scripts)} flow scripts, {on_power_layer} routing lines name {POWER_ONLY_LAYER}")
    report("routing layers", problems, figure)


# CHAINS
def read_lengths(path, count, problems):
    if not readable(path):
        problems.append(f"cannot read {path}")
        return None
    lengths = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) != 2 or not all(field.isdigit() for field in fields):
                problems.append(f"{path}: line '{line.strip()}' is not 'index length'")
                return None
            lengths[int(fields[0])] = int(fields[1])
    if sorted(lengths) != list(range(count)):
        problems.append(f"{path} lists chains {sorted(lengths)}, {count} chains 0 to {count - 1} expected")
        return None
    return [lengths[index] for index in range(count)]


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def chain_end(die, bank, port):
    # Walk back from the port through its pad, the TEST_MODE gate and buffers, into the bank where its scan_out
    # drives the gate, to the first register or latch.
    block = die
    term = die.findBTerm(port)
    if term is None or term.getNet() is None:
        return None, f"no port {port}"
    net = term.getNet()
    pad = next((iterm.getInst() for iterm in net.getITerms() if iterm.getMTerm().getName() == "pad"
                and iterm.getInst().getMaster().getName().startswith("sg13g2_IOPad")), None)
    if pad is not None:
        net = pad.findITerm("c2p").getNet()
    for _ in range(20):
        if net is None:
            return None, "an open net"
        iterm = driver(net)
        if iterm is None:
            return None, f"net {net.getName()} has no driver"
        inst = iterm.getInst()
        master = inst.getMaster()
        if block is die and master.getName() == bank.getName():
            block = bank
            term = bank.findBTerm(iterm.getMTerm().getName())
            net = term.getNet() if term else None
            continue
        if master.findMTerm("CLK") is not None or master.findMTerm("GATE_N") is not None:
            return inst.getName(), ""
        data = inst.findITerm("A")
        if data is None:
            return None, f"{inst.getName()} ({master.getName()}) is neither a register nor a buffer"
        net = data.getNet()
    return None, "no register within 20 cells"


def check_chain_lengths(die_chains, bank_chains):
    problems = []
    die_lengths = read_lengths(die_chains, DIE_CHAINS, problems)
    bank_lengths = read_lengths(bank_chains, BANK_CHAINS, problems)
    figure = "lengths not read"
    if die_lengths and bank_lengths:
        # Chains 5 to 7 are a die segment and then bank chain 0 to 2.
        lengths = die_lengths[:5] + [die_lengths[5 + k] + bank_lengths[k] for k in range(BANK_CHAINS)]
        spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths) if min(lengths) else float("inf")
        figure = f"{lengths}, spread {spread:.1f}%"
        if min(lengths) == 0 or max(lengths) > BALANCE * min(lengths):
            problems.append(f"lengths {lengths} are not within 10% of each other")
    report("chain lengths", problems, figure)


def check_chain_ends(die, bank):
    problems = []
    ends = []
    for k in range(DIE_CHAINS):
        end, why = chain_end(die, bank, f"SCAN_OUT[{k}]")
        if end is None:
            problems.append(f"chain {k}: no end found from SCAN_OUT[{k}]: {why}")
            continue
        ends.append(end)
        if FIRST_STAGE.search(end):
            problems.append(f"chain {k} ends on {end}, a synchronizer's first stage")
    report("chain ends", problems, f"{len(ends)} of {DIE_CHAINS} chain ends found, "
           f"{sum(1 for end in ends if FIRST_STAGE.search(end))} on a synchronizer's first stage")


# UTILIZATION
# checks/utilization.py runs its main() when loaded, so it is run as its own process, with its bar.
def check_utilization(die_path, bank_path, placed=False):
    script = os.path.join(HERE, "utilization.py")
    try:
        run = subprocess.run([script, die_path, bank_path], capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.SubprocessError) as error:
        report("utilization", [f"checks/utilization.py did not run: {error}"], "no figure")
        return
    lines = [line for line in run.stdout.splitlines() if re.match(r"(PASS|FAIL) utilization: ", line)]
    if not lines:
        report("utilization", [f"checks/utilization.py gave no verdict (exit {run.returncode})"], "no figure")
        return
    verdict, figure = lines[-1].split(": ", 1)
    if placed:
        print(f"NOTE utilization: {figure}; not judged on placed databases (--placed), since the clock trees and "
              "repair add area; the bar applies to the final databases")
        return
    problems = [] if verdict.startswith("PASS") and run.returncode == 0 else ["outside 52.5% to 53.5%, the bar of checks/utilization.py"]
    report("utilization", problems, figure)


def main():
    parser = argparse.ArgumentParser(add_help=False)
    parser.add_argument("die")
    parser.add_argument("bank")
    parser.add_argument("--die-chains")
    parser.add_argument("--bank-chains")
    parser.add_argument("--flow", default=os.path.join(ROOT, "flow"))
    # On placed databases utilization is printed and not judged: the clock trees and repair add area after placement,
    # and the bar applies to the final databases (checks/utilization.py on 6_final.odb).
    parser.add_argument("--placed", action="store_true")
    try:
        args = parser.parse_args()
    except SystemExit:
        stop("usage: floorplan_targets.py DIE_ODB BANK_ODB [--die-chains FILE] [--bank-chains FILE] [--flow DIR] [--placed]")
    die_chains = args.die_chains or os.path.join(os.path.dirname(args.die), "reports", "scan_chains.txt")
    bank_chains = args.bank_chains or os.path.join(os.path.dirname(args.bank), "reports", "scan_chains.txt")

    die = load(args.die)
    bank = load(args.bank)
    # A query that fails on a malformed database fails its own target; the others still run.
    for target, check, inputs in (("macros", check_macros, (die, bank)),
                                  ("pin sides", check_pins, (die, bank)),
                                  ("keep-out", check_keepout, (die,)),
                                  ("routing layers", check_routing, (die, bank, args.flow)),
                                  ("chain lengths", check_chain_lengths, (die_chains, bank_chains)),
                                  ("chain ends", check_chain_ends, (die, bank)),
                                  ("utilization", check_utilization, (args.die, args.bank, args.placed))):
        try:
            check(*inputs)
        except Exception as error:
            report(target, [f"{type(error).__name__}: {error}"], "not measured")

    failed = [target for target, verdict in results if verdict == "FAIL"]
    if failed:
        stop(f"{len(failed)} of {len(results)} targets missed: {', '.join(failed)}")
    print(f"PASS floorplan_targets: {len(results)} of {len(results)} targets met")


main()
