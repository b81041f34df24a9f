"""Pin, supply and outline tables of a routed block, printed as reStructuredText

openroad -python -exit scripts/pin_table.py --odb DB [--table pins|supply|outline]
"""

import argparse
import re
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from die_outline import OutlineError, die_corners, die_edges  # noqa: E402

SIDE_ORDER = ("west", "north", "notch_east", "notch_north", "east", "south")


class Failure(Exception):
    pass


def edge_of(shape, sides):
    """The side whose edge holds the shape's outer end, with the shape inside the die."""
    for side, (facing, level, low, high) in sides.items():
        if facing in ("north", "south"):
            outer = shape.yMax() if facing == "north" else shape.yMin()
            inner = shape.yMin() if facing == "north" else shape.yMax()
            along = low <= shape.xMin() and shape.xMax() <= high
        else:
            outer = shape.xMax() if facing == "east" else shape.xMin()
            inner = shape.xMin() if facing == "east" else shape.xMax()
            along = low <= shape.yMin() and shape.yMax() <= high
        inward = inner < level if facing in ("north", "east") else inner > level
        if outer == level and inward and along:
            return side
    return None


def microns(value, dbu):
    return f"{value / dbu:.3f}"


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def bit_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def pin_rows(block):
    dbu = block.getDbUnitsPerMicron()
    sides = die_edges(block)
    rows = []
    problems = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = [shape for pin in bterm.getBPins() for shape in pin.getBoxes()]
        if not shapes:
            problems.append(f"{bterm.getName()} has no pin shape")
            continue
        for shape in shapes:
            side = edge_of(shape, sides)
            if side is None:
                problems.append(f"{bterm.getName()} at ({microns(shape.xMin(), dbu)}, {microns(shape.yMin(), dbu)}) "
                                f"is not on a die edge")
                continue
            upright = sides[side][0] in ("east", "west")
            width = shape.yMax() - shape.yMin() if upright else shape.xMax() - shape.xMin()
            depth = shape.xMax() - shape.xMin() if upright else shape.yMax() - shape.yMin()
            along = (shape.yMin() + shape.yMax()) / 2 if upright else (shape.xMin() + shape.xMax()) / 2
            rows.append((SIDE_ORDER.index(side), along, bit_key(bterm.getName()),
                         [bterm.getName(), side, shape.getTechLayer().getName(),
                          microns((shape.xMin() + shape.xMax()) / 2, dbu),
                          microns((shape.yMin() + shape.yMax()) / 2, dbu), microns(width, dbu),
                          microns(depth, dbu)]))
    if problems:
        raise Failure("; ".join(problems[:5]) + (f" and {len(problems) - 5} more" if len(problems) > 5 else ""))
    if not rows:
        raise Failure("the database has no signal pins")
    rows.sort(key=lambda row: row[:3])
    return [row[3] for row in rows]


def supply_rows(block):
    dbu = block.getDbUnitsPerMicron()

    def size(shape):
        return shape.xMax() - shape.xMin(), shape.yMax() - shape.yMin()

    sides = die_edges(block)
    rows = []
    for bterm in sorted(block.getBTerms(), key=lambda bterm: bterm.getName()):
        if bterm.getSigType() not in ("POWER", "GROUND"):
            continue
        shapes = [shape for pin in bterm.getBPins() for shape in pin.getBoxes()]
        if not shapes:
            raise Failure(f"supply pin {bterm.getName()} has no shape")

        # Short pin shapes that lie within a strap, such as the stubs drawn
        # where a strap meets the die edge, are counted with their strap.
        straps = [shape for shape in shapes
                  if not any(other is not shape and size(other)[0] * size(other)[1] > size(shape)[0] * size(shape)[1] and
                             other.xMin() <= shape.xMin() and shape.xMax() <= other.xMax() and
                             other.yMin() <= shape.yMin() and shape.yMax() <= other.yMax()
                             for other in shapes)]
        layers = sorted({shape.getTechLayer().getName() for shape in straps})
        horizontal = [size(shape)[0] > size(shape)[1] for shape in straps]
        if len(set(horizontal)) != 1:
            raise Failure(f"supply pin {bterm.getName()} has straps in both directions")
        horizontal = horizontal[0]
        widths = sorted({microns(size(shape)[1 if horizontal else 0], dbu) for shape in straps})
        centres = sorted({(shape.yMin() + shape.yMax()) // 2 if horizontal else (shape.xMin() + shape.xMax()) // 2
                          for shape in straps})
        pitches = sorted({microns(second - first, dbu) for first, second in zip(centres, centres[1:])})

        reached = {}
        for shape in straps:
            for side, (facing, level, low, high) in sides.items():
                if facing in ("east", "west") and horizontal:
                    touches = (shape.xMax() if facing == "east" else shape.xMin()) == level and \
                        low <= shape.yMin() and shape.yMax() <= high
                elif facing in ("north", "south") and not horizontal:
                    touches = (shape.yMax() if facing == "north" else shape.yMin()) == level and \
                        low <= shape.xMin() and shape.xMax() <= high
                else:
                    touches = False
                if touches:
                    reached[side] = reached.get(side, 0) + 1
        edges = ", ".join(f"{side} {reached[side]}" for side in SIDE_ORDER if side in reached) or "none"

        rows.append([bterm.getName(), " ".join(layers), str(len(straps)), "horizontal" if horizontal else "vertical",
                     " ".join(widths), microns(centres[0], dbu), " ".join(pitches) or "-", edges])
    if not rows:
        raise Failure("the database has no supply pins")
    return rows


