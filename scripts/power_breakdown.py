#!/usr/bin/env python3
"""Power of a signed-off level by cell group, by design unit and by instance"""

import argparse
import collections
import csv
import gzip
import itertools
import json
import math
import os
import re
import sys
import tomllib


class ParseError(Exception):
    pass


class CheckError(Exception):
    pass


# Units of each level
# Registers, clock gates, macros and partitions belong to the unit whose
# pattern their name matches first. Output ports are matched by name.
UNITS = {
    "pmem_bank": {
        "instances": [
            ("address generation", r"u_addr\.|(bank_id_q|rd_kind_q|rd_beat_q|rd_pair_q|galois_q)\["
                                   r"|(bank_id_q|rd_kind_q|rd_beat_q|rd_pair_q|galois_q)\$"),
            ("negation", r"(auto_word_q|auto_valid_q|modulus_q)[\[$]"),
            ("pairing buffer", r"u_pair\."),
            ("macro ports and data registers", r"ram_|u_ram_|g_port\["),
            ("other registers", r""),
        ],
        "ports": [
            ("pairing buffer", r"pair_overflow$"),
            ("other registers", r""),
        ],
        # Negation has no register after its logic, so the logic that its
        # registers feed is charged to it before any tracing.
        "sources": ["negation"],
        "order": ["address generation", "negation", "pairing buffer", "macro ports and data registers",
                  "other registers"],
    },
    "pmem": {
        "instances": [
            ("column copies", r".*_column\d+$|column_rst_n"),
            ("read crossbar", r"u_rd_xbar\.|u_south_gate\.|bf_rd_data[\[$]|south_valid\$"),
            ("write crossbar", r"u_wr_xbar\.|writeback_data[\[$]|writeback_valid\$"),
            ("sequencer and automorphism schedule", r"u_cmd\.|u_seq\.|u_auto_sched\."),
            ("fill", r"u_fill\.|fill_beat_(data|valid)[\[$]"),
            ("drain", r"u_drain\."),
            ("APB, registers and reset synchronizers", r"u_apb\.|u_regs\.|u_core_reset|u_apb_reset"),
            ("banks", r"u_bank\d+$"),
        ],
        "ports": [
            ("read crossbar", r"bf_rd_"),
            ("sequencer and automorphism schedule", r"seq_"),
            ("fill", r"fd_fill_"),
            ("drain", r"fd_drain_"),
            ("APB, registers and reset synchronizers", r"apb_"),
            ("scan outputs", r"scan_out"),
        ],
        "sources": [],
        "order": ["read crossbar", "write crossbar", "sequencer and automorphism schedule", "fill", "drain",
                  "APB, registers and reset synchronizers", "column copies", "banks", "top cells into the banks",
                  "scan outputs"],
    },
}

REGISTER = re.compile(r"(DFF|SDF)")
CLOCK_GATE = re.compile(r"ICG")
PHYSICAL = re.compile(r"(FILLER|TAP|DECAP|PHY_EDGE)")
HOLD = re.compile(r"hold\d+$")
REPAIR = re.compile(r"(rebuffer|input|output|remap|split|load_slew|max_length)\d*")
SYNTHESIZED = re.compile(r"_\d+_$")
TIE = re.compile(r"TIE(HI|LO)")
SPARE = re.compile(r"spare_\d+_[a-z0-9]+_\d+$")


# Sign-off outputs

