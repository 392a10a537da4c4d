#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import random
import re
import shlex
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

SLICE_MODULE = "plp_slice"
TOP_MODULE = "plp_top"
SLICE_CHAINS = 16
TOP_CHAINS = 72
RING_CHAIN = 71
CHECKED_BITS = 64
FLAVOURS = ("L", "R", "SL")

TOKEN = re.compile(r"""
    (?P<space>\s+) | (?P<comment>//[^\n]*|/\*.*?\*/) | (?P<attribute>\(\*.*?\*\)) |
    (?P<escaped>\\\S+) | (?P<constant>\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+) | (?P<number>\d+) |
    (?P<name>[A-Za-z_][A-Za-z0-9_$]*) | (?P<symbol>[()\[\]{}:;,.=#])
""", re.VERBOSE | re.DOTALL)


class ChainError(Exception):
    pass


# NETLIST READER
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name -> (direction, msb, lsb)
        self.widths = {}         # bus name -> (msb, lsb)
        self.instances = {}      # name -> (cell, {pin: [bits, msb first]})
        self.aliases = {}        # bit -> bit, from assign statements

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield value


def read_netlist(path):
    stream = list(tokens(Path(path).read_text()))
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        value = stream[position]
        position += 1
        if expected is not None and value != expected:
            raise ChainError(f"{path}: expected '{expected}', found '{value}'")
        return value

    def peek():
        return stream[position]

    def expression(module):
        if peek() == "{":
            take("{")
            bits = []
            while True:
                bits.extend(expression(module))
                if take() == "}":
                    return bits
        name = take()
        if "'" in name:
            width = int(name.split("'")[0])
            return [f"const:{name}"] * width
        if peek() == "[":
            take("[")
            high = int(take())
            if peek() == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    while position < len(stream):
        if take() != "module":
            continue
        module = Module(take())
        while take() != ";":
            pass
        while peek() != "endmodule":
            word = take()
            if word in ("input", "output", "inout", "wire"):
                msb = lsb = None
                if peek() == "[":
                    take("[")
                    msb = int(take())
                    take(":")
                    lsb = int(take())
                    take("]")
                while True:
                    name = take()
                    if msb is not None:
                        module.widths[name] = (msb, lsb)
                    if word != "wire":
                        module.ports[name] = (word, msb, lsb)
                    if take() == ";":
                        break
            elif word == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                for target, source in zip(left, right):
                    module.aliases[target] = source
            else:
                cell = word
                if peek() == "#":
                    raise ChainError(f"{path}: parameters on {cell} are not read")
                instance = take()
                take("(")
                pins = {}
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = expression(module) if peek() != ")" else []
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances[instance] = (cell, pins)
        take("endmodule")
        modules[module.name] = module
    return modules


# CHAIN TRACE
class Connectivity:
    """Loads of each net of one module, with assign aliases resolved."""

    def __init__(self, module, submodules):
        self.module = module
        self.root = {}
        self.loads = defaultdict(list)
        self.drivers = {}
        for instance, (cell, pins) in module.instances.items():
            for pin, bits in pins.items():
                for offset, bit in enumerate(bits):
                    name = self.net(bit)
                    if cell in submodules:
                        direction, msb, lsb = submodules[cell].ports[pin]
                        if msb is not None:
                            index = msb - offset if msb >= lsb else msb + offset
                            pin_bit = f"{pin}[{index}]"
                        else:
                            pin_bit = pin
                        if direction == "input":
                            self.loads[name].append((instance, pin_bit))
                        else:
                            self.drivers[(instance, pin_bit)] = name
                    elif pin in ("A", "SI"):
                        self.loads[name].append((instance, pin))
                    elif pin in ("Y", "QN"):
                        self.drivers[(instance, pin)] = name
        self.output_bits = {}
        for port, (direction, msb, lsb) in module.ports.items():
            if direction == "output":
                for bit in module.bits(port):
                    self.output_bits.setdefault(self.net(bit), []).append(bit)

    def net(self, bit):
        seen = set()
        while bit in self.module.aliases and bit not in seen:
            seen.add(bit)
            bit = self.module.aliases[bit]
        return bit

    def next_elements(self, net, submodules):
        """Scan flops, submodule pins and output ports fed by a net, through buffers and inverters."""
        found = []
        pending = [(net, 0)]
        visited = set()
        while pending:
            current, inversions = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            for bit in self.output_bits.get(current, []):
                found.append(("port", bit, inversions))
            for instance, pin in self.loads.get(current, []):
                cell = self.module.instances[instance][0]
                if cell in submodules:
                    if pin.startswith("scan_in["):
                        found.append(("sub", (instance, pin), inversions))
                elif pin == "SI" and cell.startswith("SDF"):
                    found.append(("flop", instance, inversions))
                elif pin == "A" and re.match(r"(BUF|HB)", cell):
                    pending.append((self.drivers.get((instance, "Y")), inversions))
                elif pin == "A" and cell.startswith("INV"):
                    pending.append((self.drivers.get((instance, "Y")), inversions + 1))
        return found


