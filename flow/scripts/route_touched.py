# Held wiring for routing only the touched nets

import collections
import os
import re
import sys
import time

import odb

Decoder = odb.dbWireDecoder


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def read_names(path):
    with open(path) as stream:
        names = [line.strip() for line in stream if line.strip()]
    if not names:
        sys.exit(f"ERROR: {path} lists no net")
    return names


def wire_shapes(wire):
    # Return the wire's shapes as odb sees them: segments with their end extensions, vias
    # and the router's rectangle patches.
    shapes = []
    decoder = Decoder()
    decoder.begin(wire)
    opcode = decoder.next()
    has_point = False
    point = None
    while opcode != Decoder.END_DECODE:
        if opcode in (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE):
            has_point = False
        elif opcode in (Decoder.POINT, Decoder.POINT_EXT):
            if has_point:
                shapes.append(shape_at(wire, decoder.getJunctionId()))
            has_point = True
            point = decoder.getPoint() if opcode == Decoder.POINT else decoder.getPoint_ext()[:2]
        elif opcode in (Decoder.VIA, Decoder.TECH_VIA):
            shapes.append(shape_at(wire, decoder.getJunctionId()))
        elif opcode == Decoder.RECT:
            # dbWire::getShape has no case for a patch, and the decoder's getRect returns
            # nothing to Python, so read its four offsets from the last point off the wire.
            index = decoder.getJunctionId()
            x1, y1, x2, y2 = (wire.getData(index + offset) for offset in range(4))
            shapes.append(("rect", decoder.getLayer(), point[0] + x1, point[1] + y1,
                           point[0] + x2, point[1] + y2))
        opcode = decoder.next()
    return shapes


