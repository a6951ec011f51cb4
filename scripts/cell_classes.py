#!/usr/bin/env python3
"""Cell counts and area of a routed layout by where each cell came from"""

import argparse
import collections
import os
import re
import sys


class ParseError(Exception):
    pass


# LEF macros
# Only size, class and pin directions are kept, but every statement inside
# a macro must be one that we know, so that a changed format is seen.
MACRO_KEYWORDS = {"CLASS", "ORIGIN", "FOREIGN", "SIZE", "SYMMETRY", "SITE", "PIN", "OBS", "PROPERTY",
                  "SOURCE", "EEQ", "LEQ", "DENSITY"}
PIN_KEYWORDS = {"DIRECTION", "USE", "SHAPE", "PORT", "LAYER", "RECT", "POLYGON", "END", "VIA",
                "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAPARTIALMETALAREA",
                "ANTENNAPARTIALCUTAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXCUTCAR", "CAPACITANCE",
                "PROPERTY", "MUSTJOIN", "TAPERRULE", "GROUNDSENSITIVITY", "SUPPLYSENSITIVITY", "NETEXPR"}


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None
        self.outputs = set()
        self.clock_pins = set()

    @property
    def area(self):
        return self.width * self.height


def read_lef(path, macros):
    with open(path) as lef:
        lines = lef.read().splitlines()
    macro = None
    pin = None
    in_obs = False
    in_properties = False
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path}:{number}"
        if in_properties:
            in_properties = words != ["END", "PROPERTYDEFINITIONS"]
            continue
        if macro is None:
            if words[0] == "PROPERTYDEFINITIONS":
                in_properties = True
            elif words[0] == "MACRO":
                macro = Macro(words[1])
            continue
        if words[0] == "END" and len(words) == 2 and words[1] == macro.name:
            if macro.width is None or macro.kind is None:
                raise ParseError(f"{where}: macro {macro.name} has no SIZE or CLASS")
            macros[macro.name] = macro
            macro = None
            continue
        if pin is not None:
            if words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif words[0] == "DIRECTION":
                if words[1] == "OUTPUT":
                    macro.outputs.add(pin)
            elif words[0] == "USE":
                if words[1] == "CLOCK":
                    macro.clock_pins.add(pin)
            elif words[0] not in PIN_KEYWORDS:
                raise ParseError(f"{where}: unknown pin statement: {line.strip()}")
            continue
        if in_obs:
            if words == ["END"]:
                in_obs = False
            elif words[0] not in ("LAYER", "RECT", "POLYGON", "VIA"):
                raise ParseError(f"{where}: unknown OBS statement: {line.strip()}")
            continue
        if words[0] == "CLASS":
            macro.kind = " ".join(word for word in words[1:] if word != ";")
        elif words[0] == "SIZE":
            if len(words) < 4 or words[2] != "BY":
                raise ParseError(f"{where}: unparsed SIZE: {line.strip()}")
            macro.width = float(words[1])
            macro.height = float(words[3])
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] not in MACRO_KEYWORDS:
            raise ParseError(f"{where}: unknown macro statement: {line.strip()}")
    if macro is not None:
        raise ParseError(f"{path}: macro {macro.name} has no END")


# DEF layout
def def_name(word):
    return word.replace("\\", "")


def def_statements(path):
    """Yields (section, words, line number) for every statement ending in ';'"""
    section = None
    words = []
    start = 0
    with open(path) as layout:
        for number, line in enumerate(layout, 1):
            stripped = line.strip()
            if not words:
                if not stripped or stripped.startswith("#"):
                    continue
                start = number
                head = stripped.split(None, 1)[0]
                if section is None and head in SECTIONS:
                    section = head
                    yield "begin", stripped.split(), number
                    continue
                if section is not None and stripped == f"END {section}":
                    yield "end", [section], number
                    section = None
                    continue
                if stripped == "END DESIGN":
                    yield "done", [], number
                    continue
            words.extend(stripped.split())
            if stripped.endswith(";"):
                yield section, words, start
                words = []
    if words:
        raise ParseError(f"{path}:{start}: statement without ';'")


