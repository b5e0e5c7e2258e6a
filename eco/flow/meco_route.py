"""One routing pass of the metal-only ECO (openroad -python), run by meco_route.sh.

The first pass cuts the paths of removed pins and draws every new net and every branch to a new
pin, with every other net's wire held. A later pass (FDP_MECO_REROUTE) starts from the last pass's
database and draws again only the nets that the router's check named, with keep-outs round the
corners that they missed; the other changed nets are then held like the rest. Each pass writes a
record (FDP_MECO_RECORD) of the new nets, of each branch's place in its net's wire and of the
removed pins, which the check and the next pass read.
"""
import json
import os
import sys
import time
from collections import Counter

import odb
from openroad import Design, Tech


def fail(message):
    print(f"meco_route: {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"meco_route: {message}", flush=True)


def tcl(design, command):
    say(command)
    return design.evalTclString(command)


def inside(rect, x, y):
    return rect.xMin() <= x <= rect.xMax() and rect.yMin() <= y <= rect.yMax()


def decode(wire):
    """The wire as groups of opcodes, one group for each path. The router writes every segment and
    every via as a path of its own, so a group can be dropped without breaking another."""
    # the binding cannot return a patch's offsets, so they are read from the wire's own code: a
    # patch is opcode 14 with its four offsets in that entry's data and the three after it
    patches = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & 0x1F == 14:
            patches.append(tuple(wire.getData(index + offset) for offset in range(4)))

    groups = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            groups.append({"layer": decoder.getLayer(), "type": decoder.getWireType(), "rule": None, "ops": []})
        elif opcode == odb.dbWireDecoder.POINT:
            groups[-1]["ops"].append(("point", decoder.getPoint()))
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            groups[-1]["ops"].append(("point_ext", decoder.getPoint_ext()))
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            groups[-1]["ops"].append(("tech_via", decoder.getTechVia()))
        elif opcode == odb.dbWireDecoder.VIA:
            groups[-1]["ops"].append(("via", decoder.getVia()))
        elif opcode == odb.dbWireDecoder.RECT:
            if not patches:
                fail(f"wire of {wire.getNet().getName()} has more patches than its code holds")
            groups[-1]["ops"].append(("rect", patches.pop(0)))
        elif opcode == odb.dbWireDecoder.RULE:
            groups[-1]["rule"] = decoder.getRule()
        elif opcode in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM):
            continue
        else:
            fail(f"wire of {wire.getNet().getName()} has opcode {opcode}, which this script does not copy")
    if patches:
        fail(f"wire of {wire.getNet().getName()} has patches that the decoder did not give")
    return groups


def encode(net, groups):
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for group in groups:
        if group["rule"] is not None:
            encoder.newPath(group["layer"], group["type"], group["rule"])
        else:
            encoder.newPath(group["layer"], group["type"])
        for kind, value in group["ops"]:
            if kind == "point":
                encoder.addPoint(value[0], value[1])
            elif kind == "point_ext":
                encoder.addPoint(value[0], value[1], value[2])
            elif kind == "tech_via":
                encoder.addTechVia(value)
            elif kind == "via":
                encoder.addVia(value)
            elif kind == "rect":
                encoder.addRect(*value)
    encoder.end()
    return wire


def touches(group, rects):
    """True where the path lands on a removed pin: a point on a pin shape of its layer, or a via
    whose bottom layer holds a pin shape at its point."""
    layer = group["layer"]
    point = None
    for kind, value in group["ops"]:
        if kind in ("point", "point_ext"):
            point = value
            if any(pin_layer == layer and inside(rect, point[0], point[1]) for pin_layer, rect in rects):
                return True
        elif kind in ("tech_via", "via") and point is not None:
            bottom = value.getBottomLayer()
            if any(pin_layer == bottom and inside(rect, point[0], point[1]) for pin_layer, rect in rects):
                return True
    return False


