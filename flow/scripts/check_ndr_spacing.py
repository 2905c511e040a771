# Non-default spacing of the clock trees

import collections
import math
import os
import resource
import sys
import time
import traceback

import odb

# Keep the import from writing a bytecode cache into the repository
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import route_touched  # noqa: E402

# Grid step of the index in DBU, a few tracks of the upper layers
BUCKET = 2000
SHOWN = 50
# Reach of the taper at a rule net's own pins
TAPER_UM = 0.1
PLANTED_SIGNAL = "ndr_planted_signal"
PLANTED_SPECIAL = "ndr_planted_special"
HEADER = "\t".join(("status", "layer", "gap_nm", "rule_nm", "net", "rule", "shape", "shape_box",
                    "other", "other_kind", "other_box", "x_um", "y_um"))


class CannotRun(Exception):
    pass


def read_waivers(path):
    # Read a waiver file: one pair a line, tab-separated, as layer, rule net, rule shape,
    # rule shape box, other shape and the reason; blank lines and lines that start with '#'
    # are comments. Every field must be given.
    waivers = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 6 or not all(field.strip() for field in fields):
                raise CannotRun(f"{path}:{number} is not layer, net, shape, box, other and reason")
            key = tuple(fields[:5])
            if key in waivers:
                raise CannotRun(f"{path}:{number} repeats a waiver")
            waivers[key] = fields[5]
    if not waivers:
        raise CannotRun(f"{path} waives nothing")
    return waivers


def say(text):
    print("check_ndr_spacing: " + text, flush=True)


def peak_memory():
    return resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1e6


def read_database(path):
    # odb aborts the process on a file that is not a database, so test what can be tested first.
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        raise CannotRun(f"{path} is not a readable file")
    db, block = route_touched.read_block(path)
    if block is None:
        raise CannotRun(f"{path} has no block")
    return db, block


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def box_text(box):
    return "({} {} {} {})".format(*box)