def shape_at(wire, index):
    shape = odb.dbShape()
    wire.getShape(index, shape)
    if shape.isVia():
        x, y = shape.getViaXY()
        via = shape.getTechVia() if shape.getType() == odb.dbShape.TECH_VIA else shape.getVia()
        return ("via", via, x, y)
    return ("rect", shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def hold(input_odb, listing, guard_file, scratch_odb):
    # Make every other signal and clock net special, its wire turned into routing
    # obstructions or special wires of the same geometry, so that the router keeps it as a
    # fixed obstacle and does not route it.
    started = time.time()
    db, block = read_block(input_odb)
    tech = db.getTech()
    names = set(read_names(listing))
    for name in names:
        net = block.findNet(name)
        if net is None:
            sys.exit(f"ERROR: net {name} is not in {input_odb}")
        if net.isSpecial():
            sys.exit(f"ERROR: net {name} is special")
        if net.getWire() is not None:
            sys.exit(f"ERROR: net {name} has a wire; remove it before routing")

    # Drop the stored access points. The router writes its own back at the end and
    # crashes in dbITerm::setAccessPoint on those of the held nets' pins.
    for iterm in block.getITerms():
        iterm.clearPrefAccessPoints()
    for point in list(block.getAccessPoints()):
        odb.dbAccessPoint.destroy(point)

    # Hold the wires as routing obstructions (ROUTE_HOLD_AS=obstruction, the default). The
    # router keeps the plain spacing to special wires but not the corner spacing, which left
    # 6 to 8 new markers in every round of top-error-6 and -7; against obstructions it keeps
    # both (0 new markers in the first round of a trial on the same 51 nets).
    hold_as = os.environ.get("ROUTE_HOLD_AS", "obstruction")
    if hold_as not in ("obstruction", "special"):
        sys.exit(f"ERROR: ROUTE_HOLD_AS is {hold_as}, not obstruction or special")
    as_obstructions = hold_as == "obstruction"
    # A net with a non-default rule (the clock trees' upper levels, CTS_NDR_*) keeps its
    # rule's spacing: the router keeps only a layer's default spacing to an obstruction, so
    # each of its shapes is held widened by the rule's spacing less the default one. Held
    # at their own size, a touched net ran at 24 nm beside clknet_0_fabric_clk_regs on M4
    # (48 nm by its rule) in top-error-8, and the root's load grew by 0.065 fF.
    widened = 0
    held = unwired = shape_count = 0
    for net in block.getNets():
        net.clearGuides()
        if net.isSpecial() or net.getName() in names:
            continue
        wire = net.getWire()
        if wire is None:
            if net.getITermCount() + net.getBTermCount() > 1:
                unwired += 1
        elif as_obstructions:
            rule = net.getNonDefaultRule()
            if rule is not None:
                widened += 1
            for shape in wire_shapes(wire):
                if shape[0] == "via":
                    _, via, x, y = shape
                    for box in via.getBoxes():
                        layer = box.getTechLayer()
                        if layer is not None:
                            extra = ndr_extra(rule, layer)
                            odb.dbObstruction.create(block, layer, x + box.xMin() - extra,
                                                     y + box.yMin() - extra, x + box.xMax() + extra,
                                                     y + box.yMax() + extra)
                else:
                    _, layer, x1, y1, x2, y2 = shape
                    extra = ndr_extra(rule, layer)
                    odb.dbObstruction.create(block, layer, x1 - extra, y1 - extra, x2 + extra,
                                             y2 + extra)
                shape_count += 1
            odb.dbWire.destroy(wire)
        else:
            swire = odb.dbSWire.create(net, "ROUTED")
            for shape in wire_shapes(wire):
                if shape[0] == "via":
                    odb.dbSBox.create(swire, shape[1], shape[2], shape[3], "NONE")
                else:
                    odb.dbSBox.create(swire, *shape[1:], "NONE")
                shape_count += 1
            odb.dbWire.destroy(wire)
        net.setSpecial()
        held += 1

    # Add the guards of earlier rounds, on the held net of each marker where it has one
    guards = obstructions = 0
    with open(guard_file) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            layer = tech.findLayer(fields[1])
            x1, y1, x2, y2 = (int(value) for value in fields[2:6])
            owner = block.findNet(fields[0]) if fields[0] != "-" else None
            if owner is not None and owner.isSpecial() and owner.getName() not in names:
                swires = list(owner.getSWires())
                swire = swires[0] if swires else odb.dbSWire.create(owner, "ROUTED")
                odb.dbSBox.create(swire, layer, x1, y1, x2, y2, "NONE")
            else:
                odb.dbObstruction.create(block, layer, x1, y1, x2, y2)
                obstructions += 1
            guards += 1

    odb.write_db(db, scratch_odb)
    print(f"route_touched: {held} nets held as special with {shape_count} shapes "
          f"({unwired} of them without a wire, {widened} widened by their non-default rule), "
          f"{guards} guards ({obstructions} as obstructions), "
          f"{len(names)} nets to route, "
          f"{time.time() - started:.0f} s")


def ndr_extra(rule, layer):
    # Return how much wider than the layer's default spacing the rule's spacing is, or 0
    # for a net without a rule or a layer that the rule does not name.
    if rule is None or layer.getType() != "ROUTING":
        return 0
    layer_rule = rule.getLayerRule(layer)
    if layer_rule is None:
        return 0
    return max(0, layer_rule.getSpacing() - layer.getSpacing())


def net_rects(net):
    # Return the metal rectangles of a net's wire as (layer name, x1, y1, x2, y2).
    rects = []
    for shape in wire_shapes(net.getWire()) if net.getWire() is not None else []:
        if shape[0] == "via":
            _, via, x, y = shape
            rects.extend((box.getTechLayer(), box.xMin() + x, box.yMin() + y, box.xMax() + x,
                          box.yMax() + y) for box in via.getBoxes()
                         if box.getTechLayer() is not None
                         and box.getTechLayer().getType() == "ROUTING")
        else:
            rects.append(shape[1:])
    return [(layer.getName(), x1, y1, x2, y2) for layer, x1, y1, x2, y2 in rects]


def ndr_spacing(database, listing):
    # Check that no wire of a listed (routed) net comes nearer to a wire of another net with
    # a non-default rule than that rule's spacing on the layer. Return the failures.
    db, block = read_block(database) if isinstance(database, str) else (None, database)
    tech = block.getDataBase().getTech()
    names = set(read_names(listing))
    routed = []
    for name in sorted(names):
        net = block.findNet(name)
        if net is None:
            sys.exit(f"ERROR: net {name} is not in the database")
        routed.extend((name, rect) for rect in net_rects(net))
    failures = []
    rule_nets = 0
    for net in block.getNets():
        rule = net.getNonDefaultRule()
        if rule is None or net.getName() in names or net.getWire() is None:
            continue
        rule_nets += 1
        for layer_name, x1, y1, x2, y2 in net_rects(net):
            layer = tech.findLayer(layer_name)
            layer_rule = rule.getLayerRule(layer)
            if layer_rule is None:
                continue
            spacing = layer_rule.getSpacing()
            for name, (other_layer, a1, b1, a2, b2) in routed:
                if other_layer != layer_name:
                    continue
                dx = max(0, a1 - x2, x1 - a2)
                dy = max(0, b1 - y2, y1 - b2)
                if dx * dx + dy * dy < spacing * spacing:
                    failures.append(f"{name} is {(dx * dx + dy * dy) ** 0.5:.0f} DBU from "
                                    f"{net.getName()} on {layer_name} at ({a1} {b1} {a2} {b2}), "
                                    f"where its rule {rule.getName()} asks {spacing}")
    return failures, rule_nets


def check_ndr(database, listing):
    # The non-default spacing check on its own, for a database and its routed nets
    failures, rule_nets = ndr_spacing(database, listing)
    print(f"route_touched: {len(failures)} routed wires within the spacing of the "
          f"{rule_nets} nets with a non-default rule")
    for failure in failures[:50]:
        print(f"ERROR: {failure}")
    if failures:
        sys.exit(1)


def splice(input_odb, routed_odb, listing, output_odb):
    # Copy the routed nets' wires from the scratch database into the input database, which
    # is otherwise written back unchanged.
    started = time.time()
    db, block = read_block(input_odb)
    routed_db, routed_block = read_block(routed_odb)
    names = read_names(listing)
    vias_added = 0
    for name in names:
        source = routed_block.findNet(name).getWire()
        if source is None:
            sys.exit(f"ERROR: net {name} has no wire after routing")
        net = block.findNet(name)
        if net.getWire() is not None:
            sys.exit(f"ERROR: net {name} has a wire in {input_odb}")
        vias_added += copy_wire(source, odb.dbWire.create(net), block)
    odb.write_db(db, output_odb)
    print(f"route_touched: {len(names)} wires copied, {vias_added} vias added, "
          f"{time.time() - started:.0f} s")


def copy_wire(source, target, block):
    # Encode the source wire's paths again in the target block. Junction ids differ
    # between the two wires, so each one is mapped as it is written.
    tech = block.getDb().getTech()
    added = 0
    junctions = {}
    encoder = odb.dbWireEncoder()
    encoder.begin(target)
    decoder = Decoder()
    decoder.begin(source)
    opcode = decoder.next()
    while opcode != Decoder.END_DECODE:
        index = decoder.getJunctionId()
        if opcode in (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE):
            layer = tech.findLayer(decoder.getLayer().getName())
            wire_type = decoder.getWireType()
            rule = ()
            if decoder.peek() == Decoder.RULE:
                decoder.next()
                rule = (layer_rule(block, decoder.getRule(), layer),)
            if opcode == Decoder.PATH:
                encoder.newPath(layer, wire_type, *rule)
            else:
                start = junctions[decoder.getJunctionValue()]
                if opcode == Decoder.JUNCTION:
                    encoder.newPath(start, wire_type, *rule)
                elif opcode == Decoder.SHORT:
                    encoder.newPathShort(start, layer, wire_type, *rule)
                else:
                    encoder.newPathVirtualWire(start, layer, wire_type, *rule)
        elif opcode == Decoder.POINT:
            junctions[index] = encoder.addPoint(*decoder.getPoint())
        elif opcode == Decoder.POINT_EXT:
            junctions[index] = encoder.addPoint(*decoder.getPoint_ext())
        elif opcode == Decoder.TECH_VIA:
            junctions[index] = encoder.addTechVia(tech.findVia(decoder.getTechVia().getName()))
        elif opcode == Decoder.VIA:
            via = decoder.getVia()
            copy = block.findVia(via.getName())
            if copy is None:
                copy = odb.dbVia.copy(block, via)
                added += 1
            elif box_list(copy) != box_list(via):
                sys.exit(f"ERROR: via {via.getName()} differs between the databases")
            junctions[index] = encoder.addVia(copy)
        elif opcode == Decoder.RECT:
            encoder.addRect(*(source.getData(index + offset) for offset in range(4)))
        elif opcode == Decoder.ITERM:
            encoder.addITerm(block.findITerm(decoder.getITerm().getName()))
        elif opcode == Decoder.BTERM:
            encoder.addBTerm(block.findBTerm(decoder.getBTerm().getName()))
        else:
            sys.exit(f"ERROR: wire of {source.getNet().getName()} has opcode {opcode}")
        opcode = decoder.next()
    encoder.end()
    return added


def layer_rule(block, rule, layer):
    ndr = block.findNonDefaultRule(rule.getNonDefaultRule().getName())
    return ndr.getLayerRule(layer)


def box_list(via):
    return sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                  for box in via.getBoxes())


