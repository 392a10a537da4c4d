#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
import tomllib
from pathlib import Path

from check_floorplan import Report, unescape

SEQUENTIAL = ("DFF", "SDF", "ASYNC", "DHL", "DLL", "ICG")
REPEATERS = ("BUF", "INV", "HB")
LEFT_OUT = ("TAPCELL", "FILLER", "DECAP")
SCAN_PORTS = ("scan_in*", "scan_out*", "scan_en")
TIE_DRIVERS = {"high": ("tiehi", "H"), "low": ("tielo", "L")}
STRIP_MARGIN_UM = 2.0
SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
            "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
            "SCANCHAINS", "GROUPS", "BEGINEXT"}
STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY", "DIEAREA",
              "ROW", "TRACKS", "GCELLGRID", "NAMESCASESENSITIVE"}
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*);\s*$", re.S)


# READERS

class Layout:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.units = None
        self.die = None
        self.core_east = None
        self.components = {}           # name: (master, x, y, orientation, status), fillers left out
        self.nets = {}                 # name: [(instance or PIN, pin)]
        self.uses = {}
        self.errors = []
        self.found = set()

    def error(self, number, text):
        if len(self.errors) < 20:
            self.errors.append(f"{self.path}:{number}: {text.strip()[:120]}")
        else:
            self.errors.append(None)