def read_report(folder):
    with open(os.path.join(folder, "report.json")) as report:
        data = json.load(report)
    figures = data["figures"]
    for key in ("power_mw", "clock_power_mw", "clock_slew_ps"):
        if key not in figures:
            raise ParseError(f"{folder}/report.json: no figure {key}")
    return data


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    rows = {}
    with open(path, newline="") as table:
        reader = csv.DictReader(table, delimiter="\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if reader.fieldnames != expected:
            raise ParseError(f"{path}: columns {reader.fieldnames}, not {expected}")
        for row in reader:
            try:
                values = [float(row[key]) for key in expected[2:]]
            except (TypeError, ValueError):
                raise ParseError(f"{path}: unreadable row {row}")
            if not all(math.isfinite(value) for value in values):
                raise ParseError(f"{path}: a figure that is not a number in row {row}")
            rows[row["instance"]] = (row["cell"], *values)
    if not rows:
        raise ParseError(f"{path}: no instances")
    return rows


def read_clock_groups(folder):
    path = os.path.join(folder, "power", "clocks.log")
    clock = set()
    sequential = set()
    with open(path) as log:
        for line in log:
            words = line.split()
            if len(words) == 3 and words[:2] == ["GROUP", "clock"]:
                clock.add(words[2])
            elif len(words) == 3 and words[:2] == ["GROUP", "sequential"]:
                sequential.add(words[2])
    if not clock or not sequential:
        raise ParseError(f"{path}: no GROUP lines")
    return clock, sequential


def read_liberty_list(folder):
    path = os.path.join(folder, "power", "power.tcl")
    with open(path) as script:
        match = re.search(r"set ::so::libs \[list ([^\]]*)\]", script.read())
    if not match:
        raise ParseError(f"{path}: no Liberty list")
    return re.findall(r'"([^"]+)"', match.group(1))


def read_activity(folder):
    path = os.path.join(folder, "activity", "activity.tcl")
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as annotation:
        for line in annotation:
            match = pattern.match(line.rstrip("\n"))
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise ParseError(f"{path}: no activity lines")
    return activity


# Liberty

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ParseError("unbalanced braces")


def read_table(text, name):
    match = re.search(name + r"\s*\(\s*(\w+)\s*\)\s*\{", text)
    if not match:
        return None
    body = text[match.end():group_end(text, match.start())]
    values = re.search(r"values\s*\(([^)]*)\)", body)
    index = re.search(r'index_1\s*\("([^"]*)"\)', body)
    numbers = [float(value) for value in re.findall(r"[-+0-9.eE]+", values.group(1).replace("\\", " "))]
    if index is None:
        return None, numbers
    return [float(value) for value in index.group(1).split(",")], numbers


def lookup(table, slew):
    index, values = table
    if index is None:
        return values[0]
    for position in range(len(index) - 1):
        if slew <= index[position + 1] or position == len(index) - 2:
            fraction = (slew - index[position]) / (index[position + 1] - index[position])
            return values[position] + fraction * (values[position + 1] - values[position])
    return values[0]


class Library:
    def __init__(self):
        self.outputs = {}
        self.clock_pin = {}
        self.clock_power = {}
        self.energy_unit = {}
        self.time_unit = {}

    def read(self, path):
        with open_text(path) as liberty:
            text = liberty.read()
        unit = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)", text)
        time = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
        scale = {"ff": 1e-15, "pf": 1e-12}
        if not unit or unit.group(2).lower() not in scale or not time:
            raise ParseError(f"{path}: no capacitive_load_unit or time_unit")
        energy = float(unit.group(1)) * scale[unit.group(2).lower()]
        cells = [(match.group(1), match.start())
                 for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text)]
        for position, (cell, start) in enumerate(cells):
            end = cells[position + 1][1] if position + 1 < len(cells) else len(text)
            body = text[start:end]
            outputs = set()
            clock_pin = None
            for pin in re.finditer(r'\n\s*(?:pin|bus)\s*\(\s*"?([\w$]+)(?:\[\d+\])?"?\s*\)\s*\{', body):
                head = body[pin.end():pin.end() + 400]
                direction = re.search(r"direction\s*:\s*(\w+)", head)
                if direction and direction.group(1) in ("output", "inout"):
                    outputs.add(pin.group(1))
                if re.search(r"\bclock\s*:\s*true", head):
                    clock_pin = (pin.group(1), pin.start())
            self.outputs[cell] = outputs
            self.energy_unit[cell] = energy
            self.time_unit[cell] = 1.0 if time.group(1) == "ps" else 1000.0
            if clock_pin and not CLOCK_GATE.match(cell):
                self.clock_pin[cell] = clock_pin[0]
                self.clock_power[cell] = self.read_clock_pin(cell, body, clock_pin[1])

    @staticmethod
    def read_clock_pin(cell, body, start):
        clock = body[start:group_end(body, start) + 1]
        groups = []
        for match in re.finditer(r"internal_power\s*\(\s*\)\s*\{", clock):
            group = clock[match.start():group_end(clock, match.start()) + 1]
            when = re.search(r'when\s*:\s*"([^"]*)"', group)
            rise = read_table(group, "rise_power")
            fall = read_table(group, "fall_power")
            if rise is None or fall is None:
                raise ParseError(f"{cell}: clock pin internal power without rise and fall tables")
            groups.append((when.group(1) if when else None, rise, fall))
        return groups


