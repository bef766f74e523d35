#!/usr/bin/env python3
"""Supply pin currents and grid current density."""

import argparse
import collections
import csv
import math
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

import common
from common import TargetError, step

NETS = ("VDD", "VSS")
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]

# Largest gap between the pin totals of the two rails, in percent
RAIL_MISMATCH = 1.0

# Search grid, in database units (1 nm)
BUCKET = 5000
FIRST_MARGIN = 2500

# The solver merges nodes closer than its node pitch (up to 10 um), which can
# move a via's ends off the via, so a via segment takes the nearest array.
VIA_REACH = 10

SHAPES_TCL = r"""
read_db $::env(DATABASE)
set block [ord::get_db_block]
set out [open $::env(OUTPUT) w]
puts $out "dbu [$block getDbUnitsPerMicron]"
set masters [dict create]
foreach net_name {NETS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "no net $net_name"
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                puts $out "wire $net_name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            lassign [$box getViaXY] x y
            set cuts 0
            foreach shape [$via getBoxes] {
                set layer [$shape getTechLayer]
                if {[$layer getType] eq "CUT"} {
                    set cut_layer [$layer getName]
                    incr cuts
                    continue
                }
                puts $out "metal $net_name [$layer getName] [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}]\
                    [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]"
            }
            puts $out "via $net_name $cut_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $cuts"
        }
    }
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                puts $out "pin $net_name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set key "[[$inst getMaster] getName] [[$iterm getMTerm] getName]"
        if {![dict exists $masters $key]} {
            dict set masters $key 1
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach geometry [$mpin getGeometry] {
                    set layer [$geometry getTechLayer]
                    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                    puts $out "master $key [$layer getName] [$geometry xMin] [$geometry yMin]\
                        [$geometry xMax] [$geometry yMax]"
                }
            }
        }
        lassign [$inst getOrigin] x y
        puts $out "term $net_name $key [$inst getOrient] $x $y [[$inst getMaster] isBlock]"
    }
}
puts $out "end"
close $out
"""

# Owners of supply metal, indexed by the code in the shape table
KINDS = ("grid", "cell", "macro")
ORIENTATIONS = {
    "R0": lambda x, y: (x, y), "R90": lambda x, y: (-y, x), "R180": lambda x, y: (-x, -y),
    "R270": lambda x, y: (y, -x), "MY": lambda x, y: (-x, y), "MYR90": lambda x, y: (-y, -x),
    "MX": lambda x, y: (x, -y), "MXR90": lambda x, y: (y, x),
}


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir-folder", default="build/signoff/greylock_dbe/ir",
                        help="folder of the sign-off command's NET.current.csv files")
    parser.add_argument("--database", default="build/greylock_dbe/final/greylock_dbe.odb",
                        help="layout that the current files were solved on")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                           "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--scale", type=float, default=1.25, help="factor on the full-load currents")
    parser.add_argument("--work", default="build/targets")
    parser.add_argument("--report", help="report file, by default under the work folder")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds allowed for the shape dump")
    parser.add_argument("--selftest", action="store_true",
                        help="run on damaged copies of the current files, each of which must fail")
    return parser.parse_args()


# Technology limits

def read_limits(path):
    """Layer order, kind and DC current limit (mA per um of width, or per cut)."""
    # The kit writes the process specification's figure per via on its cut
    # layers, so a cut layer's value is taken per cut rather than per um2.
    common.require_files(path)
    layers = []
    name = None
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.split("#")[0]
        opened = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if opened:
            name = opened[1]
            layers.append({"name": name, "kind": None, "limit": None})
            continue
        if name is None:
            continue
        if re.match(rf"\s*END\s+{re.escape(name)}\s*$", line):
            name = None
            continue
        kind = re.match(r"\s*TYPE\s+(\w+)\s*;", line)
        if kind:
            layers[-1]["kind"] = kind[1]
        if "DCCURRENTDENSITY" in line:
            value = re.match(r"\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.]+)\s*;\s*$", line)
            if not value:
                raise TargetError(f"{path}: cannot read the limit of {name}: {line.strip()}")
            layers[-1]["limit"] = float(value[1])
    return [layer for layer in layers if layer["kind"] in ("ROUTING", "CUT")]


