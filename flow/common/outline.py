#!/usr/bin/env python3
"""L-shaped outline sized from a synthesized netlist."""

import argparse
import gzip
import math
import re
import sys
from pathlib import Path


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths):
    """Cell name to (area, is_flop, kind), kind being buffer, inverter, tie or other."""
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = cell_body(text, match.end())
            area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", body)
            if not area:
                raise SystemExit(f"outline: cell {name} in {path} has no area")
            is_flop = re.search(r"\n\s*(ff|latch|ff_bank)\s*\(", body) is not None
            functions = re.findall(r"\bfunction\s*:\s*\"([^\"]*)\"", body)
            cells.setdefault(name, (float(area.group(1)), is_flop, classify(functions)))
    return cells


def cell_body(text, start):
    depth = 1
    position = start
    while depth:
        brace = text.find("}", position)
        opening = text.find("{", position, brace)
        if opening != -1:
            depth += 1
            position = opening + 1
        else:
            depth -= 1
            position = brace + 1
    return text[start:position]


def classify(functions):
    if len(functions) != 1:
        return "other"
    function = functions[0].replace(" ", "")
    if function in ("0", "1"):
        return "tie"
    if re.fullmatch(r"\(?[A-Za-z]\w*\)?", function):
        return "buffer"
    if re.fullmatch(r"(!\(?[A-Za-z]\w*\)?|\(?[A-Za-z]\w*\)?')", function):
        return "inverter"
    return "other"


def statements(netlist):
    """Instance statements of the netlist as (cell, name, {pin: net})."""
    with open_text(netlist) as handle:
        text = handle.read()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for statement in text.split(";"):
        match = re.match(r"\s*([\w$]+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)))
        yield match.group(1), match.group(2), pins


def read_instances(netlist, cells):
    """Cell counts, and the number of pins that each tie cell's net drives."""
    counts = {}
    tie_nets = {}
    loads = []
    for cell, _, pins in statements(netlist):
        if cell not in cells:
            raise SystemExit(f"outline: cell {cell} in {netlist} is in none of the Liberty files")
        counts[cell] = counts.get(cell, 0) + 1
        if cells[cell][2] == "tie":
            for net in pins.values():
                tie_nets[net] = cell
        else:
            loads.extend(pins.values())
        for net in pins.values():
            if re.fullmatch(r"\d+'[bh][01xz]+", net):
                raise SystemExit(f"outline: a pin of {cell} in {netlist} is tied to the constant {net}, "
                                 "which the floorplan would tie in a way this script does not count")
    if not counts:
        raise SystemExit(f"outline: no library cell found in {netlist}")
    tie_loads = {}
    for net in loads:
        if net in tie_nets:
            tie_loads[tie_nets[net]] = tie_loads.get(tie_nets[net], 0) + 1
    return counts, tie_loads


def scan_twin(name, rules):
    for pattern, replacement in rules:
        if re.fullmatch(pattern, name):
            return re.sub(pattern, replacement, name)
    return None


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--liberty", required=True, nargs="+", type=Path)
    parser.add_argument("--scan-twin", action="append", default=[], metavar="PATTERN=REPLACEMENT",
                        help="regular expression from a flop to its scan flop, first match wins")
    parser.add_argument("--site", required=True, nargs=2, type=float, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--margin", required=True, type=float, help="die edge to core edge, in um")
    parser.add_argument("--utilization", type=float, default=0.58)
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("--note", action="append", default=[], help="a comment line for the output, such as the command")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    counts, tie_loads = read_instances(args.netlist, cells)
    rules = [tuple(rule.split("=", 1)) for rule in args.scan_twin]

    # Cell area as the floorplan holds it: every flop at its scan twin's area,
    # and a tie cell for each pin that a tie net drives, since the floorplan's
    # repair_tie_fanout gives each of those pins its own tie cell.
    area = 0.0
    floorplan_area = 0.0
    flops = 0
    kinds = {"buffer": 0, "inverter": 0, "tie": 0, "other": 0}
    for name, count in counts.items():
        cell_area, is_flop, kind = cells[name]
        area += count * cell_area
        kinds[kind] += count
        if kind == "tie":
            continue
        if is_flop:
            twin = scan_twin(name, rules)
            if twin is None or twin not in cells:
                raise SystemExit(f"outline: flop {name} has no scan twin in the Liberty files")
            flops += count
            cell_area = cells[twin][0]
        floorplan_area += count * cell_area
    ties = sum(tie_loads.values())
    floorplan_area += sum(count * cells[name][0] for name, count in tie_loads.items())
    total = sum(counts.values())

    # The core is an L in a 2:1 box W x H with the north-east quarter notched,
    # so its area is 0.75 W H, about 1.5 H^2. H/2 is a whole number of rows and
    # W/2 lands on the site grid at or above H, which puts the notch corner at
    # the centre of the core's box. Of the row counts on either side of the
    # ideal, the one whose utilization is nearer the target is taken.
    site_width, row_height = args.site
    margin = args.margin
    if abs(margin / site_width - round(margin / site_width)) > 1e-6 or \
       abs(margin / row_height - round(margin / row_height)) > 1e-6:
        raise SystemExit(f"outline: margin {margin} is not on the {site_width} x {row_height} site grid")

    def box_for(rows):
        half_height = rows * row_height
        height = 2 * half_height
        half_width = snap_up(height, site_width)
        return half_width, half_height, 0.75 * (2 * half_width) * height

    ideal = math.sqrt(floorplan_area / args.utilization / 1.5) / 2 / row_height
    candidates = [box_for(rows) for rows in {max(1, math.floor(ideal)), max(1, math.ceil(ideal))}]
    half_width, half_height, drawn_core_area = min(
        candidates, key=lambda box: (abs(floorplan_area / box[2] - args.utilization), box[2]))
    width = 2 * half_width
    height = 2 * half_height

    def point(x, y):
        return f"{x:.3f} {y:.3f}"

    core = [(margin, margin), (margin + width, margin), (margin + width, margin + half_height),
            (margin + half_width, margin + half_height), (margin + half_width, margin + height),
            (margin, margin + height)]
    die = [(0, 0), (width + 2 * margin, 0), (width + 2 * margin, half_height + 2 * margin),
           (half_width + 2 * margin, half_height + 2 * margin),
           (half_width + 2 * margin, height + 2 * margin), (0, height + 2 * margin)]
    die_width = width + 2 * margin
    die_height = height + 2 * margin

    summary = [
        f"cells {total}, flops {flops}, buffers {kinds['buffer']}, inverters {kinds['inverter']}, ties {kinds['tie']}",
        f"cells without buffers, inverters and ties {kinds['other']}",
        f"cell area {area:.1f} um2; at the floorplan, with scan flops and {ties} tie cells, {floorplan_area:.1f} um2",
        f"core box {width:.3f} x {height:.3f} um, L area {drawn_core_area:.1f} um2, "
        f"utilization {100 * floorplan_area / drawn_core_area:.1f}%",
        f"die box {die_width:.3f} x {die_height:.3f} um, {die_width * die_height:.0f} um2",
    ]
    lines = [
        f"# Generated by flow/common/outline.py for {args.kit} from {args.netlist.name}; do not edit.",
        *[f"# {line}" for line in args.note],
        *[f"# {line}" for line in summary],
        "export DIE_AREA = " + " ".join(point(*corner) for corner in die),
        "export CORE_AREA = " + " ".join(point(*corner) for corner in core),
        "",
    ]
    args.output.write_text("\n".join(lines))
    print("\n".join(summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