def trace(level, modules, connectivity, start_bit, end_bit, prefix=""):
    """Flops of the chain from an input port bit to an output port bit, and its inversions."""
    module = modules[level]
    links = connectivity[level]
    flops = []
    inversions = 0
    net = links.net(start_bit)
    while True:
        found = [element for element in links.next_elements(net, modules) if element[0] != "port" or element[1] == end_bit]
        if not found:
            raise ChainError(f"{prefix}{start_bit}: chain stops after {len(flops)} flops at net {net}")
        if len(found) > 1:
            raise ChainError(f"{prefix}{start_bit}: chain branches after {len(flops)} flops at net {net}")
        kind, target, path_inversions = found[0]
        inversions += path_inversions
        if kind == "port":
            return flops, inversions
        if kind == "flop":
            flops.append(prefix + target)
            inversions += 1
            if len(flops) > 100000:
                raise ChainError(f"{prefix}{start_bit}: chain loops")
            net = links.drivers.get((target, "QN"))
            if net is None:
                raise ChainError(f"{prefix}{start_bit}: {target} drives nothing")
            continue
        instance, pin_bit = target
        cell = module.instances[instance][0]
        exit_bit = pin_bit.replace("scan_in", "scan_out")
        inner_flops, inner_inversions = trace(cell, modules, connectivity, pin_bit, exit_bit, f"{prefix}{instance}/")
        flops.extend(inner_flops)
        inversions += inner_inversions
        net = links.drivers.get((instance, exit_bit))
        if net is None:
            raise ChainError(f"{prefix}{instance}/{exit_bit} drives nothing")


# The spare banks' scan flops stay off every chain (make check-spares)
# until a fix uses one, which then joins a chain: its scan input is off the
# bank's low tie.
def scan_flop_count(modules, level):
    count = 0
    for name, (cell, pins) in modules[level].instances.items():
        spare = name.startswith("spare_")
        scan_in = pins.get("SI", [])
        tied = len(scan_in) == 1 and re.fullmatch(r"spare_b\d+_low", scan_in[0])
        if cell.startswith("SDF") and not (spare and tied):
            count += 1
        elif cell in modules:
            count += scan_flop_count(modules, cell)
    return count


