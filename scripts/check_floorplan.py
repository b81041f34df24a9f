"""Floorplan, layer and scan targets on a placed or routed database: openroad -python -exit scripts/check_floorplan.py --kit KIT --odb DB"""

import argparse
import re
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

sys.path.insert(0, str(Path(__file__).resolve().parent))
from die_outline import OutlineError, die_edges  # noqa: E402

KITS = {
    "asap7": {
        "config": "flow/asap7/config.mk",
        "signal_layers": ("M2", "M7"),
        "strap_layers": {"M8", "M9"},
        "mesh_layers": {"M5", "M6", "M7"},
        "supply_pin_layer": "M9",
        "scan_in_pin": "SI",
        "flop": r"^(DFF|SDF|ASYNC_DFF)",
        "repeater": r"^(BUF|INV|HB\d)",
    },
    "ihp": {
        "config": "flow/ihp/config.mk",
        "signal_layers": ("Metal2", "Metal5"),
        "strap_layers": {"TopMetal1", "TopMetal2"},
        "mesh_layers": set(),
        "supply_pin_layer": "TopMetal2",
        "scan_in_pin": "SCD",
        "flop": r"^sg13g2_s?df",
        "repeater": r"^sg13g2_(buf|inv|dlygate)",
    },
}

CHAINS = 8
CHAIN_LIMIT = 500
RING_CHAIN = 7


class Report:
    """Items of the check. A failing item whose key (NAME_KIT, spaces as
    underscores) is a row of signoff/pending is reported as PENDING and does
    not fail the run; a listed item that passes fails it, so that the row is
    removed, as sign-off does with its own pending rows."""

    def __init__(self, kit, pending):
        self.failures = 0
        self.kit = kit
        self.pending = pending
        self.open = []

    def item(self, name, passed, figure):
        key = f"{name.replace(' ', '_')}_{self.kit}"
        if key in self.pending:
            if passed:
                self.failures += 1
                print(f"FAIL  {name:<14} {figure}; nothing fails under the pending row {key}: remove the row")
            else:
                self.open.append(key)
                print(f"PENDING {name:<12} {figure} (pending row {key})")
            return
        if not passed:
            self.failures += 1
        print(f"{'PASS' if passed else 'FAIL'}  {name:<14} {figure}")

    def skip(self, name, reason):
        print(f"SKIP  {name:<14} {reason}")


def read_settings(path):
    """export NAME = VALUE lines of a make fragment, with included fragments."""
    settings = {}
    root = path.parent.parent.parent
    for line in path.read_text().splitlines():
        include = re.match(r"\s*-?include\s+(\S+)", line)
        if include:
            name = include.group(1).replace("$(IHP_FLOW)", str(path.parent))
            name = re.sub(r"\$\(VD_FLOW\)", str(root / "flow"), name)
            name = re.sub(r"\$\(\w+\)", "", name)
            included = Path(name) if Path(name).is_absolute() else root / name
            if included.exists():
                settings.update(read_settings(included))
            continue
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*(?:\?|:)?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def microns(value, dbu):
    return value / dbu


