"""Abstract LEF read back in a parent with a neighbour in the notch: openroad -python -exit scripts/check_abstract.py --kit KIT --lef LEF --odb DB"""

import argparse
import os
import re
import sys
from pathlib import Path

import odb
from openroad import Tech

PLATFORMS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms"
KITS = {
    "asap7": {
        "lef": ["asap7/lef/asap7_tech_1x_201209.lef", "asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
                "asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"],
        "config": "flow/asap7/config.mk",
        "supply_layer": "M9",
    },
    "ihp": {
        "lef": ["ihp-sg13g2/lef/sg13g2_tech.lef", "ihp-sg13g2/lef/sg13g2_stdcell.lef"],
        "config": "flow/ihp/config.mk",
        "supply_layer": "TopMetal2",
    },
}
NAME = "indigobird_vd"


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, figure):
        self.failures += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {name:<12} {figure}")


def microns(value, dbu):
    return f"{value / dbu:.3f}"


def area(rectangles):
    """Area of the union of (x1, y1, x2, y2) rectangles."""
    xs = sorted({x for box in rectangles for x in (box[0], box[2])})
    total = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in rectangles if box[0] <= left and right <= box[2])
        covered = 0
        top = None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        total += covered * (right - left)
    return total


def overlap(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and min(first[3], second[3]) > max(first[1], second[1])


def inside(box, rectangles):
    """Whether the box lies within the union of the rectangles."""
    pieces = [(max(box[0], r[0]), max(box[1], r[1]), min(box[2], r[2]), min(box[3], r[3]))
              for r in rectangles if overlap(box, r)]
    return area(pieces) == (box[2] - box[0]) * (box[3] - box[1])


def outline(odb_path):
    """The die polygon of the routed database, counted from its box's lower left corner."""
    database = odb.dbDatabase.create()
    odb.read_db(database, str(odb_path))
    block = database.getChip().getBlock()
    die = block.getDieArea()
    points = [(point.x() - die.xMin(), point.y() - die.yMin()) for point in block.getDieAreaPolygon().getPoints()]
    if points[0] == points[-1]:
        points = points[:-1]
    return points, (0, 0, die.dx(), die.dy()), block.getDbUnitsPerMicron()


def l_rectangles(points, box):
    """The L as two rectangles and the notch, or None when the outline is not an L notched at the north-east."""
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) != 6 or len(xs) != 3 or len(ys) != 3:
        return None
    corners = {(xs[0], ys[0]), (xs[2], ys[0]), (xs[2], ys[1]), (xs[1], ys[1]), (xs[1], ys[2]), (xs[0], ys[2])}
    if set(points) != corners or (xs[0], ys[0], xs[2], ys[2]) != box:
        return None
    return [(xs[0], ys[0], xs[2], ys[1]), (xs[0], ys[1], xs[1], ys[2])], (xs[1], ys[1], xs[2], ys[2])


def sides(l_parts, notch):
    """Edges of the L as side: (facing, level, low, high), named as the pin script names them."""
    (x0, y0, x2, y1), (_, _, x1, y2) = l_parts
    return {
        "west": ("west", x0, y0, y2),
        "south": ("south", y0, x0, x2),
        "east": ("east", x2, y0, y1),
        "north": ("north", y2, x0, x1),
        "notch_east": ("east", x1, y1, y2),
        "notch_north": ("north", y1, x1, x2),
    }


def pin_layers(config):
    match = re.search(r"^export VD_PIN_LAYERS\s*=\s*(\S+)\s+(\S+)\s*$", config.read_text(), re.M)
    return (match.group(1), match.group(2)) if match else None


def read_table(table):
    lines = table.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["port", "side", "order", "start", "end"]:
        raise SystemExit(f"check_abstract: {table} has no 'port side order start end' header")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            raise SystemExit(f"check_abstract: {table} line {number} has {len(fields)} fields")
        rows.append((fields[0], fields[1], int(fields[2]), float(fields[3]), float(fields[4])))
    return rows