def condition_probability(condition, duty):
    if condition is None:
        return 1.0
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", condition)))
    expression = condition.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    expression = expression.replace("+", " or ").replace("|", " or ")
    probability = 0.0
    for values in itertools.product((False, True), repeat=len(names)):
        state = dict(zip(names, values))
        if eval(expression, {"__builtins__": {}}, state):
            weight = 1.0
            for name, value in state.items():
                weight *= duty[name] if value else 1.0 - duty[name]
            probability += weight
    return probability


def clock_pin_power(library, instance, cell, activity, slew):
    """Internal power of a clock pin, computed as the power analysis does.

    Each when-group (VDD and VSS alike) counts with the mean of its rise and
    fall energy at the clock slew, the probability of its condition from the
    duties of the pins that it names, and the CLK transition density.
    """
    pin_name = library.clock_pin.get(cell)
    if pin_name is None or not library.clock_power[cell]:
        raise ParseError(f"{cell}: no clock pin with internal power in the Liberty")
    density = activity.get(f"{instance}.{pin_name}")
    if density is None:
        raise ParseError(f"no activity on {instance}.{pin_name}")
    slew = slew / library.time_unit[cell]
    total = 0.0
    for condition, rise, fall in library.clock_power[cell]:
        duty = {}
        if condition:
            for name in set(re.findall(r"[A-Za-z_]\w*", condition)):
                pin = activity.get(f"{instance}.{name}")
                if pin is None:
                    raise ParseError(f"no activity on {instance}.{name}")
                duty[name] = pin[1]
        energy = (lookup(rise, slew) + lookup(fall, slew)) / 2
        total += energy * condition_probability(condition, duty)
    return total * library.energy_unit[cell] * density[0]


# Netlist

class Netlist:
    def __init__(self, path):
        with open(path) as verilog:
            text = re.sub(r"//[^\n]*", "", verilog.read())
        modules = re.findall(r"\bmodule\s+(\S+)\s*\(", text)
        if len(modules) != 1:
            raise ParseError(f"{path}: {len(modules)} modules, a flat netlist has one")
        self.design = modules[0]
        self.cells = {}
        self.pins = {}
        self.inputs = set()
        self.outputs = set()
        self.aliases = {}
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output"):
                self.read_ports(keyword, statement)
            elif keyword in ("wire", "inout"):
                continue
            elif keyword == "assign":
                left, right = (side.strip() for side in statement[len("assign"):].split("="))
                self.aliases[self.net(right)] = self.net(left)
            else:
                self.read_instance(statement)

    @staticmethod
    def net(name):
        name = name.strip()
        if name.startswith("\\"):
            name = name[1:].split()[0] + "".join(name[1:].split()[1:])
        return name

    def read_ports(self, keyword, statement):
        match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
        if not match:
            raise ParseError(f"port statement: {statement[:80]}")
        for name in (self.net(part) for part in match.group(5).split(",")):
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (self.inputs if keyword == "input" else self.outputs).update(bits)

    def read_instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise ParseError(f"statement: {statement[:80]}")
        cell, name, connections = match.group(1), self.net(match.group(2)), match.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections):
            expression = pin.group(2).strip("{} \n")
            nets = []
            for part in re.findall(r"\\\S+|[^\s,]+", expression):
                if not re.match(r"\d+'[bhd]", part):
                    nets.append(self.net(part))
            pins[pin.group(1)] = nets
        self.cells[name] = cell
        self.pins[name] = pins


# Groups

def classify(name, cell, macros, partitions, clock):
    if cell in partitions:
        return "partition"
    if cell in macros:
        return "macro"
    if SPARE.match(name):
        return "spare cell"
    if CLOCK_GATE.match(cell):
        return "clock gate"
    if name in clock:
        return "clock tree buffer"
    if REGISTER.match(cell):
        return "register"
    if PHYSICAL.match(name) or PHYSICAL.match(cell):
        return "physical"
    if HOLD.match(name):
        return "hold buffer"
    if REPAIR.match(name):
        return "repair and port buffer"
    if SYNTHESIZED.match(name) or TIE.match(cell):
        return "combinational logic"
    return None


# Tracing of unnamed cells to the unit of what they drive

