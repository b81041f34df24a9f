"""Share of SLVT cells on ASAP7: openroad -python -exit scripts/vt_share.py --odb DB [--limit 28]"""

import argparse
import sys
from collections import Counter
from pathlib import Path

from openroad import Design, Tech

FLAVOURS = {"_R": "RVT", "_L": "LVT", "_SL": "SLVT", "_SRAM": "SRAM"}


def flavour(master):
    for suffix in sorted(FLAVOURS, key=len, reverse=True):
        if master.endswith(suffix):
            return FLAVOURS[suffix]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, type=Path)
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    arguments = parser.parse_args()
    if not arguments.odb.is_file():
        print(f"vt_share: missing {arguments.odb}")
        return 1

    tech = Tech()
    design = Design(tech)
    design.readDb(str(arguments.odb))

    # Taps, fill and decap are not logic and are left out of the count.
    counts = Counter()
    unknown = Counter()
    for inst in design.getBlock().getInsts():
        master = inst.getMaster()
        if master.getType() != "CORE" or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        kind = flavour(master.getName())
        if kind is None:
            unknown[master.getName()] += 1
        else:
            counts[kind] += 1

    total = sum(counts.values())
    if unknown or total == 0:
        print(f"FAIL  cells of no known flavour: {dict(unknown) or 'no cells'}")
        return 1
    share = 100.0 * counts["SLVT"] / total
    mix = ", ".join(f"{kind} {100.0 * counts[kind] / total:.1f}%" for kind in ("RVT", "LVT", "SLVT"))
    passed = share <= arguments.limit
    print(f"{'PASS' if passed else 'FAIL'}  SLVT share {share:.1f}% of {total} cells ({mix}), limit {arguments.limit:g}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