def check_outline(block, dbu, report):
    points = [(p.x(), p.y()) for p in block.getDieAreaPolygon().getPoints()]
    if points[0] == points[-1]:
        points = points[:-1]
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    is_l = len(points) == 6 and len(xs) == 3 and len(ys) == 3 and \
        set(points) == {(xs[0], ys[0]), (xs[2], ys[0]), (xs[2], ys[1]), (xs[1], ys[1]), (xs[1], ys[2]), (xs[0], ys[2])}
    width = xs[-1] - xs[0]
    height = ys[-1] - ys[0]
    ratio = width / height if height else 0.0
    # the die carries the core margin on every edge, so its box is only about 2:1
    report.item("die", is_l and abs(ratio - 2.0) <= 0.1,
                f"{len(points)} corners, {'an L notched at the north-east' if is_l else 'not an L notched at the north-east'}, "
                f"box {microns(width, dbu):.3f} x {microns(height, dbu):.3f} um ({ratio:.3f}:1)")

    rows = block.getRows()
    if not rows:
        report.item("core", False, "the database has no rows")
        return None, None
    x0 = min(row.getBBox().xMin() for row in rows)
    y0 = min(row.getBBox().yMin() for row in rows)
    x1 = max(row.getBBox().xMax() for row in rows)
    y1 = max(row.getBBox().yMax() for row in rows)
    width = x1 - x0
    height = y1 - y0
    ratio = width / height if height else 0.0
    report.item("core", abs(ratio - 2.0) <= 0.01,
                f"rows span {microns(width, dbu):.3f} x {microns(height, dbu):.3f} um ({ratio:.3f}:1), "
                f"notch corner at ({microns(x0 + width // 2, dbu):.3f}, {microns(y0 + height // 2, dbu):.3f})")
    notch = odb.Rect(x0 + width // 2, y0 + height // 2, x1, y1)
    return notch, (x0, y0, width, height)


def overlaps(first, second):
    return min(first.xMax(), second.xMax()) > max(first.xMin(), second.xMin()) and \
        min(first.yMax(), second.yMax()) > max(first.yMin(), second.yMin())


def is_physical(master):
    return master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL") or \
        re.search(r"(fill|decap|tap|FILLER|DECAP|TAPCELL)", master.getName()) is not None


def check_core(block, dbu, notch, box, settings, arguments, report):
    rows = block.getRows()
    row_area = 0
    in_notch = 0
    for row in rows:
        row_box = row.getBBox()
        row_area += row_box.dx() * row_box.dy()
        if overlaps(row_box, notch):
            in_notch += 1
    x0, y0, width, height = box
    drawn = 0.75 * width * height
    report.item("rows", in_notch == 0 and abs(row_area - drawn) <= 0.02 * drawn,
                f"{len(rows)} rows, {row_area / dbu / dbu:.0f} um2 against 0.75 W H = {drawn / dbu / dbu:.0f} um2, "
                f"{in_notch} in the notch")

    cell_area = 0
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_physical(master):
            continue
        cells += 1
        cell_area += master.getWidth() * master.getHeight()
    utilization = cell_area / row_area if row_area else 0.0
    low, high = arguments.utilization
    report.item("utilization", low <= utilization <= high,
                f"{100 * utilization:.1f}% of the L core ({cells} cells, {cell_area / dbu / dbu:.0f} um2), "
                f"range {100 * low:.0f}% to {100 * high:.0f}%")

    if arguments.start_odb:
        check_start(arguments, settings, report)
        return

    start = re.search(r"utilization\s+([0-9.]+)%", settings.get("#outline", ""))
    if start is None:
        report.item("start", False, "the outline fragment gives no starting utilization")
    else:
        value = float(start.group(1)) / 100
        report.item("start", abs(value - arguments.start) <= 0.01,
                    f"{100 * value:.1f}% of the scan-inserted synthesis, target {100 * arguments.start:.0f}%")


def logic_area(block):
    cells = 0
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_physical(master):
            continue
        cells += 1
        area += master.getWidth() * master.getHeight()
    return cells, area


# A build that keeps another netlist's outline starts from its own netlist:
# the cells of its floorplan database over the rows of the L.
def check_start(arguments, settings, report):
    if not arguments.start_odb.exists():
        report.item("start", False, f"{arguments.start_odb} is missing")
        return
    database = odb.dbDatabase.create()
    odb.read_db(database, str(arguments.start_odb))
    block = database.getChip().getBlock()
    row_area = sum(row.getBBox().dx() * row.getBBox().dy() for row in block.getRows())
    cells, area = logic_area(block)
    value = area / row_area if row_area else 0.0
    low, high = arguments.start_range
    sized = re.search(r"utilization\s+([0-9.]+)%", settings.get("#outline", ""))
    sized_text = f", outline sized for {sized.group(1)}%" if sized else ""
    report.item("start", row_area > 0 and low <= value <= high,
                f"{100 * value:.1f}% of the L core at the floorplan ({cells} cells, "
                f"{area / block.getDbUnitsPerMicron() ** 2:.0f} um2), range {100 * low:.0f}% to {100 * high:.0f}%"
                f"{sized_text}")


def check_keepouts(block, dbu, notch, box, report):
    die = block.getDieArea()
    inside_notch = []
    outside = []
    unplaced = 0
    for inst in block.getInsts():
        if not inst.isPlaced():
            unplaced += 1
            continue
        box_of = inst.getBBox()
        bbox = odb.Rect(box_of.xMin(), box_of.yMin(), box_of.xMax(), box_of.yMax())
        if overlaps(bbox, notch):
            inside_notch.append(inst.getName())
        elif bbox.xMin() < die.xMin() or bbox.yMin() < die.yMin() or \
                bbox.xMax() > die.xMax() or bbox.yMax() > die.yMax():
            outside.append(inst.getName())
    figure = f"{len(inside_notch)} cells in the notch quarter of the core, {len(outside)} outside the die, {unplaced} unplaced"
    examples = inside_notch[:3] + outside[:3]
    if examples:
        figure += " (" + ", ".join(examples) + ")"
    report.item("keep-outs", not inside_notch and not outside and unplaced == 0, figure)


def pin_side(bterm, sides):
    """The side whose edge the pin's outer end touches, or None."""
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            for side, (facing, level, low, high) in sides.items():
                if facing in ("north", "south"):
                    touches = (shape.yMax() if facing == "north" else shape.yMin()) == level
                    along = low <= shape.xMin() and shape.xMax() <= high
                else:
                    touches = (shape.xMax() if facing == "east" else shape.xMin()) == level
                    along = low <= shape.yMin() and shape.yMax() <= high
                if touches and along:
                    return side, shape.getTechLayer().getName()
    return None, None


def check_pins(block, table, signal_layers, tech, report):
    if not table.exists():
        report.item("pins", False, f"port table {table} is missing")
        return
    lines = table.read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["port", "side"]:
        report.item("pins", False, f"port table {table} has no 'port side' header")
        return
    wanted = {}
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) < 2:
            report.item("pins", False, f"{table} line {number} is not 'port<TAB>side...': {line!r}")
            return
        wanted[fields[0]] = fields[1]

    try:
        sides = die_edges(block)
    except OutlineError as error:
        report.item("pins", False, str(error))
        return
    layer_order = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers()
                   if layer.getType() == "ROUTING"}
    lowest, highest = (layer_order[name] for name in signal_layers)
    wrong = []
    counted = 0
    missing_in_table = []
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is not None and net.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        base = re.sub(r"\[\d+\]$", "", name)
        side = wanted.get(name, wanted.get(base))
        if side is None:
            missing_in_table.append(name)
            continue
        counted += 1
        found, layer = pin_side(bterm, sides)
        if found != side:
            wrong.append(f"{name} on {found or 'no edge'} (table: {side})")
        elif not lowest <= layer_order.get(layer, -1) <= highest:
            wrong.append(f"{name} on {layer}")
    unused = [port for port in wanted if block.findBTerm(port) is None and
              not any(re.fullmatch(re.escape(port) + r"\[\d+\]", bterm.getName()) for bterm in block.getBTerms())]
    figure = f"{counted} signal pins on their sides, {len(wrong)} misplaced"
    if wrong:
        figure += ": " + "; ".join(wrong[:5]) + (" ..." if len(wrong) > 5 else "")
    if missing_in_table:
        figure += f"; not in the table: {', '.join(missing_in_table[:5])}"
    if unused:
        figure += f"; table rows without a port: {', '.join(unused)}"
    report.item("pins", not wrong and not missing_in_table and not unused and counted > 0, figure)