class Tracer:
    def __init__(self, netlist, library, owners, port_units, source_units):
        self.netlist = netlist
        self.owners = owners
        self.sinks = collections.defaultdict(list)
        self.drivers = {}
        for name, pins in netlist.pins.items():
            outputs = library.outputs.get(netlist.cells[name])
            if outputs is None:
                raise ParseError(f"{name}: cell {netlist.cells[name]} is in no Liberty of the power run")
            for pin, nets in pins.items():
                for net in nets:
                    if pin in outputs:
                        self.drivers.setdefault(name, []).append(net)
                    else:
                        self.sinks[net].append(name)
        self.endpoint_index = {}
        self.endpoint_unit = []
        for name in sorted(owners):
            self.endpoint_index[name] = len(self.endpoint_unit)
            self.endpoint_unit.append(owners[name])
        for port in sorted(netlist.outputs):
            self.endpoint_index["port " + port] = len(self.endpoint_unit)
            self.endpoint_unit.append(port_units(port))
        self.port_of_net = {}
        for source, target in netlist.aliases.items():
            if target in netlist.outputs:
                self.port_of_net[source] = target
        for port in netlist.outputs:
            self.port_of_net.setdefault(port, port)
        self.masks = collections.defaultdict(int)
        for index, unit in enumerate(self.endpoint_unit):
            self.masks[unit] |= 1 << index
        self.source_owned = {}
        for unit in source_units:
            self.claim_cone(unit)
        self.reach = {}

    def unnamed(self, name):
        return name in self.netlist.cells and name not in self.owners

    def claim_cone(self, unit):
        stack = [name for name, owner in self.owners.items() if owner == unit]
        seen = set(stack)
        while stack:
            name = stack.pop()
            for net in self.drivers.get(name, []):
                for sink in self.sinks.get(net, []):
                    if self.unnamed(sink) and sink not in seen:
                        seen.add(sink)
                        self.source_owned[sink] = unit
                        stack.append(sink)

    def endpoints(self, start):
        # Iterative depth-first walk, since buffer chains can be deep
        if start in self.reach:
            return self.reach[start]
        stack = [(start, False)]
        active = set()
        while stack:
            name, done = stack.pop()
            if name in self.reach:
                continue
            children = []
            for net in self.drivers.get(name, []):
                for sink in self.sinks.get(net, []):
                    children.append(sink)
            if not done:
                active.add(name)
                stack.append((name, True))
                for child in children:
                    if self.unnamed(child) and child not in self.reach and child not in active:
                        stack.append((child, False))
                continue
            bits = 0
            for net in self.drivers.get(name, []):
                port = self.port_of_net.get(net)
                if port is not None:
                    bits |= 1 << self.endpoint_index["port " + port]
            for child in children:
                if child in self.owners:
                    bits |= 1 << self.endpoint_index[child]
                elif child in self.reach:
                    bits |= self.reach[child]
            self.reach[name] = bits
            active.discard(name)
        return self.reach[start]

    def shares(self, name):
        if name in self.source_owned:
            return {self.source_owned[name]: 1.0}
        bits = self.endpoints(name)
        counts = {unit: (bits & mask).bit_count() for unit, mask in self.masks.items()}
        total = sum(counts.values())
        if total == 0:
            return {"driving nothing": 1.0}
        return {unit: count / total for unit, count in counts.items() if count}


# Report

def table(header, rows, align):
    text = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for number, row in enumerate(text):
        cells = []
        for column, cell in enumerate(row):
            cells.append(cell.rjust(widths[column]) if align[column] == "r" and number else cell.ljust(widths[column]))
        lines.append("  ".join(cells).rstrip())
        if number == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def heading(text, character):
    return f"{text}\n{character * len(text)}\n"


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def share(watts, total):
    return f"{100 * watts / total:.1f}"


