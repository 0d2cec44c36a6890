#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# The layers that the block routes or feeds its grid on, each of which the abstract must block whole.
BLOCK_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
TOLERANCE = 0.0015  # um; pin_order.txt gives centres to 1 nm


def fail(message):
    print(f"handoff_pin_check: {message}", file=sys.stderr)
    sys.exit(2)


# PIN ORDER
def read_pin_order(path):
    if not path.is_file():
        fail(f"no {path}")
    die = None
    edge = None
    counts = {}
    shapes = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields or line.startswith("#") or fields[0] == "order":
            continue
        if fields[0] == "die" and len(fields) == 5:
            die = tuple(float(value) for value in fields[1:])
            continue
        found = re.match(r"edge (north|east|south|west), .*, (\d+) pins$", line)
        if found:
            edge = found[1]
            counts[edge] = int(found[2])
            continue
        if edge and len(fields) == 6 and fields[0].isdigit():
            try:
                shapes.append((fields[1], fields[2], edge, fields[3], float(fields[4]), float(fields[5])))
                continue
            except ValueError:
                pass
        fail(f"{path} line {number} is not understood: {line}")
    if die is None or sorted(counts) != sorted(["north", "east", "south", "west"]):
        fail(f"{path} lacks the die line or an edge")
    for name, count in counts.items():
        if count != sum(1 for shape in shapes if shape[2] == name):
            fail(f"{path} says {count} pins on the {name} edge and lists another number")
    return die, shapes


# ABSTRACT
def read_lef(path):
    if not path.is_file():
        fail(f"no {path}")
    text = re.sub(r"#[^\n]*", "", path.read_text())
    macros = re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S)
    if len(macros) != 1:
        fail(f"{path} holds {len(macros)} macros, not one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    if not size:
        fail(f"{path} gives {name} no SIZE")
    if origin and (float(origin[1]), float(origin[2])) != (0.0, 0.0):
        fail(f"{path} gives {name} an origin off 0 0")
    width, height = float(size[1]), float(size[2])

    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"^\s*DIRECTION\s+(\w+)\s*;", pin_body, re.M)
        use = re.search(r"^\s*USE\s+(\w+)\s*;", pin_body, re.M)
        if not direction or not use:
            fail(f"{path} gives pin {pin} no DIRECTION or USE")
        kind = use[1].lower() if use[1] in ("POWER", "GROUND") else direction[1].lower()
        rects = []
        for port in re.findall(r"^\s*PORT\s*\n(.*?)^\s*END\s*$", pin_body, re.M | re.S):
            layer = None
            for statement in port.split(";"):
                words = statement.split()
                if not words:
                    continue
                if words[0] == "LAYER" and len(words) == 2:
                    layer = words[1]
                elif words[0] == "RECT" and len(words) == 5 and layer:
                    rects.append((layer, *(float(value) for value in words[1:])))
                else:
                    fail(f"{path}, pin {pin}: a port statement is not understood: {statement.strip()}")
        if not rects:
            fail(f"{path} gives pin {pin} no shape")
        pins[pin] = (kind, rects)

    obstructions = {}
    found = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", body, re.M | re.S)
    if found:
        layer = None
        for statement in found[1].split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 5 and layer:
                obstructions.setdefault(layer, []).append(tuple(float(value) for value in words[1:]))
            else:
                fail(f"{path}: an obstruction statement is not understood: {statement.strip()}")
    return name, width, height, pins, obstructions


def layer_order(layer):
    return BLOCK_LAYERS.index(layer) if layer in BLOCK_LAYERS else len(BLOCK_LAYERS)


def edge_of(rect, width, height):
    x0, y0, x1, y1 = rect
    if y1 >= height:
        return "north"
    if y0 <= 0:
        return "south"
    if x0 <= 0:
        return "west"
    if x1 >= width:
        return "east"
    return "inside"


def main():
    parser = argparse.ArgumentParser(description="The block abstract's pins against the committed pin order.")
    parser.add_argument("lef", type=Path)
    parser.add_argument("pin_order", type=Path)
    options = parser.parse_args()

    die, expected = read_pin_order(options.pin_order)
    name, width, height, pins, obstructions = read_lef(options.lef)
    problems = []

    if abs(die[2] - die[0] - width) > TOLERANCE or abs(die[3] - die[1] - height) > TOLERANCE:
        problems.append(f"the abstract is {width} x {height} um and the pin order's die {die}")

    # PINS
    found = []
    for pin, (kind, rects) in pins.items():
        for layer, *rect in rects:
            x = (rect[0] + rect[2]) / 2 + die[0]
            y = (rect[1] + rect[3]) / 2 + die[1]
            found.append((pin, kind, edge_of(rect, width, height), layer, x, y))
    unmatched = list(expected)
    extra = []
    for shape in found:
        match = next((index for index, other in enumerate(unmatched) if other[:4] == shape[:4]
                      and abs(other[4] - shape[4]) <= TOLERANCE and abs(other[5] - shape[5]) <= TOLERANCE), None)
        if match is None:
            extra.append(shape)
        else:
            unmatched.pop(match)
    for pin, kind, edge, layer, x, y in extra:
        problems.append(f"the abstract has {pin} ({kind}) on the {edge} edge on {layer} at ({x:.3f}, {y:.3f}), "
                        f"which the pin order does not list")
    for pin, kind, edge, layer, x, y in unmatched:
        problems.append(f"the pin order has {pin} ({kind}) on the {edge} edge on {layer} at ({x:.3f}, {y:.3f}), "
                        f"which the abstract lacks")

    # OBSTRUCTIONS
    for layer in BLOCK_LAYERS:
        whole = any(x0 <= 0 and y0 <= 0 and x1 >= width and y1 >= height for x0, y0, x1, y1 in obstructions.get(layer, []))
        if not whole:
            problems.append(f"the abstract does not block {layer} over the whole outline")

    edges = Counter(shape[2] for shape in found)
    print(f"{options.lef.name}: macro {name}, {width} x {height} um, {len(pins)} pins with {len(found)} shapes "
          f"(north {edges['north']}, east {edges['east']}, south {edges['south']}, west {edges['west']}), "
          f"obstructions on {', '.join(sorted(obstructions, key=layer_order))}")
    supply = Counter(shape[0] for shape in found if shape[1] in ("power", "ground"))
    print(f"supply ports: {', '.join(f'{net} {count}' for net, count in sorted(supply.items()))}")
    if problems:
        print(f"FAIL: {len(problems)} differences against {options.pin_order}")
        for problem in problems[:40]:
            print(f"  {problem}")
        sys.exit(1)
    print(f"PASS: every pin shape on its edge, layer and centre as in {options.pin_order}, and "
          f"{', '.join(BLOCK_LAYERS)} blocked over the outline")


if __name__ == "__main__":
    main()
