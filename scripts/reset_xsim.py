#!/usr/bin/env python3
"""Four-state reset simulation of the RTL in Icarus Verilog, for each kit."""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "vd_reset_xsim_tb.sv"
TOP = "vd_reset_xsim_tb"
RUN_SECONDS = 120


def cell_models(kit):
    """Kit Verilog that models the clock gate cell, read in place from the platform or PDK."""
    if kit.startswith("asap7"):
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        return [Path(flow_home) / "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"]
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    folder = Path(pdk_root) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    return [folder / "sg13g2_udp.v", folder / "sg13g2_stdcell.v"]


def design_files(kit, overrides):
    design = json.loads((ROOT / "designs" / f"vd_{kit}.json").read_text())
    files = [ROOT / name for name in design["files"]]
    by_name = {path.name: path for path in overrides}
    unused = set(by_name) - {path.name for path in files}
    if unused:
        raise SystemExit(f"--override names no design file: {', '.join(sorted(unused))}")
    files = [by_name.get(path.name, path) for path in files]
    periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    return files, periods["clk"], periods["ring_clk"]


def run_kit(kit, build, overrides, core_clocks, ring_clocks):
    failures = []
    files, core_period, ring_period = design_files(kit, overrides)
    models = cell_models(kit)
    for path in files + models + [BENCH]:
        if not path.is_file():
            return [f"missing file {path}"]

    # compile
    folder = build / kit
    folder.mkdir(parents=True, exist_ok=True)
    image = folder / "reset_xsim.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-o", str(image), "-s", TOP,
               f"-P{TOP}.CORE_PERIOD_NS={core_period}", f"-P{TOP}.RING_PERIOD_NS={ring_period}",
               f"-P{TOP}.CORE_CLOCKS={core_clocks}", f"-P{TOP}.RING_CLOCKS={ring_clocks}"]
    command += [str(path) for path in files]
    for model in models:
        command += ["-l", str(model)]
    command.append(str(BENCH))
    (folder / "compile.cmd").write_text(" ".join(command) + "\n")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=RUN_SECONDS)
    except FileNotFoundError:
        return ["iverilog is not installed"]
    except subprocess.TimeoutExpired:
        return [f"iverilog did not finish in {RUN_SECONDS} s"]
    (folder / "compile.log").write_text(result.stdout + result.stderr)

    # The kit models carry specify paths that Icarus skips with a "sorry", which
    # leaves their function intact. Any message about our own files fails.
    kit_notes = 0
    for line in (result.stdout + result.stderr).splitlines():
        if not line.strip():
            continue
        if any(line.startswith(str(model)) for model in models) and "sorry: ifnone" in line:
            kit_notes += 1
            continue
        failures.append(f"compile: {line}")
    if result.returncode != 0 or not image.is_file():
        failures.append(f"iverilog exited with {result.returncode}")
    if failures:
        return failures

    # simulate
    command = ["vvp", "-n", str(image), "-none"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=RUN_SECONDS, cwd=ROOT)
    except FileNotFoundError:
        return ["vvp is not installed"]
    except subprocess.TimeoutExpired:
        return [f"simulation did not finish in {RUN_SECONDS} s"]
    output = result.stdout + result.stderr
    (folder / "run.log").write_text(output)

    lines = output.splitlines()
    failures += [line for line in lines if line.startswith(("UNKNOWN", "NONZERO"))]
    summary = next((line for line in lines if line.startswith("checked ")), None)
    match = re.match(r"checked (\d+) core clocks and (\d+) ring clocks, (\d+) failures", summary or "")
    verdicts = [line for line in lines if line.startswith("RESET XSIM ")]
    if result.returncode != 0:
        failures.append(f"vvp exited with {result.returncode}")
    if not match:
        failures.append("the bench did not reach its end (no summary line)")
    elif int(match.group(1)) < core_clocks - 10 or int(match.group(2)) < ring_clocks - 10:
        failures.append(f"too few clocks checked: {summary}")
    if verdicts != ["RESET XSIM PASS"] or "$finish called" not in output:
        failures.append(f"bench verdict {verdicts or 'missing'}")

    print(f"{kit}: {summary or 'no summary'}; clk {core_period} ns, ring_clk {ring_period} ns; "
          f"{kit_notes} specify paths in the kit model skipped by Icarus")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    # asap7_1g2 is the 1.2 GHz grade: the ASAP7 cells with the grade's design file and periods
    parser.add_argument("--kit", choices=("asap7", "ihp", "asap7_1g2"), action="append")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "reset_xsim")
    parser.add_argument("--override", type=Path, action="append", default=[],
                        help="use this file in place of the design file of the same name")
    parser.add_argument("--core-clocks", type=int, default=500)
    parser.add_argument("--ring-clocks", type=int, default=100)
    args = parser.parse_args()

    failed = False
    for kit in args.kit or ["asap7", "ihp"]:
        failures = run_kit(kit, args.build.resolve(), [path.resolve() for path in args.override],
                           args.core_clocks, args.ring_clocks)
        for failure in failures[:20]:
            print(f"{kit}: {failure}")
        print(f"{kit}: RESET XSIM {'FAIL' if failures else 'PASS'}")
        failed |= bool(failures)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