def breakdown(options):
    report = read_report(options.signoff)
    figures = report["figures"]
    design = report["top"]
    if design not in UNITS:
        raise ParseError(f"no unit rules for {design}")
    rules = UNITS[design]
    instances = read_instances(options.signoff)
    clock, sequential = read_clock_groups(options.signoff)
    activity = read_activity(options.signoff)
    library = Library()
    for path in read_liberty_list(options.signoff):
        library.read(path)
    netlist = Netlist(options.netlist)
    if netlist.design != design:
        raise ParseError(f"{options.netlist} holds {netlist.design}, the sign-off run {design}")

    # Hard macros and partitions
    macro_mw = {}
    if options.config:
        macro_mw = read_macro_figures(options.config)
    partitions = {}
    for entry in options.partition:
        name, _, folder = entry.partition("=")
        partitions[name] = read_report(folder)["figures"]["power_mw"] * 1e-3
    macros = {cell for cell in library.outputs if cell.startswith("fakeram")}
    missing = sorted({cell for cell, *_ in instances.values() if cell in macros and cell not in macro_mw})
    if missing:
        raise ParseError(f"no configured power for macros {', '.join(missing)} (give --config)")

    # Instance sets must agree
    physical_tsv = {name for name, (cell, *_) in instances.items() if PHYSICAL.match(name)}
    only_tsv = set(instances) - set(netlist.cells) - physical_tsv
    only_netlist = set(netlist.cells) - set(instances)
    if only_tsv or only_netlist:
        raise ParseError(f"netlist and power table differ: {len(only_tsv)} instances only in the table "
                         f"({sorted(only_tsv)[:3]}), {len(only_netlist)} only in the netlist "
                         f"({sorted(only_netlist)[:3]})")

    # Groups
    slew = figures["clock_slew_ps"]
    groups = collections.defaultdict(float)
    counts = collections.Counter()
    static = []
    leakage = 0.0
    unknown = []
    group_of = {}
    for name, (cell, internal, switching, leak, total) in instances.items():
        kind = classify(name, cell, macros, partitions, clock)
        group_of[name] = kind
        if kind is None:
            unknown.append(f"{name} ({cell})")
            continue
        if kind == "physical":
            if total != 0.0:
                raise CheckError(f"{name} ({cell}) is a physical cell with {total:.3g} W")
            continue
        counts[kind] += 1
        leakage += leak
        if kind == "partition":
            if total != 0.0:
                raise CheckError(f"partition {name} has {total:.3g} W of its own in the table")
            groups["partitions"] += partitions[cell]
            continue
        if kind == "macro":
            groups["macro Liberty"] += internal + switching
            groups["macro configured"] += macro_mw[cell]
            continue
        if kind == "register":
            pin = clock_pin_power(library, name, cell, activity, slew)
            groups["register clock pins"] += pin
            groups["registers"] += internal + switching - pin
            if all(activity.get(f"{name}.{other}", (1.0, 0))[0] == 0.0 for other in ("D", "SE", "SI", "QN")):
                static.append((pin, internal))
            continue
        groups[kind] += internal + switching
    if unknown:
        raise ParseError(f"{len(unknown)} instances of no known group (a partition without --partition?): "
                         f"{', '.join(sorted(unknown)[:8])}")

    # Spare registers are in the power run's sequential group too.
    registers = {name for name, kind in group_of.items()
                 if kind == "register" or (kind == "spare cell" and name in sequential)}
    if registers != sequential - {name for name, kind in group_of.items() if kind in ("macro", "partition")}:
        raise CheckError("registers by cell name differ from the power run's sequential group")
    if clock - {name for name, kind in group_of.items() if kind in ("clock tree buffer", "clock gate")}:
        raise CheckError("the power run's clock group holds cells that are neither buffers nor clock gates")

    level_total = figures["power_mw"] * 1e-3
    partition_total = groups["partitions"]
    rows_spec = [
        ("macros, Liberty (internal and switching)", "macro Liberty"),
        ("macros, configured figure", "macro configured"),
        ("partitions at their own run's figure", "partitions"),
        ("clock tree buffers", "clock tree buffer"),
        ("clock gates", "clock gate"),
        ("register clock pins (estimate)", "register clock pins"),
        ("registers, rest", "registers"),
        ("combinational logic", "combinational logic"),
        ("repair and port buffers", "repair and port buffer"),
        ("hold buffers", "hold buffer"),
        ("spare cells (unused)", "spare cell"),
    ]
    group_rows = []
    summed = 0.0
    for label, key in rows_spec:
        if key in ("macro Liberty", "macro configured") and not counts["macro"]:
            continue
        if key == "partitions" and not partitions:
            continue
        value = groups[key]
        summed += value
        number = {"macro Liberty": counts["macro"], "macro configured": counts["macro"],
                  "partitions": counts["partition"], "register clock pins": counts["register"],
                  "registers": counts["register"]}.get(key, counts[key])
        group_rows.append([label, number, milliwatts(value), share(value, level_total)])
    summed += leakage
    group_rows.append(["leakage, every group above", "", milliwatts(leakage), share(leakage, level_total)])
    group_rows.append(["total", "", milliwatts(summed), "100.0"])

    clock_network = groups["clock tree buffer"] + groups["clock gate"] + sum(
        instances[name][3] for name in clock)
    checks = [
        ("groups against power_mw", summed, level_total),
        ("clock tree and gates against clock_power_mw", clock_network, figures["clock_power_mw"] * 1e-3),
    ]
    if partitions:
        checks.append(("partitions against macro_power_mw", partition_total, figures["macro_power_mw"] * 1e-3))
    failed = [f"{label}: {value * 1e3:.3f} mW, expected {expected * 1e3:.3f} mW"
              for label, value, expected in checks if abs(value - expected) > options.tolerance_mw * 1e-3]

    # Units
    owners = {}
    for name, kind in group_of.items():
        if kind in ("register", "clock gate", "macro", "partition"):
            owners[name] = unit_of(name, rules["instances"])
        elif kind == "spare cell":
            owners[name] = "spare cells"
    unmatched = sorted(name for name, unit in owners.items() if unit is None)
    if unmatched:
        raise ParseError(f"{len(unmatched)} registers or macros of no unit: {', '.join(unmatched[:8])}")
    # Top cells that reach only partition pins are kept apart from the
    # partitions' own figure.
    trace_owners = {name: (f"top cells into the {unit}" if group_of[name] == "partition" else unit)
                    for name, unit in owners.items()}
    tracer = Tracer(netlist, library, trace_owners, lambda port: unit_of(port, rules["ports"]) or "other",
                    rules["sources"])
    units = collections.defaultdict(float)
    unit_cells = collections.defaultdict(float)
    traced = 0
    for name, kind in group_of.items():
        if kind == "physical":
            continue
        total = instances[name][4]
        if kind == "partition":
            units[owners[name]] += partitions[instances[name][0]]
            unit_cells[owners[name]] += 1
        elif kind == "macro":
            units[owners[name]] += total + macro_mw[instances[name][0]]
            unit_cells[owners[name]] += 1
        elif name in owners:
            units[owners[name]] += total
            unit_cells[owners[name]] += 1
        else:
            traced += 1
            for unit, part in tracer.shares(name).items():
                units[unit] += total * part
                unit_cells[unit] += part
    unit_rows = []
    unit_sum = 0.0
    for unit in rules["order"] + sorted(set(units) - set(rules["order"])):
        if unit not in units:
            continue
        unit_sum += units[unit]
        unit_rows.append([unit, f"{unit_cells[unit]:.0f}", milliwatts(units[unit]), share(units[unit], level_total)])
    unit_rows.append(["total", f"{sum(unit_cells.values()):.0f}", milliwatts(unit_sum), "100.0"])
    if abs(unit_sum - level_total) > options.tolerance_mw * 1e-3:
        failed.append(f"units against power_mw: {unit_sum * 1e3:.3f} mW, expected {level_total * 1e3:.3f} mW")

    # Largest instances and nets
    ranked = sorted((row for row in instances.items() if group_of[row[0]] != "partition"),
                    key=lambda item: -item[1][4])[:options.top]
    instance_rows = [[f"``{name}``", cell, milliwatts(internal), milliwatts(switching), milliwatts(leak),
                      milliwatts(total)] for name, (cell, internal, switching, leak, total) in ranked]
    nets = sorted(((values[2], name) for name, values in instances.items() if values[2] > 0), reverse=True)
    net_rows = []
    for switching, name in nets[:options.top]:
        driven = tracer.drivers.get(name, [])
        label = f"``{driven[0]}``" if driven else "(none)"
        if len(driven) > 1:
            label += f" and {len(driven) - 1} more"
        net_rows.append([label, f"``{name}``", instances[name][0], milliwatts(switching)])

    # Output
    out = []
    out.append(heading(f"Power of {design}", options.heading[0]))
    run = [item["text"] for item in report.get("checks", {}).get("power", {}).get("items", [])
           if item.get("name") == "total"]
    if not run:
        raise ParseError(f"{options.signoff}/report.json: no power total item")
    out.append(f"Sign-off run in ``{options.signoff}``, power check: {run[0]}.\n")
    out.append(heading("By group", options.heading[1]))
    out.append(table(["group", "cells", "mW", "%"], group_rows, "lrrr") + "\n")
    static_note = ""
    if static:
        worst = max(abs(pin - internal) / internal for pin, internal in static)
        static_note = (f" On the {len(static)} registers whose data pins never toggle, where the CLK pin is all of "
                       f"the internal power, the estimate is within {100 * worst:.1f}% of the power table.")
    out.append(
        "Register clock pins are estimated from the TT Liberty that the power run read: each CLK internal "
        "power group, for VDD and for VSS, counts with the mean of its rise and fall energy at "
        f"{slew:.1f} ps (the level's clock slew figure), the probability of its condition from the "
        "workload duties of D, SE, SI and QN, and the CLK toggle rate of the workload." + static_note +
        " The rest of each register's internal and switching power is under registers.\n")
    if counts["macro"]:
        macro_internal = sum(instances[name][1] for name, kind in group_of.items() if kind == "macro")
        clock_macro = sum(clock_pin_power(library, name, instances[name][0], activity, slew)
                          for name, kind in group_of.items() if kind == "macro")
        out.append(f"Of the macros' Liberty internal power ({milliwatts(macro_internal)} mW), "
                   f"{milliwatts(clock_macro)} mW ({share(clock_macro, level_total)}% of the level) is their "
                   "clock pins, drawn on every clock edge that reaches them.\n")
    out.append(heading("By unit", options.heading[1]))
    out.append(table(["unit", "cells", "mW", "%"], unit_rows, "lrrr") + "\n")
    source_text = ""
    if rules["sources"]:
        source_text = (f" Logic fed by the registers of {', '.join(rules['sources'])} counts there, up to the "
                       "next register, because that unit ends in another unit's register.")
    if partitions:
        source_text += (" Top cells that reach only partition pins stand on their own row, apart from the "
                        "partitions' own figure.")
    out.append(
        f"Registers, clock gates and macros belong to a unit by name. The other {traced} cells (synthesized "
        "logic, clock tree, repair and hold buffers) are traced forward through unnamed cells to the "
        "registers, clock gates, macros and output ports that they reach, and their power is split over "
        "those units in proportion to the number reached in each." + source_text + "\n")
    out.append(heading("Largest instances", options.heading[1]))
    out.append(table(["instance", "cell", "internal mW", "switching mW", "leakage mW", "total mW"],
                     instance_rows, "llrrrr") + "\n")
    out.append(heading("Largest nets by switching power", options.heading[1]))
    out.append(table(["net", "driver", "cell", "switching mW"], net_rows, "lllr") + "\n")
    out.append("Switching power is charged to the driving instance, so a net is named by its driver's output, "
               "and a driver of several nets shows their sum.\n")
    print("\n".join(out))

    if failed:
        for line in failed:
            print(f"FAIL {line}", file=sys.stderr)
        return 1
    return 0


