"""Picture of unit_boxes.py's output: $PYTHON_EXE flow/ihp/unit_picture.py TSV PNG"""

import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "u_input": 0x1f77b4, "u_sample_line": 0x9edae5, "u_bmu": 0xaec7e8, "u_ring": 0xd62728,
    "u_shadow": 0xff7f0e, "u_acs": 0x2ca02c, "u_finder": 0x9467bd, "u_shallow": 0xe377c2,
    "u_survivor": 0xbcbd22, "u_mid": 0x8c564b, "u_deep": 0x17becf,
}


def main():
    source, picture = sys.argv[1], sys.argv[2]
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    layers = {"": layout.layer(1, 0), "edge": layout.layer(2, 0), "text": layout.layer(3, 0),
              "guide": layout.layer(4, 0)}
    for number, unit in enumerate(COLOURS):
        layers[unit] = layout.layer(10 + number, 0)
        layers["box " + unit] = layout.layer(10 + number, 1)

    title = ""
    for line in open(source):
        kind, unit, *numbers = line.rstrip("\n").split("\t")
        x0, y0, x1, y1 = (float(value) for value in numbers)
        if kind == "title":
            title = unit
        elif kind == "edge":
            top.shapes(layers["edge"]).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y1)], 2.0))
        elif kind == "cell":
            top.shapes(layers[unit]).insert(db.DBox(x0, y0, x1, y1))
        elif kind == "guide":
            top.shapes(layers["guide"]).insert(db.DPath(
                [db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1), db.DPoint(x0, y1), db.DPoint(x0, y0)], 4.0))
            top.shapes(layers["text"]).insert(db.DText("guide " + unit, db.DTrans(db.DVector(x0 + 4, y0 + 6))))
        elif kind == "box":
            top.shapes(layers["box " + unit]).insert(db.DPath(
                [db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1), db.DPoint(x0, y1), db.DPoint(x0, y0)], 3.0))
            top.shapes(layers["text"]).insert(db.DText(unit, db.DTrans(db.DVector(x0 + 4, y1 - 16))))
    top.shapes(layers["text"]).insert(db.DText(title, db.DTrans(db.DVector(10, -40))))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", "18")
    view.set_config("text-font", "0")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)

    def add(layer, colour, pattern, width=1):
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/{layout.get_info(layer).datatype}@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = pattern
        node.width = width
        view.insert_layer(view.end_layers(), node)

    view.clear_layers()
    add(layers[""], 0xd0d0d0, 0)
    for unit, colour in COLOURS.items():
        add(layers[unit], colour, 0)
    for unit, colour in COLOURS.items():
        add(layers["box " + unit], colour, 0, 2)
    add(layers["guide"], 0x000000, 0)
    add(layers["edge"], 0x000000, 0)
    add(layers["text"], 0x000000, 0)
    view.max_hier()
    view.zoom_fit()
    view.save_image(picture, 1600, 900)


if __name__ == "__main__":
    main()
