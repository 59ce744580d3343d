#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

CHAINS = 17
SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w+_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w+_ASAP7_75t_\w+$")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.replace("\\", "")


class Netlist:
    def __init__(self, path, top):
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.alias = {}
        self.read(path, top)

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.alias[first] = second

    def read(self, path, top):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, flags=re.S)
        if not match:
            raise ValueError(f"no module {top} in {path}")
        body = match.group(1)

        # escaped names end at white space and may hold ';' or '(', so they are swapped for plain tokens first
        escaped = {}

        def hide(found):
            key = f"ESCAPED{len(escaped)}"
            escaped[key] = found.group(0)[1:].strip()
            return key + " "

        body = re.sub(r"\\\S+\s", hide, body)
        statements = body.split(";")
        header = statements.pop(0)
        if not header.strip().startswith("("):
            raise ValueError(f"unreadable header of module {top}")

        def restore(text):
            return net_name(re.sub(r"\b(ESCAPED\d+)\b", lambda found: escaped[found.group(1)], text))

        instance = re.compile(r"^(\w+)\s+(\w+)\s*\((.*)\)$", flags=re.S)
        connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")

        for statement in statements:
            statement = " ".join(statement.split())
            if not statement:
                continue
            if re.match(r"^(input|output|inout|wire|supply0|supply1)\b", statement):
                continue
            if statement.startswith("assign "):
                parts = statement[len("assign "):].split("=")
                if len(parts) != 2:
                    raise ValueError(f"unparsed line: {statement[:120]}")
                self.join(restore(parts[0]), restore(parts[1]))
                continue
            found = instance.match(statement)
            if not found:
                raise ValueError(f"unparsed line: {statement[:120]}")
            cell, name, connections = found.groups()
            name = restore(name)
            self.cells[name] = cell
            self.pins[name] = {}
            for pin, net in connection.findall(connections):
                net = restore(net)
                if net and not net.startswith("{"):
                    self.pins[name][pin] = net

        for name, pins in self.pins.items():
            for pin, net in pins.items():
                self.loads.setdefault(self.find(net), []).append((name, pin))

    def net(self, name, pin):
        net = self.pins[name].get(pin)
        return self.find(net) if net else None


# scan inputs and scan outputs that a net drives through buffers and inverters,
# with the inversions on the way
def reach(netlist, net):
    targets = {}
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in range(CHAINS):
            if net == netlist.find(f"scan_out[{port}]"):
                targets.setdefault(("port", port), inversions)
        for name, pin in netlist.loads.get(net, []):
            cell = netlist.cells[name]
            if SCAN_FLOP.match(cell) and pin == "SI":
                targets.setdefault(("flop", name), inversions)
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                output = netlist.net(name, "Y")
                if output:
                    pending.append((output, inversions + (1 if INVERTER.match(cell) else 0)))
    return targets


# the stitched order followed through the netlist, with the inversions from scan_in to scan_out
def trace(netlist, chain, order):
    inversions = 0
    net = netlist.find(f"scan_in[{chain}]")
    previous = f"scan_in[{chain}]"
    for position, flop in enumerate(order):
        if flop not in netlist.cells or not SCAN_FLOP.match(netlist.cells[flop]):
            fail(f"chain {chain}: {flop} at position {position} is not a scan flop of the netlist")
            return None
        targets = reach(netlist, net)
        if ("flop", flop) not in targets:
            fail(f"chain {chain}: {flop} at position {position} does not take SI from {previous}")
            return None
        inversions += targets[("flop", flop)] + 1
        net = netlist.net(flop, "QN")
        previous = flop
        if net is None:
            fail(f"chain {chain}: {flop} has no QN net")
            return None
    targets = reach(netlist, net)
    if ("port", chain) not in targets:
        fail(f"chain {chain}: scan_out[{chain}] is not driven from {previous}")
        return None
    return inversions + targets[("port", chain)]


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#")[0].strip()
            if not text:
                continue
            fields = text.replace(",", " ").split()
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
            chains.setdefault(int(fields[0]), []).append((int(fields[1]), net_name(fields[2])))
    order = {}
    for chain, entries in chains.items():
        entries.sort()
        indices = [index for index, _ in entries]
        if indices != list(range(indices[0], indices[0] + len(indices))) or indices[0] not in (0, 1):
            raise ValueError(f"{path}: chain {chain} has indices that are not contiguous from 0 or 1")
        order[chain] = [name for _, name in entries]
    return order