def read_macro_figures(path):
    figures = {}
    pending = [path]
    root = os.path.dirname(os.path.dirname(os.path.abspath(path)))
    while pending:
        current = pending.pop()
        with open(current, "rb") as config:
            data = tomllib.load(config)
        include = data.get("include", [])
        for name in [include] if isinstance(include, str) else include:
            pending.append(os.path.join(root, name))
        for cell, value in data.get("power", {}).get("macro_mw", {}).items():
            figures[cell] = float(value) * 1e-3
    return figures


def unit_of(name, rules):
    for unit, pattern in rules:
        if re.match(pattern, name):
            return unit
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="sign-off output folder of one level (holds power/ and report.json)")
    parser.add_argument("netlist", help="final netlist of that level")
    parser.add_argument("--config", help="sign-off configuration, for [power] macro_mw")
    parser.add_argument("--partition", action="append", default=[],
                        help="CELL=FOLDER: a hardened partition and its sign-off output folder, repeated")
    parser.add_argument("--top", type=int, default=15, help="rows of the instance and net tables")
    parser.add_argument("--tolerance-mw", type=float, default=0.01)
    parser.add_argument("--heading", default="-~", help="underline characters of section and subsection")
    options = parser.parse_args()
    try:
        return breakdown(options)
    except CheckError as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    except (OSError, ParseError, ValueError, KeyError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"CANNOT RUN: {type(error).__name__}: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
