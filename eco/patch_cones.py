#!/usr/bin/env python3
"""Find the functional patch between two synthesized netlists of amu.

Synthesis maps unchanged logic differently from run to run, so nets are
matched by function, not by structure: every net of both netlists is
simulated on the same random values of the registers, ports, macro outputs
and clock gates, which both netlists name alike, through the Liberty
functions of the kit's cells. A register of the new netlist whose data
function differs from that of the register of the same name in the old one,
or that the old netlist lacks, is patched, and so is every new-netlist cell
on the way back from it to a net whose function the old netlist also has.
Those nets are the leaves of the patch: the ECO stage connects to them
through the old netlist's driver, which the routed database still holds by
name. A match by random values can be wrong where two functions differ on a
few input values only, so a pair is taken only when it is also proved: by
equal structure, on every value of a support of up to 20 inputs, or by
Yosys's SAT solver on a miter of both cones. The final netlist is proved
against the new one by the sign-off's equivalence check.
"""

import argparse
import gzip
import hashlib
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
SOURCE = re.compile(r'^\s*\(\*\s*src\s*=\s*"([^"]*)"')
PORT = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;")
REGISTER_NAME = re.compile(r"^(.*)\$_[A-Z0-9_]+_$")
WIDTH = 4096
MASK = (1 << WIDTH) - 1
FUNCTIONS = {}
TEXTS = {}
LEAVES = {}
SHAPES = {}
EXHAUSTIVE = 20
OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN"}


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def is_register(cell_type):
    return cell_type.startswith("DFF")