def cut_between(stack, lower, upper):
    names = [layer["name"] for layer in stack]
    if lower not in names or upper not in names:
        raise TargetError(f"no layers {lower} and {upper} in the technology LEF")
    low, high = sorted((names.index(lower), names.index(upper)))
    if high - low != 2 or stack[low + 1]["kind"] != "CUT":
        raise TargetError(f"{lower} and {upper} are not joined by one cut layer")
    return stack[low + 1]


# Supply shapes

def dump_shapes(database, work, timeout):
    target = pathlib.Path(work) / "supply" / "shapes.txt"
    if common.is_fresh(target, [database]):
        step(f"supply shapes of {database} are up to date")
        return target
    common.require_files(database)
    common.require_tools("openroad")
    target.parent.mkdir(parents=True, exist_ok=True)
    script = target.with_name("shapes.tcl")
    script.write_text(SHAPES_TCL.replace("{NETS}", "{" + " ".join(NETS) + "}"))
    step(f"dump the supply shapes of {database}")
    common.run(["openroad", "-exit", "-no_init", "-no_splash", script.resolve()], target.with_name("shapes.log"),
               timeout, {"DATABASE": str(pathlib.Path(database).resolve()), "OUTPUT": str(target.resolve())})
    common.require_files(target)
    common.mark_fresh(target, [database])
    return target


