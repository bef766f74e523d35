# ECO 1 exceptions to the frozen release database

import os
import sys

from openroad import Design, Tech

release_odb = os.environ["ECO_RELEASE_ODB"]
eco_odb = os.environ["ECO_FINAL_ODB"]
splice_dir = os.environ["ECO_SPLICE_DIR"]
output = os.environ["ECO_FROZEN_TOML"]


def plain(name):
    return name.replace("\\", "")


def places(path):
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    found = {}
    for inst in design.getBlock().getInsts():
        found[plain(inst.getName())] = (inst.getMaster().getName(), tuple(inst.getLocation()))
    return found


def read_names(path):
    return [line.split()[0] for line in open(path) if line.strip()]


print("frozen: read the release and ECO databases", flush=True)
release = places(release_odb)
eco = places(eco_odb)
swept = set(read_names(os.path.join(splice_dir, "swept_cells.txt")))
new_registers = [name for name in read_names(os.path.join(splice_dir, "new_cells.txt")) if "$_DFF" in name]

# Sort the release cells that are gone or moved
# Fill cells are taken out around the new cells and placed again, so only
# fill may go without the splice having swept it.
removed = sorted(name for name in release if name not in eco)
moved = sorted(name for name in release if name in eco and eco[name][1] != release[name][1])
fill = [name for name in removed + moved if release[name][0].startswith("sg13g2_fill")]
unexplained = [name for name in removed + moved if name not in swept and name not in fill]
print(f"frozen: {len(removed)} release cells gone, {len(moved)} moved, {len(fill)} of them fill, "
      f"{len(unexplained)} not swept by the splice", flush=True)
for name in unexplained[:20]:
    print(f"  not swept: {name} {release[name][0]}")

# Write the table
names = sorted(set(removed + moved) - set(unexplained)) + new_registers
with open(output, "w") as out:
    out.write("# ECO 1 against release 1.0's final database\n")
    out.write("# Written by eco/frozen_except.py from the two databases, with the cells\n")
    out.write("# that the splice swept, the fill placed again around the new cells, and\n")
    out.write("# the new registers, which are new clock sinks. A release cell that the\n")
    out.write("# splice did not sweep is never listed.\n")
    out.write("[frozen]\n")
    out.write('start = "build/greylock_dbe/final/greylock_dbe.odb"\n')
    out.write('keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]\n')
    out.write("except = [\n")
    for name in names:
        out.write(f'    "{name}",\n')
    out.write("]\n")
    out.write('reason = "cells that the ECO 1 splice sweeps as dead, fill cells placed again around the new '
              'cells, and the four new registers, which join the clock tree as new sinks"\n')
print(f"frozen: {len(names)} names in {output}", flush=True)
sys.exit(1 if unexplained else 0)