def is_output_pin(cell_type, pin):
    if cell_type.startswith("fakeram"):
        return pin.startswith("rd_out")
    return pin in OUTPUT_PINS


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.order = []
        self.source = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        cell = None
        source = ""
        with open(path) as stream:
            for line in stream:
                match = PORT.match(line)
                if match:
                    name = unescape(match.group(5))
                    names = [name]
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        names = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                    (self.inputs if match.group(1) == "input" else self.outputs).update(names)
                    continue
                match = SOURCE.match(line)
                if match:
                    source = match.group(1)
                    continue
                match = CELL.match(line)
                if match and match.group(1) not in ("module",):
                    cell = unescape(match.group(2))
                    self.cells[cell] = (match.group(1), {})
                    self.order.append(cell)
                    self.source[cell] = source
                    source = ""
                    continue
                if cell is not None:
                    match = PIN.match(line)
                    if match:
                        net = match.group(2).strip()
                        if net.startswith("{"):
                            # a macro's bus, most significant bit first
                            bits = [bit.strip() for bit in net.strip("{}").split(",")]
                            for index, bit in enumerate(bits):
                                self.cells[cell][1][f"{match.group(1)}[{len(bits) - 1 - index}]"] = unescape(bit)
                        elif net:
                            self.cells[cell][1][match.group(1)] = unescape(net)
                        continue
                    if line.strip() == ");":
                        cell = None
        self.loads = defaultdict(list)
        for name, (cell_type, pins) in self.cells.items():
            for pin, net in pins.items():
                if is_output_pin(cell_type, pin):
                    if net in self.driver:
                        raise SystemExit(f"error: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.register_name = {}
        unnamed = defaultdict(list)
        for name in self.order:
            cell_type = self.cells[name][0]
            if not is_register(cell_type):
                continue
            match = REGISTER_NAME.match(name)
            if match:
                self.register_name[name] = match.group(1)
            else:
                unnamed[os.path.basename(self.source[name])].append(name)
        # registers that synthesis left unnamed are told apart by their
        # source line and their order in the file
        for source, names in unnamed.items():
            for index, name in enumerate(names):
                self.register_name[name] = f"<{source}#{index}>"
        self.values = {}
        self.shapes = {}

    def value(self, net):
        """The net's values on the random patterns, with its support: the set
        of registers, ports and macro pins that it depends on, as bits."""
        if net in self.values:
            return self.values[net]
        if net in ("1'h0", "1'b0"):
            return (0, 0)
        if net in ("1'h1", "1'b1"):
            return (MASK, 0)
        if net in self.inputs:
            result = leaf(("port", net))
        elif net not in self.driver:
            raise SystemExit(f"error: net {net} has no driver")
        else:
            name, pin = self.driver[net]
            cell_type, pins = self.cells[name]
            if is_register(cell_type) or cell_type.startswith("fakeram") or cell_type.startswith("ICG"):
                result = leaf(("state", self.register_name.get(name, name), pin))
            else:
                function = FUNCTIONS.get((base_type(cell_type), pin))
                if function is None:
                    raise SystemExit(f"error: no Liberty function for {cell_type} pin {pin}")
                self.values[net] = None
                inputs = {p: self.value(n) for p, n in pins.items() if not is_output_pin(cell_type, p)}
                if None in inputs.values():
                    raise SystemExit(f"error: combinational loop through {name}")
                support = 0
                for _, bits in inputs.values():
                    support |= bits
                result = (function({p: v for p, (v, _) in inputs.items()}) & MASK, support)
        self.values[net] = result
        return result


    def leaf_name(self, net):
        """The name that a register, port or macro output has in both netlists,
        or None for a net of logic."""
        if net in self.inputs:
            return ("port", net)
        name, pin = self.driver[net]
        cell_type = self.cells[name][0]
        if is_register(cell_type) or cell_type.startswith("fakeram") or cell_type.startswith("ICG"):
            return ("state", self.register_name.get(name, name), pin)
        return None

    def shape(self, net):
        """The net's structure, buffers looked through and thresholds left out,
        as a number that equal structures share across both netlists."""
        if net in self.shapes:
            return self.shapes[net]
        leaf_name = self.leaf_name(net)
        if leaf_name is not None:
            result = SHAPES.setdefault(leaf_name, len(SHAPES))
        else:
            name, pin = self.driver[net]
            cell_type, pins = self.cells[name]
            if cell_type.startswith("BUF"):
                result = self.shape(pins["A"])
            else:
                inputs = tuple((p, self.shape(n)) for p, n in sorted(pins.items()) if not is_output_pin(cell_type, p))
                result = SHAPES.setdefault((base_type(cell_type), pin, inputs), len(SHAPES))
        self.shapes[net] = result
        return result

    def evaluate(self, net, leaf_values, memo):
        """The net's value on the given values of its support."""
        if net in memo:
            return memo[net]
        leaf_name = self.leaf_name(net)
        if leaf_name is not None:
            result = leaf_values[leaf_name]
        else:
            name, pin = self.driver[net]
            cell_type, pins = self.cells[name]
            inputs = {p: self.evaluate(n, leaf_values, memo) for p, n in pins.items() if not is_output_pin(cell_type, p)}
            result = FUNCTIONS[(base_type(cell_type), pin)](inputs)
        memo[net] = result
        return result


def proven_equal(new, new_net, old, old_net):
    """Equal structure, or equal on every value of a support of at most 20.
    None where the support is larger, which only a SAT proof settles."""
    if new.shape(new_net) == old.shape(old_net):
        return True
    support = new.value(new_net)[1]
    names = [name for name, index in LEAVES.items() if support >> index & 1]
    if len(names) > EXHAUSTIVE:
        return None
    width = 1 << len(names)
    leaf_values = {}
    for position, name in enumerate(names):
        block = (1 << (1 << position)) - 1
        pattern = 0
        for start in range(1 << position, width, 2 << position):
            pattern |= block << start
        leaf_values[name] = pattern
    mask = (1 << width) - 1
    return (new.evaluate(new_net, leaf_values, {}) & mask) == (old.evaluate(old_net, leaf_values, {}) & mask)


def cone_verilog(netlist, net, tag, lines, inputs, written):
    """Assignments of the net's cone back to registers, ports and macro
    outputs, which become inputs shared by both netlists."""
    key = (tag, net)
    if key in written:
        return written[key]
    leaf_name = netlist.leaf_name(net)
    if leaf_name is not None:
        wire = inputs.setdefault(leaf_name, f"leaf_{len(inputs)}")
    else:
        name, pin = netlist.driver[net]
        cell_type, pins = netlist.cells[name]
        text = TEXTS[(base_type(cell_type), pin)]
        operands = {p: cone_verilog(netlist, n, tag, lines, inputs, written)
                    for p, n in pins.items() if not is_output_pin(cell_type, p)}
        expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: operands[match.group(1)], text)
        expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
        wire = f"{tag}_{len(written)}"
        lines.append(f"  wire {wire} = {expression};")
    written[key] = wire
    return wire


