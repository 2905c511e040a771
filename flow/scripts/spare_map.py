# Spare cell map and check

import argparse
import collections
import os
import re
import sys

import numpy
import odb

# Cells of one cluster: instance suffix and master
SPARES = [
    ("nand2_0", "NAND2x1_ASAP7_75t_SL"), ("nand2_1", "NAND2x1_ASAP7_75t_SL"),
    ("nor2_0", "NOR2x1_ASAP7_75t_SL"), ("nor2_1", "NOR2x1_ASAP7_75t_SL"),
    ("inv_0", "INVx1_ASAP7_75t_SL"), ("inv_1", "INVx1_ASAP7_75t_SL"),
    ("buf", "BUFx4_ASAP7_75t_SL"),
    ("aoi21", "AOI21x1_ASAP7_75t_SL"), ("oai21", "OAI21x1_ASAP7_75t_SL"),
    ("aoi22", "AOI22x1_ASAP7_75t_SL"), ("oai22", "OAI22x1_ASAP7_75t_SL"),
    ("xor2", "XOR2x1_ASAP7_75t_SL"), ("xnor2", "XNOR2x1_ASAP7_75t_SL"),
    ("flop", "SDFHx1_ASAP7_75t_L"),
    ("tiehi", "TIEHIx1_ASAP7_75t_L"), ("tielo", "TIELOx1_ASAP7_75t_L"),
]
MASTERS = dict(SPARES)
KINDS = list(dict.fromkeys(re.sub(r"_\d$", "", suffix) for suffix, _ in SPARES))
SPARE_NAME = re.compile(r"(spare_x(\d{3})_y(\d{3}))_(%s)$" % "|".join(MASTERS))
TIE_NAME = re.compile(r"(spare_x(\d{3})_y(\d{3}))_(one|zero)$")
# Tie net, the cell that drives it and its output
TIES = {"one": ("tiehi", "H"), "zero": ("tielo", "L")}
SUPPLIES = {"POWER": "VDD", "GROUND": "VSS"}
PLACED = ("PLACED", "FIXED")


def say(text):
    print("spare_map: " + text, flush=True)


def read_block(path):
    if not os.path.isfile(path):
        sys.exit("spare_map: no database %s" % path)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        sys.exit("spare_map: no block in %s" % path)
    return db, db.getChip().getBlock()


def is_fill(inst):
    return inst.getMaster().getType() == "CORE_SPACER" or inst.getName().startswith("FILLER_")


def is_tap(inst):
    return inst.getMaster().getType() == "CORE_WELLTAP" or inst.getMaster().getName().startswith("TAPCELL")


def signal_pins(inst, direction):
    return [iterm for iterm in inst.getITerms()
            if iterm.getMTerm().getSigType() not in SUPPLIES and iterm.getMTerm().getIoType() in direction]


class Spare:
    def __init__(self, inst, match):
        self.inst = inst
        self.name = inst.getName()
        self.cluster = match.group(1)
        self.point = (int(match.group(2)), int(match.group(3)))
        self.suffix = match.group(4)
        self.kind = re.sub(r"_\d$", "", self.suffix)
        box = inst.getBBox()
        self.centre = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


class Level:
    def __init__(self, block):
        self.block = block
        self.name = block.getName()
        self.dbu = block.getDbUnitsPerMicron()
        self.spares = []
        self.cells = []
        self.unparsed = []
        self.unplaced_cells = []
        self.used = set()
        for inst in block.getInsts():
            name = inst.getName()
            if name.startswith("spare_"):
                match = SPARE_NAME.match(name)
                if match:
                    self.spares.append(Spare(inst, match))
                else:
                    self.unparsed.append(name)
            elif inst.getMaster().getType().startswith("CORE") and not is_fill(inst) and not is_tap(inst):
                self.cells.append(inst)
                if inst.getPlacementStatus() not in ("PLACED", "FIXED", "FIRM", "LOCKED", "COVER"):
                    self.unplaced_cells.append(name)
        self.tie_nets = {}
        for net in block.getNets():
            if net.getName().startswith("spare_"):
                match = TIE_NAME.match(net.getName())
                if match:
                    self.tie_nets[net.getName()] = net
                else:
                    self.unparsed.append(net.getName())
        self.clusters = collections.OrderedDict()
        order = {suffix: index for index, (suffix, _) in enumerate(SPARES)}
        self.spares.sort(key=lambda spare: (spare.cluster, order[spare.suffix]))
        for spare in self.spares:
            self.clusters.setdefault(spare.cluster, {})[spare.suffix] = spare

    def um(self, value):
        return value / self.dbu

    def area(self, inst):
        master = inst.getMaster()
        return master.getWidth() * master.getHeight() / self.dbu ** 2

    def centres(self):
        centres = numpy.empty((len(self.cells), 2), dtype=numpy.int64)
        for index, inst in enumerate(self.cells):
            box = inst.getBBox()
            centres[index] = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
        return centres