def via_boxes(via, x, y, where):
    boxes = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is None:
            raise CannotRun(f"via {via.getName()} of {where} has a box without a layer")
        boxes.append((layer, box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
    return boxes


def wire_rects(net):
    # Return every box of a net's wire as (layer, x1, y1, x2, y2, kind).
    rects = []
    for shape in route_touched.wire_shapes(net.getWire()):
        if shape[0] == "via":
            _, via, x, y = shape
            rects.extend(box + ("via",) for box in via_boxes(via, x, y, net.getName()))
        elif shape[1] is None:
            raise CannotRun(f"the wire of {net.getName()} has a shape without a layer")
        else:
            rects.append(tuple(shape[1:]) + ("wire",))
    return rects


def special_rects(net):
    rects = []
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                if via is None:
                    raise CannotRun(f"a special via of {net.getName()} at {box_of(sbox)} "
                                    "has no via")
                x, y = sbox.getViaXY()
                rects.extend(box + ("special via",) for box in via_boxes(via, x, y, net.getName()))
            elif sbox.getTechLayer() is None:
                raise CannotRun(f"a special wire of {net.getName()} at {box_of(sbox)} has no layer")
            else:
                rects.append((sbox.getTechLayer(),) + box_of(sbox) + ("special wire",))
    return rects


def gap_square(first, second):
    dx = max(0, second[0] - first[2], first[0] - second[2])
    dy = max(0, second[1] - first[3], first[1] - second[3])
    return dx * dx + dy * dy


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] \
        and second[1] < first[3]


def gap_middle(first, second):
    # Return the middle of the gap, or of the overlap, between two boxes.
    xs = sorted((first[0], first[2], second[0], second[2]))
    ys = sorted((first[1], first[3], second[1], second[3]))
    return (xs[1] + xs[2]) / 2, (ys[1] + ys[2]) / 2


class RuleShapes:
    # The rule nets' shapes in a bucket grid by layer

    def __init__(self):
        self.entries = []
        self.grid = {}
        self.reach = {}

    def add(self, layer_name, box, net_index, spacing, kind):
        index = len(self.entries)
        self.entries.append((box, net_index, spacing, kind))
        buckets = self.grid.setdefault(layer_name, {})
        for key in self.keys(box, 0):
            buckets.setdefault(key, []).append(index)
        self.reach[layer_name] = max(self.reach.get(layer_name, 0), spacing)

    @staticmethod
    def keys(box, margin):
        for ix in range((box[0] - margin) // BUCKET, (box[2] + margin) // BUCKET + 1):
            for iy in range((box[1] - margin) // BUCKET, (box[3] + margin) // BUCKET + 1):
                yield ix, iy

    def near(self, layer_name, box):
        buckets = self.grid.get(layer_name)
        if buckets is None:
            return ()
        found = set()
        for key in self.keys(box, self.reach[layer_name]):
            found.update(buckets.get(key, ()))
        return found


def own_pins(net):
    # Return the boxes of the net's cell and port pins by layer name.
    pins = collections.defaultdict(list)
    for iterm in net.getITerms():
        for layer, rect in iterm.getGeometries():
            pins[layer.getName()].append(box_of(rect))
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() is not None:
                    pins[box.getTechLayer().getName()].append(box_of(box))
    return pins


def pin_access(kind, rule_box, other_box, square, pins):
    # Exempt a via enclosure that lands on its own net's pin when that pin already stands
    # nearer to the other shape than the rule asks, and the enclosure comes no nearer to it
    # than the pin does. The net's metal is then no closer there than the cell made it.
    if kind != "via":
        return False
    for pin in pins:
        if overlaps(pin, rule_box) and square >= gap_square(pin, other_box):
            return True
    return False


def in_taper(rule_box, other_box, square, spacing, layer, all_pins, dbu):
    # Keep only the layer's default spacing where a rule net reaches its own pin. The rule's
    # spacing cannot be kept in the via stack down to an M1 pin that the cell puts beside a
    # supply rail or another net's pin, and a router tapers a non-default rule to the
    # default one at the pin for that reason. The default spacing still holds there. The
    # pair is judged by the part of the rule shape that comes nearer to the other shape
    # than the rule (the rule shape clipped to the other shape grown by the rule spacing):
    # it is in the taper only if that whole part lies within TAPER_UM of one of the net's
    # pins, on any layer. A long wire that ends at a pin is thus in the taper only where it
    # is at the pin, and not along its length.
    if square < layer.getSpacing() ** 2:
        return False
    near = (max(rule_box[0], other_box[0] - spacing), max(rule_box[1], other_box[1] - spacing),
            min(rule_box[2], other_box[2] + spacing), min(rule_box[3], other_box[3] + spacing))
    if near[0] > near[2] or near[1] > near[3]:
        raise CannotRun(f"a pair too near has no near part: {rule_box} {other_box}")
    reach = TAPER_UM * dbu
    return any(pin[0] - reach <= near[0] and pin[1] - reach <= near[1] and
               near[2] <= pin[2] + reach and near[3] <= pin[3] + reach for pin in all_pins)


def check(database, output, waiver_file=None):
    started = time.time()
    waivers = read_waivers(waiver_file) if waiver_file else {}
    say(f"reading {database}")
    db, block = read_database(database)
    tech = db.getTech()
    dbu = tech.getDbUnitsPerMicron()
    say(f"read in {time.time() - started:.0f} s, {peak_memory():.2f} GB")

    # Index the rule nets' shapes
    rule_nets = []
    rule_index = {}
    unwired = []
    shapes = RuleShapes()
    cut_shapes = 0
    unnamed = collections.Counter()
    for net in block.getNets():
        rule = net.getNonDefaultRule()
        if rule is None:
            continue
        if net.getWire() is None:
            unwired.append(net.getName())
            continue
        rule_index[net.getId()] = len(rule_nets)
        rule_nets.append((net, rule))
        for layer, x1, y1, x2, y2, kind in wire_rects(net):
            layer_rule = rule.getLayerRule(layer)
            if layer.getType() == "CUT" and layer_rule is None:
                cut_shapes += 1
            elif layer.getType() != "ROUTING":
                raise CannotRun(f"{net.getName()} has a shape on {layer.getName()} "
                                f"({layer.getType()}) that the check cannot classify")
            elif layer_rule is None:
                unnamed[layer.getName()] += 1
            else:
                shapes.add(layer.getName(), (x1, y1, x2, y2), len(rule_nets) - 1,
                           layer_rule.getSpacing(), kind)
    if not rule_nets:
        raise CannotRun(f"{database} has no net with a non-default rule and a wire")
    say(f"{len(rule_nets)} rule nets with {len(shapes.entries)} metal shapes on "
        f"{' '.join(sorted(shapes.grid))}; {cut_shapes} cut shapes not checked; "
        f"{len(unwired)} rule nets without a wire")
    for name in unwired:
        say(f"  no wire: {name}")
    if unnamed:
        say("  shapes on layers that their rule does not name, not checked: " +
            ", ".join(f"{name} {count}" for name, count in sorted(unnamed.items())))

    found = {}
    compared = 0

    def consider(layer, box, owner, text, other_kind):
        # Record every rule shape that this shape of another owner comes too near.
        nonlocal compared
        compared += 1
        own = rule_index.get(owner.getId()) if owner is not None else None
        own_spacing = 0
        if own is not None:
            layer_rule = rule_nets[own][1].getLayerRule(layer)
            own_spacing = layer_rule.getSpacing() if layer_rule is not None else 0
        for entry in shapes.near(layer.getName(), box):
            rule_box, net_index, spacing, _ = shapes.entries[entry]
            if own is not None:
                # Two rule nets see each other from both sides; keep the pair once, at the
                # wider of their spacings.
                if net_index >= own:
                    continue
                spacing = max(spacing, own_spacing)
            square = gap_square(rule_box, box)
            if square < spacing * spacing:
                found[(net_index, layer.getName(), rule_box, box, text)] = \
                    (square, spacing, entry, other_kind)

    # Every other metal shape on a layer that holds rule shapes is compared: other nets' wires
    # (rule nets' too), special wiring, port pins, cell pins and obstructions, routing
    # obstructions and fill. Cut shapes are not, because the rules name no cut layer.

    # Compare every net's wire and special wiring
    nets = block.getNets()
    say(f"comparing the wires and special wiring of {len(nets)} nets")
    for count, net in enumerate(nets, 1):
        if net.getWire() is not None:
            kind = "rule wire" if net.getId() in rule_index else "wire"
            for layer, x1, y1, x2, y2, shape in wire_rects(net):
                if layer.getName() in shapes.grid:
                    consider(layer, (x1, y1, x2, y2), net, f"{shape} of {net.getName()}", kind)
        for layer, x1, y1, x2, y2, shape in special_rects(net):
            if layer.getName() in shapes.grid:
                consider(layer, (x1, y1, x2, y2), net, f"{shape} of {net.getName()}", "special")
        if count % 10000 == 0:
            say(f"  {count} nets, {compared} shapes compared, {len(found)} pairs too near, "
                f"{time.time() - started:.0f} s")

    # Compare the port pins
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer is None:
                    raise CannotRun(f"a pin of port {bterm.getName()} has a box without a layer")
                if layer.getName() in shapes.grid:
                    consider(layer, box_of(box), bterm.getNet(), f"port {bterm.getName()}", "port")

    # Compare the pins and obstructions of cells near a rule shape. A cell is skipped when
    # its box is farther from every rule shape than the layer's widest rule spacing, so a pin
    # that stands out of its cell's box by more than that would be missed.
    insts = block.getInsts()
    say(f"comparing the pins and obstructions of {len(insts)} instances")
    near_cells = 0
    for count, inst in enumerate(insts, 1):
        bbox = box_of(inst.getBBox())
        if any(shapes.near(layer_name, bbox) for layer_name in shapes.grid):
            near_cells += 1
            for iterm in inst.getITerms():
                net = iterm.getNet()
                kind = "supply pin" if iterm.getSigType() in ("POWER", "GROUND") else "pin"
                for layer, rect in iterm.getGeometries():
                    if layer.getName() in shapes.grid:
                        consider(layer, box_of(rect), net,
                                 f"pin {inst.getName()}/{iterm.getMTerm().getName()} "
                                 f"of {net.getName() if net else 'no net'}", kind)
            transform = inst.getTransform()
            for obstruction in inst.getMaster().getObstructions():
                layer = obstruction.getTechLayer()
                if layer is None:
                    raise CannotRun(f"an obstruction of {inst.getMaster().getName()} has no layer")
                if layer.getName() not in shapes.grid:
                    continue
                low = odb.Point(obstruction.xMin(), obstruction.yMin())
                high = odb.Point(obstruction.xMax(), obstruction.yMax())
                transform.apply(low)
                transform.apply(high)
                consider(layer, (min(low.x(), high.x()), min(low.y(), high.y()),
                                 max(low.x(), high.x()), max(low.y(), high.y())), None,
                         f"obstruction of {inst.getName()} ({inst.getMaster().getName()})",
                         "obstruction")
        if count % 50000 == 0:
            say(f"  {count} instances, {near_cells} near a rule shape, {len(found)} pairs too "
                f"near, {time.time() - started:.0f} s")

    # Compare routing obstructions and metal fill
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is None:
            raise CannotRun("a routing obstruction has no layer")
        if box.getTechLayer().getName() in shapes.grid:
            consider(box.getTechLayer(), box_of(box), None, "routing obstruction", "obstruction")
    fills = block.getFills()
    for fill in fills:
        layer = fill.getTechLayer()
        if layer is None:
            raise CannotRun("a metal fill shape has no layer")
        if layer.getName() in shapes.grid:
            consider(layer, box_of(fill.getRect()), None, "metal fill", "fill")
    say(f"compared {compared} shapes, {len(fills)} of them fill, in {time.time() - started:.0f} s")

    # Sort out the pin access class
    pins = {}
    rows = []
    for (net_index, layer_name, rule_box, box, text), (square, spacing, entry, other_kind) \
            in found.items():
        net, rule = rule_nets[net_index]
        kind = shapes.entries[entry][3]
        if net_index not in pins:
            pins[net_index] = own_pins(net)
        exempt = pin_access(kind, rule_box, box, square, pins[net_index][layer_name])
        taper = not exempt and in_taper(rule_box, box, square, spacing, tech.findLayer(layer_name),
                                        [pin for boxes in pins[net_index].values() for pin in boxes], dbu)
        gap = math.sqrt(square)
        x, y = gap_middle(rule_box, box)
        rows.append(("exempt" if exempt else "taper" if taper else "violation", layer_name, f"{gap * 1000 / dbu:.1f}",
                     f"{spacing * 1000 / dbu:.0f}", net.getName(), rule.getName(), kind,
                     box_text(rule_box), text, other_kind, box_text(box), f"{x / dbu:.3f}",
                     f"{y / dbu:.3f}"))
    # A violation that the waiver file names, with its reason, is counted apart. A waiver
    # that names no violation of this database is an error, so that none is left behind
    # when the layout changes.
    used = set()
    for number, row in enumerate(rows):
        key = (row[1], row[4], row[6], row[7], row[8])
        if row[0] == "violation" and key in waivers:
            rows[number] = ("waived",) + row[1:]
            used.add(key)
    unused = [key for key in waivers if key not in used]
    if unused:
        raise CannotRun(f"{len(unused)} waivers of {waiver_file} name no violation of {database}, "
                        f"first: {' '.join(unused[0])}")
    rows.sort(key=lambda row: (row[0] != "violation", row[0], row[4], row[1], float(row[2]), row[7], row[8]))
    with open(output, "w") as stream:
        stream.write(HEADER + "\n")
        stream.writelines("\t".join(row) + "\n" for row in rows)

    # Print the summary
    faults = [row for row in rows if row[0] == "violation"]
    classes = collections.Counter((row[0], row[1], row[6], row[9]) for row in rows)
    say(f"summary of {database}")
    print(f"  rule nets checked      {len(rule_nets)}")
    print(f"  rule shapes checked    {len(shapes.entries)}")
    print(f"  other shapes compared  {compared}")
    print(f"  cells near a rule net  {near_cells}")
    print(f"  violations             {len(rows)}")
    print(f"  exempt (pin access)    {sum(row[0] == 'exempt' for row in rows)}")
    print(f"  in the taper at a pin  {sum(row[0] == 'taper' for row in rows)}")
    print(f"  waived                 {sum(row[0] == 'waived' for row in rows)}"
          f"{' (' + waiver_file + ')' if waiver_file else ' (no waiver file)'}")
    print(f"  not exempt             {len(faults)}")
    print(f"  rule nets not exempt   {len({row[4] for row in faults})}")
    print(f"  rule shapes not exempt {len({(row[4], row[1], row[7]) for row in faults})}")
    print(f"  run time               {time.time() - started:.0f} s")
    print(f"  peak memory            {peak_memory():.2f} GB")
    print("  by class (status, layer, rule shape, other shape):")
    for key, count in sorted(classes.items()):
        print(f"    {count:6d}  {' '.join(key)}")
    for row in faults[:SHOWN]:
        print(f"VIOLATION {row[4]} ({row[5]}) {row[1]} {row[2]} nm < {row[3]} nm: {row[6]} "
              f"{row[7]} near {row[8]} {row[10]} at ({row[11]} {row[12]}) um")
    if len(faults) > SHOWN:
        print(f"... {len(faults) - SHOWN} more in {output}")
    say(f"{'FAIL' if faults else 'PASS'}: {len(faults)} violations not exempt, "
        f"{sum(row[0] == 'exempt' for row in rows)} exempt, "
        f"{sum(row[0] == 'taper' for row in rows)} in the taper, "
        f"{sum(row[0] == 'waived' for row in rows)} waived, list in {output}")
    return 1 if faults else 0


def longest_segments(block):
    # Return the rule nets' wire segments on layers that their rule names, longest first.
    segments = []
    for net in block.getNets():
        rule = net.getNonDefaultRule()
        if rule is None or net.getWire() is None:
            continue
        for layer, x1, y1, x2, y2, kind in wire_rects(net):
            layer_rule = rule.getLayerRule(layer)
            if kind == "wire" and layer.getType() == "ROUTING" and layer_rule is not None:
                segments.append((max(x2 - x1, y2 - y1), net.getName(), rule.getName(),
                                 layer.getName(), (x1, y1, x2, y2), layer_rule.getSpacing()))
    segments.sort(key=lambda item: (-item[0], item[1]))
    return segments


def beside(box, spacing, width, length, side):
    # Return a box of the given width and length, one DBU nearer than the spacing to the
    # middle of the segment, above or right of it (side 1) or below or left (side -1).
    x1, y1, x2, y2 = box
    if x2 - x1 >= y2 - y1:
        middle = (x1 + x2) // 2
        low = y2 + spacing - 1 if side > 0 else y1 - spacing + 1 - width
        return (middle - length // 2, low, middle + length // 2, low + width)
    middle = (y1 + y2) // 2
    low = x2 + spacing - 1 if side > 0 else x1 - spacing + 1 - width
    return (low, middle - length // 2, low + width, middle + length // 2)


def plant(database, output_odb):
    # Write a copy with a signal wire and a special wire each one nm too near a rule net's
    # wire, and the lines that the check must list for them.
    db, block = read_database(database)
    tech = db.getTech()
    nm = 1000 / tech.getDbUnitsPerMicron()
    segments = longest_segments(block)
    if not segments:
        raise CannotRun(f"{database} has no wire segment of a rule net")
    first = segments[0]
    second = next((item for item in segments if item[1] != first[1]), None)
    if second is None:
        raise CannotRun(f"{database} has a single rule net")
    expected = []

    # Add a wire of a new signal net beside the longest segment
    _, net_name, rule_name, layer_name, box, spacing = first
    layer = tech.findLayer(layer_name)
    width = layer.getWidth()
    if width % 2:
        raise CannotRun(f"{layer_name} has an odd default width {width}")
    planted = beside(box, spacing, width, 200, 1)
    net = odb.dbNet.create(block, PLANTED_SIGNAL)
    net.setSigType("SIGNAL")
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire.create(net))
    encoder.newPath(layer, "ROUTED")
    half = width // 2
    if planted[2] - planted[0] > planted[3] - planted[1]:
        middle = planted[1] + half
        encoder.addPoint(planted[0] + half, middle)
        encoder.addPoint(planted[2] - half, middle)
    else:
        middle = planted[0] + half
        encoder.addPoint(middle, planted[1] + half)
        encoder.addPoint(middle, planted[3] - half)
    encoder.end()
    expected.append(("violation", layer_name, f"{(spacing - 1) * nm:.1f}", f"{spacing * nm:.0f}",
                     net_name, rule_name, "wire", box_text(box), f"wire of {PLANTED_SIGNAL}",
                     "wire", box_text(planted)))

    # Add a special wire of a new special net beside the longest segment of another rule net
    _, net_name, rule_name, layer_name, box, spacing = second
    layer = tech.findLayer(layer_name)
    planted = beside(box, spacing, layer.getWidth(), 200, -1)
    net = odb.dbNet.create(block, PLANTED_SPECIAL)
    net.setSpecial()
    net.setSigType("SIGNAL")
    swire = odb.dbSWire.create(net, "ROUTED")
    odb.dbSBox.create(swire, layer, *planted, "STRIPE")
    expected.append(("violation", layer_name, f"{(spacing - 1) * nm:.1f}", f"{spacing * nm:.0f}",
                     net_name, rule_name, "wire", box_text(box),
                     f"special wire of {PLANTED_SPECIAL}", "special", box_text(planted)))

    odb.write_db(db, output_odb)
    listing = os.path.splitext(output_odb)[0] + ".planted"
    with open(listing, "w") as stream:
        stream.writelines("\t".join(line) + "\n" for line in expected)
    for line in expected:
        say("planted " + " ".join(line[1:]))
    say(f"wrote {output_odb} and {listing}")
    return 0


def main():
    commands = {"check": check, "plant": plant}
    arguments = len(sys.argv) - 2
    if sys.argv[1:2] not in (["check"], ["plant"]) or not (arguments == 2 or
                                                            (arguments == 3 and sys.argv[1] == "check")):
        say("usage: check_ndr_spacing.py check ODB LIST [WAIVERS] | plant ODB OUTPUT_ODB")
        return 2
    try:
        return commands[sys.argv[1]](*sys.argv[2:])
    except CannotRun as error:
        say(f"ERROR: {error}")
        return 2
    except Exception:
        traceback.print_exc()
        say("ERROR: the check stopped on the error above")
        return 2


if __name__ == "__main__":
    sys.exit(main())
