#!/usr/bin/env python3
"""Gate-level scan shift test of the eight chains in a routed database, with SDF delays at the slow and fast corners."""

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SDF_SCRIPT = ROOT / "scripts" / "scan_sdf.tcl"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CHAINS = 8
RING_CHAIN = 7
EXTRA_SHIFTS = 64
CORNERS = ("slow", "fast")
# SDF values and STA paths of each corner
DELAY = {"slow": "max", "fast": "min"}
RING_GAP = 5
ARRIVAL_TOLERANCE_NS = 0.001


def asap7_liberty(corner):
    # The kit ships two SIMPLE_RVT_FF files. The flow and sign-off read the 211120 one.
    folder = FLOW_HOME / "platforms/asap7/lib/NLDM"
    parts = [("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
             ("SEQ", "220123.lib"), ("SIMPLE", "211120.lib.gz")]
    return [folder / f"asap7sc7p5t_{part}_{vt}_{corner}_nldm_{date}" for vt in ("RVT", "LVT", "SLVT") for part, date in parts]


IHP_LIBERTY = FLOW_HOME / "platforms/ihp-sg13g2/lib"

KITS = {
    "asap7": {
        "models": ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                   "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
                   "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"],
        "liberty": {"slow": asap7_liberty("SS"), "fast": asap7_liberty("FF")},
        "rules": FLOW_HOME / "platforms/asap7/rcx_patterns.rules",
        "capacitance": {"slow": 1.0, "fast": 1.0},
        "scan_flop": re.compile(r"^SDF"),
        "scan_data": "SI",
        "scan_enable": "SE",
        "data": "D",
        "clock_gate": re.compile(r"^ICG"),
        "gate_test": "SE",
        "buffer": re.compile(r"^(BUF|HB)"),
        "inverter": re.compile(r"^(INV|CKINV)"),
        "report": "build/asap7/reports/asap7/vd_asap7/base/scan_chains.txt",
    },
    "ihp": {
        "models": ["sg13g2_stdcell.v", "sg13g2_udp.v"],
        "liberty": {"slow": [IHP_LIBERTY / "sg13g2_stdcell_slow_1p08V_125C.lib"],
                    "fast": [IHP_LIBERTY / "sg13g2_stdcell_fast_1p32V_m40C.lib"]},
        # The kit's extraction rules are nominal only. As in the sign-off and the
        # views, the slow corner takes every capacitance 12% up and the fast 12% down.
        "rules": FLOW_HOME / "platforms/ihp-sg13g2/IHP_rcx_patterns.rules",
        "capacitance": {"slow": 1.12, "fast": 0.88},
        "scan_flop": re.compile(r"^sg13g2_sdf"),
        "scan_data": "SCD",
        "scan_enable": "SCE",
        "data": "D",
        "clock_gate": re.compile(r"^sg13g2_slgcp"),
        "gate_test": "SCE",
        "buffer": re.compile(r"^sg13g2_(buf|dlygate)"),
        "inverter": re.compile(r"^sg13g2_inv"),
        "report": "build/ihp/reports/ihp-sg13g2/vd_ihp/base/scan_chains.txt",
    },
}


class Failure(Exception):
    pass


def model_files(kit):
    if kit == "asap7":
        folder = FLOW_HOME / "platforms/asap7/verilog/stdcell"
    else:
        folder = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    files = [folder / name for name in KITS[kit]["models"]]
    for path in files:
        if not path.is_file():
            raise Failure(f"cell model {path} not found")
    return files


def fine_models(files, build):
    # Icarus rounds an annotated path delay to the precision of the module that
    # holds it, which is 10 ps in both kits. The build copies differ from the
    # kit's files only in the precision of every timescale, 1 fs.
    copies = []
    for source in files:
        text = source.read_text(errors="replace")
        units = set(re.findall(r"`timescale\s+(\S+?)\s*/", text))
        if units - {"1ns"}:
            raise Failure(f"{source}: time unit {', '.join(sorted(units))}, the SDF copy is written in ns")
        text, count = re.subn(r"`timescale\s+1ns\s*/\s*\S+", "`timescale 1ns/1fs", text)
        if count == 0 and re.search(r"^\s*module\s", text, re.M):
            raise Failure(f"{source}: no timescale to refine")
        copy = build / "models" / source.name
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(text)
        copies.append(copy)
    return copies


def cell_type(kit, name):
    # ASAP7 ships behavioral models for the R cells only. The L and SL cells have
    # the same function, so they are simulated as their R twins.
    if kit == "asap7":
        return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", name)
    return name


def output_pins(files):
    outputs = {}
    for path in files:
        module = None
        for line in path.read_text(errors="replace").splitlines():
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                module = match.group(1)
                outputs[module] = set()
                continue
            match = re.match(r"\s*output\s+(?:reg\s+)?([\w\s,]+);", line)
            if match and module:
                outputs[module] |= {pin.strip() for pin in match.group(1).split(",")}
    return outputs


# Netlist reading