def nearest(points, targets, chunk=8192):
    # Return, for every point, the Manhattan distance to its nearest target and that
    # target's index. The cells are taken in chunks to keep the distance matrix small.
    distance = numpy.empty(len(points), dtype=numpy.int64)
    index = numpy.empty(len(points), dtype=numpy.int64)
    for start in range(0, len(points), chunk):
        block = points[start:start + chunk]
        matrix = (numpy.abs(block[:, 0, None] - targets[None, :, 0])
                  + numpy.abs(block[:, 1, None] - targets[None, :, 1]))
        index[start:start + chunk] = matrix.argmin(axis=1)
        distance[start:start + chunk] = matrix[numpy.arange(len(block)), index[start:start + chunk]]
    return distance, index


class Checks:
    def __init__(self):
        self.failed = []
        self.passed = []

    def report(self, label, problems, passed_text, limit=10):
        if len(problems) == 1:
            self.failed.append(label)
            print("FAIL %s: %s" % (label, problems[0]), flush=True)
        elif problems:
            self.failed.append(label)
            print("FAIL %s: %d problem%s" % (label, len(problems), "" if len(problems) == 1 else "s"), flush=True)
            for problem in problems[:limit]:
                print("FAIL %s: %s" % (label, problem), flush=True)
            if len(problems) > limit:
                print("FAIL %s: and %d more" % (label, len(problems) - limit), flush=True)
        else:
            self.passed.append(label)
            print("PASS %s: %s" % (label, passed_text), flush=True)


def write_list(level, path):
    with open(path, "w") as stream:
        stream.write("# Spare cells of %s, written by flow/scripts/spare_map.py\n" % level.name)
        stream.write("# Centres in um. An input on its own cluster's tie net reads one or zero, "
                     "any other net is named in full and an open input reads -.\n")
        stream.write("# instance master kind cluster x y orientation status inputs\n")
        for spare in level.spares:
            inst = spare.inst
            pins = []
            for iterm in signal_pins(inst, ("INPUT", "INOUT")):
                net = iterm.getNet()
                if net is None:
                    value = "-"
                elif net.getName() in (spare.cluster + "_one", spare.cluster + "_zero"):
                    value = net.getName()[len(spare.cluster) + 1:]
                else:
                    value = net.getName()
                pins.append("%s=%s" % (iterm.getMTerm().getName(), value))
            stream.write("%s %s %s %s %.3f %.3f %s %s %s\n" % (
                spare.name, inst.getMaster().getName(), spare.kind, spare.cluster,
                level.um(spare.centre[0]), level.um(spare.centre[1]), inst.getOrient(),
                inst.getPlacementStatus(), " ".join(pins) if pins else "none"))