def read_def(path, stop_after=None):
    layout = Layout(path)
    declared = {}
    counted = {}
    section = None
    statement = []
    net = None
    routing = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):

            # Net connections
            # Only the connection list before the first "+" is kept, because
            # routing points are written as ( x y ) too and would read as pins.
            if section in ("NETS", "SPECIALNETS"):
                if routing:
                    stripped = line.lstrip()
                    if stripped.startswith("+"):
                        read_use(layout, net, stripped.split())
                    elif stripped and not stripped.startswith(("NEW ", "(")):
                        layout.error(number, line)
                    if ";" in line:
                        if not line.rstrip().endswith(";"):
                            layout.error(number, line)
                        routing = False
                        net = None
                    continue
                tokens = line.replace("(", " ( ").replace(")", " ) ").split()
                if not tokens:
                    continue
                position = 0
                if net is None:
                    if tokens[0] == "END":
                        if tokens[1:] != [section]:
                            layout.error(number, line)
                        layout.found.add(section)
                        section = None
                        continue
                    if tokens[0] != "-" or len(tokens) < 2:
                        layout.error(number, line)
                        continue
                    net = unescape(tokens[1])
                    counted[section] = counted.get(section, 0) + 1
                    layout.nets.setdefault(net, [])
                    layout.uses.setdefault(net, "SIGNAL")
                    position = 2
                connections = layout.nets[net]
                while position < len(tokens):
                    token = tokens[position]
                    if token == "(":
                        close = tokens.index(")", position) if ")" in tokens[position:] else -1
                        if close - position < 3:
                            layout.error(number, line)
                            break
                        instance, pin = tokens[position + 1], tokens[position + 2]
                        if instance != "*":
                            connections.append((sys.intern(unescape(instance)), sys.intern(pin)))
                        position = close + 1
                    elif token == "+":
                        read_use(layout, net, tokens[position:])
                        if tokens[-1] == ";":
                            net = None
                        else:
                            routing = True
                        break
                    elif token == ";" and position == len(tokens) - 1:
                        net = None
                        break
                    else:
                        layout.error(number, line)
                        break
                continue

            # Components
            if section == "COMPONENTS":
                stripped = line.strip()
                if not statement and stripped.startswith("END"):
                    if stripped.split() != ["END", "COMPONENTS"]:
                        layout.error(number, line)
                    layout.found.add(section)
                    section = None
                    if stop_after == "COMPONENTS":
                        break
                    continue
                if not stripped:
                    continue
                statement.append(stripped)
                if not stripped.endswith(";"):
                    continue
                text = " ".join(statement)
                statement = []
                counted[section] = counted.get(section, 0) + 1
                fields = COMPONENT.match(text)
                if not fields:
                    layout.error(number, text)
                    continue
                name, master, attributes = fields.groups()
                if master.startswith(LEFT_OUT):
                    continue
                place = PLACEMENT.search(attributes)
                if place:
                    status, x, y, orientation = place.groups()
                    layout.components[sys.intern(unescape(name))] = (
                        master, int(x) / layout.units, int(y) / layout.units, orientation, status)
                elif re.search(r"\+\s*UNPLACED", attributes):
                    layout.components[sys.intern(unescape(name))] = (master, None, None, None, "UNPLACED")
                else:
                    layout.error(number, text)
                continue

            # Other sections
            if section is not None:
                if line.split()[:2] == ["END", section] or (section == "BEGINEXT" and line.strip() == "ENDEXT"):
                    layout.found.add(section)
                    section = None
                continue

            # Header
            tokens = line.split()
            if not tokens or tokens[0].startswith("#"):
                continue
            keyword = tokens[0]
            if keyword in SECTIONS:
                if stop_after == "HEADER":
                    break
                section = keyword
                if len(tokens) >= 3 and tokens[1].isdigit():
                    declared[keyword] = int(tokens[1])
                if keyword in ("NETS", "SPECIALNETS") and stop_after == "COMPONENTS":
                    break
            elif keyword == "DESIGN" and len(tokens) >= 2:
                layout.design = tokens[1]
            elif keyword == "UNITS":
                match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line.strip())
                if not match:
                    layout.error(number, line)
                    continue
                layout.units = float(match.group(1))
            elif keyword == "DIEAREA":
                match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line.strip())
                if not match or layout.units is None:
                    layout.error(number, line)
                    continue
                layout.die = tuple(int(value) / layout.units for value in match.groups())
            elif keyword == "ROW":
                match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line.strip())
                if not match or layout.units is None:
                    layout.error(number, line)
                    continue
                x, _, across, _, step, _ = (int(value) for value in match.groups())
                east = (x + across * step) / layout.units
                layout.core_east = east if layout.core_east is None else max(layout.core_east, east)
            elif keyword == "END" and tokens[1:] == ["DESIGN"]:
                layout.found.add("DESIGN")
            elif keyword not in STATEMENTS:
                layout.error(number, line)

    # Completeness
    wanted = {"HEADER": [], "COMPONENTS": ["COMPONENTS"]}.get(stop_after, ["COMPONENTS", "NETS", "DESIGN"])
    for name in wanted:
        if name not in layout.found:
            layout.error("end", f"no complete {name} section")
    for name, count in declared.items():
        if name in counted and counted[name] != count:
            layout.error("end", f"{name} declares {count} entries, {counted[name]} read")
    if layout.units is None or layout.die is None or layout.design is None or layout.core_east is None:
        layout.error("end", "no DESIGN, UNITS, DIEAREA or ROW line")
    return layout


def read_use(layout, net, tokens):
    for position, token in enumerate(tokens[:-1]):
        if token == "USE" and position > 0 and tokens[position - 1] == "+":
            layout.uses[net] = tokens[position + 1]


