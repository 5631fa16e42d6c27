"""Metal-only change: a gate patch mapped onto the spare cells of a routed database."""

import hashlib
import json
import math
import os
import re
import shutil
import subprocess
import sys
import tomllib

import odb

from netlist import PASS_THROUGH, driver
from settings import open_stage, stage_arguments

source, change_file, target = stage_arguments(3)
tech, design, settings = open_stage(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
out = settings.text("out")
with open(change_file, "rb") as handle:
    change = tomllib.load(handle)

# patch gates as the spare cells give them, by Yosys gate type
GATES = {
    "$_NOT_": ("INVx1", {"A": "A", "Y": "Y"}),
    "$_NAND_": ("NAND2x1", {"A": "A", "B": "B", "Y": "Y"}),
    "$_NOR_": ("NOR2x1", {"A": "A", "B": "B", "Y": "Y"}),
    "$_AOI3_": ("AOI21x1", {"A": "A1", "B": "A2", "C": "B", "Y": "Y"}),
    "$_OAI3_": ("OAI21x1", {"A": "A1", "B": "A2", "C": "B", "Y": "Y"}),
}


def fail(message):
    raise SystemExit(f"ECO change: {message}")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def net_place(net):
    source_pin = driver(net)
    if source_pin is not None:
        return centre(source_pin.getInst())
    if net.getBTerms():
        box = net.getBTerms()[0].getBBox()
        return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)
    fail(f"{net.getName()} has no driver")