def summarize(level):
    cell_area = sum(level.area(inst) for inst in level.cells)
    counts = collections.Counter(spare.kind for spare in level.spares)
    areas = collections.Counter()
    for spare in level.spares:
        areas[spare.kind] += level.area(spare.inst)
    spare_area = sum(areas.values())
    print("")
    print("Spares of %s: %d in %d clusters" % (level.name, len(level.spares), len(level.clusters)))
    print("%-7s %-22s %6s %10s" % ("kind", "master", "count", "area_um2"))
    for kind in KINDS:
        master = MASTERS.get(kind, MASTERS.get(kind + "_0"))
        print("%-7s %-22s %6d %10.3f" % (kind, master, counts[kind], areas[kind]))
    print("%-7s %-22s %6d %10.3f" % ("total", "", len(level.spares), spare_area))
    print("")
    print("Standard cells (no fill, taps or spares): %d cells, %.3f um2" % (len(level.cells), cell_area))
    print("Standard cells with spares: %d cells, %.3f um2"
          % (len(level.cells) + len(level.spares), cell_area + spare_area))
    if cell_area > 0:
        print("Spare area: %.2f%% of the standard-cell area without spares, %.2f%% with them" % (
            100 * spare_area / cell_area, 100 * spare_area / (cell_area + spare_area)))
    columns = sorted({spare.point[0] for spare in level.spares})
    rows = sorted({spare.point[1] for spare in level.spares})
    print("Planned points: x %s um; y %s um" % (" ".join("%d" % x for x in columns), " ".join("%d" % y for y in rows)))
    offsets = [(abs(level.um(spare.centre[0]) - spare.point[0]) + abs(level.um(spare.centre[1]) - spare.point[1]),
                spare.name) for spare in level.spares]
    worst = max(offsets)
    print("Largest distance of a spare from its planned point: %.2f um (%s)" % worst)
    print("", flush=True)


def check_clusters(level, checks):
    problems = []
    for cluster, members in level.clusters.items():
        for suffix, master in SPARES:
            if suffix not in members:
                problems.append("%s has no %s" % (cluster, suffix))
            elif members[suffix].inst.getMaster().getName() != master:
                spare = members[suffix]
                problems.append("%s is %s, not %s" % (spare.name, spare.inst.getMaster().getName(), master))
    checks.report("clusters", problems,
                  "%d clusters of %d cells, each of its own master" % (len(level.clusters), len(SPARES)))


