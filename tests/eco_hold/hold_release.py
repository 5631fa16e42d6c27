"""Holds and releases routed nets the way flow/eco_route.py does, in both
ways (ECO_HOLD=special and fixed), without routing, and checks that every
wire comes back with the same raw data; then plants a change in one held
net and checks that the release counts it.

    openroad -no_init -no_splash -threads 1 -python -exit \
        tests/eco_hold/hold_release.py ROUTED.odb [NETS]

It needs a routed database, so CI does not run it. Exits 1 on any miss.
"""

import hashlib
import os
import sys

import odb
from openroad import Design, Tech

database = sys.argv[1]
count = int(sys.argv[2]) if len(sys.argv) > 2 else 300
source = open(os.path.join(os.path.dirname(__file__), "..", "..", "flow", "eco_route.py")).read()
functions = source[source.index("def wire_digest"):source.index("to_route = [")]

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
misses = 0


def step_functions(way):
    os.environ["ECO_HOLD"] = way
    space = {"odb": odb, "hashlib": hashlib, "os": os}
    exec(functions, space)
    return space


def routed(limit):
    return [net for net in block.getNets() if not net.isSpecial() and net.getWire() is not None][:limit]


for way in ("special", "fixed"):
    space = step_functions(way)
    nets = routed(count)
    before = [space["wire_digest"](net.getWire()) for net in nets]
    held = [space["hold"](net) for net in nets]
    changed = space["release"](held)
    same = sum(space["wire_digest"](net.getWire()) == digest for net, digest in zip(nets, before))
    print(f"{way}: {len(nets)} nets held and released, {changed} counted changed, {same} with the same raw wire")
    if changed or same != len(nets) or not nets:
        misses += 1

    # planted: the router wrote a wire on a special net, or dropped a fixed one
    held = [space["hold"](net) for net in nets[:20]]
    if way == "special":
        odb.dbWire_create(nets[0])
    else:
        odb.dbWire_destroy(nets[0].getWire())
    changed = space["release"](held)
    print(f"{way}: planted change in one held net, {changed} counted changed")
    if changed != 1:
        misses += 1

print("hold and release:", "pass" if misses == 0 else f"{misses} misses")
sys.exit(1 if misses else 0)
