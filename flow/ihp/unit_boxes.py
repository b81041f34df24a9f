"""Where each unit's registers are placed: openroad -python -exit flow/ihp/unit_boxes.py --odb DB --output TSV"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import odb
from openroad import Design, Tech

UNITS = ["u_input", "u_sample_line", "u_bmu", "u_ring", "u_shadow", "u_acs", "u_finder",
         "u_shallow", "u_survivor", "u_mid", "u_deep"]


def percentile(values, fraction):
    values = sorted(values)
    return values[min(len(values) - 1, int(fraction * len(values)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, type=Path)
    parser.add_argument("--output", required=True, type=Path, help="rectangles for unit_picture.py")
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()
    if not arguments.odb.exists():
        print(f"unit_boxes: {arguments.odb} is missing")
        return 1

    tech = Tech()
    design = Design(tech)
    design.readDb(str(arguments.odb))
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    pattern = re.compile(r"^\\?(" + "|".join(UNITS) + r")\.")

    rows = [("title", arguments.title or arguments.odb.name, 0, 0, 0, 0)]
    points = [(p.x() / dbu, p.y() / dbu) for p in block.getDieAreaPolygon().getPoints()]
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        rows.append(("edge", "", x0, y0, x1, y1))

    # boxes that flow/common/guides.tcl recorded on the block, in database units
    record = odb.dbStringProperty.find(block, "unit_guides")
    if record:
        for name, *box in re.findall(r"\{(\S+) (\d+) (\d+) (\d+) (\d+)\}", record.getValue()):
            rows.append(("guide", name, *(int(value) / dbu for value in box)))

    centres = defaultdict(list)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        match = pattern.match(inst.getName())
        unit = match.group(1) if match else ""
        rows.append(("cell", unit, box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
        # the tie cells that hold each flop's reset carry the flop's name too
        if unit and master.isSequential():
            centres[unit].append(((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu))

    print(f"{'unit':<14}{'flops':>7}{'x mean':>9}{'y mean':>9}   box of the middle 80% (um)")
    for unit in UNITS:
        if unit not in centres:
            print(f"{unit:<14}{0:>7}   no registers found")
            continue
        xs = [x for x, _ in centres[unit]]
        ys = [y for _, y in centres[unit]]
        box = (percentile(xs, 0.1), percentile(ys, 0.1), percentile(xs, 0.9), percentile(ys, 0.9))
        rows.append(("box", unit, *box))
        print(f"{unit:<14}{len(xs):>7}{sum(xs) / len(xs):>9.0f}{sum(ys) / len(ys):>9.0f}   "
              f"{box[0]:.0f} {box[1]:.0f} {box[2]:.0f} {box[3]:.0f}")

    with arguments.output.open("w") as file:
        for row in rows:
            file.write("\t".join(f"{value:.3f}" if isinstance(value, float) else str(value) for value in row) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
