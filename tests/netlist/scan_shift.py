#!/usr/bin/env python3
"""Scan shift through every chain of a netlist"""

import argparse
import fnmatch
import os
import random
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cells import (Failure, clean, fail, main_guard, masters, read_netlist, say, split_bus,
                   tie_pin, top_module, write_library)

OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN"}
PASS_CELLS = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERT_CELLS = re.compile(r"^(INV|CKINV)")


# Chain tracing from scan_out back to scan_in

class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.drivers = {}
        self.memo = {}

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for master, name, pins in module.instances:
            child = self.modules.get(master)
            for pin, net in pins.items():
                if child is not None:
                    if child.ports.get(pin) != "output":
                        continue
                    for bit, item in zip(child.bits(pin), split_bus(net, len(child.bits(pin)))):
                        drivers[clean(item)] = (master, name, pins, bit)
                elif pin in OUTPUT_PINS:
                    drivers[clean(net)] = (master, name, pins, pin)
        self.drivers[module.name] = drivers
        return drivers

    def connection(self, master, pins, bit):
        child = self.modules.get(master)
        port = bit.split("[")[0]
        if child is None:
            return clean(pins.get(port, ""))
        items = split_bus(pins[port], len(child.bits(port)))
        return clean(items[child.bits(port).index(bit)])

    def trace(self, module, net):
        """Flops, inversion parity, scan_in bit reached and flop names from net back."""
        key = (module.name, net)
        if key in self.memo:
            return self.memo[key]
        drivers = self.driver_map(module)
        flops, parity, names = 0, 0, []
        for _ in range(1_000_000):
            if re.fullmatch(r"scan_in\[\d+\]", net) and module.ports.get("scan_in") == "input":
                result = (flops, parity, net, names)
                self.memo[key] = result
                return result
            if re.fullmatch(r"\d*'[bh][0-9a-fA-F]+", net):
                fail(f"{module.name}: chain tied to {net} (after {flops} flops)")
            if net not in drivers:
                fail(f"{module.name}: chain net {net} has no driver (after {flops} flops)")
            master, name, pins, pin = drivers[net]
            if master in self.modules:
                inner, inner_parity, inner_port, inner_names = self.trace(self.modules[master], pin)
                flops += inner
                parity ^= inner_parity
                names += [f"{name}/{flop}" for flop in inner_names]
                net = self.connection(master, pins, inner_port)
            elif master.startswith("SDFH"):
                flops += 1
                parity ^= 1
                names.append(name)
                net = clean(pins["SI"])
            elif PASS_CELLS.match(master):
                net = clean(pins["A"])
            elif INVERT_CELLS.match(master):
                parity ^= 1
                net = clean(pins["A"])
            else:
                fail(f"{module.name}: chain net {net} is driven by {master} {name} "
                     f"(after {flops} flops)")
        fail(f"{module.name}: chain from {net} does not end")


def scan_flops(modules, module, spares=None):
    # Count the scan flops below module, and the spare ones apart: a spare flop is on no chain
    count, spare = 0, 0
    for master, name, _ in module.instances:
        if master in modules:
            inner, inner_spare = scan_flops(modules, modules[master], spares)
            count += inner
            spare += inner_spare
        elif master.startswith("SDFH"):
            if spares and fnmatch.fnmatchcase(name, spares):
                spare += 1
            else:
                count += 1
    return count, spare


# Deliberately broken copy: one flop's SI tied low

