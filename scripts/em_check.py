#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

# The sign-off's currents are those of the peak workload, so each is scaled to 1.25 times peak here.
PEAK_FACTOR = 1.25
SHARE = 0.60
BIN = 20.0
TAPS = 5  # TopMetal2 taps on each rail

GEOMETRY = r"""
read_db $::env(EM_DB)
set block [ord::get_db_block]
set out [open $::env(EM_OUT) w]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { format %.4f [expr {double($value) / $::dbu}] }
set id 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set name [$net getName]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        puts $out [join [list wire $name [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \t]
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      lassign [$box getViaXY] x y
      incr id
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        set kind [expr {[$layer getType] eq "CUT" ? "cut" : "wire"}]
        set line [list $kind $name [$layer getName] [um [expr {$x + [$shape xMin]}]] [um [expr {$y + [$shape yMin]}]] \
          [um [expr {$x + [$shape xMax]}]] [um [expr {$y + [$shape yMax]}]]]
        if {$kind eq "cut"} { lappend line $id }
        puts $out [join $line \t]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $out [join [list tap $name [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \t]
      }
    }
  }
  # A macro's supply pins carry grid current between its vias, so they count as wires. A cell's pins are its own.
  foreach iterm [$net getITerms] {
    set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "wire" : "pin"}]
    foreach pair [$iterm getGeometries] {
      lassign $pair layer rect
      puts $out [join [list $kind $name [$layer getName] [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]] \t]
    }
  }
}
close $out
"""


def fail(message):
    print(f"em_check: {message}", file=sys.stderr)
    sys.exit(2)


def solver_figure(path, name):
    if not path.is_file():
        fail(f"no {path}")
    found = re.search(rf"^{name}\s*:\s*([\d.eE+-]+)\s", path.read_text(), re.M)
    if not found:
        fail(f"{path} gives no {name}")
    return float(found[1])


# TECHNOLOGY LEF
def read_limits(lef_path):
    if not lef_path.is_file():
        fail(f"no technology LEF at {lef_path}")
    text = re.sub(r"#[^\n]*", "", lef_path.read_text())
    layers = []
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\w+)\s*;", body, re.M)
        if not kind or kind[1] not in ("ROUTING", "CUT"):
            continue
        limit = None
        if "DCCURRENTDENSITY" in body:
            found = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;", body, re.M)
            if not found:
                fail(f"the DCCURRENTDENSITY of {name} is not a single average value")
            limit = float(found[1])
        pitch = re.search(r"^\s*PITCH\s+([\d.]+)", body, re.M)
        layers.append({"name": name, "kind": kind[1], "limit": limit, "pitch": float(pitch[1]) if pitch else None})
    by_name = {layer["name"]: layer for layer in layers}
    cut_between = {}
    for index, layer in enumerate(layers):
        if layer["kind"] != "CUT" or index == 0 or index + 1 >= len(layers):
            continue
        below, above = layers[index - 1], layers[index + 1]
        if below["kind"] == "ROUTING" and above["kind"] == "ROUTING":
            cut_between[frozenset((below["name"], above["name"]))] = layer["name"]
    return by_name, cut_between


# SUPPLY GEOMETRY
def dump_geometry(database, folder):
    path = Path(folder) / "em_geometry.tsv"
    script = Path(folder) / "em_geometry.tcl"
    script.write_text(GEOMETRY)
    environment = dict(os.environ, EM_DB=str(database), EM_OUT=str(path))
    try:
        done = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                              env=environment, capture_output=True, text=True)
    except OSError as error:
        fail(f"openroad does not run: {error}")
    if done.returncode != 0 or not path.is_file():
        fail(f"openroad could not read the supply geometry of {database}:\n{done.stdout[-2000:]}{done.stderr[-2000:]}")
    return path


def bins_of(box):
    x0, y0, x1, y1 = box
    for i in range(math.floor(x0 / BIN), math.floor(x1 / BIN) + 1):
        for j in range(math.floor(y0 / BIN), math.floor(y1 / BIN) + 1):
            yield i, j


