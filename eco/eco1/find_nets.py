"""Difference nets behind the tap error outputs, found by function: openroad -python -exit eco/eco1/find_nets.py --kit KIT --odb DB --liberty LIB... --output TSV"""

import argparse
import fnmatch
import gzip
import itertools
import random
import re
import sys
import time
from pathlib import Path

from openroad import Design, Tech

TAPS = {"u_shallow": 4, "u_mid": 10, "u_deep": 32}
ERRORS = ("out_error0", "out_error1")
SAMPLE_WIDTH = 6
LEVEL_WIDTH = 9
ERROR_WIDTH = 8

OUTPUT_REGISTER = "{tap}.{error}[{bit}]$_SDFF_PN0_"
SAMPLE_REGISTER = re.compile(r"^u_sample_line\.sample_line\[(\d+)\]\$_DFF_P_$")
LEVEL_REGISTER = re.compile(r"^(u_\w+)\.rebuild_level([01])\[(\d+)\]\$_DFF_P_$")
RESET_REGISTER = "u_core_reset_sync.sync_second$_DFF_P_"

SCREEN_PATTERNS = 64

# ECO cells, RVT on ASAP7 and none of them on the flow's DONT_USE list
CELLS = {
    "asap7": {
        "inv": "INVx1_ASAP7_75t_R",
        "xor": "XOR2x1_ASAP7_75t_R",
        "or": ["OR2x2_ASAP7_75t_R", "OR3x1_ASAP7_75t_R", "OR4x1_ASAP7_75t_R", "OR5x1_ASAP7_75t_R"],
        "nand": ["NAND2x1_ASAP7_75t_R", "NAND3x1_ASAP7_75t_R"],
        "nor": ["NOR2x1_ASAP7_75t_R", "NOR3x1_ASAP7_75t_R"],
    },
    "ihp": {
        "inv": "sg13g2_inv_1",
        "xor": "sg13g2_xor2_1",
        "or": ["sg13g2_or2_1", "sg13g2_or3_1", "sg13g2_or4_1"],
        "nand": ["sg13g2_nand2_1", "sg13g2_nand3_1", "sg13g2_nand4_1"],
        "nor": ["sg13g2_nor2_1", "sg13g2_nor3_1", "sg13g2_nor4_1"],
    },
}

# Ways to OR the floor into the bit-0 D pin, each ending in the gate that
# takes the old D net. Every product carries the core reset, as a reset input
# or inside zero, so the nets behind the other inputs need to match their term
# only while the reset is off.
FINISH = {
    "asap7": {
        "force": [("AO21x1_ASAP7_75t_R", {"A1": "reset_n", "A2": "force", "B": "d_pin"}, "d_pin_new")],
        "negative_overflow": [
            ("AO221x1_ASAP7_75t_R", {"A1": "reset_n", "A2": "negative_overflow", "B1": "d8", "B2": "zero", "C": "d_pin"},
             "d_pin_new")],
        "negative_overflow_n": [
            ("NOR2x1_ASAP7_75t_R", {"A": "reset", "B": "not_negative_overflow"}, "floor"),
            ("AO211x2_ASAP7_75t_R", {"A1": "d8", "A2": "zero", "B": "floor", "C": "d_pin"}, "d_pin_new")],
        "d7": [
            ("AO21x1_ASAP7_75t_R", {"A1": "reset_n", "A2": "not_d7", "B": "zero"}, "low"),
            ("AO21x1_ASAP7_75t_R", {"A1": "d8", "A2": "low", "B": "d_pin"}, "d_pin_new")],
    },
    "ihp": {
        "force": [("sg13g2_a21o_1", {"A1": "reset_n", "A2": "force", "B1": "d_pin"}, "d_pin_new")],
        "negative_overflow": [
            ("sg13g2_a22oi_1", {"A1": "reset_n", "A2": "negative_overflow", "B1": "d8", "B2": "zero"}, "floor_n"),
            ("sg13g2_nand2b_1", {"A_N": "d_pin", "B": "floor_n"}, "d_pin_new")],
        "negative_overflow_n": [
            ("sg13g2_nor2_1", {"A": "reset", "B": "not_negative_overflow"}, "floor"),
            ("sg13g2_a21oi_1", {"A1": "d8", "A2": "zero", "B1": "floor"}, "floor_n"),
            ("sg13g2_nand2b_1", {"A_N": "d_pin", "B": "floor_n"}, "d_pin_new")],
        "d7": [
            ("sg13g2_a21o_1", {"A1": "reset_n", "A2": "not_d7", "B1": "zero"}, "low"),
            ("sg13g2_a21o_1", {"A1": "d8", "A2": "low", "B1": "d_pin"}, "d_pin_new")],
    },
}

