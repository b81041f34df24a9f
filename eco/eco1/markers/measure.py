# Kit spacing at each router marker, measured in the GDS
import re
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
dbu = layout.dbu

metal = {"Metal1": layout.find_layer(8, 0), "Metal2": layout.find_layer(10, 0)}
via1 = layout.find_layer(19, 0)
space = {"Metal1": 0.18, "Metal2": 0.21}
wide = {"Metal1": (0.30, 0.22), "Metal2": (0.39, 0.24)}
rule_spacing = {"Metal1": 0.36, "Metal2": 0.42}


def taper_points(path, nets):
    points = {name: [] for name in nets}
    inside = False
    name = None
    for line in open(path):
        if not inside:
            inside = line.startswith("NETS ")
            continue
        if line.startswith("END NETS"):
            break
        text = line.strip()
        if text.startswith("- "):
            name = text.split()[1]
        if name in points and "TAPER" in text:
            last = (0, 0)
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", text):
                last = (last[0] if x == "*" else int(x) * dbu, last[1] if y == "*" else int(y) * dbu)
                points[name].append(last)
        if text.endswith(";"):
            name = None
    return points


ruled = set(open(sys.argv[4]).read().split())
tapers = taper_points(sys.argv[3], ruled)


def units(value):
    return round(value / dbu)


def marker_class(layer, sources):
    names = sources.split()
    if layer == "Metal1":
        if "net:VDD" in names or "net:VSS" in names:
            return "M1 via to supply"
        return "M1 via to cell pin"
    if len(names) == 1:
        return "M2 notch in one net"
    return "M2 wire to wire"


pattern = r"violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = \((.*?), (.*?)\) - \((.*?), (.*?)\) on Layer (\S+)"
print("marker\tclass\ttype\tlayer\tx_um\ty_um\tsources\tgap_um\tvia1_near\tspace_pairs\twide_pairs\ttaper_um")
for index, found in enumerate(re.findall(pattern, open(sys.argv[2]).read()), 1):
    kind, sources, x0, y0, x1, y1, layer = found
    box = db.Box(units(float(x0)), units(float(y0)), units(float(x1)), units(float(y1)))
    region = db.Region(top.begin_shapes_rec_touching(metal[layer], box.enlarged(1000, 1000)))
    region.merge()
    probe = db.Region(box.enlarged(10, 10))

    # Smallest gap at the marker, up to the non-default rule's spacing
    near = region.space_check(units(rule_spacing[layer]) + 1).interacting(probe)
    gaps = [pair.distance() * dbu for pair in near]

    # M1.b / Mn.b and M1.e / Mn.e as the kit's deck writes them
    space_pairs = region.space_check(units(space[layer])).interacting(probe).count()
    width, value = wide[layer]
    wide_part = region.sized(-units(width / 2)).sized(units(width / 2))
    wide_pairs = region.separation_check(wide_part, units(value), False, db.Metrics.Projection,
                                         None, units(1.0) + 1, None).interacting(probe).count()

    cuts = db.Region(top.begin_shapes_rec_touching(via1, box.enlarged(300, 300))).count()
    x = (float(x0) + float(x1)) / 2
    y = (float(y0) + float(y1)) / 2
    gap = f"{min(gaps):.3f}" if gaps else "none"
    nets = [source[4:] for source in sources.split() if source[4:] in ruled]
    reach = [((x - px) ** 2 + (y - py) ** 2) ** 0.5 for net in nets for px, py in tapers[net]]
    taper = f"{min(reach):.2f}" if reach else "none"
    print(f"{index}\t{marker_class(layer, sources)}\t{kind}\t{layer}\t{x:.3f}\t{y:.3f}\t{sources}\t{gap}\t{cuts}\t{space_pairs}\t{wide_pairs}\t{taper}")