# Decoder steps that carry a layer
WIRE_OPERATIONS = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                   odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT,
                   odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.RECT)


def check_layers(block, tech, kit, settings, report):
    low, high = kit["signal_layers"]
    configured = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    report.item("signal layers", configured == (low, high),
                f"config routes {configured[0]} to {configured[1]}, target {low} to {high}")

    routing_level = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers()
                     if layer.getType() == "ROUTING"}
    too_high = set()
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        # Each decoded path, point and via sets the layer that the wire is on
        # after it, so every layer that the net's wire reaches is seen.
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            operation = decoder.next()
            if operation == odb.dbWireDecoder.END_DECODE:
                break
            if operation not in WIRE_OPERATIONS:
                continue
            layer = decoder.getLayer()
            if layer is not None and routing_level.get(layer.getName(), 0) > routing_level[high]:
                too_high.add(layer.getName())
    report.item("signal wires", not too_high,
                f"no signal wire above {high}" if not too_high else f"signal wires on {', '.join(sorted(too_high))}")

    strap_layers = set()
    rail_layers = set()
    supply_nets = [net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")]
    for net in supply_nets:
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    continue
                kind = wire.getWireShapeType()
                if kind in ("STRIPE", "RING"):
                    strap_layers.add(wire.getTechLayer().getName())
                elif kind == "FOLLOWPIN":
                    rail_layers.add(wire.getTechLayer().getName())
    # ASAP7's top straps reach the rails through the narrow M5 to M7 mesh of
    # the plan; any other strap layer is a miss.
    allowed = kit["strap_layers"] | kit["mesh_layers"]
    report.item("straps", kit["strap_layers"] <= strap_layers <= allowed,
                f"straps on {', '.join(sorted(strap_layers)) or 'no layer'}, rails on "
                f"{', '.join(sorted(rail_layers)) or 'no layer'}, target straps on "
                f"{', '.join(sorted(kit['strap_layers']))}"
                + (f" over a mesh on {', '.join(sorted(kit['mesh_layers']))}" if kit["mesh_layers"] else ""))

    pin_layers = set()
    for net in supply_nets:
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                for shape in pin.getBoxes():
                    pin_layers.add(shape.getTechLayer().getName())
    report.item("supply pins", pin_layers == {kit["supply_pin_layer"]},
                f"supply pins on {', '.join(sorted(pin_layers)) or 'no layer'}, target {kit['supply_pin_layer']}")

    # every cell's supply pins on a supply net of their own kind
    loose = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getMTerm().getSigType()
            if kind not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() != kind:
                loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    report.item("supply nets", not loose,
                f"{len(loose)} unconnected supply pins" + (f", first {', '.join(loose[:3])}" if loose else ""))


def source_port(iterm, block, design, depth=0):
    """The top port that drives a clock pin, through buffers, inverters and clock gates."""
    net = iterm.getNet()
    if net is None or depth > 64:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    for driver in net.getITerms():
        if not driver.isOutputSignal():
            continue
        inst = driver.getInst()
        inputs = [term for term in inst.getITerms() if term.isInputSignal() and term.getNet() is not None]
        clock_inputs = [term for term in inputs if term.getMTerm().getName() in ("CLK", "A", "CLKIN")]
        for term in clock_inputs or inputs[:1]:
            found = source_port(term, block, design, depth + 1)
            if found:
                return found
    return None


def scan_successors(net, scan_in_pin, repeater, seen):
    """Scan inputs and ports that a net reaches through buffers and inverters."""
    found = []
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            found.append(("port", bterm.getName()))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        if iterm.getMTerm().getName() == scan_in_pin:
            found.append(("flop", inst))
        elif re.search(repeater, master.getName()):
            if inst.getName() in seen:
                continue
            seen.add(inst.getName())
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    found.extend(scan_successors(output.getNet(), scan_in_pin, repeater, seen))
    return found


def check_chains(block, design, kit, arguments, report):
    scan_in_pin = kit["scan_in_pin"]
    flops = [inst for inst in block.getInsts() if re.search(kit["flop"], inst.getMaster().getName())]
    plain = [inst.getName() for inst in flops if inst.findITerm(scan_in_pin) is None]
    report.item("scan flops", not plain,
                f"{len(flops) - len(plain)} of {len(flops)} flops are scan flops"
                + (f" (not: {', '.join(plain[:3])})" if plain else ""))

    stitched = [inst for inst in flops if inst.findITerm(scan_in_pin) is not None
                and inst.findITerm(scan_in_pin).getNet() is not None]
    if not stitched and arguments.unstitched:
        report.skip("chains", "the database is not stitched yet (--unstitched)")
        return

    chains = []
    problems = []
    in_chain = set()
    output_pins = ("Q", "QN")
    for chain in range(CHAINS):
        port = block.findBTerm(f"scan_in[{chain}]")
        if port is None or port.getNet() is None:
            problems.append(f"scan_in[{chain}] is missing or unconnected")
            chains.append([])
            continue
        order = []
        net = port.getNet()
        while True:
            successors = scan_successors(net, scan_in_pin, kit["repeater"], set())
            flops_next = [item for kind, item in successors if kind == "flop"]
            ports_next = [item for kind, item in successors if kind == "port" and item.startswith("scan_out")]
            if len(flops_next) + len(ports_next) != 1:
                problems.append(f"chain {chain} branches or breaks after {len(order)} flops")
                break
            if ports_next:
                if ports_next[0] != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends on {ports_next[0]}")
                break
            inst = flops_next[0]
            if inst.getName() in in_chain or len(order) > len(flops):
                problems.append(f"chain {chain} loops at {inst.getName()}")
                break
            in_chain.add(inst.getName())
            order.append(inst)
            output = next((inst.findITerm(pin) for pin in output_pins
                           if inst.findITerm(pin) is not None and inst.findITerm(pin).getNet() is not None), None)
            if output is None:
                problems.append(f"chain {chain} stops at {inst.getName()}, whose output is open")
                break
            net = output.getNet()
        chains.append(order)

    lengths = [len(order) for order in chains]
    report.item("chain count", len([n for n in lengths if n]) == CHAINS and not problems,
                f"{len([n for n in lengths if n])} chains traced from scan_in to scan_out"
                + (f"; {'; '.join(problems[:4])}" if problems else ""))
    report.item("chain length", all(0 < n <= CHAIN_LIMIT for n in lengths),
                f"lengths {' '.join(map(str, lengths))}, limit {CHAIN_LIMIT}")
    missing = [inst.getName() for inst in flops if inst.getName() not in in_chain]
    report.item("full scan", not missing,
                f"{len(in_chain)} of {len(flops)} flops on a chain"
                + (f" (off: {', '.join(missing[:3])})" if missing else ""))

    domains = []
    for chain, order in enumerate(chains):
        ports = set()
        for inst in order:
            clock = next((term for term in inst.getITerms()
                          if term.getMTerm().getSigType() == "CLOCK" or term.getMTerm().getName() == "CLK"), None)
            ports.add(source_port(clock, block, design) if clock is not None else None)
        domains.append(ports)
    ring_ok = domains[RING_CHAIN] == {"ring_clk"}
    core_ok = all(domains[chain] == {"clk"} for chain in range(CHAINS) if chain != RING_CHAIN and chains[chain])
    report.item("chain clocks", ring_ok and core_ok,
                "chain 7 on " + ", ".join(sorted(str(port) for port in domains[RING_CHAIN])) +
                ", chains 0 to 6 on " + ", ".join(sorted({str(port) for chain in range(RING_CHAIN)
                                                          for port in domains[chain]})))

    ends = [order[-1].getName() for order in chains if order]
    bad_ends = [name for name in ends if re.search(arguments.synchronizer, name)]
    report.item("chain ends", not bad_ends,
                "no chain ends on a synchronizer" if not bad_ends else "ends on " + ", ".join(bad_ends))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, choices=sorted(KITS))
    parser.add_argument("--odb", required=True, type=Path, help="placed (or later) database")
    parser.add_argument("--root", type=Path, default=Path(__file__).resolve().parent.parent)
    parser.add_argument("--config", type=Path, help="flow settings; default flow/KIT/config.mk")
    parser.add_argument("--ports", type=Path, help="port table; default flow/common/ports.tsv")
    parser.add_argument("--utilization", nargs=2, type=float, default=(0.55, 0.70), metavar=("LOW", "HIGH"),
                        help="allowed cell utilization of the L core once placed")
    parser.add_argument("--start", type=float, default=0.58, help="starting utilization of the outline")
    parser.add_argument("--start-odb", type=Path,
                        help="floorplan database whose own cells give the starting utilization, in place of the outline's figure")
    parser.add_argument("--start-range", nargs=2, type=float, default=(0.55, 0.65), metavar=("LOW", "HIGH"),
                        help="allowed starting utilization with --start-odb")
    parser.add_argument("--synchronizer", default=r"sync", help="names of flops that may not end a chain")
    parser.add_argument("--pending", type=Path, help="pending list; default signoff/pending")
    parser.add_argument("--signal-top", help="highest signal routing layer allowed; default the plan's")
    parser.add_argument("--unstitched", action="store_true",
                        help="report the chains as skipped when no scan input is connected yet")
    arguments = parser.parse_args()

    kit = dict(KITS[arguments.kit])
    if arguments.signal_top:
        kit["signal_layers"] = (kit["signal_layers"][0], arguments.signal_top)
    config = arguments.config or arguments.root / kit["config"]
    ports = arguments.ports or arguments.root / "flow/common/ports.tsv"
    if not arguments.odb.exists() or not config.exists():
        print(f"FAIL  inputs         {arguments.odb if not arguments.odb.exists() else config} is missing")
        return 1
    settings = read_settings(config)
    outline = config.parent / "outline.mk"
    settings["#outline"] = outline.read_text() if outline.exists() else ""

    tech = Tech()
    design = Design(tech)
    design.readDb(str(arguments.odb))
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    pending_file = arguments.pending or arguments.root / "signoff/pending"
    if not pending_file.exists():
        print(f"FAIL  inputs         {pending_file} is missing")
        return 1
    pending = {line.split()[0] for line in pending_file.read_text().splitlines() if line.strip()}
    report = Report(arguments.kit, pending)

    notch, box = check_outline(block, dbu, report)
    if notch is None:
        print(f"check_floorplan: {report.failures} failed")
        return 1
    check_core(block, dbu, notch, box, settings, arguments, report)
    check_keepouts(block, dbu, notch, box, report)
    check_pins(block, ports, kit["signal_layers"], design.getDb().getTech(), report)
    check_layers(block, design.getDb().getTech(), kit, settings, report)
    check_chains(block, design, kit, arguments, report)

    listed = f", pending: {', '.join(report.open)}" if report.open else ""
    print(f"check_floorplan: {report.failures} failed{listed}" if report.failures
          else f"check_floorplan: all passed{listed}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
