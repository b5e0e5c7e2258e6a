#!/usr/bin/env python3
# usage: scripts/power_target.py REPORT_JSON [LIMIT_MW]
import json
import sys

# the specification's power target on sign-off's workload at SS
limit = float(sys.argv[2]) if len(sys.argv) > 2 else 65.0


def verdict(ok, detail):
    print(f"{'PASS' if ok else 'FAIL':5} {'power_target':22} {detail}")
    sys.exit(0 if ok else 1)


if len(sys.argv) < 2:
    verdict(False, "no sign-off report given")
path = sys.argv[1]
try:
    with open(path) as source:
        report = json.load(source)
except (OSError, ValueError) as error:
    verdict(False, f"cannot read {path}: {error}")

figures = report.get("figures", {})
power = figures.get("power_mw")
if not isinstance(power, (int, float)):
    verdict(False, f"{path} has no power_mw figure")
verdict(power <= limit, f"power_mw {power:.2f} mW against {limit:.1f} mW, from {path}")
