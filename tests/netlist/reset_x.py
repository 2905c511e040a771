#!/usr/bin/env python3
"""Four-state reset of a netlist"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cells import (clean, fail, main_guard, masters, read_netlist, say, tie_pin, top_module,
                   write_library)

# Clock, reset and minimum reset length in cycles of each domain
DOMAINS = {"clk": ("rst_n", 16), "core_clk": ("core_rst_n", 16), "fabric_clk": ("fabric_rst_n", 8)}
HALF_PERIODS = {"clk": 0.556, "core_clk": 0.556, "fabric_clk": 1.0}
CONTROL = re.compile(r"(valid|ready|head|hreadyout|hresp)$")
HIGH_INPUTS = re.compile(r"ready$")


def domain_of(port, clocks):
    if port.startswith("ahb_") and "fabric_clk" in clocks:
        return "fabric_clk"
    return "clk" if "clk" in clocks else "core_clk"


# Deliberately bad copy: the reset branch of one output register tied inactive

def tie_reset(path, copy, module, output, reset):
    drivers, loads = {}, {}
    for master, name, pins in module.instances:
        for pin, connection in pins.items():
            if connection.strip().startswith("{"):
                continue
            if pin in ("Y", "QN", "H", "L", "GCLK"):
                drivers[clean(connection)] = (master, name, pins)
            else:
                loads.setdefault(clean(connection), []).append((master, name, pins, pin))

    # Follow the reset through buffers to its register, then on to every register it clears.
    released = {}
    frontier = [(reset, 1, False)]
    while frontier:
        current, value, registered = frontier.pop()
        if registered:
            released[current] = value
        for master, name, pins, pin in loads.get(current, []):
            if re.match(r"(BUF|HB)", master):
                frontier.append((clean(pins["Y"]), value, registered))
            elif master.startswith("INV"):
                frontier.append((clean(pins["Y"]), 1 - value, registered))
            elif master.startswith("SDFH") and pin == "D" and not registered:
                frontier.append((clean(pins["QN"]), 1 - value, True))
    if not released:
        fail(f"no reset register found behind {reset}")

    # Find the register behind the output.
    current = output
    while True:
        master, name, pins = drivers.get(current, (None, None, None))
        if master is None:
            fail(f"output {output} is not driven by a cell")
        if master.startswith("SDFH"):
            break
        if not re.match(r"(BUF|HB|INV)", master):
            fail(f"output {output} is driven by {master}, not by a register")
        current = clean(pins["A"])
    register = name

    # Tie the nearest reset input in the register's next-state logic to its released value.
    frontier = [clean(pins["D"])]
    for _ in range(8):
        following = []
        for current in frontier:
            master, name, pins = drivers.get(current, (None, None, None))
            if master is None or re.match(r"(SDF|DFF|ICG|TIE)", master):
                continue
            for pin, connection in pins.items():
                if pin == "Y":
                    continue
                if clean(connection) in released:
                    tie_branch(path, copy, drivers, loads, released, clean(connection), register,
                               output)
                    return
                following.append(clean(connection))
        frontier = following
    fail(f"no reset input found in the next-state logic of {register}")


def tie_branch(path, copy, drivers, loads, released, branch, register, output):
    # Tie the buffer that drives the register's reset branch, so that every register on the
    # branch loses its reset. Tying the one gate input in front of upd_valid's register is not
    # enough, because its next state is already 0 while the registers feeding it are in reset.
    master, name, pins = drivers[branch]
    if not re.match(r"(BUF|HB|INV)", master):
        fail(f"reset branch {branch} of {register} is driven by {master}")
    value = released[clean(pins["A"])]
    with open(path) as handle:
        text = tie_pin(handle.read(), name, "A", value)
    with open(copy, "w") as handle:
        handle.write(text)
    say(f"bad copy: {name}/A ({master}), the reset branch of {register} (drives {output}) "
        f"and {len(loads.get(branch, [])) - 1} more loads, tied to {value} in {copy}")


# Testbench

def write_testbench(path, top, outputs, cycles):
    clocks = [port for port in top.ports if port in DOMAINS]
    lines = ["`timescale 1ns/1ps", "module reset_x_tb;"]
    connections = []
    for port, kind in top.ports.items():
        width = top.widths.get(port, 1)
        if kind != "input":
            lines.append(f"  wire [{width - 1}:0] {port};")
        else:
            value = "'1" if HIGH_INPUTS.search(port) else "'0"
            lines.append(f"  logic [{width - 1}:0] {port} = {value};")
        connections.append(f".{port}({port})")
    lines.append(f"  {top.name} dut ({', '.join(connections)});")
    lines.append("  integer log_file;")
    lines.append('  initial log_file = $fopen("reset_x.log", "w");')

    # Start the clocks apart, so that no two edges meet.
    for offset, clock in enumerate(clocks):
        reset, length = DOMAINS[clock]
        watched = [port for port in outputs if outputs[port] == clock]
        values = ", ".join(watched) if watched else "1'b0"
        lines += [
            f"  integer {clock}_cycle = -{length};",
            f"  initial begin #{0.3 * offset:.1f}; "
            f"forever #{HALF_PERIODS[clock]} {clock} = ~{clock}; end",
            f"  initial begin repeat ({length}) @(posedge {clock}); #0.2 {reset} = 1; end",
            f"  always @(posedge {clock}) begin",
            f'    $fdisplay(log_file, "{clock} %0d %b", {clock}_cycle, {{{values}}});',
            f"    {clock}_cycle = {clock}_cycle + 1;",
            f'    if ({clock}_cycle % 8 == 0) $display("reset: {clock} cycle %0d", {clock}_cycle);',
            "  end",
        ]
    finished = " && ".join(f"{clock}_cycle > {cycles}" for clock in clocks)
    lines += [f"  always #1 if ({finished}) begin $fclose(log_file); $finish; end", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run(command, log, cwd, timeout):
    say(f"run: {' '.join(command[:3])} ... (log {log})")
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=cwd, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        deadline = time.time() + timeout
        for line in process.stdout:
            handle.write(line)
            if line.startswith("reset:"):
                say(line.rstrip())
            if time.time() > deadline:
                process.kill()
                fail(f"{command[0]} ran over {timeout} s")
        process.wait()
    if process.returncode != 0:
        fail(f"{command[0]} ended with code {process.returncode}, see {log}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--partition", help="partition netlist, for a top level netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--cycles", type=int, default=40, help="checked cycles after release")
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--tie-reset", metavar="OUTPUT",
                        help="tie off the reset of this output's register in a copy")
    args = parser.parse_args()
    start = time.time()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)

    # Read the level and the partition below it.
    say(f"read: {args.netlist}")
    sources = [os.path.abspath(args.netlist)]
    modules = read_netlist(args.netlist)
    top = top_module(modules)
    if args.tie_reset:
        clock = "clk" if "clk" in top.ports else "core_clk"
        copy = os.path.join(args.work, "bad_" + os.path.basename(args.netlist))
        tie_reset(args.netlist, copy, top, args.tie_reset, DOMAINS[clock][0])
        sources[0] = copy
    if args.partition:
        say(f"read: {args.partition}")
        modules.update(read_netlist(args.partition))
        sources.append(os.path.abspath(args.partition))
    if "update_partition" in masters(modules):
        fail("update_partition is a black box here, give its netlist with --partition")

    clocks = [port for port in top.ports if port in DOMAINS]
    if not clocks:
        fail(f"{top.name} has no known clock")
    outputs = {port: domain_of(port, clocks) for port, kind in top.ports.items()
               if kind == "output" and port not in top.widths and CONTROL.search(port)}
    if not outputs:
        fail(f"{top.name} has no control outputs")
    for clock in clocks:
        reset, length = DOMAINS[clock]
        watched = [port for port in outputs if outputs[port] == clock]
        say(f"domain {clock}: {reset} low for {length} cycles, then {args.cycles} cycles checked "
            f"on {', '.join(watched) or 'no output'}")

    # Build and run the simulation.
    library = os.path.join(args.work, "cells.v")
    write_library(masters(modules), library, "kit")
    bench = os.path.join(args.work, "reset_x_tb.sv")
    write_testbench(bench, top, outputs, args.cycles)
    files = [bench, library] + sources
    if "fakeregfile_128x64" in masters(modules):
        files.append(os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                  "../../rtl/macros/fakeregfile_128x64.sv"))
    build_start = time.time()
    run(["iverilog", "-g2012", "-o", "reset_x.vvp", "-s", "reset_x_tb"] + files,
        os.path.join(args.work, "iverilog.log"), args.work, args.timeout)
    say(f"build: {time.time() - build_start:.0f} s")
    sim_start = time.time()
    run(["vvp", "-n", "reset_x.vvp"], os.path.join(args.work, "sim.log"), args.work, args.timeout)
    say(f"simulation: {time.time() - sim_start:.0f} s")

    # Find the first known sample of each output and any unknown one after release.
    samples = {clock: [] for clock in clocks}
    with open(os.path.join(args.work, "reset_x.log")) as handle:
        for line in handle:
            match = re.fullmatch(r"(\w+) (-?\d+) ([01xz]+)\n", line)
            if not match or match.group(1) not in samples:
                fail(f"reset_x.log: line not understood: {line.strip()}")
            samples[match.group(1)].append((int(match.group(2)), match.group(3)))
    failures = []
    for clock in clocks:
        watched = [port for port in outputs if outputs[port] == clock]
        after = [(cycle, bits) for cycle, bits in samples[clock] if 0 <= cycle < args.cycles]
        if len(after) < args.cycles:
            failures.append(f"{clock}: {len(after)} of {args.cycles} cycles after release sampled")
        for index, port in enumerate(watched):
            values = [(cycle, bits[index]) for cycle, bits in samples[clock]]
            known = [cycle for cycle, bit in values if bit in "01"]
            unknown = [cycle for cycle, bit in values if bit in "xz" and 0 <= cycle < args.cycles]
            first = f"known from cycle {known[0]}" if known else "never known"
            if unknown:
                failures.append(f"{port}: X or Z in {len(unknown)} cycles after release, "
                                f"first at cycle {unknown[0]}")
                say(f"check: {port}: FAIL {first}, unknown in cycles {unknown[0]} to {unknown[-1]}")
            else:
                settled = [bit for cycle, bit in values if 0 <= cycle < args.cycles]
                say(f"check: {port}: PASS {first}, value {''.join(sorted(set(settled)))} "
                    f"after release")

    say(f"time: {time.time() - start:.0f} s")
    if failures:
        for failure in failures:
            say(f"FAIL {failure}")
        return 1
    say(f"PASS reset of {top.name}: {len(outputs)} control outputs known for {args.cycles} "
        f"cycles after release")
    return 0


if __name__ == "__main__":
    main_guard(main)
