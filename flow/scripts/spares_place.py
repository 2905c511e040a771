# Spare cell clusters in the fill of a routed level

# Each cluster is placed at a point of a regular grid. Every cell of it takes the nearest
# room in the fill where no other net's wire comes within reach of its pins and
# obstructions on M1 or M2 (the larger of the layer's spacing and two pitches, as in eco_overlaps.py), so that no
# wire of the release has to be taken off for it. Its inputs are tied to the cluster's own
# tie cells, its outputs are left open, and every spare and tie net is set dont_touch.
#
# openroad -python spares_place.py INPUT_ODB GRID SEARCH BATCH OUTPUT_ODB NET_LIST
#   GRID: entries "x0 x_pitch columns y0 y_pitch rows" in um, separated by ';'
#   SEARCH: how far from its point a cell may go (um, Manhattan, cell centre); a cell that
#   finds no room within it stops the stage
#   BATCH: clusters routed together at most, each batch from one grid entry

import bisect
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_overlaps  # noqa: E402
import route_touched  # noqa: E402

# Cells of one cluster, largest first so that they take the nearest room. Inputs of the kinds
# in TIE_ONE go to the tie-high net, every other input (the flop's clock and scan enable
# among them) to the tie-low net.
KINDS = [
    ("flop", "SDFHx1_ASAP7_75t_L"),
    ("xor2", "XOR2x1_ASAP7_75t_SL"),
    ("xnor2", "XNOR2x1_ASAP7_75t_SL"),
    ("aoi22", "AOI22x1_ASAP7_75t_SL"),
    ("oai22", "OAI22x1_ASAP7_75t_SL"),
    ("aoi21", "AOI21x1_ASAP7_75t_SL"),
    ("oai21", "OAI21x1_ASAP7_75t_SL"),
    ("buf", "BUFx4_ASAP7_75t_SL"),
    ("nand2_0", "NAND2x1_ASAP7_75t_SL"),
    ("nand2_1", "NAND2x1_ASAP7_75t_SL"),
    ("nor2_0", "NOR2x1_ASAP7_75t_SL"),
    ("nor2_1", "NOR2x1_ASAP7_75t_SL"),
    ("inv_0", "INVx1_ASAP7_75t_SL"),
    ("inv_1", "INVx1_ASAP7_75t_SL"),
    ("tiehi", "TIEHIx1_ASAP7_75t_L"),
    ("tielo", "TIELOx1_ASAP7_75t_L"),
]
TIE_ONE = {"nand2_0", "nand2_1", "aoi21", "aoi22"}
CHECKED_LAYERS = ("M1", "M2")
# Each net that a cell's place would displace costs as much as this distance (um). The flop's
# pins run across its width on M2, and without a cost it went up to 18 um from its point
# rather than displace a wire.
PENALTY_UM = 8
# M2 tracks that must be free over each pin of a spare, so that its tie net can reach it:
# with held M2 wires over its pins a cell could not be routed (a trial on the partition).
ACCESS_TRACKS = 1
# Sites kept free on each side of a spare. Without them the tie nets could not reach the
# pins of a cell beside a flop or an XOR2, whose M2 obstructions come within 16 nm of its
# edge, and the router left shorts there in a trial on the partition.
PADDING_SITES = 2
BUCKET = 1000


def say(text):
    print("spares: " + text, flush=True)


def fail(text):
    sys.exit("spares: ERROR: " + text)


def is_fill(inst):
    return inst.getMaster().getType() == "CORE_SPACER" or inst.getName().startswith("FILLER_")


def read_grid(text, dbu):
    # Return the points as (x, y, entry), entry the index of the grid entry
    points = []
    for number, entry in enumerate(text.split(";")):
        values = entry.split()
        if len(values) != 6:
            fail("grid entry '%s' is not x0 x_pitch columns y0 y_pitch rows" % entry)
        x0, x_pitch, columns, y0, y_pitch, rows = (float(value) for value in values)
        for row in range(int(rows)):
            for column in range(int(columns)):
                points.append((x0 + column * x_pitch, y0 + row * y_pitch, number))
    return points