# CELL MODELS
# The kit ships behavioural models of its RVT cells alone. The other two
# flavours are the same functions, so each module is written once for every
# flavour suffix, and each primitive, which every file repeats, only once.
def write_cell_models(cell_dir, target):
    blocks = re.compile(r"^(primitive|module)\s+(\w+).*?^end\1\b", re.MULTILINE | re.DOTALL)
    primitives = {}
    modules = {}
    for path in sorted(Path(cell_dir).glob("asap7sc7p5t_*.v")):
        for match in blocks.finditer(path.read_text()):
            kind, name = match.group(1), match.group(2)
            table = primitives if kind == "primitive" else modules
            table.setdefault(name, match.group())
    with open(target, "w") as output:
        output.write("`timescale 1ns/1ps\n")
        for text in primitives.values():
            output.write(text + "\n")
        for name, text in modules.items():
            for flavour in FLAVOURS:
                output.write(text.replace(name, name.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")) + "\n")
    return len(modules)


# TESTBENCH
def write_testbench(path, module, chains, phases):
    ports = []
    for port, (direction, msb, lsb) in module.ports.items():
        if port in ("scan_in", "scan_out"):
            ports.append(f".{port}({port})")
        elif port in ("clk", "ring_clk"):
            ports.append(f".{port}({port})")
        elif port == "scan_en":
            ports.append(".scan_en(1'b1)")
        elif direction == "input":
            ports.append(f".{port}('0)")
        else:
            ports.append(f".{port}()")

    lines = [
        "`timescale 1ns/1ps",
        "module scan_tb;",
        f"  logic clk = 1'b0;",
        f"  logic ring_clk = 1'b0;",
        f"  logic [{chains - 1}:0] scan_in = '0;",
        f"  wire [{chains - 1}:0] scan_out;",
        "  integer log;",
        "",
        f"  {module.name} dut (",
        "    " + ",\n    ".join(ports),
        "  );",
        "",
    ]
    for phase, clock, cycles, pattern in phases:
        lines.append(f"  logic [{chains - 1}:0] {phase}_pattern [0:{cycles}];")
    lines += ["", "  initial begin", '    log = $fopen("shift.log", "w");']
    for phase, clock, cycles, pattern in phases:
        lines += [
            f'    $readmemb("{pattern}", {phase}_pattern);',
            f"    scan_in = {phase}_pattern[0];",
            f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
            f"      #5 {clock} = 1'b1;",
            f"      #5 {clock} = 1'b0;",
            f'      $fdisplay(log, "{phase} %b", scan_out);',
            f"      scan_in = {phase}_pattern[cycle + 1];",
            "    end",
        ]
    lines += ['    $fdisplay(log, "done");', "    $fclose(log);", "    $finish;", "  end", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


# CHECK OF ONE LEVEL
def check_level(args, level, label, netlists, work):
    work.mkdir(parents=True, exist_ok=True)
    modules = {}
    copies = []
    for netlist in netlists:
        copy = work / Path(netlist).name.replace("final", Path(netlist).parent.name)
        shutil.copyfile(netlist, copy)
        copies.append(copy)
        digest = hashlib.sha256(copy.read_bytes()).hexdigest()[:12]
        print(f"{label}: netlist {netlist} (sha256 {digest})")
        modules.update(read_netlist(copy))
    submodules = {name: module for name, module in modules.items() if name != level}
    connectivity = {name: Connectivity(module, modules) for name, module in modules.items()}

    count = SLICE_CHAINS if level == SLICE_MODULE else TOP_CHAINS
    chains = {}
    failures = []
    for chain in range(count):
        try:
            chains[chain] = trace(level, modules, connectivity, f"scan_in[{chain}]", f"scan_out[{chain}]")
        except ChainError as error:
            failures.append(f"chain {chain}: {error}")

    # Every scan flop is on exactly one chain
    on_chains = [flop for flops, _ in chains.values() for flop in flops]
    if len(set(on_chains)) != len(on_chains):
        failures.append("a flop is on more than one chain")
    total = scan_flop_count(modules, level)
    if not failures and len(on_chains) != total:
        failures.append(f"{total - len(on_chains)} of {total} scan flops are on no chain")

    # No chain ends on a synchronizer's first stage
    for chain, (flops, _) in chains.items():
        if not flops:
            failures.append(f"chain {chain} holds no flop")
        elif any(fnmatch.fnmatchcase(flops[-1], pattern) for pattern in args.sync_first_stage):
            failures.append(f"chain {chain} ends on the synchronizer stage {flops[-1]}")

    if failures:
        return failures, chains, {}

    # Patterns, one phase for each clock
    generator = random.Random(args.seed)
    ring = [RING_CHAIN] if level == TOP_MODULE else []
    phases = []
    for phase, clock, members in (("core", "clk", [c for c in chains if c not in ring]), ("ring", "ring_clk", ring)):
        if not members:
            continue
        cycles = max(len(chains[chain][0]) for chain in members) + CHECKED_BITS
        rows = [[generator.randint(0, 1) if chain in members else 0 for chain in range(count)] for _ in range(cycles + 1)]
        pattern_file = work / f"{phase}.mem"
        pattern_file.write_text("".join("".join(str(row[chain]) for chain in reversed(range(count))) + "\n" for row in rows))
        phases.append((phase, clock, cycles, pattern_file.name, members, rows))

    write_testbench(work / "scan_tb.sv", modules[level], count, [phase[:4] for phase in phases])
    cells = work / "cells.v"
    write_cell_models(args.cells, cells)
    file_list = [cells.resolve()] + [Path(sram).resolve() for sram in args.srams] + [copy.resolve() for copy in copies]
    (work / "files.f").write_text("".join(f"{path}\n" for path in file_list + [(work / "scan_tb.sv").resolve()]))

    # Simulation
    log = work / "shift.log"
    log.unlink(missing_ok=True)
    command = shlex.split(args.simulator) + ["-f", "files.f", "--top", "scan_tb"]
    with open(work / "sim.log", "w") as output:
        result = subprocess.run(command, cwd=work, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        return [f"simulator exited with {result.returncode}, see {work / 'sim.log'}"], chains, {}
    if not log.exists() or log.read_text().splitlines()[-1:] != ["done"]:
        return [f"simulation left no complete shift log, see {work / 'sim.log'}"], chains, {}

    samples = defaultdict(list)
    for line in log.read_text().splitlines()[:-1]:
        phase, bits = line.split()
        samples[phase].append(bits[::-1])

    # Comparison. The sample after cycle i holds the bit shifted in at cycle
    # i + 1 - length, inverted once for every inversion on the way.
    verdicts = {}
    for phase, clock, cycles, _, members, rows in phases:
        observed = samples[phase]
        if len(observed) != cycles:
            failures.append(f"{phase} phase: {len(observed)} of {cycles} samples")
            continue
        for chain in range(count):
            column = [sample[chain] for sample in observed]
            if chain not in members:
                if len(set(column)) > 1:
                    failures.append(f"chain {chain} moved while only {clock} ran")
                continue
            length, inversions = len(chains[chain][0]), chains[chain][1]
            expected = [str(rows[index + 1 - length][chain] ^ (inversions & 1)) for index in range(length - 1, cycles)]
            delivered = column[length - 1:]
            if delivered == expected:
                verdicts[chain] = "pass"
                continue
            bad = sum(1 for got, want in zip(delivered, expected) if got != want)
            unknown = sum(1 for got in delivered if got not in "01")
            verdicts[chain] = "fail"
            failures.append(f"chain {chain} ({clock}): {bad} of {len(expected)} bits differ from the pattern delayed by {length}"
                            + (f", {unknown} unknown" if unknown else ""))
    return failures, chains, verdicts


def report(level, chains, verdicts, count, ring):
    print(f"{level}: chain  length  inversions  clock     last flop  verdict")
    for chain in range(count):
        if chain not in chains:
            print(f"{level}: {chain:5d}  broken")
            continue
        flops, inversions = chains[chain]
        clock = "ring_clk" if chain in ring else "clk"
        print(f"{level}: {chain:5d}  {len(flops):6d}  {inversions:10d}  {clock:8s}  {flops[-1] if flops else '-'}  {verdicts.get(chain, 'not run')}")


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the routed netlists")
    parser.add_argument("--work", required=True)
    parser.add_argument("--slice", required=True)
    parser.add_argument("--top")
    parser.add_argument("--top-level", default=TOP_MODULE, help="name of the top's layout in the report (plp_top or plp_top_b)")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--srams", nargs="+", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--sync-first-stage", nargs="+", default=["*sync*stage1*"])
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    work = Path(args.work)
    levels = [(SLICE_MODULE, SLICE_MODULE, [args.slice], SLICE_CHAINS, [])]
    if args.top:
        levels.append((TOP_MODULE, args.top_level, [args.slice, args.top], TOP_CHAINS, [RING_CHAIN]))

    failed = False
    for module, name, netlists, count, ring in levels:
        try:
            failures, chains, verdicts = check_level(args, module, name, netlists, work / name)
        except (ChainError, OSError, ValueError, IndexError, KeyError) as error:
            failures, chains, verdicts = [f"netlist not read: {error}"], {}, {}
        report(name, chains, verdicts, count, ring)
        for failure in failures:
            print(f"{name}: FAIL {failure}")
        if failures:
            failed = True
        else:
            lengths = [len(flops) for flops, _ in chains.values()]
            print(f"{name}: {count} chains, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}, every chain delivers its pattern")

    print("SCAN SHIFT FAIL" if failed else "SCAN SHIFT PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