def shapes(wire):
    """Every shape of a wire: (layer, rect) for segments and for each box of each via."""
    result = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = step.point.x(), step.point.y()
                for box in via.getBoxes():
                    rect = odb.Rect(box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
                    result.append((box.getTechLayer(), rect))
            else:
                result.append((shape.getTechLayer(), shape.getBox()))
    return result


def path_shapes(wire):
    """Shapes of each path of the wire, in the decoder's order of paths; a patch gives none."""
    result = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        result.append([])
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = step.point.x(), step.point.y()
                for box in via.getBoxes():
                    result[-1].append((box.getTechLayer(), odb.Rect(box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)))
            else:
                result[-1].append((shape.getTechLayer(), shape.getBox()))
    return result


def overlap(first, second):
    return any(
        layer_a == layer_b and a.xMin() <= b.xMax() and b.xMin() <= a.xMax() and a.yMin() <= b.yMax() and b.yMin() <= a.yMax()
        for layer_a, a in first
        for layer_b, b in second
    )


def trim(net, wire, groups, kept):
    """Paths left hanging once the pin's own path is cut are cut too, back to the last path that
    joins two others or a pin, so that no short piece breaks the minimum area. Nothing is cut that
    touches a via to M4, which keeps every layer above M3 as it was."""
    shapes_of = path_shapes(wire)
    if len(shapes_of) != len(groups):
        fail(f"wire of {net.getName()} has {len(groups)} paths to the decoder and {len(shapes_of)} to the path iterator")
    index_of = {id(group): index for index, group in enumerate(groups)}
    pins = [geometry for iterm in net.getITerms() for geometry in iterm.getGeometries()]

    def upper(index):
        return any(layer.getType() == "ROUTING" and layer.getRoutingLevel() > 3 for layer, _ in shapes_of[index])

    # a via hangs when one of its two metal layers meets nothing, a segment when it meets one other
    # path or none
    while True:
        solid = [group for group in kept if shapes_of[index_of[id(group)]]]
        hanging = None
        for group in solid:
            index = index_of[id(group)]
            if upper(index):
                continue
            others = [other for other in solid if other is not group]
            if any(upper(index_of[id(other)]) and overlap(shapes_of[index], shapes_of[index_of[id(other)]]) for other in others):
                continue
            metals = {}
            for layer, rect in shapes_of[index]:
                if layer.getType() == "ROUTING":
                    metals.setdefault(layer.getName(), []).append((layer, rect))
            met = {}
            for name, own in metals.items():
                met[name] = sum(1 for other in others if overlap(own, shapes_of[index_of[id(other)]]))
                if overlap(own, pins):
                    met[name] += 2
            if len(metals) > 1:
                if min(met.values()) == 0:
                    hanging = group
                    break
            elif sum(met.values()) <= 1:
                hanging = group
                break
        if hanging is None:
            break
        kept = [group for group in kept if group is not hanging]

    # a patch stays only where a kept path still covers its point
    result = []
    for group in kept:
        if shapes_of[index_of[id(group)]]:
            result.append(group)
            continue
        point = [value for kind, value in group["ops"] if kind in ("point", "point_ext")][-1]
        if any(layer == group["layer"] and inside(rect, point[0], point[1])
               for other in kept if shapes_of[index_of[id(other)]]
               for layer, rect in shapes_of[index_of[id(other)]]):
            result.append(group)
    return result


def footprint(wire):
    """The wire's shapes as a multiset, to compare a wire before and after an edit."""
    return Counter((layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()) for layer, rect in shapes(wire))


def listed(shapes_counted):
    """A footprint as a sorted list, as the record keeps it."""
    return sorted([*key, count] for key, count in shapes_counted.items())


def connected(net):
    """True when the wire joins every pin of the net: shapes that overlap or abut on one layer are
    joined, as are the boxes of one via and the shapes of one pin."""
    items = []
    owner = []
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        step = odb.dbWirePathShape()
        group = 0
        while paths.getNextPath(path):
            while paths.getNextShape(step):
                shape = step.shape
                group += 1
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    x, y = step.point.x(), step.point.y()
                    for box in via.getBoxes():
                        items.append((box.getTechLayer().getName(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
                        owner.append(("wire", group))
                else:
                    items.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
                    owner.append(("wire", group))
    pins = net.getITerms()
    for index, iterm in enumerate(pins):
        for layer, rect in iterm.getGeometries():
            items.append((layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
            owner.append(("pin", index))
    parent = list(range(len(items)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    first = {}
    for index, key in enumerate(owner):
        if key in first:
            parent[root(index)] = root(first[key])
        else:
            first[key] = index
    for a in range(len(items)):
        for b in range(a + 1, len(items)):
            la, ax0, ay0, ax1, ay1 = items[a]
            lb, bx0, by0, bx1, by1 = items[b]
            if la == lb and ax0 <= bx1 and bx0 <= ax1 and ay0 <= by1 and by0 <= ay1:
                parent[root(a)] = root(b)
    roots = {root(first[("pin", index)]) for index in range(len(pins)) if ("pin", index) in first}
    return len(roots) <= 1


odb_in = os.environ["FDP_MECO_CONNECTED"]
odb_out = os.environ.get("FDP_MECO_ROUTED", "")
changes = os.environ["FDP_MECO_CHANGES"]
top_layer = os.environ.get("FDP_MECO_TOP_LAYER", "M3")
report = os.environ.get("FDP_MECO_DRC_REPORT", "")
threads = int(os.environ.get("FDP_MECO_THREADS", "4"))
# the record of what this pass drew, which the router's own check and a later pass read
record_out = os.environ["FDP_MECO_RECORD"]
# a later pass: the nets to route again and the keep-outs around the corners that they missed
reroute = os.environ.get("FDP_MECO_REROUTE", "")

tech = Tech()
design = Design(tech)
design.readDb(odb_in)
block = design.getBlock()
db_tech = block.getDb().getTech()

new_nets = set()
removed = {}
added = {}
with open(changes) as listing:
    for line in listing:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "new":
            new_nets.add(fields[1])
        elif fields[0] == "removed":
            removed.setdefault(fields[1], []).append((fields[2], fields[3]))
        elif fields[0] == "added":
            added.setdefault(fields[1], []).append((fields[2], fields[3]))
if not new_nets:
    fail(f"no new nets in {changes}")
for name in new_nets | set(removed) | set(added):
    if block.findNet(name) is None:
        fail(f"net {name} is not in {odb_in}")

# the join check alone, on a routed database
if os.environ.get("FDP_MECO_CHECK_ONLY") == "1":
    opens = [name for name in sorted(new_nets | set(added) | set(removed)) if not connected(block.findNet(name))]
    if opens:
        fail(f"pins left apart on {' '.join(opens)}")
    say(f"{len(new_nets | set(added) | set(removed))} changed nets join all their pins")
    sys.exit(0)

# guides of the first routing reach layers above this step's range and stop the router, and its
# stored pin access crashed the router's write-back (dbITerm::setAccessPoint), so both go
for net in block.getNets():
    net.clearGuides()
for inst in block.getInsts():
    for iterm in inst.getITerms():
        iterm.clearPrefAccessPoints()
access = {inst.getPinAccessIdx() for inst in block.getInsts()}
for library in block.getDb().getLibs():
    for master in library.getMasters():
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                for index in access:
                    mpin.clearPinAccess(index)

# A later pass starts from the last pass's database: the cuts are made, every changed net is drawn,
# and only the nets that the router's check named are drawn again. A new net loses its wire, and
# a net with a branch loses the branch, which the record gives as the paths after its old ones.
keepouts = []
earlier = None
if reroute:
    with open(os.environ["FDP_MECO_RECORD_IN"]) as listing:
        earlier = json.load(listing)
    again = set()
    with open(reroute) as listing:
        for line in listing:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "net":
                again.add(fields[1])
            elif fields[0] == "keepout":
                keepouts.append((fields[1], *(int(value) for value in fields[2:6])))
            else:
                fail(f"{reroute}: cannot read '{line.strip()}'")
    if not again:
        fail(f"no nets to route again in {reroute}")
    for name in sorted(again):
        net = block.findNet(name)
        wire = net.getWire()
        if name in earlier["new"]:
            if wire is not None:
                odb.dbWire_destroy(wire)
        elif name in earlier["branches"]:
            count = earlier["branches"][name]["old_paths"]
            groups = decode(wire)
            odb.dbWire_destroy(wire)
            old = encode(net, groups[:count])
            if listed(footprint(old)) != earlier["branches"][name]["old_shapes"]:
                fail(f"{name}: the paths before its branch are not the wire that the branch joined")
        else:
            fail(f"{name} was not drawn by this step, so it cannot be drawn again")
    new_nets = {name for name in again if name in earlier["new"]}
    added = {name: pins for name, pins in added.items() if name in again and name in earlier["branches"]}
    removed = {}
    say(f"pass {earlier['pass'] + 1}: {len(new_nets)} new nets and {len(added)} branches drawn again, {len(keepouts)} keep-outs")

# removed pins: the path that lands on each pin goes, the rest of the wire stays as it was
cut_layers = set()
for name, pins in sorted(removed.items()):
    net = block.findNet(name)
    wire = net.getWire()
    if wire is None:
        continue
    rects = []
    for inst_name, pin in pins:
        rects += [(layer, rect) for layer, rect in block.findInst(inst_name).findITerm(pin).getGeometries() if layer.getType() == "ROUTING"]
    groups = decode(wire)
    kept = [group for group in groups if not touches(group, rects)]
    if len(kept) == len(groups):
        fail(f"no path of {name} lands on its removed pins")
    kept = trim(net, wire, groups, kept)
    dropped = len(groups) - len(kept)
    for group in groups:
        if group not in kept:
            cut_layers.add(group["layer"].getName())
            for kind, value in group["ops"]:
                if kind in ("tech_via", "via"):
                    cut_layers.update(box.getTechLayer().getName() for box in value.getBoxes())
    before = footprint(wire)
    odb.dbWire_destroy(wire)
    if kept:
        after = footprint(encode(net, kept))
        if after - before:
            fail(f"{name} gained shapes when its paths were copied")
    say(f"{name}: {dropped} of {len(groups)} paths cut at {len(pins)} removed pins")

top_level = db_tech.findLayer(top_layer).getRoutingLevel()

# added pins: the net's present wire becomes a pin of the net, so that the router only draws the
# branch to each new pin, and its other pins wait outside the net until the branch is drawn
taps = {}
for name in sorted(added):
    net = block.findNet(name)
    wire = net.getWire()
    if wire is None:
        # its wire was all cut with the removed pin, so the net is routed whole like a new one
        new_nets.add(name)
        continue
    new_pins = {(inst_name, pin) for inst_name, pin in added[name]}
    others = [iterm for iterm in net.getITerms() if (iterm.getInst().getName(), iterm.getMTerm().getName()) not in new_pins]
    bterm = odb.dbBTerm_create(net, f"meco_tap_{len(taps)}")
    bterm.setIoType("INOUT")
    bterm.setSigType("SIGNAL")
    bpin = odb.dbBPin_create(bterm)
    blocked = []
    for layer, rect in shapes(wire):
        if layer.getType() == "ROUTING" and 2 <= layer.getRoutingLevel() <= top_level:
            odb.dbBox_create(bpin, layer, rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
        else:
            blocked.append(odb.dbObstruction_create(block, layer, rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
    bpin.setPlacementStatus("FIRM")
    wire.detach()
    for iterm in others:
        iterm.disconnect()
    taps[name] = (net, wire, bterm, others, blocked)
say(f"{len(taps)} nets gain a branch to their present wire")

# every other net keeps its wire: detached while its shapes stand in as special wiring, which the
# router takes as fixed, then attached again. The router moves wires of any net that it may
# route, whatever their wire type or dont_touch setting.
start = time.time()
held = []
for net in block.getNets():
    if net.isSpecial() or net.getName() in new_nets or net.getName() in taps:
        continue
    wire = net.getWire()
    net.setSpecial()
    if wire is None:
        held.append((net, None, None))
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    via = shape.getVia()
                odb.dbSBox_create(swire, via, step.point.x(), step.point.y(), "NONE")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), "NONE")
    wire.detach()
    held.append((net, wire, swire))
say(f"{len(held)} nets held, {len(new_nets)} new nets and {len(taps)} branches to route, {time.time() - start:.0f} s")

# The router keeps the side-to-side spacing to the held wires but not the corner spacing of M3
# (0.020 um against 0.018 um): r17's second database had five such corners, all on new nets. The
# new nets get a rule of 0.022 um spacing on M3, which the router measures corner to corner too.
# Twice the spacing on every layer left 331 violations at the pins after six passes, and the M3
# rule on the branches as well still left seven after fifteen.
if block.findNonDefaultRule("meco_spacing") is None:
    tcl(design, "create_ndr -name meco_spacing -spacing 0.018")
spacing = block.findNonDefaultRule("meco_spacing")
corner_layer = db_tech.findLayer("M3")
for layer in db_tech.getLayers():
    if layer.getType() == "ROUTING":
        rule = spacing.getLayerRule(layer)
        if rule is not None:
            rule.setSpacing(22 if layer == corner_layer else layer.getSpacing())
for name in new_nets:
    block.findNet(name).setNonDefaultRule(spacing)

# A keep-out covers a corner that the router's check found too near on the last pass, 0.020 um
# beyond it on every side, so that no corner of the new wire comes within M3's corner spacing of it.
blockages = []
for layer_name, x0, y0, x1, y1 in keepouts:
    layer = db_tech.findLayer(layer_name)
    if layer is None:
        fail(f"keep-out on unknown layer {layer_name}")
    blockages.append(odb.dbObstruction_create(block, layer, x0, y0, x1, y1))

# the changed connections alone, on the lowest layers
tcl(design, f"set_thread_count {threads}")
tcl(design, f"set_routing_layers -signal M2-{top_layer} -clock M2-{top_layer}")
tcl(design, "global_route -verbose")
tcl(design, f"detailed_route -output_drc {report} -verbose 1")
violations = int(tcl(design, "detailed_route_num_drvs"))

# held nets get their wires back, and each branch joins its net's wire
start = time.time()
for obstruction in blockages:
    odb.dbObstruction_destroy(obstruction)
for net, wire, swire in held:
    if swire is not None:
        odb.dbSWire_destroy(swire)
    net.clearSpecial()
    if wire is not None:
        wire.attach(net)
branch_record = dict(earlier["branches"]) if earlier else {}
drawn_layers = set()
for name in new_nets:
    wire = block.findNet(name).getWire()
    if wire is not None:
        drawn_layers.update(layer.getName() for layer, _ in shapes(wire))
for name, (net, wire, bterm, others, blocked) in taps.items():
    branch = net.getWire()
    if branch is None:
        fail(f"no branch was drawn for {name}")
    drawn_layers.update(layer.getName() for layer, _ in shapes(branch))
    before = footprint(wire)
    old_paths = len(path_shapes(wire))
    wire.append(branch)
    odb.dbWire_destroy(branch)
    wire.attach(net)
    if before - footprint(wire):
        fail(f"{name} lost shapes when its branch was joined")
    # the branch follows the old paths, so that a later pass can take it off again
    first = Counter((layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
                    for shapes_of_path in path_shapes(wire)[:old_paths] for layer, rect in shapes_of_path)
    if first != before:
        fail(f"{name}: the first {old_paths} paths after the join are not its old wire")
    branch_record[name] = {"old_paths": old_paths, "old_shapes": listed(before)}
    odb.dbBTerm_destroy(bterm)
    for obstruction in blocked:
        odb.dbObstruction_destroy(obstruction)
    for iterm in others:
        iterm.connect(net)
say(f"wires restored and joined, {time.time() - start:.0f} s")

unrouted = [name for name in sorted(new_nets) if block.findNet(name).getWire() is None]
if unrouted:
    fail(f"not routed: {' '.join(unrouted)}")
opens = [name for name in sorted(new_nets | set(taps) | set(removed)) if not connected(block.findNet(name))]
if opens:
    fail(f"pins left apart on {' '.join(opens)}")
say(f"{len(new_nets | set(taps) | set(removed))} changed nets join all their pins")
if violations:
    fail(f"{violations} routing violations, see {report}")

say(f"layers drawn: {' '.join(sorted(drawn_layers))}")
say(f"layers cut at removed pins: {' '.join(sorted(cut_layers))}")

design.writeDb(odb_out)
with open(record_out, "w") as listing:
    json.dump({
        "pass": earlier["pass"] + 1 if earlier else 1,
        "new": sorted(set(earlier["new"]) | new_nets) if earlier else sorted(new_nets),
        "branches": branch_record,
        "removed": earlier["removed"] if earlier else {name: sorted(pins) for name, pins in removed.items()},
        "drawn": sorted(new_nets | set(taps)),
    }, listing, indent=1, sort_keys=True)
say("done")
