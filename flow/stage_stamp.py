#!/usr/bin/env python3
"""Stage stamps for the flow"""

# Each flow step gets a SHA-256 of what it reads: the settings of config.mk and the make
# command line that the step uses, the hook scripts that they name, and for synthesis the
# RTL and constraints. The hash of a step includes the hash of the step before it. Before
# make runs, 'check' deletes the results from the first step whose hash has changed, and
# touches the results that are still valid in step order, so that make decides by content
# and not by the file times of a fresh checkout. After make, 'record' stamps every step
# whose results exist.

import argparse
import glob
import hashlib
import os
import re
import sys
import time

# Steps in flow order, each with the ORFS results that it writes.
STEPS = [
    ("synth", ["clock_period.txt", "1_1_yosys_canonicalize.rtlil", "1_2_yosys.v", "1_2_yosys.sdc",
               "1_synth.odb", "1_synth.sdc"]),
    ("floorplan", ["2_1_floorplan.odb", "2_1_floorplan.sdc"]),
    ("macro_place", ["2_2_floorplan_macro.odb"]),
    ("tapcell", ["2_3_floorplan_tapcell.odb"]),
    ("pdn", ["2_4_floorplan_pdn.odb", "2_floorplan.odb", "2_floorplan.sdc"]),
    ("global_place_skip_io", ["3_1_place_gp_skip_io.odb"]),
    ("io_placement", ["3_2_place_iop.odb"]),
    ("global_place", ["3_3_place_gp.odb"]),
    ("resize", ["3_4_place_resized.odb"]),
    ("detail_place", ["3_5_place_dp.odb", "3_place.odb", "3_place.sdc"]),
    ("cts", ["4_1_cts.odb", "4_cts.odb", "4_cts.sdc"]),
    ("global_route", ["5_1_grt.odb"]),
    ("detail_route", ["5_2_route.odb"]),
    ("fill_cells", ["5_3_fillcell.odb", "5_route.odb", "5_route.sdc"]),
    ("final", ["6_1_fill.odb", "6_1_fill.sdc", "log:6_report.log", "6_1_merged.gds", "6_final.odb",
               "6_final.gds", "6_final.v", "6_final.sdc"]),
]
STEP_NAMES = [name for name, _ in STEPS]

# The step that first reads each setting; any other setting counts from synthesis.
FIRST_READ = {
    "DIE_AREA": "floorplan", "CORE_AREA": "floorplan", "POST_FLOORPLAN_TCL": "floorplan",
    "PRE_FLOORPLAN_TCL": "floorplan",
    "MIN_ROUTING_LAYER": "floorplan", "MIN_CLK_ROUTING_LAYER": "floorplan",
    "MAX_ROUTING_LAYER": "floorplan", "TIE_SEPARATION": "floorplan",
    "MACRO_PLACEMENT_TCL": "macro_place", "MACRO_PLACE_HALO": "macro_place",
    "TAPCELL_TCL": "tapcell", "MACRO_ROWS_HALO_X": "tapcell", "MACRO_ROWS_HALO_Y": "tapcell",
    "PDN_TCL": "pdn",
    "PLACE_DENSITY": "global_place_skip_io", "SCAN_CHAINS": "global_place_skip_io",
    "POST_GLOBAL_PLACE_SKIP_IO_TCL": "global_place_skip_io",
    "PRE_IO_PLACEMENT_TCL": "io_placement", "IO_PLACER_H": "io_placement",
    "IO_PLACER_V": "io_placement", "PLACE_PINS_ARGS": "io_placement",
    "GPL_TIMING_DRIVEN": "global_place", "GPL_ROUTABILITY_DRIVEN": "global_place",
    "GLOBAL_PLACEMENT_ARGS": "global_place", "BUFFER_PORTS_ARGS": "global_place",
    "POST_GLOBAL_PLACE_TCL": "global_place",
    "POST_RESIZE_TCL": "resize", "SLEW_MARGIN": "resize", "CAP_MARGIN": "resize",
    "DETAIL_PLACEMENT_ARGS": "detail_place", "POST_DETAIL_PLACE_TCL": "detail_place",
    "PRE_CTS_TCL": "cts", "POST_CTS_TCL": "cts", "CTS_ARGS": "cts", "CTS_BUF_LIST": "cts",
    "CTS_BUF_DISTANCE": "cts", "CTS_CLUSTER_SIZE": "cts", "CTS_CLUSTER_DIAMETER": "cts",
    "SKIP_CTS_REPAIR_TIMING": "cts", "HOLD_SLACK_MARGIN": "cts", "SETUP_SLACK_MARGIN": "cts",
    "FLOW_SDC": "cts", "CLOCK_TREE_TCL": "cts", "TOP_PARTITION_LATENCY_PS": "cts",
    "PRE_GLOBAL_ROUTE_TCL": "global_route", "POST_GLOBAL_ROUTE_TCL": "global_route",
    "FASTROUTE_TCL": "global_route", "GLOBAL_ROUTE_ARGS": "global_route",
    "SKIP_INCREMENTAL_REPAIR": "global_route", "SKIP_ANTENNA_REPAIR": "global_route",
    "PRE_DETAIL_ROUTE_TCL": "detail_route", "POST_DETAIL_ROUTE_TCL": "detail_route",
    "DETAILED_ROUTE_ARGS": "detail_route", "DETAILED_ROUTE_END_ITERATION": "detail_route",
    "FILL_CELLS": "fill_cells", "GDS_ALLOW_EMPTY": "final", "ADDITIONAL_GDS": "final", "PRE_FINAL_REPORT_TCL": "final",
    "PRE_DENSITY_FILL_TCL": "final", "USE_FILL": "final",
}