class Geometry:
    def __init__(self, path):
        self.wires = defaultdict(lambda: defaultdict(list))  # (net, layer) -> bin -> boxes
        self.pins = defaultdict(lambda: defaultdict(list))
        self.vias = {}  # id -> [net, cut layer, bounding box, cuts]
        self.taps = []  # [net, layer, box, current]
        for number, line in enumerate(open(path), 1):
            fields = line.rstrip("\n").split("\t")
            try:
                kind, net, layer = fields[:3]
                box = tuple(float(value) for value in fields[3:7])
            except ValueError:
                fail(f"{path} line {number} is not understood: {line.strip()}")
            if kind == "tap" and len(fields) == 7:
                self.taps.append([net, layer, box, 0.0])
            elif kind in ("wire", "pin") and len(fields) == 7:
                for key in bins_of(box):
                    (self.wires if kind == "wire" else self.pins)[(net, layer)][key].append(box)
            elif kind == "cut" and len(fields) == 8:
                via = self.vias.setdefault(fields[7], [net, layer, list(box), 0])
                via[2] = [min(via[2][0], box[0]), min(via[2][1], box[1]), max(via[2][2], box[2]), max(via[2][3], box[3])]
                via[3] += 1
            else:
                fail(f"{path} line {number} is not understood: {line.strip()}")

    def holding(self, net, layer, point, shapes=None):
        x, y = point
        bins = (self.wires if shapes is None else shapes).get((net, layer), {})
        return [box for box in bins.get((math.floor(x / BIN), math.floor(y / BIN)), [])
                if box[0] - 1e-4 <= x <= box[2] + 1e-4 and box[1] - 1e-4 <= y <= box[3] + 1e-4]


def gap(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0.0)
    dy = max(a[1] - b[3], b[1] - a[3], 0.0)
    return math.hypot(dx, dy)


# VIA ARRAYS
# The solver merges nodes closer than its node pitch, min(10 um, 10 layer pitches), and so may join the
# connections of neighbouring vias. Vias nearer to each other than that form one array here, and an array's
# current is shared by all its cuts.
def via_arrays(geometry, layers, cut_between):
    reach = {}
    for pair, cut in cut_between.items():
        reach[cut] = min(min(10.0, 10.0 * layers[name]["pitch"]) for name in pair)
    parent = {}

    def root(key):
        while parent[key] != key:
            parent[key] = parent[parent[key]]
            key = parent[key]
        return key

    grouped = defaultdict(lambda: defaultdict(list))
    for key, (net, layer, box, _) in geometry.vias.items():
        parent[key] = key
        if layer not in reach:
            fail(f"via layer {layer} joins no two routing layers of the LEF")
        for cell in bins_of(box):
            grouped[(net, layer)][cell].append(key)
    for (net, layer), cells in grouped.items():
        for cell, keys in cells.items():
            near = set()
            for i in (-1, 0, 1):
                for j in (-1, 0, 1):
                    near.update(cells.get((cell[0] + i, cell[1] + j), []))
            for key in keys:
                for other in near:
                    if other != key and root(other) != root(key) and \
                            gap(geometry.vias[key][2], geometry.vias[other][2]) < reach[layer]:
                        parent[root(other)] = root(key)
    arrays = {}
    for key, (net, layer, box, cuts) in geometry.vias.items():
        array = arrays.setdefault(root(key), {"net": net, "layer": layer, "box": list(box), "cuts": 0, "current": 0.0})
        array["box"] = [min(array["box"][0], box[0]), min(array["box"][1], box[1]),
                        max(array["box"][2], box[2]), max(array["box"][3], box[3])]
        array["cuts"] += cuts
    index = defaultdict(lambda: defaultdict(list))
    for key, array in arrays.items():
        for cell in bins_of(array["box"]):
            index[(array["net"], array["layer"])][cell].append(key)
    return arrays, index, reach


def nearest_array(arrays, index, reach, net, layer, points):
    best, best_gap = None, None
    for x, y in points:
        cell = (math.floor(x / BIN), math.floor(y / BIN))
        for i in (-1, 0, 1):
            for j in (-1, 0, 1):
                for key in index.get((net, layer), {}).get((cell[0] + i, cell[1] + j), []):
                    distance = gap(arrays[key]["box"], (x, y, x, y))
                    if best_gap is None or distance < best_gap:
                        best, best_gap = key, distance
    if best is None or best_gap > reach[layer]:
        return None
    return best