def check_ties(level, checks):
    problems = []
    for cluster, members in level.clusters.items():
        for value, (suffix, pin) in TIES.items():
            name = cluster + "_" + value
            net = level.tie_nets.get(name)
            if net is None:
                problems.append("%s has no net %s" % (cluster, name))
                continue
            drivers = ["%s/%s" % (iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()
                       if iterm.getMTerm().getIoType() == "OUTPUT"]
            wanted = "%s_%s/%s" % (cluster, suffix, pin)
            if drivers != [wanted]:
                problems.append("%s is driven by %s, not %s alone" % (name, " ".join(drivers) or "nothing", wanted))
    for name in level.tie_nets:
        if TIE_NAME.match(name).group(1) not in level.clusters:
            problems.append("%s belongs to no cluster" % name)
    checks.report("ties", problems, "every cluster's one and zero nets driven by its own tiehi H and tielo L alone")


def check_inputs(level, checks):
    problems = []
    count = 0
    for spare in level.spares:
        if spare.name in level.used:
            continue
        own = (spare.cluster + "_one", spare.cluster + "_zero")
        for iterm in signal_pins(spare.inst, ("INPUT", "INOUT")):
            count += 1
            net = iterm.getNet()
            if net is None:
                problems.append("%s/%s is open" % (spare.name, iterm.getMTerm().getName()))
            elif net.getName() not in own:
                problems.append("%s/%s is on %s" % (spare.name, iterm.getMTerm().getName(), net.getName()))
    if count == 0:
        problems.append("no spare input found")
    checks.report("inputs", problems, "%d inputs of unused spares, each on its own cluster's one or zero net" % count)


def check_loads(level, checks):
    problems = []
    for name, net in level.tie_nets.items():
        cluster = TIE_NAME.match(name).group(1)
        members = {spare.name for spare in level.clusters.get(cluster, {}).values()}
        for iterm in net.getITerms():
            if iterm.getInst().getName() not in members:
                problems.append("%s carries %s/%s" % (name, iterm.getInst().getName(), iterm.getMTerm().getName()))
        for bterm in net.getBTerms():
            problems.append("%s carries the port %s" % (name, bterm.getName()))
    checks.report("loads", problems, "%d tie nets, carrying only their own cluster's pins" % len(level.tie_nets))


def check_outputs(level, checks):
    problems = []
    count = 0
    for spare in level.spares:
        if spare.kind in ("tiehi", "tielo") or spare.name in level.used:
            continue
        for iterm in signal_pins(spare.inst, ("OUTPUT",)):
            count += 1
            if iterm.getNet() is not None:
                problems.append("%s/%s is on %s" % (spare.name, iterm.getMTerm().getName(), iterm.getNet().getName()))
    checks.report("outputs", problems, "%d outputs of unused spares other than the ties', all open" % count)


def check_used(level, checks):
    # A spare that an ECO names as used must be joined to the logic: no input open or on a
    # tie net of its cluster, and an output with a load.
    problems = []
    spares = {spare.name: spare for spare in level.spares}
    for name in sorted(level.used):
        spare = spares.get(name)
        if spare is None:
            problems.append("%s is named as used but is no spare" % name)
            continue
        own = (spare.cluster + "_one", spare.cluster + "_zero")
        for iterm in signal_pins(spare.inst, ("INPUT", "INOUT")):
            net = iterm.getNet()
            if net is None:
                problems.append("%s/%s is open" % (name, iterm.getMTerm().getName()))
            elif net.getName() in own:
                problems.append("%s/%s is still on %s" % (name, iterm.getMTerm().getName(), net.getName()))
        for iterm in signal_pins(spare.inst, ("OUTPUT",)):
            net = iterm.getNet()
            loads = [other for other in (net.getITerms() if net else []) if other.getMTerm().getIoType() != "OUTPUT"]
            if net is None or not (loads or list(net.getBTerms())):
                problems.append("%s/%s drives no load" % (name, iterm.getMTerm().getName()))
    checks.report("used", problems, "%d spares used by an ECO, each joined to the logic" % len(level.used))


def check_dont_touch(level, checks):
    problems = ["%s has no dont_touch" % spare.name for spare in level.spares if not spare.inst.isDoNotTouch()]
    checks.report("dont_touch", problems, "%d spares, each with dont_touch" % len(level.spares))


def check_supplies(level, checks):
    problems = []
    for spare in level.spares:
        for iterm in spare.inst.getITerms():
            wanted = SUPPLIES.get(iterm.getMTerm().getSigType())
            if wanted is None:
                continue
            net = iterm.getNet()
            if net is None or net.getName() != wanted:
                problems.append("%s/%s is on %s, not %s" % (spare.name, iterm.getMTerm().getName(),
                                                              net.getName() if net else "nothing", wanted))
    checks.report("supplies", problems, "every supply pin of the spares on VDD or VSS")


def check_placement(level, checks):
    rows = collections.defaultdict(list)
    for row in level.block.getRows():
        x, y = row.getOrigin()
        end = x + row.getSpacing() * (row.getSiteCount() - 1) + row.getSite().getWidth()
        rows[y].append((x, end, row.getSpacing(), row.getOrient(), row.getSite().getHeight()))
    flipped = {"R0": ("R0", "MY"), "MX": ("MX", "R180"), "MY": ("MY", "R0"), "R180": ("R180", "MX")}

    # Collect every placed instance's box for the overlap test
    boxes = []
    names = []
    for inst in level.block.getInsts():
        if inst.getPlacementStatus() in ("NONE", "UNPLACED"):
            continue
        box = inst.getBBox()
        boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        names.append(inst.getName())
    boxes = numpy.array(boxes, dtype=numpy.int64).reshape(-1, 4)

    problems = []
    for spare in level.spares:
        inst = spare.inst
        status = inst.getPlacementStatus()
        if status not in PLACED:
            problems.append("%s is %s" % (spare.name, status))
            continue
        x, y = inst.getLocation()
        master = inst.getMaster()
        legal = any(start <= x and x + master.getWidth() <= end and (x - start) % pitch == 0
                    and inst.getOrient() in flipped.get(orient, ()) and master.getHeight() == height
                    for start, end, pitch, orient, height in rows.get(y, []))
        if not legal:
            problems.append("%s at (%.3f, %.3f) %s is not on a row's site"
                            % (spare.name, level.um(x), level.um(y), inst.getOrient()))
        box = inst.getBBox()
        overlap = numpy.nonzero((boxes[:, 0] < box.xMax()) & (box.xMin() < boxes[:, 2])
                                & (boxes[:, 1] < box.yMax()) & (box.yMin() < boxes[:, 3]))[0]
        others = [names[index] for index in overlap if names[index] != spare.name]
        if others:
            problems.append("%s overlaps %s" % (spare.name, " ".join(others[:3])))
    checks.report("placement", problems, "%d spares placed on row sites, overlapping no other cell" % len(level.spares))


def check_distance(level, checks, bound):
    say("measuring from %d standard cells to the nearest spare of each kind" % len(level.cells))
    if not level.cells:
        checks.report("distance", ["no standard cell to measure from"], "")
        return
    if level.unplaced_cells:
        checks.report("distance", ["%d standard cells are not placed, first %s"
                                   % (len(level.unplaced_cells), level.unplaced_cells[0])], "")
        return
    centres = level.centres()
    print("%-7s %6s %9s  %-30s %s" % ("kind", "spares", "worst_um", "at cell", "nearest spare"))
    results = []
    for kind in KINDS:
        spares = [spare for spare in level.spares if spare.kind == kind and spare.name not in level.used]
        if not spares:
            results.append((kind, "no %s spare" % kind, None))
            print("%-7s %6d %9s" % (kind, 0, "-"))
            continue
        targets = numpy.array([spare.centre for spare in spares], dtype=numpy.int64)
        distance, index = nearest(centres, targets)
        worst = int(distance.argmax())
        cell = level.cells[worst]
        spare = spares[int(index[worst])]
        value = level.um(int(distance[worst]))
        where = "%s (%.2f, %.2f)" % (cell.getName(), level.um(int(centres[worst, 0])), level.um(int(centres[worst, 1])))
        print("%-7s %6d %9.2f  %-30s %s" % (kind, len(spares), value, where, spare.name), flush=True)
        results.append((kind, "%.2f um from %s to %s" % (value, where, spare.name), value))
    print("")
    for kind, text, value in results:
        label = "distance " + kind
        if value is None:
            checks.report(label, [text], "")
        elif value > bound:
            checks.report(label, ["%s, over the bound of %g um" % (text, bound)], "")
        else:
            checks.report(label, [], "worst %s, within %g um" % (text, bound))


def check(arguments):
    say("reading %s" % arguments.database)
    _, block = read_block(arguments.database)
    level = Level(block)
    say("level %s: %d spares in %d clusters, %d standard cells"
        % (level.name, len(level.spares), len(level.clusters), len(level.cells)))
    if arguments.used:
        with open(arguments.used) as stream:
            level.used = {line.split()[0] for line in stream if line.strip() and not line.startswith("#")}
        say("%d spares named as used in %s" % (len(level.used), arguments.used))
    checks = Checks()

    # Find the spares by name
    checks.report("names", ["%s does not parse as spare_xNNN_yNNN_<kind>, _one or _zero" % name
                            for name in level.unparsed], "every instance and net named spare_* parses")
    if not level.spares:
        checks.report("found", ["no spare in %s" % arguments.database], "")
        say("FAIL: no spare to check, so no other check was run")
        sys.exit(1)
    checks.report("found", [], "%d spares in %d clusters" % (len(level.spares), len(level.clusters)))

    # Write the list and the level's figures
    write_list(level, arguments.list)
    say("list of spares: %s" % arguments.list)
    summarize(level)

    # Check cells, connections and places, then measure the distances
    check_clusters(level, checks)
    check_ties(level, checks)
    check_inputs(level, checks)
    check_loads(level, checks)
    check_outputs(level, checks)
    if arguments.used:
        check_used(level, checks)
    check_dont_touch(level, checks)
    check_supplies(level, checks)
    check_placement(level, checks)
    check_distance(level, checks, arguments.bound)

    total = len(checks.passed) + len(checks.failed)
    if checks.failed:
        say("FAIL: %d of %d checks failed (%s)" % (len(checks.failed), total, ", ".join(checks.failed)))
        sys.exit(1)
    say("PASS: all %d checks passed" % total)


# Planted faults

def middle(level):
    # Return the standard cell nearest the middle of the standard-cell area and the cluster
    # whose planned point is nearest that cell.
    centres = level.centres()
    point = (centres.min(axis=0) + centres.max(axis=0)) // 2
    cell = int((numpy.abs(centres - point).sum(axis=1)).argmin())
    x, y = level.um(int(centres[cell, 0])), level.um(int(centres[cell, 1]))
    cluster = min(level.clusters, key=lambda name: abs(name_point(name)[0] - x) + abs(name_point(name)[1] - y))
    return level.cells[cell], centres[cell], cluster


def name_point(cluster):
    match = re.match(r"spare_x(\d{3})_y(\d{3})$", cluster)
    return int(match.group(1)), int(match.group(2))


def remove_cluster(level, cluster):
    for value in TIES:
        net = level.tie_nets.get(cluster + "_" + value)
        if net is not None:
            net.setDoNotTouch(False)
    for spare in level.clusters[cluster].values():
        spare.inst.setDoNotTouch(False)
        odb.dbInst.destroy(spare.inst)
    for value in TIES:
        net = level.tie_nets.get(cluster + "_" + value)
        if net is not None:
            odb.dbNet.destroy(net)


def reconnect(iterm, net):
    # Lift dont_touch while the pin changes net and set it again after. odb aborts the
    # whole process (ODB-0370, ODB-0372) on a change to a dont_touch instance or net.
    inst = iterm.getInst()
    nets = [other for other in (iterm.getNet(), net) if other is not None]
    touched = [(other, other.isDoNotTouch()) for other in nets]
    touch = inst.isDoNotTouch()
    inst.setDoNotTouch(False)
    for other, _ in touched:
        other.setDoNotTouch(False)
    iterm.disconnect()
    if net is not None:
        iterm.connect(net)
    inst.setDoNotTouch(touch)
    for other, flag in touched:
        other.setDoNotTouch(flag)


def plant(arguments):
    say("reading %s" % arguments.database)
    db, block = read_block(arguments.database)
    level = Level(block)
    if not level.spares or not level.cells:
        sys.exit("spare_map: %s has no spare or no standard cell to plant a fault on" % arguments.database)
    cell, centre, cluster = middle(level)
    members = level.clusters[cluster]
    say("middle of the standard-cell area: %s at (%.2f, %.2f), nearest cluster %s"
        % (cell.getName(), level.um(int(centre[0])), level.um(int(centre[1])), cluster))
    fault = arguments.fault

    if fault == "hole":
        # Remove the middle cluster, then its neighbours nearest first until a kind's worst
        # distance exceeds the bound. One cluster alone can leave the worst distance as it
        # was, because on a rectangular grid a hole's centre is no farther from the next
        # cluster in x or y than a grid square's centre is from its corners.
        x, y = name_point(cluster)
        order = sorted(level.clusters,
                       key=lambda name: (abs(name_point(name)[0] - x) + abs(name_point(name)[1] - y), name))
        centres = level.centres()
        removed = []
        worst = 0
        for name in order[:-1]:
            removed.append(name)
            worst = 0
            for kind in KINDS:
                targets = numpy.array([spare.centre for spare in level.spares
                                       if spare.kind == kind and spare.cluster not in removed], dtype=numpy.int64)
                worst = max(worst, level.um(int(nearest(centres, targets)[0].max())))
            say("without %d clusters the worst distance is %.2f um" % (len(removed), worst))
            if worst > arguments.bound:
                break
        if worst <= arguments.bound:
            sys.exit("spare_map: no hole short of removing every cluster breaks the bound of %g um" % arguments.bound)
        for name in removed:
            remove_cluster(level, name)
        say("removed %d clusters: %s" % (len(removed), " ".join(removed)))
    elif fault == "none":
        for name in list(level.clusters):
            remove_cluster(level, name)
        say("removed all %d clusters" % len(level.clusters))
    elif fault == "foreign":
        # Move one input to the same value's net of the next cluster
        iterm = signal_pins(members["nand2_0"].inst, ("INPUT",))[0]
        value = iterm.getNet().getName().rsplit("_", 1)[1] if iterm.getNet() else "zero"
        x, y = name_point(cluster)
        other = min((name for name in level.clusters if name != cluster),
                    key=lambda name: abs(name_point(name)[0] - x) + abs(name_point(name)[1] - y))
        reconnect(iterm, level.tie_nets[other + "_" + value])
        say("moved %s/%s to %s_%s" % (members["nand2_0"].name, iterm.getMTerm().getName(), other, value))
    elif fault == "ground":
        iterm = signal_pins(members["aoi22"].inst, ("INPUT",))[-1]
        reconnect(iterm, block.findNet("VSS"))
        say("moved %s/%s to VSS" % (members["aoi22"].name, iterm.getMTerm().getName()))
    elif fault == "open":
        iterm = [pin for pin in signal_pins(members["flop"].inst, ("INPUT",)) if pin.getMTerm().getName() == "CLK"][0]
        reconnect(iterm, None)
        say("left %s/CLK open" % members["flop"].name)
    elif fault == "output":
        net = odb.dbNet.create(block, "planted_spare_load")
        iterm = signal_pins(members["inv_0"].inst, ("OUTPUT",))[0]
        reconnect(iterm, net)
        say("connected %s/%s to the new net planted_spare_load" % (members["inv_0"].name, iterm.getMTerm().getName()))
    elif fault == "untied":
        iterm = signal_pins(members["tiehi"].inst, ("OUTPUT",))[0]
        reconnect(iterm, None)
        say("took %s/H off %s_one" % (members["tiehi"].name, cluster))
    elif fault == "touch":
        members["flop"].inst.setDoNotTouch(False)
        say("cleared dont_touch of %s" % members["flop"].name)
    elif fault == "master":
        inst = members["inv_1"].inst
        inst.setDoNotTouch(False)
        if not inst.swapMaster(db.findMaster("INVx2_ASAP7_75t_SL")):
            sys.exit("spare_map: could not swap the master of %s" % inst.getName())
        inst.setDoNotTouch(True)
        say("swapped %s to INVx2_ASAP7_75t_SL" % inst.getName())
    elif fault == "missing":
        members["xor2"].inst.setDoNotTouch(False)
        for iterm in members["xor2"].inst.getITerms():
            if iterm.getNet() is not None:
                iterm.getNet().setDoNotTouch(False)
        odb.dbInst.destroy(members["xor2"].inst)
        say("removed %s" % members["xor2"].name)
    elif fault == "name":
        inst = members["buf"].inst
        name = cluster + "_buffer"
        inst.setDoNotTouch(False)
        inst.rename(name)
        inst.setDoNotTouch(True)
        say("renamed %s to %s" % (members["buf"].name, name))
    elif fault == "supply":
        iterm = [pin for pin in members["nor2_1"].inst.getITerms() if pin.getMTerm().getSigType() == "POWER"][0]
        reconnect(iterm, block.findNet("VSS"))
        say("moved %s/%s to VSS" % (members["nor2_1"].name, iterm.getMTerm().getName()))
    elif fault == "shift":
        # Move the cell half a site off the row's grid
        inst = members["oai21"].inst
        x, y = inst.getLocation()
        site = next(iter(block.getRows())).getSite().getWidth()
        inst.setDoNotTouch(False)
        inst.setLocation(x + site // 2, y)
        inst.setDoNotTouch(True)
        say("moved %s by half a site" % inst.getName())
    odb.write_db(db, arguments.output)
    say("planted fault %s written to %s" % (fault, arguments.output))


FAULTS = ["hole", "none", "foreign", "ground", "open", "output", "untied", "touch", "master", "missing",
          "name", "supply", "shift"]


def main():
    parser = argparse.ArgumentParser(prog="spare_map.py", description="Map and check the spare cells of a level.")
    commands = parser.add_subparsers(dest="command", required=True)
    checking = commands.add_parser("check", help="list the spares and check them")
    checking.add_argument("database")
    checking.add_argument("--list", required=True, help="list of spares to write")
    checking.add_argument("--bound", type=float, default=25.0, help="worst distance to a spare of each kind, um")
    checking.add_argument("--used", help="list of spares that an ECO has joined to the logic, one name a line")
    planting = commands.add_parser("plant", help="write a copy of the database with a planted fault")
    planting.add_argument("fault", choices=FAULTS)
    planting.add_argument("database")
    planting.add_argument("output")
    planting.add_argument("--bound", type=float, default=25.0, help="the bound that the hole must break, um")
    arguments = parser.parse_args()
    if arguments.command == "check":
        check(arguments)
    else:
        plant(arguments)


if __name__ == "__main__":
    main()