def window(output_odb, listing, margin):
    # Print the box of the routed nets' wires and pins, widened by the margin.
    db, block = read_block(output_odb)
    boxes = [pin_groups(block.findNet(name))[2] for name in read_names(listing)]
    boxes = [box for box in boxes if box is not None]
    if not boxes:
        sys.exit("ERROR: no routed net has a shape")
    margin = int(margin)
    die = block.getDieArea()
    box = (max(die.xMin(), min(box[0] for box in boxes) - margin),
           max(die.yMin(), min(box[1] for box in boxes) - margin),
           min(die.xMax(), max(box[2] for box in boxes) + margin),
           min(die.yMax(), max(box[3] for box in boxes) + margin))
    print("route_touched: window " + " ".join(str(value) for value in box))


def verify(input_odb, output_odb, listing, input_report, output_report, guard_file):
    # Check that every routed net joins all its pins, that every other net's wire and
    # special wiring are exactly those of the input, and that the design rule check of the
    # output has no marker that the input's has not.
    started = time.time()
    input_db, input_block = read_block(input_odb)
    output_db, output_block = read_block(output_odb)
    names = set(read_names(listing))
    failures = []

    # Compare the other nets' wires opcode by opcode
    compared = 0
    for net in input_block.getNets():
        if net.getName() in names:
            continue
        other = output_block.findNet(net.getName())
        if other is None:
            failures.append(f"net {net.getName()} is missing")
        elif raw_wire(net.getWire()) != raw_wire(other.getWire()):
            failures.append(f"net {net.getName()} has another wire")
        elif special_boxes(net) != special_boxes(other):
            failures.append(f"net {net.getName()} has other special wiring")
        elif net.isSpecial() != other.isSpecial():
            failures.append(f"net {net.getName()} changed its special flag")
        else:
            compared += 1
    if len(output_block.getNets()) != len(input_block.getNets()):
        failures.append("the databases have different numbers of nets")
    moved = 0
    for inst in input_block.getInsts():
        other = output_block.findInst(inst.getName())
        if other is None or other.getLocation() != inst.getLocation() \
                or other.getMaster().getName() != inst.getMaster().getName() \
                or other.getOrient() != inst.getOrient():
            moved += 1
    if moved or len(output_block.getInsts()) != len(input_block.getInsts()):
        failures.append(f"{moved} instances differ")

    # Check each routed net's connectivity on its shapes and pins
    opens = 0
    for name in sorted(names):
        net = output_block.findNet(name)
        groups, pins, _ = pin_groups(net)
        if net.getWire() is None:
            failures.append(f"net {name} has no wire")
            opens += 1
        elif groups != 1:
            failures.append(f"net {name} is open: its {pins} pins fall in {groups} groups")
            opens += 1

    # Check the non-default spacing of the held nets with a rule against the routed wires
    ndr_failures, rule_nets = ndr_spacing(output_block, listing)
    failures.extend(ndr_failures)

    # Compare the markers of both checks, and guard each new one for the next round
    before = read_markers(input_report)
    after = read_markers(output_report)
    added = after - before
    guards = []
    for (kind, sources, layer, box), count in sorted(added.items()):
        held = [source[4:] for source in sources
                if source.startswith("net:") and source[4:] not in names]
        guards.append(f"{held[0] if held else '-'} {layer} {box[0] - 1} {box[1] - 1} "
                      f"{box[2] + 1} {box[3] + 1}\n")
        failures.append(f"new marker {kind} on {layer} at {box} from {' '.join(sources)}")
    with open(guard_file, "a") as stream:
        stream.writelines(guards)

    print(f"route_touched: {compared} other nets compared unchanged, {moved} instances moved, "
          f"{len(names) - opens} of {len(names)} routed nets connected, "
          f"markers in the window {sum(before.values())} before and {sum(after.values())} "
          f"after, {sum(added.values())} new, {len(ndr_failures)} routed wires within the "
          f"non-default spacing of {rule_nets} nets, {time.time() - started:.0f} s")
    for failure in failures[:50]:
        print(f"ERROR: {failure}")
    if failures:
        print(f"ERROR: {len(failures)} failures, {len(guards)} new markers guarded")
        # Status 3 tells the caller that only rule markers failed, so that it can route
        # again with the guards.
        sys.exit(3 if len(failures) == len(guards) else 1)