def escaped(name):
    """A flattened name as the netlist reader stores it, brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def find_inst(name):
    inst = block.findInst(name) or block.findInst(escaped(name))
    if inst is None:
        fail(f"the base has no instance {name}")
    return inst


def pin_net(inst, pin):
    iterm = inst.findITerm(pin)
    if iterm is None or iterm.getNet() is None:
        fail(f"{inst.getName()}/{pin} is not connected")
    return iterm.getNet()


# patch netlist, mapped by Yosys onto the gate types of the spares
patch_json = f"{out}/reports/eco_change_patch.json"
script = (f"read_verilog -sv {change['patch']}; synth -flatten -top {change['module']}; "
          f"abc -g cmos3; opt_clean -purge; stat; write_json {patch_json}")
result = subprocess.run(["yosys", "-q", "-l", f"{out}/reports/eco_change_patch.log", "-p", script],
                        capture_output=True, text=True, env={**os.environ, "TMPDIR": "/tmp"})
if result.returncode:
    fail(f"the patch did not synthesise: {result.stderr.strip()}")
with open(patch_json) as handle:
    patch = json.load(handle)["modules"][change["module"]]

port_bits = {}
for name, port in patch["ports"].items():
    for index, bit in enumerate(port["bits"]):
        label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
        port_bits[label] = (port["direction"], bit)
registers = {entry["q"]: entry for entry in change["register"]}
inputs = dict(change["inputs"])
outputs = dict(change["outputs"])
for label, (direction, bit) in port_bits.items():
    if isinstance(bit, str):
        fail(f"patch port {label} is the constant {bit}")
    known = label in inputs or label in outputs or label in registers or any(
        entry["d"] == label for entry in change["register"])
    if not known:
        fail(f"patch port {label} has no place in the base")

# base anchors, resolved before any edit
def anchor(text):
    kind, name = text.split(maxsplit=1)
    if kind == "net":
        net = block.findNet(name) or block.findNet(escaped(name))
        if net is None:
            fail(f"the base has no net {name}")
        return net
    if kind == "pin":
        inst_name, pin = name.rsplit("/", 1)
        return pin_net(find_inst(inst_name), pin)
    if kind in ("qn", "d"):
        return pin_net(find_inst(name), kind.upper())
    fail(f"unknown anchor {text}")


def buffered_copies(net):
    """Every net that carries the same value through buffers alone, hold buffers too."""
    root = net
    for _ in range(64):
        source_pin = driver(root)
        if source_pin is None or not re.match(r"(BUF|HB)", source_pin.getInst().getMaster().getName()):
            break
        root = next(iterm.getNet() for iterm in source_pin.getInst().getITerms() if iterm.isInputSignal())
    copies = [root]
    for current in copies:
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and re.match(r"(BUF|HB)", inst.getMaster().getName()):
                output = next(pin for pin in inst.getITerms() if pin.isOutputSignal())
                if output.getNet() is not None and output.getNet() not in copies:
                    copies.append(output.getNet())
    return copies


input_nets = {label: anchor(text) for label, text in inputs.items()}
output_pins = {}
for label, text in outputs.items():
    kind, name = text.split(maxsplit=1)
    inst = find_inst(name)
    output_pins[label] = inst.findITerm(kind.upper())

# spare cells free to use, by master and kind
free = {}
for inst in block.getInsts():
    match = re.match(r"spare_\d+_(.*)$", inst.getName())
    if not match:
        continue
    kind = match.group(1)
    if kind in ("flop", "ring_flop"):
        pin = inst.findITerm("D")
        tied = pin.getNet() is not None and driver(pin.getNet()) is not None and \
            driver(pin.getNet()).getInst().getMaster().getName().startswith("TIE")
        if tied:
            free.setdefault(kind, []).append(inst)
    elif kind.startswith(("tielo", "tiehi")):
        continue
    elif inst.isDoNotTouch():
        free.setdefault(inst.getMaster().getName().split("_")[0], []).append(inst)

# nodes of the patch: gates and new registers, joined by patch bits
nodes = []
for name, cell in sorted(patch["cells"].items()):
    if cell["type"] not in GATES:
        fail(f"patch cell {name} is a {cell['type']}, which no spare gives")
    master, pins = GATES[cell["type"]]
    nodes.append({"name": name, "kind": master, "pins": {pins[pin]: bits[0] for pin, bits in cell["connections"].items()},
                  "output": pins["Y"]})
# Each new register is a spare flop with a spare buffer before D, since
# the spare flops' own clock buffers clock them late and a short path
# into D missed hold at FF, and a spare inverter after QN, whose output
# carries the register's value and takes its name.
core_clock = settings.text("spare_clock")
next_bit = 1 + max([bit for _, bit in port_bits.values()]
                   + [bit for node in nodes for bit in node["pins"].values()])
for entry in change["register"]:
    d_in, qn = next_bit, next_bit + 1
    next_bit += 2
    nodes.append({"name": entry["name"], "kind": "flop" if entry["clock"] == core_clock else "ring_flop",
                  "pins": {"D": d_in, "QN": qn}, "output": "QN", "register": entry})
    nodes.append({"name": entry["name"] + " hold", "kind": "BUFx2",
                  "pins": {"A": port_bits[entry["d"]][1], "Y": d_in}, "output": "Y"})
    nodes.append({"name": entry["name"] + " output", "kind": "INVx1",
                  "pins": {"A": qn, "Y": port_bits[entry["q"]][1]}, "output": "Y", "names": entry["name"]})

# fixed places of the bits that meet the base
fixed = {}
for label, net in input_nets.items():
    fixed[port_bits[label][1]] = net_place(net)
for label, pin in output_pins.items():
    fixed[port_bits[label][1]] = centre(pin.getInst())

# Each node settles at the mean place of the other ends of its bits, a
# quadratic placement of the patch between its fixed ends.
ends = {}
for index, node in enumerate(nodes):
    for bit in node["pins"].values():
        ends.setdefault(bit, []).append(index)
start = [sum(point[axis] for point in fixed.values()) / len(fixed) for axis in (0, 1)]
places = [tuple(start) for _ in nodes]
for _ in range(200):
    moved = []
    for index, node in enumerate(nodes):
        points = []
        for bit in node["pins"].values():
            if bit in fixed:
                points.append(fixed[bit])
            points.extend(places[other] for other in ends[bit] if other != index)
        moved.append((sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)))
    places = moved

# A patch net longer than the reach of an x1 gate gets a spare buffer
# beside its driver. Driven by an OAI21x1 alone, one net of the OR tree
# across the spine read 324 ps of slew at SS against 320.
reach = float(change["drive_reach"])
for label in sorted(input_nets):
    bit = port_bits[label][1]
    readers = [index for index in ends.get(bit, [])]
    if not readers or not inputs[label].startswith("qn"):
        continue
    points = [fixed[bit]] + [places[index] for index in readers]
    span = (max(p[0] for p in points) - min(p[0] for p in points)) + (max(p[1] for p in points) - min(p[1] for p in points))
    if span <= reach:
        continue
    # a base flop's output reaching far gets a spare buffer beside the flop
    driven = next_bit
    next_bit += 1
    for index in readers:
        for pin, pin_bit in nodes[index]["pins"].items():
            if pin_bit == bit:
                nodes[index]["pins"][pin] = driven
    nodes.append({"name": label + " drive", "kind": "BUFx2", "pins": {"A": bit, "Y": driven}, "output": "Y"})
    ends[driven] = readers + [len(nodes) - 1]
    ends[bit] = [len(nodes) - 1]
    places.append(fixed[bit])
for index in range(len(nodes)):
    node = nodes[index]
    if node["kind"] in ("BUFx2", "flop", "ring_flop"):
        continue
    bit = node["pins"][node["output"]]
    points = [places[other] for other in ends[bit] if other != index] + ([fixed[bit]] if bit in fixed else [])
    points.append(places[index])
    span = (max(p[0] for p in points) - min(p[0] for p in points)) + (max(p[1] for p in points) - min(p[1] for p in points))
    if span <= reach:
        continue
    driven = next_bit
    next_bit += 1
    node["pins"][node["output"]] = driven
    nodes.append({"name": node["name"] + " drive", "kind": "BUFx2", "pins": {"A": driven, "Y": bit}, "output": "Y"})
    ends[bit] = [other for other in ends[bit] if other != index] + [len(nodes) - 1]
    ends[driven] = [index, len(nodes) - 1]
    places.append(places[index])

# nearest free spare for each node, registers first
chosen = {}
order = sorted(range(len(nodes)), key=lambda index: ("register" not in nodes[index], nodes[index]["name"]))
for index in order:
    node = nodes[index]
    candidates = free.get(node["kind"], [])
    if not candidates:
        fail(f"no free spare {node['kind']} left for {node['name']}")
    best = min(candidates, key=lambda inst: (math.dist(centre(inst), places[index]), inst.getName()))
    candidates.remove(best)
    chosen[index] = best

# wire signatures before the edits, to count the nets that routing moves
def signature(net):
    wire = net.getWire()
    if wire is None:
        return None
    digest = hashlib.md5()
    for position in range(wire.length()):
        digest.update(f"{wire.getOpcode(position)},{wire.getData(position)};".encode())
    return digest.hexdigest()


before = {net.getName(): signature(net) for net in block.getNets() if not net.isSpecial()}

# The global router watches the edits from here on, so that it routes the
# new nets as well as the touched ones.
design.evalTclString(
    f"set_routing_layers -signal {'-'.join(settings.list('route_layers'))} "
    f"-clock {'-'.join(settings.list('clock_layers'))}")
design.evalTclString("global_route -start_incremental")
touched = set()
renamed = set()
removed = set()

# nets of the patch bits
bit_nets = {}
for label, net in input_nets.items():
    bit = port_bits[label][1]
    readers = [chosen[index] for index in ends.get(bit, [])]
    copies = buffered_copies(net) if inputs[label].startswith(("pin", "net")) else [net]
    # A port's own net keeps its port buffer as its only load, so a port is
    # read from a buffered copy (nine ring_in ports met patch gates
    # directly in the third trial).
    if inputs[label].startswith("net") and net.getBTerms():
        copies = [copy for copy in copies if not copy.getBTerms()] or fail(f"{label}: port {net.getName()} has no buffer")
    if readers:
        spot = (sum(centre(inst)[0] for inst in readers) / len(readers),
                sum(centre(inst)[1] for inst in readers) / len(readers))
        net = min(copies, key=lambda copy: (math.dist(net_place(copy), spot), copy.getName()))
    bit_nets[bit] = net
for index, node in enumerate(nodes):
    bit = node["pins"][node["output"]]
    inst = chosen[index]
    if "register" in node:
        net = inst.findITerm("QN").getNet()
        if net is None:
            fail(f"{inst.getName()} is on no scan chain")
    elif "names" in node:
        name = escaped(node["names"])
        if block.findNet(name) is not None:
            fail(f"the base has a net {name} already")
        net = odb.dbNet_create(block, name)
    else:
        net = odb.dbNet_create(block, f"eco_{change['module']}_{bit}")
    bit_nets[bit] = net

report = []

# the patch's outputs onto the base pins
for label, pin in output_pins.items():
    bit = port_bits[label][1]
    old = pin.getNet()
    touched.add(old.getName())
    pin.disconnect()
    pin.connect(bit_nets[bit])
    report.append(f"{pin.getInst().getName()}/{pin.getMTerm().getName()}: {old.getName()} -> {bit_nets[bit].getName()}")

# spares wired up
for index, node in enumerate(nodes):
    inst = chosen[index]
    inst.setDoNotTouch(False)
    for pin, bit in node["pins"].items():
        iterm = inst.findITerm(pin)
        if pin == node["output"]:
            if iterm.getNet() is None:
                iterm.connect(bit_nets[bit])
            continue
        if iterm.getNet() is not None:
            old = iterm.getNet()
            old.setDoNotTouch(False)
            touched.add(old.getName())
            iterm.disconnect()
        iterm.connect(bit_nets[bit])
    x, y = centre(inst)
    report.append(f"{node['name']} ({node['kind']}) on {inst.getName()} at ({x:.2f}, {y:.2f}), "
                  f"{math.dist((x, y), places[index]):.1f} um from its place in the patch")
for net in bit_nets.values():
    touched.add(net.getName())

# tie nets left without a load
for name in list(touched):
    net = block.findNet(name)
    if net is not None and net.getName().startswith("spare_") and \
            not any(iterm.isInputSignal() for iterm in net.getITerms()):
        for iterm in list(net.getITerms()):
            iterm.getInst().setDoNotTouch(False)
            iterm.disconnect()
        net.setDoNotTouch(False)
        odb.dbNet_destroy(net)
        touched.discard(name)
        removed.add(name)

print("\n".join(report))

# routing of the touched nets alone, incremental
for name in sorted(touched):
    net = block.findNet(name)
    if net is not None and net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
design.evalTclString(f"global_route -end_incremental -congestion_report_file {out}/reports/eco_change_congestion.rpt")
design.evalTclString("source flow/route_incremental.tcl")


def tcl_call(command):
    if design.evalTclString(f"catch {{{command}}} ::route_result") != "0":
        fail(design.evalTclString("set ::route_result"))
    return design.evalTclString("set ::route_result")


# Detailed route, with each retry after DRT-1231 from the database
# written before the first attempt, in a session of its own
# (flow/route_incremental.tcl).
tcl_call("route_incremental eco_change")
attempt = int(design.evalTclString("lindex $::route_result 0"))
routed = design.evalTclString("lindex $::route_result 1")
if routed:
    routed_db = odb.dbDatabase.create()
    odb.read_db(routed_db, routed)
    routed_block = routed_db.getChip().getBlock()
else:
    routed_block = block

# nets that the router moved beside the touched ones
after = {net.getName(): signature(net) for net in routed_block.getNets() if not net.isSpecial()}
moved = sorted(name for name, wire in before.items()
               if name not in touched and name not in renamed and name not in removed and after.get(name) != wire)
report.append(f"{len(nodes)} patch cells on spares, {len(touched)} nets touched, "
              f"detailed route in {attempt} attempt{'s' if attempt > 1 else ''}"
              f"{', the later ones in sessions of their own' if attempt > 1 else ''}, "
              f"{len(moved)} other nets routed again: {' '.join(moved[:40])}")
print(report[-1])
with open(f"{out}/reports/eco_change.txt", "w") as handle:
    handle.write("\n".join(report) + "\n")
    handle.write("\n".join(f"moved {name}" for name in moved) + "\n")
if routed:
    shutil.copyfile(routed, target)
else:
    design.writeDb(target)
