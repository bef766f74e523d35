# ECO splice into the base database

import os
import re
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl

started = time.time()
level = os.environ.get("ECO_LEVEL", "eco1")


def step(message):
    print(f"[{level} splice {time.time() - started:7.1f} s] {message}", flush=True)


def escaped(name):
    return re.sub(r"([/\[\]])", r"\\\1", name)


def plain(name):
    return name.replace("\\", "")


base_odb = os.environ["ECO_BASE_ODB"]
release_json = os.environ["ECO_RELEASE_JSON"]
patched_json = os.environ["ECO_PATCHED_JSON"]
chains_in = os.environ["ECO_CHAINS_IN"]
out_dir = os.environ["ECO_OUT_DIR"]
liberty = os.environ["ECO_LIBERTY"]
os.makedirs(out_dir, exist_ok=True)

# Read both synthesized netlists
step("read the release and patched netlists")
library = nl.Library([liberty])
release = nl.read_json_netlist(release_json, library)
patched = nl.read_json_netlist(patched_json, library)
release_hash = nl.structural_hashes(release)
patched_hash = nl.structural_hashes(patched)
hash_to_release = {}
for net, value in release_hash.items():
    hash_to_release.setdefault(value, net)
step(f"{len(release.cells)} release cells, {len(patched.cells)} patched cells")

# List the compare points of the patched netlist
# A register's next state is its D and reset pins, a clock gate's its
# enable, and every macro input and output port counts as well.
points = []
new_flops = []
for name, (cell_type, pins) in sorted(patched.cells.items()):
    kind = library.kind(cell_type)
    if kind == "flop":
        if name not in release.cells:
            new_flops.append(name)
        compared = [pin for pin in ("D", "RESET_B", "SET_B") if pin in pins]
    elif kind == "gate":
        compared = ["GATE", "SCE"]
    elif kind == "macro":
        compared = []
        for pin, net in pins.items():
            if patched.driver.get(net) != (name, pin):
                compared.append(pin)
    else:
        continue
    for pin in compared:
        points.append(("pin", name, pin))
for port in sorted(patched.outputs):
    if not port.startswith("scan_out"):
        points.append(("port", port, None))
removed_flops = sorted(name for name, (cell_type, _) in release.cells.items()
                       if library.kind(cell_type) == "flop" and name not in patched.cells)


def point_net(netlist, point):
    kind, name, pin = point
    if kind == "port":
        return netlist.outputs.get(name)
    if name not in netlist.cells:
        return None
    return netlist.cells[name][1].get(pin)


# Sort the points by structure, and prove the rest equal or changed
changed = []
to_prove = []
for point in points:
    patched_net = point_net(patched, point)
    release_net = point_net(release, point)
    if release_net is None:
        changed.append(point)
    elif patched_hash.get(patched_net) != release_hash.get(release_net):
        to_prove.append(point)
step(f"{len(points)} compare points: {len(points) - len(to_prove) - len(changed)} alike in structure, "
     f"{len(to_prove)} to prove, {len(changed)} new")
if to_prove:
    equal, answers = nl.prove_equal([(point_net(release, point), point_net(patched, point)) for point in to_prove],
                                    release, patched)
    undecided = [point for point, answer in zip(to_prove, answers) if answer == "unknown"]
    if undecided:
        raise RuntimeError(f"{len(undecided)} compare points undecided: {undecided[:10]}")
    changed += [point for point, same in zip(to_prove, equal) if not same]
step(f"{len(changed)} compare points change: " + ", ".join(f"{name}/{pin}" if pin else name for _, name, pin in changed))
if removed_flops:
    step(f"{len(removed_flops)} registers removed: {', '.join(removed_flops)}")

# Read the release database
step(f"read {base_odb}")
tech = Tech()
design = Design(tech)
design.readDb(base_odb)
block = design.getBlock()
database = block.getDataBase()
dbu = block.getDbUnitsPerMicron()
instances = {plain(inst.getName()): inst for inst in block.getInsts()}
release_names = set(instances)


def master(name):
    found = database.findMaster(name)
    if found is None:
        raise RuntimeError(f"no master {name}")
    return found


def unit_of(name):
    parts = name.split("/")
    return parts[0] if len(parts) > 1 else ""


