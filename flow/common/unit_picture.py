"""Placement picture with each unit's registers in its own colour: $PYTHON_EXE flow/common/unit_picture.py DUMP PNG [--title TEXT] [--metrics JSON --unit ps|ns]"""

import argparse
import json

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("u_input", "#ffffff"),
    ("u_bmu", "#e83c3c"),
    ("u_acs", "#ffc800"),
    ("u_finder", "#ff7800"),
    ("u_shallow", "#00e678"),
    ("u_survivor", "#3c8cff"),
    ("u_mid", "#00a85a"),
    ("u_deep", "#1f6b3c"),
    ("u_sample_line", "#b464ff"),
    ("u_shadow", "#ff00c8"),
    ("u_ring", "#78ffff"),
]
OTHER = "#5a5a5a"


def percentile(values, fraction):
    values = sorted(values)
    return values[min(len(values) - 1, int(fraction * len(values)))]


def slack_line(path, unit):
    metrics = json.load(open(path))
    stage = next(key.split("__")[0] for key in metrics if key.endswith("__timing__setup__ws"))
    value = lambda name: metrics.get(f"{stage}__timing__{name}", float("nan"))
    digits = 1 if unit == "ps" else 3
    return (f"setup WNS {value('setup__ws'):.{digits}f} {unit}  TNS {value('setup__tns'):.{digits}f} {unit}   "
            f"hold WNS {value('hold__ws'):.{digits}f} {unit}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    parser.add_argument("png")
    parser.add_argument("--title", default="")
    parser.add_argument("--metrics")
    parser.add_argument("--unit", default="ps", choices=["ps", "ns"], help="time unit of the metrics")
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--highlight", action="append", default=[],
                        help="name prefix of cells to mark, such as an ECO's new cells (repeatable)")
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    layers = {}

    def layer(name, number):
        if name not in layers:
            layers[name] = layout.layer(number, 0, name)
        return layers[name]

    def box(values):
        x_min, y_min, x_max, y_max = (float(value) for value in values)
        return db.DBox(x_min, y_min, x_max, y_max)

    # Sizes below are in um for a die about 130 um wide, and scale with the die.
    die = next(line.split()[1:] for line in open(args.dump) if line.startswith("die "))
    xs = [float(value) for value in die[0::2]]
    scale = (max(xs) - min(xs)) / 130.0

    outline = None
    spread = {unit: ([], []) for unit, _ in UNITS}
    guides = []
    marked = []
    for line in open(args.dump):
        fields = line.split()
        if fields[0] == "die":
            values = [float(value) for value in fields[1:]]
            outline = db.DPolygon([db.DPoint(values[i], values[i + 1]) for i in range(0, len(values), 2)])
            top.shapes(layer("die", 1)).insert(outline)
        elif fields[0] == "guide":
            guides.append((fields[1], box(fields[2:6])))
        elif fields[0] == "pin":
            top.shapes(layer("pins", 2)).insert(box(fields[2:6]).enlarged(0.3 * scale, 0.3 * scale))
        elif fields[0] == "cell":
            name = fields[1]
            if any(name.startswith(prefix) for prefix in args.highlight):
                marked.append(box(fields[2:6]))
            unit = next((unit for unit, _ in UNITS if name.startswith(unit + ".")), None)
            shape = box(fields[2:6])
            top.shapes(layer(unit or "other", 10 + (UNITS.index((unit, dict(UNITS)[unit])) if unit else 99)))\
                .insert(shape)
            if unit:
                spread[unit][0].append(shape.center().x)
                spread[unit][1].append(shape.center().y)

    # Each unit is labelled at the median of its registers.
    labels = layer("labels", 4)
    for unit, _ in UNITS:
        xs, ys = spread[unit]
        if xs:
            top.shapes(labels).insert(db.DText(unit[2:], percentile(xs, 0.5), percentile(ys, 0.5)))

    # Marked cells are a few um across at most, so each gets a ring.
    for shape in marked:
        centre = shape.center()
        top.shapes(layer("marked", 6)).insert(db.DPath(
            [db.DPoint(centre.x + 2.5 * scale * dx, centre.y + 2.5 * scale * dy)
             for dx, dy in ((-1, -1), (1, -1), (1, 1), (-1, 1), (-1, -1))], 0.5 * scale))
        top.shapes(layer("marked", 6)).insert(shape.enlarged(0.4 * scale, 0.4 * scale))

    guide_layer = layer("guides", 5)
    for name, guide in guides:
        top.shapes(guide_layer).insert(db.DPath([guide.p1, db.DPoint(guide.right, guide.bottom), guide.p2,
                                                 db.DPoint(guide.left, guide.top), guide.p1], 0.6 * scale))
        top.shapes(labels).insert(db.DText("guide " + name, guide.left + 0.5 * scale, guide.bottom + scale))

    # legend and caption
    bounds = outline.bbox()
    legend_x = bounds.right + 4 * scale
    for index, (unit, _) in enumerate(UNITS):
        y = bounds.top - (4 + index * 5) * scale
        top.shapes(layer(unit, 10 + index)).insert(db.DBox(legend_x, y, legend_x + 3 * scale, y + 3 * scale))
        top.shapes(labels).insert(db.DText(unit, legend_x + 4 * scale, y))
    caption = args.title
    if args.highlight:
        caption += f"   {len(marked)} cells {', '.join(prefix + '*' for prefix in args.highlight)} ringed"
    if args.metrics:
        caption = (caption + "   " if caption else "") + slack_line(args.metrics, args.unit)
    top.shapes(labels).insert(db.DText(caption, bounds.left, bounds.top + 3 * scale))

    view = lay.LayoutView()
    view.set_config("background-color", "#191919")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", f"{2.2 * scale:.2f}")
    view.set_config("grid-visible", "false")
    view.set_config("bitmap-oversampling", "1")
    index = view.create_layout(False)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "units"
    colours = dict(UNITS, other=OTHER, die="#c8c8c8", pins="#ffff00",
                   labels="#ffffff", guides="#00ffff", marked="#ff2020")
    for name, layer_index in layers.items():
        info = layout.get_info(layer_index)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
        properties.fill_color = int(colours[name][1:], 16)
        properties.frame_color = int(colours[name][1:], 16)
        properties.dither_pattern = 0
        properties.width = 1
        if name in ("die", "guides", "labels", "marked"):
            properties.dither_pattern = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(bounds.left - 2 * scale, bounds.bottom - 2 * scale, legend_x + 28 * scale,
                          bounds.top + 8 * scale))
    height = int(args.width * (bounds.height() + 10 * scale) / (bounds.width() + 34 * scale))
    view.save_image(args.png, args.width, height)


if __name__ == "__main__":
    main()
