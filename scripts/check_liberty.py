"""Port timing of each Liberty model against the flat block at its corner: python3 scripts/check_liberty.py --views DIR --sdc SDC --slow LIB... --fast LIB..."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

NAME = "indigobird_vd"
SCRIPT = Path(__file__).resolve().parent / "port_timing.tcl"
CHECKS = ("setup", "hold", "max", "min")


def wrapper(netlist):
    """A top module that holds one instance of the block, with the block's ports."""
    text = netlist.read_text()
    header = re.search(rf"^module {NAME}\s*\((.*?)\);(.*?)^\s*(?:wire|\w+\s+\S+\s*\()", text, re.M | re.S)
    if not header:
        raise SystemExit(f"check_liberty: no module {NAME} header in {netlist}")
    ports = [port.strip() for port in header.group(1).split(",") if port.strip()]
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", header.group(2), re.M)
    if sorted(name for _, _, name in declarations) != sorted(ports):
        raise SystemExit(f"check_liberty: the port list and the declarations of {NAME} in {netlist} differ")
    lines = [f"module {NAME}_parent ({', '.join(ports)});"]
    lines += [f"  {direction} {width or ''}{name};" for direction, width, name in declarations]
    lines.append(f"  {NAME} u_block (" + ", ".join(f".{name}({name})" for name in ports) + ");")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def port_slacks(log, environment):
    """{(port, check): (slack, period) in ps, or None where no path is constrained}, and the
    number of loaded nets without parasitics (None without a SPEF)."""
    try:
        result = subprocess.run(["sta", "-no_init", "-exit", str(SCRIPT)], env=os.environ | environment,
                                capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise SystemExit(f"check_liberty: sta did not run: {error}")
    log.write_text(result.stdout + result.stderr)
    slacks = {}
    unannotated = None
    for line in result.stdout.splitlines():
        words = line.split()
        if words[:1] == ["SLACK"] and len(words) == 5 and words[2] in CHECKS:
            slacks[(words[1], words[2])] = None if words[3] == "none" else (float(words[3]), float(words[4]))
        elif words[:1] == ["UNANNOTATED"] and len(words) == 2:
            unannotated = int(words[1])
    if result.returncode != 0 or not slacks or re.search(r"^Error", result.stdout + result.stderr, re.M):
        raise SystemExit(f"check_liberty: the sta session failed (exit {result.returncode}); see {log}")
    return slacks, unannotated


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, type=Path, help="folder with the netlist, SPEF and models")
    parser.add_argument("--sdc", required=True, type=Path, help="the SDC of both sessions")
    parser.add_argument("--slow", required=True, nargs="+", help="the kit's Liberty files at the slow corner")
    parser.add_argument("--fast", required=True, nargs="+", help="the kit's Liberty files at the fast corner")
    parser.add_argument("--limit", required=True, type=float, help="largest difference, in percent of the clock period")
    parser.add_argument("--skip", nargs="*", default=[], help="ports left out, each with its reason in the caller")
    parser.add_argument("--min-models", action="store_true",
                        help="each corner has an early twin NAME_CORNER_min.lib, read with read_liberty -min")
    parser.add_argument("--log", required=True, type=Path, help="folder for the sessions' logs")
    arguments = parser.parse_args()

    netlist = arguments.views / f"{NAME}.v"
    arguments.log.mkdir(parents=True, exist_ok=True)
    for path in [netlist, arguments.sdc, *map(Path, arguments.slow + arguments.fast)]:
        if not path.exists():
            print(f"FAIL  inputs {path} is missing")
            return 1
    failures = 0
    worst = (0.0, "no port")
    with tempfile.TemporaryDirectory() as folder:
        parent = Path(folder) / "parent.v"
        parent.write_text(wrapper(netlist))
        for corner, kit_liberty in (("slow", arguments.slow), ("fast", arguments.fast)):
            model = arguments.views / f"{NAME}_{corner}.lib"
            spef = arguments.views / f"{NAME}_{corner}.spef"
            early = arguments.views / f"{NAME}_{corner}_min.lib" if arguments.min_models else None
            missing = [path for path in (model, spef, early) if path and not path.exists()]
            if missing:
                print(f"FAIL  {corner:<5} {missing[0]} is missing")
                failures += 1
                continue
            flat, unannotated = port_slacks(arguments.log / f"flat_{corner}.log", {
                "PORT_LIBERTY": " ".join(kit_liberty), "PORT_NETLIST": str(netlist), "PORT_TOP": NAME,
                "PORT_SPEF": str(spef), "PORT_SDC": str(arguments.sdc)})
            modelled, _ = port_slacks(arguments.log / f"model_{corner}.log", {
                "PORT_LIBERTY": str(model), "PORT_LIBERTY_MIN": str(early) if early else "",
                "PORT_NETLIST": str(parent), "PORT_TOP": f"{NAME}_parent",
                "PORT_SPEF": "", "PORT_SDC": str(arguments.sdc)})

            if unannotated != 0:
                failures += 1
                print(f"FAIL  {corner:<5} parasitics: {unannotated if unannotated is not None else 'an unknown number of'} "
                      f"loaded nets have none in {spef.name}")

            # The model may differ from the flat block by the limit, in either direction.
            wrong = []
            largest = {}
            compared = 0
            for key in sorted(flat.keys() | modelled.keys()):
                port, check = key
                if re.sub(r"\[\d+\]$", "", port) in arguments.skip:
                    continue
                one, other = flat.get(key, "absent"), modelled.get(key, "absent")
                if one is None and other is None:
                    continue
                if not isinstance(one, tuple) or not isinstance(other, tuple) or one[1] <= 0:
                    wrong.append(f"{port} {check}: flat {one}, model {other}")
                    continue
                compared += 1
                difference = other[0] - one[0]
                limit = arguments.limit / 100 * one[1]
                if abs(difference) > abs(largest.get(check, (0.0,))[0]):
                    largest[check] = (difference, port, limit)
                if abs(difference) > abs(worst[0]):
                    worst = (difference, f"{corner} {port} {check}")
                if abs(difference) > limit:
                    wrong.append(f"{port} {check}: flat {one[0]:.1f}, model {other[0]:.1f} ps")
            for check in CHECKS:
                difference, port, limit = largest.get(check, (0.0, "no port", 0.0))
                failed = any(item.split(":")[0].endswith(f" {check}") for item in wrong)
                print(f"{'FAIL' if failed else 'PASS'}  {corner:<5} {check:<5} largest model minus flat slack "
                      f"{difference:+.1f} ps ({port}, limit {limit:.1f} ps)")
            print(f"{'FAIL' if wrong or not compared else 'PASS'}  {corner:<5} {compared} port checks compared, "
                  f"{len(wrong)} beyond {arguments.limit:g}% of the period"
                  + (": " + "; ".join(wrong[:4]) + (" ..." if len(wrong) > 4 else "") if wrong else ""))
            failures += bool(wrong) or not compared

    if arguments.skip:
        print(f"not compared: {', '.join(arguments.skip)}")
    print(f"check_liberty: largest difference {worst[0]:+.1f} ps ({worst[1]}), "
          + (f"{failures} failed" if failures else "all passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