def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        properties = False
        with open(path) as handle:
            for line in handle:
                tokens = line.split()
                if not tokens:
                    continue
                if name is None:
                    if tokens[0] == "PROPERTYDEFINITIONS":
                        properties = True
                    elif tokens == ["END", "PROPERTYDEFINITIONS"]:
                        properties = False
                    elif tokens[0] == "MACRO" and len(tokens) == 2 and not properties:
                        name = tokens[1]
                        macro = {"class": "", "size": None, "pins": {}}
                    continue
                if tokens[0] == "END" and tokens[1:] == [name]:
                    macros[name] = macro
                    name = None
                    pin = None
                elif tokens[0] == "PIN":
                    pin = tokens[1]
                    macro["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif pin is not None and tokens[0] == "END" and tokens[1:] == [pin]:
                    pin = None
                elif pin is None and tokens[0] == "CLASS" and not macro["class"]:
                    macro["class"] = " ".join(token for token in tokens[1:] if token != ";")
                elif pin is None and tokens[0] == "SIZE":
                    macro["size"] = (float(tokens[1]), float(tokens[3]))
                elif pin is not None and tokens[0] in ("DIRECTION", "USE"):
                    macro["pins"][pin][tokens[0].lower()] = tokens[1]
    return macros


# SPARES

class Spare:
    def __init__(self, name, bank, kind, component):
        self.name = name
        self.bank = bank
        self.kind = kind
        self.master, self.x, self.y, self.orientation, self.status = component
        self.used = False


def find_spares(layout, rules):
    names = {}
    for kind in rules["kind"]:
        if kind["count"] == 1:
            names[kind["name"]] = kind
        else:
            for copy in range(kind["count"]):
                names[f"{kind['name']}_{copy}"] = kind
    banks = {}
    strays = []
    for name, component in layout.components.items():
        if not name.startswith("spare_"):
            continue
        match = re.fullmatch(r"spare_(b\d+)_(\w+)", name)
        if not match or match.group(2) not in names:
            strays.append(name)
            continue
        bank, member = match.groups()
        banks.setdefault(bank, {})[member] = Spare(name, bank, names[member]["name"], component)
    return names, banks, strays


def box(component, macros):
    master, x, y, orientation, _ = component
    width, height = macros[master]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def centre(component, macros):
    x0, y0, x1, y1 = box(component, macros)
    return ((x0 + x1) / 2, (y0 + y1) / 2)


def pins_of(layout):
    pins = {}
    doubled = []
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            own = pins.setdefault(instance, {})
            if own.get(pin, net) != net:
                doubled.append(f"{instance} {pin} on {own[pin]} and {net}")
            own[pin] = net
    return pins, doubled


def signal_pins(macros, master, direction):
    return [pin for pin, info in macros[master]["pins"].items()
            if info["direction"] == direction and info["use"] not in ("POWER", "GROUND")]


# CHECKS

def check_kinds(report, label, rules, names, banks, strays):
    faults = [f"{len(strays)} spare cells of no kind of the rules, first {strays[0]}"] if strays else []
    for bank, members in sorted(banks.items()):
        missing = sorted(set(names) - set(members))
        extra = sorted(set(members) - set(names))
        if missing:
            faults.append(f"{bank} lacks {', '.join(missing)}")
        if extra:
            faults.append(f"{bank} has extra {', '.join(extra)}")
        for member, spare in sorted(members.items()):
            if spare.master != names[member]["cell"]:
                faults.append(f"{spare.name} is {spare.master}, not {names[member]['cell']}")
    per_bank = ", ".join(f"{kind['count']} {kind['name']}" for kind in rules["kind"])
    report.check(bool(banks) and not faults, f"{label} kinds",
                 "; ".join(faults[:6]) or f"every bank holds {per_bank}, each of its rule's cell")


def check_counts(report, label, level, banks):
    cells = sum(len(members) for members in banks.values())
    report.check(len(banks) == level["banks"], f"{label} counts",
                 f"{len(banks)} banks (the rules give {level['banks']}), {cells} spare cells")


def check_share(report, label, level, layout, macros, banks):
    spare_area = sum(macros[spare.master]["size"][0] * macros[spare.master]["size"][1]
                     for members in banks.values() for spare in members.values())
    cell_area = 0.0
    for master, *_ in layout.components.values():
        if macros[master]["class"].startswith("CORE"):
            cell_area += macros[master]["size"][0] * macros[master]["size"][1]
    share = 100 * spare_area / cell_area if cell_area else 0.0
    report.check(share >= level["min_share_pct"], f"{label} area share",
                 f"{spare_area:.1f} um2 of spares in {cell_area:.1f} um2 of standard cells, {share:.2f}% "
                 f"(at least {level['min_share_pct']}%)")
    return spare_area, share


def control_units(level, layout, macros, pins):
    registers = [name for name, component in layout.components.items()
                 if component[0].startswith(SEQUENTIAL) and not name.startswith("spare_")]
    faults = []
    control = set()
    for pattern in level["control"]:
        matched = [name for name in registers if fnmatch.fnmatchcase(name, pattern)]
        if not matched:
            faults.append(f"control pattern {pattern} matches no register")
        control.update(matched)
    front = [pins[name]["D"] for name in control if "D" in pins.get(name, {})]

    # Back from the D pins through combinational cells, with buffers and
    # inverters passed through but not counted, as the placement does.
    stops = set(registers)
    seen = set()
    visited = set()
    cone = set()
    while front:
        following = []
        for net in front:
            if net in visited or layout.uses.get(net) != "SIGNAL":
                continue
            visited.add(net)
            for instance, pin in layout.nets[net]:
                if instance == "PIN" or instance in seen or instance in stops or instance.startswith("spare_"):
                    continue
                master = layout.components[instance][0]
                if macros[master]["class"] != "CORE" or master.startswith(SEQUENTIAL) \
                        or macros[master]["pins"][pin]["direction"] not in ("OUTPUT", "INOUT"):
                    continue
                seen.add(instance)
                if not master.startswith(REPEATERS):
                    cone.add(instance)
                for input_pin in signal_pins(macros, master, "INPUT") + signal_pins(macros, master, "INOUT"):
                    if input_pin in pins.get(instance, {}):
                        following.append(pins[instance][input_pin])
        front = following
    return registers, control, cone, faults


def check_reach(report, label, level, layout, macros, banks, pins):
    registers, control, cone, faults = control_units(level, layout, macros, pins)

    # Distance to every kind
    places = {}
    for members in banks.values():
        for spare in members.values():
            if spare.used:
                continue
            places.setdefault(spare.kind, []).append(
                (centre((spare.master, spare.x, spare.y, spare.orientation, None), macros), spare.name))
    targets = set(registers) | cone
    limit = level["reach_um"]
    worst = (0.0, None, None, None)
    over = 0
    for name in targets:
        component = layout.components[name]
        if component[1] is None:
            faults.append(f"{name} is not placed")
            continue
        x, y = centre(component, macros)
        reach = (0.0, None, None)
        for kind, spots in places.items():
            distance, spare = min((abs(x - sx) + abs(y - sy), spare) for (sx, sy), spare in spots)
            if distance > reach[0]:
                reach = (distance, kind, spare)
        if reach[0] > limit:
            over += 1
        if reach[0] > worst[0]:
            worst = (reach[0], name) + reach[1:]
    if not places:
        faults.append("no spares")
    detail = f"worst {worst[0]:.2f} um, {worst[1]} to {worst[3]} ({worst[2]}); {over} of {len(targets)} cells " \
             f"over {limit} um ({len(registers)} registers, {len(control)} of them in the control units, " \
             f"and {len(cone)} cells of their cones)"
    report.check(not faults and over == 0, f"{label} reach", "; ".join(faults[:4] + [detail]))
    return worst[0]


def check_ties(report, label, rules, names, banks, macros, pins):
    tie_map = {}
    for level in ("high", "low"):
        for entry in rules["tie"][level]:
            kind, pin = entry.split("/")
            tie_map[(kind, pin)] = level
    faults = []
    tied = 0
    for bank, members in sorted(banks.items()):
        for level, (kind, pin) in TIE_DRIVERS.items():
            driver = members.get(kind)
            if driver is None or pins.get(driver.name, {}).get(pin) != f"spare_{bank}_{level}":
                faults.append(f"spare_{bank}_{level} is not driven by spare_{bank}_{kind} {pin}")
        for spare in members.values():
            if spare.used:
                continue
            for pin in signal_pins(macros, spare.master, "INPUT") + signal_pins(macros, spare.master, "INOUT"):
                net = pins.get(spare.name, {}).get(pin)
                if (spare.kind, pin) not in tie_map:
                    faults.append(f"{spare.name} {pin} is in no tie list of the rules")
                elif net is None:
                    faults.append(f"{spare.name} {pin} floats")
                elif net != f"spare_{bank}_{tie_map[(spare.kind, pin)]}":
                    faults.append(f"{spare.name} {pin} is on {net}, not spare_{bank}_{tie_map[(spare.kind, pin)]}")
                else:
                    tied += 1
    for (kind, pin), _ in tie_map.items():
        kinds = [entry for entry in names.values() if entry["name"] == kind]
        if not kinds or pin not in macros[kinds[0]["cell"]]["pins"]:
            faults.append(f"the tie list names {kind}/{pin}, which no spare cell has")
    report.check(bool(banks) and not faults, f"{label} tie-off",
                 "; ".join(faults[:6]) + (f" ({len(faults)} faults)" if len(faults) > 6 else "")
                 or f"{tied} spare inputs on their own bank's tie nets, each net driven by its bank's tie cell")


def check_fixed(report, label, banks):
    loose = [f"{spare.name} {spare.status}" for members in banks.values() for spare in members.values()
             if spare.status != "FIXED"]
    cells = sum(len(members) for members in banks.values())
    report.check(bool(banks) and not loose, f"{label} fixed",
                 "; ".join(loose[:6]) or f"all {cells} spare cells FIXED")


def check_loads(report, label, layout, banks, macros, pins):
    faults = []
    for bank, members in sorted(banks.items()):
        for spare in members.values():
            if spare.used:
                continue
            for pin in signal_pins(macros, spare.master, "OUTPUT"):
                net = pins.get(spare.name, {}).get(pin)
                own = next((f"spare_{bank}_{level}" for level, driver in TIE_DRIVERS.items()
                            if driver == (spare.kind, pin)), None)
                if net is not None and net != own:
                    faults.append(f"{spare.name} {pin} drives {net}")
        for level in TIE_DRIVERS:
            net = f"spare_{bank}_{level}"
            for instance, pin in layout.nets.get(net, []):
                if not instance.startswith(f"spare_{bank}_") or instance not in layout.components:
                    faults.append(f"{net} reaches {instance} {pin}")
    report.check(bool(banks) and not faults, f"{label} functional load",
                 "; ".join(faults[:6]) or "no spare output on a net but its own tie net, "
                 "and the tie nets hold only their own bank's spares")


def check_scan_isolation(report, label, layout, banks, macros, pins):
    spares = {spare.name: spare for members in banks.values() for spare in members.values()}
    nets = set()
    for name, spare in spares.items():
        if spare.used:
            continue
        for pin in signal_pins(macros, spare.master, "INPUT") + signal_pins(macros, spare.master, "OUTPUT") \
                + signal_pins(macros, spare.master, "INOUT"):
            if pin in pins.get(name, {}):
                nets.add(pins[name][pin])
    faults = []
    for net in sorted(nets):
        for instance, pin in layout.nets[net]:
            if instance == "PIN" and any(fnmatch.fnmatchcase(pin, pattern) for pattern in SCAN_PORTS):
                faults.append(f"{net} holds the scan port {pin}")
            elif instance != "PIN" and instance not in spares:
                faults.append(f"{net} holds {instance} {pin}")
    report.check(bool(banks) and not faults, f"{label} scan isolation",
                 "; ".join(faults[:6]) or f"{len(nets)} nets on spare pins, none with a scan port or another cell")


def check_strip(report, label, banks, macros, path):
    outline = read_def(path, stop_after="HEADER")
    if outline.errors:
        report.check(False, f"{label} strip", "; ".join(error for error in outline.errors if error))
        return
    limit = outline.core_east - STRIP_MARGIN_UM
    if not banks:
        report.check(False, f"{label} strip", "no spares")
        return
    east = max((box((spare.master, spare.x, spare.y, spare.orientation, None), macros)[2], spare.name)
               for members in banks.values() for spare in members.values())
    inside = [spare.name for members in banks.values() for spare in members.values()
              if box((spare.master, spare.x, spare.y, spare.orientation, None), macros)[2] > limit + 1e-6]
    report.check(not inside, f"{label} strip",
                 f"easternmost spare edge {east[0]:.3f} um ({east[1]}), revision B's core ends at "
                 f"{outline.core_east:.3f} um (die {outline.die[2]:.3f} um), limit {limit:.3f} um"
                 + (f"; {len(inside)} spares beyond, first {sorted(inside)[0]}" if inside else ""))


def check_same(report, label, rules, banks, path):
    reference = read_def(path, stop_after="COMPONENTS")
    if reference.errors:
        report.check(False, f"{label} same as A", "; ".join(error for error in reference.errors if error))
        return
    _, reference_banks, _ = find_spares(reference, rules)
    ours = {spare.name: spare for members in banks.values() for spare in members.values()}
    theirs = {spare.name: spare for members in reference_banks.values() for spare in members.values()}
    faults = [f"{name} of revision A is missing" for name in sorted(set(theirs) - set(ours))]
    faults += [f"{name} is not in revision A" for name in sorted(set(ours) - set(theirs))]
    for name in sorted(set(ours) & set(theirs)):
        a, b = theirs[name], ours[name]
        if (a.master, a.x, a.y, a.orientation) != (b.master, b.x, b.y, b.orientation):
            faults.append(f"{name} is {b.master} at ({b.x}, {b.y}) {b.orientation}, "
                          f"in revision A {a.master} at ({a.x}, {a.y}) {a.orientation}")
    report.check(bool(theirs) and not faults, f"{label} same as A",
                 "; ".join(faults[:6]) + (f" ({len(faults)} faults)" if len(faults) > 6 else "")
                 or f"all {len(theirs)} spares of revision A in place, with the same cell and orientation")


# A fix may use no spare, so a change report is known by its metal_only line.
def read_used(path):
    used = []
    known = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "spare":
                used.append(words[1])
            if len(words) == 2 and words[0] == "metal_only":
                known = True
    return used, known


# A spare that a fix uses has every signal pin on a net, and none of them on
# a tie net of another bank.
def check_used(report, label, names, banks, macros, pins, paths):
    spares = {spare.name: spare for members in banks.values() for spare in members.values()}
    faults = []
    used = []
    for path in paths:
        listed, known = read_used(path)
        if not known:
            faults.append(f"{path} is no change report")
        used += listed
    for name in used:
        spare = spares.get(name)
        if spare is None:
            faults.append(f"{name} is no spare of this layout")
            continue
        spare.used = True
        for pin in signal_pins(macros, spare.master, "INPUT") + signal_pins(macros, spare.master, "OUTPUT"):
            net = pins.get(name, {}).get(pin)
            if net is None:
                faults.append(f"{name} {pin} is on no net")
            elif re.fullmatch(r"spare_b\d+_(high|low)", net) and not net.startswith(f"spare_{spare.bank}_"):
                faults.append(f"{name} {pin} is on {net}")
    left = sum(1 for spare in spares.values() if not spare.used)
    report.check(bool(used) and not faults, f"{label} used",
                 "; ".join(faults[:6]) or f"{len(used)} spares in use, every pin on a net; {left} spares left")


def write_list(path, banks):
    with open(path, "w") as handle:
        handle.write("bank\tinstance\tcell\tkind\tx_um\ty_um\torientation\tuse\n")
        for bank, members in sorted(banks.items()):
            for spare in sorted(members.values(), key=lambda spare: (spare.y, spare.x)):
                handle.write(f"{bank}\t{spare.name}\t{spare.master}\t{spare.kind}\t{spare.x:.3f}\t{spare.y:.3f}\t"
                             f"{spare.orientation}\t{'used' if spare.used else 'spare'}\n")


def main():
    parser = argparse.ArgumentParser(description="Checks the spare cell banks of one level's layout.")
    parser.add_argument("def_file", help="the level's final DEF")
    parser.add_argument("--rules", default="flow/spares.toml")
    parser.add_argument("--level", help="level of the rules (default: the DEF's design)")
    parser.add_argument("--name", help="name of the layout in the report (default: the level)")
    parser.add_argument("--lef", action="append", default=[], help="a LEF besides the kit's cells and SRAMs")
    parser.add_argument("--strip-def", help="revision B's DEF, whose strip revision A's spares keep out of")
    parser.add_argument("--same-as", help="revision A's DEF, whose spares revision B holds in place")
    parser.add_argument("--list", help="TSV file for the list of spares")
    parser.add_argument("--used", action="append", default=[],
                        help="a fix's change report, whose 'spare NAME' lines name the spares that it uses")
    args = parser.parse_args()

    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    lefs = [platform / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    lefs += [platform / "fakeram_256x128.lef", platform / "fakeram_256x64.lef"] + [Path(lef) for lef in args.lef]
    report = Report()
    label = args.name or args.level or Path(args.def_file).stem
    summary = None
    try:
        with open(args.rules, "rb") as handle:
            rules = tomllib.load(handle)
        macros = read_lefs(lefs)
        layout = read_def(args.def_file)
        level_name = args.level or layout.design
        label = args.name or level_name
        if layout.errors:
            shown = [error for error in layout.errors if error]
            report.check(False, f"{label} DEF", f"{len(layout.errors)} unread lines or sections: " + "; ".join(shown[:5]))
            return finish(report, summary)
        if level_name not in rules.get("level", {}):
            report.check(False, f"{label} rules", f"{args.rules} has no level {level_name}")
            return finish(report, summary)
        level = rules["level"][level_name]
        unknown = sorted({component[0] for component in layout.components.values() if component[0] not in macros})
        if unknown:
            report.check(False, f"{label} LEF", f"{len(unknown)} cells in no LEF, first {unknown[0]}")
            return finish(report, summary)
        names, banks, strays = find_spares(layout, rules)
        pins, doubled = pins_of(layout)
        if doubled:
            report.check(False, f"{label} DEF", f"{len(doubled)} pins on two nets, first {doubled[0]}")
            return finish(report, summary)

        if args.used:
            check_used(report, label, names, banks, macros, pins, args.used)
        check_kinds(report, label, rules, names, banks, strays)
        check_counts(report, label, level, banks)
        area, share = check_share(report, label, level, layout, macros, banks)
        worst = check_reach(report, label, level, layout, macros, banks, pins)
        check_ties(report, label, rules, names, banks, macros, pins)
        check_fixed(report, label, banks)
        check_loads(report, label, layout, banks, macros, pins)
        check_scan_isolation(report, label, layout, banks, macros, pins)
        if args.strip_def:
            check_strip(report, label, banks, macros, args.strip_def)
        if args.same_as:
            check_same(report, label, rules, banks, args.same_as)
        if args.list:
            write_list(args.list, banks)
        cells = sum(len(members) for members in banks.values())
        left = sum(1 for members in banks.values() for spare in members.values() if not spare.used)
        summary = (label, len(banks), cells, left, area, share, worst)
    except (OSError, KeyError, ValueError, TypeError, tomllib.TOMLDecodeError) as error:
        report.check(False, f"{label} inputs", f"{type(error).__name__}: {error}")
    return finish(report, summary)


def finish(report, summary):
    if summary:
        print(f"{'level':<14} {'banks':>6} {'spares':>7} {'left':>5} {'area (um2)':>11} {'share (%)':>10} {'worst reach (um)':>17}")
        print(f"{summary[0]:<14} {summary[1]:>6} {summary[2]:>7} {summary[3]:>5} {summary[4]:>11.1f} {summary[5]:>10.2f} {summary[6]:>17.2f}")
    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
