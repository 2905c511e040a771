"""Netlist reading and cell models for the netlist simulations"""

import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_DIR = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG|DHL|DLL)")


class Failure(Exception):
    pass


def say(message):
    print(message, flush=True)


def fail(message):
    raise Failure(message)


# Netlist structure as written by OpenROAD's write_verilog

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []

    def bits(self, port):
        width = self.widths.get(port)
        if width is None:
            return [port]
        return [f"{port}[{index}]" for index in range(width)]


def split_bus(text, width):
    """Bit connections of a bus pin, index 0 first."""
    text = text.strip()
    if text.startswith("{"):
        items = [item.strip() for item in text[1:-1].split(",")]
        items = list(reversed(items))
    else:
        match = re.fullmatch(r"(\S+)\s*\[(\d+):(\d+)\]", text)
        if match:
            name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
            items = [f"{name}[{index}]" for index in range(low, high + 1)]
        else:
            items = [f"{text}[{index}]" for index in range(width)]
    if len(items) != width:
        fail(f"bus connection of width {len(items)} on a {width}-bit pin: {text[:80]}")
    return items


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"no netlist at {path}")
    with open(path) as handle:
        text = handle.read()
    modules = {}
    for body in re.finditer(r"^module\s+(\S+)\s*\((.*?)^endmodule", text, re.S | re.M):
        module = Module(body.group(1))
        statements = body.group(2).split(";")[1:]
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$",
                                   statement, re.S)
            if declaration:
                kind, _, high, low, name = declaration.groups()
                name = clean(name)
                if kind != "wire":
                    module.ports[name] = kind
                    if high is not None:
                        module.widths[name] = int(high) - int(low) + 1
                continue
            instance = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                fail(f"{path}: statement not understood: {statement[:80]}")
            master, name, pins = instance.groups()
            connections = {}
            for pin in re.finditer(r"\.(\w+)\(((?:\{[^}]*\})|(?:\\\S+\s)|[^()]*)\)", pins):
                connections[pin.group(1)] = pin.group(2)
            module.instances.append((master, clean(name), connections))
        modules[module.name] = module
    if not modules:
        fail(f"{path}: no module found")
    return modules


def top_module(modules):
    inside = {master for module in modules.values() for master, _, _ in module.instances}
    tops = [name for name in modules if name not in inside]
    if len(tops) != 1:
        fail(f"expected one top module, found {tops}")
    return modules[tops[0]]


def masters(modules):
    used = set()
    for module in modules.values():
        used.update(master for master, _, _ in module.instances)
    return used - set(modules)


def tie_pin(text, instance, pin, value):
    """Netlist text with one instance pin tied to a constant."""
    name = re.escape(instance)
    start = r"(\s(?:\\" + name + r" |" + name + r") \([^;]*?\." + pin + r"\()"
    pattern = re.compile(start + r"([^)]*)(\))", re.S)
    text, count = pattern.subn(r"\g<1>1'b" + str(value) + r"\3", text, count=1)
    if count != 1:
        fail(f"pin {instance}/{pin} not found")
    return text


# Cell library

def kit_modules():
    found = {}
    primitives = []
    for name in KIT_FILES:
        path = os.path.join(KIT_DIR, name)
        if not os.path.isfile(path):
            fail(f"cell model {path} is missing")
        with open(path) as handle:
            text = handle.read()
        if name.startswith("asap7sc7p5t_SEQ"):
            primitives = re.findall(r"^`ifdef _udp_def_\w+\n.*?^`endif\n", text, re.S | re.M)
        for body in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            found[body.group(1)] = re.sub(r"\bspecify\b.*?\bendspecify\b", "", body.group(0),
                                          flags=re.S)
    return found, primitives


def kit_sequential(text):
    # Drop the timing checks' delayed copies of the inputs, which only the specify block drove.
    inputs = set(re.findall(r"^\tinput (.*);", text, re.M)[0].replace(" ", "").split(","))
    text = re.sub(r"^\t// Timing\n.*?(?=^endmodule)", "", text, flags=re.S | re.M)

    def undelay(match):
        names = [name.strip() for name in match.group(1).split(",")]
        kept = [name for name in names if name[len("delayed_"):] not in inputs]
        lines = [f"\tassign {name} = {name[len('delayed_'):]};" for name in names
                 if name not in kept]
        if kept:
            lines.append(f"\twire {', '.join(kept)};")
        return "\n".join(lines)
    text = re.sub(r"^\twire (delayed_\w+(?:,\s*delayed_\w+)*);", undelay, text, flags=re.M)

    # Delay each flop's output by 10 ps, so that zero-delay clock trees cannot race the data.
    return re.sub(r"^\tbuf \((QN?), (int_fwire_\w+)\);", r"\tbuf #(0.01) (\1, \2);", text,
                  flags=re.M)


def two_state_sequential(name):
    if name.startswith("SDFH"):
        return (f"module {name} (output reg QN, input D, SE, SI, CLK);\n"
                "  always @(posedge CLK) QN <= ~(SE ? SI : D);\nendmodule\n")
    if name.startswith("DFFHQN"):
        return (f"module {name} (output reg QN, input D, CLK);\n"
                "  always @(posedge CLK) QN <= ~D;\nendmodule\n")
    if name.startswith("DFFASRHQN"):
        return (f"module {name} (output reg QN, input D, RESETN, SETN, CLK);\n"
                "  always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                "    if (!RESETN) QN <= 1'b1;\n    else if (!SETN) QN <= 1'b0;\n"
                "    else QN <= ~D;\nendmodule\n")
    if name.startswith("ICG"):
        return (f"module {name} (output GCLK, input ENA, SE, CLK);\n"
                "  reg enable;\n  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;\n"
                "  assign GCLK = CLK & enable;\nendmodule\n")
    fail(f"no two-state model for {name}")


def write_library(used, path, style):
    """Write models of the used cells: style kit keeps the kit's four-state primitives,
    style two_state has plain flops for Verilator, which takes no sequential UDP."""
    kit, primitives = kit_modules()
    parts = ["`timescale 1ns/10ps\n"]
    if style == "kit":
        parts += primitives
    missing = []
    for master in sorted(used):
        if master == "fakeregfile_128x64" or not CELL_SUFFIX.search(master):
            if master != "fakeregfile_128x64":
                missing.append(master)
            continue
        base = CELL_SUFFIX.sub("_ASAP7_75t_R", master)
        if SEQUENTIAL.match(master) and style == "two_state":
            parts.append(two_state_sequential(master))
            continue
        if base not in kit:
            missing.append(master)
            continue
        text = kit[base].replace(f"module {base}", f"module {master}", 1)
        if SEQUENTIAL.match(master):
            text = kit_sequential(text)
        parts.append(text + "\n")
    if missing:
        fail(f"no model for cells {', '.join(sorted(missing))}")
    with open(path, "w") as handle:
        handle.write("\n".join(parts))
    say(f"cell models: {len(used)} cells in {path}")


def main_guard(run):
    try:
        sys.exit(run())
    except Failure as error:
        say(f"FAIL {error}")
        sys.exit(1)
