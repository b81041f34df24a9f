#!/usr/bin/env python3
"""Gate-level scan shift test of the eight chains in a placed or routed database."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 8
RING_CHAIN = 7
EXTRA_SHIFTS = 64

KITS = {
    "asap7": {
        "models": ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                   "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
                   "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"],
        "scan_flop": re.compile(r"^SDF"),
        "scan_data": "SI",
        "scan_enable": "SE",
        "clock_gate": re.compile(r"^ICG"),
        "gate_test": "SE",
        "buffer": re.compile(r"^(BUF|HB)"),
        "inverter": re.compile(r"^(INV|CKINV)"),
        "report": "build/asap7/reports/asap7/vd_asap7/base/scan_chains.txt",
    },
    "ihp": {
        "models": ["sg13g2_stdcell.v", "sg13g2_udp.v"],
        "scan_flop": re.compile(r"^sg13g2_sdf"),
        "scan_data": "SCD",
        "scan_enable": "SCE",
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
        folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    else:
        folder = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    files = [folder / name for name in KITS[kit]["models"]]
    for path in files:
        if not path.is_file():
            raise Failure(f"cell model {path} not found")
    return files


def delayed_flop_models(files, build):
    # The IHP flop models have no clock-to-output delay, so behind a tree of
    # zero-delay clock buffers a flop late in the tree takes its neighbour's new
    # value in the same time step. A build copy gives every flop output 0.1 ns.
    source = files[0]
    modules = re.split(r"(?m)^(?=module\s)", source.read_text())
    delayed = 0
    for number, module in enumerate(modules):
        if re.search(r"^\s*ihp_dff", module, flags=re.M):
            module, count = re.subn(r"(?m)^(\s*)buf \((Q|Q_N), ", r"\1buf #0.1 (\2, ", module)
            delayed += count
            modules[number] = module
    if not delayed:
        raise Failure(f"no flop output found to delay in {source}")
    copy = build / "models" / source.name
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text("".join(modules))
    return [copy] + files[1:], delayed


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


# Bench

def read_ports(path):
    text = path.read_text()
    header = re.search(r"\bmodule\s+indigobird_vd\b(.*?)\bendmodule\b", text, re.S).group(1)
    return re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", header, re.M)


def write_bench(path, lengths, polarities, ports):
    longest = max(lengths) + EXTRA_SHIFTS
    # Resets are held inactive and scan_en high. Every other input is held at 0.
    levels = {"rst_n": 1, "ring_rst_n": 1, "scan_en": 1}
    lines = ["`timescale 1ns/10ps", "module vd_scan_shift_tb;"]
    for direction, width, name in ports:
        kind = "reg" if direction == "input" else "wire"
        value = f" = {levels.get(name, 0)}" if direction == "input" else ""
        lines.append(f"  {kind} {width or ''}{name}{value};")
    lines += [
        f"  reg pattern [0:{CHAINS - 1}][0:{longest - 1}];",
        f"  integer length [0:{CHAINS - 1}];",
        f"  reg polarity [0:{CHAINS - 1}];",
        f"  integer shifts [0:{CHAINS - 1}];",
        f"  integer errors [0:{CHAINS - 1}];",
        f"  integer unknown [0:{CHAINS - 1}];",
        "  integer chain, position;",
        "  reg [15:0] lfsr;",
        "",
        "  indigobird_vd dut (" + ", ".join(f".{name}({name})" for _, _, name in ports) + ");",
        "",
        "  always #5 clk = ~clk;",
        "  always #7 ring_clk = ~ring_clk;",
        "",
        "  initial begin",
    ]
    for chain, (length, polarity) in enumerate(zip(lengths, polarities)):
        lines.append(f"    length[{chain}] = {length}; polarity[{chain}] = {polarity};")
    lines += [
        "    for (chain = 0; chain < 8; chain = chain + 1) begin",
        "      lfsr = 16'hACE1 + chain * 16'h1357;",
        "      shifts[chain] = 0; errors[chain] = 0; unknown[chain] = 0;",
        f"      for (position = 0; position < {longest}; position = position + 1) begin",
        "        pattern[chain][position] = lfsr[0];",
        "        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};",
        "      end",
        "      scan_in[chain] = pattern[chain][0];",
        "    end",
        "  end",
        "",
    ]
    # one process per chain, each on its own clock
    for chain in range(CHAINS):
        clock = "ring_clk" if chain == RING_CHAIN else "clk"
        lines += [
            f"  always @(negedge {clock}) if (shifts[{chain}] < length[{chain}] + {EXTRA_SHIFTS}) begin",
            f"    shifts[{chain}] = shifts[{chain}] + 1;",
            f"    if (shifts[{chain}] >= length[{chain}]) begin",
            f"      if (scan_out[{chain}] !== (pattern[{chain}][shifts[{chain}] - length[{chain}]] ^ polarity[{chain}]))",
            f"        errors[{chain}] = errors[{chain}] + 1;",
            f"    end else if (scan_out[{chain}] !== 1'bx)",
            f"      unknown[{chain}] = unknown[{chain}] + 1;",
            f"    scan_in[{chain}] = pattern[{chain}][shifts[{chain}]];",
            "  end",
            "",
        ]
    lines += [
        "  initial begin",
        f"    #({longest} * 14 + 100);",
        "    for (chain = 0; chain < 8; chain = chain + 1)",
        "      $display(\"CHAIN %0d length %0d shifts %0d mismatches %0d known_early %0d\",",
        "               chain, length[chain], shifts[chain], errors[chain], unknown[chain]);",
        "    $display(\"SCAN_SHIFT_END\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", choices=sorted(KITS), required=True)
    parser.add_argument("--odb", type=Path, help="placed or routed OpenDB database")
    parser.add_argument("--netlist", type=Path, help="gate netlist to use instead of writing one from --odb")
    parser.add_argument("--report", type=Path, help="chain order written by the scan step")
    parser.add_argument("--build", type=Path, help="work folder (default build/ver3/scan_KIT)")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    if not args.odb and not args.netlist:
        parser.error("give --odb or --netlist")

    settings = KITS[args.kit]
    build = (args.build or ROOT / "build" / "ver3" / f"scan_{args.kit}").resolve()
    build.mkdir(parents=True, exist_ok=True)

    # netlist
    netlist = args.netlist
    if netlist is None:
        netlist = build / "netlist.v"
        script = build / "write_netlist.tcl"
        script.write_text(f"read_db {args.odb.resolve()}\nwrite_verilog {netlist}\n")
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                                capture_output=True, text=True, timeout=args.timeout)
        if result.returncode or not netlist.is_file():
            raise Failure(f"openroad could not write the netlist:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")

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

    # simulation
    lengths = [len(flops) for flops, _ in chains]
    polarities = [polarity for _, polarity in chains]
    bench = build / "vd_scan_shift_tb.v"
    write_bench(bench, lengths, polarities, read_ports(netlist))
    simulation_netlist = build / "netlist_sim.v"
    text = netlist.read_text()
    if args.kit == "asap7":
        text = re.sub(r"(\b\w+)_ASAP7_75t_(?:L|SL)\b", r"\1_ASAP7_75t_R", text)
    # physical-only cells (tap cells, fillers) have no pins and no model
    text = re.sub(r"^\s*\w+\s+\S+\s*\(\s*\)\s*;\s*$", "", text, flags=re.M)
    simulation_netlist.write_text(text)
    image = build / "scan_shift.vvp"
    simulation_models = files
    if args.kit == "ihp":
        simulation_models, delayed = delayed_flop_models(files, build)
        print(f"ihp: flop outputs delayed by 0.1 ns ({delayed} outputs in the models of {simulation_models[0]})")
    compile_command = ["iverilog", "-g2012", "-o", str(image), "-s", "vd_scan_shift_tb", str(bench),
                       str(simulation_netlist)] + [str(path) for path in simulation_models]
    result = subprocess.run(compile_command, capture_output=True, text=True, timeout=args.timeout)
    (build / "iverilog.log").write_text(result.stdout + result.stderr)
    # The kit models give one known message for specify paths that hold timing
    # only. Anything else from the compiler fails the run.
    accepted = re.compile(r"(" + "|".join(re.escape(str(path)) for path in simulation_models) + r"):\d+: sorry: "
                          r"ifnone with an edge-sensitive path is not supported\.")
    unexpected = [line for line in (result.stdout + result.stderr).splitlines() if line and not accepted.fullmatch(line)]
    for line in unexpected[:10]:
        print(f"iverilog: {line}")
    if result.returncode or unexpected:
        failures.append(f"iverilog exited with {result.returncode} and {len(unexpected)} unexpected messages")
    else:
        try:
            result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=args.timeout)
            output = result.stdout + result.stderr
        except subprocess.TimeoutExpired:
            output = ""
            failures.append(f"simulation timed out after {args.timeout} s")
        (build / "vvp.log").write_text(output)
        if "SCAN_SHIFT_END" not in output:
            failures.append("simulation did not reach its end")
        known = re.compile(r"CHAIN \d+ .*|SCAN_SHIFT_END|.*: \$finish called at \d+ \(\d+\w*s\)")
        strange = [line for line in output.splitlines() if line and not known.fullmatch(line)]
        for line in strange[:10]:
            print(f"vvp: {line}")
        if strange:
            failures.append(f"simulation printed {len(strange)} unexpected lines")
        results = {int(m.group(1)): m.groups()[1:] for m in
                   re.finditer(r"CHAIN (\d+) length (\d+) shifts (\d+) mismatches (\d+) known_early (\d+)", output)}
        for index in range(CHAINS):
            if index not in results:
                failures.append(f"chain {index}: no simulation result")
                continue
            length, shifts, mismatches, early = (int(value) for value in results[index])
            clock = "ring_clk" if index == RING_CHAIN else "clk"
            verdict = "PASS" if mismatches == 0 and shifts == length + EXTRA_SHIFTS else "FAIL"
            print(f"{verdict} chain {index} on {clock}: {length} flops, polarity "
                  f"{'inverted' if polarities[index] else 'true'}, {shifts} shifts, {mismatches} mismatches, "
                  f"{early} known values before the first bit arrived")
            if verdict == "FAIL":
                failures.append(f"chain {index}: {mismatches} mismatches in {shifts} shifts")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"SCAN SHIFT {'FAIL' if failures else 'PASS'}: {args.kit}, chain lengths {lengths}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"FAIL {error}")
        print("SCAN SHIFT FAIL")
        sys.exit(1)
