# Floorplan check of prf_top and its partitions.
# Run inside OpenROAD: openroad -no_init -python -exit scripts/check_floorplan.py --odb ...
import argparse
import os
import re
import sys

import odb

ALLOWED_ORIENTATIONS = {"R0", "R180", "MX", "MY"}
TRACK_M5 = 0.048


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_pin_table(path):
    table = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        name, edge, layer, slot = line.split()
        table.append((name, edge, layer, int(slot)))
    return table


def open_block(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(path)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no design")
    return db, chip.getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


# Utilization of a partition: cells, taps and macros over the core
def check_utilization(report, label, path, target, tolerance):
    try:
        _, block = open_block(path)
    except Exception as error:
        report.item(False, f"utilization {label}", f"cannot read {path} ({error})")
        return None
    core = block.getCoreArea()
    core_area = um(block, core.dx()) * um(block, core.dy())
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.getName().startswith("FILLER"):
            continue
        used += um(block, master.getWidth()) * um(block, master.getHeight())
    percent = 100.0 * used / core_area
    report.item(abs(percent - target) <= tolerance, f"utilization {label}",
                f"{percent:.1f}% of {core_area:.0f} um2, target {target:g} +-{tolerance:g}")
    return block


# Outline of a partition against the fixed die and core of its settings
def check_partition_outline(report, label, block, config):
    try:
        settings = read_settings(config)
        boxes = {name: [float(value) for value in settings[name].split()] for name in ("DIE_AREA", "CORE_AREA")}
    except Exception as error:
        report.item(False, f"outline {label}", f"cannot read DIE_AREA and CORE_AREA from {config} ({error})")
        return
    built = {"DIE_AREA": block.getDieArea(), "CORE_AREA": block.getCoreArea()}
    wrong = []
    for name, box in built.items():
        corners = [um(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]
        if len(boxes[name]) != 4 or any(abs(a - b) > 0.001 for a, b in zip(corners, boxes[name])):
            wrong.append(f"{name} built {' '.join(f'{v:.3f}' for v in corners)} against {settings[name]}")
    report.item(not wrong, f"outline {label}",
                "; ".join(wrong) if wrong else f"die {settings['DIE_AREA']} and core {settings['CORE_AREA']} as set")


def check_orientations(report, label, block):
    bad = [f"{inst.getName()} {inst.getOrient()}" for inst in block.getInsts()
           if inst.getMaster().isBlock() and inst.getOrient() not in ALLOWED_ORIENTATIONS]
    count = sum(1 for inst in block.getInsts() if inst.getMaster().isBlock())
    report.item(not bad, f"orientation {label}",
                f"{count} macros in R0/R180/MX/MY" if not bad else ", ".join(bad[:5]))


def signal_wire_layers(block):
    layers = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            kind = decoder.next()
            if kind == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None:
                layers.add(layer.getName())
    return layers


# Highest signal layer: ports and wires of a level
def check_layers(report, label, block, max_layer):
    used = set()
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for box in pin.getBoxes():
                used.add(box.getTechLayer().getName())
    used |= signal_wire_layers(block)
    above = sorted(name for name in used if (layer_number(name) or 0) > layer_number(max_layer))
    report.item(not above, f"layers {label}",
                f"signal pins and wires up to {max_layer}" if not above else f"above {max_layer}: {' '.join(above)}")


# A partition's abstract may hold signal pins and obstructions up to its own
# top layer only, so the top owns every layer above.
def check_abstract_layers(report, label, master, max_layer):
    used = set()
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                used.add(box.getTechLayer().getName())
    for box in master.getObstructions():
        if box.getTechLayer() is not None and box.getTechLayer().getType() == "ROUTING":
            used.add(box.getTechLayer().getName())
    above = sorted(name for name in used if (layer_number(name) or 0) > layer_number(max_layer))
    report.item(not above, f"layers {label} abstract",
                f"pins and obstructions up to {max_layer}" if not above else f"above {max_layer}: {' '.join(above)}")


def check_halos(report, block, halo):
    scale = block.getDbUnitsPerMicron()
    margin = int(round(halo * scale))
    zones = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            zones.append((inst.getName(), box.xMin() - margin, box.yMin() - margin,
                          box.xMax() + margin, box.yMax() + margin))
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for name, x0, y0, x1, y1 in zones:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                intruders.append(f"{inst.getName()} in {name}")
                break
    rows = []
    for row in block.getRows():
        box = row.getBBox()
        for name, x0, y0, x1, y1 in zones:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                rows.append(f"{row.getName()} in {name}")
                break
    report.item(not intruders and not rows, "halo",
                f"no row or cell within {halo:g} um of {len(zones)} partitions" if not intruders and not rows
                else f"{len(intruders)} cells, {len(rows)} rows inside, e.g. {(intruders + rows)[0]}")


def block_boxes(block):
    return {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().isBlock()}


# Four banks in one row, west to east in index order and all R0, with the
# rename partition south of the row and centred on the die
def check_arrangement(report, block):
    scale = block.getDbUnitsPerMicron()
    blocks = block_boxes(block)
    banks = [blocks.get(f"u_bank{index}") for index in range(4)]
    rename = blocks.get("u_rename")
    if None in banks or rename is None:
        report.item(False, "arrangement", "partitions missing: " + " ".join(
            name for name in ["u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_rename"] if name not in blocks))
        return
    problems = []
    if len({bank.getBBox().yMin() for bank in banks}) != 1:
        problems.append("banks not in one row")
    order = [bank.getName() for bank in sorted(banks, key=lambda bank: bank.getBBox().xMin())]
    if order != [bank.getName() for bank in banks]:
        problems.append("west to east " + " ".join(order))
    problems += [f"{inst.getName()} {inst.getOrient()}" for inst in banks + [rename] if inst.getOrient() != "R0"]
    if rename.getBBox().yMax() > min(bank.getBBox().yMin() for bank in banks):
        problems.append("u_rename not south of the banks")
    die = block.getDieArea()
    box = rename.getBBox()
    offset = abs((box.xMin() + box.xMax()) / 2 - (die.xMin() + die.xMax()) / 2) / scale
    if offset > 1.728:
        problems.append(f"u_rename {offset:.2f} um off the centre line")
    report.item(not problems, "arrangement",
                "u_bank0 to u_bank3 west to east in one row, u_rename south of them on the centre line"
                if not problems else ", ".join(problems))


# Channels between neighbouring banks, and between the bank row and the
# south stripe
def check_channels(report, block, limit):
    scale = block.getDbUnitsPerMicron()
    blocks = block_boxes(block)
    banks = sorted((inst for name, inst in blocks.items() if name.startswith("u_bank")),
                   key=lambda inst: inst.getBBox().xMin())
    channels = [(a.getName(), b.getName(), (b.getBBox().xMin() - a.getBBox().xMax()) / scale)
                for a, b in zip(banks, banks[1:])]
    rename = blocks.get("u_rename")
    if banks and rename is not None:
        gap = min(bank.getBBox().yMin() for bank in banks) - rename.getBBox().yMax()
        channels.append(("banks", "u_rename", gap / scale))
    bad = [c for c in channels if c[2] > limit + 1e-6 or c[2] <= 0]
    detail = ", ".join(f"{a}-{b} {width:.2f}" for a, b, width in channels)
    report.item(len(channels) == 4 and not bad, "channels",
                f"at most {limit:g} um: {detail}" if channels else "no channel found between partitions")
    return channels


def check_outline(report, block, target, tolerance):
    die = block.getDieArea()
    width, height = um(block, die.dx()), um(block, die.dy())
    ratio = width / height
    report.item(width > height and abs(ratio - target) <= tolerance, "outline",
                f"{width:.2f} x {height:.2f} um, {ratio:.2f}:1, target {target:g}:1 +-{tolerance:g}, long side north")
    return width, height


def check_pins(report, block, table):
    die = block.getDieArea()
    placed = {}
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        pins = term.getBPins()
        if not pins or not pins[0].getBoxes():
            placed[term.getName()] = None
            continue
        box = pins[0].getBoxes()[0]
        if box.yMax() >= die.yMax():
            edge = "N"
        elif box.yMin() <= die.yMin():
            edge = "S"
        elif box.xMin() <= die.xMin():
            edge = "W"
        elif box.xMax() >= die.xMax():
            edge = "E"
        else:
            edge = "inside"
        placed[term.getName()] = (edge, box.getTechLayer().getName(), (box.xMin() + box.xMax()) / 2)

    wrong = []
    for name, edge, layer, _ in table:
        where = placed.get(name)
        if where is None or where[0] != edge or where[1] != layer:
            wrong.append(f"{name} {where[0] + ' ' + where[1] if where else 'unplaced'}, table {edge} {layer}")
    extra = sorted(set(placed) - {row[0] for row in table})
    report.item(not wrong and not extra, "pin sides",
                f"{len(table)} ports on their table's edge and layer" if not wrong and not extra
                else "; ".join((wrong + [f"{name} not in the table" for name in extra])[:5]))

    for edge in ("N", "S"):
        expected = [row[0] for row in sorted((r for r in table if r[1] == edge), key=lambda r: r[3])]
        actual = sorted((placed[name][2], name) for name in expected if placed.get(name))
        order = [name for _, name in actual]
        if order == expected:
            closest = min((b[0] - a[0] for a, b in zip(actual, actual[1:])), default=0)
            tracks = closest / block.getDbUnitsPerMicron() / TRACK_M5
            ok = tracks >= 2 - 1e-6
            report.item(ok, f"pin order {edge}",
                        f"{len(order)} pins west to east as the table, closest {tracks:.1f} M5 tracks apart")
        else:
            first = next(i for i, (a, b) in enumerate(zip(order + [None] * len(expected), expected)) if a != b)
            report.item(False, f"pin order {edge}",
                        f"position {first}: {order[first] if first < len(order) else 'nothing'} where the table has {expected[first]}")


def buffered_nets(net):
    # A net and every net behind buffers that it drives, as repair leaves them
    found = [net]
    for branch in found:
        if len(found) > 64:
            break
        for iterm in branch.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and inst.getMaster().getName().startswith("BUF"):
                output = inst.findITerm("Y").getNet()
                if output is not None and output not in found:
                    found.append(output)
    return found


def is_flop(master):
    return master.isSequential() and not master.getName().startswith("ICG")


STAGE_NAME = re.compile(r"scan_(in|out)_stage\[(\d+)\]")


def stage_of(inst):
    match = STAGE_NAME.search(inst.getName().replace("\\", ""))
    return (match.group(1), int(match.group(2))) if match else None


def source_of(net):
    # The driver of a net, back across plain buffers and inverters
    for _ in range(8):
        if net is None:
            return None
        inputs = [term for term in net.getBTerms() if term.getIoType() == "INPUT"]
        if inputs:
            return f"port {inputs[0].getName()}"
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        if not re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
            return f"pin {inst.getName()}/{drivers[0].getMTerm().getName()}"
        net = inst.findITerm("A").getNet()
    return None


def driven_by(net, inst):
    source = source_of(net)
    return source is not None and source.startswith(f"pin {inst.getName()}/")


def check_scan(report, block):
    flops = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and is_flop(inst.getMaster())]
    stages = [inst for inst in flops if stage_of(inst)]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDF") and not stage_of(inst)]
    report.item(bool(flops) and not plain, "scan flops",
                f"{len(flops) - len(stages)} flops, all scan flops" if not plain
                else f"{len(plain)} plain flops, e.g. {plain[0]}")

    # Partition chains pass through one stage register of the top on the way
    # in and one on the way out.
    partitions = {"u_bank0": 0, "u_bank1": 8, "u_bank2": 16, "u_bank3": 24, "u_rename": 32}
    by_stage = {stage_of(inst): inst for inst in stages}
    broken = []
    for name, first in partitions.items():
        inst = block.findInst(name)
        if inst is None:
            broken.append(f"{name} missing")
            continue
        for bit in range(8):
            chain = first + bit
            entry, exit_ = by_stage.get(("in", chain)), by_stage.get(("out", chain))
            pin_in, pin_out = inst.findITerm(f"scan_in[{bit}]"), inst.findITerm(f"scan_out[{bit}]")
            port_in, port_out = block.findBTerm(f"scan_in[{chain}]"), block.findBTerm(f"scan_out[{chain}]")
            if None in (entry, exit_, pin_in, pin_out, port_in, port_out):
                broken.append(f"chain {chain} lacks a stage, pin or port")
                continue
            path_in = source_of(entry.findITerm("D").getNet()) == f"port scan_in[{chain}]" and \
                driven_by(pin_in.getNet(), entry)
            path_out = driven_by(port_out.getNet(), exit_) and \
                source_of(exit_.findITerm("D").getNet()) == f"pin {name}/scan_out[{bit}]"
            if not path_in:
                broken.append(f"scan_in[{chain}] to {name}/scan_in[{bit}]")
            if not path_out:
                broken.append(f"{name}/scan_out[{bit}] to scan_out[{chain}]")
    report.item(len(stages) == 80 and not broken, "scan partitions",
                f"40 chains reach their partitions through {len(stages)} stage registers" if not broken
                and len(stages) == 80 else f"{len(stages)} stage registers; " + ", ".join(broken[:4]))

    # The top's own chains, once stitched
    stitched = any(inst.findITerm("SI").getNet() is not None for inst in flops
                   if inst.getMaster().getName().startswith("SDF"))
    if not stitched:
        report.item(False, "scan chains", "the top's chains 40 to 55 are not stitched")
        return
    seen = set()
    problems = []
    for chain in range(40, 56):
        term = block.findBTerm(f"scan_in[{chain}]")
        net = term.getNet() if term else None
        length = 0
        while net is not None:
            reach = buffered_nets(net)
            sinks = [it for branch in reach for it in branch.getITerms() if it.getMTerm().getName() == "SI"]
            out = [t for branch in reach for t in branch.getBTerms() if t.getName() == f"scan_out[{chain}]"]
            if out:
                break
            if len(sinks) != 1:
                problems.append(f"chain {chain} breaks after {length} flops")
                net = None
                break
            inst = sinks[0].getInst()
            if inst.getName() in seen:
                problems.append(f"chain {chain} loops at {inst.getName()}")
                net = None
                break
            seen.add(inst.getName())
            length += 1
            net = inst.findITerm("QN").getNet()
        if net is None and not problems:
            problems.append(f"chain {chain} has no end")
    missing = len(flops) - len(stages) - len(seen)
    report.item(not problems and missing == 0, "scan chains",
                f"16 chains hold all {len(flops) - len(stages)} flops" if not problems and missing == 0
                else "; ".join(problems[:3] + ([f"{missing} flops in no chain"] if missing else [])))


def main():
    parser = argparse.ArgumentParser(description="floorplan check of prf_top")
    parser.add_argument("--odb", required=True, help="placed top database")
    parser.add_argument("--config", required=True, help="flow/prf_top/config.mk")
    parser.add_argument("--pins", required=True, help="committed pin table")
    parser.add_argument("--bank-odb", required=True, help="placed bank partition database")
    parser.add_argument("--rename-odb", required=True, help="placed rename partition database")
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(args.config)
        table = read_pin_table(args.pins)
        _, top = open_block(args.odb)
    except Exception as error:
        report.item(False, "inputs", f"cannot read ({error})")
        print("FLOORPLAN CHECK FAIL")
        sys.exit(1)

    def setting(name):
        if name not in settings:
            report.item(False, "inputs", f"{name} not set in {args.config}")
            print("FLOORPLAN CHECK FAIL")
            sys.exit(1)
        return settings[name]

    tolerance = float(setting("TOP_UTILIZATION_TOLERANCE"))
    partitions = (
        ("prf_bank", args.bank_odb, float(setting("TOP_BANK_UTILIZATION")), setting("TOP_BANK_ROUTING_LAYER")),
        ("prf_rename", args.rename_odb, float(setting("TOP_RENAME_UTILIZATION")), setting("TOP_RENAME_ROUTING_LAYER")),
    )
    for label, path, target, layer in partitions:
        block = check_utilization(report, label, path, target, tolerance)
        if block is not None:
            check_partition_outline(report, label, block,
                                    os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(args.config))),
                                                 label, "config.mk"))
            check_orientations(report, label, block)
            check_layers(report, label, block, layer)
        master = top.getDataBase().findMaster(label)
        if master is None:
            report.item(False, f"layers {label} abstract", "no abstract in the top")
        else:
            check_abstract_layers(report, label, master, layer)

    check_orientations(report, "prf_top", top)
    check_layers(report, "prf_top", top, setting("MAX_ROUTING_LAYER"))
    check_halos(report, top, float(setting("TOP_BLOCK_HALO")))
    check_arrangement(report, top)
    check_channels(report, top, float(setting("TOP_MAX_CHANNEL")))
    check_outline(report, top, float(setting("TOP_ASPECT")), float(setting("TOP_ASPECT_TOLERANCE")))
    check_pins(report, top, table)
    check_scan(report, top)

    print(f"FLOORPLAN CHECK {'FAIL' if report.failed else 'PASS'}")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        print(f"FAIL check: {type(error).__name__}: {error}")
        print("FLOORPLAN CHECK FAIL")
        sys.exit(1)