# input signal: term and polarity
LITERALS = {
    "reset": ("reset", 0),
    "reset_n": ("reset", 1),
    "force": ("force", 0),
    "negative_overflow": ("negative_overflow", 0),
    "not_negative_overflow": ("negative_overflow", 1),
    "d8": ("d8", 0),
    "not_d7": ("d7", 1),
}


# Liberty

def compile_function(text):
    """A Liberty function as a Python function of the pin values v and the pattern mask m, and its pins."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]\.]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1] if position <= len(tokens) else None

    def primary():
        token = take()
        if token == "!":
            return f"(m ^ {primary()})"
        if token == "(":
            value = either()
            if take() != ")":
                raise SystemExit(f"find_nets: unbalanced parenthesis in the Liberty function {text!r}")
        elif token in ("0", "1"):
            value = "m" if token == "1" else "0"
        elif token and re.match(r"[A-Za-z_]", token):
            value = f"v[{token!r}]"
        else:
            raise SystemExit(f"find_nets: unexpected {token!r} in the Liberty function {text!r}")
        while peek() == "'":
            take()
            value = f"(m ^ {value})"
        return value

    # Liberty binds ^ tighter than AND, and a space between operands is an AND.
    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def both():
        value = exclusive()
        while peek() not in (None, ")", "+", "|"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {both()})"
        return value

    expression = either()
    if peek() is not None:
        raise SystemExit(f"find_nets: trailing {peek()!r} in the Liberty function {text!r}")
    pins = sorted({token for token in tokens if re.match(r"[A-Za-z_]", token)})
    return eval(f"lambda v, m: {expression}"), pins


def strip_comments(line, in_comment):
    text = ""
    while line:
        if in_comment:
            end = line.find("*/")
            if end < 0:
                return text, True
            line = line[end + 2:]
            in_comment = False
        else:
            start = line.find("/*")
            if start < 0:
                return text + line, False
            text += line[:start]
            line = line[start + 2:]
            in_comment = True
    return text, in_comment


def read_liberty(paths):
    """Cells with their pins, the functions of the outputs, and for flip-flops the state and next state."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        groups = []
        in_comment = False
        with opener(path, "rt") as text:
            for line in text:
                if in_comment or "/*" in line:
                    line, in_comment = strip_comments(line, in_comment)
                if "{" in line:
                    header = re.match(r"\s*(\w+)\s*\(([^)]*)\)\s*\{", line)
                    if not header:
                        raise SystemExit(f"find_nets: {path}: unreadable group: {line.strip()}")
                    kind, name = header.group(1), header.group(2).replace('"', "").strip()
                    groups.append(kind)
                    if groups == ["library", "cell"]:
                        cell = cells[name] = {"pins": {}, "state": None, "sequential": False}
                    elif groups == ["library", "cell", "pin"]:
                        pin = cell["pins"][name] = {}
                    elif groups[:2] == ["library", "cell"] and kind in ("ff", "latch", "statetable"):
                        cell["sequential"] = True
                        if groups == ["library", "cell", "ff"]:
                            cell["state"] = [word.strip() for word in name.split(",")] + [None]
                elif ":" in line and len(groups) == 3:
                    attribute = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
                    if attribute and groups[2] == "pin":
                        pin[attribute.group(1)] = attribute.group(2).strip()
                    elif attribute and groups[2] == "ff" and attribute.group(1) == "next_state":
                        cell["state"][2] = attribute.group(2).strip()
                for _ in range(line.count("}")):
                    groups.pop()
    return cells


