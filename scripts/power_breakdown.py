"""Power breakdown of a signed-off level, from sign-off's own power table.

    python3 scripts/power_breakdown.py build/signoff/LEVEL build/breakdown/LEVEL [--out FILE]

Reads sign-off's per-cell power (power/instances.tsv: internal, switching and
leakage of every cell at typical with the workload's activity) and its clock
and register groups (power/clocks.log), and what scripts/power_whatif.tcl wrote
beside them (conn.tsv, nets.tsv, regclk.tsv, whatif.tsv). Every cell goes into
exactly one part:

  clock tree       cells in sign-off's clock group, by master; their switching
                   is split into wire and pin capacitance of the nets they drive
  registers        sign-off's register group, by master; internal power split
                   into the clock pin's own (every other pin held still) and the rest
  hold buffers     cells named hold* (repair_timing -hold)
  repair buffers   place* (repair_design in timing-driven global placement),
                   fanout* (repair_design after placement), rebuffer* (setup
                   repair after the tree and at global route), input*/output*
                   (port buffers), scan_port_buffer* (the scan ports' buffers),
                   eco1_fanout* (ECO 1's buffers)
  logic            every other cell with power, by unit: the units whose
                   registers its output reaches through logic (shared equally)
  no power         ties, antenna diodes, fill and taps

The parts must add up to sign-off's total within 1%, or the script fails.
"""

import argparse
import collections
import re
import sys
from pathlib import Path

REPAIR = [
    ("place", "repair_design, timing-driven global placement"),
    ("fanout", "repair_design after placement"),
    ("rebuffer", "setup repair, after the tree and at global route"),
    ("input", "input port buffers"),
    ("output", "output port buffers"),
    ("scan_port_buffer", "scan port buffers"),
    ("eco1_fanout", "ECO 1 fanout buffers"),
]
NEEDED_MW = 6.68


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def read_tsv(path, header=True):
    if not path.exists():
        fail(f"missing {path}")
    lines = path.read_text().splitlines()
    if header:
        lines = lines[1:]
    if not lines:
        fail(f"{path} is empty")
    return [line.split("\t") for line in lines]


