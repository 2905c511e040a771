# Wires over the spare cells

# Finds every net whose wire comes within reach of a spare's pins or obstructions, by the
# rule of eco_overlaps.py (the larger of the layer's spacing and two pitches), takes its
# wires off and adds it to the list of nets to route. The spares are over a thousand cells
# spread over the level, so the new cells' shapes are kept in a bucket grid.
#
# openroad -python spares_overlaps.py ODB NET_LIST OUTPUT_ODB

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_overlaps  # noqa: E402
import route_touched  # noqa: E402

BUCKET = 2000


def say(text):
    print("spares_overlaps: " + text, flush=True)


def buckets(x1, y1, x2, y2):
    for bx in range(x1 // BUCKET, x2 // BUCKET + 1):
        for by in range(y1 // BUCKET, y2 // BUCKET + 1):
            yield bx, by


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spares_overlaps.py ODB NET_LIST OUTPUT_ODB")
    database, listing, output_odb = sys.argv[1:]
    db, block = route_touched.read_block(database)
    tech = db.getTech()

    # Index the spares' shapes, widened by their reach
    spares = [inst for inst in block.getInsts() if inst.getName().startswith("spare_")]
    if not spares:
        sys.exit("spares_overlaps: no spare cell in " + database)
    grid = {}
    count = 0
    for inst in spares:
        for layer, x1, y1, x2, y2 in eco_overlaps.cell_shapes(inst):
            tech_layer = tech.findLayer(layer)
            reach = max(tech_layer.getSpacing(), 2 * tech_layer.getPitch())
            box = (x1 - reach, y1 - reach, x2 + reach, y2 + reach)
            for key in buckets(*box):
                grid.setdefault((layer, key), []).append(box)
            count += 1
    say("%d spare cells, %d shapes" % (len(spares), count))

    # Find every other routed net that comes within reach
    with open(listing) as stream:
        listed = {line.strip() for line in stream if line.strip()}
    found = []
    for net in block.getNets():
        wire = net.getWire()
        if net.isSpecial() or wire is None or net.getName() in listed:
            continue
        hit = False
        for layer, x1, y1, x2, y2 in eco_overlaps.wire_boxes(wire):
            for key in buckets(x1, y1, x2, y2):
                for bx1, by1, bx2, by2 in grid.get((layer, key), ()):
                    if x1 < bx2 and bx1 < x2 and y1 < by2 and by1 < y2:
                        hit = True
                        break
                if hit:
                    break
            if hit:
                break
        if hit:
            found.append(net)
    for net in found:
        say("net %s runs over a spare; its wires are taken off" % net.getName())
        odb.dbWire.destroy(net.getWire())
    with open(listing, "a") as stream:
        for net in found:
            stream.write(net.getName() + "\n")
    say("%d nets added to %s" % (len(found), listing))
    odb.write_db(db, output_odb)


if __name__ == "__main__":
    main()
