import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import pya

failures = 0


def verdict(name, ok, detail):
    global failures
    failures += not ok
    print(f"{'PASS' if ok else 'FAIL':<5} {name:<18} {detail}", flush=True)


# a check that cannot run fails
def check(name, test):
    try:
        ok, detail = test()
    except Exception as error:
        ok, detail = False, f"cannot be checked: {error}"
    verdict(name, ok, detail)


gds = Path(views, "fdp.gds")
layout = pya.Layout()


def read():
    layout.read(str(gds))
    return layout.cells() > 0, f"{gds.name}, {layout.cells()} cells, database unit {layout.dbu:g} um"


def top():
    names = [cell.name for cell in layout.top_cells()]
    return names == ["fdp"], f"{len(names)} top cells: {', '.join(names[:5]) or 'none'}"


def size():
    box = layout.cell("fdp").dbbox()
    die_box = pya.DBox(*(float(value) for value in die.split()))
    same = layout.cell("fdp").bbox() == die_box.to_itype(layout.dbu)
    return same, f"bounding box {box}, die {die_box} um"


# names from the kit's layer properties, such as "19 / 0 M1 drawing"
def layers():
    names = {}
    for properties in ElementTree.parse(Path(kit, "KLayout", "asap7.lyp")).getroot().iter("properties"):
        match = re.match(r"\s*(\d+)\s*/\s*(\d+)\s+(.+?)(?: drawing)?\s*$", properties.findtext("name") or "")
        if match:
            names[(int(match[1]), int(match[2]))] = match[3]
    cell = layout.cell("fdp")
    numbers = []
    for index in layout.layer_indexes():
        if not cell.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            numbers.append((info.layer, info.datatype))
    present = [names.get(number, "%d/%d" % number) for number in sorted(numbers)]
    missing = [f"M{level}" for level in range(1, 10) if f"M{level}" not in present]
    detail = f"{len(present)} layers: {', '.join(present)}"
    return not missing, detail + (f"; no {', '.join(missing)}" if missing else "")


# the kit's fakerams come as LEF abstracts without layout, so the GDS can only hold them empty
def empty_cells():
    abstracts = {path.stem for path in Path(kit, "lef").glob("fakeram*.lef")}
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    others = [name for name in empty if name not in abstracts]
    if others:
        return False, f"{len(others)} empty cells that are no kit fakeram: {', '.join(others[:5])}"
    return True, f"only the kit's fakerams without layout: {', '.join(empty) or 'none'}"


check("gds_read", read)
unread = failures > 0
for name, test in [("gds_top", top), ("gds_size", size), ("gds_layers", layers), ("gds_empty_cells", empty_cells)]:
    if unread:
        verdict(name, False, f"cannot be checked: {gds.name} was not read")
    else:
        check(name, test)

sys.exit(1 if failures else 0)
