#!/usr/bin/env python3
"""Scan shift check of a routed level: chains traced in the netlist, then shifted in the simulator."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[\[\]{}().,;:=]")


# Netlist reading

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []


def tokens(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        word = match.group(0)
        yield word[1:] if word.startswith("\\") else word


def bits(words, position, widths):
    """One net expression: returns the bit names, most significant first, and the next position."""
    word = words[position]
    if word == "{":
        result = []
        position += 1
        while words[position] != "}":
            part, position = bits(words, position, widths)
            result += part
            if words[position] == ",":
                position += 1
        return result, position + 1
    if "'" in word:
        return [f"const:{word}"], position + 1
    name = word
    position += 1
    if position < len(words) and words[position] == "[":
        high = int(words[position + 1])
        if words[position + 2] == ":":
            low = int(words[position + 3])
            position += 5
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)], position
        return [f"{name}[{high}]"], position + 3
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)], position
    return [name], position


def read_netlist(path, modules):
    words = list(tokens(path))
    position = 0
    module = None
    while position < len(words):
        word = words[position]
        if word == "module":
            module = Module(words[position + 1])
            modules[module.name] = module
            position = words.index(";", position) + 1
        elif word == "endmodule":
            module = None
            position += 1
        elif module is None:
            position += 1
        elif word in ("input", "output", "inout", "wire"):
            end = words.index(";", position)
            declaration = words[position + 1:end]
            span = None
            if declaration and declaration[0] == "[":
                span = (int(declaration[1]), int(declaration[3]))
                declaration = declaration[5:]
            for name in declaration:
                if name == ",":
                    continue
                if span:
                    module.widths[name] = span
                if word != "wire":
                    module.ports[name] = word
            position = end + 1
        elif word == "assign":
            left, position = bits(words, position + 1, module.widths)
            right, position = bits(words, position + 1, module.widths)
            module.assigns += zip(left, right)
            position += 1
        else:
            cell, name = word, words[position + 1]
            position += 3
            pins = {}
            while words[position] != ")":
                if words[position] == ".":
                    pin = words[position + 1]
                    if words[position + 3] == ")":
                        pins[pin] = []
                        position += 4
                    else:
                        pins[pin], position = bits(words, position + 3, module.widths)
                        position += 1
                else:
                    position += 1
            module.instances[name] = (cell, pins)
            position += 2
    return modules


def read_outputs(paths):
    """Output pins of every cell model, from its port declarations."""
    outputs = defaultdict(set)
    for path in paths:
        current = None
        with open(path) as handle:
            for line in handle:
                start = re.match(r"\s*module\s+(\w+)", line)
                if start:
                    current = start.group(1)
                    continue
                if current and re.match(r"\s*endmodule", line):
                    current = None
                    continue
                if current:
                    for declaration in re.findall(r"\boutput\s+(?:reg\s+|logic\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+)", line):
                        outputs[current].update(name.strip() for name in declaration.split(",") if name.strip())
    return outputs


# Connectivity of one module

class Connections:
    def __init__(self, module, outputs, modules):
        self.module = module
        self.driver = {}
        self.loads = defaultdict(list)
        for name, direction in module.ports.items():
            for bit in expand(module, name):
                if direction == "input":
                    self.driver[bit] = ("port", name)
                else:
                    self.loads[bit].append(("port", bit))
        for instance, (cell, pins) in module.instances.items():
            if cell in modules:
                cell_outputs = {name for name, kind in modules[cell].ports.items() if kind == "output"}
            else:
                cell_outputs = outputs.get(cell, set())
            for pin, nets in pins.items():
                for net in nets:
                    if pin in cell_outputs:
                        self.driver[net] = (instance, pin)
                    else:
                        self.loads[net].append((instance, pin))
        for left, right in module.assigns:
            self.driver[left] = ("assign", right)
            self.loads[right].append(("assign", left))

    def net(self, instance, pin):
        nets = self.module.instances[instance][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None


def expand(module, name):
    if name in module.widths:
        high, low = module.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def is_buffer(cell):
    return re.match(r"(BUF|HB)\w*_ASAP7", cell) is not None


def is_inverter(cell):
    return re.match(r"INV\w*_ASAP7", cell) is not None


def is_scan_flop(cell):
    return re.match(r"SDF[HL]x\d+_ASAP7", cell) is not None


def is_plain_flop(cell):
    return re.match(r"(DFF|DHL|DLL)\w*_ASAP7", cell) is not None


def is_clock_gate(cell):
    return re.match(r"ICG\w*_ASAP7", cell) is not None


def clock_root(connections, net):
    """Input port that a clock net comes from, through buffers, inverters and clock gates."""
    module = connections.module
    for _ in range(256):
        driver = connections.driver.get(net)
        if driver is None:
            return "undriven"
        instance, pin = driver
        if instance == "port":
            return pin
        if instance == "assign":
            net = pin
            continue
        cell = module.instances[instance][0]
        if is_buffer(cell) or is_inverter(cell):
            net = connections.net(instance, "A")
        elif is_clock_gate(cell):
            net = connections.net(instance, "CLK")
        else:
            return f"{cell} {instance}"
    return "loop"


# Chain trace

def successors(connections, net, blocks):
    """Scan inputs reached from a net through buffers and inverters, with the inverters passed."""
    module = connections.module
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inversions = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in connections.loads.get(net, []):
            if instance == "port":
                if pin.startswith("scan_out"):
                    found.append(("port", pin, inversions))
                continue
            if instance == "assign":
                stack.append((pin, inversions))
                continue
            cell = module.instances[instance][0]
            if is_scan_flop(cell) and pin == "SI":
                found.append(("flop", instance, inversions))
            elif cell in blocks and pin == "scan_in":
                found.append(("block", instance, inversions))
            elif (is_buffer(cell) or is_inverter(cell)) and pin == "A":
                output = connections.net(instance, "Y")
                if output:
                    stack.append((output, inversions + (1 if is_inverter(cell) else 0)))
    return found


def trace(connections, scan_in, scan_out, blocks, flop_domain):
    """Follows one chain from its input port; returns its record."""
    module = connections.module
    record = {"scan_in": scan_in, "scan_out": scan_out, "flops": 0, "inverting": 0,
              "domains": defaultdict(int), "blocks": [], "errors": [], "members": []}
    net = scan_in
    for _ in range(1_000_000):
        found = successors(connections, net, blocks)
        if len(found) != 1:
            what = ", ".join(f"{kind} {name}" for kind, name, _ in found) or "nothing"
            record["errors"].append(f"net {net} after {record['flops']} flops reaches {what}")
            break
        kind, name, inversions = found[0]
        record["inverting"] += inversions
        if kind == "port":
            if name != scan_out:
                record["errors"].append(f"ends at {name}")
            break
        if kind == "block":
            block = blocks[module.instances[name][0]]
            if block["errors"]:
                record["errors"].append(f"{name}: " + "; ".join(block["errors"]))
            record["flops"] += block["flops"]
            record["inverting"] += block["inverting"]
            domain = clock_root(connections, connections.net(name, "clk"))
            record["domains"][domain] += block["flops"]
            record["blocks"].append(name)
            net = connections.net(name, "scan_out")
            continue
        if name in record["members"]:
            record["errors"].append(f"loops back to {name}")
            break
        record["members"].append(name)
        record["flops"] += 1
        record["domains"][flop_domain[name]] += 1
        # SDFH has QN alone, so the chain goes on from QN and inverts there
        output = "QN" if "QN" in module.instances[name][1] else "Q"
        record["inverting"] += 1 if output == "QN" else 0
        net = connections.net(name, output)
        if net is None:
            record["errors"].append(f"{name} drives no net")
            break
    return record


def analyse(module, outputs, modules, chains, blocks):
    connections = Connections(module, outputs, modules)
    flop_domain = {}
    for instance, (cell, _) in module.instances.items():
        if is_scan_flop(cell):
            flop_domain[instance] = clock_root(connections, connections.net(instance, "CLK"))
    domain_count = defaultdict(int)
    for domain in flop_domain.values():
        domain_count[domain] += 1

    records = []
    owner = defaultdict(list)
    for scan_in, scan_out in chains:
        record = trace(connections, scan_in, scan_out, blocks, flop_domain)
        for member in record["members"]:
            owner[member].append(scan_in)
        records.append(record)

    errors = []
    for record in records:
        domains = dict(record["domains"])
        if len(domains) > 1:
            record["errors"].append("mixes clock domains " + ", ".join(f"{d} {n}" for d, n in domains.items()))
        record["domain"] = next(iter(domains), "none")
        # A chain must hold every scan flop of its clock domain at this level
        if not record["blocks"]:
            record["domain_flops"] = domain_count.get(record["domain"], 0)
        else:
            record["domain_flops"] = sum(blocks[module.instances[b][0]]["domain_flops"] for b in record["blocks"])
    orphans = [name for name in flop_domain if not owner[name]]
    shared = [name for name in flop_domain if len(owner[name]) > 1]
    if orphans:
        errors.append(f"{len(orphans)} scan flops on no chain, such as {orphans[0]}")
    if shared:
        errors.append(f"{len(shared)} scan flops on more than one chain, such as {shared[0]}")
    plain = sorted(name for name, (cell, _) in module.instances.items() if is_plain_flop(cell))
    return {"records": records, "errors": errors, "flops": len(flop_domain),
            "domain_count": dict(domain_count), "plain": plain}


# Simulation

def simulate(command, files, out, cycles, timeout):
    with open(os.path.join(out, "files.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")
    log = os.path.join(out, "shift.log")
    arguments = shlex.split(command) + [f"+shift_cycles={cycles}"]
    with open(log, "w") as handle:
        try:
            status = subprocess.run(arguments, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None, f"simulation still running after {timeout} s"
        except OSError as error:
            return None, f"simulator did not start: {error}"
    with open(log) as handle:
        text = handle.read()
    results = {}
    for match in re.finditer(r"^SCAN chain (\d+) length (\d+) inverted (\d)", text, re.M):
        results[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    broken = re.findall(r"^SCAN chain (\d+) broken: (.*)$", text, re.M)
    if status != 0 and not broken:
        tail = " / ".join(text.strip().splitlines()[-3:])
        return None, f"simulator exit {status}: {tail}"
    return {"results": results, "broken": dict((int(c), why) for c, why in broken)}, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["pmem_bank", "pmem"])
    parser.add_argument("--bank", required=True, help="netlist of the partition")
    parser.add_argument("--top", help="netlist of the top level")
    parser.add_argument("--cells", required=True, help="file list of the cell models")
    parser.add_argument("--sources", nargs="*", default=[], help="SRAM stand-in and testbench")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--simulate", required=True, help="simulator command, reading OUT/files.f")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    source = (args.top if args.level == "pmem" else args.bank) or "no netlist"

    def fail(text):
        print(f"SCAN FAIL {args.level}: {text} ({source})")
        sys.exit(1)

    netlists = list(dict.fromkeys([args.bank] + ([args.top] if args.level == "pmem" else [])))
    for path in netlists + [args.cells] + args.sources:
        if not path or not os.path.isfile(path):
            fail(f"{path or 'the top netlist'} is missing")
    if not args.simulate.strip():
        fail("no simulator command is set")

    with open(args.cells) as handle:
        cells = [line.strip() for line in handle if line.strip()]
    outputs = read_outputs(cells + args.sources)
    modules = {}
    for path in netlists:
        try:
            read_netlist(path, modules)
        except (IndexError, ValueError) as error:
            fail(f"{path} can't be read: {error}")
    for name in ["pmem_bank"] + (["pmem"] if args.level == "pmem" else []):
        if name not in modules:
            fail(f"no module {name} in {', '.join(netlists)}")

    # Netlist trace
    bank = analyse(modules["pmem_bank"], outputs, modules, [("scan_in", "scan_out")], {})
    bank_record = bank["records"][0]
    bank_summary = {"flops": bank_record["flops"], "inverting": bank_record["inverting"],
                    "errors": bank_record["errors"] + bank["errors"], "domain_flops": bank_record["domain_flops"]}
    if args.level == "pmem_bank":
        level = bank
    else:
        chains = [(f"scan_in[{i}]", f"scan_out[{i}]") for i in range(10)]
        level = analyse(modules["pmem"], outputs, modules, chains, {"pmem_bank": bank_summary})
    with open(os.path.join(args.out, "chains.json"), "w") as handle:
        json.dump(level, handle, indent=1, default=list)

    # Shift
    longest = max(max(record["domain_flops"], record["flops"]) for record in level["records"])
    cycles = max(longest, level["flops"]) + 1024
    simulated, error = simulate(args.simulate, cells + args.sources + netlists, args.out, cycles, args.timeout)
    if error:
        fail(error)

    # Netlist and simulation side by side
    problems = []
    print(f"{'chain':>5}  {'ports':<24} {'domain':<7} {'domain flops':>12} {'traced':>7} "
          f"{'inverting':>9} {'shifted':>8} {'inverted':>8}")
    for index, record in enumerate(level["records"]):
        expected_inverted = record["inverting"] % 2
        shifted, inverted = simulated["results"].get(index, (None, None))
        print(f"{index:>5}  {record['scan_in'] + ' > ' + record['scan_out']:<24} {record['domain']:<7} "
              f"{record['domain_flops']:>12} {record['flops']:>7} {record['inverting']:>9} "
              f"{'-' if shifted is None else shifted:>8} {'-' if inverted is None else inverted:>8}")
        name = f"chain {index}"
        for error_text in record["errors"]:
            problems.append(f"{name}: {error_text}")
        if shifted is None:
            problems.append(f"{name} does not shift: {simulated['broken'].get(index, 'no result')}")
            continue
        if shifted != record["domain_flops"]:
            problems.append(f"{name} shifts through {shifted} flops, its clock domain holds {record['domain_flops']}")
        if shifted != record["flops"]:
            problems.append(f"{name} shifts through {shifted} flops, the netlist chain has {record['flops']}")
        if inverted != expected_inverted:
            problems.append(f"{name} comes out {'inverted' if inverted else 'true'} after "
                            f"{record['inverting']} inverting stages")

    if level["plain"]:
        print(f"  {len(level['plain'])} flops without a scan input: {', '.join(level['plain'])}")
    problems += level["errors"]
    if problems:
        for problem in problems:
            print(f"  {problem}")
        fail(f"{len(problems)} faults, first: {problems[0]}")
    lengths = ", ".join(str(simulated["results"][i][0]) for i in range(len(level["records"])))
    print(f"SCAN PASS {args.level}: chain lengths {lengths} ({source})")


if __name__ == "__main__":
    main()