def main():
    parser = argparse.ArgumentParser(description="Current density of the supply grid against the technology LEF's DC limits.")
    parser.add_argument("run", type=Path, help="a sign-off run's folder, with report.json and ir/*.current.csv")
    parser.add_argument("--lef", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "")) / "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
    parser.add_argument("--database", type=Path,
                        help="the run's layout, where the path that its report names does not lead to it")
    parser.add_argument("--out", type=Path, help="a file for the report, besides standard output")
    options = parser.parse_args()
    if options.out:
        options.out.unlink(missing_ok=True)

    layers, cut_between = read_limits(options.lef)

    # The layout must be the one whose drop the run computed.
    report = options.run / "report.json"
    if not report.is_file():
        fail(f"no {report}")
    inputs = json.loads(report.read_text()).get("inputs", {})
    named = [path for path in inputs if path.endswith((".odb", ".def"))]
    if not options.database and len(named) != 1:
        fail(f"{report} names {len(named)} layouts; give the run's layout with --database")
    database = options.database or Path(named[0])
    if not database.is_file():
        fail(f"no layout at {database}; give the run's layout with --database")
    digest = hashlib.sha256(database.read_bytes()).hexdigest()
    if not any(inputs[path] == digest for path in named):
        fail(f"{database} is none of the layouts that the run {options.run} read: {', '.join(named)}")

    currents = sorted((options.run / "ir").glob("*.current.csv"))
    if not currents:
        fail(f"no current files in {options.run / 'ir'}")

    with tempfile.TemporaryDirectory() as scratch:
        geometry = Geometry(dump_geometry(database, scratch))
    arrays, array_index, reach = via_arrays(geometry, layers, cut_between)

    # SEGMENTS
    worst = {}
    over = []

    def judge(layer, ratio, describe):
        if ratio > worst.get(layer, (0.0, ""))[0]:
            worst[layer] = (ratio, describe())
        if ratio > 1.0:
            over.append((ratio, describe()))

    segments = 0
    in_cells = 0
    for path in currents:
        net = path.name[:-len(".current.csv")]
        with open(path, newline="") as stream:
            rows = csv.reader(stream)
            header = next(rows, None)
            if header is None or [field.strip() for field in header][0] != "Node0 Layer" or len(header) != 7:
                fail(f"{path} does not begin with the solver's header")
            for number, row in enumerate(rows, 2):
                try:
                    if len(row) != 7:
                        raise ValueError
                    layer0, layer1 = row[0], row[3]
                    point0 = (float(row[1]), float(row[2]))
                    point1 = (float(row[4]), float(row[5]))
                    amperes = float(row[6])
                except ValueError:
                    fail(f"{path} line {number} is not understood: {','.join(row)}")
                if layer0 not in layers or layer1 not in layers:
                    fail(f"{path} line {number} names a layer that the LEF lacks: {','.join(row)}")
                milliamperes = abs(amperes) * 1e3 * PEAK_FACTOR
                if layer0 == layer1:
                    if layers[layer0]["limit"] is None:
                        fail(f"the LEF gives {layer0} no DCCURRENTDENSITY")
                    both = [box for box in geometry.holding(net, layer0, point0)
                            if box[0] - 1e-4 <= point1[0] <= box[2] + 1e-4 and box[1] - 1e-4 <= point1[1] <= box[3] + 1e-4]
                    if both:
                        width = max(min(box[2] - box[0], box[3] - box[1]) for box in both)
                    else:
                        ends = [geometry.holding(net, layer0, point) for point in (point0, point1)]
                        if not all(ends):
                            # The solver ties all pin shapes of a cell together, so a stub of a cell's pin can
                            # carry rail current there. That metal is the cell's own, not the grid's.
                            if all(found or geometry.holding(net, layer0, point, geometry.pins)
                                   for found, point in zip(ends, (point0, point1))):
                                in_cells += 1
                                continue
                            fail(f"{path} line {number}: the segment lies on no {layer0} shape of {net}: {','.join(row)}")
                        width = min(min(box[2] - box[0], box[3] - box[1]) for boxes in ends for box in boxes)
                    allowed = SHARE * layers[layer0]["limit"]
                    judge(layer0, milliamperes / width / allowed,
                          lambda: f"{layer0} segment of {net} from ({point0[0]:g}, {point0[1]:g}) to "
                                  f"({point1[0]:g}, {point1[1]:g}), {milliamperes:.3f} mA over {width:.2f} um, "
                                  f"{milliamperes / width:.3f} mA/um against {allowed:.3f}")
                    segments += 1
                else:
                    if {layer0, layer1} == {"TopMetal1", "TopMetal2"}:
                        point = point0 if layer0 == "TopMetal2" else point1
                        for tap in geometry.taps:
                            box = tap[2]
                            if tap[0] == net and box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]:
                                tap[3] += abs(amperes) * 1e3
                    cut = cut_between.get(frozenset((layer0, layer1)))
                    if cut is None:
                        fail(f"{path} line {number} joins {layer0} and {layer1}, which no via layer joins")
                    key = nearest_array(arrays, array_index, reach, net, cut, (point0, point1))
                    if key is None:
                        fail(f"{path} line {number}: no {cut} via of {net} lies there: {','.join(row)}")
                    arrays[key]["current"] += milliamperes

    # VIA ARRAYS
    for array in arrays.values():
        if array["current"] == 0.0:
            continue
        layer = array["layer"]
        if layers[layer]["limit"] is None:
            fail(f"the LEF gives {layer} no DCCURRENTDENSITY")
        per_cut = array["current"] / array["cuts"]
        allowed = SHARE * layers[layer]["limit"]
        x0, y0, x1, y1 = array["box"]
        judge(layer, per_cut / allowed,
              lambda: f"{layer} array of {array['net']} at ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}), "
                      f"{array['current']:.3f} mA over {array['cuts']} cuts, {per_cut:.4f} mA a cut against {allowed:.3f}")
    if not segments:
        fail(f"the current files in {options.run / 'ir'} hold no segment")

    # TAPS
    # Each tap's current is what its TopVia2 cuts pass to the TopMetal1 strap under it. On each rail the taps
    # together must carry the solver's total power over the supply voltage, or the sum is not understood.
    voltage = solver_figure(options.run / "ir" / "VDD.log", "Supply voltage")
    tap_lines = []
    for path in currents:
        net = path.name[:-len(".current.csv")]
        taps = [tap for tap in geometry.taps if tap[0] == net and tap[1] == "TopMetal2"]
        if len(taps) != TAPS:
            fail(f"{database} gives {net} {len(taps)} TopMetal2 taps, not {TAPS}")
        expected = solver_figure(options.run / "ir" / f"{net}.log", "Total power") / voltage * 1e3
        total = sum(tap[3] for tap in taps)
        if abs(total - expected) > 0.01 * expected or min(tap[3] for tap in taps) <= 0.0:
            fail(f"the taps of {net} carry {total:.2f} mA, against {expected:.2f} mA from the solver's total power")
        for _, _, box, milliamperes in sorted(taps, key=lambda tap: (tap[2][1] < 1.0, tap[2][0])):
            edge = "south" if box[1] < 1.0 else "north"
            tap_lines.append(f"  {net:4s} {edge:5s} x {(box[0] + box[2]) / 2:9.3f} um  {milliamperes:7.2f} mA  "
                             f"{milliamperes * PEAK_FACTOR:7.2f} mA")
        tap_lines.append(f"  {net:4s} total {total:.2f} mA, against {expected:.2f} mA from the solver's total power "
                         f"over {voltage:.2f} V")

    # REPORT
    lines = [f"Current density at {PEAK_FACTOR} times the peak workload against {SHARE:.0%} of the DC limits of "
             f"{options.lef.name}",
             f"{segments} segments and {sum(1 for array in arrays.values() if array['current'])} via arrays of "
             f"{len(currents)} nets, from {options.run / 'ir'} on {database}",
             f"{in_cells} segments inside cells' own supply pins are left out",
             "",
             "Worst segment of each metal layer and worst via array of each cut layer, as a share of the allowed density:"]
    for layer in sorted(worst, key=lambda name: list(layers).index(name)):
        ratio, text = worst[layer]
        lines.append(f"  {layer:10s} {100 * ratio:6.1f}%  {text}")
    lines += ["", f"Current through each tap, at peak and at {PEAK_FACTOR} times peak:"] + tap_lines + [""]
    ratio, text = max(worst.values())
    lines.append(f"worst: {100 * ratio:.1f}% of the allowed density, {text}")
    over.sort(reverse=True)
    if over:
        lines.append(f"FAIL: {len(over)} segments or via arrays exceed {SHARE:.0%} of the limit")
        lines += [f"  {100 * ratio:6.1f}%  {text}" for ratio, text in over[:20]]
    else:
        lines.append("PASS")
    print("\n".join(lines))
    if options.out:
        options.out.parent.mkdir(parents=True, exist_ok=True)
        options.out.write_text("\n".join(lines) + "\n")
    sys.exit(1 if over else 0)


if __name__ == "__main__":
    main()