class Wires:
    # Other nets' wire shapes on the checked layers, in a bucket grid

    def __init__(self, block, tech):
        self.grid = {}
        self.reach = {}
        for name in CHECKED_LAYERS:
            layer = tech.findLayer(name)
            self.reach[name] = max(layer.getSpacing(), 2 * layer.getPitch())
        layer = tech.findLayer("M2")
        grid = block.findTrackGrid(layer)
        if grid is None:
            fail("no M2 track grid")
        self.tracks = sorted(grid.getGridY())
        self.pitch = layer.getPitch()
        self.half_width = layer.getWidth() // 2
        self.fixed = set()
        count = 0
        for net in block.getNets():
            wire = net.getWire()
            if net.isSpecial() or wire is None:
                continue
            name = net.getName()
            if net.getNonDefaultRule() is not None or net.getSigType() == "CLOCK":
                self.fixed.add(name)
            for layer, x1, y1, x2, y2 in eco_overlaps.wire_boxes(wire):
                if layer not in self.reach:
                    continue
                for key in self.keys(x1, y1, x2, y2):
                    self.grid.setdefault((layer, key), []).append((x1, y1, x2, y2, name))
                count += 1
        say("%d wire shapes on %s indexed" % (count, " and ".join(CHECKED_LAYERS)))

    @staticmethod
    def keys(x1, y1, x2, y2):
        for bx in range(x1 // BUCKET, x2 // BUCKET + 1):
            for by in range(y1 // BUCKET, y2 // BUCKET + 1):
                yield bx, by

    def access_blockers(self, pins):
        # For each M1 pin, the nets that block the M2 track over it that is freest: a track
        # counts as free over the pin's width and one pitch more on each side. Return the
        # union of the blockers of the pins that have fewer than ACCESS_TRACKS free tracks.
        reach = self.reach["M2"]
        names = set()
        for x1, y1, x2, y2 in pins:
            free = 0
            fewest = None
            low = bisect.bisect_left(self.tracks, y1)
            high = bisect.bisect_right(self.tracks, y2)
            for y in self.tracks[low:high]:
                a1, b1 = x1 - self.pitch - reach, y - self.half_width - reach
                a2, b2 = x2 + self.pitch + reach, y + self.half_width + reach
                blockers = set()
                for key in self.keys(a1, b1, a2, b2):
                    for w1, v1, w2, v2, name in self.grid.get(("M2", key), ()):
                        if w1 < a2 and a1 < w2 and v1 < b2 and b1 < v2:
                            blockers.add(name)
                if not blockers:
                    free += 1
                elif fewest is None or len(blockers) < len(fewest):
                    fewest = blockers
            if free < ACCESS_TRACKS and fewest is not None:
                names |= fewest
        return names

    def nets_within_reach(self, placed):
        # Names of the nets whose wires come within reach of a shape on its layer
        names = set()
        for layer, x1, y1, x2, y2 in placed:
            reach = self.reach[layer]
            a1, b1, a2, b2 = x1 - reach, y1 - reach, x2 + reach, y2 + reach
            for key in self.keys(a1, b1, a2, b2):
                for w1, v1, w2, v2, name in self.grid.get((layer, key), ()):
                    if w1 < a2 and a1 < w2 and v1 < b2 and b1 < v2:
                        names.add(name)
        return names


class Rows:
    # Placement rows with the spans that cells other than fill take

    def __init__(self, block):
        self.rows = []
        for row in block.getRows():
            box = row.getBBox()
            site = row.getSite()
            self.rows.append({"y": box.yMin(), "height": box.yMax() - box.yMin(), "x1": box.xMin(),
                              "x2": box.xMax(), "site": site.getWidth(), "orient": row.getOrient(),
                              "taken": []})
        self.rows.sort(key=lambda row: (row["y"], row["x1"]))
        self.height = self.rows[0]["height"]
        self.by_band = {}
        for row in self.rows:
            self.by_band.setdefault(row["y"] // self.height, []).append(row)
        for inst in block.getInsts():
            if is_fill(inst) or inst.getMaster().getType() == "BLOCK":
                continue
            self.take(inst.getBBox().xMin(), inst.getBBox().yMin(), inst.getBBox().xMax(), inst.getBBox().yMax())

    def take(self, x1, y1, x2, y2):
        bands = range(y1 // self.height - 1, y2 // self.height + 1)
        for row in [row for band in bands for row in self.by_band.get(band, ())]:
            if row["y"] < y2 and y1 < row["y"] + row["height"] and row["x1"] < x2 and x1 < row["x2"]:
                row["taken"].append((x1, x2))

    def gaps(self, row):
        # Free spans of a row, in order
        edge = row["x1"]
        for x1, x2 in sorted(row["taken"]):
            if x1 > edge:
                yield edge, x1
            edge = max(edge, x2)
        if edge < row["x2"]:
            yield edge, row["x2"]


def shapes(master, x, y, orient):
    # The master's pins and obstructions on the checked layers, placed
    boxes = [box for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")
             for mpin in mterm.getMPins() for box in mpin.getGeometry()]
    boxes += list(master.getObstructions())
    height = master.getHeight()
    placed = []
    for box in boxes:
        layer = box.getTechLayer()
        if layer is None or layer.getName() not in CHECKED_LAYERS:
            continue
        if orient == "MX":
            placed.append((layer.getName(), x + box.xMin(), y + height - box.yMax(), x + box.xMax(),
                           y + height - box.yMin()))
        else:
            placed.append((layer.getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
    return placed


def pin_boxes(master, x, y, orient):
    # The master's signal pin shapes on M1, placed
    height = master.getHeight()
    placed = []
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is None or layer.getName() != "M1":
                    continue
                if orient == "MX":
                    placed.append((x + box.xMin(), y + height - box.yMax(), x + box.xMax(), y + height - box.yMin()))
                else:
                    placed.append((x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
    return placed


def find_room(rows, wires, master, point_x, point_y, search, penalty):
    # Return the site of least cost: the Manhattan distance of the cell's centre from the
    # point, plus the penalty for each net whose wire would have to be routed again. A clock
    # net is never displaced.
    width = master.getWidth()
    best = None
    for row in sorted(rows.rows, key=lambda row: abs(row["y"] + row["height"] // 2 - point_y)):
        dy = abs(row["y"] + row["height"] // 2 - point_y)
        if dy > search or (best is not None and dy >= best[0]):
            break
        if row["height"] != master.getHeight() or row["orient"] not in ("R0", "MX"):
            continue
        site = row["site"]
        for gap_x1, gap_x2 in rows.gaps(row):
            gap_x1 += PADDING_SITES * site
            gap_x2 -= PADDING_SITES * site
            if gap_x2 - gap_x1 < width:
                continue
            first = row["x1"] + -(-(gap_x1 - row["x1"]) // site) * site
            last = row["x1"] + ((gap_x2 - width - row["x1"]) // site) * site
            if last < first:
                continue
            target = point_x - width // 2
            start = min(max(row["x1"] + round((target - row["x1"]) / site) * site, first), last)
            # walk outward from the nearest site of the gap
            for step in range(0, (last - first) // site + 1):
                found = False
                for x in ((start - step * site, start + step * site) if step else (start,)):
                    if x < first or x > last:
                        continue
                    distance = dy + abs(x + width // 2 - point_x)
                    if best is not None and distance >= best[0]:
                        continue
                    if distance > search:
                        continue
                    displaced = wires.nets_within_reach(shapes(master, x, row["y"], row["orient"]))
                    displaced |= wires.access_blockers(pin_boxes(master, x, row["y"], row["orient"]))
                    if displaced & wires.fixed:
                        continue
                    cost = distance + penalty * len(displaced)
                    if best is None or cost < best[0]:
                        best = (cost, x, row, distance, displaced)
                        found = found or not displaced
                if found or (best is not None and step * site > best[0]):
                    break
    return best


def main():
    if len(sys.argv) != 7:
        sys.exit("usage: spares_place.py INPUT_ODB GRID SEARCH BATCH OUTPUT_ODB NET_LIST")
    input_odb, grid, search, batch_clusters, output_odb, listing = sys.argv[1:]
    search = float(search)
    batch_clusters = int(batch_clusters)
    db, block = route_touched.read_block(input_odb)
    tech = db.getTech()
    dbu = block.getDefUnits()
    masters = {}
    for kind, name in KINDS:
        master = db.findMaster(name)
        if master is None:
            fail("no cell " + name)
        masters[kind] = master

    # Keep the grid points inside the core and off the macros and their halos
    core = block.getCoreArea()
    macros = []
    for inst in block.getInsts():
        if inst.getMaster().getType() == "BLOCK":
            box = inst.getBBox()
            macros.append((box.xMin() - dbu, box.yMin() - dbu, box.xMax() + dbu, box.yMax() + dbu, inst.getName()))
    points = []
    for x, y, entry in read_grid(grid, dbu):
        x_dbu, y_dbu = round(x * dbu), round(y * dbu)
        if not (core.xMin() <= x_dbu <= core.xMax() and core.yMin() <= y_dbu <= core.yMax()):
            say("point (%g, %g) is outside the core, dropped" % (x, y))
            continue
        on = [name for x1, y1, x2, y2, name in macros if x1 <= x_dbu <= x2 and y1 <= y_dbu <= y2]
        if on:
            say("point (%g, %g) is on %s, dropped" % (x, y, on[0]))
            continue
        points.append((x, y, x_dbu, y_dbu, entry))
    say("%d clusters" % len(points))

    rows = Rows(block)
    wires = Wires(block, tech)
    vdd = block.findNet("VDD")
    vss = block.findNet("VSS")
    if vdd is None or vss is None:
        fail("no VDD or VSS net")

    # Place each cluster
    nets = []
    spares = []
    displaced_nets = set()
    clusters = []
    cluster_displaced = {}
    worst = 0
    for x, y, x_dbu, y_dbu, entry in points:
        cluster = "spare_x%03d_y%03d" % (round(x), round(y))
        clusters.append(cluster)
        cluster_displaced[cluster] = set()
        ties = {}
        for suffix in ("one", "zero"):
            name = "%s_%s" % (cluster, suffix)
            if block.findNet(name) is not None or block.findInst(name) is not None:
                fail("the name %s is taken" % name)
            ties[suffix] = odb.dbNet.create(block, name)
            nets.append(name)
        spread = 0
        for kind, master in masters.items():
            name = "%s_%s" % (cluster, kind)
            if block.findInst(name) is not None or block.findNet(name) is not None:
                fail("the name %s is taken" % name)
            room = find_room(rows, wires, master, x_dbu, y_dbu, round(search * dbu), PENALTY_UM * dbu)
            if room is None:
                fail("no room for %s within %g um of (%g, %g)" % (name, search, x, y))
            cost, cell_x, row, distance, displaced = room
            if displaced:
                say("%s displaces %s" % (name, " ".join(sorted(displaced))))
                displaced_nets |= displaced
                cluster_displaced[cluster] |= displaced
            inst = odb.dbInst.create(block, master, name)
            inst.setOrient(row["orient"])
            inst.setLocation(cell_x, row["y"])
            inst.setPlacementStatus("PLACED")
            rows.take(cell_x, row["y"], cell_x + master.getWidth(), row["y"] + row["height"])
            spread = max(spread, distance)
            for iterm in inst.getITerms():
                mterm = iterm.getMTerm()
                if mterm.getSigType() == "POWER":
                    iterm.connect(vdd)
                elif mterm.getSigType() == "GROUND":
                    iterm.connect(vss)
                elif mterm.getIoType() == "OUTPUT":
                    if kind == "tiehi":
                        iterm.connect(ties["one"])
                    elif kind == "tielo":
                        iterm.connect(ties["zero"])
                elif mterm.getIoType() == "INPUT":
                    iterm.connect(ties["one"] if kind in TIE_ONE else ties["zero"])
            inst.setDoNotTouch(True)
            spares.append(inst)
        for net in ties.values():
            net.setDoNotTouch(True)
        worst = max(worst, spread)
        say("%s placed within %.2f um of its point" % (cluster, spread / dbu))
    say("%d cells in %d clusters, every cell within %.2f um of its cluster's point"
        % (len(spares), len(points), worst / dbu))
    say("%d nets displaced" % len(displaced_nets))

    # Take out the fill under the spares; the gaps left are filled again in the next step
    removed = 0
    boxes = [(inst.getBBox().xMin(), inst.getBBox().yMin(), inst.getBBox().xMax(), inst.getBBox().yMax())
             for inst in spares]
    index = {}
    for box in boxes:
        for key in Wires.keys(*box):
            index.setdefault(key, []).append(box)
    for inst in list(block.getInsts()):
        if not is_fill(inst):
            continue
        bbox = inst.getBBox()
        fill_box = (bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax())
        if any(b[0] < fill_box[2] and fill_box[0] < b[2] and b[1] < fill_box[3] and fill_box[1] < b[3]
               for key in Wires.keys(*fill_box) for b in index.get(key, ())):
            odb.dbInst.destroy(inst)
            removed += 1
    say("%d fill cells taken out under the spares" % removed)

    # Take the displaced nets' wires off; they are routed again with the tie nets
    for name in sorted(displaced_nets):
        net = block.findNet(name)
        odb.dbWire.destroy(net.getWire())
    with open(listing, "w") as stream:
        stream.write("\n".join(nets + sorted(displaced_nets)) + "\n")

    # List the nets to route in batches of at most batch_clusters clusters of one grid entry,
    # taken from west to east.
    listed = set()
    batches = 0
    chunks = []
    for entry in sorted({point[4] for point in points}):
        order = sorted((index for index in range(len(points)) if points[index][4] == entry),
                       key=lambda index: (points[index][0], points[index][1]))
        chunks += [order[start:start + batch_clusters] for start in range(0, len(order), batch_clusters)]
    for chunk in chunks:
        batch = []
        for index in chunk:
            cluster = clusters[index]
            batch += ["%s_one" % cluster, "%s_zero" % cluster]
            batch += sorted(cluster_displaced[cluster] - listed)
            listed |= cluster_displaced[cluster]
        batches += 1
        with open("%s.%d" % (listing, batches), "w") as stream:
            stream.write("\n".join(batch) + "\n")
    odb.write_db(db, output_odb)
    say("%d tie nets and %d displaced nets listed in %s, in %d batches"
        % (len(nets), len(displaced_nets), listing, batches))


if __name__ == "__main__":
    main()