def sat_proofs(new, old, pairs, work):
    """Each pair of nets proved equal or not by Yosys's SAT solver, on a miter
    of both cones. A pair without a clear answer counts as unequal."""
    if not pairs:
        return []
    lines, inputs, written = [], {}, {}
    outputs = []
    for index, (new_net, old_net) in enumerate(pairs):
        new_wire = cone_verilog(new, new_net, "n", lines, inputs, written)
        old_wire = cone_verilog(old, old_net, "o", lines, inputs, written)
        outputs.append(f"differ_{index}")
        lines.append(f"  assign differ_{index} = {new_wire} ^ {old_wire};")
    os.makedirs(work, exist_ok=True)
    source = os.path.join(work, "miter.v")
    with open(source, "w") as stream:
        ports = list(inputs.values()) + outputs
        stream.write(f"module miter({', '.join(ports)});\n")
        for wire in inputs.values():
            stream.write(f"  input {wire};\n")
        for wire in outputs:
            stream.write(f"  output {wire};\n")
        stream.write("\n".join(lines) + "\nendmodule\n")
    script = os.path.join(work, "miter.ys")
    with open(script, "w") as stream:
        stream.write(f"read_verilog {source}\nhierarchy -top miter\nopt_clean\n")
        for wire in outputs:
            stream.write(f"sat -timeout 60 -prove {wire} 0\n")
    log = os.path.join(work, "miter.log")
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"error: yosys stopped on the miter ({log})")
    with open(log) as stream:
        text = stream.read()
    answers = re.findall(r"SAT proof finished - (no model found: SUCCESS|model found: FAIL)!|(TIMEOUT)", text)
    if len(answers) != len(pairs):
        raise SystemExit(f"error: {len(answers)} answers for {len(pairs)} miter outputs ({log})")
    return [answer[0].endswith("SUCCESS") for answer in answers]


def base_type(cell_type):
    # the threshold flavour is the mapper's choice, not the function
    return re.sub(r"_ASAP7_75t_\w+$", "", cell_type)


def leaf(name):
    return (leaf_value(name), 1 << LEAVES.setdefault(name, len(LEAVES)))


