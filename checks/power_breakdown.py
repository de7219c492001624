#!/usr/bin/env python3
"""Cell area and workload power of the final layout by cell class."""

import argparse
import re
import sys
import tomllib
from collections import Counter, defaultdict

from layout import Lef, ParseError, read_text
from library import read_liberty

POWER_COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP")

# The router's hold repair names each buffer it adds hold<N>, and the flow's
# hold step names its delay cells hold_delay<N>
HOLD_NAME = re.compile(r"hold(_delay)?\d+")
# Spare cells for metal-only fixes are named spare_<cluster>_<kind>_<n>
SPARE_NAME = re.compile(r"spare_\d+_")

SHOWN = 5
TOLERANCE = 1e-9


class Fault(Exception):
    pass


def plain(name):
    """Instance and net names without escapes, as the power table writes them."""
    if not any(mark in name for mark in ("\\", " ", "\t", "\n")):
        return name
    return "".join(name.replace("\\", "").split())


# Layout

def read_components(path):
    """Instance to master from the COMPONENTS section, with the statements that did not parse."""
    components, unparsed = {}, []
    declared, listed = None, 0
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if declared is None:
                if words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or not words[1].isdigit():
                        raise Fault(f"layout: bad COMPONENTS line '{line.strip()}'")
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            listed += 1
            if len(words) < 4 or words[0] != "-" or words[-1] != ";" or words[1] in ("+", ";"):
                unparsed.append(" ".join(words))
                continue
            name = plain(words[1])
            if name in components:
                unparsed.append(f"{name} is listed twice")
            components[name] = words[2]
        else:
            if declared is None:
                raise Fault(f"layout: no COMPONENTS section in {path}")
            raise Fault(f"layout: no END COMPONENTS in {path}")
    if statement.strip():
        unparsed.append(statement.strip())
    if declared != listed:
        unparsed.append(f"COMPONENTS declares {declared} and lists {listed}")
    return components, unparsed


# Netlist

IDENTIFIER = r"(?:\\\S+(?:\s|$)|[A-Za-z_][\w$]*)"
NET = rf"{IDENTIFIER}\s*(?:\[\s*\d+\s*\])?"
CONSTANT = r"\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+"
CONNECTION = re.compile(rf"\s*\.\s*(\w+)\s*\(\s*((?:{NET}|{CONSTANT}|\{{[^{{}}]*\}})?)\s*\)\s*(,|$)", re.S)
TERM = re.compile(rf"\s*(?:({NET})|({CONSTANT}))\s*(,|$)", re.S)
INSTANCE = re.compile(rf"({IDENTIFIER})\s*({IDENTIFIER})\s*\((.*)\)\s*$", re.S)
ASSIGN = re.compile(rf"assign\s+({NET})\s*=\s*({NET})$", re.S)
DECLARATION = re.compile(r"(input|output|inout|wire)\b\s*(\[\s*\d+\s*:\s*\d+\s*\])?(.*)$", re.S)


def terms(text):
    """Net names of a connection, one per bit given, with None for a constant."""
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    found, at = [], 0
    while at < len(text):
        match = TERM.match(text, at)
        if match is None or match.end() == at:
            raise ValueError(text[at:at + 40])
        found.append(plain(match.group(1)) if match.group(1) else None)
        at = match.end()
    return found