def read_netlist(path, kit):
    text = path.read_text()
    match = re.search(r"\bmodule\s+indigobird_vd\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise Failure(f"{path}: no module indigobird_vd")
    body = re.sub(r"//[^\n]*", "", match.group(1))

    instances = {}
    aliases = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire)\b", statement) or statement.startswith("("):
            continue
        if statement.startswith("assign"):
            assign = re.fullmatch(r"assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s=]+)", statement)
            if not assign:
                raise Failure(f"{path}: unparsed assign '{statement[:80]}'")
            aliases.append((assign.group(1), assign.group(2)))
            continue
        head = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not head:
            raise Failure(f"{path}: unparsed statement '{statement[:80]}'")
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)\s*\)", head.group(3)))
        if not pins:
            continue
        instances[head.group(2).lstrip("\\")] = (cell_type(kit, head.group(1)), pins)
    return instances, aliases


class Nets:
    def __init__(self, aliases):
        self.parent = {}
        for left, right in aliases:
            self.parent[self.find(left)] = self.find(right)

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net


def connectivity(instances, aliases, outputs):
    nets = Nets(aliases)
    loads = {}
    for name, (cell, pins) in instances.items():
        if cell not in outputs:
            raise Failure(f"no cell model for {cell} ({name})")
        for pin, net in pins.items():
            if pin not in outputs[cell]:
                loads.setdefault(nets.find(net), []).append((name, pin))
    return nets, loads


# Chain tracing

def trace_chain(index, kit, instances, nets, loads, outputs):
    settings = KITS[kit]
    target_port = nets.find(f"scan_out[{index}]")
    net = nets.find(f"scan_in[{index}]")
    flops = []
    polarity = 0
    seen = set()
    while True:
        frontier = [(net, 0)]
        found = []
        ends = []
        while frontier:
            current, inverted = frontier.pop()
            if current == target_port:
                ends.append(inverted)
            for name, pin in loads.get(current, []):
                cell, pins = instances[name]
                if settings["scan_flop"].match(cell) and pin == settings["scan_data"]:
                    found.append((name, inverted))
                elif settings["buffer"].match(cell) or settings["inverter"].match(cell):
                    output = next(iter(outputs[cell]))
                    step = 1 if settings["inverter"].match(cell) else 0
                    frontier.append((nets.find(pins[output]), inverted ^ step))
        if len(found) > 1:
            raise Failure(f"chain {index}: {net} feeds the scan input of {len(found)} flops "
                          f"({', '.join(name for name, _ in found[:3])})")
        if found:
            if ends:
                raise Failure(f"chain {index}: {net} reaches scan_out and another flop")
            name, inverted = found[0]
            if name in seen:
                raise Failure(f"chain {index}: loop at {name}")
            seen.add(name)
            cell, pins = instances[name]
            enable = pins.get(settings["scan_enable"])
            output = sorted(outputs[cell])[0]
            polarity ^= inverted ^ (1 if output.endswith("N") else 0)
            flops.append((name, enable))
            net = nets.find(pins[output])
            continue
        if ends:
            return flops, polarity ^ ends[0]
        raise Failure(f"chain {index}: {net} after {len(flops)} flops reaches neither a flop nor scan_out")


def driver_root(net, instances, nets, drivers, kit):
    settings = KITS[kit]
    for _ in range(64):
        net = nets.find(net)
        if net not in drivers:
            return net
        name = drivers[net]
        cell, pins = instances[name]
        if not settings["buffer"].match(cell):
            return net
        inputs = [value for pin, value in pins.items() if nets.find(value) != net]
        net = inputs[0]
    return net


def read_report(path):
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if number == 1 and fields[0] == "chain":
            continue
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            raise Failure(f"{path}:{number}: unparsed line '{line}'")
        chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2].replace("\\", "")))
    return {chain: [name for _, name in sorted(rows)] for chain, rows in chains.items()}


def read_ports(path):
    text = path.read_text()
    header = re.search(r"\bmodule\s+indigobird_vd\b(.*?)\bendmodule\b", text, re.S).group(1)
    return re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", header, re.M)


# Timing views

def corner_files(option, default, corners, what):
    given = {}
    for entry in option or []:
        corner, _, path = entry.rpartition("=")
        for name in ([corner] if corner else corners):
            if name not in CORNERS:
                raise Failure(f"{what} '{entry}': the corners are {', '.join(CORNERS)}")
            given[name] = Path(path).resolve()
    return {corner: given.get(corner, default) for corner in corners}


