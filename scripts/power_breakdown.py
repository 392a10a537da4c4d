#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# NAME PREFIXES
# Cells that the layout flow inserts keep a class of their own and are not
# attributed to the registers they feed.
PREFIX_CLASSES = [
    (r"clkbuf", "clock tree buffer"),
    (r"clock_", "clock tree buffer"),
    (r"sram_clock", "clock tree buffer"),
    (r"input\d", "port buffer"),
    (r"output\d", "port buffer"),
    (r"channel_repeater", "repeater"),
    (r"rebuffer", "repair buffer"),
    (r"hold\d", "repair buffer"),
    (r"load_slew", "repair buffer"),
    (r"channel_driver", "repair buffer"),
    (r"pin_driver", "repair buffer"),
]
CLASSES = ["flop", "ICG", "clock tree buffer", "delay cell", "port buffer", "repeater",
           "repair buffer", "other combinational", "spare", "filler/tap"]
REGISTER_DATA_PINS = {"D", "SI"}
QUIET_SHARE = 0.25


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def need(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path}: missing")
    return path


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        master = pin = None
        for line in need(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters.setdefault(words[1], {"class": "", "pins": {}})
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None and not master["class"]:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                master["pins"][pin] = words[1].rstrip(";").lower()
                master["pins"][re.sub(r"\[\d+\]$", "", pin)] = words[1].rstrip(";").lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] in masters:
                master = None
    if not masters:
        fail("no MACRO read from the LEF files")
    return masters


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+|[(){},.:\[\]]|\S")


