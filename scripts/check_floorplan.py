#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
from pathlib import Path

SPARE_PREFIX = "spare_"

TOP_LAYER = {"plp_slice": 5, "plp_top": 7, "plp_top_b": 7}
SETTINGS = {"plp_slice": "flow/plp_slice/setup.tcl", "plp_top": "flow/plp_top/setup.tcl",
            "plp_top_b": "flow/plp_top/setup.tcl"}
REVISION_A = {"plp_top_b": "plp_top"}      # the layout whose strip a revision cedes
SLICE_CHAINS = 16
TOP_CHAINS = range(64, 72)
MAX_CHANNEL_UM = 12.0
CORRIDOR_TOLERANCE_UM = 0.1
UTILIZATION_TOLERANCE = 0.01
SLICE_UTILIZATION = 0.53           # the fixed outline holds release 1.4's netlist at this share
MAX_SLVT_SHARE = 0.32


# READERS

def read_def(path):
    text = Path(path).read_text()
    design = {"units": 1000.0, "components": {}, "pins": {}, "nets": {}, "blockages": [],
              "special_layers": set(), "rows": []}
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    units = design["units"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) / units for v in die.groups())

    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        x, y, count, step = (int(v) for v in row.groups())
        design["rows"].append((x / units, y / units, (x + count * step) / units, step / units))

    for entry in section(text, "COMPONENTS"):
        fields = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if fields:
            name, master, status, x, y, orient = fields.groups()
            design["components"][unescape(name)] = (master, int(x) / units, int(y) / units, orient, status)

    for entry in section(text, "PINS"):
        name = re.match(r"-\s+(\S+)", entry).group(1)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        design["pins"][unescape(name)] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    for entry in section(text, "NETS"):
        name = unescape(re.match(r"-\s+(\S+)", entry).group(1))
        design["nets"][name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]

    for entry in section(text, "BLOCKAGES"):
        if entry.startswith("- PLACEMENT"):
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            design["blockages"].append(tuple(int(v) / units for v in rect.groups()))

    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    if special:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", special.group(0)))
    nets = re.search(r"^NETS \d+ ;.*?^END NETS", text, re.S | re.M)
    design["wire_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", nets.group(0))) if nets else set()
    return design