def write_sdf(kit, corner, odb, spef, sdc, build, netlist, timeout):
    # Each corner has a session of its own, with only its Liberty and parasitics.
    libraries = KITS[kit]["liberty"][corner]
    for path in libraries + [odb, spef or KITS[kit]["rules"], sdc, SDF_SCRIPT]:
        if not Path(path).is_file():
            raise Failure(f"{corner}: {path} not found")
    sdf = build / f"{corner}.sdf"
    sdf.unlink(missing_ok=True)
    environment = dict(os.environ, SCAN_LIBERTY=" ".join(str(path) for path in libraries), SCAN_ODB=str(odb),
                       SCAN_NETLIST=str(netlist or ""), SCAN_SDC=str(sdc), SCAN_SPEF=str(spef or ""),
                       SCAN_RULES=str(KITS[kit]["rules"]), SCAN_CAPACITANCE=str(KITS[kit]["capacitance"][corner]),
                       SCAN_EXTRACTED=str(build / f"{corner}.spef"), SCAN_SDF=str(sdf), SCAN_DELAY=DELAY[corner])
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(SDF_SCRIPT)],
                                capture_output=True, text=True, timeout=timeout, env=environment)
    except subprocess.TimeoutExpired:
        raise Failure(f"{corner}: the SDF session timed out after {timeout} s")
    (build / f"{corner}_sdf.log").write_text(result.stdout + result.stderr)
    errors = [line for line in (result.stdout + result.stderr).splitlines() if re.match(r"\[?ERROR|Error", line)]
    if result.returncode or errors or not sdf.is_file():
        raise Failure(f"{corner}: the SDF session failed (exit {result.returncode}): "
                      f"{(errors or [result.stderr.strip()[-300:]])[0]}")
    periods = {}
    arrivals = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[:2] == ["SCAN_STA", "period"]:
            periods[fields[2]] = float(fields[3])
        elif fields[:2] == ["SCAN_STA", "arrival"]:
            chain = int(re.fullmatch(r"scan_out\[(\d+)\]", fields[2]).group(1))
            arrivals[chain, fields[3]] = float(fields[4])
    if set(periods) != {"clk", "ring_clk"} or min(periods.values()) <= 0:
        raise Failure(f"{corner}: no shift periods from {sdc}")
    return sdf, periods, arrivals


# Shift cone

def shift_cone(kit, instances, nets, drivers, outputs):
    # Every cell that can reach a clock, scan data, scan enable or reset pin of
    # a flop, a clock gate or a scan output. The flops' functional data pins are
    # left out, because scan_en stays high.
    settings = KITS[kit]
    cone = set()
    pending = [f"scan_out[{index}]" for index in range(CHAINS)]
    for name, (cell, pins) in instances.items():
        flop = bool(settings["scan_flop"].match(cell))
        if flop or settings["clock_gate"].match(cell):
            cone.add(name)
            pending += [net for pin, net in pins.items()
                        if pin not in outputs[cell] and not (flop and pin == settings["data"])]
    seen = set()
    while pending:
        net = nets.find(pending.pop())
        if net in seen:
            continue
        seen.add(net)
        name = drivers.get(net)
        if name is None or name in cone:
            continue
        cone.add(name)
        cell, pins = instances[name]
        pending += [value for pin, value in pins.items() if pin not in outputs[cell]]
    return cone


def port_bits(ports):
    directions = {}
    for direction, width, name in ports:
        if width:
            first, last = (int(value) for value in re.findall(r"\d+", width))
            for bit in range(min(first, last), max(first, last) + 1):
                directions[f"{name}[{bit}]"] = direction
        else:
            directions[name] = direction
    return directions


class ConeNetlist:
    """The shift cone as a netlist of its own.

    Icarus's SDF reader splits escaped names at their dots, so the instances
    get plain names. It cannot annotate a wire that starts or ends at a port of
    the design either, so every port of the cone passes through a one-buffer
    cell (vd_scan_port) whose pin takes the port's end of the wire."""

    def __init__(self, kit, cone, instances, nets, outputs, ports):
        self.directions = port_bits(ports)
        self.ports = ports
        self.names = {name: f"cell{number}" for number, name in enumerate(sorted(cone))}
        self.data_pins = {f"{self.names[name]}/{KITS[kit]['data']}" for name in cone
                          if KITS[kit]["scan_flop"].match(instances[name][0])}
        self.passes = {}
        self.wires = set()
        self.lines = []
        for name in sorted(cone):
            cell, pins = instances[name]
            connections = ", ".join(f".{pin}({self.net(nets.find(net))})" for pin, net in pins.items())
            self.lines.append(f" {cell} {self.names[name]} ({connections});")
        for index in range(CHAINS):
            port = f"scan_out[{index}]"
            source = nets.find(port)
            if port not in self.passes and source != port:
                self.passes[port] = f"port{len(self.passes)}"
                self.lines.append(f" vd_scan_port {self.passes[port]} (.A({self.net(source)}), .Y({port}));")

    def net(self, net):
        if net in self.directions:
            if net not in self.passes:
                self.passes[net] = f"port{len(self.passes)}"
                inner = f"{self.passes[net]}_net"
                self.wires.add(inner)
                ends = (net, inner) if self.directions[net] == "input" else (inner, net)
                self.lines.append(f" vd_scan_port {self.passes[net]} (.A({ends[0]}), .Y({ends[1]}));")
            return f"{self.passes[net]}_net"
        if "'" in net:
            return net
        if not net.startswith("\\") and not re.fullmatch(r"[A-Za-z_]\w*", net):
            raise Failure(f"net {net} is neither a port bit nor a plain or escaped name")
        self.wires.add(net)
        return f"{net} " if net.startswith("\\") else net

    def write(self, path):
        names = [name for _, _, name in self.ports]
        text = [f"module indigobird_vd ({', '.join(names)});"]
        text += [f" {direction} {width or ''}{name};" for direction, width, name in self.ports]
        text += [f" wire {wire} ;" for wire in sorted(self.wires)]
        text += self.lines + ["endmodule", "", "module vd_scan_port (A, Y);", " input A;", " output Y;",
                              " buf (Y, A);", "endmodule", ""]
        path.write_text("\n".join(text))

    def pin(self, token):
        """An SDF pin (instance/pin or port) in the cone netlist's names, or None outside it."""
        match = re.fullmatch(r"(.*[^\\])/(\w+)", token)
        if match:
            instance = re.sub(r"\\(.)", r"\1", match.group(1))
            return f"{self.names[instance]}/{match.group(2)}" if instance in self.names else None
        port = re.sub(r"\\(.)", r"\1", token)
        if port not in self.passes:
            return None
        return f"{self.passes[port]}/{'Y' if self.directions[port] == 'input' else 'A'}"


