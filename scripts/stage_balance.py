"""Worst setup path of each pipeline stage at the slow corner: openroad -python -exit scripts/stage_balance.py --kit KIT --odb DB"""

import argparse
import glob
import os
import re
import sys
from pathlib import Path

from openroad import Design, Tech

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

KITS = {
    "asap7": {
        "liberty": f"{FLOW_HOME}/platforms/asap7/lib/NLDM/*_SS_nldm_*.lib*",
        "set_rc": f"{FLOW_HOME}/platforms/asap7/setRC.tcl",
        "sdc": "constraints/asap7/func.sdc",
        "time_unit": 1e-12,
    },
    "ihp": {
        "liberty": f"{FLOW_HOME}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
        "set_rc": f"{FLOW_HOME}/platforms/ihp-sg13g2/setRC.tcl",
        "sdc": "constraints/ihp/func.sdc",
        "time_unit": 1e-9,
    },
}

# Feed-forward stages, found by the register names at their ends
BALANCED = [
    ("BMU 1", r"(^|\.)bmu1_"),
    ("BMU 2", r"(^|\.)bmu2_"),
    ("BMU 3", r"(^|\.)bmu3_"),
    ("finder 1", r"(^|\.)finder1_"),
    ("finder 2", r"(^|\.)finder2_"),
    # the finder's last compare ends here, at select_bits
    ("select", r"(^|\.)select_"),
    ("rebuild", r"(^|\.)rebuild_"),
    ("error", r"(^|\.)u_(shallow|mid|deep)\.out_"),
]

# A stage's paths start at the registers before it. The core reset reaches
# every valid bit and output register from one synchronizer, so its fan-out
# is a distribution net whose delay does not move with the stage cuts; it is
# kept out of the balance and reported as a group of its own.
RESET = r"(^|\.)u_\w+_reset_sync\."

# The loop register and not the finder's copy of it
LOOP_METRIC = r"(^|\.)acs_metric([^_]|$)"

# Loops, loads and delay-only registers reported on their own, outside the
# balance. The finder's metric copy only delays the loop register by a clock.
SEPARATE = [
    ("ACS loop", LOOP_METRIC, LOOP_METRIC),
    ("metric copy", LOOP_METRIC, r"(^|\.)acs_metric_finder"),
    ("row load", r"(^|\.)acs_decision", r"(^|\.)survivor_row"),
    ("reset", RESET, r"."),
]

BALANCE_SHARE = 0.15

TCL_HELPERS = r"""
proc stage_cells {pattern {keep 1}} {
    set found {}
    foreach cell [all_registers -cells] {
        if {[regexp $pattern [get_full_name $cell]] == $keep} { lappend found $cell }
    }
    return $found
}

proc worst_path {from_pattern to_pattern {except_pattern ""}} {
    set to [stage_cells $to_pattern]
    if {![llength $to]} { return "no register matches $to_pattern" }
    set arguments [list -path_delay max -format full -digits 4 -to $to]
    if {$from_pattern ne ""} {
        set from [stage_cells $from_pattern]
        if {![llength $from]} { return "no register matches $from_pattern" }
        lappend arguments -from $from
    } elseif {$except_pattern ne ""} {
        if {![llength [stage_cells $except_pattern]]} { return "no register matches $except_pattern" }
        lappend arguments -from [stage_cells $except_pattern 0]
    }
    sta::redirect_string_begin
    report_checks {*}$arguments
    set text [sta::redirect_string_end]
    return "[llength $to] registers\n$text"
}
"""