# Settings that name the flow's own folders or thread count, or that only the timing views
# read; they change no result of the flow's steps.
IGNORED = {"WORK_HOME", "NUM_CORES", "PROJECT_ROOT", "DESIGN_CONFIG", "TC_LIB_FILES"}


def read_settings(config):
    """Return {name: text} of the export lines of a make fragment, joined over backslashes."""
    settings = {}
    text = open(config).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*([?+:]?=)\s*(.*)$", line)
        if not match:
            continue
        name, operator, value = match.groups()
        value = value.strip()
        if operator == "+=" and name in settings:
            settings[name] += " " + value
        elif operator != "?=" or name not in settings:
            settings[name] = value
    return settings


def expand(value, root):
    """Replace the project root and the wildcards that the fragments use."""
    value = value.replace("$(PROJECT_ROOT)", root)
    wildcard = re.search(r"\$\(sort \$\(wildcard ([^)]+)\)\)", value)
    if wildcard:
        files = sorted(set().union(*(glob.glob(pattern) for pattern in wildcard.group(1).split())))
        value = value.replace(wildcard.group(0), " ".join(files))
    exclusion = re.search(r"\$\(filter-out ([^,]+),([^)]*)\)", value)
    if exclusion:
        pattern = re.escape(exclusion.group(1)).replace("%", ".*")
        kept = [word for word in exclusion.group(2).split() if not re.fullmatch(pattern, word)]
        value = value.replace(exclusion.group(0), " ".join(kept))
    return value


def sourced_files(path, root):
    """Return the file and every file that it sources, as Tcl 'source' lines name them."""
    found = [path]
    if not path.endswith((".tcl", ".sdc")):
        return found
    for line in open(path):
        match = re.match(r"\s*source\s+(\S+)", line)
        if match:
            name = match.group(1).replace("$::env(PROJECT_ROOT)", root)
            if os.path.isfile(name) and name not in found:
                found += sourced_files(name, root)
    return found


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def step_hashes(args):
    """Hash each step from its own settings and files and the step before it."""
    root = os.path.abspath(args.root)
    settings = read_settings(args.config)
    for assignment in args.setting:
        name, _, value = assignment.partition("=")
        settings[name] = value
    inputs = {name: [] for name in STEP_NAMES}
    for name in sorted(settings):
        if name in IGNORED:
            continue
        step = FIRST_READ.get(name, "synth")
        value = expand(settings[name], root)
        inputs[step].append(f"{name}={settings[name]}")
        for word in value.split():
            if word.startswith(root) and os.path.isfile(word):
                for path in sourced_files(word, root):
                    inputs[step].append(f"{os.path.relpath(path, root)}:{file_digest(path)}")
    for path in args.file:
        inputs["synth"].append(f"{os.path.relpath(path, root)}:{file_digest(path)}")
    hashes = {}
    previous = ""
    for name in STEP_NAMES:
        digest = hashlib.sha256((previous + "\n" + "\n".join(inputs[name])).encode())
        previous = hashes[name] = digest.hexdigest()
    return hashes


def stamp_path(args, step):
    return os.path.join(args.stamps, step + ".sha256")


def result_path(args, result):
    """Return the path of a step's result; 'log:' names a log that ORFS makes a target."""
    if result.startswith("log:"):
        return os.path.join(args.results.replace("/results/", "/logs/"), result[4:])
    return os.path.join(args.results, result)


def check(args):
    hashes = step_hashes(args)
    valid = True
    now = time.time()
    for index, (step, results) in enumerate(STEPS):
        paths = [result_path(args, result) for result in results]
        stamp = stamp_path(args, step)
        recorded = open(stamp).read().strip() if os.path.isfile(stamp) else ""
        if valid and recorded == hashes[step] and all(os.path.isfile(path) for path in paths):
            for path in paths:
                os.utime(path, (now + index, now + index))
            continue
        if valid:
            built = any(os.path.isfile(path) for path in paths)
            reason = "changed inputs" if recorded else "no stamp" if built else "not built yet"
            print(f"stage_stamp: {args.level} restarts at {step} ({reason})")
            valid = False
        for path in paths:
            if os.path.isfile(path):
                os.remove(path)
        if os.path.isfile(stamp):
            os.remove(stamp)
    if valid:
        print(f"stage_stamp: {args.level} is up to date through {STEP_NAMES[-1]}")


def record(args):
    hashes = step_hashes(args)
    os.makedirs(args.stamps, exist_ok=True)
    last = None
    for step, results in STEPS:
        if not all(os.path.isfile(result_path(args, result)) for result in results):
            break
        with open(stamp_path(args, step), "w") as stream:
            stream.write(hashes[step] + "\n")
        last = step
    print(f"stage_stamp: {args.level} stamped through {last}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["check", "record"])
    parser.add_argument("--level", required=True)
    parser.add_argument("--root", required=True, help="project root")
    parser.add_argument("--config", required=True, help="the level's config.mk")
    parser.add_argument("--results", required=True, help="ORFS results folder")
    parser.add_argument("--stamps", required=True, help="folder for the stamps")
    parser.add_argument("--setting", action="append", default=[], help="NAME=VALUE from make's command line")
    parser.add_argument("--file", action="append", default=[], help="another file that synthesis reads")
    args = parser.parse_args()
    if args.action == "check":
        check(args)
    else:
        record(args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
