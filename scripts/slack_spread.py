"""Endpoint setup-slack distribution and mean clock arrival of signed-off levels.

    python3 scripts/slack_spread.py build/signoff/LEVEL [build/signoff/OTHER ...] [--mode func] [--corner slow_1p08V_125C]

Reads the facts that sign-off's timing check wrote for each level
(timing/MODE/CORNER/sta.tsv): one setup slack per register endpoint and per
output, and the clock arrival at every register clock pin. Prints, side by
side, how many endpoints fall in each slack band, the worst slack and the
mean arrival of each clock. Reports nothing of its own making: a missing file
or an unparsed slack line fails.
"""

import argparse
import sys
from pathlib import Path

BANDS = [0.0, 0.1, 0.2, 0.3, 0.5, 0.75, 1.0, 1.5, 2.0, 3.0]


def read(folder, mode, corner):
    path = folder / "timing" / mode / corner / "sta.tsv"
    if not path.exists():
        sys.exit(f"slack_spread: missing {path}")
    slacks, arrivals = [], {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == "max":
            try:
                slacks.append(float(fields[4]))
            except (IndexError, ValueError):
                sys.exit(f"slack_spread: unparsed line in {path}: {line}")
        elif fields[0] == "sink":
            arrivals.setdefault(fields[1], []).append(float(fields[3]))
    if not slacks or not arrivals:
        sys.exit(f"slack_spread: {path} has no setup slack or no clock sink")
    return slacks, arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+", type=Path)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="slow_1p08V_125C")
    args = parser.parse_args()
    data = [read(folder, args.mode, args.corner) for folder in args.levels]
    names = [folder.name for folder in args.levels]
    print(f"setup slack at {args.corner}, mode {args.mode}: endpoints per band (ns)")
    print(f"{'band':<16}" + "".join(f"{name:>16}" for name in names))
    edges = [float("-inf")] + BANDS + [float("inf")]
    for low, high in zip(edges, edges[1:]):
        label = f"< {high:g}" if low == float("-inf") else (f">= {low:g}" if high == float("inf") else f"{low:g} to {high:g}")
        print(f"{label:<16}" + "".join(f"{sum(low <= s < high for s in slacks):>16}" for slacks, _ in data))
    print(f"{'endpoints':<16}" + "".join(f"{len(slacks):>16}" for slacks, _ in data))
    print(f"{'worst':<16}" + "".join(f"{min(slacks):>16.3f}" for slacks, _ in data))
    for clock in sorted(set().union(*[arrivals for _, arrivals in data])):
        row = []
        for _, arrivals in data:
            values = arrivals.get(clock, [])
            row.append(f"{sum(values) / len(values):.3f}" if values else "-")
        print(f"{'mean ' + clock:<16}" + "".join(f"{value:>16}" for value in row))


if __name__ == "__main__":
    main()