new_cells = []
touched = set()
counter = [0]


def new_name(unit, prefix):
    counter[0] += 1
    return f"{unit}/{level}_{prefix}{counter[0]}" if unit else f"{level}_{prefix}{counter[0]}"


def create_instance(cell_type, name):
    inst = odb.dbInst_create(block, master(cell_type), escaped(name))
    if inst is None:
        raise RuntimeError(f"cannot create {name}")
    new_cells.append(inst)
    instances[name] = inst
    return inst


def create_net(name):
    net = odb.dbNet_create(block, escaped(name))
    if net is None:
        raise RuntimeError(f"cannot create net {name}")
    return net


def connect(inst, pin, net):
    iterm = inst.findITerm(pin)
    old = iterm.getNet()
    if old is not None:
        touched.add(old.getName())
        iterm.disconnect()
    iterm.connect(net)
    touched.add(net.getName())
    return old


# Net behind an input port, past its port buffer
def port_net(port):
    bterm = block.findBTerm(port)
    net = bterm.getNet()
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    while len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith("sg13g2_buf"):
        output = next(iterm for iterm in loads[0].getInst().getITerms() if iterm.isOutputSignal())
        net = output.getNet()
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    return net


def database_net_of_release(net):
    driver = release.driver.get(net)
    if driver is None:
        return None
    name, pin = driver
    if name == "PORT":
        return port_net(pin)
    inst = instances.get(name)
    if inst is None or name not in release_names:
        return None
    if library.kind(release.cells[name][0]) == "comb":
        database_type = inst.getMaster().getName()
        if database_type not in library.cells:
            return None
        same = library.cells[database_type]["functions"].get(pin) == library.cells[release.cells[name][0]]["functions"].get(pin)
        if not same:
            return None
    iterm = inst.findITerm(pin)
    return iterm.getNet() if iterm is not None else None


# Create the new registers as scan flops
flop_nets = {}
for name in new_flops:
    cell_type = patched.cells[name][0]
    scan_type = cell_type.replace("sg13g2_df", "sg13g2_sdf")
    inst = create_instance(scan_type, name)
    net = create_net(name.replace("$", "_") + "_q")
    inst.findITerm("Q").connect(net)
    flop_nets[name] = net
step(f"{len(new_flops)} new registers: {', '.join(new_flops)}")

# Build a patched net in the database
# A net whose structure equals a release net reuses that net, so only the
# changed part of a cone is copied.
built = {}
reused = set()


def build(net, unit):
    if net in ("0", "1"):
        tie = create_instance("sg13g2_tiehi" if net == "1" else "sg13g2_tielo", new_name(unit, "tie"))
        output = create_net(new_name(unit, "tie_net"))
        tie.findITerm("L_HI" if net == "1" else "L_LO").connect(output)
        return output
    if net in built:
        return built[net]
    same = hash_to_release.get(patched_hash.get(net))
    if same is not None:
        found = database_net_of_release(same)
        if found is not None:
            reused.add(found.getName())
            built[net] = found
            return found
    driver = patched.driver.get(net)
    if driver is None:
        raise RuntimeError(f"patched net {net} has no driver")
    name, pin = driver
    if name == "PORT":
        built[net] = port_net(pin)
        return built[net]
    if name in flop_nets:
        built[net] = flop_nets[name]
        return built[net]
    cell_type, pins = patched.cells[name]
    if library.kind(cell_type) != "comb":
        inst = instances.get(name)
        if inst is None:
            raise RuntimeError(f"source {name} of the patch is not in the database")
        built[net] = inst.findITerm(pin).getNet()
        return built[net]
    unit = unit_of(name) or unit
    inst = create_instance(cell_type, new_name(unit, ""))
    output = create_net(new_name(unit, "net"))
    inst.findITerm(pin).connect(output)
    built[net] = output
    for input_pin, direction in library.cells[cell_type]["pins"].items():
        if direction == "input" and pins.get(input_pin) is not None:
            inst.findITerm(input_pin).connect(build(pins[input_pin], unit))
    return output


