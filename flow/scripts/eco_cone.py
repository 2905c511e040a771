#!/usr/bin/env python3
"""Fan-in cones of registers in a synthesized netlist, for a functional ECO"""

# Prints, for each named register, the gates between its D pin and the boundary of its cone:
# top-level ports and register outputs. The ECO script copies these gates into the routed
# database and ties each boundary to the net that carries the same signal there.

import argparse
import fnmatch
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "CON", "SN"}


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    pattern = re.compile(r"^\s+(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
    for cell_type, name, body in pattern.findall(text):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*?)\)", body)}
        cells[name.lstrip("\\")] = (cell_type, pins)
    ports = set()
    for direction, body in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        ports.update(name.strip() for name in body.split(","))
    return cells, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("registers", nargs="+", help="register instance names")
    parser.add_argument("--named", action="append", default=[],
                        help="a pattern of a register that is only named, without its cone")
    arguments = parser.parse_args()
    cells, ports = read_netlist(arguments.netlist)

    drivers = {}
    for name, (cell_type, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)

    def is_register(name):
        return re.match(r"(DFF|SDF)", cells[name][0]) is not None

    gates = []
    boundary = {}
    seen = set()

    def walk(net):
        if net in seen:
            return
        seen.add(net)
        if net not in drivers:
            port = re.sub(r"^\\", "", net)
            if re.sub(r"\[\d+\]$", "", port) not in ports:
                sys.exit("eco_cone: net %s has no driver and is not a port" % net)
            boundary[net] = ("port", port)
            return
        name, pin = drivers[net]
        if is_register(name):
            boundary[net] = ("register", name, pin)
            return
        gates.append(name)
        for input_pin, input_net in cells[name][1].items():
            if input_pin not in OUTPUT_PINS:
                walk(input_net)

    for pattern in arguments.named:
        found = [name for name in cells if fnmatch.fnmatchcase(name, pattern) and is_register(name)]
        if len(found) != 1:
            sys.exit("eco_cone: %d registers match %s, not one" % (len(found), pattern))
        print("named {%s} %s" % (found[0], cells[found[0]][0]))

    for register in arguments.registers:
        if register not in cells or not is_register(register):
            sys.exit("eco_cone: no register %s in %s" % (register, arguments.netlist))
        cell_type, pins = cells[register]
        print("register {%s} %s D {%s}" % (register, cell_type, pins["D"].lstrip("\\")))
        walk(pins["D"])

    # one line per gate and per boundary net, as Tcl lists
    for name in gates:
        cell_type, pins = cells[name]
        pin_list = " ".join("%s {%s}" % (pin, net.lstrip("\\")) for pin, net in sorted(pins.items()))
        print("gate {%s} %s {%s}" % (name, cell_type, pin_list))
    for net, kind in sorted(boundary.items()):
        print("boundary {%s} %s" % (net.lstrip("\\"), " ".join("{%s}" % item for item in kind)))


if __name__ == "__main__":
    main()
