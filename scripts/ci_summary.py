#!/usr/bin/env python3
"""Summary of the CI steps: python3 scripts/ci_summary.py LOG_FOLDER STEP..."""

import sys
from pathlib import Path


def main():
    folder = Path(sys.argv[1])
    steps = sys.argv[2:]
    if not steps:
        print("ci: no steps named")
        return 1

    passed = 0
    failed = 0
    for step in steps:
        status = folder / f"{step}.status"
        if not status.is_file():
            print(f"FAIL  {step:<14} no status: the step did not run")
            failed += 1
            continue
        words = status.read_text().split()
        if len(words) < 2 or words[1] != step or words[0] not in ("pass", "fail"):
            print(f"FAIL  {step:<14} unreadable status: {' '.join(words)}")
            failed += 1
            continue
        seconds = " ".join(words[2:])
        if words[0] == "pass":
            print(f"PASS  {step:<14} {seconds}")
            passed += 1
        else:
            print(f"FAIL  {step:<14} {seconds}, log in {folder / (step + '.log')}")
            failed += 1

    print(f"ci: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
