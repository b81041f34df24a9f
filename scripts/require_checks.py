#!/usr/bin/env python3
"""Fail unless a signoff report shows each named check as passed: require_checks.py REPORT CHECK..."""

import json
import sys


def main():
    if len(sys.argv) < 3:
        print("require_checks: usage: require_checks.py REPORT CHECK...")
        return 1
    try:
        with open(sys.argv[1]) as handle:
            report = json.load(handle)
        checks = report["checks"]
    except (OSError, ValueError, KeyError) as error:
        print(f"require_checks: cannot read {sys.argv[1]}: {error}")
        return 1

    missing = 0
    for name in sys.argv[2:]:
        status = checks.get(name, {}).get("status", "not run")
        print(f"{name}: {status}")
        if status != "pass":
            missing += 1
    return 0 if missing == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
