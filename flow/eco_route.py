"""Detailed routing of the nets that the ECO stage rerouted, with the other nets held."""

import hashlib
import os
import time

import odb
from settings import open_stage, stage_arguments

placed_path, routed_path = stage_arguments(2)
tech, design, settings = open_stage(placed_path)
block = design.getBlock()

# The router works on every net in the database, even with one net to
# route: a pass over the routed slice took 18 minutes on 8 threads, and
# the passes after it stood at 168 violations from the fourth to the
# ninth. Nets that keep their wires become special nets for the run, with
# their shapes copied as special wires, so the router sees fixed shapes,
# and they are turned back afterwards. A pass then took 4 minutes on 4
# threads.
#
# Against special wires the router skips the corner and end-of-line
# rules: after such a route it reported no violation, and sign-off found
# 39 between the new wires and their neighbours. A second route with the
# neighbours free is not yet part of the step: with their first-route
# guides, or with guides over their own wires, the router stopped with
# DRT-0218 (guide not connected) on over 1,000 nets.
#
# The router destroys every routed wire that it does not write back, so
# the held wires are detached from their nets meanwhile. It also stops
# with DRT-0300 on a special net's pin that keeps an access point from the
# first route, so those are cleared; nothing after this stage reads them.
# A held net keeps no guides: with them, 807 failed the router's
# connection check (DRT-0218).


def wire_digest(wire):
    return hashlib.md5(repr([(wire.getOpcode(index), wire.getData(index))
                             for index in range(wire.length())]).encode()).hexdigest()