def read_markers(path):
    # Return check_drc's markers of a report as a multiset of (type, sources, layer, box).
    markers = collections.Counter()
    with open(path) as stream:
        text = stream.read()
    pattern = re.compile(r"violation type: (.*)\n\s*srcs:(.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - "
                         r"\(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")
    found = pattern.findall(text)
    if len(found) != text.count("violation type:"):
        sys.exit(f"ERROR: {path} has markers that could not be read")
    for kind, sources, x1, y1, x2, y2, layer in found:
        box = tuple(round(float(value) * 1000) for value in (x1, y1, x2, y2))
        markers[(kind, tuple(sorted(sources.split())), layer, box)] += 1
    return markers


def raw_wire(wire):
    if wire is None:
        return None
    return [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]


def special_boxes(net):
    boxes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.getTechVia() is not None:
                name = box.getTechVia().getName()
            elif box.getBlockVia() is not None:
                name = box.getBlockVia().getName()
            else:
                name = box.getTechLayer().getName()
            boxes.append((swire.getWireType(), box.getWireShapeType(), name,
                          box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def pin_groups(net):
    # Return the number of connected groups that the net's pins fall in, the number of
    # pins, and the box of its wire and pins. Shapes join when they touch on one layer, and
    # a via's boxes join each other.
    pieces = []
    for shape in wire_shapes(net.getWire()) if net.getWire() is not None else []:
        if shape[0] == "via":
            _, via, x, y = shape
            pieces.append([(box.getTechLayer().getName(), box.xMin() + x, box.yMin() + y,
                            box.xMax() + x, box.yMax() + y) for box in via.getBoxes()])
        else:
            _, layer, x1, y1, x2, y2 = shape
            pieces.append([(layer.getName(), x1, y1, x2, y2)])
    wire_count = len(pieces)
    for iterm in net.getITerms():
        pieces.append([(layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
                       for layer, rect in iterm.getGeometries()])
    for bterm in net.getBTerms():
        pieces.append([(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(),
                        box.yMax()) for bpin in bterm.getBPins() for box in bpin.getBoxes()])
    parent = list(range(len(pieces)))

    def root(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    flat = [(index, box) for index, piece in enumerate(pieces) for box in piece]
    for position, (first, box) in enumerate(flat):
        for second, other in flat[position + 1:]:
            if box[0] == other[0] and box[1] <= other[3] and other[1] <= box[3] \
                    and box[2] <= other[4] and other[2] <= box[4]:
                parent[root(first)] = root(second)
    groups = {root(index) for index in range(wire_count, len(pieces))}
    boxes = [box for piece in pieces for box in piece]
    bbox = None
    if boxes:
        bbox = (min(box[1] for box in boxes), min(box[2] for box in boxes),
                max(box[3] for box in boxes), max(box[4] for box in boxes))
    return len(groups), len(pieces) - wire_count, bbox


def release(input_odb, listing, guard_file, output_odb, output_listing):
    # Route again with the held nets of the new markers: their wires come off, and they join
    # the listed nets, so that the router keeps every rule between them and the touched nets.
    names = read_names(listing)
    with open(guard_file) as stream:
        lines = [line for line in stream if line.split()]
    held = sorted({line.split()[0] for line in lines if line.split()[0] != "-"})
    db, block = read_block(input_odb)

    # With ROUTE_RELEASE_SPAN (DBU), a held net longer than that keeps its guard instead, so
    # that a long net does not carry the markers across the die.
    span = int(os.environ.get("ROUTE_RELEASE_SPAN", "0"))
    if span:
        long_nets = set()
        for name in held:
            net = block.findNet(name)
            box = pin_groups(net)[2] if net is not None and net.getWire() is not None else None
            if box is not None and max(box[2] - box[0], box[3] - box[1]) > span:
                long_nets.add(name)
        with open(guard_file, "w") as stream:
            stream.writelines(line for line in lines if line.split()[0] in long_nets)
        held = [name for name in held if name not in long_nets]
        print(f"route_touched: {len(long_nets)} long held nets keep their guards")
        if not held:
            odb.write_db(db, output_odb)
            with open(output_listing, "w") as stream:
                stream.writelines(name + "\n" for name in names)
            print(f"route_touched: 0 held nets released, {len(names)} nets to route")
            return
    if not held:
        sys.exit("ERROR: no held net to release among the new markers")
    for name in held:
        net = block.findNet(name)
        if net is None or net.getWire() is None or name in names:
            sys.exit(f"ERROR: held net {name} cannot be released")
        odb.dbWire.destroy(net.getWire())
    odb.write_db(db, output_odb)
    with open(output_listing, "w") as stream:
        stream.writelines(name + "\n" for name in names + held)
    print(f"route_touched: {len(held)} held nets released ({' '.join(held)}), {len(names) + len(held)} nets to route")


if __name__ == "__main__":
    commands = {"hold": (hold, 4), "splice": (splice, 4), "window": (window, 3),
                "verify": (verify, 6), "release": (release, 5), "ndr": (check_ndr, 2)}
    if len(sys.argv) < 2 or sys.argv[1] not in commands \
            or len(sys.argv) != commands[sys.argv[1]][1] + 2:
        sys.exit("usage: route_touched.py hold|splice|window|verify|release|ndr ARGUMENTS")
    function, _ = commands[sys.argv[1]]
    function(*sys.argv[2:])