def leaf_value(name):
    # Words of uniform values alone almost never set sixteen bits at once, so
    # a counter's saturation would pass unseen: words alternate between even
    # odds and ones or zeros weighted 15 to 1 and 255 to 1.
    seed = int.from_bytes(hashlib.sha256(repr(name).encode()).digest()[:8], "little")
    generator = random.Random(seed)
    value = 0
    for word in range(WIDTH // 64):
        weight = (0, 4, -4, 8, -8)[word % 5]
        bits = generator.getrandbits(64)
        for _ in range(abs(weight) - 1):
            bits = bits | generator.getrandbits(64) if weight > 0 else bits & generator.getrandbits(64)
        value |= bits << (64 * word)
    return value


def read_functions(paths):
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            cell = pin = None
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = base_type(match.group(1))
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin and (cell, pin) not in FUNCTIONS:
                    text = match.group(1)
                    if not re.fullmatch(r"[\w\s()!*+^]*", text):
                        raise SystemExit(f"error: {cell} pin {pin}: function {text} not understood")
                    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
                    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    FUNCTIONS[(cell, pin)] = eval(f"lambda v: {expression}")
                    TEXTS[(cell, pin)] = text


def db_name(name):
    # the database keeps the brackets of escaped Verilog names escaped
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco12_")
    parser.add_argument("--liberty", nargs="+", required=True)
    arguments = parser.parse_args()

    read_functions(arguments.liberty)
    old = Netlist(arguments.old)
    new = Netlist(arguments.new)

    # old nets by function; a buffer's output stands for its input, because the
    # layout flow removes and adds buffers, and constants are never leaves
    old_by_value = defaultdict(list)
    for net in sorted(old.inputs):
        old_by_value[old.value(net)].append(net)
    for net in sorted(old.driver):
        if not old.cells[old.driver[net][0]][0].startswith("BUF"):
            old_by_value[old.value(net)].append(net)
    old_registers = {base: name for name, base in old.register_name.items()}
    new_registers = {base: name for name, base in new.register_name.items()}

    # registers of the patch
    changed, added = [], []
    for base, name in sorted(new_registers.items()):
        cell_type, pins = new.cells[name]
        if base not in old_registers:
            added.append(name)
            continue
        old_name = old_registers[base]
        old_pins = old.cells[old_name][1]
        inputs = sorted(pin for pin in pins if not is_output_pin(cell_type, pin))
        old_inputs = sorted(pin for pin in old_pins if not is_output_pin(old.cells[old_name][0], pin))
        if inputs != old_inputs or cell_type != old.cells[old_name][0]:
            raise SystemExit(f"error: register {name} changed its cell type or pins")
        if any(new.value(pins[pin])[0] != old.value(old_pins[pin])[0] for pin in inputs):
            changed.append((old_name, name))
    removed = [old_registers[base] for base in sorted(old_registers) if base not in new_registers]
    if any(base.startswith("<") for base in new.register_name.values() if base not in old_registers):
        raise SystemExit("error: an unnamed register has no partner in the old netlist")

    # cones back to the leaves
    # A net of the new netlist is a leaf when an old net with the same values
    # is proved equal to it; random values alone once took a net that differed
    # from its partner on two patterns in 4,096. Pairs too wide for an
    # exhaustive proof go to the SAT solver together, and the cones are
    # traced again with the answers.
    proved = {}

    def trace():
        cells, seen, leaves, new_nets, pending = [], set(), {}, set(), []

        def partner(net):
            value = new.value(net)
            if value[0] in (0, MASK):
                return None
            for old_net in old_by_value.get(value, []):
                answer = proven_equal(new, net, old, old_net)
                if answer is None:
                    answer = proved.get((net, old_net))
                if answer is None:
                    pending.append((net, old_net))
                elif answer:
                    return old_net
            return None

        def visit(net):
            if net in leaves or net in new_nets:
                return
            old_net = partner(net)
            if old_net is not None:
                leaves[net] = old_net
                return
            new_nets.add(net)
            if net not in new.driver:
                raise SystemExit(f"error: new net {net} has no driver")
            name, _ = new.driver[net]
            if is_register(new.cells[name][0]):
                if name not in added:
                    raise SystemExit(f"error: net {net} comes from register {name}, which is not new")
                return
            if name in seen:
                return
            seen.add(name)
            cell_type, pins = new.cells[name]
            for pin, input_net in sorted(pins.items()):
                if not is_output_pin(cell_type, pin):
                    visit(input_net)
            cells.append(name)

        for old_name, name in changed:
            visit(new.cells[name][1]["D"])
        for name in added:
            for pin, net in sorted(new.cells[name][1].items()):
                if not is_output_pin(new.cells[name][0], pin):
                    visit(net)
        for name in added:
            for pin, net in new.cells[name][1].items():
                if is_output_pin(new.cells[name][0], pin):
                    new_nets.add(net)
        return cells, leaves, new_nets, pending

    while True:
        cells, leaves, new_nets, pending = trace()
        pending = sorted(set(pending))
        if not pending:
            break
        answers = sat_proofs(new, old, pending, os.path.join(os.path.dirname(arguments.out) or ".", "miter"))
        proved.update(zip(pending, answers))
        print(f"SAT proofs: {sum(answers)} of {len(pending)} pairs equal")

    # output ports whose driver changed
    for port in sorted(new.outputs):
        if port in new.driver and new.value(port)[0] != old.value(port)[0]:
            raise SystemExit(f"error: output port {port} changed; the patch does not handle ports")

    def reference(net):
        if net in ("0", "1"):
            raise SystemExit(f"error: constant {net} on a cell pin")
        if net in leaves:
            old_net = leaves[net]
            if old_net in old.inputs:
                return ("port", old_net)
            driver, pin = old.driver[old_net]
            return ("pin", db_name(driver), pin)
        return ("net", db_name(arguments.prefix + net))

    def pin_list(name):
        cell_type, pins = new.cells[name]
        return " ".join(f"{pin} {tcl(' '.join(tcl(part) for part in reference(net)))}"
                        for pin, net in sorted(pins.items()))

    with open(arguments.out, "w") as stream:
        stream.write("# generated by eco/patch_cones.py from the two synthesized netlists\n")
        stream.write("set patch_cells {\n")
        for name in cells:
            stream.write(f"  {tcl(db_name(arguments.prefix + name))} {new.cells[name][0]} {tcl(pin_list(name))}\n")
        stream.write("}\n")
        stream.write("set patch_new_registers {\n")
        for name in added:
            stream.write(f"  {tcl(db_name(name))} {new.cells[name][0]} {tcl(pin_list(name))}\n")
        stream.write("}\n")
        stream.write("set patch_changed_registers {\n")
        for old_name, name in changed:
            stream.write(f"  {tcl(db_name(old_name))} {tcl(db_name(name))} {tcl(pin_list(name))}\n")
        stream.write("}\n")
        stream.write("set patch_removed_registers {\n")
        for name in removed:
            stream.write(f"  {tcl(db_name(name))}\n")
        stream.write("}\n")

    by_type = defaultdict(int)
    for name in cells:
        by_type[new.cells[name][0]] += 1
    with open(arguments.report, "w") as stream:
        stream.write(f"old netlist {arguments.old}: {len(old.cells)} cells, {len(old_registers)} registers\n")
        stream.write(f"new netlist {arguments.new}: {len(new.cells)} cells, {len(new_registers)} registers\n")
        stream.write(f"registers changed {len(changed)}, added {len(added)}, removed {len(removed)}\n")
        stream.write(f"cone cells {len(cells)}, new nets {len(new_nets)}, leaf nets {len(leaves)}\n")
        for old_name, name in changed:
            stream.write(f"changed {old_name} -> {name}\n")
        for name in added:
            stream.write(f"added {name}\n")
        for name in removed:
            stream.write(f"removed {name}\n")
        for cell_type in sorted(by_type):
            stream.write(f"cone {cell_type} {by_type[cell_type]}\n")
        for net in sorted(leaves):
            stream.write(f"leaf {net} = old {leaves[net]}\n")
        modules = defaultdict(int)
        for name in cells + added + [n for _, n in changed]:
            src = new.source.get(name, "")
            modules[os.path.basename(src.split(":")[0]) if src else "(no source)"] += 1
        for module in sorted(modules):
            stream.write(f"source {module} {modules[module]}\n")
    print(f"registers changed {len(changed)}, added {len(added)}, removed {len(removed)}; "
          f"cone cells {len(cells)}, leaf nets {len(leaves)}")


if __name__ == "__main__":
    main()
