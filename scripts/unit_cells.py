#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# Synthesis maps every unit on its own and flattens afterwards. The flat netlist keeps the instance path in
# the names of flops, clock gates and macros and of the wires that a unit's logic drives, but other cells
# get bare numbers. Cells joined by unnamed wires therefore form groups, and each group takes the unit of
# its named cells, or else of the named wires it drives, or else of those it reads.
UNIT = re.compile(r"^((?:g_\w+\[\d+\]\.)?u_\w+)\.")
UNNAMED = re.compile(r"^_\d+_$")
DECLARATION = re.compile(r"^(module|input|output|inout|wire)\b")
INSTANCE = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def fail(message):
    sys.exit(f"unit_cells: {message}")


# NETLIST

def statements(text):
    body = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)
    current = []
    index = 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[index:end] + " ")
            index = end
            continue
        if char == ";":
            yield "".join(current).strip()
            current = []
        else:
            current.append(char)
        index += 1
    rest = "".join(current).strip()
    if rest != "endmodule":
        fail(f"netlist does not end with endmodule: {rest[:80]}")


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return re.sub(r"\s+", "", token)


def connections(text, cell):
    pins = {}
    for match in re.finditer(r"\.(\w+)\s*\(", text):
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                fail(f"cell {cell}: unbalanced connection of pin {match.group(1)}")
            if text[index] == "\\":
                while not text[index].isspace():
                    index += 1
                continue
            depth += {"(": 1, ")": -1}.get(text[index], 0)
            index += 1
        expression = text[match.end():index - 1].strip().strip("{}")
        pins[match.group(1)] = [net_name(part) for part in expression.split(",") if part.strip()]
    return pins


def read_netlist(path):
    cells = []
    modules = 0
    for statement in statements(path.read_text()):
        if not statement:
            continue
        if statement.startswith("module"):
            modules += 1
        if DECLARATION.match(statement):
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"cannot read netlist statement: {statement[:120]}")
        kind, name, body = match.groups()
        cells.append((kind, net_name(name), connections(body, name)))
    if modules != 1:
        fail(f"{path} holds {modules} modules, expected one flat module")
    return cells


def unit_of(name):
    match = UNIT.match(name)
    return match.group(1) if match else None


# GROUPS
# Tie cells are shared across the whole block, so their nets join no group.

def groups(cells):
    parent = list(range(len(cells)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    tie_nets = set()
    for kind, _, pins in cells:
        if kind.startswith("sg13g2_tie"):
            tie_nets.update(net for nets in pins.values() for net in nets)
    first = {}
    for index, (kind, _, pins) in enumerate(cells):
        if kind.startswith("RM_"):
            continue
        for nets in pins.values():
            for net in nets:
                if net in tie_nets or not UNNAMED.match(net):
                    continue
                if net in first:
                    parent[root(index)] = root(first[net])
                else:
                    first[net] = index
    return [root(index) for index in range(len(cells))]


def assign(cells, roots):
    named = defaultdict(set)
    driven = defaultdict(Counter)
    read = defaultdict(Counter)
    for index, (kind, name, pins) in enumerate(cells):
        group = roots[index]
        if unit_of(name):
            named[group].add(unit_of(name))
        for pin, nets in pins.items():
            for net in nets:
                if unit_of(net):
                    (driven if pin in OUTPUT_PINS else read)[group][unit_of(net)] += 1

    units = {}
    for group in set(roots):
        if len(named[group]) > 1:
            fail(f"one group of cells holds named cells of {sorted(named[group])}")
        if named[group]:
            units[group] = next(iter(named[group]))
        elif len(driven[group]) > 1:
            fail(f"one group of cells drives wires of {sorted(driven[group])}")
        elif driven[group]:
            units[group] = next(iter(driven[group]))
        elif read[group]:
            units[group] = read[group].most_common(1)[0][0]
        else:
            units[group] = "top level"
    return units


# STATISTICS

def statistics_total(path):
    if not path.is_file():
        fail(f"no {path}")
    text = path.read_text()
    total = re.search(r"^\s*(\d+)\s+\S+\s+cells$", text, re.M)
    if not total:
        fail(f"{path} has no cell count")
    macros = sum(int(count) for count in re.findall(r"^\s*(\d+)\s+\S+\s+RM_\w+$", text, re.M))
    return int(total.group(1)) - macros


# REPORT

def main():
    parser = argparse.ArgumentParser(description="Standard cells of each unit in the flat synthesized netlist.")
    parser.add_argument("netlist", type=Path, nargs="?", default=Path("build/flow/1_synth.v"))
    parser.add_argument("--statistics", type=Path, help="default: reports/synth_stat.txt beside the netlist")
    arguments = parser.parse_args()
    if not arguments.netlist.is_file():
        fail(f"no {arguments.netlist}")
    statistics = arguments.statistics or arguments.netlist.parent / "reports" / "synth_stat.txt"

    cells = read_netlist(arguments.netlist)
    roots = groups(cells)
    units = assign(cells, roots)

    counts = defaultdict(Counter)
    for index, (kind, _, _) in enumerate(cells):
        if kind.startswith("RM_"):
            continue
        unit = units[roots[index]]
        counts[unit]["cells"] += 1
        counts[unit]["flops"] += kind.startswith("sg13g2_df")
        counts[unit]["buffers"] += bool(re.match(r"sg13g2_(buf|dlygate)", kind))

    rows = defaultdict(list)
    for unit, count in counts.items():
        rows[re.sub(r"\[\d+\]", "[*]", unit)].append(count)

    print(f"{'unit':<28}{'instances':>10}{'cells each':>14}{'cells':>9}{'flops':>9}{'buffers':>9}{'without buffers':>17}")
    total = Counter()
    for unit in sorted(rows):
        each = sorted(count["cells"] for count in rows[unit])
        spread = f"{each[0]}" if each[0] == each[-1] else f"{each[0]}-{each[-1]}"
        summed = sum(rows[unit], Counter())
        total.update(summed)
        print(f"{unit:<28}{len(rows[unit]):>10}{spread:>14}{summed['cells']:>9}{summed['flops']:>9}"
              f"{summed['buffers']:>9}{summed['cells'] - summed['buffers']:>17}")
    print(f"{'total':<52}{total['cells']:>9}{total['flops']:>9}{total['buffers']:>9}"
          f"{total['cells'] - total['buffers']:>17}")

    expected = statistics_total(statistics)
    if total["cells"] != expected:
        fail(f"{total['cells']} cells counted, but {statistics} gives {expected} standard cells")


if __name__ == "__main__":
    main()
