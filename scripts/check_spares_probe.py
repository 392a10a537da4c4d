#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

CHECK = Path(__file__).with_name("check_spares.py")
OUTPUT_PIN = "Y"                       # the output of every spare gate in the kit


# DEF PIECES

def pieces(handle):
    section = None
    statement = []
    for line in handle:
        if section is None:
            tokens = line.split()
            if len(tokens) == 3 and tokens[0] in ("COMPONENTS", "NETS") and tokens[2] == ";":
                section = tokens[0]
                yield "header", section, [line]
            else:
                yield "line", None, [line]
            continue
        if statement:
            statement.append(line)
        elif line.lstrip().startswith("- "):
            statement = [line]
        else:
            if line.split()[:2] == ["END", section]:
                section = None
            yield "line", section, [line]
            continue
        if line.rstrip().endswith(";"):
            yield "statement", section, statement
            statement = []


def statement_name(lines):
    return lines[0].split()[1]


def survey(path):
    banks = set()
    functional = None
    with open(path) as handle:
        for kind, section, lines in pieces(handle):
            if kind != "statement":
                continue
            name = statement_name(lines)
            if section == "COMPONENTS":
                match = re.match(r"spare_(b\d+)_", name)
                if match:
                    banks.add(match.group(1))
            elif functional is None and not name.startswith("spare_"):
                text = "".join(lines)
                connections = text.split("+")[0]
                if "+ USE SIGNAL" in text and "( PIN " not in connections and connections.count("(") >= 2:
                    functional = name
    return sorted(banks), functional


def rewrite(source, target, edit):
    removed = {}
    changes = 0
    with open(source) as handle:
        for kind, section, lines in pieces(handle):
            if kind == "statement":
                result = edit(section, lines)
                if result is not None:
                    changes += 1
                    if not result:
                        removed[section] = removed.get(section, 0) + 1
    with open(source) as handle, open(target, "w") as output:
        for kind, section, lines in pieces(handle):
            if kind == "header":
                count = int(lines[0].split()[1]) - removed.get(section, 0)
                output.write(f"{section} {count} ;\n")
            elif kind == "statement":
                result = edit(section, lines)
                output.writelines(lines if result is None else result)
            else:
                output.writelines(lines)
    return changes, removed


# EDITS

def remove_bank(bank):
    def edit(section, lines):
        name = statement_name(lines)
        if section == "COMPONENTS" and name.startswith(f"spare_{bank}_"):
            return []
        if section == "NETS" and name in (f"spare_{bank}_high", f"spare_{bank}_low"):
            return []
        return None
    return edit


def float_input(net, instance, pin):
    connection = f"( {instance} {pin} )"

    def edit(section, lines):
        if section != "NETS" or statement_name(lines) != net:
            return None
        text = "".join(lines)
        if text.count(connection) != 1:
            return None
        return [text.replace(connection + " ", "").replace(connection, "")]
    return edit


def loosen(instance):
    def edit(section, lines):
        if section != "COMPONENTS" or statement_name(lines) != instance or "+ FIXED" not in lines[0]:
            return None
        return [lines[0].replace("+ FIXED", "+ PLACED")] + lines[1:]
    return edit


def load_output(net, instance, pin):
    def edit(section, lines):
        if section != "NETS" or statement_name(lines) != net:
            return None
        head = lines[0].split(net, 1)
        return [f"{head[0]}{net} ( {instance} {pin} ){head[1]}"] + lines[1:]
    return edit


def run_check(def_file, options):
    result = subprocess.run([sys.executable, str(CHECK), str(def_file)] + options, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description="Shows that the spare check fails on doctored copies of a layout.")
    parser.add_argument("def_file", help="a level's final DEF, which the check passes")
    parser.add_argument("--rules", default="flow/spares.toml")
    parser.add_argument("--level", help="level of the rules (default: the DEF's design)")
    parser.add_argument("--lef", action="append", default=[], help="a LEF besides the kit's cells and SRAMs")
    args = parser.parse_args()
    options = ["--rules", args.rules] + (["--level", args.level] if args.level else [])
    for lef in args.lef:
        options += ["--lef", lef]

    # Original
    failures = 0
    code, output = run_check(args.def_file, options)
    clean = code == 0 and not re.search(r"^FAIL ", output, re.M)
    print(f"{'PASS' if clean else 'FAIL'} original: {args.def_file} exits {code}, "
          f"{len(re.findall(r'^PASS ', output, re.M))} rules pass")
    if not clean:
        print(output)
        return 1

    with open(args.rules, "rb") as handle:
        rules = tomllib.load(handle)
    kinds = {kind["name"]: kind for kind in rules["kind"]}

    def member(kind):
        return kind if kinds[kind]["count"] == 1 else f"{kind}_0"

    banks, functional = survey(args.def_file)
    if not banks or functional is None:
        print(f"FAIL survey: {len(banks)} banks, functional net {functional}")
        return 1
    first, last = banks[0], banks[-1]
    tied_kind, tied_pin = rules["tie"]["high"][0].split("/")
    tied = f"spare_{first}_{member(tied_kind)}"
    fixed = f"spare_{first}_{member(rules['kind'][-1]['name'])}"
    cases = [
        ("counts", f"bank {last} removed, its components and nets spare_{last}_high and spare_{last}_low",
         remove_bank(last)),
        ("tie-off", f"{tied} {tied_pin} taken off spare_{first}_high",
         float_input(f"spare_{first}_high", tied, tied_pin)),
        ("fixed", f"{fixed} PLACED instead of FIXED", loosen(fixed)),
        ("functional load", f"{tied} {OUTPUT_PIN} put on the functional net {functional}",
         load_output(functional, tied, OUTPUT_PIN)),
    ]

    # Doctored copies
    with tempfile.TemporaryDirectory(prefix="spares_probe_") as folder:
        for number, (rule, action, edit) in enumerate(cases):
            copy = Path(folder) / f"case_{number}.def"
            changes, removed = rewrite(args.def_file, copy, edit)
            code, output = run_check(copy, options)
            wanted = re.search(rf"^FAIL \S+ {re.escape(rule)}:.*$", output, re.M)
            passed = changes > 0 and code != 0 and wanted is not None
            failures += not passed
            others = sorted(set(re.findall(r"^FAIL \S+ ([^:]+):", output, re.M)) - {rule})
            edits = f"{changes} {'statement' if changes == 1 else 'statements'} changed" + "".join(
                f", {count} {section.lower()} removed" for section, count in sorted(removed.items()))
            print(f"{'PASS' if passed else 'FAIL'} {rule}: {action} ({edits}); the check exits {code}")
            print(f"    {wanted.group(0) if wanted else 'no FAIL line for ' + rule}")
            if others:
                print(f"    and FAIL {', '.join(others)}")
            copy.unlink()

        # A fix's change report that names a spare left unconnected
        unused = f"spare_{first}_{member(tied_kind)}"
        report = Path(folder) / "eco_changes.txt"
        report.write_text(f"cells_added 0\nspare {unused}\n")
        code, output = run_check(args.def_file, options + ["--used", str(report)])
        wanted = re.search(r"^FAIL \S+ used:.*$", output, re.M)
        passed = code != 0 and wanted is not None
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} used: a change report names {unused}, whose output is on no net; "
              f"the check exits {code}")
        print(f"    {wanted.group(0) if wanted else 'no FAIL line for used'}")
    print(f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