SECTIONS = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES", "REGIONS", "GROUPS",
            "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "FILLS", "STYLES", "SCANCHAINS", "PINPROPERTIES"}
HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW",
                     "TRACKS", "GCELLGRID", "TECHNOLOGY", "HISTORY"}
SKIPPED_SECTIONS = SECTIONS - {"COMPONENTS", "PINS", "NETS"}


class Layout:
    def __init__(self):
        self.design = None
        self.masters = {}
        self.ports = {}
        self.pins_of_net = {}
        self.net_of_pin = {}
        self.clock_use = set()


def read_def(path):
    layout = Layout()
    section = None
    declared = None
    counted = 0
    complete = False
    for kind, words, number in def_statements(path):
        where = f"{path}:{number}"
        if kind == "begin":
            section = words[0]
            declared = int(words[1]) if len(words) > 2 and words[1].isdigit() else None
            counted = 0
        elif kind == "end":
            if section in ("COMPONENTS", "NETS") and declared is not None and counted != declared:
                raise ParseError(f"{where}: {section} declares {declared} and holds {counted}")
            section = None
        elif kind == "done":
            complete = True
        elif section is None:
            if words[0] not in HEADER_STATEMENTS:
                raise ParseError(f"{where}: unknown statement {words[0]}")
            if words[0] == "DESIGN":
                layout.design = words[1]
        elif section in SKIPPED_SECTIONS:
            continue
        elif words[0] != "-" or len(words) < 3:
            raise ParseError(f"{where}: unparsed {section} statement: {' '.join(words[:6])}")
        elif section == "COMPONENTS":
            layout.masters[def_name(words[1])] = words[2]
            counted += 1
        elif section == "PINS":
            if "DIRECTION" not in words:
                raise ParseError(f"{where}: pin {words[1]} has no direction")
            layout.ports[def_name(words[1])] = words[words.index("DIRECTION") + 1]
        elif section == "NETS":
            read_net(layout, words, where)
            counted += 1
    if not complete:
        raise ParseError(f"{path}: no END DESIGN, the file is cut short")
    if not layout.masters:
        raise ParseError(f"{path}: no COMPONENTS")
    return layout


def read_net(layout, words, where):
    net = def_name(words[1])
    pins = []
    position = 2
    while position < len(words) and words[position] == "(":
        if position + 3 >= len(words) or words[position + 3] != ")":
            raise ParseError(f"{where}: unparsed connection in net {net}")
        pins.append((def_name(words[position + 1]), words[position + 2]))
        position += 4
    if position < len(words) and words[position] not in ("+", ";"):
        raise ParseError(f"{where}: unparsed net {net} at '{words[position]}'")
    if "USE" in words[position:] and words[words.index("USE", position) + 1] == "CLOCK":
        layout.clock_use.add(net)
    layout.pins_of_net[net] = pins
    for pin in pins:
        layout.net_of_pin[pin] = net


# Synthesized netlist
NETLIST_DECLARATIONS = re.compile(r"^\s*(input|output|inout|wire|assign|module|endmodule|\.|\)|//|/\*)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\($")


def read_netlist(path, design):
    cells = {}
    module = None
    in_header = False
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            stripped = line.strip()
            if not stripped:
                continue
            if in_header:
                in_header = not stripped.endswith(";")
                continue
            if stripped.startswith("module "):
                module = stripped.split()[1].split("(")[0]
                in_header = not stripped.endswith(";")
                continue
            match = INSTANCE.match(line.rstrip("\n"))
            if match:
                if module == design:
                    cells[match.group(2).lstrip("\\")] = match.group(1)
                continue
            if not NETLIST_DECLARATIONS.match(line) and not stripped.startswith("*"):
                raise ParseError(f"{path}:{number}: unparsed netlist line: {stripped[:80]}")
    if not cells:
        raise ParseError(f"{path}: no instances in module {design}")
    return cells


