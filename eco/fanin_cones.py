#!/usr/bin/env python3
# Writes the fan-in cones of named registers in a synthesized netlist as a Tcl patch for the ECO script.
import argparse
import glob
import os
import re
import sys

KIT = "/opt/orfs/flow/platforms/asap7/verilog/stdcell"
MACRO_OUTPUTS = {"rd_out"}
STATE_PREFIXES = ("DFF", "SDF", "DHL", "DLL", "ICG", "fakeram")


def fail(text):
    print("fanin_cones: FAIL: " + text, file=sys.stderr)
    sys.exit(1)


# KIT OUTPUTS
def kit_outputs():
    outputs = {}
    for path in glob.glob(os.path.join(KIT, "asap7sc7p5t_*.v")):
        text = open(path).read()
        for module in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\s*\((.*?)endmodule", text, re.S | re.M):
            outputs[module.group(1)] = set(re.findall(r"^\s*output\s+(\w+)", module.group(2), re.M))
    if not outputs:
        fail("no cell models in " + KIT)
    return outputs


def base_type(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


# NETLIST
# Yosys writes one flat module: escaped names end at a space, and a bit select may follow it.
def net_name(text):
    text = text.strip()
    found = re.fullmatch(r"\\(\S+)\s*(\[\d+\])?", text) or re.fullmatch(r"([A-Za-z_][\w$.]*)\s*(\[\d+\])?", text)
    if not found:
        fail("cannot read the connection '%s'" % text)
    return found.group(1) + (found.group(2) or "")


class Netlist:
    def __init__(self, path, outputs):
        text = re.sub(r"\(\*.*?\*\)", "", open(path).read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        if re.search(r"^\s*assign\b", text, re.M):
            fail("%s has assign statements, which this reader does not follow" % path)
        self.cells = {}
        self.driver = {}
        self.ports = set()
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                                  text, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = [int(value) for value in re.findall(r"\d+", width)]
                    bits = ["%s[%d]" % (name, bit) for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                if direction == "input":
                    for bit in bits:
                        self.driver[bit] = ("port", bit, None)
                self.ports.update(bits)
        for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
            if master in ("module", "input", "output", "wire", "reg"):
                continue
            name = name.lstrip("\\")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
                net = net.strip()
                if net.startswith("{"):
                    parts = [part for part in net.strip("{} ").split(",")]
                    for index, part in enumerate(parts):
                        pins["%s[%d]" % (pin, len(parts) - 1 - index)] = net_name(part)
                elif net:
                    pins[pin] = net_name(net)
            kind = base_type(master)
            if master.startswith("fakeram"):
                cell_outputs = {pin for pin in pins if pin.split("[")[0] in MACRO_OUTPUTS}
            else:
                cell_outputs = outputs.get(kind)
                if cell_outputs is None:
                    fail("no model for cell %s (%s)" % (name, master))
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in cell_outputs:
                    if net in self.driver:
                        fail("net %s has two drivers" % net)
                    self.driver[net] = ("cell", name, pin)
        if not self.cells:
            fail("no cells in " + path)


def register_base(name):
    return re.sub(r"\$_\w+_$", "", name)


# CONES
# Each cone runs back from a register's D pin through combinational cells and stops at register,
# latch, clock gate and macro outputs and at input ports, which are all named alike in the database.
def cones(netlist, registers):
    by_base = {}
    for name, (master, _) in netlist.cells.items():
        if master.startswith(STATE_PREFIXES):
            by_base.setdefault(register_base(name), []).append(name)
    targets = []
    for register in registers:
        found = by_base.get(register, [])
        if len(found) != 1:
            fail("register %s matches %d cells of the netlist" % (register, len(found)))
        targets.append(found[0])

    cells = {}
    boundary = {}
    pending = []
    for target in targets:
        master, pins = netlist.cells[target]
        if "D" not in pins:
            fail("register %s has no D connection" % target)
        pending.append(resolve(netlist, pins["D"]))
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            fail("net %s has no driver" % net)
        kind, name, pin = driver
        if kind == "port":
            boundary[net] = ("port", name, "")
            continue
        master, pins = netlist.cells[name]
        if master.startswith(STATE_PREFIXES):
            boundary[net] = ("register" if not master.startswith("fakeram") else "macro",
                             register_base(name) if not master.startswith("fakeram") else name, pin)
            continue
        pins = {pin: (value if netlist.driver.get(value, (None, None, None))[1] == name else resolve(netlist, value))
                for pin, value in pins.items()}
        cells[name] = (master, pins)
        for input_net in pins.values():
            if netlist.driver.get(input_net, (None, None, None))[1] != name:
                pending.append(input_net)
    return targets, cells, boundary


# Buffers are wires here: the database has its own buffering, and the ECO repairs the new nets.
def resolve(netlist, net):
    while True:
        driver = netlist.driver.get(net)
        if driver is None or driver[0] != "cell":
            return net
        master, pins = netlist.cells[driver[1]]
        if not base_type(master).startswith(("BUFx", "HB")) or "A" not in pins:
            return net
        net = pins["A"]


# TCL PATCH
def brace(text):
    return "{" + text + "}"


def write_patch(path, netlist, targets, cells, boundary):
    with open(path, "w") as stream:
        stream.write("# Generated by eco/fanin_cones.py\n")
        stream.write("set patch_registers {\n")
        for target in targets:
            master, pins = netlist.cells[target]
            stream.write("  {%s}\n" % " ".join(brace(part) for part in
                                              (register_base(target), target, master, resolve(netlist, pins["D"]))))
        stream.write("}\n")
        stream.write("set patch_boundary {\n")
        for net in sorted(boundary):
            kind, name, pin = boundary[net]
            stream.write("  {%s}\n" % " ".join(brace(part) for part in (net, kind, name, pin)))
        stream.write("}\n")
        stream.write("set patch_cells {\n")
        for name in sorted(cells):
            master, pins = cells[name]
            connections = " ".join("%s %s" % (pin, brace(net)) for pin, net in sorted(pins.items()))
            stream.write("  {%s %s %s}\n" % (brace(name), master, brace(connections)))
        stream.write("}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="the synthesized netlist of the patched RTL")
    parser.add_argument("registers", help="a file naming the changed registers, one a line")
    parser.add_argument("--out", required=True, help="the Tcl patch to write")
    args = parser.parse_args()

    registers = [line.split("#")[0].strip() for line in open(args.registers)]
    registers = [name for name in registers if name]
    if not registers:
        fail("%s names no register" % args.registers)
    netlist = Netlist(args.netlist, kit_outputs())
    targets, cells, boundary = cones(netlist, registers)
    write_patch(args.out, netlist, targets, cells, boundary)
    kinds = {}
    for kind, _, _ in boundary.values():
        kinds[kind] = kinds.get(kind, 0) + 1
    print("fanin_cones: %d registers, %d cells in their cones, boundary %s" %
          (len(targets), len(cells), ", ".join("%d %s" % (count, kind) for kind, count in sorted(kinds.items()))))


if __name__ == "__main__":
    main()