class Grid:
    """Rectangles in square buckets, for window queries."""

    def __init__(self):
        self.boxes = []
        self.buckets = collections.defaultdict(list)

    def add(self, box):
        index = len(self.boxes)
        self.boxes.append(box)
        for column in range(box[0] // BUCKET, box[2] // BUCKET + 1):
            for row in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                self.buckets[column, row].append(index)

    def query(self, x1, y1, x2, y2):
        found = set()
        for column in range(x1 // BUCKET, x2 // BUCKET + 1):
            for row in range(y1 // BUCKET, y2 // BUCKET + 1):
                found.update(self.buckets.get((column, row), ()))
        return [self.boxes[index] for index in found
                if self.boxes[index][0] <= x2 and self.boxes[index][2] >= x1
                and self.boxes[index][1] <= y2 and self.boxes[index][3] >= y1]


def read_shapes(path):
    metal = collections.defaultdict(Grid)
    vias = collections.defaultdict(Grid)
    pins = collections.defaultdict(list)
    masters = collections.defaultdict(list)
    dbu = None
    complete = False
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split()
        try:
            kind = fields[0]
            if kind == "dbu":
                dbu = int(fields[1])
            elif kind in ("wire", "metal"):
                metal[fields[1], fields[2]].add((*map(int, fields[3:7]), 0))
            elif kind == "pin":
                box = tuple(map(int, fields[3:7]))
                pins[fields[1]].append((fields[2], box))
                metal[fields[1], fields[2]].add((*box, 0))
            elif kind == "via":
                vias[fields[1], fields[2]].add(tuple(map(int, fields[3:8])))
            elif kind == "master":
                masters[fields[1], fields[2]].append((fields[3], *map(int, fields[4:8])))
            elif kind == "term":
                net, master, terminal, orientation = fields[1:5]
                x, y = int(fields[5]), int(fields[6])
                owner = 2 if int(fields[7]) else 1
                turn = ORIENTATIONS[orientation]
                for layer, x1, y1, x2, y2 in masters[master, terminal]:
                    (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
                    metal[net, layer].add((min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y, owner))
            elif kind == "end":
                complete = True
            else:
                raise ValueError(kind)
        except (IndexError, KeyError, ValueError):
            raise TargetError(f"{path} line {number}: cannot read {line!r}")
    if dbu is None or not complete or not pins:
        raise TargetError(f"{path} is incomplete")
    return dbu, metal, vias, pins


# Current files

def read_currents(path, dbu, stack):
    common.require_files(path)
    names = {layer["name"] for layer in stack if layer["kind"] == "ROUTING"}
    rows = []
    with open(path, newline="") as handle:
        text = handle.read()
    if not text.endswith("\n"):
        raise TargetError(f"{path} does not end with a complete line")
    lines = text.splitlines()
    if not lines or next(csv.reader([lines[0]])) != HEADER:
        raise TargetError(f"{path} does not begin with the current file's header")
    for number, fields in enumerate(csv.reader(lines[1:]), 2):
        try:
            if len(fields) != 7 or fields[0] not in names or fields[3] not in names:
                raise ValueError
            x0, y0, x1, y1 = (round(float(fields[index]) * dbu) for index in (1, 2, 4, 5))
            current = float(fields[6])
            if not math.isfinite(current) or current < 0:
                raise ValueError
        except ValueError:
            raise TargetError(f"{path} line {number}: cannot read {','.join(fields)!r}")
        rows.append((fields[0], x0, y0, fields[3], x1, y1, current))
    if not rows:
        raise TargetError(f"{path} holds no segments")
    return rows


# Wire widths

def span(boxes, along, across, position, centre):
    """Across-extent of the run of metal that holds the point."""
    intervals = sorted((box[across], box[across + 2]) for box in boxes
                       if box[along] <= position <= box[along + 2])
    low = high = None
    for start, end in intervals:
        if low is not None and start <= high:
            high = max(high, end)
            continue
        if low is not None and low <= centre <= high:
            break
        low, high = start, end
    if low is None or not low <= centre <= high:
        return None
    return low, high


def segment_width(grid, x0, y0, x1, y1):
    horizontal = abs(x1 - x0) >= abs(y1 - y0)
    along, across = (0, 1) if horizontal else (1, 0)
    start, end = ((x0, y0), (x1, y1)) if (x0, y0)[along] <= (x1, y1)[along] else ((x1, y1), (x0, y0))
    margin = FIRST_MARGIN
    while True:
        low_across = min(start[across], end[across]) - margin
        high_across = max(start[across], end[across]) + margin
        window = [0, 0, 0, 0]
        window[along], window[along + 2] = start[along], end[along]
        window[across], window[across + 2] = low_across, high_across
        boxes = grid.query(*window)
        edges = {start[along], end[along]}
        for box in boxes:
            for edge in (box[along], box[along + 2]):
                if start[along] < edge < end[along]:
                    edges.add(edge)
        edges = sorted(edges)
        narrowest = None
        reached = False
        for left, right in zip(edges, edges[1:]):
            position = (left + right) / 2
            share = (position - start[along]) / (end[along] - start[along])
            centre = start[across] + share * (end[across] - start[across])
            extent = span(boxes, along, across, position, centre)
            if extent is None:
                return None
            if extent[0] <= low_across or extent[1] >= high_across:
                reached = True
                break
            width = extent[1] - extent[0]
            narrowest = width if narrowest is None else min(narrowest, width)
        if not reached:
            return narrowest
        margin *= 4


# Via arrays and pins

def via_groups(grid):
    parent = list(range(len(grid.boxes)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    lookup = {box: index for index, box in enumerate(grid.boxes)}
    for index, box in enumerate(grid.boxes):
        for other in grid.query(*box[:4]):
            parent[root(lookup[other])] = root(index)
    return [root(index) for index in range(len(grid.boxes))], lookup


def nearest_via(grid, points, reach):
    """Via array nearest to the segment's ends, within reach."""
    best = None
    for x, y in points:
        for box in grid.query(x - reach, y - reach, x + reach, y + reach):
            distance = max(box[0] - x, x - box[2], 0) + max(box[1] - y, y - box[3], 0)
            if best is None or distance < best[0]:
                best = (distance, box)
    return None if best is None else best[1]


def owners(grid, x, y):
    """Kinds of the supply metal under a point."""
    found = set()
    for index in grid.buckets.get((x // BUCKET, y // BUCKET), ()):
        box = grid.boxes[index]
        if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
            found.add(box[4])
    return found


def point(x, y, dbu):
    return f"({x / dbu:.2f}, {y / dbu:.2f})"


def judge_net(net, rows, metal, vias, pins, stack, scale, dbu):
    limits = {layer["name"]: layer["limit"] for layer in stack}
    used = {row[0] for row in rows} | {cut_between(stack, row[0], row[3])["name"] for row in rows if row[0] != row[3]}
    missing = sorted(name for name in used if limits[name] is None)
    if missing:
        raise TargetError(f"the technology LEF gives no DCCURRENTDENSITY for {', '.join(missing)}")
    taps = [{"layer": layer, "box": box, "amps": 0.0} for layer, box in pins]
    pin_layers = {layer for layer, _ in pins}
    wires = collections.defaultdict(list)
    arrays = {}
    for cut in {layer["name"] for layer in stack if layer["kind"] == "CUT"}:
        if (net, cut) in vias:
            groups, lookup = via_groups(vias[net, cut])
            arrays[cut] = (vias[net, cut], groups, lookup, collections.defaultdict(float))
    began = time.time()

    # Sum the currents of pins and via arrays, and sort the wires
    for layer0, x0, y0, layer1, x1, y1, amps in rows:
        if layer0 in pin_layers or layer1 in pin_layers:
            for tap in taps:
                box = tap["box"]
                inside = [layer == tap["layer"] and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                          for layer, x, y in ((layer0, x0, y0), (layer1, x1, y1))]
                if inside[0] != inside[1]:
                    tap["amps"] += amps

        if layer0 == layer1:
            grid = metal.get((net, layer0))
            ends = [owners(grid, x, y) if grid else set() for x, y in ((x0, y0), (x1, y1))]
            if not (ends[0] and ends[1]):
                raise TargetError(f"{net} segment on {layer0} at {point(x0, y0, dbu)} is off the supply metal")
            ends.append(owners(grid, (x0 + x1) // 2, (y0 + y1) // 2))
            if all(0 in found for found in ends):
                owner = "grid"
            else:
                owner = "macro" if any(2 in found for found in ends) else "cell"
            wires[layer0, owner].append((amps, x0, y0, x1, y1))
            continue

        cut = cut_between(stack, layer0, layer1)["name"]
        if cut not in arrays:
            raise TargetError(f"{net} has no {cut} vias for the segment at {point(x0, y0, dbu)}")
        grid, groups, lookup, currents = arrays[cut]
        box = nearest_via(grid, ((x1, y1), (x0, y0)), VIA_REACH * dbu)
        if box is None:
            raise TargetError(f"{net} {cut} segment at {point(x0, y0, dbu)} has no via within {VIA_REACH} um")
        currents[groups[lookup[box]]] += amps

    worst = {}
    over = 0

    def keep(name, ratio, item):
        nonlocal over
        if ratio > 1.0:
            over += 1
        if name not in worst or ratio > worst[name]["ratio"]:
            worst[name] = dict(item, ratio=ratio)

    # Judge the wires, loudest first, until no narrower metal could change the result
    for (layer, owner), items in wires.items():
        grid = metal[net, layer]
        narrowest = min(min(box[2] - box[0], box[3] - box[1]) for box in grid.boxes)
        items.sort(reverse=True)
        for amps, x0, y0, x1, y1 in items:
            bound = scale * amps / (limits[layer] * narrowest / dbu * 1e-3)
            if bound <= 1.0 and bound <= worst.get((layer, owner), {"ratio": 0.0})["ratio"]:
                break
            width = segment_width(grid, x0, y0, x1, y1)
            if width is None:
                raise TargetError(f"{net} segment on {layer} from {point(x0, y0, dbu)} to {point(x1, y1, dbu)} "
                                  "leaves the supply metal")
            limit = limits[layer] * width / dbu * 1e-3
            keep((layer, owner), scale * amps / limit,
                 {"kind": owner, "amps": amps, "limit": limit, "width": width / dbu,
                  "where": f"{point(x0, y0, dbu)} to {point(x1, y1, dbu)}"})

    # Judge the via arrays
    for cut, (grid, groups, lookup, currents) in arrays.items():
        cuts = collections.Counter()
        for index, box in enumerate(grid.boxes):
            cuts[groups[index]] += box[4]
        missing = [grid.boxes[index] for index in set(groups) if index not in currents]
        if missing:
            box = missing[0]
            raise TargetError(f"{len(missing)} {net} {cut} via arrays have no current in the file, the first at "
                              f"{point(box[0], box[1], dbu)}, so the file is incomplete")
        for group, amps in currents.items():
            limit = limits[cut] * cuts[group] * 1e-3
            box = grid.boxes[group]
            keep((cut, "via"), scale * amps / limit,
                 {"kind": "via", "amps": amps, "limit": limit, "cuts": cuts[group],
                  "where": point((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, dbu)})

    # Check that current leaves every pin
    for tap in taps:
        if tap["amps"] <= 0:
            box = tap["box"]
            raise TargetError(f"no current leaves the {net} pin at x {box[0] / dbu:.2f} to {box[2] / dbu:.2f}, "
                              f"y {box[1] / dbu:.2f}, so the file is incomplete")
    step(f"{net}: {len(rows)} segments judged in {time.time() - began:.0f} s")
    return taps, worst, over


def measure(options):
    began = time.time()
    stack = read_limits(options.tech_lef)
    shapes = dump_shapes(options.database, options.work, options.timeout)
    step(f"read {shapes}")
    dbu, metal, vias, pins = read_shapes(shapes)

    # Judge each rail
    results = {}
    for net in NETS:
        path = pathlib.Path(options.ir_folder) / f"{net}.current.csv"
        step(f"read {path}")
        rows = read_currents(path, dbu, stack)
        if net not in pins:
            raise TargetError(f"{net} has no block pins in {options.database}")
        results[net] = judge_net(net, rows, metal, vias, pins[net], stack, options.scale, dbu)

    # Tabulate the pins
    scale = options.scale
    lines = [
        "Supply current per pin and current density of the grid",
        "",
        f"current files  {options.ir_folder}",
        f"database       {options.database}",
        f"limits         {options.tech_lef} (DCCURRENTDENSITY AVERAGE)",
        "",
        f"{'net':<4} {'edge':<6} {'x from um':>10} {'x to um':>9} {'full load mA':>13} "
        f"{f'{scale:g} times mA':>13} {'share':>6}",
    ]
    totals = {}
    bottom = min(box[1] for net in NETS for _, box in pins[net])
    for net in NETS:
        taps, _, _ = results[net]
        total = sum(tap["amps"] for tap in taps)
        totals[net] = total
        for tap in sorted(taps, key=lambda tap: (tap["box"][0], -tap["box"][1])):
            box = tap["box"]
            edge = "south" if box[1] == bottom else "north"
            lines.append(f"{net:<4} {edge:<6} {box[0] / dbu:>10.2f} {box[2] / dbu:>9.2f} "
                         f"{1e3 * tap['amps']:>13.2f} {1e3 * scale * tap['amps']:>13.2f} "
                         f"{100 * tap['amps'] / total:>5.1f}%")
        lines.append(f"{net:<4} {'all':<6} {'':>10} {'':>9} {1e3 * total:>13.2f} {1e3 * scale * total:>13.2f} "
                     f"{100.0:>5.1f}%")
    lines.append("")

    # Both rails carry the same load current, so a gap means a file is incomplete
    mismatch = 100 * abs(totals["VDD"] - totals["VSS"]) / max(totals.values())
    if mismatch > RAIL_MISMATCH:
        raise TargetError(f"the VDD and VSS pins carry {1e3 * totals['VDD']:.2f} and {1e3 * totals['VSS']:.2f} mA, "
                          f"{mismatch:.2f}% apart, so a current file is incomplete")

    # Tabulate the worst of each layer
    lines.append(f"Worst segment and via array of each layer at {scale:g} times full load")
    lines.append(f"{'net':<4} {'layer':<10} {'metal':<6} {'size':>9} {'mA':>9} {'limit mA':>9} {'ratio':>6}  where")
    order = [layer["name"] for layer in stack]
    kinds = KINDS + ("via",)
    overall = {"wire": None, "via": None}
    over = 0
    for net in NETS:
        _, worst, count = results[net]
        over += count
        for layer, kind in sorted(worst, key=lambda key: (order.index(key[0]), kinds.index(key[1]))):
            item = worst[layer, kind]
            size = f"{item['cuts']} cuts" if kind == "via" else f"{item['width']:.2f} um"
            lines.append(f"{net:<4} {layer:<10} {kind:<6} {size:>9} {1e3 * scale * item['amps']:>9.3f} "
                         f"{1e3 * item['limit']:>9.3f} {item['ratio']:>6.3f}  {item['where']}")
            group = "via" if kind == "via" else "wire"
            if overall[group] is None or item["ratio"] > overall[group]["ratio"]:
                overall[group] = dict(item, net=net, layer=layer)
    lines.append("")
    for group, label in (("wire", "worst segment"), ("via", "worst via array")):
        item = overall[group]
        if item is None:
            raise TargetError(f"no {label.split()[-1]} was judged")
        metal = "" if group == "via" else f" ({item['kind']} metal, {item['width']:.2f} um)"
        lines.append(f"{label}: {item['net']} {item['layer']}{metal} at {item['where']}, "
                     f"{1e3 * scale * item['amps']:.3f} mA against {1e3 * item['limit']:.3f} mA, "
                     f"ratio {item['ratio']:.3f}")
    lines += [
        f"segments and via arrays over their limit: {over}",
        f"rail totals differ by {mismatch:.2f}%",
        "",
        "A pin's current is the sum over the segments that leave it, and a via array's the sum over its",
        "segments. Wires are held to the limit times the narrowest width of the merged supply metal along",
        "the segment, via arrays to the limit per cut times their cuts, so uneven sharing among the cuts",
        "of one array is not seen. The solver ties the pin shapes of each cell and macro together at",
        "1 mOhm, so some of the rail current runs through pin metal in its model, and figures on cell and",
        "macro metal are upper bounds. The limits are the kit's average DC figures, which the process",
        "specification gives for 11 years at 105 C. The kit gives none at 125 C.",
        "",
        f"run time {time.time() - began:.0f} s",
    ]
    # Write the report
    report = pathlib.Path(options.report or pathlib.Path(options.work) / "reports" / "supply_current.txt")
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[6:]), flush=True)
    step(f"wrote {report}")
    worst_ratio = max(item["ratio"] for item in overall.values())
    return common.finish("SUPPLY_CURRENT", over == 0, f"worst ratio {worst_ratio:.3f}", "1.0")


# Self-test on damaged inputs

def run_case(options, folder, label):
    step(f"selftest: {label}")
    log = folder / "supply_current.log"
    with open(log, "w") as out:
        result = subprocess.run([sys.executable, __file__, "--ir-folder", folder, "--database", options.database,
                                 "--tech-lef", options.tech_lef, "--scale", str(options.scale), "--work",
                                 options.work, "--report", folder / "supply_current.txt"],
                                stdout=out, stderr=subprocess.STDOUT)
    lines = log.read_text().strip().splitlines()
    return result.returncode, lines[-1] if lines else "no output"


def selftest(options):
    source = pathlib.Path(options.ir_folder)
    folder = pathlib.Path(options.work) / "selftest" / "supply_current"
    for net in NETS:
        common.require_files(source / f"{net}.current.csv")

    # Judge the good files first, so that a case cannot fail for a reason of its own
    good = folder / "good"
    if good.exists():
        shutil.rmtree(good)
    good.mkdir(parents=True)
    for net in NETS:
        shutil.copy(source / f"{net}.current.csv", good)
    status, last = run_case(options, good, "good files")
    if status not in (0, 1):
        raise TargetError(f"the good files are not judged: {last}")

    # Damage copies of the VDD file
    text = (source / "VDD.current.csv").read_text()
    lines = text.splitlines(keepends=True)
    loudest = max(range(1, len(lines)), key=lambda index: float(lines[index].rsplit(",", 1)[1]))
    middle = len(lines) // 2
    cases = [
        ("one segment at 1 A", lines[:loudest] + [lines[loudest].rsplit(",", 1)[0] + ",1.000e+00\n"]
         + lines[loudest + 1:], 1, "worst ratio"),
        ("one line unreadable", lines[:middle] + [lines[middle].rsplit(",", 1)[0] + ",n/a\n"] + lines[middle + 1:],
         2, "cannot read"),
        ("cut in the middle of a line", [text[:len(text) // 2]], 2, "complete line"),
        ("cut at the end of a line", lines[:middle], 2, "incomplete"),
        ("header only", lines[:1], 2, "no segments"),
        ("no file", None, 2, "missing"),
    ]

    # Run each case in a folder of its own, with the good VSS file beside it
    passed = 0
    for number, (name, content, expected, reason) in enumerate(cases, 1):
        case = folder / f"case{number}"
        if case.exists():
            shutil.rmtree(case)
        case.mkdir(parents=True)
        shutil.copy(source / "VSS.current.csv", case)
        if content is not None:
            (case / "VDD.current.csv").write_text("".join(content))
        status, last = run_case(options, case, f"VDD file {name}")
        if status == expected and reason in last:
            print(f"selftest: failed as it must: {last}", flush=True)
            passed += 1
        else:
            print(f"selftest: VDD file {name} gave exit {status}, not {expected} with '{reason}'", flush=True)
    print(f"{passed} passed, {len(cases) - passed} failed", flush=True)
    print(f"SUPPLY_CURRENT SELFTEST {'PASS' if passed == len(cases) else 'FAIL'}", flush=True)
    return 0 if passed == len(cases) else 1


def main():
    options = arguments()
    if options.selftest:
        return common.guarded("SUPPLY_CURRENT SELFTEST", lambda: selftest(options))
    return common.guarded("SUPPLY_CURRENT", lambda: measure(options))


if __name__ == "__main__":
    sys.exit(main())