# Connectivity
class Graph:
    def __init__(self, layout, macros):
        self.layout = layout
        self.macros = macros
        self.output_net = collections.defaultdict(list)
        self.input_nets = collections.defaultdict(list)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for net, pins in layout.pins_of_net.items():
            for instance, pin in pins:
                if instance == "PIN":
                    if layout.ports.get(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                master = macros[layout.masters[instance]]
                if pin in master.outputs:
                    self.driver[net] = (instance, pin)
                    self.output_net[instance].append(net)
                else:
                    self.loads[net].append((instance, pin))
                    self.input_nets[instance].append((pin, net))

    def master(self, instance):
        return self.layout.masters[instance]


def is_buffer(master):
    return re.match(r"(BUF|INV|HB|CKINV|CKBUF)", master) is not None


def is_register(master):
    return re.match(r"(DFF|SDF|ASYNC_DFF|DLL|DHL)", master) is not None


def clock_levels(graph, roots):
    """Depth of every buffer, inverter and gate reached from the clock roots"""
    levels = {}
    gated = {}
    queue = collections.deque()
    for root in roots:
        net = graph.layout.net_of_pin.get(("PIN", root))
        if net is None:
            raise ParseError(f"clock port {root} is not in the layout")
        queue.append((net, 0, False, root))
    clock_nets = {}
    while queue:
        net, level, below_gate, root = queue.popleft()
        if net in clock_nets:
            continue
        clock_nets[net] = root
        for instance, pin in graph.loads[net]:
            if instance == "PIN":
                continue
            master = graph.master(instance)
            through = is_buffer(master) or (master.startswith("ICG") and pin == "CLK")
            if not through or instance in levels:
                continue
            levels[instance] = (root, level + 1)
            gated[instance] = below_gate
            for output in graph.output_net[instance]:
                queue.append((output, level + 1, below_gate or master.startswith("ICG"), root))
    return levels, gated, clock_nets


# Classes
# Each rule names a class and the cells that it takes. The rules are meant
# to exclude one another: a cell that two rules take is listed as an
# overlap and fails the run, like a cell that no rule takes.
SCAN_TWIN = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$")


def same_cell(synthesized, placed):
    if synthesized == placed:
        return True
    twin = SCAN_TWIN.match(synthesized)
    return bool(twin) and placed == f"SDFHx{twin.group(1)}_ASAP7_75t_{twin.group(2)}"


def rules(graph, synthesized, levels, gated, clock_nets):
    macros = graph.macros

    def kind(instance):
        return macros[graph.master(instance)].kind

    def drives_clock(instance):
        return any(net in clock_nets for net in graph.output_net[instance])

    def drives_macro_clock(instance):
        for net in graph.output_net[instance]:
            for load, pin in graph.loads[net]:
                if load != "PIN" and kind(load).startswith("BLOCK") and \
                        (pin in macros[graph.master(load)].clock_pins or pin.lower() in ("clk", "clock")):
                    return True
        return False

    def added(instance):
        return instance not in synthesized

    def named(pattern):
        compiled = re.compile(pattern)
        return lambda instance: compiled.fullmatch(instance) is not None

    def master_is(pattern):
        compiled = re.compile(pattern)
        return lambda instance: compiled.match(graph.master(instance)) is not None

    tie = master_is(r"TIE(HI|LO)")

    def spare(instance):
        return added(instance) and instance.startswith("spare")

    table = [
        # Synthesized cells, by the name that synthesis gave them
        ("synthesis", "registers",
         "in the synthesized netlist, a flop (scan flops swapped in the floorplan keep the name)",
         lambda i: not added(i) and is_register(graph.master(i))),
        ("synthesis", "clock gates",
         "in the synthesized netlist, an ICG",
         lambda i: not added(i) and graph.master(i).startswith("ICG")),
        ("synthesis", "combinational",
         "in the synthesized netlist, any other cell of LEF class CORE (not a tie, tap or spacer)",
         lambda i: not added(i) and kind(i) == "CORE" and not is_register(graph.master(i))
         and not graph.master(i).startswith("ICG")),
        ("macros", "partitions and SRAMs",
         "a block macro",
         lambda i: kind(i).startswith("BLOCK")),

        # Clock tree
        ("clock tree", "buffers on the root tree",
         "added, named clkbuf_*, a buffer or inverter driving a net of the clock, above every gate",
         lambda i: added(i) and named(r"clkbuf_.*")(i) and i in levels and drives_clock(i)
         and not gated[i]),
        ("clock tree", "buffers below clock gates",
         "added, named clkbuf_*, a buffer or inverter driving a net of the clock below an ICG",
         lambda i: added(i) and named(r"clkbuf_.*")(i) and i in levels and drives_clock(i) and gated[i]),
        ("clock tree", "trunk, taps, column roots and delay lines",
         "added, named clock_trunk_*, clock_branch_*, clock_tap_*, clock_column_*, clock_delay_* or "
         "clock_bank_delay_*, a buffer driving a net of the clock",
         lambda i: added(i) and named(r"clock_(trunk|branch|tap|column|delay|bank_delay)_.*")(i)
         and is_buffer(graph.master(i)) and drives_clock(i)),
        ("clock tree", "clock gate copies",
         "added, named after a synthesized gate with _column<n>, an ICG driving a net of the clock",
         lambda i: added(i) and named(r".*_column\d")(i) and graph.master(i).startswith("ICG")
         and drives_clock(i)),
        ("clock tree", "SRAM clock buffers",
         "added, named *_clock_buffer, a buffer on the tree that drives an SRAM clock pin",
         lambda i: added(i) and named(r".*_clock_buffer")(i) and i in levels and drives_macro_clock(i)),

        # Repair by the router
        ("repair", "hold buffers",
         "added, named hold<n>, a buffer off the clock",
         lambda i: added(i) and named(r"hold\d+")(i) and is_buffer(graph.master(i)) and not drives_clock(i)),
        ("repair", "setup buffers",
         "added, named rebuffer<n> or split<n>, a buffer or inverter off the clock",
         lambda i: added(i) and named(r"(rebuffer|split)\d+")(i) and is_buffer(graph.master(i))
         and not drives_clock(i)),
        ("repair", "slew, load and wire length buffers",
         "added, named load_slew<n>, max_length<n>, max_cap<n> or fanout<n>, a buffer off the clock",
         lambda i: added(i) and named(r"(load_slew|max_length|max_cap|fanout|wire)\d+")(i)
         and is_buffer(graph.master(i)) and not drives_clock(i)),
        ("repair", "remapped gates",
         "added, named remap<n>, a gate that takes the place of synthesized logic",
         lambda i: added(i) and named(r"remap\d+")(i) and kind(i) == "CORE"),

        # Spare clusters, placed and fixed ahead of global placement with their
        # inputs tied low, so that a metal-only fix finds gates nearby
        ("spares", "spare clusters",
         "added, named spare*: the TIELO, inverters, NAND2, NOR2, AO22 and flop of a spare cluster",
         spare),

        # Ports and constants
        ("ports", "port buffers",
         "added, named input<n>, output<n> or output_<port>, a buffer off the clock",
         lambda i: added(i) and named(r"(input|output)\d+|output_.+")(i) and is_buffer(graph.master(i))
         and not drives_clock(i)),
        ("ports", "tie cells",
         "a TIEHI or TIELO outside the spare clusters",
         lambda i: tie(i) and not spare(i)),

        # Physical cells
        ("physical", "row taps",
         "a well tap named TAP_*",
         lambda i: kind(i) == "CORE WELLTAP" and named(r"TAP_.*")(i)),
        ("physical", "row ends",
         "a well tap named PHY_EDGE_ROW_*",
         lambda i: kind(i) == "CORE WELLTAP" and named(r"PHY_EDGE_ROW_.*")(i)),
        ("physical", "decap",
         "a spacer whose master is DECAP*",
         lambda i: kind(i) == "CORE SPACER" and graph.master(i).startswith("DECAP")),
        ("physical", "fill",
         "a spacer whose master is FILLER*",
         lambda i: kind(i) == "CORE SPACER" and graph.master(i).startswith("FILLER")),
    ]
    return table


# Hold buffer chains
def bus(name):
    return re.sub(r"\[\d+\]", "", name)


def register_group(instance):
    return bus(instance.split("$")[0])


def endpoint(graph, instance, pin):
    if instance == "PIN":
        return f"port {bus(pin)}"
    master = graph.master(instance)
    if graph.macros[master].kind.startswith("BLOCK"):
        return f"{re.sub(r'[0-9]+$', 'N', instance)}/{bus(pin)}"
    if is_register(master):
        return register_group(instance) if pin in ("QN", "Q") else f"{register_group(instance)} ({pin})"
    return None


def cone(graph, instance, pin, forward, depth=6):
    """Registers, ports and macro pins within a few gates of a logic cell"""
    found = set()
    frontier = [(instance, pin)]
    seen = set()
    for _ in range(depth):
        following = []
        for cell, cell_pin in frontier:
            label = endpoint(graph, cell, cell_pin)
            if label is not None:
                found.add(label)
            elif cell not in seen:
                seen.add(cell)
                if forward:
                    for net in graph.output_net[cell]:
                        following.extend(graph.loads[net])
                else:
                    for _, net in graph.input_nets[cell]:
                        if net in graph.driver:
                            following.append(graph.driver[net])
        frontier = following
    return found or {"logic"}


def hold_chains(graph, hold, synthesized):
    """Start and end groups of every hold buffer, traced through added buffers and logic"""
    def passes(instance):
        return instance != "PIN" and instance not in synthesized and is_buffer(graph.master(instance))

    def groups(instance, pin, forward):
        label = endpoint(graph, instance, pin)
        return {label} if label is not None else cone(graph, instance, pin, forward)

    def text(found):
        names = sorted(found)
        more = f" + {len(names) - 2} more" if len(names) > 2 else ""
        return " + ".join(names[:2]) + more

    chains = {}
    for buffer in hold:
        if not graph.input_nets[buffer]:
            raise ParseError(f"hold buffer {buffer} has no input net")
        starts = set()
        net = graph.input_nets[buffer][0][1]
        seen = set()
        while not starts:
            if net not in graph.driver:
                starts.add("undriven")
                break
            instance, pin = graph.driver[net]
            if passes(instance) and instance not in seen:
                seen.add(instance)
                net = graph.input_nets[instance][0][1]
            else:
                starts = groups(instance, pin, False)
        ends = set()
        nets = list(graph.output_net[buffer])
        seen = {buffer}
        while nets:
            net = nets.pop()
            for instance, pin in graph.loads[net]:
                if not passes(instance):
                    ends |= groups(instance, pin, True)
                elif instance not in seen:
                    seen.add(instance)
                    nets.extend(graph.output_net[instance])
        if not ends:
            kind = "no load"
        elif all(end.endswith("(SI)") for end in ends):
            kind = "scan inputs"
        elif all(end.startswith("port ") for end in ends):
            kind = "output ports"
        elif any(start.startswith("port ") for start in starts):
            kind = "from input ports"
        else:
            kind = "data inputs"
        chains[buffer] = (text(starts), text(ends) if ends else "no load", kind)
    return chains


# Report
def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        cells = []
        for column, (cell, width) in enumerate(zip(row, widths)):
            text = str(cell)
            cells.append(text.rjust(width) if column >= 2 or isinstance(cell, (int, float)) else text.ljust(width))
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, repeated")
    parser.add_argument("--clock", action="append", default=None, help="clock port, repeated (clk)")
    parser.add_argument("--flow-summary", help="the flow's summary.txt, whose 'cells' is compared")
    parser.add_argument("--out", help="folder for the tables and the hold buffer list")
    parser.add_argument("--chains", type=int, default=25, help="rows of the hold table")
    options = parser.parse_args()
    try:
        return classify(options)
    except (OSError, ParseError, ValueError, KeyError, IndexError) as error:
        print(f"CANNOT RUN: {error}", file=sys.stderr)
        return 2


def classify(options):
    macros = {}
    for path in options.lef:
        read_lef(path, macros)
    layout = read_def(options.layout)
    synthesized = read_netlist(options.netlist, layout.design)
    unknown = sorted({master for master in layout.masters.values() if master not in macros})
    if unknown:
        raise ParseError(f"masters not in any LEF: {', '.join(unknown[:10])}")

    # Netlist of another synthesis run
    # The flow never removes a register, so a synthesized register that the
    # layout lacks means that the netlist does not belong to it.
    lost = [name for name, master in synthesized.items() if is_register(master) and name not in layout.masters]
    if lost:
        raise ParseError(f"{options.netlist} does not belong to {options.layout}: "
                         f"{len(lost)} of its registers are not in the layout ({lost[0]})")

    graph = Graph(layout, macros)
    levels, gated, clock_nets = clock_levels(graph, options.clock or ["clk"])
    flow_cells = None
    if options.flow_summary:
        with open(options.flow_summary) as summary:
            for line in summary:
                words = line.split()
                if len(words) == 2 and words[0] == "cells":
                    flow_cells = int(words[1])
        if flow_cells is None:
            raise ParseError(f"{options.flow_summary}: no 'cells' line")

    table = rules(graph, synthesized, levels, gated, clock_nets)
    members = collections.defaultdict(list)
    unmatched = []
    overlaps = []
    for instance in sorted(layout.masters):
        matches = [index for index, rule in enumerate(table) if rule[3](instance)]
        if not matches:
            unmatched.append(instance)
        elif len(matches) > 1:
            overlaps.append((instance, [table[index][1] for index in matches]))
        else:
            members[matches[0]].append(instance)

    # Class table
    def area(instances):
        return sum(macros[layout.masters[instance]].area for instance in instances)

    def resized(instances):
        return sum(1 for instance in instances
                   if instance in synthesized and not same_cell(synthesized[instance], layout.masters[instance]))

    rows = []
    for index, (group, name, _, _) in enumerate(table):
        found = members[index]
        rows.append([group, name, len(found), f"{area(found):.1f}", resized(found)])
    rows.append(["remainder", "no rule or two rules", len(unmatched) + len(overlaps),
                 f"{area(unmatched + [instance for instance, _ in overlaps]):.1f}", ""])

    counted = {index for index, rule in enumerate(table) if rule[0] not in ("physical", "macros")}
    macro_indices = {index for index, rule in enumerate(table) if rule[0] == "macros"}
    tap_indices = {index for index, rule in enumerate(table) if rule[1] in ("row taps", "row ends")}
    cell_total = sum(len(members[index]) for index in counted) + len(unmatched) + len(overlaps)
    cell_area = sum(area(members[index]) for index in counted)
    totals = {
        "cells without fill, decap, taps and macros": cell_total,
        "with the macros": cell_total + sum(len(members[index]) for index in macro_indices),
        "with the macros and taps": cell_total + sum(len(members[index]) for index in macro_indices | tap_indices),
        "every instance": len(layout.masters),
    }
    rows.append(["total", "cells without fill, decap, taps and macros", cell_total, f"{cell_area:.1f}",
                 sum(row[4] for row in rows[:-1] if row[4] != "")])

    missing = [instance for instance in synthesized if instance not in layout.masters]
    lines = [f"Cell classes of {layout.design} ({options.layout})", "",
             rst_table(["group", "class", "cells", "area um2", "resized"], rows), "",
             f"Synthesized instances: {len(synthesized)}, of which {len(missing)} are no longer in the layout.",
             "The resized column counts synthesized cells whose master changed (other than the scan swap)."]
    for label, value in totals.items():
        lines.append(f"Total {label}: {value}")
    if flow_cells is not None:
        matched = [label for label, value in totals.items() if value == flow_cells]
        lines.append(f"The flow counts {flow_cells} cells: "
                     + (f"matches the total {matched[0]}" if matched else "matches no total"))

    # Clock tree levels
    level_rows = collections.Counter()
    for index, rule in enumerate(table):
        if rule[0] == "clock tree":
            for instance in members[index]:
                root, level = levels[instance]
                kind = "inverters" if re.match(r"(CK)?INV", layout.masters[instance]) else "buffers"
                level_rows[(root, level, "below a gate" if gated[instance] else "root tree", kind)] += 1
    lines += ["", "Clock tree by level (1 is the cell on the clock port's net; a gate counts as a level)", "",
              rst_table(["clock", "level", "tree", "cells", "count"],
                        [[root, level, tree, kind, count]
                         for (root, level, tree, kind), count in sorted(level_rows.items())])]

    # Hold buffers by start and end
    hold_index = [index for index, rule in enumerate(table) if rule[1] == "hold buffers"][0]
    chains = hold_chains(graph, members[hold_index], synthesized)
    by_path = collections.Counter((start, end) for start, end, _ in chains.values())
    by_kind = collections.Counter(kind for _, _, kind in chains.values())
    hold_rows = [[start, end, count] for (start, end), count in by_path.most_common(options.chains)]
    rest = sum(count for _, count in by_path.most_common()[options.chains:])
    if rest:
        hold_rows.append(["other", f"{len(by_path) - options.chains} more pairs", rest])
    lines += ["", "Hold buffers by the start and end of their chain, traced through added buffers and up to six gates", "",
              rst_table(["start", "end", "buffers"], hold_rows), "",
              "Hold buffers by the kind of end: "
              + ", ".join(f"{kind} {count}" for kind, count in by_kind.most_common())]

    # Cells that no rule or two rules took
    if unmatched or overlaps:
        lines += ["", f"UNCLASSIFIED {len(unmatched) + len(overlaps)} instances"]
        for instance in unmatched:
            lines.append(f"  {instance} {layout.masters[instance]}: no rule")
        for instance, names in overlaps:
            lines.append(f"  {instance} {layout.masters[instance]}: {' and '.join(names)}")

    lines += ["", "Rules", ""]
    lines += [f"  {group} / {name}: {description}" for group, name, description, _ in table]
    report = "\n".join(lines) + "\n"
    print(report, end="")

    if options.out:
        os.makedirs(options.out, exist_ok=True)
        with open(os.path.join(options.out, f"{layout.design}.txt"), "w") as output:
            output.write(report)
        with open(os.path.join(options.out, f"{layout.design}_hold.csv"), "w") as output:
            output.write("buffer,master,start,end,kind\n")
            for buffer, (start, end, kind) in sorted(chains.items()):
                output.write(f"{buffer},{layout.masters[buffer]},{start},{end},{kind}\n")
    failures = []
    if flow_cells is not None and flow_cells not in totals.values():
        failures.append(f"the flow's {flow_cells} cells match no total")
    if unmatched or overlaps:
        failures.append(f"{len(unmatched) + len(overlaps)} instances in no class or in two")
    for failure in failures:
        print(f"FAIL {failure}", file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
