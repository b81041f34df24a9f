"""Parent feed points on the top straps of a routed block, as power.sources lines for signoff

openroad -python -exit scripts/feed_points.py --kit asap7|ihp --odb DB
"""

import argparse
import sys

import odb

# ASAP7: the parent's bumps run in two rows, at a quarter and three quarters
# of the block's height, every 25 um and alternating VDD and VSS, so each rail
# has a bump every 50 um. Each bump drops onto the M9 straps of its net under
# its 16 um pad.
# IHP: the parent's TopMetal2 trunks run along the block's west and east
# edges and meet the horizontal TopMetal2 straps end-on, where the straps
# reach the die edge. The notch edge is left to the neighbour.
KITS = {
    "asap7": {"layer": "M9", "pitch": 50.0, "offsets": {"VDD": 12.5, "VSS": 37.5}, "rows": (0.25, 0.75),
              "pad": 16.0},
    "ihp": {"layer": "TopMetal2"},
}


def straps(block, layer, net_name):
    dbu = block.getDbUnitsPerMicron()
    boxes = []
    net = block.findNet(net_name)
    if net is None:
        raise SystemExit(f"feed_points: no net {net_name}")
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == layer:
                boxes.append(tuple(value / dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    if not boxes:
        raise SystemExit(f"feed_points: net {net_name} has no strap on {layer}")
    return sorted(set(boxes))


def bump_points(boxes, die, settings, net):
    x0, y0, x1, y1 = die
    pitch, half_pad = settings["pitch"], settings["pad"] / 2
    points = []
    for row in settings["rows"]:
        y = y0 + row * (y1 - y0)
        x = x0 + settings["offsets"][net]
        while x < x1:
            for left, bottom, right, top in boxes:
                centre = (left + right) / 2
                if abs(centre - x) <= half_pad and bottom <= y <= top:
                    points.append((centre, y))
            x += pitch
    return points


def edge_points(boxes, die):
    x0, _, x1, _ = die
    points = []
    for left, bottom, right, top in boxes:
        if right - left < top - bottom:
            continue
        middle = (bottom + top) / 2
        if left <= x0 + 0.01:
            points.append((left + 1.0, middle))
        if right >= x1 - 0.01:
            points.append((right - 1.0, middle))
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, choices=KITS)
    parser.add_argument("--odb", required=True)
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    box = block.getDieArea()
    die = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
    settings = KITS[arguments.kit]
    layer = settings["layer"]

    for net in ("VDD", "VSS"):
        boxes = straps(block, layer, net)
        if arguments.kit == "asap7":
            points = bump_points(boxes, die, settings, net)
        else:
            points = edge_points(boxes, die)
        if not points:
            raise SystemExit(f"feed_points: no feed point on {net}")
        listed = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for x, y in points)
        print(f"sources.{net} = [{listed}]")
        print(f"# {net}: {len(points)} points on {len(boxes)} straps", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