def wire_shapes(wire):
    """Each shape as (layer or via, x1, y1, x2, y2); a via as its origin."""
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                shapes.append((shape.getTechVia() or shape.getVia(), x, y, x, y))
            else:
                shapes.append((shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return shapes


def hold_special(net):
    copy = odb.dbSWire_create(net, "ROUTED")
    for owner, x1, y1, x2, y2 in wire_shapes(net.getWire()):
        if isinstance(owner, odb.dbTechLayer):
            odb.dbSBox_create(copy, owner, x1, y1, x2, y2, "NONE")
        else:
            odb.dbSBox_create(copy, owner, x1, y1, "NONE")
    wire = net.getWire()
    digest = wire_digest(wire)
    wire.detach()
    net.clearGuides()
    for iterm in net.getITerms():
        iterm.clearPrefAccessPoints()
    net.setSpecial()
    return net, (copy, wire, digest)


def release_special(net, kept):
    copy, wire, digest = kept
    odb.dbSWire_destroy(copy)
    net.clearSpecial()
    if net.getWire() is not None:
        return False
    wire.attach(net)
    return wire_digest(net.getWire()) == digest


# A trial way of holding (ECO_HOLD=fixed): the nets stay ordinary and
# their wires are written again with every path FIXED, which the router
# reads as a net it may not move, so that it checks the new wires against
# them as against any routed net. The decoder gives Python no RECT
# operands, so they are read from the raw wire. Junctions would refer to
# raw positions that the copy does not keep, so a wire with one stops the
# step. Afterwards the wires are written again as ROUTED, and their shapes
# must equal those before.
PATH_OPS = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
            odb.dbWireDecoder.VWIRE)


def recode(net, wire_type):
    old = net.getWire()
    rects = [tuple(old.getData(index + k) for k in range(4)) for index in range(old.length())
             if old.getOpcode(index) & 0x1F == 14]
    ops = []
    decoder = odb.dbWireDecoder()
    decoder.begin(old)
    op = decoder.next()
    while op != odb.dbWireDecoder.END_DECODE:
        if op == odb.dbWireDecoder.PATH:
            ops.append((op, decoder.getLayer()))
        elif op in PATH_OPS:
            raise SystemExit(f"ECO route: a junction in {net.getName()}, which the copy does not keep")
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            ops.append((op, decoder.getPoint() if op == odb.dbWireDecoder.POINT else decoder.getPoint_ext()))
        elif op == odb.dbWireDecoder.VIA:
            ops.append((op, decoder.getVia()))
        elif op == odb.dbWireDecoder.TECH_VIA:
            ops.append((op, decoder.getTechVia()))
        elif op == odb.dbWireDecoder.RECT:
            ops.append((op, rects.pop(0)))
        elif op == odb.dbWireDecoder.ITERM:
            ops.append((op, decoder.getITerm()))
        elif op == odb.dbWireDecoder.BTERM:
            ops.append((op, decoder.getBTerm()))
        elif op == odb.dbWireDecoder.RULE:
            # a non-default rule belongs to the path just opened
            ops[-1] = ops[-1] + (decoder.getRule(),)
        else:
            raise SystemExit(f"ECO route: wire op {op} in {net.getName()} not handled")
        op = decoder.next()
    odb.dbWire_destroy(old)
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    for entry in ops:
        op = entry[0]
        if op == odb.dbWireDecoder.PATH:
            encoder.newPath(entry[1], wire_type, *entry[2:])
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            encoder.addPoint(*entry[1])
        elif op == odb.dbWireDecoder.VIA:
            encoder.addVia(entry[1])
        elif op == odb.dbWireDecoder.TECH_VIA:
            encoder.addTechVia(entry[1])
        elif op == odb.dbWireDecoder.RECT:
            encoder.addRect(*entry[1])
        elif op == odb.dbWireDecoder.ITERM:
            encoder.addITerm(entry[1])
        elif op == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(entry[1])
    encoder.end()


def shapes_digest(wire):
    return hashlib.md5(repr([(owner.getName(), x1, y1, x2, y2)
                             for owner, x1, y1, x2, y2 in wire_shapes(wire)]).encode()).hexdigest()


def hold_fixed(net):
    digest = shapes_digest(net.getWire())
    recode(net, "FIXED")
    net.clearGuides()
    for iterm in net.getITerms():
        iterm.clearPrefAccessPoints()
    return net, digest


def release_fixed(net, digest):
    if net.getWire() is None:
        return False
    recode(net, "ROUTED")
    return shapes_digest(net.getWire()) == digest


hold_way = os.environ.get("ECO_HOLD", "special")
if hold_way not in ("special", "fixed"):
    raise SystemExit(f"ECO route: ECO_HOLD={hold_way}, not special or fixed")
hold = hold_fixed if hold_way == "fixed" else hold_special
release_one = release_fixed if hold_way == "fixed" else release_special


def release(held):
    return sum(0 if release_one(net, kept) else 1 for net, kept in held)


to_route = [net for net in block.getNets()
            if not net.isSpecial() and net.getWire() is None and net.getGuides()]
rerouted = {net.getId() for net in to_route}
print(f"ECO route: {len(to_route)} nets to route")
if to_route:
    design.evalTclString(f"set_routing_layers -signal {'-'.join(settings.list('route_layers'))} "
                         f"-clock {'-'.join(settings.list('clock_layers'))}")
    design.evalTclString(f"set_thread_count {settings.text('route_threads')}")

    start = time.time()
    held = [hold(net) for net in block.getNets()
            if not net.isSpecial() and net.getWire() is not None and net.getId() not in rerouted]
    print(f"ECO route: {len(held)} nets held ({hold_way}) in {time.time() - start:.1f} s")
    failed = design.evalTclString(
        f"catch {{detailed_route -output_drc {settings.text('out')}/reports/5_3_eco_drc.rpt -verbose 1}}")
    changed = release(held)
    if failed != "0":
        raise SystemExit("ECO route: the router stopped with an error")
    unrouted = [net.getName() for net in to_route if net.getWire() is None]
    print(f"ECO route: {changed} held nets changed, {len(unrouted)} nets left unrouted, "
          f"{time.time() - start:.0f} s")
    if changed or unrouted:
        raise SystemExit(f"ECO route failed: {changed} held nets changed, unrouted: {unrouted[:5]}")

design.evalTclString("check_antennas")
design.evalTclString("global_connect")
design.evalTclString(f"write_db {routed_path}")