def simulate(args, cycles):
    os.makedirs(args.out, exist_ok=True)
    image = os.path.join(args.out, "scan.vvp")
    log = os.path.join(args.out, "scan.log")
    compile_command = ["iverilog", "-g2012", "-o", image, "-s", "amu_scan_tb", args.bench, args.netlist, args.cells] + args.models
    result = subprocess.run(compile_command, capture_output=True, text=True, timeout=args.timeout)
    messages = [line for line in result.stderr.splitlines() if "sorry: ifnone" not in line and "warning" not in line.lower()]
    if result.returncode != 0:
        print("\n".join(messages[:20]))
        raise RuntimeError(f"iverilog stopped with code {result.returncode}")
    with open(log, "w") as handle:
        result = subprocess.run(["vvp", "-n", image, f"+cycles={cycles}"], stdout=handle, stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
    if result.returncode != 0:
        raise RuntimeError(f"vvp stopped with code {result.returncode}, see {log}")

    samples = []
    done = False
    with open(log) as handle:
        for line in handle:
            line = line.rstrip("\n")
            fields = line.split()
            if len(fields) == 4 and fields[0] == "SHIFT" and fields[1].isdigit() and len(fields[2]) == CHAINS and len(fields[3]) == CHAINS:
                if int(fields[1]) != len(samples):
                    raise RuntimeError(f"{log}: cycle {fields[1]} out of order")
                samples.append((fields[2][::-1], fields[3][::-1]))
            elif line == "SHIFT DONE":
                done = True
            elif "$finish called" in line:
                continue
            else:
                raise RuntimeError(f"{log}: unparsed line: {line[:120]}")
    if not done or len(samples) != cycles:
        raise RuntimeError(f"{log}: {len(samples)} of {cycles} cycles")
    return samples


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--bench", default="tb/scan/amu_scan_tb.sv")
    parser.add_argument("--top", default="amu")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    for path in [args.netlist, args.chains, args.cells, args.bench] + args.models:
        if not os.path.isfile(path):
            print(f"FAIL: {path} does not exist")
            return 1

    try:
        netlist = Netlist(args.netlist, args.top)
        stitched = read_chains(args.chains)
    except (ValueError, OSError) as error:
        print(f"FAIL: {error}")
        return 1

    if sorted(stitched) != list(range(CHAINS)):
        fail(f"{args.chains} lists chains {sorted(stitched)}, not 0 to {CHAINS - 1}")

    # netlist against the stitched order
    expected = {}
    for chain in range(CHAINS):
        order = stitched.get(chain, [])
        inversions = trace(netlist, chain, order)
        if inversions is None:
            # a broken chain is still shifted, taking every stage as one SDFH inversion
            expected[chain] = (len(order), len(order) % 2, "assumed")
        else:
            expected[chain] = (len(order), inversions % 2, "traced")

    # shift
    cycles = max(length for length, _, _ in expected.values()) + 64
    try:
        samples = simulate(args, cycles)
    except (RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"FAIL: {error}")
        return 1

    wrong_chains = []
    print(f"{'chain':>5} {'flops':>6} {'inverted':>8} {'polarity':>8} {'compared':>9} {'wrong':>6}")
    for chain in range(CHAINS):
        length, inverted, source = expected[chain]
        wrong = 0
        first_wrong = None
        for cycle in range(length, cycles):
            seen = samples[cycle][0][chain]
            applied = samples[cycle - length][1][chain]
            want = str(int(applied) ^ inverted)
            if seen != want:
                wrong += 1
                if first_wrong is None:
                    first_wrong = (cycle, seen, want)
        print(f"{chain:>5} {length:>6} {'yes' if inverted else 'no':>8} {source:>8} {cycles - length:>9} {wrong:>6}")
        if wrong:
            wrong_chains.append((chain, length) + first_wrong)

    for chain, length, cycle, seen, want in wrong_chains:
        fail(f"chain {chain}: scan_out[{chain}] is {seen} at cycle {cycle}, expected {want} from scan_in {length} cycles earlier")

    if failures:
        print(f"SCAN SHIFT FAIL: {len(failures)} faults")
        return 1
    print(f"SCAN SHIFT PASS: {CHAINS} chains, {sum(length for length, _, _ in expected.values())} flops, {cycles} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