def read_netlist(path, top):
    """Instances with their master and pin nets, from one flat module."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(path), flags=re.S)
    match = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if match is None:
        raise Fault(f"netlist: no module {top} in {path}")
    instances, ports, aliases, unparsed = {}, {}, {}, []
    for statement in match.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            if declaration.group(1) != "wire":
                bits = [""]
                if declaration.group(2):
                    high, low = map(int, re.findall(r"\d+", declaration.group(2)))
                    bits = [f"[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                for port in declaration.group(3).split(","):
                    for bit in bits:
                        ports[plain(port) + bit] = declaration.group(1)
            continue
        assign = ASSIGN.match(statement)
        if assign:
            aliases[plain(assign.group(1))] = plain(assign.group(2))
            continue
        instance = INSTANCE.match(statement)
        if instance is None:
            unparsed.append(statement[:80])
            continue
        master, name, body = instance.group(1).strip(), plain(instance.group(2)), instance.group(3)
        pins, at = {}, 0
        try:
            while at < len(body.rstrip()):
                connection = CONNECTION.match(body, at)
                if connection is None or connection.end() == at:
                    raise ValueError(body[at:at + 40])
                nets = terms(connection.group(2))
                if len(nets) == 1:
                    pins[connection.group(1)] = nets[0]
                else:
                    # A bus pin written as a concatenation lists its bits from the top down
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{connection.group(1)}[{bit}]"] = net
                at = connection.end()
        except ValueError as error:
            unparsed.append(f"{name}: {error}")
            continue
        if name in instances:
            unparsed.append(f"{name} is instantiated twice")
        instances[name] = (master, {pin: net for pin, net in pins.items() if net is not None})

    # An assign joins two names of one net
    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    if aliases:
        for master, pins in instances.values():
            for pin, net in pins.items():
                pins[pin] = resolve(net)
        ports = {resolve(port): direction for port, direction in ports.items()}
    return instances, ports, unparsed


# Power table

def read_power(path):
    rows, unparsed = {}, []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in ("instance", "cell") + POWER_COLUMNS if column not in header]
        if missing:
            raise Fault(f"power table: no column {', '.join(missing)} in {path}")
        index = {column: header.index(column) for column in header}
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header):
                    raise ValueError(f"{len(fields)} fields")
                values = [float(fields[index[column]]) for column in POWER_COLUMNS]
            except ValueError as error:
                unparsed.append(f"line {number}: {error}: '{line.strip()[:60]}'")
                continue
            name = plain(fields[index["instance"]])
            if name in rows:
                unparsed.append(f"line {number}: {name} is listed twice")
            rows[name] = (fields[index["cell"]], [value * 1e3 for value in values])
    return rows, unparsed


def read_macro_figures(path):
    with open(path, "rb") as handle:
        settings = tomllib.load(handle)
    figures = settings.get("power", {}).get("macro_mw")
    if not figures:
        raise Fault(f"macro figures: no [power] macro_mw in {path}")
    return figures


# Classes

class Design:
    def __init__(self, instances, ports, lef, cells):
        self.instances = instances
        self.lef = lef
        self.cells = cells
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in instances.items():
            lef_master = lef.masters.get(master)
            for pin, net in pins.items():
                lef_pin = None
                if lef_master is not None:
                    lef_pin = lef_master.pins.get(pin) or lef_master.pins.get(pin.split("[")[0])
                if lef_pin is not None and lef_pin["direction"] == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.ports = ports
        self.port_loads = {port for port, direction in ports.items() if direction != "input"}

    def master(self, name):
        return self.instances[name][0]

    def cell(self, name):
        return self.cells.get(self.master(name))

    def output_net(self, name):
        cell = self.cell(name)
        pins = self.instances[name][1]
        nets = [pins[pin] for pin in cell.outputs() if pin in pins]
        return nets[0] if nets else None


def trace_clocks(design, clocks):
    """Buffers, inverters and clock gates from the clock ports down to the clock pins."""
    tree, gates, ends, strays = set(), set(), Counter(), Counter()
    absent = [port for port in clocks if design.ports.get(port) != "input" or port not in design.loads]
    if absent:
        raise Fault(f"clock trace: no input port with loads named {', '.join(absent)}")
    pending = list(clocks)
    reached = set()
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in design.loads[net]:
            lef_master = design.lef.masters[design.master(name)]
            cell = design.cell(name)
            if lef_master.cls.startswith("BLOCK"):
                ends["macro clock pins"] += 1
                continue
            if cell is None:
                strays[f"{design.master(name)} {pin}"] += 1
                continue
            if cell.sequential() and pin in cell.clock_pins():
                ends["register clock pins"] += 1
                reached.add(name)
                continue
            if cell.clock_gate and pin in cell.clock_pins():
                gates.add(name)
            elif cell.buffer_or_inverter():
                tree.add(name)
            else:
                strays[f"{design.master(name)} {pin}"] += 1
                continue
            output = design.output_net(name)
            if output is not None:
                pending.append(output)

    # A register that the trace misses would leave its clock buffers among the
    # logic. Spare flops, whose clock pins only a tie cell drives, stay off the tree.
    def tied_off(name):
        pins = design.instances[name][1]
        nets = [pins.get(pin) for pin in design.cell(name).clock_pins()]
        drivers = [design.drivers.get(net) for net in nets if net is not None]
        if not nets or len(drivers) != len(nets):
            return False
        sources = [design.cell(driver) for driver, _ in drivers]
        return all(source is not None and source.outputs() and not source.inputs() for source in sources)

    registers = sorted(name for name, (master, _) in design.instances.items()
                       if name not in reached and design.cells.get(master) is not None
                       and design.cells[master].sequential())
    tied = [name for name in registers if tied_off(name)]
    if tied:
        ends["register clock pins tied off (spare flops)"] += len(tied)
    missed = [name for name in registers if name not in tied]
    if missed:
        raise Fault(f"clock trace: {len(missed)} registers are not reached from {', '.join(clocks)}, "
                    f"such as {missed[0]}")
    return tree, gates, ends, strays


def hold_load_kind(design, hold, load, pin):
    cell = design.cell(load)
    master = design.master(load)
    if load in hold:
        return "another hold buffer"
    if cell is not None and cell.register and pin == "SI":
        return "scan input SI"
    if cell is not None and cell.register and pin == "D":
        return "flip-flop D"
    if design.lef.masters[master].cls.startswith("BLOCK"):
        return "other: SRAM pin"
    if cell is None:
        return f"other: {master}"
    kind = cell.buffer_or_inverter()
    if kind:
        return f"other: {kind}"
    if cell.register or cell.latch:
        return f"other: {'flip-flop' if cell.register else 'latch'} {pin}"
    if cell.clock_gate:
        return f"other: clock gate {pin}"
    return "other: logic gate"


def classify(design, components, clocks):
    """Class and, where it has one, subclass of every instance."""
    tree, gates, clock_ends, strays = trace_clocks(design, clocks)
    classes = {}
    hold = set()
    for name, master in components.items():
        cell = design.cells.get(master)
        lef_class = design.lef.masters[master].cls
        if lef_class.startswith("BLOCK"):
            classes[name] = ("SRAMs", master)
        elif lef_class.startswith(PHYSICAL_CLASSES):
            classes[name] = ("physical cells", "fill and decap" if "SPACER" in lef_class else "taps")
        elif cell is None:
            raise Fault(f"library: no Liberty cell {master} (instance {name})")
        elif SPARE_NAME.match(name):
            classes[name] = ("spare cells", "flip-flops" if cell.sequential() else "tie cells"
                             if cell.outputs() and not cell.inputs() else "gates")
        elif cell.clock_gate:
            classes[name] = ("clock gates", "on the clock tree" if name in gates else "off the clock tree")
        elif cell.sequential():
            classes[name] = ("flip-flops and latches", master)
        elif name in tree:
            classes[name] = ("clock tree", cell.buffer_or_inverter() + "s")
        elif HOLD_NAME.fullmatch(name) and cell.buffer_or_inverter() == "buffer":
            hold.add(name)

    hold_fanout, hold_loads = Counter(), Counter()
    for name in hold:
        net = design.output_net(name)
        loads = design.loads.get(net, []) if net else []
        kinds = sorted({hold_load_kind(design, hold, load, pin) for load, pin in loads})
        if net in design.port_loads:
            kinds.append("other: output port")
        hold_fanout[len(loads) + (net in design.port_loads)] += 1
        hold_loads.update(kind.replace("other: ", "") for kind in kinds)
        if any(design.master(load).startswith("INVx1_") for load, _ in loads):
            hold_loads["INVx1"] += 1
        # A buffer with loads of several kinds is counted once, under the first in this order
        order = ("scan input SI", "another hold buffer", "flip-flop D")
        kind = next((k for k in order if k in kinds), kinds[0] if kinds else "other: nothing")
        classes[name] = ("hold buffers", "into " + kind.replace("other: ", "other, "))

    qn_flops, qn_inverters = set(), set()
    for name, master in components.items():
        if name in classes:
            continue
        cell = design.cells[master]
        kind = cell.buffer_or_inverter()
        if kind == "inverter":
            net = design.instances[name][1].get(cell.inputs()[0])
            driver = design.drivers.get(net)
            if driver and driver[1] == "QN" and design.cell(driver[0]).register:
                classes[name] = ("inverters behind QN", master)
                qn_flops.add(driver[0])
                qn_inverters.add(name)
                continue
        if kind:
            classes[name] = ("other logic", kind + "s")
        elif cell.outputs() and not cell.inputs():
            classes[name] = ("other logic", "tie cells")
        else:
            classes[name] = ("other logic", "gates")
    facts = {"clock ends": clock_ends, "clock strays": strays, "hold fanout": hold_fanout, "hold loads": hold_loads,
             "qn flops": len(qn_flops), "qn inverters": len(qn_inverters)}
    return classes, facts


# Report

CLASS_ORDER = ("SRAMs", "clock tree", "clock gates", "flip-flops and latches", "hold buffers",
               "inverters behind QN", "other logic", "spare cells", "physical cells")
COLUMNS = ("cells", "area um2", "internal mW", "switching mW", "leakage mW", "total mW")


class Sums:
    def __init__(self):
        self.count = 0
        self.area = 0.0
        self.power = [0.0] * len(POWER_COLUMNS)

    def add(self, area, power):
        self.count += 1
        self.area += area
        self.power = [a + b for a, b in zip(self.power, power)]

    def row(self, label):
        return (f"{label:<42}{self.count:>9,}{self.area:>13,.1f}"
                + "".join(f"{value:>14.3f}" for value in self.power))


def heading():
    return f"{'class':<42}{COLUMNS[0]:>9}{COLUMNS[1]:>13}" + "".join(f"{c:>14}" for c in COLUMNS[2:])


def close(a, b):
    return abs(a - b) <= TOLERANCE * max(1.0, abs(a), abs(b))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--power", required=True, help="the per-instance table of sign-off's power step")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", required=True, help="a clock port")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macro-figures", help="TOML file whose [power] macro_mw sign-off adds to each SRAM")
    parser.add_argument("--report")
    args = parser.parse_args()

    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    def finish(passed):
        say("BREAKDOWN PASS" if passed else "BREAKDOWN FAIL")
        if args.report:
            with open(args.report, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        return 0 if passed else 1

    faults = []

    def fault(name, text, details=()):
        faults.append(name)
        say(f"FAIL {name}: {text}")
        for detail in list(details)[:SHOWN]:
            say(f"  {detail}")
        if len(details) > SHOWN:
            say(f"  ... and {len(details) - SHOWN} more")

    # Inputs
    try:
        lef = Lef()
        for path in args.lef:
            lef.read(path)
        cells = read_liberty(args.liberty)
        components, layout_unparsed = read_components(args.layout)
        instances, ports, netlist_unparsed = read_netlist(args.netlist, args.top)
        power, power_unparsed = read_power(args.power)
        figures = read_macro_figures(args.macro_figures) if args.macro_figures else None
    except (OSError, ParseError, Fault, tomllib.TOMLDecodeError) as error:
        say(f"FAIL inputs: {error}")
        return finish(False)

    for name, unparsed in (("layout", layout_unparsed), ("netlist", netlist_unparsed),
                           ("power table", power_unparsed)):
        if unparsed:
            fault(f"{name} lines", f"{len(unparsed)} not parsed", unparsed)

    # Agreement of the three inputs
    sets = (("layout", set(components)), ("netlist", set(instances)), ("power table", set(power)))
    for first, first_names in sets:
        for second, second_names in sets:
            if first == second:
                continue
            missing = sorted(first_names - second_names)
            if missing:
                fault(f"{second} instances", f"{len(missing)} instances of the {first} are not in the {second}",
                      missing)
    masters = [f"{name}: {components[name]} in the layout, {instances[name][0]} in the netlist"
               for name in sorted(set(components) & set(instances)) if components[name] != instances[name][0]]
    masters += [f"{name}: {components[name]} in the layout, {power[name][0]} in the power table"
                for name in sorted(set(components) & set(power)) if components[name] != power[name][0]]
    if masters:
        fault("masters", f"{len(masters)} instances have different masters", masters)
    no_area = sorted({master for master in components.values()
                      if master not in lef.masters or lef.masters[master].width * lef.masters[master].height <= 0})
    if no_area:
        fault("area", f"{len(no_area)} masters have no area in the LEF", no_area)
    if faults:
        return finish(False)

    # Classes
    design = Design(instances, ports, lef, cells)
    try:
        classes, facts = classify(design, components, args.clock)
    except Fault as error:
        say(f"FAIL {error}")
        return finish(False)

    totals = Sums()
    for name, master in components.items():
        totals.add(lef.masters[master].width * lef.masters[master].height, power[name][1])
    by_class, by_subclass = defaultdict(Sums), defaultdict(Sums)
    for name, (group, subgroup) in classes.items():
        master = components[name]
        area = lef.masters[master].width * lef.masters[master].height
        by_class[group].add(area, power[name][1])
        by_subclass[group, subgroup].add(area, power[name][1])

    say(f"Area and power of {args.top} by cell class, power from {args.power}")
    say()
    say(heading())
    for group in CLASS_ORDER:
        if group not in by_class:
            continue
        say(by_class[group].row(group))
        subgroups = sorted((key[1] for key in by_subclass if key[0] == group),
                           key=lambda sub: -by_subclass[group, sub].count)
        if len(subgroups) > 1 or group in ("flip-flops and latches", "hold buffers"):
            for subgroup in subgroups:
                say(by_subclass[group, subgroup].row("  " + subgroup))
    say(totals.row("total"))

    # Class sums against the totals
    summed = Sums()
    for group, sums in by_class.items():
        summed.count += sums.count
        summed.area += sums.area
        summed.power = [a + b for a, b in zip(summed.power, sums.power)]
    unknown = sorted(set(by_class) - set(CLASS_ORDER))
    table_total = [sum(values[1][i] for values in power.values()) for i in range(len(POWER_COLUMNS))]
    if (unknown or summed.count != totals.count or summed.count != len(components)
            or not close(summed.area, totals.area)
            or not all(close(a, b) for a, b in zip(summed.power, table_total))):
        fault("sums", f"the classes give {summed.row('').strip()}, the inputs {totals.row('').strip()}"
              + (f", unknown classes {unknown}" if unknown else ""))

    # The specification's SRAM figures, which sign-off adds to each macro's Liberty power
    sram_total = by_class["SRAMs"].power[3]
    total = totals.power[3]
    if figures is not None:
        sram_masters = Counter(master for name, master in components.items() if classes[name][0] == "SRAMs")
        unlisted = sorted(set(sram_masters) - set(figures))
        if unlisted:
            fault("macro figures", f"no figure for {', '.join(unlisted)} in {args.macro_figures}")
        added = sum(figures.get(master, 0.0) * count for master, count in sram_masters.items())
        say(f"{'SRAM figures of the specification':<42}{sum(sram_masters.values()):>9,}{'':>13}"
            f"{'':>14}{'':>14}{'':>14}{added:>14.3f}")
        sram_total += added
        total += added
        say(f"{'total with the SRAM figures':<42}{'':>9}{'':>13}{'':>14}{'':>14}{'':>14}{total:>14.3f}")
    say()
    logic = total - sram_total
    say(f"SRAMs {sram_total:.3f} mW, logic (total less the SRAMs) {logic:.3f} mW, "
        f"{100 * logic / total if total else 0:.1f}% of {total:.3f} mW")
    ends = facts["clock ends"]
    say(f"Clock tree from {' and '.join(args.clock)}: {by_class['clock tree'].count:,} buffers and inverters, "
        f"{by_subclass['clock gates', 'on the clock tree'].count:,} clock gates, "
        f"{ends['register clock pins']:,} register and {ends['macro clock pins']:,} SRAM clock pins")
    if facts["clock strays"]:
        say("Clock nets also reach: " + ", ".join(f"{count} {what}" for what, count
                                                   in facts["clock strays"].most_common()))
    hold_masters = Counter(components[name] for name, (group, _) in classes.items() if group == "hold buffers")
    say("Hold buffers: " + ", ".join(f"{count} {master}" for master, count in hold_masters.most_common())
        + "; fanout " + ", ".join(f"{count} with {fanout}" for fanout, count in sorted(facts["hold fanout"].items())))
    loads = facts["hold loads"]
    say("Hold buffers with a load of each kind (a buffer that drives two kinds counts twice): "
        + ", ".join(f"{count} {kind}" for kind, count in loads.most_common() if kind != "INVx1")
        + f"; {loads['INVx1']} drive an INVx1")
    say(f"Inverters behind QN: {facts['qn inverters']:,} inverters on the QN of {facts['qn flops']:,} flip-flops")
    clock = by_class["clock tree"].power[3] + by_class["clock gates"].power[3]
    sequential = by_class["flip-flops and latches"].power[3]
    combinational = sum(by_class[group].power[3] for group in
                        ("hold buffers", "inverters behind QN", "other logic", "physical cells"))
    say(f"In sign-off's groups: clock (tree and gates) {clock:.3f} mW, sequential {sequential:.3f} mW, "
        f"combinational (the other classes) {combinational:.3f} mW")
    say()
    return finish(not faults)


if __name__ == "__main__":
    sys.exit(main())