def plain(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path, module):
    text = need(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    start = re.search(r"\bmodule\s+" + re.escape(module) + r"\b", text)
    if not start:
        fail(f"{path}: module {module} not found")
    body = text[start.end():text.index("endmodule", start.end())]
    statements = body.split(";")[1:]
    ports = {}
    instances = {}
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            range_match = re.search(r"\[(\d+):(\d+)\]", statement)
            names = [plain(word.rstrip(",")) for word in re.sub(r"\[\d+:\d+\]", " ", statement).split()[1:]]
            for name in filter(None, names):
                if range_match:
                    high, low = int(range_match.group(1)), int(range_match.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = words[0]
                else:
                    ports[name] = words[0]
            continue
        if words[0] in ("wire", "supply0", "supply1"):
            continue
        if words[0] == "assign":
            fail(f"{path}: assign statements are not handled ({statement.strip()[:60]})")
        tokens = TOKEN.findall(statement)
        if len(tokens) < 3 or tokens[2] != "(":
            fail(f"{path}: statement not parsed: {statement.strip()[:80]}")
        master, name = tokens[0], plain(tokens[1])
        connections = []
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                fail(f"{path}: connection not parsed in {name}")
            pin = tokens[position + 1]
            depth = 0
            position += 2
            nets = []
            while True:
                token = tokens[position]
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
                elif token not in "{},":
                    if "'" not in token:
                        nets.append(plain(token))
                position += 1
            position += 1
            connections.extend((pin, net) for net in nets)
        instances[name] = (master, connections)
    if not instances:
        fail(f"{path}: no instances read")
    return ports, instances


# SIGN-OFF RUN
def read_figures(run):
    report = json.loads(need(run / "report.json").read_text())
    if "figures" not in report:
        fail(f"{run}/report.json: no figures")
    figures = report["figures"]
    keys = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw"]
    missing = [key for key in keys if not isinstance(figures.get(key), (int, float))]
    if missing:
        fail(f"{run}/report.json: figures lack {', '.join(missing)}")
    return figures


def read_instance_power(run):
    path = need(run / "power" / "instances.tsv")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: header not recognised")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: line not parsed: {line[:80]}")
        power[fields[0]] = (fields[1], values)
    if len(power) < 2:
        fail(f"{path}: no instances")
    return power


def read_groups(run):
    path = need(run / "power" / "clocks.log")
    groups = defaultdict(set)
    clocks = {}
    finished = False
    for line in path.read_text().splitlines():
        if line.startswith("GROUP "):
            _, group, name = line.split(" ", 2)
            groups[group].add(name)
        elif line.startswith("CLOCK "):
            _, source, period, _count = line.split(" ")
            clocks[source] = float(period)
        elif line == "SCRIPT FINISHED":
            finished = True
    if not finished or not groups["sequential"] or not groups["clock"] or not clocks:
        fail(f"{path}: the GROUP and CLOCK lines are incomplete")
    return groups, clocks


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(run):
    path = need(run / "activity" / "activity.tcl")
    activity = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        # The file ends with the loop that applies the rates to pins and ports.
        if line.startswith("foreach "):
            break
        match = ACTIVITY.match(line)
        if not match:
            fail(f"{path}:{number}: line not parsed: {line[:80]}")
        try:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            fail(f"{path}:{number}: rate or duty not a number")
    if "clk" not in activity:
        fail(f"{path}: no activity for the clock port clk")
    return activity


# NAMES
def fold(name):
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    return re.sub(r"\[\d+\]", "[]", name)


def unit_of(group, level):
    if group.startswith("port:"):
        return "(ports)"
    if group.startswith("("):
        return group
    head = re.split(r"[.:]", group)[0]
    return level if head == group else head


def classify(name, master, masters, sequential):
    kind = masters[master]["class"]
    if kind.startswith("BLOCK"):
        return "macro"
    if kind in ("CORE SPACER", "CORE WELLTAP", "ENDCAP"):
        return "filler/tap"
    if name.startswith("spare_"):
        return "spare"
    if master.startswith("ICG"):
        return "ICG"
    if name in sequential:
        return "flop"
    if master.startswith("HB"):
        return "delay cell"
    for prefix, cell_class in PREFIX_CLASSES:
        if re.match(prefix, name):
            return cell_class
    return "other combinational"


# Tables are held until every one is computed, so that a failed run leaves no
# partial set behind for make to take as done.
PENDING = []


def write_table(path, header, rows):
    lines = ["\t".join(header)]
    for row in rows:
        lines.append("\t".join(f"{value:.4f}" if isinstance(value, float) else str(value) for value in row))
    PENDING.append((path, "\n".join(lines) + "\n"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="sign-off run folder")
    parser.add_argument("--synth", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--lef", type=Path, action="append", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--level", required=True)
    arguments = parser.parse_args()
    level = arguments.level

    figures = read_figures(arguments.run)
    power = read_instance_power(arguments.run)
    signoff_groups, clock_periods = read_groups(arguments.run)
    activity = read_activity(arguments.run)
    masters = read_lef(arguments.lef)
    ports, instances = read_netlist(arguments.netlist, level)
    _, synthesized = read_netlist(arguments.synth, level)

    # CLASSES
    missing = [name for name, (master, values) in power.items()
               if name not in instances and not master.startswith(("FILLER", "TAPCELL", "DECAP"))]
    if missing:
        fail(f"{len(missing)} powered instances are not in {arguments.netlist} (first {missing[0]})")
    unknown = {master for master, _ in instances.values() if master not in masters}
    if unknown:
        fail(f"masters without LEF: {', '.join(sorted(unknown)[:5])}")
    cell_class = {}
    for name, (master, _) in power.items():
        if master not in masters:
            fail(f"{name}: master {master} has no LEF")
        cell_class[name] = classify(name, master, masters, signoff_groups["sequential"])
    milliwatts = {name: values[3] * 1e3 for name, (_, values) in power.items()}

    # SIGN-OFF GROUPS
    split = Counter()
    for name, value in milliwatts.items():
        if cell_class[name] == "macro":
            split["macro"] += value
        elif name in signoff_groups["clock"]:
            split["clock"] += value
        elif name in signoff_groups["sequential"]:
            split["sequential"] += value
        else:
            split["combinational"] += value
    non_macro = figures["power_mw"] - figures["macro_power_mw"]
    rows = []
    for group in ("clock", "sequential", "combinational"):
        reported = figures[f"{group}_power_mw"]
        if abs(split[group] - reported) > 1e-3 * max(reported, 1e-3):
            fail(f"{group} power from instances.tsv is {split[group]:.4f} mW, the report says {reported:.4f} mW")
        rows.append((group, reported, 100 * reported / non_macro))
    rows.append(("non-macro", non_macro, 100.0))
    rows.append(("macro", figures["macro_power_mw"], 100 * figures["macro_power_mw"] / non_macro))
    rows.append(("total", figures["power_mw"], 100 * figures["power_mw"] / non_macro))
    rows.append(("macro instances in instances.tsv", split["macro"], 100 * split["macro"] / non_macro))
    arguments.out.mkdir(parents=True, exist_ok=True)
    write_table(arguments.out / "split.tsv", ["group", "mw", "pct_of_non_macro"], rows)
    if abs(sum(value for name, value in milliwatts.items() if cell_class[name] != "macro") - non_macro) > 1e-3 * non_macro:
        fail("the non-macro instances do not add up to power_mw less macro_power_mw")

    # CONNECTIVITY
    sinks = defaultdict(list)
    drivers = {}
    outputs = defaultdict(list)
    for name, (master, connections) in instances.items():
        directions = masters[master]["pins"]
        for pin, net in connections:
            if pin not in directions:
                fail(f"{name}: pin {pin} is not in the LEF of {master}")
            if directions[pin] == "output":
                drivers[net] = (name, pin)
                outputs[name].append(net)
            else:
                sinks[net].append((name, pin))
    output_ports = {net for net, direction in ports.items() if direction == "output"}

    # FORWARD WALK
    sys.setrecursionlimit(1000000)
    reach_memo = {}

    def endpoint(name, pin):
        kind = cell_class.get(name) or classify(name, instances[name][0], masters, signoff_groups["sequential"])
        if kind == "flop":
            return ("stop", fold(name) if pin in REGISTER_DATA_PINS else None)
        if kind == "ICG":
            return ("stop", fold(name) if pin == "ENA" else None)
        if kind == "macro":
            return ("stop", f"{fold(name)}:{pin}" if pin.lower() not in ("clk", "ck") else None)
        if kind in ("spare", "filler/tap"):
            return ("stop", None)
        return ("through", None)

    def reach(net):
        if net in reach_memo:
            return reach_memo[net] or frozenset()
        reach_memo[net] = None
        found = set()
        if net in output_ports:
            found.add("port:" + fold(net))
        for name, pin in sinks.get(net, ()):
            action, group = endpoint(name, pin)
            if action == "stop":
                if group:
                    found.add(group)
            else:
                for output in outputs[name]:
                    found |= reach(output)
        reach_memo[net] = frozenset(found)
        return reach_memo[net]

    # GROUPS
    group_flop = Counter()
    group_logic = Counter()
    group_registers = Counter()
    group_enabled = Counter()
    enabled_types = ("$_DFFE_", "$_SDFFE_", "$_DFFSRE_", "$_SDFFCE_")
    flops = [name for name in power if cell_class[name] == "flop"]
    not_synthesized = [name for name in flops if name not in synthesized]
    if len(not_synthesized) > 0.01 * len(flops):
        fail(f"{len(not_synthesized)} flops of the final netlist are not in {arguments.synth}")
    for name in flops:
        group = fold(name)
        group_flop[group] += milliwatts[name]
        group_registers[group] += 1
        if name in synthesized and any(kind in name for kind in enabled_types):
            group_enabled[group] += 1
    for name, value in milliwatts.items():
        if cell_class[name] != "other combinational":
            continue
        reached = set()
        for output in outputs[name]:
            reached |= reach(output)
        if not reached:
            reached = {"(unreached)"}
        for group in reached:
            group_logic[group] += value / len(reached)
    groups = set(group_flop) | set(group_logic)
    rows = sorted(((group, unit_of(group, level), group_registers[group], group_enabled[group], group_flop[group],
                    group_logic[group], group_flop[group] + group_logic[group],
                    100 * (group_flop[group] + group_logic[group]) / non_macro) for group in groups),
                  key=lambda row: (-row[6], row[0]))
    write_table(arguments.out / "groups.tsv",
                ["group", "unit", "registers", "with_enable", "flop_mw", "logic_mw", "total_mw", "pct_of_non_macro"], rows)

    # UNITS
    unit_rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for row in rows:
        unit = unit_rows[row[1]]
        unit[0] += row[2]
        unit[1] += row[4]
        unit[2] += row[5]
    for name in power:
        if cell_class[name] == "ICG":
            unit_rows[unit_of(fold(name), level)][3] += milliwatts[name]
    write_table(arguments.out / "units.tsv",
                ["unit", "registers", "flop_mw", "logic_mw", "icg_mw", "total_mw", "pct_of_non_macro"],
                sorted(((unit, *values, sum(values[1:]), 100 * sum(values[1:]) / non_macro)
                        for unit, values in unit_rows.items()), key=lambda row: (-row[5], row[0])))

    # CLASS TOTALS
    class_count = Counter()
    class_power = Counter()
    for name, kind in cell_class.items():
        class_count[kind] += 1
        class_power[kind] += milliwatts[name]
    write_table(arguments.out / "classes.tsv", ["class", "cells", "mw", "pct_of_non_macro"],
                [(kind, class_count[kind], class_power[kind], 100 * class_power[kind] / non_macro)
                 for kind in CLASSES + ["macro"]])

    # CLOCK PATHS
    clock_ports = {source: activity.get(source) for source in clock_periods}
    for source, rate in clock_ports.items():
        if rate is None:
            fail(f"no activity for the clock port {source}")

    def input_nets(name):
        return [net for pin, net in instances[name][1] if masters[instances[name][0]]["pins"][pin] == "input"]

    def clock_source(name):
        # Walk back from a clock pin through buffers and inverters to a port or a gate.
        pins = dict(instances[name][1])
        net = pins.get("CLK") or pins.get("clk") or pins.get("A")
        seen = 0
        while net not in clock_ports:
            if net not in drivers:
                fail(f"{name}: the clock net {net} has no driver and is not a clock port")
            driver, _ = drivers[net]
            if cell_class.get(driver) == "ICG":
                return driver
            inputs = input_nets(driver)
            if len(inputs) != 1:
                fail(f"{name}: the clock passes {driver} ({instances[driver][0]}), which has {len(inputs)} inputs")
            net = inputs[0]
            seen += 1
            if seen > 1000:
                fail(f"{name}: the clock path does not end")
        return net

    def root_port(name):
        source = clock_source(name)
        while source not in clock_ports:
            source = clock_source(source)
        return source

    # CLOCK GATES
    gate_registers = defaultdict(list)
    ungated = []
    for name in flops:
        source = clock_source(name)
        if source in clock_ports:
            ungated.append((name, source))
        else:
            gate_registers[source].append(name)
    tree_buffers = Counter()
    tree_power = Counter()
    for name, kind in cell_class.items():
        if kind == "clock tree buffer":
            if len(input_nets(name)) != 1:
                fail(f"{name}: a clock tree buffer with {len(input_nets(name))} inputs")
            source = clock_source(name)
            tree_buffers[source] += 1
            tree_power[source] += milliwatts[name]
    gate_rows = []
    for port, rate in sorted(clock_ports.items()):
        registers = [name for name, source in ungated if source == port]
        gate_rows.append((port, "port", "-", port, "-", 1.0, len(registers),
                          sum(milliwatts[register] for register in registers), tree_buffers[port], tree_power[port], 0.0))
    for name, kind in sorted(cell_class.items()):
        if kind != "ICG":
            continue
        port = root_port(name)
        enable = activity.get(f"{name}.ENA")
        gated = activity.get(f"{name}.GCLK")
        if enable is None or gated is None:
            fail(f"{name}: no activity for ENA or GCLK")
        registers = gate_registers[name]
        gate_rows.append((name, "gate", power[name][0], port, enable[1], gated[0] / clock_ports[port][0],
                          len(registers), sum(milliwatts[register] for register in registers),
                          tree_buffers[name], tree_power[name], milliwatts[name]))
    if abs(sum(tree_power.values()) - class_power["clock tree buffer"]) > 1e-6:
        fail("clock tree buffers found below no port or gate")
    write_table(arguments.out / "gates.tsv",
                ["root", "kind", "cell", "clock", "enable_duty", "clock_share", "registers", "registers_mw",
                 "tree_buffers", "tree_mw", "gate_mw"], gate_rows)

    # UNGATED REGISTERS
    # A register counts as quiet when its Q changes on at most QUIET_SHARE of
    # the cycles of its own clock (two transitions of the clock port a cycle).
    members = defaultdict(list)
    for name, port in ungated:
        pins = {pin for pin, _ in instances[name][1]}
        output = "Q" if "Q" in pins else "QN"
        toggles = activity.get(f"{name}.{output}")
        if toggles is None:
            fail(f"{name}: no activity for {output}")
        members[fold(name)].append((name, toggles[0] / (clock_ports[port][0] / 2)))
    rows = []
    for group, registers in members.items():
        quiet = [(name, per_cycle) for name, per_cycle in registers if per_cycle <= QUIET_SHARE]
        enabled = sum(1 for name, _ in registers if name in synthesized and any(kind in name for kind in enabled_types))
        mean = sum(per_cycle for _, per_cycle in registers) / len(registers)
        rows.append((group, unit_of(group, level), len(registers), enabled, len(quiet),
                     sum(milliwatts[name] for name, _ in registers), sum(milliwatts[name] for name, _ in quiet),
                     mean, 100 * mean))
    rows.sort(key=lambda row: (-row[6], -row[5], row[0]))
    write_table(arguments.out / "ungated.tsv",
                ["group", "unit", "registers", "with_enable", "quiet", "mw", "quiet_mw", "q_toggles_per_cycle",
                 "q_change_pct"], rows)

    # DELAY CELLS
    delay = defaultdict(lambda: [0, 0.0])
    for name, (master, _) in power.items():
        if master.startswith("HB") or re.match(r"hold\d", name):
            key = ("HB master" if master.startswith("HB") else "hold buffer", master)
            delay[key][0] += 1
            delay[key][1] += milliwatts[name]
    write_table(arguments.out / "delay_cells.tsv", ["kind", "cell", "cells", "mw", "pct_of_non_macro"],
                sorted(((*key, *values, 100 * values[1] / non_macro) for key, values in delay.items()),
                       key=lambda row: (-row[3], row[0], row[1])))


if __name__ == "__main__":
    main()
    for path, text in reversed(PENDING):
        path.write_text(text)