def unit_of(register):
    return register.split(".")[0] if "." in register else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", type=Path, help="sign-off output folder of the level")
    parser.add_argument("whatif", type=Path, help="output folder of scripts/power_whatif.tcl")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    # sign-off's table and groups
    power = {}
    master = {}
    for row in read_tsv(args.signoff / "power/instances.tsv"):
        if len(row) != 6:
            fail(f"unparsed line in instances.tsv: {row}")
        power[row[0]] = [float(value) * 1e3 for value in row[2:5]]
        master[row[0]] = row[1]
    group = {}
    for line in (args.signoff / "power/clocks.log").read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["GROUP"]:
            group.setdefault(fields[2], fields[1])
    if "clock" not in group.values() or "sequential" not in group.values():
        fail("clocks.log has no clock or register group")
    report = __import__("json").loads((args.signoff / "report.json").read_text())
    signoff_total = report["checks"]["power"]["figures"]["power_mw"]["value"]

    # connectivity and net capacitances
    drivers = {}
    inputs = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for inst, _, pin, direction, net in read_tsv(args.whatif / "conn.tsv", header=False):
        # the database escapes brackets in names; sign-off's table and the timer's do not
        inst, net = inst.replace("\\", ""), net.replace("\\", "")
        if direction == "OUTPUT":
            drivers[net] = inst
            outputs[inst].append(net)
        elif direction == "INPUT":
            inputs[inst].append((pin, net))
    caps = {}
    for name, pin_cap, wire_cap in read_tsv(args.whatif / "nets.tsv", header=False):
        caps[name] = (float(pin_cap), float(wire_cap))
    area = {row[0]: float(row[1]) for row in read_tsv(args.whatif / "masters.tsv", header=False)}
    clock_only = {row[0]: float(row[1]) * 1e3 for row in read_tsv(args.whatif / "regclk.tsv", header=False)}
    whatifs = {row[0]: (int(row[1]), float(row[2]) * 1e3) for row in read_tsv(args.whatif / "whatif.tsv")}

    def wire_share(inst):
        pin_total = wire_total = 0.0
        for net in outputs.get(inst, []):
            if net not in caps:
                fail(f"net {net} of {inst} has no capacitance in nets.tsv")
            pin_total += caps[net][0]
            wire_total += caps[net][1]
        return wire_total / (pin_total + wire_total) if pin_total + wire_total > 0 else 0.0

    # part of each cell
    part = {}
    for inst, values in power.items():
        name = inst
        if group.get(inst) == "clock":
            part[inst] = "clock"
        elif group.get(inst) == "sequential":
            part[inst] = "register"
        elif re.match(r"hold\d", name):
            part[inst] = "hold"
        elif any(re.match(rf"{prefix}_?\d", name) for prefix, _ in REPAIR):
            part[inst] = "repair"
        elif master[inst].startswith(("sg13g2_fill", "sg13g2_decap")) or master[inst] in (
                "sg13g2_tiehi", "sg13g2_tielo", "sg13g2_antennanp") or name.startswith(("FILLER", "TAP")):
            part[inst] = "none"
        else:
            part[inst] = "logic"

    # units reached by each logic cell (through logic and buffers, up to registers)
    reach = collections.defaultdict(set)
    for register in [inst for inst, kind in part.items() if kind == "register"]:
        unit = unit_of(register)
        stack = [net for pin, net in inputs.get(register, []) if pin != "CLK"]
        seen = set()
        while stack:
            net = stack.pop()
            driver = drivers.get(net)
            if driver is None or part.get(driver) not in ("logic", "repair", "hold") or (driver, unit) in seen:
                continue
            seen.add((driver, unit))
            reach[driver].add(unit)
            stack.extend(net for _, net in inputs.get(driver, []))

    # sums
    totals = [0.0, 0.0, 0.0]
    parts = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    part_area = collections.defaultdict(float)
    detail = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for inst, values in power.items():
        for index in range(3):
            totals[index] += values[index]
        kind = part[inst]
        if master[inst] not in area:
            fail(f"master {master[inst]} of {inst} has no area in masters.tsv")
        part_area[kind] += area[master[inst]]
        entry = parts[kind]
        entry[0] += 1
        for index in range(3):
            entry[1 + index] += values[index]
        if kind == "clock":
            key = ("clock", "dummy load " + master[inst] if inst.startswith("clkload") else master[inst])
            extra = values[1] * wire_share(inst)
        elif kind == "register":
            key = ("register", master[inst])
            extra = clock_only[inst]
        elif kind in ("hold", "none"):
            key = (kind, master[inst])
            extra = 0.0
        elif kind == "repair":
            prefix = next(prefix for prefix, _ in REPAIR if re.match(rf"{prefix}_?\d", inst))
            key = ("repair", f"{prefix} {master[inst]}")
            extra = values[1] * wire_share(inst)
        else:
            units = sorted(reach.get(inst, [])) or ["ports only"]
            for unit in units:
                share = 1.0 / len(units)
                item = detail[("logic", unit)]
                item[0] += share
                for index in range(3):
                    item[1 + index] += values[index] * share
                item[4] += values[1] * wire_share(inst) * share
            continue
        item = detail[key]
        item[0] += 1
        for index in range(3):
            item[1 + index] += values[index]
        item[4] += extra
    total = sum(totals)
    if abs(total - signoff_total) > 0.01 * signoff_total:
        fail(f"the parts add up to {total:.3f} mW, sign-off read {signoff_total:.3f} mW")

    lines = []
    out = lines.append
    out(f"Parts of {total:.2f} mW (sign-off: {signoff_total:.2f} mW; internal {totals[0]:.2f}, "
        f"switching {totals[1]:.2f}, leakage {totals[2] * 1e3:.1f} uW)")
    out("")
    names = {"clock": "clock tree", "register": "registers", "logic": "logic", "repair": "repair buffers",
             "hold": "hold buffers", "none": "ties, antenna diodes, fill"}
    out(f"{'part':<40} {'cells':>7} {'internal':>9} {'switching':>9} {'leak uW':>8} {'total mW':>9} {'share':>6} {'area um2':>10}")
    for kind in ("clock", "register", "logic", "repair", "hold", "none"):
        count, internal, switching, leakage = parts[kind]
        out(f"{names[kind]:<40} {count:>7} {internal:>9.3f} {switching:>9.3f} {leakage * 1e3:>8.2f} "
            f"{internal + switching + leakage:>9.3f} {100 * (internal + switching + leakage) / total:>5.1f}% {part_area[kind]:>10.0f}")
    out("")
    headers = {
        "clock": "clock tree by master (extra: switching on the nets' wire capacitance)",
        "register": "registers by master (extra: internal power of the clock pin alone)",
        "logic": "logic by unit reached (extra: switching on wire capacitance)",
        "repair": "repair buffers by origin and master (extra: switching on wire capacitance)",
        "hold": "hold buffers by master",
    }
    for kind, header in headers.items():
        out(header)
        for key in sorted((key for key in detail if key[0] == kind), key=lambda key: -sum(detail[key][1:4])):
            count, internal, switching, leakage, extra = detail[key]
            out(f"  {key[1]:<38} {count:>7.0f} {internal:>9.3f} {switching:>9.3f} {leakage * 1e3:>8.2f} "
                f"{internal + switching + leakage:>9.3f}   extra {extra:.3f}")
        out("")
    out("repair buffer origins: " + "; ".join(f"{prefix}: {text}" for prefix, text in REPAIR))
    out("")
    signal_wire = sum(item[4] for key, item in detail.items() if key[0] in ("logic", "repair"))
    clock_wire = sum(item[4] for key, item in detail.items() if key[0] == "clock")
    out(f"switching on wire capacitance: signal nets {signal_wire:.3f} mW, clock nets {clock_wire:.3f} mW")
    out("")
    base = whatifs["baseline"][1]
    out(f"what-ifs on the routed wires (scripts/power_whatif.tcl), against {base:.3f} mW")
    for name, (count, value) in whatifs.items():
        if name != "baseline":
            out(f"  {name:<40} {count:>5} cells  {value:8.3f} mW  saves {base - value:6.3f} mW")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        args.out.write_text(text)


if __name__ == "__main__":
    main()