def written_obstructions(text):
    """{layer: RECT count} of the macro's OBS section as the file has it."""
    found = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    counts = {}
    layer = None
    for line in found.group(1).splitlines() if found else []:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            counts.setdefault(layer, 0)
        elif words[:1] == ["RECT"]:
            counts[layer] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, choices=sorted(KITS))
    parser.add_argument("--lef", required=True, type=Path, help="the block's abstract")
    parser.add_argument("--odb", required=True, type=Path, help="the routed database that the abstract was written from")
    parser.add_argument("--root", type=Path, default=Path(__file__).resolve().parent.parent)
    parser.add_argument("--ports", type=Path, help="port table; default flow/common/ports.tsv")
    arguments = parser.parse_args()

    kit = KITS[arguments.kit]
    kit_lefs = [PLATFORMS / path for path in kit["lef"]]
    config = arguments.root / kit["config"]
    table = arguments.ports or arguments.root / "flow/common/ports.tsv"
    for path in [arguments.lef, arguments.odb, config, table, *kit_lefs]:
        if not path.exists():
            print(f"FAIL  inputs       {path} is missing")
            return 1
    layers = pin_layers(config)
    if not layers:
        print(f"FAIL  inputs       {config} sets no VD_PIN_LAYERS pair")
        return 1
    report = Report()

    # outline of the routed block
    points, box, dbu = outline(arguments.odb)
    shape = l_rectangles(points, box)
    report.item("outline", shape is not None,
                f"die {microns(box[2], dbu)} x {microns(box[3], dbu)} um, {len(points)} corners"
                + (f", notch from ({microns(shape[1][0], dbu)}, {microns(shape[1][1], dbu)})" if shape else ", not an L"))
    if shape is None:
        print(f"check_abstract: {report.failures} failed")
        return 1
    l_parts, notch = shape

    # the parent's libraries, as a parent reads them
    tech = Tech()
    for path in kit_lefs + [arguments.lef]:
        tech.readLef(str(path))
    database = tech.getDB()
    master = database.findMaster(NAME)
    if master is None or not master.isBlock():
        print(f"FAIL  read         {arguments.lef} gives no block {NAME}")
        return 1
    if database.getTech().getDbUnitsPerMicron() != dbu:
        print(f"FAIL  read         the technology LEF has {database.getTech().getDbUnitsPerMicron()} units "
              f"a micron and the database {dbu}")
        return 1
    report.item("size", (master.getWidth(), master.getHeight()) == box[2:],
                f"SIZE {microns(master.getWidth(), dbu)} x {microns(master.getHeight(), dbu)} um")

    # Every obstruction of the file must arrive: an undefined layer makes
    # the reader drop the whole section.
    written = written_obstructions(arguments.lef.read_text())
    read = {}
    for obstruction in master.getObstructions():
        layer = obstruction.getTechLayer()
        name = layer.getName() if layer else "?"
        read[name] = read.get(name, 0) + 1
    report.item("read", written == read and sum(read.values()) > 0,
                f"{sum(read.values())} of {sum(written.values())} obstruction rectangles read on {len(read)} layers")

    # parent with the block and a neighbour that fills the notch
    chip = odb.dbChip.create(database, database.getTech(), "parent")
    parent = odb.dbBlock.create(chip, "parent")
    origin = (10 * dbu, 10 * dbu)
    instance = odb.dbInst.create(parent, master, "u_detector")
    instance.setOrient("R0")
    instance.setLocation(*origin)
    instance.setPlacementStatus("FIRM")
    library = odb.dbLib.create(database, "neighbour", database.getTech(), ",")
    neighbour_master = odb.dbMaster.create(library, "notch_neighbour")
    neighbour_master.setType("BLOCK")
    neighbour_master.setWidth(notch[2] - notch[0])
    neighbour_master.setHeight(notch[3] - notch[1])
    neighbour_master.setFrozen()
    neighbour = odb.dbInst.create(parent, neighbour_master, "u_neighbour")
    neighbour.setLocation(origin[0] + notch[0], origin[1] + notch[1])
    neighbour.setPlacementStatus("FIRM")
    area_box = neighbour.getBBox()
    taken = (area_box.xMin(), area_box.yMin(), area_box.xMax(), area_box.yMax())
    l_in_parent = [(x1 + origin[0], y1 + origin[1], x2 + origin[0], y2 + origin[1]) for x1, y1, x2, y2 in l_parts]

    # The Python binding applies a transform to points only.
    def placed(shape_box):
        corners = [odb.Point(shape_box.xMin(), shape_box.yMin()), odb.Point(shape_box.xMax(), shape_box.yMax())]
        for corner in corners:
            instance.getTransform().apply(corner)
        xs = sorted(corner.x() for corner in corners)
        ys = sorted(corner.y() for corner in corners)
        return xs[0], ys[0], xs[1], ys[1]

    # obstructions: none in the notch, and the whole L on every layer up to the supply layer
    obstructions = {}
    for obstruction in master.getObstructions():
        layer = obstruction.getTechLayer()
        obstructions.setdefault(layer.getName() if layer else "?", []).append(placed(obstruction))
    in_notch = sorted({name for name, boxes in obstructions.items() for item in boxes if overlap(item, taken)})
    report.item("obstruction", not in_notch,
                f"{sum(map(len, obstructions.values()))} rectangles, "
                + (f"in the notch on {', '.join(in_notch)}" if in_notch else "none in the notch"))
    l_area = area(l_in_parent)
    routing = [layer for layer in database.getTech().getLayers() if layer.getType() == "ROUTING"]
    top = next((index for index, layer in enumerate(routing) if layer.getName() == kit["supply_layer"]), None)
    open_layers = [layer.getName() for layer in routing[:top + 1 if top is not None else 0]
                   if area(obstructions.get(layer.getName(), [])) != l_area
                   or not all(inside(item, l_in_parent) for item in obstructions.get(layer.getName(), []))]
    report.item("L", top is not None and not open_layers,
                f"L of {l_area / dbu / dbu:.1f} um2 obstructed on {(top + 1 - len(open_layers)) if top is not None else 0} "
                f"of {(top + 1) if top is not None else 0} routing layers up to {kit['supply_layer']}"
                + (f"; not exactly on {', '.join(open_layers)}" if open_layers else ""))

    # supply pins
    supplies = {}
    for mterm in master.getMTerms():
        if mterm.getSigType() not in ("POWER", "GROUND"):
            continue
        boxes = [(item.getTechLayer().getName(), placed(item)) for pin in mterm.getMPins() for item in pin.getGeometry()]
        supplies[mterm.getName()] = boxes
    wrong = [f"{name} on {layer}" for name, boxes in supplies.items() for layer, item in boxes if layer != kit["supply_layer"]]
    wrong += [f"{name} in the notch" for name, boxes in supplies.items() for _, item in boxes if overlap(item, taken)]
    wrong += [f"{name} outside the L" for name, boxes in supplies.items() for _, item in boxes if not inside(item, l_in_parent)]
    kinds = sorted(mterm.getSigType() for mterm in master.getMTerms() if mterm.getName() in supplies)
    report.item("supply", not wrong and kinds == ["GROUND", "POWER"] and all(supplies.values()),
                f"{', '.join(f'{name} {len(boxes)} shapes' for name, boxes in sorted(supplies.items())) or 'no supply pin'} "
                f"on {kit['supply_layer']}" + (f"; {'; '.join(sorted(set(wrong))[:4])}" if wrong else ""))

    # signal pins on their sides, layers and windows, in table order
    edges = sides(l_parts, notch)
    rows = read_table(table)
    signal = {mterm.getName(): mterm for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")}
    wrong = []
    counted = 0
    groups = {}
    for port, side, order, start, end in rows:
        bits = sorted((int(match.group(1)), name) for name in signal
                      if (match := re.fullmatch(re.escape(port) + r"\[(\d+)\]", name)))
        names = [name for _, name in bits] or ([port] if port in signal else [])
        if not names:
            wrong.append(f"{port} has no pin")
        if side not in edges:
            wrong.append(f"{port} on unknown side {side}")
            continue
        groups.setdefault((side, start, end), []).append((order, names))
    listed = {name for group in groups.values() for _, names in group for name in names}
    wrong += [f"{name} is not in the port table" for name in sorted(set(signal) - listed)]
    for (side, start, end), members in groups.items():
        facing, level, low, high = edges[side]
        upright = facing in ("east", "west")
        layer_name = layers[0] if upright else layers[1]
        pitch = database.getTech().findLayer(layer_name).getPitch()
        window = (low + (high - low) * start - pitch, low + (high - low) * end + pitch)
        positions = []
        for _, names in sorted(members):
            for name in names:
                counted += 1
                shapes = [(item.getTechLayer().getName(), item) for pin in signal[name].getMPins()
                          for item in pin.getGeometry()]
                edge_shapes = []
                for layer, item in shapes:
                    x1, y1, x2, y2 = item.xMin(), item.yMin(), item.xMax(), item.yMax()
                    outer = {"west": x1, "east": x2, "south": y1, "north": y2}[facing]
                    along = (y1, y2) if upright else (x1, x2)
                    if outer == level and low <= along[0] and along[1] <= high:
                        edge_shapes.append((layer, (along[0] + along[1]) / 2))
                    if overlap((x1, y1, x2, y2), notch) or not inside((x1, y1, x2, y2), l_parts):
                        wrong.append(f"{name} has a shape outside the L")
                if not edge_shapes:
                    wrong.append(f"{name} is not on the {side} edge")
                    continue
                if any(layer != layer_name for layer, _ in shapes):
                    wrong.append(f"{name} on {', '.join(sorted({layer for layer, _ in shapes}))}, not {layer_name}")
                centre = edge_shapes[0][1]
                if not window[0] <= centre <= window[1]:
                    wrong.append(f"{name} at {microns(centre, dbu)} um, outside its window on {side}")
                positions.append((centre, name))
        out_of_order = [f"{second} before {first}" for (one, first), (two, second) in zip(positions, positions[1:])
                        if two <= one]
        wrong += [f"{item} on {side}" for item in out_of_order]
    report.item("pins", counted > 0 and not wrong,
                f"{counted} signal pins checked against {table.name}, {len(wrong)} faults"
                + (": " + "; ".join(wrong[:5]) + (" ..." if len(wrong) > 5 else "") if wrong else ""))

    # everything of the block against the neighbour, in the parent
    touching = []
    for mterm in master.getMTerms():
        for pin in mterm.getMPins():
            for item in pin.getGeometry():
                if overlap(placed(item), taken):
                    touching.append(mterm.getName())
    for obstruction in master.getObstructions():
        if overlap(placed(obstruction), taken):
            layer = obstruction.getTechLayer()
            touching.append(f"OBS {layer.getName() if layer else '?'}")
    report.item("neighbour", not touching,
                f"{microns(taken[2] - taken[0], dbu)} x {microns(taken[3] - taken[1], dbu)} um box in the notch, "
                f"{len(touching)} shapes of the block overlap it" + (f": {', '.join(sorted(set(touching))[:5])}" if touching else ""))

    print(f"check_abstract: {report.failures} failed" if report.failures else "check_abstract: all passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