# A macro pin's diode stays beside it (flow/macro_diodes.tcl): when the
# pin takes a new net, the antenna cell nearest to it on the old net, within
# the flow's reach of 40 um, moves to the new net, so that the sweep does
# not take it with the old net
DIODE_REACH = 40.0 * dbu
followed_diodes = []


def centre(iterm):
    box = iterm.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def follow_diode(iterm, old, net):
    x, y = centre(iterm)
    best = None
    for load in old.getITerms():
        if not load.getInst().getMaster().getName().startswith("sg13g2_antenna"):
            continue
        dx, dy = centre(load)
        distance = abs(dx - x) + abs(dy - y)
        if distance <= DIODE_REACH and (best is None or distance < best[0]):
            best = (distance, load)
    if best is not None:
        load = best[1]
        load.disconnect()
        load.connect(net)
        followed_diodes.append(plain(load.getInst().getName()))


# Connect each changed compare point to its patched cone
released = []
for kind, name, pin in changed:
    patched_net = point_net(patched, (kind, name, pin))
    net = build(patched_net, unit_of(name) if kind == "pin" else "")
    if kind == "port":
        bterm = block.findBTerm(name)
        raise RuntimeError(f"output {name} changes; the ECO does not rebuild port drivers")
    targets = [instances[name]] if name in instances else []
    if library.kind(patched.cells[name][0]) == "gate":
        targets = [inst for other, inst in instances.items() if other == name or other.startswith(name + "_group")]
    if not targets:
        raise RuntimeError(f"no database instance for {name}")
    for inst in targets:
        old = connect(inst, pin, net)
        if old is not None:
            released.append(old)
            if inst.getMaster().isBlock():
                follow_diode(inst.findITerm(pin), old, net)
step(f"{len(new_cells) - len(new_flops)} cells built, {len(reused)} release nets reused, "
     f"{len(followed_diodes)} macro pin diodes moved to their pin's new net")

# Sweep the logic that no longer drives anything
step("sweep dead logic")
# The worklist holds net names, since one net can be released by several
# pins and a net swept once is gone
swept = []
worklist = [net.getName() for net in released if net is not None]
while worklist:
    net = block.findNet(worklist.pop())
    if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    real = [iterm for iterm in loads if not iterm.getInst().getMaster().getName().startswith("sg13g2_antenna")]
    if real or net.getBTerms():
        continue
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if drivers:
        inst = drivers[0].getInst()
        cell_type = inst.getMaster().getName()
        if library.kind(cell_type) not in ("comb",) and plain(inst.getName()) not in removed_flops:
            continue
        busy = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None
                and iterm.getNet() != net and iterm.getNet().getITerms()]
        if busy:
            continue
        inputs = [iterm.getNet() for iterm in inst.getITerms()
                  if iterm.isInputSignal() and iterm.getNet() is not None]
        swept.append((plain(inst.getName()), cell_type))
        odb.dbInst_destroy(inst)
        for other in inputs:
            touched.add(other.getName())
            worklist.append(other.getName())
    for iterm in loads:
        swept.append((plain(iterm.getInst().getName()), iterm.getInst().getMaster().getName()))
        odb.dbInst_destroy(iterm.getInst())
    touched.discard(net.getName())
    odb.dbNet_destroy(net)
step(f"{len(swept)} cells swept")

# Place every new cell at the middle of the cells it connects
def neighbours(inst):
    spots = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        members = net.getITerms()
        if len(members) > 40:
            continue
        for other in members:
            if other.getInst() != inst and other.getInst().isPlaced():
                box = other.getBBox()
                spots.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
    return spots


placed = set()
for round_index in range(6):
    for inst in new_cells:
        if inst.getName() in placed and round_index == 0:
            continue
        spots = neighbours(inst)
        if not spots:
            continue
        x = sum(spot[0] for spot in spots) // len(spots)
        y = sum(spot[1] for spot in spots) // len(spots)
        inst.setLocation(int(x), int(y))
        inst.setPlacementStatus("PLACED")
        placed.add(inst.getName())
unplaced = [plain(inst.getName()) for inst in new_cells if not inst.isPlaced()]
if unplaced:
    raise RuntimeError(f"new cells with no placed neighbour: {unplaced}")


