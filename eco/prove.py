#!/usr/bin/env python3
# ECO equivalence of the spliced netlist

import argparse
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl

parser = argparse.ArgumentParser()
parser.add_argument("--reference", required=True, help="synthesized netlist, Yosys JSON")
parser.add_argument("--implementation", required=True, help="spliced netlist, Yosys JSON")
parser.add_argument("--liberty", required=True)
parser.add_argument("--report", required=True)
arguments = parser.parse_args()
started = time.time()
level = os.environ.get("ECO_LEVEL", "eco1")


def step(message):
    print(f"[{level} prove {time.time() - started:7.1f} s] {message}", flush=True)


# Scan and test mode held off, as in functional mode
held = {"scan_en": 0, "test_mode": 0}

step("read the netlists")
library = nl.Library([arguments.liberty])
reference = nl.read_json_netlist(arguments.reference, library)
implementation = nl.read_json_netlist(arguments.implementation, library)
reference_hash = nl.structural_hashes(reference, normalize=True, held=held)
implementation_hash = nl.structural_hashes(implementation, normalize=True, held=held)

# Pair every compare point of the reference with the implementation's
# Clock gates copied onto other scan groups are compared one by one.
copies = {}
for name in implementation.cells:
    base, _, group = name.rpartition("_group")
    if base and group.isdigit():
        copies.setdefault(base, []).append(name)
pairs = []
missing = []
for name, (cell_type, pins) in sorted(reference.cells.items()):
    kind = library.kind(cell_type)
    if kind == "flop":
        compared = [pin for pin in ("D", "RESET_B", "SET_B") if pin in pins]
    elif kind == "gate":
        compared = ["GATE", "SCE"]
    elif kind == "macro":
        compared = [pin for pin, net in pins.items() if reference.driver.get(net) != (name, pin)]
    else:
        continue
    present = [other for other in [name] + copies.get(name, []) if other in implementation.cells]
    if not present:
        missing.append(name)
    for other in present:
        for pin in compared:
            pairs.append((f"{other}/{pin}", pins.get(pin), implementation.cells[other][1].get(pin)))
for port, net in sorted(reference.outputs.items()):
    if port.startswith("scan_out"):
        continue
    pairs.append((port, net, implementation.outputs.get(port)))
unpaired = [label for label, left, right in pairs if left is None or right is None]

# Prove the pairs that differ in structure
alike = [pair for pair in pairs if reference_hash.get(pair[1]) == implementation_hash.get(pair[2])]
different = [pair for pair in pairs if pair not in alike and pair[0] not in unpaired]
step(f"{len(pairs)} compare points, {len(alike)} alike in structure, {len(different)} to prove")
failed = []
undecided = []
chunk = 400
for start in range(0, len(different), chunk):
    part = different[start:start + chunk]
    equal, answers = nl.prove_equal([(left, right) for _, left, right in part], reference, implementation, held=held)
    for (label, _, _), same, answer in zip(part, equal, answers):
        if answer == "unknown":
            undecided.append(label)
        elif not same:
            failed.append(label)
    step(f"{min(start + chunk, len(different))} of {len(different)} proved or refuted")

with open(arguments.report, "w") as out:
    out.write(f"compare_points {len(pairs)}\n")
    out.write(f"alike_in_structure {len(alike)}\n")
    out.write(f"proved {len(different) - len(failed) - len(undecided)}\n")
    out.write(f"different {len(failed)}\n")
    out.write(f"undecided {len(undecided)}\n")
    out.write(f"missing {len(missing) + len(unpaired)}\n")
    for label in failed:
        out.write(f"  different {label}\n")
    for label in undecided:
        out.write(f"  undecided {label}\n")
    for label in missing + unpaired:
        out.write(f"  missing {label}\n")

if failed or undecided or missing or unpaired:
    step(f"EQUIVALENCE FAIL: {len(failed)} different, {len(undecided)} undecided, {len(missing) + len(unpaired)} missing")
    for label in (failed + undecided + missing + unpaired)[:20]:
        print(f"  {label}")
    sys.exit(1)
step(f"EQUIVALENCE PASS: {len(pairs)} compare points")
