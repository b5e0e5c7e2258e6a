#!/usr/bin/env python3
# usage: netlist_scope.py RELEASE_1_1_NETLIST ECO_NETLIST CHANGE_REPORT RTL_PATCH
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[\w\[\]]+)?\s*\)")
PATCHED = re.compile(r"^\+\+\+ b/rtl/(\w+)\.sv$", re.M)


def verdict(ok, detail):
    print(f"{'PASS' if ok else 'FAIL':5s} {'netlist_scope':22s} {detail}")
    sys.exit(0 if ok else 1)


def read_netlist(path):
    cells = {}
    text = open(path).read()
    for match in INSTANCE.finditer(text):
        kind, name, body = match.groups()
        if kind in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin in PIN.finditer(body):
            net = (pin.group(2) or "").strip()
            pins[pin.group(1)] = net[1:] if net.startswith("\\") else net
        cells[name[1:] if name.startswith("\\") else name] = (kind, pins)
    return cells


def main():
    if len(sys.argv) != 5:
        verdict(False, "usage: netlist_scope.py RELEASE_1_1_NETLIST ECO_NETLIST CHANGE_REPORT RTL_PATCH")
    before_path, after_path, report_path, patch_path = sys.argv[1:]
    for path in sys.argv[1:]:
        try:
            open(path).close()
        except OSError as error:
            verdict(False, f"cannot read {path}: {error.strerror}")
    before = read_netlist(before_path)
    after = read_netlist(after_path)
    if not before or not after:
        verdict(False, f"no cells read from {before_path if not before else after_path}")

    # the report keeps the database's escapes, the netlist drops them
    listed = set()
    for line in open(report_path):
        fields = line.split()
        if fields and fields[0] in ("net", "new"):
            listed.add(re.sub(r"\\(.)", r"\1", fields[1]))
    if not listed:
        verdict(False, f"no changed nets in {report_path}")
    patched = {f"u_{name[4:]}" for name in PATCHED.findall(open(patch_path).read()) if name.startswith("fdp_")}

    problems = []
    units = {}
    if set(before) != set(after):
        problems.append(f"cells differ: {sorted(set(before) ^ set(after))[:3]}")
    for name in sorted(set(before) & set(after)):
        kind, pins_before = before[name]
        kind_after, pins_after = after[name]
        if kind != kind_after:
            problems.append(f"{name} is {kind_after}, was {kind}")
            continue
        for pin in sorted(set(pins_before) | set(pins_after)):
            old, new = pins_before.get(pin, ""), pins_after.get(pin, "")
            if old == new:
                continue
            unit = name.split("/")[0] if "/" in name else "top"
            scan = pin == "SI"
            units.setdefault(unit, set()).add("scan" if scan else "function")
            for net in (old, new):
                if net and net not in listed:
                    problems.append(f"{name}/{pin} moved from '{old}' to '{new}', which the report does not list")

    # a unit whose source the patch leaves alone may change only on scan inputs
    for unit, kinds in sorted(units.items()):
        if unit.startswith("u_") and unit not in patched and "function" in kinds:
            problems.append(f"{unit} changed in function, though the patch leaves its source alone")
    summary = ", ".join(f"{unit} ({' and '.join(sorted(kinds))})" for unit, kinds in sorted(units.items()))
    if problems:
        for problem in problems[:10]:
            print(f"      {problem}")
        verdict(False, f"{len(problems)} changes outside the report or the patch; changed units: {summary}")
    verdict(True, f"every changed connection is on a listed net; changed units: {summary}; patched sources: {', '.join(sorted(patched))}")


if __name__ == "__main__":
    main()
