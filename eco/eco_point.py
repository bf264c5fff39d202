#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import random
import re
import subprocess
import sys

LIBERTY = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
LIBERTY_GROUPS = ("AO", "OA", "INVBUF", "SIMPLE", "SEQ")
SEQUENTIAL_PREFIXES = ("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL", "ICG", "fakeram")
MACRO_OUTPUTS = {"rd_out"}
BIASES = (1, 2, 3, 4, 5)
GROUP_BITS = 16384


def fail(text):
    print("eco_point: FAIL: " + text, file=sys.stderr)
    sys.exit(1)


def base_type(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


# CELL FUNCTIONS
# Each combinational output is taken from the typical RVT Liberty of the kit, as a Python
# expression over whole-word integers.
def cell_functions():
    functions = {}
    for group in LIBERTY_GROUPS:
        paths = sorted(glob.glob("%s/asap7sc7p5t_%s_RVT_TT_nldm_*.lib*" % (LIBERTY, group)))
        if not paths:
            fail("no typical RVT Liberty for the %s cells in %s" % (group, LIBERTY))
        opener = gzip.open if paths[0].endswith(".gz") else open
        text = opener(paths[0], "rt").read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+?)_ASAP7_75t_R\"?\s*\)", text):
            start = cell.end()
            following = re.search(r"\bcell\s*\(", text[start:])
            body = text[start:start + following.start()] if following else text[start:]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                tail = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", tail)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", tail.split("timing")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else "", function.group(1) if function else None)
            functions[cell.group(1)] = pins
    return functions


