#!/usr/bin/env python3
"""Testbench runs outside sign-off"""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PARTITION = "rtl/update_partition.sv"
LANES_DEFAULT = "parameter int LANES = 1"

WARNINGS = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
            "-Wno-TIMESCALEMOD", "-Wno-ZERODLY"]


def say(text):
    print(text, flush=True)


def design():
    with open(os.path.join(ROOT, "design.json")) as handle:
        return json.load(handle)


def partition_copy(work, lanes):
    """The partition's RTL with another module default for LANES, written into the work folder.

    The RTL is frozen and the bench may not override parameters, so a changed copy of the
    one file stands in for it. Exactly one default must be replaced.
    """
    with open(os.path.join(ROOT, PARTITION)) as handle:
        text = handle.read()
    if text.count(LANES_DEFAULT) != 1:
        raise SystemExit("run_bench: %s does not hold exactly one '%s'" % (PARTITION, LANES_DEFAULT))
    path = os.path.join(work, "update_partition_lanes%d.sv" % lanes)
    with open(path, "w") as handle:
        handle.write(text.replace(LANES_DEFAULT, "parameter int LANES = %d" % lanes))
    return path


def build(work, lanes, jobs, top=None, extra=()):
    spec = design()
    files = sorted(os.path.join("rtl/macros", name) for name in os.listdir(os.path.join(ROOT, "rtl/macros")))
    for name in spec["files"]:
        if name == PARTITION and lanes != 1:
            name = os.path.relpath(partition_copy(work, lanes), ROOT)
        files.append(name)
    files += spec["bench"]["files"] + list(extra)
    objects = os.path.join(work, "obj")
    command = (["verilator", "--binary", "--timing", "--timescale", spec["bench"].get("timescale", "1ns/1ps")]
               + WARNINGS + ["--x-initial", "unique", "--x-assign", "unique", "-j", str(jobs),
                             "--Mdir", objects, "--top-module", top or spec["bench"]["top"], "-o", "bench",
                             "-CFLAGS", "-O1"]
               + ["-I" + os.path.join(ROOT, d) for d in spec["inc"]] + files)
    say("bench: building at LANES = %d in %s" % (lanes, objects))
    start = time.time()
    with open(os.path.join(work, "build.log"), "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise SystemExit("bench: the build failed, see %s" % os.path.join(work, "build.log"))
    say("bench: built in %.0f s" % (time.time() - start))
    return os.path.join(objects, "bench")


def run_name(plusargs):
    return ",".join(arg.lstrip("+") for arg in plusargs.split())


def run(binary, work, plusargs, period_ns, timeout):
    name = run_name(plusargs)
    log_path = os.path.join(work, "run.%s.log" % name)
    command = [binary, "+verilator+seed+1"] + plusargs.split() + ["+period_ns=%s" % period_ns]
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
    seconds = time.time() - start
    with open(log_path) as handle:
        lines = handle.read().splitlines()
    text = [line for line in lines if not line.startswith("- ")]
    if code is None:
        verdict = "FAIL (no end after %d s)" % timeout
    elif any("BENCH FAIL" in line for line in text):
        verdict = "FAIL: " + next(line for line in text if "BENCH FAIL" in line)
    elif any(re.search(r"%Error|Assertion failed|%Fatal", line) for line in text):
        verdict = "FAIL: " + next(line for line in text if re.search(r"%Error|Assertion failed|%Fatal", line))
    elif code != 0 or not text or text[-1].strip() != "BENCH PASS":
        verdict = "FAIL (exit %s, no BENCH PASS at the end)" % code
    else:
        verdict = "PASS"
    figures = {m.group(1): m.group(2) for m in (re.match(r"FIGURE (\S+) (\S+)", line) for line in text) if m}
    block = [line for line in text if line.startswith("isolated row latency")]
    phase = None
    for line in text:
        if line.startswith("phase "):
            phase = line.split()[1]
        elif line.startswith("block:"):
            block.append(("phase %s, " % phase if phase else "") + line)
    block += [line for line in text if line.startswith("counters:")][-1:]
    cycles = [line for line in text if "rows checked in" in line]
    return dict(name=name, verdict=verdict, seconds=seconds, figures=figures, block=block,
                cycles=cycles[-1] if cycles else "", log=log_path)


def main(argv=None):
    parser = argparse.ArgumentParser(description="build the testbench and run it outside sign-off")
    parser.add_argument("--work", required=True)
    parser.add_argument("--lanes", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--run", action="append", help="plusargs of a run (default: every run of design.json)")
    parser.add_argument("--also", action="append", default=[], help="plusargs of a further run")
    parser.add_argument("--limit", action="append", default=[],
                        help="FIGURE=VALUE, a bound on a figure that every run printing it must meet")
    parser.add_argument("--top", help="another top module that wraps the testbench")
    parser.add_argument("--extra", action="append", default=[], help="a further source file")
    parser.add_argument("--miss", action="append", default=[],
                        help="NAME: REASON, a run (test=NAME) or a figure of a run (test=NAME/FIGURE) "
                             "that is a listed miss: it is run and reported, and its failure does not "
                             "fail the target, while its passing does")
    args = parser.parse_args(argv)

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    binary = build(work, args.lanes, args.jobs, args.top, args.extra)
    spec = design()
    period_ns = spec["clocks"][0]["period_ns"]
    runs = (args.run or spec["bench"]["plusargs"]) + args.also
    misses = dict((part.strip() for part in item.split(":", 1)) for item in args.miss)
    limits = {key: float(value) for key, value in (item.split("=") for item in args.limit)}

    say("bench: %d runs at LANES = %d, %d at a time" % (len(runs), args.lanes, args.jobs))
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run, binary, work, plusargs, period_ns, args.timeout) for plusargs in runs]
        for future in concurrent.futures.as_completed(futures):
            result = future.result()
            say("bench: %-18s %s (%.1f s)" % (result["name"], result["verdict"], result["seconds"]))
            results.append(result)

    # summary in the order of the runs
    order = {run_name(plusargs): n for n, plusargs in enumerate(runs)}
    results.sort(key=lambda r: order[r["name"]])
    say("")
    say("bench: summary at LANES = %d" % args.lanes)
    failed = []
    seen = set()

    def judge(name, passed):
        seen.add(name)
        listed = name in misses
        if passed and not listed:
            return "PASS"
        if passed:
            failed.append(name)
            return "PASS, but listed as a miss (%s): remove it from the list" % misses[name]
        if listed:
            return "MISS (listed: %s)" % misses[name]
        failed.append(name)
        return "FAIL"

    for result in results:
        name = result["name"]
        passed = result["verdict"] == "PASS"
        say("  %-18s %s" % (name, judge(name, passed)))
        if not passed:
            say("      %s" % result["verdict"])
        if result["cycles"]:
            say("      %s, %.1f s" % (result["cycles"], result["seconds"]))
        for line in result["block"]:
            say("      %s" % line)
        for key, value in sorted(result["figures"].items()):
            say("      FIGURE %s %s" % (key, value))
        for key, bound in sorted(limits.items()):
            if key in result["figures"]:
                figure = "%s/%s" % (name, key)
                met = float(result["figures"][key]) <= bound
                say("      %s %s against at most %g: %s" % (key, result["figures"][key], bound,
                                                            judge(figure, met)))
    unknown = sorted(set(misses) - seen)
    for name in unknown:
        say("  %-18s listed as a miss but not run" % name)
    if failed or unknown:
        say("bench: FAIL at LANES = %d: %s" % (args.lanes, " ".join(failed + unknown)))
        return 1
    listed = sorted(misses)
    say("bench: PASS at LANES = %d%s" % (args.lanes, " with listed misses: " + " ".join(listed) if listed else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