def outline_rows(block):
    dbu = block.getDbUnitsPerMicron()
    points = die_corners(block)
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) != 6 or len(xs) != 3 or len(ys) != 3 or set(points) != {
            (xs[0], ys[0]), (xs[2], ys[0]), (xs[2], ys[1]), (xs[1], ys[1]), (xs[1], ys[2]), (xs[0], ys[2])}:
        raise Failure(f"the die outline ({len(points)} corners) is not an L notched at the north-east")

    rows = block.getRows()
    if not rows:
        raise Failure("the database has no rows")
    boxes = [row.getBBox() for row in rows]
    core = (min(box.xMin() for box in boxes), min(box.yMin() for box in boxes),
            max(box.xMax() for box in boxes), max(box.yMax() for box in boxes))
    short = [box for box in boxes if box.xMax() < core[2]]
    if not short:
        raise Failure("every row spans the whole core, so the rows leave no notch")
    core_corner = (max(box.xMax() for box in short), min(box.yMin() for box in short))

    def point(x, y):
        return f"({microns(x, dbu)}, {microns(y, dbu)})"

    def box(x0, y0, x1, y1):
        return f"{point(x0, y0)} to {point(x1, y1)}, {microns(x1 - x0, dbu)} x {microns(y1 - y0, dbu)}"

    margins = {
        "west": core[0] - xs[0], "south": core[1] - ys[0], "east": xs[2] - core[2], "north": ys[2] - core[3],
        "notch_east": xs[1] - core_corner[0], "notch_north": ys[1] - core_corner[1],
    }
    return [
        ["die box", box(xs[0], ys[0], xs[2], ys[2])],
        ["notch", box(xs[1], ys[1], xs[2], ys[2])],
        ["die notch corner", point(xs[1], ys[1])],
        ["core box (rows)", box(*core)],
        ["core notch corner", point(*core_corner)],
        ["die margin", ", ".join(f"{side} {microns(margins[side], dbu)}" for side in SIDE_ORDER)],
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--table", choices=("pins", "supply", "outline"), default="pins")
    arguments = parser.parse_args()

    if not Path(arguments.odb).is_file():
        print(f"pin_table: {arguments.odb} is missing", file=sys.stderr)
        return 1
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, arguments.odb)
    except Exception as error:
        print(f"pin_table: cannot read {arguments.odb}: {error}", file=sys.stderr)
        return 1
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"pin_table: {arguments.odb} holds no block", file=sys.stderr)
        return 1
    block = chip.getBlock()

    try:
        if arguments.table == "pins":
            print(simple_table(["Pin", "Side", "Layer", "x (um)", "y (um)", "Width (um)", "Depth (um)"], pin_rows(block)))
        elif arguments.table == "supply":
            print(simple_table(["Net", "Layer", "Straps", "Direction", "Width (um)", "First centre (um)",
                                "Pitch (um)", "Edges reached"], supply_rows(block)))
        else:
            print(simple_table(["Figure", "Value (um)"], outline_rows(block)))
    except (Failure, OutlineError) as failure:
        print(f"pin_table: {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
