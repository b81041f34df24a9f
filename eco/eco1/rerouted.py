#!/usr/bin/env python3
"""Signal nets whose routing differs between two DEF files: eco/eco1/rerouted.py START.def ECO.def"""

import argparse
import re
import sys


def net_routes(path):
    """Routing text of each net in the NETS section, by net name."""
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
                match = re.match(r"- (\S+)", text)
                if not match:
                    raise SystemExit(f"{path}: unexpected line in NETS: {text}")
                name = match.group(1)
                lines = []
            # Connections are compared by the netlist checks, so only wiring counts here.
            if "+ ROUTED" in text or lines:
                lines.append(text)
            if text.endswith(";"):
                routes[name] = " ".join(lines)
                name = None
    if not inside:
        raise SystemExit(f"{path}: no NETS section")
    return routes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("eco")
    parser.add_argument("--list", action="store_true", help="print the names of the rerouted nets")
    args = parser.parse_args()

    start = net_routes(args.start)
    eco = net_routes(args.eco)
    added = sorted(set(eco) - set(start))
    removed = sorted(set(start) - set(eco))
    changed = sorted(name for name in set(start) & set(eco) if start[name] != eco[name])
    print(f"nets: {len(start)} at the start, {len(eco)} after the ECO")
    print(f"nets added: {len(added)}, removed: {len(removed)}, rerouted: {len(changed)}")
    if args.list:
        for name in added:
            print(f"added {name}")
        for name in removed:
            print(f"removed {name}")
        for name in changed:
            print(f"rerouted {name}")
    if not start or not eco:
        sys.exit(1)


if __name__ == "__main__":
    main()
