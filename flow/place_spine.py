"""Hardened blocks at the corners of the die, and the spine's SRAMs between them."""

import fnmatch
import math

import odb

from settings import open_stage, stage_arguments

source, target = stage_arguments(2)
tech, design, settings = open_stage(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
kit = tech.getDB().getTech()


def microns(value):
    return round(float(value) * dbu)


def named(pattern, candidates):
    found = [inst for inst in candidates if fnmatch.fnmatchcase(inst.getName(), pattern)]
    if len(found) != 1:
        raise SystemExit(f"pattern {pattern} matches {len(found)} instances")
    return found[0]


masters = settings.list("block_masters")
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
blocks = [inst for inst in macros if inst.getMaster().getName() in masters]
srams = [inst for inst in macros if inst.getMaster().getName() not in masters]

row_height = block.getRows()[0].getSite().getHeight()
site_width = block.getRows()[0].getSite().getWidth()
pin_layer = kit.findLayer("M4")
tracks = block.findTrackGrid(pin_layer).getGridY()
track_pitch = tracks[1] - tracks[0]


def signal_pin_ys(inst):
    """Centres of the instance's M4 signal pins, as placed."""
    centres = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in iterm.getMTerm().getMPins():
            for shape in mpin.getGeometry():
                if shape.getTechLayer() == pin_layer:
                    box = iterm.getBBox()
                    centres.append((box.yMin() + box.yMax()) // 2)
                    break
    if not centres:
        raise SystemExit(f"{inst.getName()}: no signal pin on {pin_layer.getName()}")
    return centres


def off_track(inst):
    return [y for y in signal_pin_ys(inst) if (y - tracks[0]) % track_pitch]


def place(inst, orient, x, y, halo):
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    inst.setHalo(halo, halo, halo, halo, False)
    box = inst.getBBox()
    odb.dbBlockage_create(block, box.xMin() - halo, box.yMin() - halo,
                          box.xMax() + halo, box.yMax() + halo, inst)
    print(f"macro {inst.getName()} {orient} at ({x / dbu:.3f}, {y / dbu:.3f})")


# blocks at the die's corners
block_halo = microns(settings.number("block_halo"))
for entry in settings.list("block_places"):
    name, orient, corner = settings.split(entry)
    inst = named(name, blocks)
    master = inst.getMaster()
    north, east = corner.split("_")
    x = die.xMax() - master.getWidth() if east == "east" else die.xMin()
    y = die.yMax() - master.getHeight() if north == "north" else die.yMin()
    place(inst, orient, x, y, block_halo)
    missed = off_track(inst)
    if missed:
        raise SystemExit(f"{inst.getName()}: {len(missed)} pins off the M4 tracks, e.g. at {missed[0] / dbu:.3f} um")

unplaced = [inst.getName() for inst in blocks if inst.getPlacementStatus() != "FIRM"]
if unplaced:
    raise SystemExit("blocks without a place: " + " ".join(unplaced))

# spine and channels between the block columns
west = [inst.getBBox() for inst in blocks if inst.getBBox().xMin() == die.xMin()]
east = [inst.getBBox() for inst in blocks if inst.getBBox().xMax() == die.xMax()]
spine_low = max(box.xMax() for box in west)
spine_high = min(box.xMin() for box in east)
middle = (die.yMin() + die.yMax()) // 2
print(f"spine: x {spine_low / dbu:.3f} to {spine_high / dbu:.3f} um")

# The channels are closed to placement for every stage by a blockage and
# by cutting their rows, so that no tap or later cell stands there. The
# port buffers and registers stand at the spine's end of each channel.
#
# A column may keep an island of rows inside its channel for planned
# repeaters (repeater_island: for each such column, its side, distance of
# the island's west end from the die's east edge or of its east end from
# the west edge, and its width in sites). The island stays open and its
# rows keep their taps; the repeater stage fills it and blocks what the
# repeaters leave free. Only rows clear of the blocks' halos are kept
# there, and none that ends on a halo's edge, since the M5 straps stop
# short of that edge and pdngen then finds the row's rail unconnected
# (PDN-0179).
islands = {}
if settings.has("repeater_island"):
    for entry in settings.list("repeater_island"):
        island = settings.split(entry)
        islands[island[0]] = island
for side, column in (("west", west), ("east", east)):
    island = islands.get(side)
    lower, upper = sorted(column, key=lambda box: box.yMin())
    low_x = min(lower.xMin(), upper.xMin())
    high_x = max(lower.xMax(), upper.xMax())
    closed = [(low_x, high_x)]
    island_x = None
    if island:
        width = int(island[2]) * site_width
        if side == "east":
            start = die.xMax() - microns(island[1])
        else:
            start = die.xMin() + microns(island[1]) - width
        start = core.xMin() + (start - core.xMin()) // site_width * site_width
        island_x = (start, start + width)
        if not low_x < island_x[0] < island_x[1] < high_x:
            raise SystemExit(f"repeater island {island} lies outside the {side} channel")
        closed = [(low_x, island_x[0]), (island_x[1], high_x)]
        print(f"channel: repeater island from x {island_x[0] / dbu:.3f} to {island_x[1] / dbu:.3f} um")
    for closed_low, closed_high in closed:
        odb.dbBlockage_create(block, closed_low, lower.yMax(), closed_high, upper.yMin())
    print(f"channel: y {lower.yMax() / dbu:.3f} to {upper.yMin() / dbu:.3f} um, "
          f"closed from x {low_x / dbu:.3f} to {high_x / dbu:.3f} um")
    for row in list(block.getRows()):
        box = row.getBBox()
        if box.yMax() <= lower.yMax() or box.yMin() >= upper.yMin():
            continue
        if box.xMax() <= low_x or box.xMin() >= high_x:
            continue
        site = row.getSite()
        name, orient, origin_y = row.getName(), row.getOrient(), box.yMin()
        pieces = []
        if box.xMin() < low_x:
            pieces.append((f"{name}_0", box.xMin(), (low_x - box.xMin()) // site_width))
        if high_x < box.xMax():
            start = box.xMin() + -(-(high_x - box.xMin()) // site_width) * site_width
            pieces.append((f"{name}_1", start, (box.xMax() - start) // site_width))
        if island_x and box.yMin() > lower.yMax() + block_halo and box.yMax() < upper.yMin() - block_halo:
            pieces.append((f"{name}_island_{side}", island_x[0], (island_x[1] - island_x[0]) // site_width))
        odb.dbRow.destroy(row)
        for piece, start, sites in pieces:
            if sites > 0:
                odb.dbRow_create(block, piece, site, start, origin_y, orient, "HORIZONTAL",
                                 sites, site_width)


def aligned_y(inst, wanted, downward):
    """The nearest row edge at or beyond wanted that puts the pins on tracks."""
    step = -row_height if downward else row_height
    y = core.yMin() + (wanted - core.yMin()) // row_height * row_height
    if not downward and y < wanted:
        y += row_height
    for _ in range(math.lcm(row_height, track_pitch) // row_height):
        inst.setLocation(inst.getLocation()[0], y)
        if not off_track(inst):
            return y
        y += step
    raise SystemExit(f"{inst.getName()}: no y near {wanted / dbu:.3f} puts its pins on tracks")


# spine SRAMs, centred across the spine
macro_halo = microns(settings.number("macro_halo"))
for entry in settings.list("spine_macros"):
    pattern, orient, spot = settings.split(entry)
    inst = named(pattern, srams)
    master = inst.getMaster()
    x = (spine_low + spine_high - master.getWidth()) // 2
    x = core.xMin() + (x - core.xMin()) // site_width * site_width
    inst.setOrient(orient)
    inst.setLocation(x, 0)
    if spot == "north":
        y = aligned_y(inst, core.yMax() - master.getHeight(), True)
    elif spot == "south":
        y = aligned_y(inst, core.yMin(), False)
    elif spot == "centre_north":
        y = aligned_y(inst, middle + macro_halo, False)
    elif spot == "centre_south":
        y = aligned_y(inst, middle - macro_halo - master.getHeight(), True)
    else:
        raise SystemExit(f"{inst.getName()}: unknown place {spot}")
    if x - macro_halo < spine_low or x + master.getWidth() + macro_halo > spine_high:
        raise SystemExit(f"{inst.getName()} does not fit across the spine")
    place(inst, orient, x, y, macro_halo)

unplaced = [inst.getName() for inst in srams if inst.getPlacementStatus() != "FIRM"]
if unplaced:
    raise SystemExit("SRAMs without a place: " + " ".join(unplaced))

design.writeDb(target)