def section(text, name):
    body = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not body:
        return []
    return [entry.strip() for entry in re.split(r"(?m)^\s*(?=- )", body.group(1)) if entry.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        for macro, width, height in re.findall(r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", Path(path).read_text(), re.S | re.M):
            sizes[macro] = (float(width), float(height))
    return sizes


def read_settings(path):
    settings = {}
    for name, value in re.findall(r"^set (\w+) (\S+)", Path(path).read_text(), re.M):
        settings[name] = value.strip("{}\"")
    return settings


def read_slice_edges(interface):
    text = Path(interface).read_text()
    table = text[text.index(".. list-table:: Ports of plp_slice"):]
    table = table[:table.index("\n\n", table.index("* - port"))]
    edges = {}
    for row in re.split(r"\n\s*\* - ", table)[2:]:
        cells = [cell.strip() for cell in re.split(r"\n\s*-[ \t]*", row)]
        for name in re.findall(r"``([^`]+)``", cells[0]):
            edges[name] = cells[3]
    return edges


# GEOMETRY

def bbox(design, sizes, name):
    master, x, y, orient, _ = design["components"][name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def contains(outer, inner):
    return outer[0] <= inner[0] + 1e-3 and outer[1] <= inner[1] + 1e-3 and outer[2] >= inner[2] - 1e-3 and outer[3] >= inner[3] - 1e-3


def side(design, pin):
    x0, y0, x1, y1 = design["die"]
    place = design["pins"][pin]
    if place["x"] is None:
        return None
    distances = {"south": abs(place["y"] - y0), "north": abs(place["y"] - y1),
                 "west": abs(place["x"] - x0), "east": abs(place["x"] - x1)}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] < 0.5 else None


def edge_order(design, pins, edge):
    key = "x" if edge in ("south", "north") else "y"
    return sorted(pins, key=lambda pin: design["pins"][pin][key])


def bits(name, width):
    return [f"{name}[{i}]" for i in range(width)]


def base(name):
    return name.split("[")[0]


# CHECKS

class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, name, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def check_layers(report, level, design, settings):
    highest = int(settings["signal_layers"].split("-M")[-1])
    report.check(highest == TOP_LAYER[level], f"{level} routing layers",
                 f"signal layers {settings['signal_layers']}, clock layers {settings['clock_layers']}")
    signal = {pin["layer"] for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND")}
    supply = {pin["layer"] for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")}
    used = {int(layer[1:]) for layer in signal | design["special_layers"] | design["wire_layers"] if layer}
    report.check(max(used) <= TOP_LAYER[level], f"{level} layers in use",
                 f"pins on {sorted(signal)}, wires up to M{max(used)}")
    report.check(supply == {f"M{TOP_LAYER[level]}"}, f"{level} supply pins", f"on {sorted(supply)}")


def check_slvt(report, level, design):
    cells = [master for master, *_ in design["components"].values()
             if re.search(r"_ASAP7_75t_(L|R|SL)$", master) and not re.match(r"(TAPCELL|FILLER|DECAP)", master)]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = slvt / len(cells) if cells else 1.0
    report.check(bool(cells) and share <= MAX_SLVT_SHARE, f"{level} SLVT share",
                 f"{slvt} of {len(cells)} cells, {100 * share:.1f}% (at most {100 * MAX_SLVT_SHARE:.0f}%)")


def check_keep_outs(report, level, design, sizes, sram_master, halo):
    srams = [name for name, comp in design["components"].items() if comp[0] == sram_master]
    faults = []
    for sram in srams:
        box = bbox(design, sizes, sram)
        zone = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        if not any(contains(blockage, zone) for blockage in design["blockages"]):
            faults.append(f"{sram} has no keep-out of {halo} um")
        for name, comp in design["components"].items():
            if comp[0] in sizes and not comp[0].startswith(("fakeram", "plp_")) and overlaps(bbox(design, sizes, name), zone):
                faults.append(f"{name} inside the keep-out of {sram}")
                break
    report.check(srams and not faults, f"{level} SRAM keep-outs",
                 "; ".join(faults[:5]) or f"{len(srams)} SRAMs with {halo} um free around them")


def check_slice_floorplan(report, design, sizes, settings, netlist):
    synthesized = 0.0
    for master in re.findall(r"^\s*(\w+_ASAP7_75t_\w+|fakeram_\w+)\s+\S+\s*\(", Path(netlist).read_text(), re.M):
        width, height = sizes[master]
        synthesized += width * height
    rows = design["rows"]
    core = (max(row[2] for row in rows) - min(row[0] for row in rows)) * \
        (max(row[1] for row in rows) + 0.27 - min(row[1] for row in rows))
    target = SLICE_UTILIZATION
    placed = sum(sizes[comp[0]][0] * sizes[comp[0]][1] for comp in design["components"].values() if comp[0] in sizes)
    report.check(abs(synthesized / core - target) <= UTILIZATION_TOLERANCE, "plp_slice utilization",
                 f"{100 * synthesized / core:.1f}% of the synthesized area against {100 * target:.0f}%, "
                 f"{100 * placed / core:.1f}% placed (core {core:.0f} um2)")

    srams = sorted((name for name, comp in design["components"].items() if comp[0] == "fakeram_256x128"),
                   key=lambda name: design["components"][name][1])
    width = sizes["fakeram_256x128"][0]
    corridor = float(settings["corridor"])
    faults = []
    if len(srams) != 6:
        faults.append(f"{len(srams)} SRAMs")
    for pair in range(len(srams) // 2):
        west, east = srams[2 * pair], srams[2 * pair + 1]
        if design["components"][west][3] != "FN" or design["components"][east][3] != "N":
            faults.append(f"pair {pair} is {design['components'][west][3]} and {design['components'][east][3]}")
        gap = design["components"][east][1] - design["components"][west][1] - width
        if abs(gap - corridor) > CORRIDOR_TOLERANCE_UM:
            faults.append(f"pair {pair} corridor {gap:.3f} um")
        indices = sorted(int(re.search(r"\[(\d)\]", name).group(1)) for name in (west, east))
        if indices != [2 * pair, 2 * pair + 1]:
            faults.append(f"pair {pair} holds SRAMs {indices}")
    report.check(not faults, "plp_slice SRAM pairs",
                 "; ".join(faults) or f"three facing pairs (FN, N) with {corridor} um corridors")


def check_slice_pins(report, design, interface):
    expected = read_slice_edges(interface)
    faults = []
    edges = {}
    for pin, place in design["pins"].items():
        if place["use"] in ("POWER", "GROUND"):
            continue
        wanted = next((edge for name, edge in expected.items() if fnmatch.fnmatch(base(pin), name)), None)
        found = side(design, pin)
        edges.setdefault(found, []).append(pin)
        if wanted != found:
            faults.append(f"{pin} on {found}, not {wanted}")
    for edge, pins in edges.items():
        order = edge_order(design, pins, edge)
        for bus in {base(pin) for pin in pins}:
            indices = [int(pin[len(bus) + 1:-1]) for pin in order if base(pin) == bus and "[" in pin]
            if indices != sorted(indices):
                faults.append(f"{bus} out of bit order on the {edge} edge")
    south = edge_order(design, edges.get("south", []), "south")
    spans = {bus: [i for i, pin in enumerate(south) if base(pin) == bus] for bus in ("hw_word", "pg_word", "rp_word")}
    if not (max(spans["hw_word"]) < min(spans["pg_word"]) and max(spans["pg_word"]) < min(spans["rp_word"])):
        faults.append("stream words not in the order host, program, replay")
    middle = (design["die"][0] + design["die"][2]) / 2
    if abs(design["pins"]["clk"]["x"] - middle) > 1.0:
        faults.append(f"clk at {design['pins']['clk']['x']:.2f} um, middle {middle:.2f} um")
    report.check(not faults, "plp_slice pin sides and order",
                 "; ".join(faults[:8]) or f"{sum(len(p) for p in edges.values())} pins on the edges of the slice table")


def top_pin_order():
    south = []
    for word in range(4):
        for stream in ("hw_tdata", "pg_tdata", "rp_tdata"):
            for lane in range(4):
                south += [f"{stream}[{128 * lane + 32 * word + k}]" for k in range(32)]
    south += bits("hw_tuser", 16) + ["hw_tvalid", "hw_tlast", "hw_tready", "rp_tvalid", "rp_tlast", "rp_tready"]
    south += bits("pg_tdest", 6) + bits("pg_tuser", 2) + ["pg_tvalid", "pg_tlast"] + bits("die_busy", 64)
    north = [port for chain in range(72) for port in (f"scan_in[{chain}]", f"scan_out[{chain}]")]
    east = ["pm_holdup"] + bits("pm_budget", 24) + ["pm_flushing", "pm_done", "pm_short"] + bits("pm_remaining", 24)
    west = ["clk", "rst_n", "scan_en", "ring_clk", "ring_rst_n"] + bits("ring_in_data", 16) + ["ring_in_valid"] \
        + bits("ring_out_data", 16) + ["ring_out_valid"]
    return {"south": south, "north": north, "east": east, "west": west}


def east_column(design, sizes, settings):
    srams = [name for name, comp in design["components"].items() if comp[0] == "fakeram_256x64"]
    column_x = min(design["components"][name][1] for name in srams) - float(settings["sram_halo"])
    sram_area = sum(sizes["fakeram_256x64"][0] * sizes["fakeram_256x64"][1] for _ in srams)
    return column_x, sram_area


def planned_strip(design, sizes, settings):
    x0, y0, x1, y1 = design["die"]
    column_x, sram_area = east_column(design, sizes, settings)
    return float(settings["revision_b_share"]) * ((x1 - column_x) * (y1 - y0) - sram_area) / (y1 - y0)


def check_strip(report, level, design, reference, sizes, settings):
    strip = planned_strip(reference, sizes, settings)
    site = min(row[3] for row in reference["rows"])
    ceded = reference["die"][2] - design["die"][2]
    column_x, _ = east_column(design, sizes, settings)
    column_a, _ = east_column(reference, sizes, settings)
    faults = []
    if design["die"][:2] != reference["die"][:2] or design["die"][3] != reference["die"][3]:
        faults.append(f"die {design['die']} against revision A's {reference['die']} beyond the east edge")
    if not strip - 1e-3 <= ceded < strip + site - 1e-3:
        faults.append(f"{ceded:.3f} um ceded, not {strip:.3f} um rounded up to whole {site} um sites")
    if abs(column_x - column_a) > 1e-3:
        faults.append(f"east column starts at {column_x:.3f} um, in revision A at {column_a:.3f} um")
    report.check(not faults, f"{level} strip",
                 "; ".join(faults) or f"die {reference['die'][2]:.3f} to {design['die'][2]:.3f} um, {ceded:.3f} um "
                 f"({round(ceded / site)} sites) ceded for a tenth of revision A's column, {strip:.3f} um, "
                 f"east column {design['die'][2] - column_x:.3f} um")


def check_top_floorplan(report, level, design, sizes, settings, reference):
    slices = sorted((name for name, comp in design["components"].items() if comp[0] == "plp_slice"),
                    key=lambda name: design["components"][name][1])
    srams = [name for name, comp in design["components"].items() if comp[0] == "fakeram_256x64"]
    orientations = {name: design["components"][name][3] for name in slices + srams}
    report.check(len(slices) == 4 and len(srams) == 2
                 and all(orientations[name] == "N" for name in slices)
                 and all(orientations[name] == "FN" for name in srams),
                 f"{level} macro orientation", ", ".join(f"{name} {orient}" for name, orient in orientations.items()))

    column_x, _ = east_column(design, sizes, settings)
    edges = [bbox(design, sizes, name) for name in slices]
    channels = [edges[i + 1][0] - edges[i][2] for i in range(len(edges) - 1)] + [column_x - edges[-1][2]]
    report.check(all(0 < width <= MAX_CHANNEL_UM + 0.06 for width in channels), f"{level} channels",
                 ", ".join(f"{width:.3f}" for width in channels) + f" um (at most {MAX_CHANNEL_UM})")

    # The strip is measured on revision A's layout, so a narrowed revision
    # keeps its south and north pins west of the edge that A planned for it.
    strip = planned_strip(reference or design, sizes, settings)
    boundary = (reference or design)["die"][2] - strip
    if reference:
        check_strip(report, level, design, reference, sizes, settings)
    expected = top_pin_order()
    faults = []
    easternmost = 0.0
    for edge, wanted in expected.items():
        found = [pin for pin in design["pins"] if side(design, pin) == edge and design["pins"][pin]["use"] not in ("POWER", "GROUND")]
        order = edge_order(design, found, edge)
        if sorted(order) != sorted(wanted):
            missing = sorted(set(wanted) - set(order))[:3]
            extra = sorted(set(order) - set(wanted))[:3]
            faults.append(f"{edge} edge holds other pins (missing {missing}, extra {extra})")
        elif edge != "west" and order != wanted:
            first = next(i for i, (found_pin, wanted_pin) in enumerate(zip(order, wanted)) if found_pin != wanted_pin)
            faults.append(f"{edge} edge out of order at pin {first}: {order[first]} where {wanted[first]} belongs")
        if edge in ("south", "north"):
            beyond = [pin for pin in order if design["pins"][pin]["x"] > boundary]
            easternmost = max([easternmost] + [design["pins"][pin]["x"] for pin in order])
            if beyond:
                faults.append(f"{len(beyond)} {edge} pins in the revision B strip, first {beyond[0]}")
    report.check(not faults, f"{level} pin sides and order",
                 "; ".join(faults) or f"as the pin order table, east edge at {design['die'][2]:.3f} um, "
                 f"south and north pins up to {easternmost:.3f} um, west of {boundary:.3f} um")


def check_scan(report, level, design, settings):
    drivers = {}
    loads = {}
    sources = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            loads.setdefault(net, []).append((inst, pin))
            if inst != "PIN":
                drivers[(inst, pin)] = net
                if pin in ("Y", "GCLK"):
                    sources[net] = inst

    def reach(net, seen=None):
        found = []
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                found.append(("PIN", pin))
                continue
            master = design["components"].get(inst, ("",))[0]
            if master.startswith(("BUF", "HB", "INV")) and pin == "A":
                found += reach(drivers.get((inst, "Y")))
            elif master.startswith("SDF") and pin == "SI":
                found.append((inst, pin))
        return found

    def clock_source(inst):
        net = drivers.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for inst, pin in loads.get(net, []) if inst == "PIN"]
            if ports:
                return ports[0]
            driver = sources.get(net)
            if driver is None:
                return None
            master = design["components"][driver][0]
            net = drivers.get((driver, "CLK" if master.startswith("ICG") else "A"))
        return None

    chains = list(range(SLICE_CHAINS)) if level == "plp_slice" else list(TOP_CHAINS)
    sync = settings["sync_first_stages"].split()
    on_chain = {}
    faults = []
    for chain in chains:
        net = next((n for n, conns in design["nets"].items() if ("PIN", f"scan_in[{chain}]") in conns), None)
        flops = []
        while net is not None:
            reached = reach(net)
            if ("PIN", f"scan_out[{chain}]") in reached:
                break
            nexts = [inst for inst, pin in reached if pin == "SI"]
            if len(nexts) != 1 or nexts[0] in on_chain or len(flops) > 100000:
                faults.append(f"chain {chain} broken after {len(flops)} flops")
                flops = []
                break
            flops.append(nexts[0])
            on_chain[nexts[0]] = chain
            net = drivers.get((nexts[0], "QN"))
        if flops and any(fnmatch.fnmatch(flops[-1], pattern) for pattern in sync):
            faults.append(f"chain {chain} ends on {flops[-1]}")
        if flops and level != "plp_slice":
            domains = {clock_source(flop) for flop in flops}
            if (chain == int(settings["ring_chain"])) != (domains == {"ring_clk"}):
                faults.append(f"chain {chain} holds flops of {sorted(str(d) for d in domains)}")
    # The spare banks' scan flops stay off every chain (make check-spares)
    scan_flops = [name for name, comp in design["components"].items()
                  if comp[0].startswith("SDF") and not name.startswith(SPARE_PREFIX)]
    plain = [name for name, comp in design["components"].items() if re.match(r"DFF[HL]Q", comp[0])]
    missing = [flop for flop in scan_flops if flop not in on_chain]
    if missing:
        faults.append(f"{len(missing)} scan flops off every chain, first {missing[0]}")
    if plain:
        faults.append(f"{len(plain)} flops without scan, first {plain[0]}")
    lengths = [sum(1 for c in on_chain.values() if c == chain) for chain in chains]
    report.check(not faults, f"{level} scan chains",
                 "; ".join(faults[:6]) or f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops")


def main():
    parser = argparse.ArgumentParser(description="Checks the placed layouts against the floorplan and scan targets.")
    parser.add_argument("build", help="folder with plp_slice/, plp_top/ and plp_top_b/, as the layout flow leaves them")
    parser.add_argument("--stage", default="6_placed", help="database stage whose DEF is checked")
    parser.add_argument("--slice-netlist", default="build/synth/plp_slice/synth.v")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--levels", default="plp_slice,plp_top",
                        help="levels to check, with commas between them (plp_top_b is read beside plp_top)")
    args = parser.parse_args()
    levels = args.levels.split(",")

    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    build = Path(args.build)
    report = Report()
    try:
        lefs = [platform / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
        lefs += [platform / "fakeram_256x128.lef", platform / "fakeram_256x64.lef"]
        if any(level != "plp_slice" for level in levels):
            lefs.append(build / "plp_slice/views/plp_slice.lef")
        sizes = read_lef_sizes(lefs)
        for level in levels:
            design = read_def(build / level / f"{args.stage}.def")
            settings = read_settings(SETTINGS[level])
            check_layers(report, level, design, settings)
            check_slvt(report, level, design)
            check_keep_outs(report, level, design, sizes, settings["sram_master"], float(settings["sram_halo"]))
            if level == "plp_slice":
                check_slice_floorplan(report, design, sizes, settings, args.slice_netlist)
                check_slice_pins(report, design, args.interface)
            else:
                reference = read_def(build / REVISION_A[level] / f"{args.stage}.def") if level in REVISION_A else None
                check_top_floorplan(report, level, design, sizes, settings, reference)
            check_scan(report, level, design, settings)
    except (OSError, KeyError, ValueError, AttributeError) as error:
        report.check(False, "inputs", f"{type(error).__name__}: {error}")
    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