def parse_path(text):
    """Startpoint, endpoint, path delay from the launching clock pin, and slack of one report."""
    start = re.search(r"Startpoint:\s*(\S+)", text)
    end = re.search(r"Endpoint:\s*(\S+)", text)
    edge = re.search(r"^\s*([-0-9.]+)\s+([-0-9.]+)\s+\S?\s*clock \S+ \((rise|fall) edge\)", text, re.M)
    latency = re.search(r"^\s*([-0-9.]+)\s+([-0-9.]+)\s+\S?\s*clock network delay \((ideal|propagated)\)", text, re.M)
    arrival = re.search(r"^\s*([-0-9.]+)\s+data arrival time", text, re.M)
    slack = re.search(r"^\s*([-0-9.]+)\s+slack \((MET|VIOLATED)\)", text, re.M)
    if not (start and end and edge and latency and arrival and slack):
        return None
    delay = float(arrival.group(1)) - float(edge.group(2)) - float(latency.group(1))
    return start.group(1), end.group(1), delay, float(slack.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, choices=sorted(KITS))
    parser.add_argument("--odb", required=True, type=Path, help="placed or routed database")
    parser.add_argument("--sdc", type=Path, help="functional constraints; default constraints/KIT/func.sdc")
    parser.add_argument("--spef", type=Path, help="extracted parasitics; without it they are estimated from placement")
    parser.add_argument("--clock-tree", action="store_true", help="the database has its clock tree (propagated clocks)")
    arguments = parser.parse_args()

    kit = KITS[arguments.kit]
    root = Path(__file__).resolve().parent.parent
    sdc = arguments.sdc or root / kit["sdc"]
    libraries = sorted(glob.glob(kit["liberty"]))
    missing = [str(path) for path in (arguments.odb, sdc) if not path.exists()]
    if not libraries:
        missing.append(kit["liberty"])
    if missing:
        print(f"stage_balance: missing {', '.join(missing)}")
        return 1

    tech = Tech()
    design = Design(tech)
    for library in libraries:
        tech.readLiberty(library)
    design.readDb(str(arguments.odb))
    evaluate = design.evalTclString
    if arguments.clock_tree:
        evaluate("set ::clock_tree_built 1")
    evaluate(f"read_sdc {sdc}")
    if arguments.spef:
        evaluate(f"read_spef {arguments.spef}")
    else:
        evaluate(f"source {kit['set_rc']}")
        evaluate("estimate_parasitics -placement")
    evaluate(TCL_HELPERS)
    period = float(evaluate("get_property [get_clocks clk] period"))

    failures = []
    rows = []
    delays = {}
    for name, pattern in BALANCED:
        rows.append((name, evaluate(f"worst_path {{}} {{{pattern}}} {{{RESET}}}")))
    for name, from_pattern, to_pattern in SEPARATE:
        rows.append((name, evaluate(f"worst_path {{{from_pattern}}} {{{to_pattern}}}")))

    print(f"{'group':<11} {'registers':>9} {'delay':>8} {'slack':>8}  worst path (clk period {period:g})")
    for name, text in rows:
        if text.startswith("no register"):
            failures.append(f"{name}: {text}")
            print(f"{name:<11} {'-':>9} {'-':>8} {'-':>8}  {text}")
            continue
        count, report = text.split("\n", 1)
        parsed = parse_path(report)
        if parsed is None:
            failures.append(f"{name}: the timing report could not be read")
            print(f"{name:<11} {count.split()[0]:>9} {'-':>8} {'-':>8}  no constrained path found")
            continue
        start, end, delay, slack = parsed
        if any(name == group for group, _ in BALANCED):
            delays[name] = delay
        print(f"{name:<11} {count.split()[0]:>9} {delay:8.3f} {slack:8.3f}  {start} -> {end}")

    if delays:
        spread = max(delays.values()) - min(delays.values())
        limit = BALANCE_SHARE * period
        longest = max(delays, key=delays.get)
        shortest = min(delays, key=delays.get)
        print(f"spread {spread:.3f} ({longest} {delays[longest]:.3f} - {shortest} {delays[shortest]:.3f}), "
              f"limit {limit:.3f} ({100 * BALANCE_SHARE:.0f}% of {period:g})")
        if spread > limit:
            failures.append(f"spread {spread:.3f} exceeds {limit:.3f}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("stage_balance: " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