# SDF for Icarus

def delay_values(text, scale, where):
    values = []
    for group in re.findall(r"\(([^()]*)\)", text):
        fields = [float(field) * scale if field.strip() else None for field in group.split(":")]
        if len(fields) == 1:
            fields *= 3
        if len(fields) != 3:
            raise Failure(f"{where}: unparsed delay '({group})'")
        values.append(fields)
    if not values:
        raise Failure(f"{where}: no delay in '{text}'")
    return values


def delay_text(values, choice):
    picked = [fields[2] if choice == "max" else fields[0] for fields in values]
    return " ".join("()" if value is None else f"({value:.9f})" for value in picked)


def fold(entries, where):
    # an arc with conditional delays only: the slowest and fastest of them
    if len({len(entry) for entry in entries}) != 1:
        raise Failure(f"{where}: conditional delays of one arc differ in their number of values")
    folded = []
    for position in range(len(entries[0])):
        column = [entry[position] for entry in entries]
        low = [fields[0] for fields in column if fields[0] is not None]
        high = [fields[2] for fields in column if fields[2] is not None]
        folded.append([min(low) if low else None, None, max(high) if high else None])
    return folded


def icarus_sdf(source, target, kit, cone_netlist, choice):
    """Rewrite an OpenSTA SDF for Icarus: the cone's cells and wires only, in
    its names and in ns, with one value per delay. Icarus skips conditional
    delays and timing checks, and it cannot parse the conditions that OpenSTA
    writes, so both are taken out here."""
    text = source.read_text()
    blocks = text.split("\n (CELL\n")
    header = blocks[0]
    scale_match = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)", header)
    if not scale_match:
        raise Failure(f"{source}: no TIMESCALE")
    scale = int(scale_match.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[scale_match.group(2)]
    header = header.replace(scale_match.group(0), "(TIMESCALE 1ns)")
    header = re.sub(r"(?m)^ \((VOLTAGE|PROCESS|TEMPERATURE) .*\n?", "", header)

    counts = {"cells": 0, "paths": 0, "wires": 0, "conditional": 0, "folded": 0, "checks": 0, "outside": 0}
    annotated_cells = set()
    annotated_pins = set()
    cells = []
    wires = []
    for number, block in enumerate(blocks[1:], 1):
        lines = block.rstrip("\n").split("\n")
        where = f"{source} cell {number}"
        celltype = re.fullmatch(r'  \(CELLTYPE "(\w+)"\)', lines[0])
        instance = re.fullmatch(r"  \(INSTANCE ?(.*)\)", lines[1])
        if not celltype or not instance:
            raise Failure(f"{where}: no CELLTYPE and INSTANCE")
        name = re.sub(r"\\(.)", r"\1", instance.group(1))
        local = cone_netlist.names.get(name)
        plain = {}
        conditional = {}
        position = 2
        while position < len(lines):
            line = lines[position]
            position += 1
            if line in ("  (DELAY", "   (ABSOLUTE", "   )", "  )", " )", ")"):
                continue
            if line == "  (TIMINGCHECK":
                while position < len(lines) and lines[position] != "  )":
                    counts["checks"] += 1
                    position += 1
                position += 1
                continue
            path = re.fullmatch(r"\s+\(IOPATH (\(\w+ [^()]+\)|\S+) (\S+) (.*)\)", line)
            if path and line.startswith("    (IOPATH"):
                plain[path.group(1), path.group(2)] = delay_values(path.group(3), scale, where)
                continue
            if line.startswith("    (COND "):
                path = re.fullmatch(r"\s+\(IOPATH (\(\w+ [^()]+\)|\S+) (\S+) (.*)\)\)", lines[position])
                if not path:
                    raise Failure(f"{where}: unparsed conditional delay '{lines[position].strip()}'")
                conditional.setdefault((path.group(1), path.group(2)), []).append(
                    delay_values(path.group(3), scale, where))
                counts["conditional"] += 1
                position += 1
                continue
            wire = re.fullmatch(r"    \(INTERCONNECT (\S+) (\S+) (.*)\)", line)
            if wire:
                source_pin, load_pin = cone_netlist.pin(wire.group(1)), cone_netlist.pin(wire.group(2))
                if load_pin in cone_netlist.data_pins:
                    load_pin = None
                if load_pin and not source_pin:
                    raise Failure(f"{where}: {wire.group(2)} is in the shift cone and its driver "
                                  f"{wire.group(1)} is not")
                if not load_pin:
                    counts["outside"] += 1
                    continue
                values = delay_values(wire.group(3), scale, where)
                wires.append(f"    (INTERCONNECT {source_pin} {load_pin} {delay_text(values, choice)})")
                annotated_pins.add(load_pin)
                counts["wires"] += 1
                continue
            raise Failure(f"{where}: unparsed line '{line.strip()}'")
        if not name or local is None:
            continue
        for arc, entries in conditional.items():
            if arc not in plain:
                plain[arc] = fold(entries, where)
                counts["folded"] += 1
        if not plain:
            continue
        cells.append("\n".join(
            [" (CELL", f'  (CELLTYPE "{cell_type(kit, celltype.group(1))}")', f"  (INSTANCE {local})",
             "  (DELAY", "   (ABSOLUTE"]
            + [f"    (IOPATH {arc[0]} {arc[1]} {delay_text(values, choice)})" for arc, values in plain.items()]
            + ["   )", "  )", " )"]))
        annotated_cells.add(local)
        counts["cells"] += 1
        counts["paths"] += len(plain)

    top = [" (CELL", '  (CELLTYPE "indigobird_vd")', "  (INSTANCE)", "  (DELAY", "   (ABSOLUTE"] + wires + \
          ["   )", "  )", " )"]
    target.write_text(header.rstrip("\n") + "\n" + "\n".join(top + cells) + "\n)\n")
    return counts, annotated_cells, annotated_pins


def unannotated(cone, instances, nets, drivers, outputs, kit, cone_netlist, annotated_cells, annotated_pins):
    """Cells and pins of the shift cone that the SDF gives no delay."""
    data = KITS[kit]["data"]
    cells = []
    pins = []
    for name in sorted(cone):
        cell, connections = instances[name]
        local = cone_netlist.names[name]
        inputs = {pin: net for pin, net in connections.items() if pin not in outputs[cell]}
        if inputs and local not in annotated_cells:
            cells.append(name)
        for pin, net in inputs.items():
            net = nets.find(net)
            driven = net in drivers or cone_netlist.directions.get(net) == "input"
            flop = KITS[kit]["scan_flop"].match(cell)
            if driven and not (flop and pin == data) and f"{local}/{pin}" not in annotated_pins:
                pins.append(f"{name}/{pin}")
    return cells, pins


# Bench

def write_bench(path, sdf, lengths, polarities, ports, periods):
    core_period = periods["clk"]
    ring_period = periods["ring_clk"]
    longest = max(lengths) + EXTRA_SHIFTS
    core_cycles = max(lengths[:RING_CHAIN]) + EXTRA_SHIFTS + 2
    ring_cycles = lengths[RING_CHAIN] + EXTRA_SHIFTS + 2
    ring_cycles += ring_cycles // (RING_GAP - 1) + 1
    finish = max(core_cycles * core_period, ring_cycles * ring_period + ring_period / 4) + core_period
    # Resets are held inactive and scan_en high. Every other input is held at 0.
    levels = {"rst_n": 1, "ring_rst_n": 1, "scan_en": 1}
    lines = ["`timescale 1ns/1fs", "module vd_scan_shift_tb;"]
    for direction, width, name in ports:
        kind = "reg" if direction == "input" else "wire"
        value = f" = {levels.get(name, 0)}" if direction == "input" else ""
        lines.append(f"  {kind} {width or ''}{name}{value};")
    lines += [
        f"  reg pattern [0:{CHAINS - 1}][0:{longest - 1}];",
        f"  integer length [0:{CHAINS - 1}];",
        f"  reg polarity [0:{CHAINS - 1}];",
        f"  integer shifts [0:{CHAINS - 1}];",
        f"  integer compared [0:{CHAINS - 1}];",
        f"  integer errors [0:{CHAINS - 1}];",
        f"  integer unknown [0:{CHAINS - 1}];",
        f"  real rise_first [0:{CHAINS - 1}];",
        f"  real rise_last [0:{CHAINS - 1}];",
        f"  real fall_first [0:{CHAINS - 1}];",
        f"  real fall_last [0:{CHAINS - 1}];",
        f"  reg last_out [0:{CHAINS - 1}];",
        "  real core_edge, ring_edge;",
        "  integer chain, position;",
        "  reg [15:0] lfsr;",
        "",
        "  indigobird_vd dut (" + ", ".join(f".{name}({name})" for _, _, name in ports) + ");",
        "",
        f'  initial $sdf_annotate("{sdf}", dut);',
        "",
        "  // clk at the shift period",
        f"  always #({core_period / 2:.6f}) clk = ~clk;",
        "",
        "  // ring_clk at the shift period, a quarter period after clk, with every",
        f"  // {RING_GAP}th pulse left out so that a flop on the wrong clock slips",
        "  initial begin",
        f"    #({ring_period / 4:.6f});",
        "    forever begin",
        f"      repeat ({RING_GAP - 1}) begin",
        f"        #({ring_period / 2:.6f}) ring_clk = 1;",
        f"        #({ring_period / 2:.6f}) ring_clk = 0;",
        "      end",
        f"      #({ring_period:.6f});",
        "    end",
        "  end",
        "",
        "  always @(posedge clk) core_edge = $realtime;",
        "  always @(posedge ring_clk) ring_edge = $realtime;",
        "",
        "  initial begin",
    ]
    for chain, (length, polarity) in enumerate(zip(lengths, polarities)):
        lines.append(f"    length[{chain}] = {length}; polarity[{chain}] = {polarity};")
    lines += [
        f"    for (chain = 0; chain < {CHAINS}; chain = chain + 1) begin",
        "      lfsr = 16'hACE1 + chain * 16'h1357;",
        "      shifts[chain] = 0; compared[chain] = 0; errors[chain] = 0; unknown[chain] = 0;",
        "      rise_first[chain] = -1; rise_last[chain] = -1; fall_first[chain] = -1; fall_last[chain] = -1;",
        f"      for (position = 0; position < {longest}; position = position + 1) begin",
        "        pattern[chain][position] = lfsr[0];",
        "        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};",
        "      end",
        "      scan_in[chain] = pattern[chain][0];",
        "    end",
        "  end",
        "",
    ]
    # one process per chain on its own clock, and the delay from that clock's
    # edge at the port to each change of scan_out
    for chain in range(CHAINS):
        clock, edge = ("ring_clk", "ring_edge") if chain == RING_CHAIN else ("clk", "core_edge")
        lines += [
            f"  always @(negedge {clock}) if (shifts[{chain}] < length[{chain}] + {EXTRA_SHIFTS}) begin",
            f"    shifts[{chain}] = shifts[{chain}] + 1;",
            f"    if (shifts[{chain}] >= length[{chain}]) begin",
            f"      compared[{chain}] = compared[{chain}] + 1;",
            f"      if (scan_out[{chain}] !== (pattern[{chain}][shifts[{chain}] - length[{chain}]] ^ polarity[{chain}]))",
            f"        errors[{chain}] = errors[{chain}] + 1;",
            f"    end else if (scan_out[{chain}] !== 1'bx)",
            f"      unknown[{chain}] = unknown[{chain}] + 1;",
            f"    scan_in[{chain}] = pattern[{chain}][shifts[{chain}]];",
            "  end",
            "",
            f"  always @(scan_out[{chain}]) begin",
            f"    if (last_out[{chain}] === 1'b0 && scan_out[{chain}] === 1'b1) begin",
            f"      if (rise_first[{chain}] < 0) rise_first[{chain}] = $realtime - {edge};",
            f"      rise_last[{chain}] = $realtime - {edge};",
            "    end",
            f"    if (last_out[{chain}] === 1'b1 && scan_out[{chain}] === 1'b0) begin",
            f"      if (fall_first[{chain}] < 0) fall_first[{chain}] = $realtime - {edge};",
            f"      fall_last[{chain}] = $realtime - {edge};",
            "    end",
            f"    last_out[{chain}] = scan_out[{chain}];",
            "  end",
            "",
        ]
    lines += [
        "  initial begin",
        f"    #({finish:.6f});",
        f"    for (chain = 0; chain < {CHAINS}; chain = chain + 1)",
        '      $display("CHAIN %0d length %0d shifts %0d compared %0d mismatches %0d known_early %0d '
        'rise %.6f %.6f fall %.6f %.6f", chain, length[chain], shifts[chain], compared[chain], errors[chain], '
        "unknown[chain], rise_first[chain], rise_last[chain], fall_first[chain], fall_last[chain]);",
        '    $display("SCAN_SHIFT_END");',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


def simulate(corner, build, bench, netlist, models, timeout):
    image = build / f"{corner}.vvp"
    command = ["iverilog", "-g2012", "-gspecify", "-ginterconnect", "-o", str(image), "-s", "vd_scan_shift_tb",
               str(bench), str(netlist)] + [str(path) for path in models]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, [f"{corner}: iverilog timed out after {timeout} s"]
    (build / f"{corner}_iverilog.log").write_text(result.stdout + result.stderr)
    # The kit models give two known messages: Icarus has no timing checks, and no
    # edge-sensitive ifnone paths. Anything else from the compiler fails the run.
    model_names = "|".join(re.escape(str(path)) for path in models)
    accepted = re.compile(rf"({model_names}):\d+: (sorry: ifnone with an edge-sensitive path is not supported\."
                          r"|warning: Timing checks are not supported\.( Delayed reference and data signals "
                          r"become copies of the original reference and data signals\.)?)")
    unexpected = [line for line in (result.stdout + result.stderr).splitlines() if line and not accepted.fullmatch(line)]
    if result.returncode or unexpected:
        return None, [f"iverilog: {line}" for line in unexpected[:10]] + \
            [f"{corner}: iverilog exited with {result.returncode} and {len(unexpected)} unexpected messages"]
    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=timeout)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        return None, [f"{corner}: simulation timed out after {timeout} s"]
    (build / f"{corner}_vvp.log").write_text(output)
    return output, []


def judge(corner, output, polarities, arrivals):
    failures = []
    known = re.compile(r"CHAIN \d+ .*|SCAN_SHIFT_END|.*: \$finish called at \d+ \(\d+\w*s\)")
    strange = [line for line in output.splitlines() if line and not known.fullmatch(line)]
    for line in strange[:10]:
        print(f"vvp: {line}")
    if strange:
        failures.append(f"{corner}: simulation printed {len(strange)} unexpected lines")
    if "SCAN_SHIFT_END" not in output:
        failures.append(f"{corner}: simulation did not reach its end")
    number = r"(-?\d+\.\d+)"
    results = {int(match.group(1)): match.groups()[1:] for match in re.finditer(
        rf"CHAIN (\d+) length (\d+) shifts (\d+) compared (\d+) mismatches (\d+) known_early (\d+) "
        rf"rise {number} {number} fall {number} {number}", output)}
    for index in range(CHAINS):
        if index not in results:
            failures.append(f"{corner}: chain {index}: no simulation result")
            continue
        length, shifts, compared, mismatches, early = (int(value) for value in results[index][:5])
        rise_first, rise_last, fall_first, fall_last = (float(value) for value in results[index][5:])
        clock = "ring_clk" if index == RING_CHAIN else "clk"
        problems = []
        if mismatches or shifts != length + EXTRA_SHIFTS or compared != EXTRA_SHIFTS + 1:
            problems.append(f"{mismatches} mismatches in {compared} compared bits")
        # Every change of scan_out must come exactly as late after the clock
        # edge as STA puts it, which shows that the SDF delays are in place.
        timing = []
        for edge, first, last in (("rise", rise_first, rise_last), ("fall", fall_first, fall_last)):
            expected = arrivals.get((index, edge))
            if first < 0:
                problems.append(f"scan_out never {'rose' if edge == 'rise' else 'fell'}")
                continue
            if expected is None:
                problems.append(f"STA gave no {edge} arrival at scan_out")
                continue
            timing.append(f"{edge} {first:.4f} ns (STA {expected:.4f})")
            if max(abs(first - expected), abs(last - expected)) > ARRIVAL_TOLERANCE_NS:
                problems.append(f"scan_out {edge} {first:.4f} to {last:.4f} ns after the clock edge, "
                                f"STA {expected:.4f} ns")
        verdict = "FAIL" if problems else "PASS"
        print(f"{verdict} {corner} chain {index} on {clock}: {length} flops, polarity "
              f"{'inverted' if polarities[index] else 'true'}, {shifts} shifts, {compared} bits compared, "
              f"{mismatches} mismatches, {early} known before the first bit; clock to scan_out {', '.join(timing)}")
        failures += [f"{corner}: chain {index}: {problem}" for problem in problems]
    return failures


def main():
    started = time.time()
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", choices=sorted(KITS), required=True)
    parser.add_argument("--odb", type=Path, required=True, help="routed OpenDB database")
    parser.add_argument("--spef", nargs="+", metavar="[CORNER=]PATH",
                        help="parasitics to read instead of extracting them at each corner")
    parser.add_argument("--sdc", type=Path, help="shift mode constraints (default constraints/KIT/shift.sdc)")
    parser.add_argument("--corners", default=",".join(CORNERS), help="corners to simulate (default slow,fast)")
    parser.add_argument("--sdf", nargs="+", metavar="CORNER=PATH",
                        help="simulate with this SDF instead of the one written from the database")
    parser.add_argument("--netlist", type=Path, help="gate netlist to use instead of writing one from --odb")
    parser.add_argument("--report", type=Path, help="chain order written by the scan step")
    parser.add_argument("--build", type=Path, help="work folder (default build/ver3/scan_KIT)")
    parser.add_argument("--jobs", type=int, default=2, help="corners at a time (default 2)")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool run")
    args = parser.parse_args()

    settings = KITS[args.kit]
    corners = [corner.strip() for corner in args.corners.split(",") if corner.strip()]
    if not corners or set(corners) - set(CORNERS):
        parser.error(f"--corners takes {', '.join(CORNERS)}")
    build = (args.build or ROOT / "build" / "ver3" / f"scan_{args.kit}").resolve()
    build.mkdir(parents=True, exist_ok=True)
    odb = args.odb.resolve()
    spef = corner_files(args.spef, None, corners, "--spef")
    given_sdf = corner_files(args.sdf, None, corners, "--sdf")
    sdc = (args.sdc or ROOT / "constraints" / args.kit / "shift.sdc").resolve()

    # netlist and SDF, the corners side by side
    netlist = args.netlist.resolve() if args.netlist else build / "netlist.v"
    if not args.netlist:
        netlist.unlink(missing_ok=True)
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        sessions = {corner: pool.submit(write_sdf, args.kit, corner, odb, spef[corner], sdc, build,
                                        None if args.netlist or number else netlist, args.timeout)
                    for number, corner in enumerate(corners)}
        views = {corner: session.result() for corner, session in sessions.items()}
    if not netlist.is_file():
        raise Failure(f"netlist {netlist} not found")
    for corner in corners:
        extracted = f"extracted with {settings['rules'].name}, capacitance x{settings['capacitance'][corner]}"
        print(f"{corner}: parasitics {spef[corner] or extracted}")
    print(f"{args.kit}: SDF and STA of {odb} at {', '.join(corners)} ({time.time() - started:.0f} s)")

    files = model_files(args.kit)
    outputs = output_pins(files)
    instances, aliases = read_netlist(netlist, args.kit)
    nets, loads = connectivity(instances, aliases, outputs)
    print(f"{args.kit}: {netlist} with {len(instances)} instances")

    # chains
    failures = []
    chains = []
    for index in range(CHAINS):
        try:
            chains.append(trace_chain(index, args.kit, instances, nets, loads, outputs))
        except Failure as error:
            failures.append(str(error))
            chains.append(None)

    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin in outputs[cell] & set(pins):
            drivers[nets.find(pins[pin])] = name
    scan_flops = {name for name, (cell, _) in instances.items() if settings["scan_flop"].match(cell)}
    traced = set()
    for index, chain in enumerate(chains):
        if chain is None:
            continue
        flops, _ = chain
        traced |= {name for name, _ in flops}
        for name, enable in flops:
            if driver_root(enable, instances, nets, drivers, args.kit) != "scan_en":
                failures.append(f"chain {index}: scan enable of {name} is not driven from scan_en")
                break
    if traced != scan_flops:
        failures.append(f"{len(scan_flops - traced)} scan flops are on no chain")

    gates = [name for name, (cell, _) in instances.items() if settings["clock_gate"].match(cell)]
    for name in gates:
        _, pins = instances[name]
        if driver_root(pins[settings["gate_test"]], instances, nets, drivers, args.kit) != "scan_en":
            failures.append(f"clock gate {name}: test enable is not driven from scan_en")
    print(f"{len(gates)} clock gates, {len(scan_flops)} scan flops, {len(traced)} on the traced chains")

    # against the scan report
    report = args.report or ROOT / settings["report"]
    if not report.is_file():
        failures.append(f"scan report {report} not found")
    else:
        ordered = read_report(report)
        for index, chain in enumerate(chains):
            if chain is None:
                continue
            names = [name for name, _ in chain[0]]
            if ordered.get(index) != names:
                listed = ordered.get(index, [])
                first = next((p for p, (a, b) in enumerate(zip(names, listed)) if a != b), min(len(names), len(listed)))
                failures.append(f"chain {index}: traced order differs from {report.name} at position {first} "
                                f"({len(names)} traced, {len(listed)} listed)")

    if any(chain is None for chain in chains):
        for failure in failures:
            print(f"FAIL {failure}")
        print("SCAN SHIFT FAIL: not simulated, a chain is missing")
        return 1

    # shift cone
    lengths = [len(flops) for flops, _ in chains]
    polarities = [polarity for _, polarity in chains]
    ports = read_ports(netlist)
    cone = shift_cone(args.kit, instances, nets, drivers, outputs)
    cone_netlist = ConeNetlist(args.kit, cone, instances, nets, outputs, ports)
    simulated = build / "cone.v"
    cone_netlist.write(simulated)
    models = fine_models(files, build)
    print(f"shift cone: {len(cone)} of {len(instances)} instances, {len(cone_netlist.passes)} ports "
          f"(the other cells reach no flop pin but the functional data pins)")

    benches = {}
    for corner in corners:
        sdf = given_sdf[corner] or views[corner][0]
        if not sdf.is_file():
            failures.append(f"{corner}: SDF {sdf} not found")
            continue
        converted = build / f"{corner}_icarus.sdf"
        counts, cells, pins = icarus_sdf(sdf, converted, args.kit, cone_netlist, DELAY[corner])
        missing_cells, missing_pins = unannotated(cone, instances, nets, drivers, outputs, args.kit, cone_netlist,
                                                  cells, pins)
        print(f"{corner}: {sdf.name} ({DELAY[corner]} values) gives {counts['cells']} cells {counts['paths']} paths "
              f"and {counts['wires']} wires of the cone; {counts['folded']} arcs folded from conditional delays, "
              f"{counts['conditional']} conditional delays and {counts['checks']} timing checks left out, "
              f"{counts['outside']} wires outside the cone")
        if missing_cells or missing_pins:
            failures.append(f"{corner}: the SDF has no delay for {len(missing_cells)} cells and {len(missing_pins)} "
                            f"pins of the shift cone ({', '.join((missing_cells + missing_pins)[:3])})")
            continue
        bench = build / f"{corner}_tb.v"
        write_bench(bench, converted, lengths, polarities, ports, views[corner][1])
        benches[corner] = bench
        print(f"{corner}: clk {views[corner][1]['clk']:g} ns, ring_clk {views[corner][1]['ring_clk']:g} ns")

    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        runs = {corner: pool.submit(simulate, corner, build, bench, simulated, models, args.timeout)
                for corner, bench in benches.items()}
        for corner, run in runs.items():
            output, problems = run.result()
            failures += problems
            if output is not None:
                failures += judge(corner, output, polarities, views[corner][2])

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"SCAN SHIFT {'FAIL' if failures else 'PASS'}: {args.kit} at {', '.join(corners)}, "
          f"chain lengths {lengths}, {time.time() - started:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"FAIL {error}")
        print("SCAN SHIFT FAIL")
        sys.exit(1)