# Take each input of a new cell from the nearest copy of its net
# A source that drives a buffer tree (a reset, a register with many loads)
# is taken from the buffer nearest the new cell rather than at its root.
def copies(net):
    found = [net]
    for member in found:
        if len(found) > 400:
            break
        for iterm in member.getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal() or not re.match(r"sg13g2_buf_", inst.getMaster().getName()):
                continue
            if inst.getName() in new_names:
                continue
            output = next(other for other in inst.getITerms() if other.isOutputSignal())
            if output.getNet() is not None and output.getNet() not in found:
                found.append(output.getNet())
    return found


def driver_location(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if drivers:
        return drivers[0].getInst().getLocation()
    return None


moved_inputs = 0
new_names = {inst.getName() for inst in new_cells}
for inst in new_cells:
    x, y = inst.getLocation()
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if not iterm.isInputSignal() or net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        candidates = []
        for copy in copies(net):
            location = driver_location(copy)
            if location is not None:
                candidates.append((abs(location[0] - x) + abs(location[1] - y), copy.getName(), copy))
        if len(candidates) < 2:
            continue
        best = min(candidates)[2]
        if best != net:
            iterm.disconnect()
            iterm.connect(best)
            touched.update({net.getName(), best.getName()})
            moved_inputs += 1
step(f"{moved_inputs} inputs of new cells taken from a nearer buffer of their net")


# Walk a clock net down to the nets that reach registers
def clock_leaves(net, seen=None):
    seen = set() if seen is None else seen
    if net in seen:
        return []
    seen.add(net)
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        cell_type = inst.getMaster().getName()
        if library.kind(cell_type) in ("flop", "latch"):
            found.append(net)
        elif re.match(r"sg13g2_(buf|inv|dlygate)", cell_type) and library.kind(cell_type) == "comb":
            output = next(other for other in inst.getITerms() if other.isOutputSignal())
            if output.getNet() is not None:
                found += clock_leaves(output.getNet(), seen)
    return list(dict.fromkeys(found))


# Root of a clock leaf: a group's root gate, or the link clock multiplexer,
# whose test input group 3 feeds
LINK_GROUP = 3


def root_group(net):
    for _ in range(64):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        name = plain(inst.getName())
        match = re.search(r"u_test_clock_control/g_root\[(\d)\]\.u_root_gate", name)
        if match:
            return int(match.group(1))
        if name.startswith("u_link_clock_mux/"):
            return "link"
        pin = "CLK" if library.kind(inst.getMaster().getName()) == "gate" else "A"
        net = inst.findITerm(pin).getNet()
    return None


def output_net(inst):
    return next(iterm for iterm in inst.getITerms() if iterm.isOutputSignal()).getNet()


def sinks(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


# Hang each new register on a leaf of its own clock branch
step("hook up the new registers' clocks")
clock_report = []
for name in new_flops:
    inst = instances[name]
    clock_net = patched.cells[name][1]["CLK"]
    gate, _ = patched.driver[clock_net]
    # A register on a free-running group clock may take any group's root,
    # as the scan stage regroups the release's registers by region
    pattern = re.escape(gate)
    pattern = re.sub(r"g_root\\\[\d\\\]", r"g_root\\[\\d\\]", pattern)
    pattern = re.compile(pattern + r"(_group\d)?")
    gates = [other for other_name, other in instances.items() if pattern.fullmatch(other_name)]
    if not gates:
        raise RuntimeError(f"clock gate {gate} of {name} is not in the database")
    leaves = []
    for gate_inst in gates:
        leaves += clock_leaves(output_net(gate_inst))
    link = gate.startswith("u_link_clock_mux/")
    x, y = inst.getLocation()
    ranked = []
    for leaf in leaves:
        root = root_group(leaf)
        if root is None or (root == "link") != link or len(sinks(leaf)) >= 8:
            continue
        members = [iterm.getInst().getLocation() for iterm in sinks(leaf)]
        leaf_x = sum(point[0] for point in members) / len(members)
        leaf_y = sum(point[1] for point in members) / len(members)
        ranked.append((abs(leaf_x - x) + abs(leaf_y - y), leaf.getName(), leaf))
    if not ranked:
        raise RuntimeError(f"no leaf with room under {gate} for {name}")
    distance, _, leaf = min(ranked)
    inst.findITerm("CLK").connect(leaf)
    touched.add(leaf.getName())
    group = LINK_GROUP if link else root_group(leaf)
    branch = "link" if link else "core"
    clock_report.append((name, plain(leaf.getName()), group, branch, len(sinks(leaf)), distance / dbu))
    step(f"{name}: clock {plain(leaf.getName())} (group {group}, {branch} branch, {len(sinks(leaf))} sinks, "
         f"{distance / dbu:.1f} um)")

# Read the release chains
chains = []
for line in open(chains_in):
    if line.startswith("chain "):
        fields = line.split()
        chains.append({"header": fields, "elements": []})
    elif line.strip():
        chains[-1]["elements"].append(line.split())

# Stitch each new register into the nearest chain of its group
# It goes between two flops of its own clock branch, so no lockup latch or
# scan port is touched.
step("stitch the new registers into their chains")
for name, leaf_name, group, branch, _, _ in clock_report:
    inst = instances[name]
    x, y = inst.getLocation()
    best = None
    for chain in chains:
        if int(chain["header"][3]) != group:
            continue
        elements = chain["elements"]
        for index in range(len(elements) - 1):
            here, after = elements[index], elements[index + 1]
            if here[2] != branch or after[2] != branch:
                continue
            position = instances[here[0]].getLocation()
            distance = abs(position[0] - x) + abs(position[1] - y)
            if best is None or distance < best[0]:
                best = (distance, chain, index)
    if best is None:
        raise RuntimeError(f"no chain of group {group} for {name}")
    _, chain, index = best
    here = instances[chain["elements"][index][0]]
    after = instances[chain["elements"][index + 1][0]]
    scan_net = after.findITerm("SCD").getNet()
    inst.findITerm("SCD").connect(scan_net)
    inst.findITerm("SCE").connect(here.findITerm("SCE").getNet())
    after.findITerm("SCD").disconnect()
    after.findITerm("SCD").connect(flop_nets[name])
    touched.update({scan_net.getName(), flop_nets[name].getName()})
    chain["elements"].insert(index + 1, [name, inst.getMaster().getName(), branch])
    step(f"{name}: chain {chain['header'][1]} after {chain['elements'][index][0]}")

with open(os.path.join(out_dir, "chains.txt"), "w") as out:
    for chain in chains:
        header = chain["header"][:]
        header[-1] = str(len([e for e in chain["elements"] if e[2] != "lockup"]))
        out.write(" ".join(header) + "\n")
        for element in chain["elements"]:
            out.write("  " + " ".join(element) + "\n")

# Connect the supplies of the new cells
for inst in new_cells:
    for iterm in inst.getITerms():
        if iterm.getSigType() == "POWER":
            iterm.connect(block.findNet("VDD"))
        elif iterm.getSigType() == "GROUND":
            iterm.connect(block.findNet("VSS"))

# Record the splice
with open(os.path.join(out_dir, "new_cells.txt"), "w") as out:
    for inst in new_cells:
        out.write(plain(inst.getName()) + "\n")
with open(os.path.join(out_dir, "swept_cells.txt"), "w") as out:
    for name, cell_type in swept:
        out.write(f"{name} {cell_type}\n")
with open(os.path.join(out_dir, "touched_nets.txt"), "w") as out:
    for name in sorted(touched):
        if block.findNet(name) is not None:
            out.write(name + "\n")
with open(os.path.join(out_dir, "splice.txt"), "w") as out:
    out.write(f"compare_points {len(points)}\n")
    out.write(f"changed_points {len(changed)}\n")
    for kind, name, pin in changed:
        out.write(f"  changed {name}{'/' + pin if pin else ''}\n")
    out.write(f"new_registers {len(new_flops)}\n")
    out.write(f"cells_added {len(new_cells)}\n")
    out.write(f"cells_swept {len(swept)}\n")
    out.write(f"release_nets_reused {len(reused)}\n")
    out.write(f"nets_touched {len(touched)}\n")
    for name, leaf, group, branch, count, distance in clock_report:
        out.write(f"  clock {name} {leaf} group {group} sinks {count} distance_um {distance:.1f}\n")

output = os.path.join(out_dir, "greylock_dbe.odb")
step(f"write {output}")
design.writeDb(output)
step("end")
