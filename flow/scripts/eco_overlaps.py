# Wires over the cells that an ECO places

# A cell placed in room freed from fill can land under the wires of nets that run across
# that room, and its pins on M1 and M2 then short them (run top-error-3: the SE pins of both
# new scan flops under three nets' M2 wires). This step finds every net whose wire comes
# within two pitches of a new or changed cell's pins or obstructions, takes its
# wires off and adds it to the list of nets that the ECO routes again.
#
# openroad -python eco_overlaps.py START_ODB ECO_ODB TOUCHED_LIST OUTPUT_ODB

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import route_touched  # noqa: E402


def say(text):
    print("eco_overlaps: " + text, flush=True)


def placed_cells(block):
    cells = {}
    for inst in block.getInsts():
        if inst.getMaster().getType() == "CORE_SPACER" or inst.getName().startswith("FILLER_"):
            continue
        cells[inst.getName()] = (inst.getMaster().getName(), inst.getLocation())
    return cells


def cell_shapes(inst):
    # Return the cell's pin and obstruction boxes by layer, in the block's coordinates.
    origin_x, origin_y = inst.getOrigin()
    orient = inst.getOrient()
    sign_x = -1 if orient in ("MY", "R180") else 1
    sign_y = -1 if orient in ("MX", "R180") else 1
    if orient not in ("R0", "MX", "MY", "R180"):
        sys.exit("eco_overlaps: %s has orientation %s" % (inst.getName(), orient))
    boxes = []
    master = inst.getMaster()
    # The supply rails run on in the fill and the neighbours, so they are left out.
    geometries = [box for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")
                  for mpin in mterm.getMPins() for box in mpin.getGeometry()]
    geometries += list(master.getObstructions())
    for box in geometries:
        layer = box.getTechLayer()
        if layer is None or layer.getType() != "ROUTING":
            continue
        xs = sorted([origin_x + sign_x * box.xMin(), origin_x + sign_x * box.xMax()])
        ys = sorted([origin_y + sign_y * box.yMin(), origin_y + sign_y * box.yMax()])
        boxes.append((layer.getName(), xs[0], ys[0], xs[1], ys[1]))
    return boxes


def wire_boxes(wire):
    boxes = []
    for shape in route_touched.wire_shapes(wire):
        if shape[0] == "rect":
            boxes.append((shape[1].getName(), shape[2], shape[3], shape[4], shape[5]))
            continue
        via, x, y = shape[1], shape[2], shape[3]
        for box in via.getBoxes():
            layer = box.getTechLayer()
            if layer is not None and layer.getType() == "ROUTING":
                boxes.append((layer.getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
    return boxes


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: eco_overlaps.py START_ODB ECO_ODB TOUCHED_LIST OUTPUT_ODB")
    start_odb, eco_odb, listing, output_odb = sys.argv[1:]
    start = placed_cells(route_touched.read_block(start_odb)[1])
    db, block = route_touched.read_block(eco_odb)
    tech = db.getTech()

    # cells that are new or have another master or place than at the start
    changed = [inst for inst in block.getInsts()
               if inst.getMaster().getType() != "CORE_SPACER" and not inst.getName().startswith("FILLER_")
               and start.get(inst.getName()) != (inst.getMaster().getName(), inst.getLocation())]
    if not changed:
        sys.exit("eco_overlaps: no cell differs from the start database")
    blocked = {}
    for inst in changed:
        for layer, x1, y1, x2, y2 in cell_shapes(inst):
            # Corner and end-of-line rules reach past the plain spacing, so a wire within two
            # pitches counts (run top-error-3 broke both with wires that did not overlap).
            tech_layer = tech.findLayer(layer)
            reach = max(tech_layer.getSpacing(), 2 * tech_layer.getPitch())
            blocked.setdefault(layer, []).append((x1 - reach, y1 - reach, x2 + reach, y2 + reach))
    say("%d new or changed cells, shapes on %s" % (len(changed), " ".join(sorted(blocked))))

    # Every routed net that comes too close, other than those already listed.
    with open(listing) as stream:
        listed = {line.strip() for line in stream if line.strip()}
    found = []
    for net in block.getNets():
        wire = net.getWire()
        if net.isSpecial() or wire is None or net.getName() in listed:
            continue
        for layer, x1, y1, x2, y2 in wire_boxes(wire):
            if any(x1 < bx2 and bx1 < x2 and y1 < by2 and by1 < y2 for bx1, by1, bx2, by2 in blocked.get(layer, [])):
                found.append(net)
                break
    for net in found:
        say("net %s runs over a new cell; its wires are taken off" % net.getName())
        odb.dbWire.destroy(net.getWire())
    with open(listing, "a") as stream:
        for net in found:
            stream.write(net.getName() + "\n")
    say("%d nets added to %s" % (len(found), listing))
    odb.write_db(db, output_odb)


if __name__ == "__main__":
    main()