def break_chain(path, copy, tracer, top, bit):
    flops, _, _, names = tracer.trace(top, f"scan_out[{bit}]")
    victim = names[flops // 2]
    if "/" in victim:
        fail(f"chain {bit} breaks inside a partition, give the partition netlist alone")
    with open(path) as handle:
        text = tie_pin(handle.read(), victim, "SI", 0)
    with open(copy, "w") as handle:
        handle.write(text)
    say(f"broken copy: SI of {victim}, flop {flops // 2 + 1} of {flops} on chain {bit}, "
        f"tied low in {copy}")


# Testbench

def write_testbench(path, top, chains, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for port, kind in top.ports.items():
        width = top.widths.get(port, 1)
        if kind == "input":
            value = "'1" if port.endswith("rst_n") or port in ("scan_en", "test_mode") else "'0"
            lines.append(f"  logic [{width - 1}:0] {port} = {value};")
        else:
            lines.append(f"  wire [{width - 1}:0] {port};")
        connections.append(f".{port}({port})")
    clocks = [port for port in top.ports if port in ("clk", "core_clk", "fabric_clk")]
    width = top.widths["scan_in"]
    lines += [
        f"  {top.name} dut ({', '.join(connections)});",
        f"  logic [{width - 1}:0] pattern [{cycles}];",
        "  integer out_file;",
        "  initial begin",
        '    $readmemb("pattern.mem", pattern);',
        '    out_file = $fopen("scan_out.txt", "w");',
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      #1 $fdisplay(out_file, \"%b\", scan_out);",
        "      scan_in = pattern[cycle];",
        f"      #4 {'; '.join(f'{clock} = 1' for clock in clocks)};",
        f"      #5 {'; '.join(f'{clock} = 0' for clock in clocks)};",
        "      if (cycle % 2000 == 1999) $display(\"shift: %0d cycles\", cycle + 1);",
        "    end",
        "    $fclose(out_file);",
        f"    $display(\"shift: done, {cycles} cycles\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run(command, log, cwd):
    say(f"run: {' '.join(command[:3])} ... (log {log})")
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=cwd, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            handle.write(line)
            if line.startswith("shift:"):
                say(line.rstrip())
        process.wait()
    if process.returncode != 0:
        fail(f"{command[0]} ended with code {process.returncode}, see {log}")


def measure(inputs, outputs, margin):
    """Smallest delay and polarity at which outputs repeat inputs to the end."""
    count = len(inputs)
    flipped = inputs.translate(str.maketrans("01", "10"))
    for delay in range(count - margin + 1):
        window = outputs[delay:]
        if window == inputs[:count - delay]:
            return delay, 0
        if window == flipped[:count - delay]:
            return delay, 1
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--partition", help="partition netlist, for a top level netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--spares", metavar="GLOB",
                        help="instance names of spare scan flops, which belong to no chain")
    parser.add_argument("--break-chain", type=int, metavar="BIT",
                        help="tie off one SI on this chain in a copy and expect the check to fail")
    args = parser.parse_args()
    start = time.time()

    if shutil.which("verilator") is None:
        fail("verilator is not on PATH")
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)

    # Read the level and the partition below it.
    say(f"read: {args.netlist}")
    modules = read_netlist(args.netlist)
    top = top_module(modules)
    sources = [os.path.abspath(args.netlist)]
    if args.partition:
        say(f"read: {args.partition}")
        modules.update(read_netlist(args.partition))
        sources.append(os.path.abspath(args.partition))
    tracer = Tracer(modules)
    if "update_partition" in masters(modules):
        fail("update_partition is a black box here, give its netlist with --partition")

    if args.break_chain is not None:
        copy = os.path.join(args.work, "broken_" + os.path.basename(args.netlist))
        break_chain(args.netlist, copy, tracer, top, args.break_chain)
        modules = read_netlist(copy)
        if args.partition:
            modules.update(read_netlist(args.partition))
        top = top_module(modules)
        tracer = Tracer(modules)
        sources[0] = os.path.abspath(copy)

    # Trace every chain from its scan_out.
    chains = top.widths.get("scan_in")
    if chains is None or top.widths.get("scan_out") != chains:
        fail(f"{top.name} has no scan_in and scan_out buses of one width")
    traced = {}
    failures = []
    for bit in range(chains):
        try:
            flops, parity, start_bit, _ = tracer.trace(top, f"scan_out[{bit}]")
        except Failure as error:
            failures.append(f"chain {bit}: trace failed: {error}")
            say(f"trace: chain {bit}: FAIL {error}")
            continue
        if start_bit != f"scan_in[{bit}]":
            failures.append(f"chain {bit}: starts at {start_bit}")
        traced[bit] = (flops, parity)
        say(f"trace: chain {bit}: {flops} flops from {start_bit}, "
            f"{'inverting' if parity else 'not inverting'}")
    total, spare = scan_flops(modules, top, args.spares)
    on_chains = sum(flops for flops, _ in traced.values())
    say(f"trace: {on_chains} of {total} scan flops on traced chains")
    if args.spares:
        say(f"trace: {spare} spare scan flops ({args.spares}) left out")
        if not spare:
            failures.append(f"no spare scan flop matches {args.spares}")
    if not failures and on_chains != total:
        failures.append(f"{total - on_chains} scan flops are on no chain")

    # Shift long enough to fill the longest chain and then empty it.
    longest = max((flops for flops, _ in traced.values()), default=total // chains)
    cycles = 2 * longest + args.margin
    generator = random.Random(args.seed)
    pattern = [[generator.getrandbits(1) for _ in range(chains)] for _ in range(cycles)]
    with open(os.path.join(args.work, "pattern.mem"), "w") as handle:
        for row in pattern:
            handle.write("".join(str(row[bit]) for bit in reversed(range(chains))) + "\n")

    # Build and run the simulation.
    library = os.path.join(args.work, "cells.v")
    write_library(masters(modules), library, "two_state")
    bench = os.path.join(args.work, "scan_shift_tb.sv")
    write_testbench(bench, top, chains, cycles)
    macro = os.path.join(os.path.dirname(os.path.abspath(__file__)),
                         "../../rtl/macros/fakeregfile_128x64.sv")
    files = [bench, library] + sources
    if "fakeregfile_128x64" in masters(modules):
        files.append(os.path.abspath(macro))
    build_start = time.time()
    run(["verilator", "--binary", "-j", str(args.jobs), "--top-module", "scan_shift_tb",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
         "--Mdir", "obj", "-o", "scan_shift"] + files,
        os.path.join(args.work, "verilator.log"), args.work)
    say(f"build: {time.time() - build_start:.0f} s")
    sim_start = time.time()
    run([os.path.join(args.work, "obj", "scan_shift")], os.path.join(args.work, "sim.log"),
        args.work)
    say(f"simulation: {cycles} cycles in {time.time() - sim_start:.0f} s")

    # Compare each scan_out with its scan_in.
    with open(os.path.join(args.work, "scan_out.txt")) as handle:
        rows = [line.strip() for line in handle if line.strip()]
    if len(rows) != cycles or any(not re.fullmatch(r"[01]+", row) or len(row) != chains
                                  for row in rows):
        fail(f"scan_out.txt has {len(rows)} rows, not {cycles} rows of {chains} bits")
    for bit in range(chains):
        inputs = "".join(str(row[bit]) for row in pattern)
        outputs = "".join(row[chains - 1 - bit] for row in rows)
        delay, polarity = measure(inputs, outputs, args.margin)
        if delay is None:
            failures.append(f"chain {bit}: scan_out never repeats scan_in")
            say(f"check: chain {bit}: FAIL scan_out never repeats scan_in")
            continue
        compared = cycles - delay
        detail = (f"delay {delay}, {'inverted' if polarity else 'true'}, "
                  f"{compared} bits compared")
        expected = traced.get(bit)
        if expected is not None and expected != (delay, polarity):
            failures.append(f"chain {bit}: measured {detail}, traced {expected}")
            say(f"check: chain {bit}: FAIL {detail}, "
                f"traced {expected[0]} flops, parity {expected[1]}")
        else:
            say(f"check: chain {bit}: PASS {detail}")

    say(f"time: {time.time() - start:.0f} s")
    if failures:
        for failure in failures:
            say(f"FAIL {failure}")
        return 1
    say(f"PASS scan shift of {top.name}: {chains} chains, {total} scan flops, {cycles} cycles")
    return 0


if __name__ == "__main__":
    main_guard(main)