def register_polarity(cell, pin_name, master):
    """1 when the register output gives the complement of the value clocked in at D with scan off."""
    if cell["state"] is None or None in cell["state"] or "function" not in cell["pins"].get(pin_name, {}):
        raise SystemExit(f"find_nets: the Liberty model of {master} has no flip-flop state for {pin_name}")
    state, complement, next_state = cell["state"]
    step, _ = compile_function(next_state)
    output, _ = compile_function(cell["pins"][pin_name]["function"])
    inputs = {name: 0 for name, pin in cell["pins"].items() if pin.get("direction") == "input"}
    seen = []
    for data in (0, 1):
        value = step({**inputs, "D": data}, 1)
        seen.append(output({state: value, complement: 1 ^ value}, 1))
    if seen not in ([0, 1], [1, 0]):
        raise SystemExit(f"find_nets: {master} pin {pin_name} does not follow D with scan off")
    return seen[0]


# Database

def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def plain(name):
    return name.replace("\\", "")


def driver(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    drivers += [bterm for bterm in net.getBTerms() if bterm.getIoType() in ("INPUT", "INOUT")]
    if len(drivers) != 1:
        raise SystemExit(f"find_nets: net {plain(net.getName())} has {len(drivers)} drivers")
    return drivers[0]


def walk_cone(ends, cells):
    """Gates of the fan-in cone of the end nets in topological order, and the leaves where it stops."""
    gates = []
    leaves = {}
    seen = set()

    def visit(net):
        name = net.getName()
        if name in seen:
            return
        seen.add(name)
        source = driver(net)
        if not hasattr(source, "getInst"):
            leaves[name] = ("port", source.getName(), None)
            return
        inst = source.getInst()
        master = inst.getMaster().getName()
        pin = source.getMTerm().getName()
        cell = cells.get(master)
        if cell is not None and cell["sequential"]:
            leaves[name] = ("register", plain(inst.getName()), register_polarity(cell, pin, master))
            return
        if cell is None or "function" not in cell["pins"].get(pin, {}):
            raise SystemExit(f"find_nets: no Liberty function for {master} pin {pin} (instance {plain(inst.getName())})")
        function, pins = compile_function(cell["pins"][pin]["function"])
        inputs = []
        for input_pin in pins:
            iterm = inst.findITerm(input_pin)
            if iterm is None or iterm.getNet() is None:
                raise SystemExit(f"find_nets: {plain(inst.getName())} pin {input_pin} is not connected")
            visit(iterm.getNet())
            inputs.append((input_pin, iterm.getNet().getName()))
        gates.append((name, function, inputs))

    for net in ends:
        visit(net)
    return gates, leaves


# Simulation

def simulate(gates, values, mask):
    values = dict(values)
    for name, function, inputs in gates:
        values[name] = function({pin: values[net] for pin, net in inputs}, mask)
    return values


def exhaustive(count):
    """One vector per variable over all 2**count combinations, combination j in bit j."""
    size = 1 << count
    return [int("".join("1" if (pattern >> index) & 1 else "0" for pattern in reversed(range(size))), 2)
            for index in range(count)]


def difference(sample, level, mask):
    """Bits of sext9(sample) - level, least significant first."""
    extended = sample + [sample[-1]] * (LEVEL_WIDTH - SAMPLE_WIDTH)
    borrow = 0
    bits = []
    for a, b in zip(extended, level):
        bits.append(a ^ b ^ borrow)
        borrow = ((mask ^ a) & (b | borrow)) | (b & borrow)
    return bits


def saturate(bits, mask):
    """Release error: the difference clamped to -128..127. Bit 7 is the sign either way."""
    sign = bits[LEVEL_WIDTH - 1]
    overflow = sign ^ bits[LEVEL_WIDTH - 2]
    return [(overflow & (mask ^ sign)) | ((mask ^ overflow) & bit) for bit in bits[:ERROR_WIDTH - 1]] + [sign]


def terms(sample, level, mask):
    """Difference bits and the sub-terms of the floor detect."""
    bits = difference(sample, level, mask)
    extended = sample + [sample[-1]]
    found = {f"d{index}": bit for index, bit in enumerate(bits)}
    # d[6:0] is zero exactly when no bit below 7 has sample != level, so the
    # propagate terms give the zero detect without the borrow chain.
    found.update({f"propagate{index}": extended[index] ^ level[index] for index in range(ERROR_WIDTH - 1)})
    zero = mask
    for bit in bits[:ERROR_WIDTH - 1]:
        zero &= mask ^ bit
    sign, seven = bits[LEVEL_WIDTH - 1], bits[LEVEL_WIDTH - 2]
    found["d6_0_zero"] = zero
    found["not_d7_or_zero"] = (mask ^ seven) | zero
    found["overflow"] = sign ^ seven
    found["negative_overflow"] = sign & (mask ^ seven)
    found["force"] = sign & ((mask ^ seven) | zero)
    return found


def leaf_polarity(gates, order, end_names, reset_net, vectors, mask):
    """Leaf flips and D-pin flips for which the cone equals the release formula on every input."""
    rng = random.Random(1)
    screen_mask = (1 << SCREEN_PATTERNS) - 1
    screen = {net: rng.getrandbits(SCREEN_PATTERNS) for net in order}

    # reset level and D polarity: under reset the error is zero
    asserted = []
    for level in (0, 1):
        values = simulate(gates, {**screen, reset_net: screen_mask * level}, screen_mask)
        if all(values[net] in (0, screen_mask) for net in end_names):
            asserted.append((level, [values[net] & 1 for net in end_names]))
    if len(asserted) != 1:
        return None, None, f"the core reset clears the eight D pins at {len(asserted)} levels of its net"
    reset_flip, stored = asserted[0]

    # sample and level flips, screened on random patterns
    values = simulate(gates, {**screen, reset_net: screen_mask * (1 - reset_flip)}, screen_mask)
    targets = [values[net] ^ (screen_mask * flip) for net, flip in zip(end_names, stored)]
    candidates = []
    for flips in itertools.product((0, 1), repeat=SAMPLE_WIDTH + LEVEL_WIDTH):
        logical = [screen[net] ^ (screen_mask * flip) for net, flip in zip(order, flips)]
        if saturate(difference(logical[:SAMPLE_WIDTH], logical[SAMPLE_WIDTH:], screen_mask), screen_mask) == targets:
            candidates.append(flips + (reset_flip,))

    # proof over all inputs
    values = simulate(gates, dict(zip(order, vectors)), mask)
    proven = []
    for flips in candidates:
        logical = [vector ^ (mask * flip) for vector, flip in zip(vectors, flips)]
        reset_n = logical[-1]
        bits = saturate(difference(logical[:SAMPLE_WIDTH], logical[SAMPLE_WIDTH:-1], mask), mask)
        if all(values[net] == (reset_n & bit) ^ (mask * flip) for net, bit, flip in zip(end_names, bits, stored)):
            proven.append(flips)
    if len(proven) != 1:
        return None, None, (f"{len(proven)} leaf polarities reproduce the eight D pins with the release formula "
                            f"({len(candidates)} passed the random screen)")
    return proven[0], stored, None


def sort_leaves(leaves, block, tap, error_index):
    """Sample, level and reset nets among the leaves, any notes, and what is wrong with them."""
    first_sample = (TAPS[tap] + 7) * 2 * SAMPLE_WIDTH + error_index * SAMPLE_WIDTH
    sample_nets = [None] * SAMPLE_WIDTH
    level_nets = [None] * LEVEL_WIDTH
    reset_net = None
    notes = []
    for net, (kind, source, _) in sorted(leaves.items(), key=lambda item: item[1][1]):
        sample = SAMPLE_REGISTER.match(source)
        level = LEVEL_REGISTER.match(source)
        if sample and 0 <= int(sample.group(1)) - first_sample < SAMPLE_WIDTH:
            sample_nets[int(sample.group(1)) - first_sample] = net
        elif level and level.group(1) == tap and int(level.group(3)) < LEVEL_WIDTH and level_nets[int(level.group(3))] is None:
            bit = int(level.group(3))
            own = f"{tap}.rebuild_level{error_index}[{bit}]$_DFF_P_"
            # Synthesis merges the level registers of the two errors where their D inputs are equal.
            if source != own and block.findInst(escaped(own)) is not None:
                return None, None, None, None, f"level bit {bit} comes from {source} although {own} exists"
            if source != own:
                notes.append(f"level bit {bit} from {source}")
            level_nets[bit] = net
        elif source == RESET_REGISTER:
            reset_net = net
        else:
            return None, None, None, None, f"the cone reaches {kind} {source}, which is no sample, level or reset bit of this error"
    lost = [f"sample bit {bit}" for bit, net in enumerate(sample_nets) if net is None]
    lost += [f"level bit {bit}" for bit, net in enumerate(level_nets) if net is None]
    lost += ["core reset"] if reset_net is None else []
    if lost:
        return None, None, None, None, f"the cone has no {', '.join(lost)}"
    return sample_nets, level_nets, reset_net, notes, None


# ECO structure

def propose(kit, recipe, cells, best, values, depth, prefix, d_pin, propagate_inputs, mask):
    """New gates of one finishing form with the values and depths of their outputs, or None when a term has no net."""
    gates = []
    values = dict(values)
    depth = dict(depth)

    def add_gate(master, role, inputs):
        cell = cells[master]
        output = next(name for name, pin in cell["pins"].items() if pin.get("direction") == "output")
        function, pins = compile_function(cell["pins"][output]["function"])
        if not isinstance(inputs, dict):
            inputs = dict(zip(pins, inputs))
        name = f"{prefix}_{role}{len(gates)}"
        values[name] = function({pin: values[net] for pin, net in inputs.items()}, mask)
        depth[name] = 1 + max(depth[net] for net in inputs.values())
        gates.append((role, master, name, inputs))
        return name

    def literal(signal):
        """A net of the signal's term in the wanted polarity, through an inverter when only the other one is kept."""
        term, polarity = LITERALS[signal]
        if polarity in best[term]:
            return best[term][polarity][3]
        if 1 - polarity in best[term]:
            return add_gate(CELLS[kit]["inv"], signal, [best[term][1 - polarity][3]])
        return None

    def zero():
        """d[6:0] == 0 with the reset off: a NOR of violations, grouped by OR and NAND gates first."""
        kit_cells = CELLS[kit]
        nor_size, or_size, nand_size = len(kit_cells["nor"]) + 1, len(kit_cells["or"]) + 1, len(kit_cells["nand"]) + 1
        literals = []
        for bit in range(ERROR_WIDTH - 1):
            term = f"propagate{bit}"
            if best[term]:
                _, _, polarity, net = min(best[term].values())
            else:
                sample_net, level_net, polarity = propagate_inputs[bit]
                net = add_gate(kit_cells["xor"], term, [sample_net, level_net])
            literals.append((net, polarity))
        # the true reset joins an OR group where the complement would need its own gate
        _, _, polarity, net = best["reset"].get(0) or best["reset"][1]
        literals.append((net, polarity))

        highs = [net for net, polarity in literals if polarity == 0]
        lows = [net for net, polarity in literals if polarity == 1]
        violations = []
        for start in range(0, len(lows), nand_size):
            group = lows[start:start + nand_size]
            master = kit_cells["inv"] if len(group) == 1 else kit_cells["nand"][len(group) - 2]
            violations.append(add_gate(master, "violation", group))
        if len(highs) > nor_size - len(violations):
            groups = [highs[start:start + or_size] for start in range(0, len(highs), or_size)]
            highs = [group[0] if len(group) == 1 else add_gate(kit_cells["or"][len(group) - 2], "violation", group)
                     for group in groups]
        violations += highs
        while len(violations) > nor_size:
            group = violations[-or_size:]
            violations = violations[:-or_size] + [add_gate(kit_cells["or"][len(group) - 2], "violation", group)]
        master = kit_cells["inv"] if len(violations) == 1 else kit_cells["nor"][len(violations) - 2]
        return add_gate(master, "zero", violations)

    signals = {"d_pin": d_pin}
    for master, pins, output in recipe:
        for signal in pins.values():
            if signal in signals:
                continue
            signals[signal] = zero() if signal == "zero" else literal(signal)
            if signals[signal] is None:
                return None
        signals[output] = add_gate(master, output, {pin: signals[signal] for pin, signal in pins.items()})
    final = gates[-1][3]
    floor = max(depth[net] for pin, net in final.items() if net != d_pin)
    return gates, values, depth, signals["d_pin_new"], floor


def analyse(kit, block, cells, tap, error, vectors, mask):
    """Rows of nets found and of proposed gates for one error output, or the reason it failed."""
    label = f"{tap}.{error}"

    # output registers and their D nets
    registers = []
    for bit in range(ERROR_WIDTH):
        name = OUTPUT_REGISTER.format(tap=tap, error=error, bit=bit)
        inst = block.findInst(escaped(name))
        if inst is None or inst.findITerm("D") is None or inst.findITerm("D").getNet() is None:
            return None, None, f"no register {name} with a net on D"
        registers.append(inst)
    ends = [inst.findITerm("D").getNet() for inst in registers]
    end_names = [net.getName() for net in ends]

    # cone and leaves
    gates, leaves = walk_cone(ends, cells)
    sample_nets, level_nets, reset_net, notes, problem = sort_leaves(leaves, block, tap, int(error[-1]))
    if problem:
        return None, None, problem
    order = sample_nets + level_nets + [reset_net]
    depth = {net: 0 for net in leaves}
    for name, _, inputs in gates:
        depth[name] = 1 + max((depth[net] for _, net in inputs), default=0)

    # leaf polarity
    flips, stored, problem = leaf_polarity(gates, order, end_names, reset_net, vectors, mask)
    if problem:
        return None, None, problem
    names = [f"sample{bit}" for bit in range(SAMPLE_WIDTH)] + [f"level{bit}" for bit in range(LEVEL_WIDTH)] + ["reset_n"]
    pins = [leaves[net][2] for net in order]
    inverted = [name for name, flip, pin in zip(names, flips, pins) if flip != pin]
    print(f"{label}: {len(gates)} gates; leaves on {'QN' if all(pins) else 'Q' if not any(pins) else 'Q and QN'} pins, "
          f"stored inverted: {', '.join(inverted) or 'none'}; D pins {'true' if not any(stored) else stored}"
          + "".join(f"; {note}" for note in notes))

    # term search over all inputs
    values = simulate(gates, dict(zip(order, vectors)), mask)
    logical = [vector ^ (mask * flip) for vector, flip in zip(vectors, flips)]
    reset_n = logical[-1]
    found = terms(logical[:SAMPLE_WIDTH], logical[SAMPLE_WIDTH:-1], mask)
    candidates = [net for net in depth if net not in end_names]
    rows = []
    best = {}
    for term, value in found.items():
        matches = []
        for net, polarity in itertools.product(candidates, (0, 1)):
            net_value = values[net] ^ (mask * polarity)
            if net_value == value:
                matches.append((depth[net], 0, polarity, net))
            elif net_value & reset_n == value & reset_n:
                matches.append((depth[net], 1, polarity, net))
        best[term] = {polarity: min(match for match in matches if match[2] == polarity)
                      for polarity in {match[2] for match in matches}}
        if matches:
            level, reset_only, polarity, net = min(matches)
            rows.append((term, plain(net), polarity, level, "reset off" if reset_only else "always"))
        else:
            rows.append((term, "-", "-", "-", "-"))

    # The reset is taken from the copies that already reach the bit-0 register,
    # not from the synchronizer's own net, which fans out across the block.
    bit0_gates, _ = walk_cone(ends[:1], cells)
    best["reset"] = {}
    for polarity in (0, 1):
        copies = [(depth[name], 0, polarity, name) for name, _, _ in bit0_gates
                  if values[name] == reset_n ^ (mask * (1 - polarity))]
        if copies:
            level, _, _, net = best["reset"][polarity] = max(copies)
            rows.append(("reset", plain(net), polarity, level, "always"))
    if not best["reset"]:
        return None, None, "no copy of the core reset reaches the bit-0 register through a gate"
    worst = max(depth[net] for net in end_names)
    rows.append(("register", plain(registers[0].getName()), "-", "-", "-"))
    rows.append(("d_pin", plain(end_names[0]), stored[0], depth[end_names[0]], "always"))
    rows.append(("d_pins_worst", "-", "-", worst, "-"))

    # proposal, cheapest of the finishing forms
    if stored[0]:
        return None, None, "the bit-0 D pin takes the complement of the error, which the proposal does not cover"
    propagate_inputs = []
    for bit in range(ERROR_WIDTH - 1):
        sample_bit = min(bit, SAMPLE_WIDTH - 1)
        propagate_inputs.append((sample_nets[sample_bit], level_nets[bit], flips[sample_bit] ^ flips[SAMPLE_WIDTH + bit]))
    proposals = []
    for form, recipe in FINISH[kit].items():
        proposal = propose(kit, recipe, cells, best, values, depth, f"eco1_{tap}_{error}", end_names[0], propagate_inputs, mask)
        if proposal:
            new_gates, new_values, new_depth, new_d_pin, floor = proposal
            proposals.append((new_depth[new_d_pin], floor, len(new_gates), form, new_gates, new_values, new_depth, new_d_pin))
    if not proposals:
        return None, None, "no net for force, negative_overflow or d7 with d8, so the floor cannot be formed"
    levels, floor, count, form, new_gates, new_values, new_depth, new_d_pin = min(proposals, key=lambda item: item[:3])

    # the proposal against the clamp of the patched design
    error_bits = saturate(difference(logical[:SAMPLE_WIDTH], logical[SAMPLE_WIDTH:-1], mask), mask)
    if new_values[new_d_pin] != reset_n & (error_bits[0] | found["force"]):
        return None, None, f"the proposed {form} structure does not give the clamped bit 0"
    print(f"{label}: {count} gates ({form}), floor ready at depth {floor}, bit-0 D pin from depth "
          f"{depth[end_names[0]]} to {levels}, worst D pin {worst}")
    rows.append(("d_pin_new", plain(new_d_pin), 0, levels, "always"))
    gate_rows = [(form, role, master, name, " ".join(f"{pin}={plain(net)}" for pin, net in inputs.items()), new_depth[name])
                 for role, master, name, inputs in new_gates]
    return rows, gate_rows, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, choices=sorted(CELLS))
    parser.add_argument("--odb", required=True, type=Path)
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files of every cell in the database")
    parser.add_argument("--output", required=True, type=Path, help="nets found, one row per tap, error and term")
    parser.add_argument("--gates", type=Path, help="proposed gates; default OUTPUT with _gates added to its name")
    arguments = parser.parse_args()
    started = time.time()
    kit = arguments.kit
    gates_path = arguments.gates or arguments.output.with_name(f"{arguments.output.stem}_gates{arguments.output.suffix}")

    missing = [str(path) for path in [arguments.odb, *map(Path, arguments.liberty)] if not path.exists()]
    if missing:
        raise SystemExit(f"find_nets: missing {', '.join(missing)}")
    cells = read_liberty(arguments.liberty)
    needed = {CELLS[kit]["inv"], CELLS[kit]["xor"], *CELLS[kit]["or"], *CELLS[kit]["nand"], *CELLS[kit]["nor"]}
    needed |= {master for recipe in FINISH[kit].values() for master, _, _ in recipe}
    if needed - set(cells):
        raise SystemExit(f"find_nets: the Liberty files have no {', '.join(sorted(needed - set(cells)))}")
    if kit == "asap7":
        flow = (Path(__file__).resolve().parents[2] / "flow/asap7/flow.mk").read_text()
        dont_use = re.search(r"^ASAP7_DONT_USE\s*:?=(.*)$", flow, re.M)
        if not dont_use:
            raise SystemExit("find_nets: flow/asap7/flow.mk has no ASAP7_DONT_USE")
        barred = sorted(master for master in needed if any(fnmatch.fnmatchcase(master, pattern) for pattern in dont_use.group(1).split()))
        if barred:
            raise SystemExit(f"find_nets: {', '.join(barred)} on the ASAP7 DONT_USE list")
    tech = Tech()
    design = Design(tech)
    design.readDb(str(arguments.odb))
    block = design.getBlock()
    print(f"find_nets: {kit} {arguments.odb}, {len(cells)} Liberty cells, read in {time.time() - started:.1f} s")

    # The cone of one error has 16 leaves, so every input combination is simulated.
    variables = SAMPLE_WIDTH + LEVEL_WIDTH + 1
    vectors = exhaustive(variables)
    mask = (1 << (1 << variables)) - 1

    rows = []
    gate_rows = []
    failures = []
    for tap, error in itertools.product(TAPS, ERRORS):
        found, proposed, problem = analyse(kit, block, cells, tap, error, vectors, mask)
        if problem:
            failures.append(f"{tap}.{error}: {problem}")
            continue
        rows += [(kit, tap, error) + row for row in found]
        gate_rows += [(kit, tap, error) + row for row in proposed]

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.output, "w") as table:
        table.write("kit\ttap\terror\tterm\tnet\tpolarity\tdepth\tequal\n")
        table.writelines("\t".join(map(str, row)) + "\n" for row in rows)
    with open(gates_path, "w") as table:
        table.write("kit\ttap\terror\tform\trole\tmaster\toutput\tinputs\tdepth\n")
        table.writelines("\t".join(map(str, row)) + "\n" for row in gate_rows)
    print(f"find_nets: wrote {arguments.output} and {gates_path} in {time.time() - started:.1f} s")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
