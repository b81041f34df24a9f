# Nets whose DEF routing differs, split into new geometry and a dropped TAPER keyword only
import sys


def net_routes(path):
    routes = {}
    inside = False
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if name is None:
                name = text.split()[1]
                lines = []
            if "+ ROUTED" in text or lines:
                lines.append(text)
            if text.endswith(";"):
                routes[name] = " ".join(lines)
                name = None
    return routes


def geometry(route):
    return sorted(route.replace(" TAPER", "").replace("+ ROUTED ", "").rstrip(" ;").split(" NEW "))


before = net_routes(sys.argv[1])
after = net_routes(sys.argv[2])
ruled = set(open(sys.argv[3]).read().split())
changed = [name for name in before if name in after and before[name] != after[name]]
moved = [name for name in changed if geometry(before[name]) != geometry(after[name])]
taper = [name for name in changed if name not in moved]

print(f"nets in both: {len(set(before) & set(after))}, routing text differs: {len(changed)}")
print(f"new geometry: {len(moved)} ({len(ruled.intersection(moved))} with a non-default rule)")
print(f"TAPER keyword only: {len(taper)} ({len(ruled.intersection(taper))} with a non-default rule)")
for name in sorted(moved):
    print(f"geometry {name}")
for name in sorted(taper):
    print(f"taper {name}")
