#!/usr/bin/env python3
import re
import sys
from pathlib import Path

stat = Path(sys.argv[1]).read_text()
kit = Path(sys.argv[2])
hierarchy = stat[stat.rindex("=== design hierarchy ==="):]

chip = float(re.search(r"Chip area for top module '\\\S+': ([\d.]+)", hierarchy).group(1))
macros = 0.0
flops = 0
for count, cell in re.findall(r"^\s+(\d+)\s+\S+\s+(\S+)\s*$", hierarchy, re.M):
    if cell.startswith("fakeram"):
        library = (kit / "lib" / "NLDM" / f"{cell}.lib").read_text()
        macros += int(count) * float(re.search(r"area\s*:\s*([\d.]+)", library).group(1))
    elif re.match(r"(DFF|SDF)", cell):
        flops += int(count)

print(f"OUTLINE_SYNTH_AREA={chip - macros:.0f} OUTLINE_FLOPS={flops}")
