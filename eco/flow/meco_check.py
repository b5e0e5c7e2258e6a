"""The router's own check of what one routing pass of the ECO drew (openroad -python).

The router keeps its spacing to the held wiring, but r17's fifth database still had two M3
corners of ECO branches at 0.018 um from held wires (0.020 um is the rule), which the router had
not reported while routing. This step runs the router's check (drt::check_drc) on every region
where the pass drew or cut metal, and names each net that must be drawn again with a keep-out
around the corner that it missed. It is a step of the flow that finds what to repair; sign-off
judges the database.

Exit status: 0 when the check finds nothing on a changed net, 3 when it wrote nets to draw again,
1 when it cannot run or finds a miss that drawing again cannot repair.
"""
import json
import os
import re
import sys

import odb
from openroad import Design, Tech


def fail(message):
    print(f"meco_check: {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"meco_check: {message}", flush=True)


odb_in = os.environ["FDP_MECO_ROUTED"]
record = json.load(open(os.environ["FDP_MECO_RECORD"]))
reroute_out = os.environ["FDP_MECO_REROUTE"]
report_dir = os.environ["FDP_MECO_CHECK_DIR"]
threads = int(os.environ.get("FDP_MECO_THREADS", "4"))
# every region reaches this far beyond the metal that the pass drew or cut, in database units
margin = 300
# a keep-out reaches beyond the marker by M3's corner spacing, 0.020 um
reach = 20

tech = Tech()
design = Design(tech)
design.readDb(odb_in)
block = design.getBlock()
units = block.getDbUnitsPerMicron()
if units != 1000:
    fail(f"database units are {units} per um, where this step expects 1000")


def path_boxes(wire, first=0):
    """The bounding box of each path of the wire from the given path on."""
    boxes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    index = 0
    while paths.getNextPath(path):
        box = None
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                x, y = step.point.x(), step.point.y()
                rect = (x, y, x, y)
            else:
                rect = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            box = rect if box is None else (min(box[0], rect[0]), min(box[1], rect[1]), max(box[2], rect[2]), max(box[3], rect[3]))
        if index >= first and box is not None:
            boxes.append(box)
        index += 1
    return boxes


# the nets that this pass drew, and on the first pass the places where it cut
regions = []
for name in record["drawn"]:
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        fail(f"net {name} has no wire in {odb_in}")
    if name in record["new"]:
        regions += path_boxes(net.getWire())
        continue
    branch = record["branches"][name]
    drawn = path_boxes(net.getWire(), branch["old_paths"])
    if not drawn:
        fail(f"net {name} has no branch after its {branch['old_paths']} old paths")
    regions += drawn
for name, pins in record["removed"].items() if record["pass"] == 1 else []:
    for inst_name, pin in pins:
        inst = block.findInst(inst_name)
        if inst is None:
            fail(f"no instance {inst_name} for a removed pin of {name}")
        box = inst.findITerm(pin).getBBox()
        regions.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

# regions that overlap once widened by the margin are checked as one; a marker counts only near
# the metal that the pass drew or cut, since one at a region's edge may miss a shape outside it
drawn_boxes = list(regions)
near = 100
regions = [(x0 - margin, y0 - margin, x1 + margin, y1 + margin) for x0, y0, x1, y1 in regions]
merged = True
while merged:
    merged = False
    result = []
    for box in sorted(regions):
        for index, other in enumerate(result):
            if box[0] <= other[2] and other[0] <= box[2] and box[1] <= other[3] and other[1] <= box[3]:
                result[index] = (min(box[0], other[0]), min(box[1], other[1]), max(box[2], other[2]), max(box[3], other[3]))
                merged = True
                break
        else:
            result.append(box)
    regions = result
say(f"{len(regions)} regions to check, {sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in regions) / 1e6:.0f} um2")

# the check reads the routing of ports on every layer, and guides are the first routing's
block.setMaxRoutingLayer(block.getDb().getTech().getRoutingLayerCount())
for net in block.getNets():
    net.clearGuides()
design.evalTclString(f"set_thread_count {threads}")

changed = set(record["new"]) | set(record["branches"])
cut = set(record["removed"])
pattern = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")
markers = {}
os.makedirs(report_dir, exist_ok=True)
for index, (x0, y0, x1, y1) in enumerate(regions):
    report = os.path.join(report_dir, f"region{index}.rpt")
    if os.path.exists(report):
        os.remove(report)
    design.evalTclString(f"drt::check_drc -box {{{x0} {y0} {x1} {y1}}} -output_file {report} -marker_name meco_check_{index}")
    if not os.path.exists(report):
        fail(f"the check of region {index} wrote no report")
    with open(report) as listing:
        lines = listing.read().splitlines()
    position = 0
    while position < len(lines):
        line = lines[position]
        if not line.strip():
            position += 1
            continue
        if not line.startswith("violation type:") or position + 2 >= len(lines):
            fail(f"{report}: cannot read line {position + 1}: {line}")
        kind = line.split(":", 1)[1].strip()
        sources = lines[position + 1].strip()
        box = pattern.search(lines[position + 2])
        if not sources.startswith("srcs:") or box is None:
            fail(f"{report}: cannot read the marker at line {position + 1}")
        nets = sorted({token[4:].replace("\\", "") for token in sources[5:].split() if token.startswith("net:")})
        corners = tuple(round(float(value) * units) for value in box.groups()[:4])
        key = (kind, box.group(5), corners, tuple(nets))
        close = any(corners[0] <= x1 + near and x0 - near <= corners[2] and corners[1] <= y1 + near and y0 - near <= corners[3]
                    for x0, y0, x1, y1 in drawn_boxes)
        if close and (changed & set(nets) or cut & set(nets)):
            markers[key] = index
        position += 3

with open(os.path.join(report_dir, "markers.txt"), "w") as listing:
    for kind, layer, corners, nets in sorted(markers):
        listing.write(f"{kind}\t{layer}\t{' '.join(str(value) for value in corners)}\t{' '.join(nets)}\n")
if not markers:
    say("no marker on a changed net")
    with open(reroute_out, "w"):
        pass
    sys.exit(0)

again = set()
keepouts = set()
for kind, layer, (x0, y0, x1, y1), nets in sorted(markers):
    say(f"{kind} on {layer} at {x0 / units:.3f} {y0 / units:.3f}: {' '.join(nets)}")
    drawn = sorted(set(nets) & changed)
    if not drawn:
        fail(f"{kind} at {x0 / units:.3f} {y0 / units:.3f} is on a cut net only, which drawing again cannot repair")
    again.update(drawn)
    if len(nets) > 1:
        keepouts.add((layer, x0 - reach, y0 - reach, x1 + reach, y1 + reach))
with open(reroute_out, "w") as listing:
    for name in sorted(again):
        listing.write(f"net {name}\n")
    for layer, x0, y0, x1, y1 in sorted(keepouts):
        listing.write(f"keepout {layer} {x0} {y0} {x1} {y1}\n")
say(f"{len(markers)} markers: {len(again)} nets to draw again with {len(keepouts)} keep-outs")
sys.exit(3)
