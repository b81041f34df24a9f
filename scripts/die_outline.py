"""Corners and named edges of a block's die outline, shared by the project's
database scripts (check_floorplan.py, pin_table.py)."""


class OutlineError(Exception):
    pass


def die_corners(block):
    """The corners of the die polygon, without the closing repeat."""
    points = [(point.x(), point.y()) for point in block.getDieAreaPolygon().getPoints()]
    if points and points[0] == points[-1]:
        points = points[:-1]
    if len(points) < 4:
        raise OutlineError(f"the die outline has {len(points)} corners")
    return points


def die_edges(block):
    """Edges as side: (facing, level, low, high), named as flow/common/pins.tcl
    names them: the outermost edge facing a direction takes its name, an inner
    one (the notch's) takes notch_ and the name."""
    points = die_corners(block)
    count = len(points)
    twice_area = sum(points[i][0] * points[(i + 1) % count][1] - points[(i + 1) % count][0] * points[i][1]
                     for i in range(count))
    turn = 1 if twice_area > 0 else -1
    edges = []
    for i, (x1, y1) in enumerate(points):
        x2, y2 = points[(i + 1) % count]
        normal_x = turn * (y2 - y1)
        normal_y = turn * (x1 - x2)
        if normal_x == 0:
            edges.append(("north" if normal_y > 0 else "south", y1, min(x1, x2), max(x1, x2)))
        elif normal_y == 0:
            edges.append(("east" if normal_x > 0 else "west", x1, min(y1, y2), max(y1, y2)))
        else:
            raise OutlineError("the die outline has an edge that is not upright or level")

    sides = {}
    for facing in ("north", "south", "east", "west"):
        matching = sorted((edge for edge in edges if edge[0] == facing), key=lambda edge: edge[1],
                          reverse=facing in ("north", "east"))
        if matching:
            sides[facing] = matching[0]
        for edge in matching[1:]:
            sides["notch_" + facing] = edge
    return sides
