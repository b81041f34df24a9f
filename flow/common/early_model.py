"""Early (minimum) timing model of a block whose kit gives pin capacitance ranges.

An output arc of a Liberty model has one table, and OpenSTA's
write_timing_model fills it from the late paths. Where the kit's cells carry
rise_capacitance_range and fall_capacitance_range (ASAP7), the early clock and
data reach an output sooner than the late ones, so the model's clock-to-output
is too long for hold at the parent. This script makes the early model that a
parent reads with read_liberty -min, in two steps:

  python3 flow/common/early_model.py collapse --output DIR LIB...
      copies the kit's Liberty files into DIR (run-time copies, never
      committed) with each capacitance range closed to its low end, so that a
      session loaded with them times its late paths as the early ones;

  python3 flow/common/early_model.py merge --late MODEL --early MODEL --output MODEL --library NAME
      takes the late model and replaces every output pin's group by the one of
      the model written from the collapsed copies. The setup and hold arcs of
      the inputs stay those of the late model, which times hold with the late
      capture clock as the flat block does.
"""

import argparse
import gzip
import re
import sys
from pathlib import Path

RANGE = re.compile(r"\b(rise|fall)_capacitance_range\s*\(\s*([-+0-9.eE]+)\s*,\s*([-+0-9.eE]+)\s*\)")


def collapse(arguments):
    arguments.output.mkdir(parents=True, exist_ok=True)
    total = 0
    for name in arguments.libraries:
        path = Path(name)
        if not path.is_file():
            print(f"early_model: {path} is missing", file=sys.stderr)
            return 1
        text = (gzip.open(path, "rt") if path.suffix == ".gz" else open(path)).read()
        total += sum(float(match[2]) != float(match[3]) for match in RANGE.finditer(text))
        text = RANGE.sub(lambda match: f"{match[1]}_capacitance_range ({match[2]}, {match[2]})", text)
        target = arguments.output / path.name.removesuffix(".gz")
        target.write_text(text)
        print(target)
    if total == 0:
        print("early_model: no capacitance range with two different ends in the libraries; "
              "an early model is not needed", file=sys.stderr)
        return 1
    print(f"early_model: {total} capacitance ranges with two different ends closed to their low end "
          f"in {len(arguments.libraries)} files",
          file=sys.stderr)
    return 0


def groups(text, kind):
    """{name: (start, end)} of every group 'kind (name) { ... }' in text, braces matched."""
    found = {}
    for match in re.finditer(rf"\b{kind}\s*\(\s*\"?([^\")]+?)\"?\s*\)\s*\{{", text):
        depth, index = 1, match.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        if depth:
            raise SystemExit(f"early_model: the group {kind} ({match[1]}) is not closed")
        found[match[1]] = (match.start(), index)
    return found


def output_pins(text):
    """{name: (start, end)} of the output pins of a model. A bus group holds a
    pin group for each bit, which carries the bit's arcs."""
    pins = {}
    for name, (start, end) in groups(text, "pin").items():
        if re.search(r"\bdirection\s*:\s*output\b", text[start:end]):
            pins[name] = (start, end)
    return pins


def merge(arguments):
    late = arguments.late.read_text()
    early = arguments.early.read_text()
    late_pins, early_pins = output_pins(late), output_pins(early)
    if not late_pins:
        print(f"early_model: no output pin in {arguments.late}", file=sys.stderr)
        return 1
    if late_pins.keys() != early_pins.keys():
        print(f"early_model: the models' output pins differ: "
              f"{sorted(set(late_pins) ^ set(early_pins))[:5]}", file=sys.stderr)
        return 1
    # Replace from the end, so that earlier offsets stay valid.
    merged = late
    for key, (start, end) in sorted(late_pins.items(), key=lambda item: -item[1][0]):
        early_start, early_end = early_pins[key]
        merged = merged[:start] + early[early_start:early_end] + merged[end:]
    merged, count = re.subn(r"^(\s*library\s*\()\s*[^)]*\)", rf"\g<1>{arguments.library})", merged, count=1, flags=re.M)
    if count != 1:
        print(f"early_model: no library group in {arguments.late}", file=sys.stderr)
        return 1
    arguments.output.write_text(merged)
    print(f"early_model: {len(late_pins)} output groups of {arguments.late.name} replaced from "
          f"{arguments.early.name} in {arguments.output}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("collapse")
    one.add_argument("--output", required=True, type=Path)
    one.add_argument("libraries", nargs="+")
    two = commands.add_parser("merge")
    two.add_argument("--late", required=True, type=Path)
    two.add_argument("--early", required=True, type=Path)
    two.add_argument("--output", required=True, type=Path)
    two.add_argument("--library", required=True)
    arguments = parser.parse_args()
    return collapse(arguments) if arguments.command == "collapse" else merge(arguments)


if __name__ == "__main__":
    sys.exit(main())
