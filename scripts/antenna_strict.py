"""Antenna ratios on a GDS, with a diode or driver counted only from the
metal layer that joins it.

The kit's antenna deck counts a net's diffusion from the start once any
layer joins it, and it sees the metal and gates inside the SRAM macros,
which the router's antenna check does not. This check runs a copy of that
deck with three edits: the "with diode" relief is dropped, each layer's
metal counts only while the diffusion that the stack up to that layer
joins is 0.16 um2 or less, and the rule folder is the kit's own. The
copy's metal rules mark every gate whose cumulative ratio is over the
technology limit of 200; the customer lets a ratio up to 220 under this
copy stand (ALLOWANCE). A gate over 220, or a marker of any rule that
gives no cumulative metal ratio, is a miss. Gates from 200 to 220 are
listed in the summary, each marked as within the allowance.

    python3 scripts/antenna_strict.py GDS OUT_DIR [--threads N] [--topcell NAME]
    python3 scripts/antenna_strict.py --report LYRDB GDS OUT_DIR

With --report, KLayout is not run: the given report of an earlier run of
the copy is judged instead (the GDS is only named in the summary).

It writes OUT_DIR/strict.drc, OUT_DIR/antenna.lyrdb, OUT_DIR/klayout.log
and OUT_DIR/summary.txt, prints the markers by rule and the gates, and
exits 0 only when KLayout ran, the report parsed and it holds no miss. A missing kit deck,
an edit that no longer applies to the deck, a KLayout failure or a report
that cannot be read all fail.
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

# Each edit, with the number of places that it must change in the deck
EDITS = [
    # No net is taken as diode-protected as a whole
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    # Each layer's evaluation also sees the diffusion joined so far ...
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    # ... and counts the layer's area only while that diffusion is small
    (r"area\(#\{var\}\)", lambda m: "area(d) > 0.16 ? 0 : " + m.group(0), 1),
]


# The ratio up to which a gate marked by the copy's metal rules may stand
ALLOWANCE = 220.0


def fail(message):
    print(f"antenna-strict: FAIL: {message}")
    sys.exit(1)


def make_deck(kit_deck, rule_dir, out):
    with open(kit_deck) as f:
        text = f.read()
    for pattern, repl, count in EDITS:
        text, made = re.subn(pattern, repl, text)
        if made != count:
            fail(f"the edit of /{pattern}/ changed {made} places in {kit_deck}, not {count}")
    text, made = re.subn(r"(?m)^ *script_dir = .*$", f"script_dir = '{rule_dir}'", text)
    if made != 1:
        fail(f"{kit_deck} sets script_dir in {made} places, not 1")
    with open(out, "w") as f:
        f.write(text)


# The cumulative ratio that each metal rule judges
CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}


def read_markers(report):
    """Markers by rule, and each gate's first failing layer and worst ratio
    under the metal rules, by the gate's polygon"""
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"cannot read {report}: {error}")
    items = root.find("items")
    if items is None:
        fail(f"{report} has no items section")
    counts = {}
    gates = {}
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        if not category:
            fail(f"{report} holds an item without a category")
        counts[category] = counts.get(category, 0) + 1
        rule, _, layer = category.partition("_")
        if rule not in ("Ant.b", "Ant.e") or layer not in CUMULATIVE:
            continue
        values = {}
        polygon = None
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon: "):
                polygon = text[len("polygon: "):]
        if polygon is None or CUMULATIVE[layer] not in values:
            fail(f"{report}: a {category} item without its polygon or {CUMULATIVE[layer]}")
        ratio = values[CUMULATIVE[layer]]
        first, worst = gates.get(polygon, (layer, 0.0))
        if list(CUMULATIVE).index(layer) < list(CUMULATIVE).index(first):
            first = layer
        gates[polygon] = (first, max(worst, ratio))
    return counts, gates


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("out_dir")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--topcell", default="greylock_dbe")
    parser.add_argument("--report", help="judge this report of the copy instead of running KLayout")
    args = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    rule_dir = os.path.join(pdk, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    kit_deck = os.path.join(rule_dir, "antenna.drc")
    if not os.path.isfile(kit_deck):
        fail(f"no kit deck at {kit_deck}")
    if not args.report and not os.path.isfile(args.gds):
        fail(f"no GDS at {args.gds}")
    os.makedirs(args.out_dir, exist_ok=True)
    deck = os.path.join(args.out_dir, "strict.drc")
    report = os.path.join(args.out_dir, "antenna.lyrdb")
    log = os.path.join(args.out_dir, "klayout.log")
    summary = os.path.join(args.out_dir, "summary.txt")
    for stale in (summary,) if args.report else (report, summary):
        if os.path.exists(stale):
            os.remove(stale)
    make_deck(kit_deck, rule_dir, deck)
    if args.report:
        report = args.report
        if not os.path.isfile(report):
            fail(f"no report at {report}")
        judge(args, report, summary)
        return

    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
               "-rd", f"topcell={args.topcell}", "-rd", f"report={os.path.abspath(report)}",
               "-rd", f"threads={args.threads}"]
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"KLayout exited with {result.returncode}, see {log}")
    if not os.path.isfile(report):
        fail(f"KLayout wrote no report, see {log}")
    judge(args, report, summary)


def judge(args, report, summary):
    """Write the summary of a report of the copy and fail on any miss"""
    counts, gates = read_markers(report)
    total = sum(counts.values())
    lines = [f"gds {os.path.abspath(args.gds)}", f"markers {total}"]
    lines += [f"{category} {count}" for category, count in sorted(counts.items())]
    lines.append(f"gates over a metal rule {len(gates)}")
    over = [gate for gate in gates.values() if gate[1] > ALLOWANCE]
    lines.append(f"gates over the allowance of {ALLOWANCE:.0f} {len(over)}")
    for polygon, (first, worst) in sorted(gates.items(), key=lambda gate: -gate[1][1]):
        box = re.findall(r"[-\d.]+", polygon)
        where = f"({box[0]}, {box[1]})" if len(box) >= 2 else polygon
        verdict = "miss" if worst > ALLOWANCE else "within the allowance"
        lines.append(f"gate at {where} um: ratio {worst:.1f} from {first}, {verdict}")
    # Markers of rules without a cumulative metal ratio (vias, diodes) have
    # no allowance
    other = sum(count for category, count in counts.items()
                if category.partition("_")[0] not in ("Ant.b", "Ant.e")
                or category.partition("_")[2] not in CUMULATIVE)
    lines.append(f"markers without a metal ratio {other}")
    with open(summary, "w") as f:
        f.write("\n".join(lines) + "\n")
    print("\n".join(f"antenna-strict: {line}" for line in lines))
    if over or other:
        fail(f"{len(over)} gates over {ALLOWANCE:.0f} and {other} markers without a metal ratio, see {report}")
    print(f"antenna-strict: PASS, {total} markers on {len(gates)} gates, none over {ALLOWANCE:.0f}")


if __name__ == "__main__":
    main()