def python_expression(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\b([A-Za-z]\w*)\b", r"value['\1']", text).strip()


# NETLIST
def net_name(text):
    text = text.strip()
    found = re.fullmatch(r"\\(\S+)\s*(\[\d+\])?", text) or re.fullmatch(r"([A-Za-z_][\w$.]*)\s*(\[\d+\])?", text)
    if found:
        return found.group(1) + (found.group(2) or "")
    if re.fullmatch(r"1'b[01]", text):
        return text
    fail("cannot read the connection '%s'" % text)


def register_base(name):
    return re.sub(r"\$_\w+_$", "", name)


class Netlist:
    def __init__(self, path, functions):
        text = re.sub(r"\(\*.*?\*\)", "", open(path).read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.path = path
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.aliases = {}
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                                  text, re.M):
            for name in names.split(","):
                name = name.strip()
                bits = [name]
                if width:
                    high, low = [int(value) for value in re.findall(r"\d+", width)]
                    bits = ["%s[%d]" % (name, bit) for bit in range(min(high, low), max(high, low) + 1)]
                if direction == "input":
                    for bit in bits:
                        self.driver[bit] = ("port", bit, None)
        for target, source in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", text, re.M):
            self.aliases[net_name(target)] = net_name(source)
        for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
            if master in ("module", "input", "output", "wire", "reg", "assign"):
                continue
            name = name.lstrip("\\")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
                net = net.strip()
                if net.startswith("{"):
                    parts = net.strip("{} ").split(",")
                    for index, part in enumerate(parts):
                        pins["%s[%d]" % (pin, len(parts) - 1 - index)] = net_name(part)
                elif net:
                    pins[pin] = net_name(net)
            kind = base_type(master)
            sequential = master.startswith(SEQUENTIAL_PREFIXES)
            if master.startswith("fakeram"):
                outputs = {pin for pin in pins if pin.split("[")[0] in MACRO_OUTPUTS}
            else:
                if kind not in functions:
                    fail("no Liberty function for cell %s (%s)" % (name, master))
                outputs = {pin for pin, (direction, _) in functions[kind].items() if direction == "output"}
            self.cells[name] = (master, pins, sequential)
            for pin, net in pins.items():
                if pin in outputs:
                    if net in self.driver:
                        fail("net %s has two drivers in %s" % (net, path))
                    self.driver[net] = ("cell", name, pin)
                elif pin in ("VDD", "VSS"):
                    continue
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if not self.cells:
            fail("no cells in " + path)
        self.registers = {}
        for name, (master, pins, sequential) in self.cells.items():
            if sequential and not master.startswith(("fakeram", "ICG")) and "D" in pins:
                self.registers.setdefault(register_base(name), []).append(name)

    # Combinational cells in an order where every driver comes before its loads
    def order(self, functions):
        done = set()
        result = []
        for start in self.cells:
            if start in done or self.cells[start][2]:
                continue
            stack = [(start, False)]
            while stack:
                name, expanded = stack.pop()
                if name in done:
                    continue
                if expanded:
                    done.add(name)
                    result.append(name)
                    continue
                stack.append((name, True))
                master, pins, _ = self.cells[name]
                kind = base_type(master)
                for pin, net in pins.items():
                    if functions[kind].get(pin, ("", None))[0] != "input":
                        continue
                    driver = self.driver.get(self.aliases.get(net, net))
                    if driver and driver[0] == "cell" and not self.cells[driver[1]][2] and driver[1] not in done:
                        stack.append((driver[1], False))
        return result


# SIMULATION
# Every register, port and macro output is a free variable, named alike in both netlists. A
# register output is its state, inverted on QN. Groups of words are drawn with different odds of a
# one. A change behind a wide decode is rarely met at random, so the search also suspects every
# register whose inputs' support changed, and SAT decides.
class Stimulus:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.values = {}
        self.width = GROUP_BITS * len(BIASES)
        self.mask = (1 << self.width) - 1

    def variable(self, key):
        if key not in self.values:
            word = 0
            for group, bias in enumerate(BIASES):
                bits = self.random.getrandbits(GROUP_BITS)
                for _ in range(abs(bias - 3)):
                    if bias < 3:
                        bits &= self.random.getrandbits(GROUP_BITS)
                    else:
                        bits |= self.random.getrandbits(GROUP_BITS)
                word |= bits << (group * GROUP_BITS)
            self.values[key] = word
        return self.values[key]


def source_value(netlist, net, stimulus):
    net = netlist.aliases.get(net, net)
    if net == "1'b0":
        return 0
    if net == "1'b1":
        return stimulus.mask
    driver = netlist.driver.get(net)
    if driver is None:
        fail("net %s of %s has no driver" % (net, netlist.path))
    kind, name, pin = driver
    if kind == "port":
        return stimulus.variable("port:" + name)
    master, _, sequential = netlist.cells[name]
    if not sequential:
        return None
    if master.startswith(("fakeram", "ICG")):
        return stimulus.variable("cell:%s/%s" % (name, pin))
    state = stimulus.variable("register:" + register_base(name))
    return state ^ stimulus.mask if pin.startswith("QN") else state


def simulate(netlist, functions, order, stimulus):
    values = {}
    compiled = {}
    for name in order:
        master, pins, _ = netlist.cells[name]
        kind = base_type(master)
        inputs = {}
        for pin, net in pins.items():
            direction, _ = functions[kind].get(pin, ("", None))
            if direction != "input":
                continue
            net = netlist.aliases.get(net, net)
            if net in values:
                inputs[pin] = values[net]
            else:
                value = source_value(netlist, net, stimulus)
                if value is None:
                    fail("%s reads %s before it is computed" % (name, net))
                inputs[pin] = value
        for pin, (direction, function) in functions[kind].items():
            if direction != "output" or pin not in pins:
                continue
            if function is None:
                fail("cell %s (%s) has no function on %s" % (name, master, pin))
            key = (kind, pin)
            if key not in compiled:
                compiled[key] = compile(python_expression(function), kind, "eval")
            result = eval(compiled[key], {}, {"value": inputs}) & stimulus.mask
            values[pins[pin]] = result
    return values


def register_inputs(netlist, values, stimulus):
    result = {}
    for base, names in netlist.registers.items():
        if len(names) != 1:
            continue
        net = netlist.cells[names[0]][1]["D"]
        net = netlist.aliases.get(net, net)
        result[base] = values[net] if net in values else source_value(netlist, net, stimulus)
    return result


# HAND MAPPING
# Each line: a name, a spare kind, the kit cell, and pin=signal pairs, where a signal is
# register:NAME (the register's output net), cell:NAME (an earlier line's output) or point (the
# insertion net as it stands). The last line's output takes the loads of the insertion net.
def read_mapping(path):
    lines = []
    for line in open(path):
        line = line.split("#")[0].split()
        if not line:
            continue
        name, kind, cell = line[:3]
        connections = dict(item.split("=", 1) for item in line[3:])
        lines.append((name, kind, cell, connections))
    if not lines:
        fail("%s maps no cell" % path)
    return lines


def register_output(netlist, name):
    pins = netlist.cells[name][1]
    for pin in ("QN", "Q"):
        if pin in pins:
            return pins[pin]
    fail("register %s has no output net" % name)


def cone(netlist, nets):
    cells = set()
    pending = list(nets)
    while pending:
        net = pending.pop()
        net = netlist.aliases.get(net, net)
        driver = netlist.driver.get(net)
        if not driver or driver[0] != "cell" or netlist.cells[driver[1]][2] or driver[1] in cells:
            continue
        cells.add(driver[1])
        pending.extend(net for pin, net in netlist.cells[driver[1]][1].items() if pin != driver[2])
    return cells


# PROOF
# Each candidate is proved by SAT in Yosys: the routed cones with the mapped function joined at the
# candidate net against the patched netlist's cones, for every register and output that the
# candidate net reaches.
class Writer:
    def __init__(self, functions):
        self.functions = functions
        self.keys = {}

    def key(self, name):
        if name not in self.keys:
            self.keys[name] = "v%d" % len(self.keys)
        return self.keys[name]

    def boundary(self, netlist, net):
        net = netlist.aliases.get(net, net)
        if net in ("1'b0", "1'b1"):
            return net
        kind, name, pin = netlist.driver[net]
        if kind == "port":
            return self.key("port:" + name)
        master = netlist.cells[name][0]
        if master.startswith(("fakeram", "ICG")):
            return self.key("cell:%s/%s" % (name, pin))
        state = self.key("register:" + register_base(name))
        return "~" + state if pin.startswith("QN") else state

    def cone(self, netlist, order, targets, prefix, point=None, mapping=None):
        cells = cone(netlist, targets)
        wires = {}
        lines = []

        def signal(net):
            net = netlist.aliases.get(net, net)
            return wires[net] if net in wires else self.boundary(netlist, net)

        for name in order:
            if name not in cells:
                continue
            master, pins, _ = netlist.cells[name]
            kind = base_type(master)
            for pin, (direction, function) in self.functions[kind].items():
                if direction != "output" or pin not in pins:
                    continue
                inputs = {input_pin: signal(net) for input_pin, net in pins.items()
                          if self.functions[kind].get(input_pin, ("", None))[0] == "input"}
                wire = "%s%d" % (prefix, len(wires))
                text = re.sub(r"\b([A-Za-z]\w*)\b", lambda found: "(%s)" % inputs[found.group(1)],
                              function.replace("!", "~").replace("*", "&").replace("+", "|"))
                lines.append("  wire %s = %s;" % (wire, text))
                if point is not None and pins[pin] == point:
                    lines.extend(self.mapped(netlist, mapping, wire, prefix, signal))
                    wire = "%s_joined" % prefix
                wires[pins[pin]] = wire
        return lines, [signal(net) for net in targets]

    def mapped(self, netlist, mapping, point_wire, prefix, signal):
        lines = []
        outputs = {}
        for name, kind, cell, connections in mapping:
            inputs = {}
            for pin, source in connections.items():
                if source == "point":
                    inputs[pin] = point_wire
                elif source.startswith("cell:"):
                    inputs[pin] = outputs[source[5:]]
                else:
                    found = netlist.registers.get(source[9:], [])
                    if len(found) != 1:
                        fail("%s matches %d registers of %s" % (source, len(found), netlist.path))
                    inputs[pin] = signal(register_output(netlist, found[0]))
            function = [value for value in self.functions[cell].values() if value[0] == "output"][0][1]
            wire = "%s_%s" % (prefix, name)
            text = re.sub(r"\b([A-Za-z]\w*)\b", lambda found: "(%s)" % inputs[found.group(1)],
                          function.replace("!", "~").replace("*", "&").replace("+", "|"))
            lines.append("  wire %s = %s;" % (wire, text))
            outputs[name] = wire
        lines.append("  wire %s_joined = %s;" % (prefix, outputs[mapping[-1][0]]))
        return lines


def reached_registers(netlist, net):
    found = set()
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for alias, source in netlist.aliases.items():
            if source == net:
                found.add("port:" + alias)
        for name, pin in netlist.loads.get(net, []):
            master, pins, sequential = netlist.cells[name]
            if sequential:
                if pin == "D":
                    found.add("register:" + register_base(name))
                continue
            for output_pin, output_net in pins.items():
                if netlist.driver.get(output_net, (None, None, None))[1] == name:
                    pending.append(output_net)
    return found


def end_net(netlist, end):
    kind, name = end.split(":", 1)
    if kind == "port":
        return name
    found = netlist.registers.get(name, [])
    if len(found) != 1:
        fail("register %s matches %d cells of %s" % (name, len(found), netlist.path))
    return netlist.cells[found[0]][1]["D"]


def prove(jobs, routed, patched, functions, mapping, source):
    """jobs: (ends, insertion net or None); true where the routed cones equal the patched ones."""
    routed_order = routed.order(functions)
    patched_order = patched.order(functions)
    writer = Writer(functions)
    modules = []
    for index, (ends, net) in enumerate(jobs):
        for side, netlist, order, point in (("routed", routed, routed_order, net), ("patched", patched, patched_order, None)):
            lines, outputs = writer.cone(netlist, order, [end_net(netlist, end) for end in ends], "w",
                                         point, mapping)
            modules.append((index, side, lines, outputs))
    inputs = sorted(writer.keys.values(), key=lambda key: int(key[1:]))
    text = []
    for index, side, lines, outputs in modules:
        text.append("module %s_%d (%s);" % (side, index, ", ".join(inputs + ["o%d" % k for k in range(len(outputs))])))
        text.extend("  input %s;" % name for name in inputs)
        text.extend("  output o%d;" % k for k in range(len(outputs)))
        text.extend(lines)
        text.extend("  assign o%d = %s;" % (k, output) for k, output in enumerate(outputs))
        text.append("endmodule")
    with open(source, "w") as stream:
        stream.write("\n".join(text) + "\n")
    script = ["read_verilog %s" % source, "proc"]
    for index in range(len(jobs)):
        script += ["log PROOF_%d" % index,
                   "miter -equiv -flatten -make_assert routed_%d patched_%d miter_%d" % (index, index, index),
                   "sat -prove-asserts miter_%d" % index]
    result = subprocess.run(["yosys", "-p", "; ".join(script)], capture_output=True, text=True)
    output = result.stdout + result.stderr
    if result.returncode != 0:
        fail("yosys could not run the proofs:\n" + output[-3000:])
    verdicts = {}
    parts = re.split(r"^PROOF_(\d+)\s*$", output, flags=re.M)
    for number, part in zip(parts[1::2], parts[2::2]):
        if "SUCCESS!" in part:
            verdicts[int(number)] = True
        elif "FAIL!" in part:
            verdicts[int(number)] = False
    if len(verdicts) != len(jobs):
        fail("yosys gave %d verdicts for %d proofs" % (len(verdicts), len(jobs)))
    return [verdicts[index] for index in range(len(jobs))]


def support(netlist, net):
    found = set()
    for name in cone(netlist, [net]):
        for pin, input_net in netlist.cells[name][1].items():
            input_net = netlist.aliases.get(input_net, input_net)
            driver = netlist.driver.get(input_net)
            if driver and (driver[0] == "port" or netlist.cells[driver[1]][2]):
                found.add(driver[1] if driver[0] == "port" else register_base(driver[1]))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="the routed netlist of the base database")
    parser.add_argument("patched", help="the synthesized netlist of the patched RTL")
    parser.add_argument("mapping", help="the hand mapping of the new function onto spare kinds")
    parser.add_argument("--out", required=True, help="the Tcl file that names the insertion net")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    functions = cell_functions()
    routed = Netlist(args.routed, functions)
    patched = Netlist(args.patched, functions)
    mapping = read_mapping(args.mapping)
    for name, kind, cell, _ in mapping:
        if cell not in functions:
            fail("no Liberty function for the mapped cell %s (%s)" % (cell, name))
    routed_order = routed.order(functions)
    patched_order = patched.order(functions)
    stimulus = Stimulus(args.seed)

    # CHANGED REGISTERS
    # A register changes when its next state reads other registers or ports, or differs on a
    # random state. Spare flops and the scan lockup latches exist in the routed netlist only.
    routed_values = simulate(routed, functions, routed_order, stimulus)
    patched_values = simulate(patched, functions, patched_order, stimulus)
    routed_next = register_inputs(routed, routed_values, stimulus)
    patched_next = register_inputs(patched, patched_values, stimulus)
    only = sorted(set(patched_next) ^ set(routed_next))
    unmatched = [name for name in only
                 if name in patched_next or not name.startswith(("spare_", "scan_lockup_"))]
    if unmatched:
        fail("registers found in one netlist only: " + " ".join(unmatched[:20]))
    # A register whose next state reads other registers or ports than before, or differs on a
    # random state, is proved by SAT.
    folder = os.path.dirname(os.path.abspath(args.out))
    suspects = set(name for name in patched_next if routed_next[name] != patched_next[name])
    for name in patched_next:
        nets = [netlist.cells[netlist.registers[name][0]][1]["D"] for netlist in (routed, patched)]
        if support(routed, nets[0]) != support(patched, nets[1]):
            suspects.add(name)
    suspects = sorted(suspects)
    equal = prove([(["register:" + name], None) for name in suspects], routed, patched, functions, mapping,
                  os.path.join(folder, "eco_point_registers.v"))
    changed = [name for name, same in zip(suspects, equal) if not same]
    if not changed:
        fail("no register changes its next state")
    print("eco_point: %d registers compared, %d suspects proved by SAT, %d change their next state: %s"
          % (len(patched_next), len(suspects), len(changed), " ".join(changed)))

    # CANDIDATES
    # The nets that every changed register reads are tried in turn.
    targets = [routed.cells[routed.registers[name][0]][1]["D"] for name in changed]
    position = {name: index for index, name in enumerate(routed_order)}
    common = set.intersection(*(cone(routed, [target]) for target in targets))
    candidates = []
    for driver_name in sorted(common, key=lambda name: position[name]):
        master, pins, _ = routed.cells[driver_name]
        for pin, (direction, _) in functions[base_type(master)].items():
            if direction == "output" and pin in pins:
                candidates.append((driver_name, pin, pins[pin]))
    jobs = [(sorted(reached_registers(routed, net)), net) for _, _, net in candidates]
    verdicts = prove(jobs, routed, patched, functions, mapping, os.path.join(folder, "eco_point_candidates.v"))
    found = [candidate for candidate, proved in zip(candidates, verdicts) if proved]
    print("eco_point: %d nets of the changed registers' cones tried, %d proved" % (len(candidates), len(found)))
    for driver_name, pin, net in found:
        print("eco_point: proved at %s, driven by %s/%s, %d loads" % (net, driver_name, pin,
                                                                  len(routed.loads.get(net, []))))
    if not found:
        fail("no net of the changed registers' cones takes the mapped function")

    # The proved net nearest the registers' sources is taken, since it is the mapped term's own.
    driver_name, pin, net = found[0]
    with open(args.out, "w") as stream:
        stream.write("# Generated by eco/eco_point.py\n")
        stream.write("set eco_changed_registers {%s}\n" % " ".join("{%s}" % name for name in changed))
        stream.write("set eco_point_driver {%s}\n" % driver_name)
        stream.write("set eco_point_pin %s\n" % pin)
        stream.write("set eco_point_proved %d\n" % len(found))
    print("eco_point: insertion net %s, driven by %s/%s" % (net, driver_name, pin))


if __name__ == "__main__":
    main()
