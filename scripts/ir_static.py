"""Static IR drop per rail of a level's grid at 1.25 times the workload's power."""

import argparse
import csv
import gzip
import os
import re
import struct
import sys
import tomllib
import zlib

from settings import config_name, limits, open_stage

SCALE = 1.25
RAILS = ("VDD", "VSS")
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
RAIL_ROW = re.compile(r"^(VDD|VSS)\s+(\d+\.\d+)\s+(\d+\.\d+)%")

# Each sign-off feed point stands for one tile of the 2 um grid on which the
# bump map's generator lays them over the pad.
FEED_TILE = 2.0

# drop map drawing
MAP_PANEL = 320
MAP_MARGIN = 12
MAP_BAR = 10
MAP_RING = 6
MAP_SCALE = [(0, 0, 110), (0, 80, 255), (0, 220, 220), (250, 220, 0), (220, 0, 0)]
MAP_OVER = (255, 0, 255)
MAP_EMPTY = (225, 225, 225)
MAP_LINE = (0, 0, 0)

parser = argparse.ArgumentParser(prog="openroad -python -exit scripts/ir_static.py")
parser.add_argument("database", help="the level's database, build/LEVEL/6_final.odb")
parser.add_argument("power", help="power of each instance on the workload, as signoff's power/instances.tsv")
parser.add_argument("--report", help="default build/LEVEL/reports/ir_static.txt")
parser.add_argument("--block-power", action="append", default=[], metavar="MASTER=FILE",
                    help="a hardened block's own power table, default build/signoff/CONFIG/power/instances.tsv, "
                         "CONFIG being the block's configuration at the grade")
parser.add_argument("--block-report", action="append", default=[], metavar="MASTER=FILE",
                    help="a hardened block's own report, default build/MASTER/reports/ir_static.txt")
parser.add_argument("--image", help="also draw each rail's drop map into this PNG and say where the worst drop lies")
arguments = parser.parse_args()

level = os.environ.get("LEVEL")
if not level:
    sys.exit("IR FAIL: LEVEL is not set")
report_path = arguments.report or os.path.join("build", level, "reports", "ir_static.txt")
lines = []


def say(text=""):
    print(text)
    lines.append(text)


def write_report():
    os.makedirs(os.path.dirname(report_path) or ".", exist_ok=True)
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def fail(reason):
    say(f"IR FAIL: {reason}")
    write_report()
    sys.exit(1)


def some(names, count=3):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


def by_master(options):
    pairs = {}
    for option in options:
        master, _, path = option.partition("=")
        if not master or not path:
            fail(f"expected MASTER=FILE, not {option}")
        pairs[master] = path
    return pairs


def read_power(path):
    """{instance: (cell, watts)} from a table in the format of signoff's power/instances.tsv."""
    if not os.path.isfile(path):
        fail(f"no power file {path}")
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or rows[0] != POWER_COLUMNS:
        fail(f"{path}: the first line is not the header {' '.join(POWER_COLUMNS)}")
    table = {}
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(POWER_COLUMNS):
            fail(f"{path}:{number}: {len(row)} columns, not {len(POWER_COLUMNS)}")
        try:
            watts = [float(value) for value in row[2:]]
        except ValueError:
            fail(f"{path}:{number}: not a number: {' '.join(row[2:])}")
        # Only the total must not be negative, since Liberty's internal
        # power may be slightly negative on a cell.
        if not all(abs(value) < float("inf") for value in watts) or watts[-1] < 0:
            fail(f"{path}:{number}: power out of range: {' '.join(row[2:])}")
        if row[0] in table:
            fail(f"{path}:{number}: {row[0]} is listed twice")
        table[row[0]] = (row[1], watts[-1])
    if not table:
        fail(f"{path}: no instance rows")
    return table


def liberty_header(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = "".join(line for _, line in zip(range(200), handle))
    found = {}
    for key, pattern in (("volts", r"\bnom_voltage\s*:\s*([\d.]+)"),
                         ("time", r"\btime_unit\s*:\s*\"?(\w+)"),
                         ("capacitance", r"\bcapacitive_load_unit\s*\(\s*1\s*,\s*(\w+)"),
                         ("resistance", r"\bpulling_resistance_unit\s*:\s*\"?(\w+)")):
        match = re.search(pattern, text)
        if not match:
            fail(f"{path}: no {key} in the library header")
        found[key] = match[1].lower()
    return found


def tcl(design, script):
    """Runs Tcl in the session and fails on a Tcl or tool error, which evalTclString only returns as text."""
    status = design.evalTclString(f"catch {{{script}}} ::ir_static_message")
    message = design.evalTclString("set ::ir_static_message")
    if status != "0":
        fail(f"OpenROAD: {message.strip() or 'error without a message'}")
    return message


def map_colour(fraction):
    if fraction > 1.0:
        return MAP_OVER
    position = max(fraction, 0.0) * (len(MAP_SCALE) - 1)
    index = min(int(position), len(MAP_SCALE) - 2)
    low, high = MAP_SCALE[index], MAP_SCALE[index + 1]
    return tuple(round(a + (b - a) * (position - index)) for a, b in zip(low, high))


def write_png(path, width, height, pixels):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    rows = b"".join(b"\x00" + bytes(pixels[3 * width * j:3 * width * (j + 1)]) for j in range(height))
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def draw_drop_map(path, block, insts, drops, full_scale):
    """VDD west and VSS east: each instance's box in the colour of its worst
    terminal drop, macros and blocks outlined, the worst instance ringed, a
    bar of the scale below."""
    die = block.getDieArea()
    scale = (MAP_PANEL - 1) / die.dx()
    panel_height = int(die.dy() * scale) + 1
    width = 2 * MAP_PANEL + 3 * MAP_MARGIN
    height = panel_height + 3 * MAP_MARGIN + MAP_BAR
    pixels = bytearray((255, 255, 255) * (width * height))

    def put(i, j, colour):
        pixels[3 * (j * width + i):3 * (j * width + i) + 3] = bytes(colour)

    def span(box, left):
        x0 = left + int((box.xMin() - die.xMin()) * scale)
        x1 = left + min(MAP_PANEL - 1, int((box.xMax() - die.xMin()) * scale))
        y0 = MAP_MARGIN + max(0, panel_height - 1 - int((box.yMax() - die.yMin()) * scale))
        y1 = MAP_MARGIN + panel_height - 1 - int((box.yMin() - die.yMin()) * scale)
        return x0, y0, max(x0, x1), max(y0, y1)

    outlined = [inst.getBBox() for inst in insts.values() if inst.getMaster().isBlock()]
    for panel, net in enumerate(RAILS):
        left = MAP_MARGIN + panel * (MAP_PANEL + MAP_MARGIN)
        worst = {}
        for name, (drop, _, _) in drops[net].items():
            x0, y0, x1, y1 = span(insts[name].getBBox(), left)
            for j in range(y0, y1 + 1):
                for i in range(x0, x1 + 1):
                    worst[i, j] = max(worst.get((i, j), 0.0), drop)
        for j in range(MAP_MARGIN, MAP_MARGIN + panel_height):
            for i in range(left, left + MAP_PANEL):
                put(i, j, map_colour(worst[i, j] / full_scale) if (i, j) in worst else MAP_EMPTY)
        for box in [*outlined, die]:
            x0, y0, x1, y1 = span(box, left)
            for i in range(x0, x1 + 1):
                put(i, y0, MAP_LINE)
                put(i, y1, MAP_LINE)
            for j in range(y0, y1 + 1):
                put(x0, j, MAP_LINE)
                put(x1, j, MAP_LINE)

        # A worst cell is about one pixel wide, so it gets a ring.
        _, x, y = max(drops[net].values(), key=lambda value: value[0])
        centre_i = left + int((x * block.getDbUnitsPerMicron() - die.xMin()) * scale)
        centre_j = MAP_MARGIN + panel_height - 1 - int((y * block.getDbUnitsPerMicron() - die.yMin()) * scale)
        for radius, colour in ((MAP_RING, (255, 255, 255)), (MAP_RING + 1, MAP_LINE)):
            for j in range(centre_j - radius - 1, centre_j + radius + 2):
                for i in range(centre_i - radius - 1, centre_i + radius + 2):
                    inside = left <= i < left + MAP_PANEL and MAP_MARGIN <= j < MAP_MARGIN + panel_height
                    if inside and abs(((i - centre_i) ** 2 + (j - centre_j) ** 2) ** 0.5 - radius) < 0.6:
                        put(i, j, colour)

    # scale bar, with a tick at every quarter
    top = 2 * MAP_MARGIN + panel_height
    length = width - 2 * MAP_MARGIN
    for i in range(length):
        for j in range(top, top + MAP_BAR):
            put(MAP_MARGIN + i, j, map_colour(i / (length - 1)))
    for quarter in range(5):
        i = MAP_MARGIN + min(length - 1, quarter * length // 4)
        for j in range(top + MAP_BAR, top + MAP_BAR + MAP_MARGIN // 2):
            put(i, j, MAP_LINE)

    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    write_png(path, width, height, pixels)
    return width, height


def main():
    if not os.path.isfile(arguments.database):
        fail(f"no database {arguments.database}")
    tech, design, settings = open_stage(arguments.database)
    block = design.getBlock()
    if block.getName() != settings.text("design"):
        fail(f"{arguments.database} holds {block.getName()}, not {settings.text('design')} of LEVEL={level}")
    level_limits = limits(level)
    share_pct = level_limits["limits"]["ir_drop_pct"] * SCALE
    estimates_mw = level_limits["power"]["macro_mw"]
    block_masters = settings.list("block_masters")

    # supply and units of the typical corner
    headers = {path: liberty_header(path) for path in settings.split(tcl(design, "kit_liberty TT"))}
    if len({tuple(header.items()) for header in headers.values()}) != 1:
        fail("the typical Liberty files differ in nom_voltage or units")
    header = next(iter(headers.values()))
    if (header["time"], header["capacitance"], header["resistance"]) != ("1ps", "ff", "1kohm"):
        fail(f"setRC.tcl is written for ps, fF and kohm, and the Liberty has {header}")
    volts = float(header["volts"])

    say(f"Static IR of {level} at {SCALE} times the workload's power, TT {volts:.2f} V")
    say()
    say(f"database    {arguments.database}")
    say(f"power file  {arguments.power}")

    # workload power of every instance
    table = read_power(arguments.power)
    insts = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}
    unknown = table.keys() - insts.keys()
    unlisted = insts.keys() - table.keys()
    if unknown:
        fail(f"the power file was not made from this database: {len(unknown)} rows name no instance ({some(unknown)})")
    if unlisted:
        fail(f"the power file was not made from this database: {len(unlisted)} instances have no row ({some(unlisted)})")
    renamed = [name for name, (cell, _) in table.items() if cell != insts[name].getMaster().getName()]
    if renamed:
        fail(f"the power file gives other cells for {len(renamed)} instances ({some(renamed)})")

    # SRAMs with their per-macro estimate
    srams = {name: inst for name, inst in insts.items()
             if inst.getMaster().isBlock() and inst.getMaster().getName() not in block_masters}
    no_estimate = {inst.getMaster().getName() for inst in srams.values()} - estimates_mw.keys()
    if no_estimate:
        fail(f"no per-macro estimate in signoff/{config_name(level)}.limits.toml for {some(no_estimate)}")
    watts = {name: cell_watts for name, (_, cell_watts) in table.items()}
    for name, inst in srams.items():
        watts[name] += estimates_mw[inst.getMaster().getName()] / 1000
    sram_liberty_mw = sum(table[name][1] for name in srams) * 1000
    sram_estimate_mw = sum(estimates_mw[inst.getMaster().getName()] for inst in srams.values())

    # Hardened blocks take the top's own row when it gives any power, else
    # the block's own run with its SRAM estimates, as sign-off does.
    block_power_files = by_master(arguments.block_power)
    block_lines = []
    block_mw = 0.0
    block_estimate_mw = 0.0
    for master in block_masters:
        copies = [name for name, inst in insts.items() if inst.getMaster().getName() == master]
        listed = [name for name in copies if table[name][1] > 0]
        if listed == copies:
            block_mw += sum(table[name][1] for name in copies) * 1000
            block_lines.append(f"{len(copies)} x {master} from this power file (their SRAM share is not known)")
            continue
        if listed:
            fail(f"the power file gives power for {some(listed)} and none for the other copies of {master}")
        path = block_power_files.get(master, os.path.join("build", "signoff", config_name(master), "power", "instances.tsv"))
        own = read_power(path)
        own_estimates = limits(master)["power"]["macro_mw"]
        own_estimate_mw = sum(own_estimates.get(cell, 0.0) for cell, _ in own.values())
        own_mw = sum(cell_watts for _, cell_watts in own.values()) * 1000 + own_estimate_mw
        for name in copies:
            watts[name] = own_mw / 1000
        block_mw += own_mw * len(copies)
        block_estimate_mw += own_estimate_mw * len(copies)
        block_lines.append(f"{len(copies)} x {master} at {own_mw:.2f} mW each from its own run ({path}), "
                           f"{own_estimate_mw:.2f} mW of it SRAM estimate")

    # blocks' own drops
    block_reports = by_master(arguments.block_report)
    block_drops = {}
    for master in block_masters:
        path = block_reports.get(master, os.path.join("build", master, "reports", "ir_static.txt"))
        if not os.path.isfile(path):
            fail(f"no IR report of {master} ({path}), so the total over both levels is not known")
        with open(path) as handle:
            block_report = handle.read().splitlines()
        found = {match[1]: float(match[3]) for match in map(RAIL_ROW.match, block_report) if match}
        if found.keys() != set(RAILS):
            fail(f"{path} gives no drop for {some(set(RAILS) - found.keys())}")
        block_drops[master] = (path, block_report, found)

    total_mw = sum(watts.values()) * 1000
    cell_mw = total_mw - block_mw - sram_liberty_mw - sram_estimate_mw
    estimate_mw = sram_estimate_mw + block_estimate_mw
    say()
    say("power at 1.0               mW")
    say(f"  standard cells     {cell_mw:9.2f}")
    say(f"  SRAMs, Liberty     {sram_liberty_mw:9.2f}   {len(srams)} SRAMs, the fakeram views' own figure")
    say(f"  SRAMs, estimate    {sram_estimate_mw:9.2f}   per-macro estimate at full activity: "
        + ", ".join(f"{sum(1 for inst in srams.values() if inst.getMaster().getName() == master)} x {master} at {mw:g}"
                    for master, mw in sorted(estimates_mw.items())))
    for master in block_masters:
        copies_mw = sum(watts[name] for name, inst in insts.items() if inst.getMaster().getName() == master) * 1000
        say(f"  {master:18} {copies_mw:9.2f}")
    for line in block_lines:
        say(f"    {line}")
    say(f"  total              {total_mw:9.2f}   analysed at {SCALE}: {total_mw * SCALE:.2f} mW")
    say(f"Estimate: {estimate_mw:.2f} mW of the total ({estimate_mw / total_mw * 100:.0f}%) is the SRAMs' "
        f"per-macro estimate, so every drop below is an estimate.")

    # M8 and M9 resistance comes from the kit's extraction rules, since the
    # platform leaves them out. No Liberty is read, so that the solver adds
    # no power of its own, and so only the layer and via lines of setRC.tcl
    # are taken (set_wire_rc needs a Liberty).
    with open(os.path.join(settings.text("platform_dir"), "setRC.tcl")) as handle:
        layer_rc = [line.strip() for line in handle if line.startswith("set_layer_rc ")]
    tcl(design, "\n".join(["set_cmd_units -time ps -capacitance fF -resistance kOhm -distance um", *layer_rc,
                   "set_layer_rc -layer M8 -resistance 8.44656e-3 -capacitance 1e-10",
                   "set_layer_rc -layer M9 -resistance 8.89465e-3 -capacitance 1e-10",
                   f"set_pdnsim_net_voltage -net VDD -voltage {volts}",
                   "set_pdnsim_net_voltage -net VSS -voltage 0.0"]))

    bad_names = [name for name, inst in insts.items() if set(inst.getName()) & set("{}")]
    if bad_names:
        fail(f"instance names with braces cannot be passed to psm: {some(bad_names)}")
    tcl(design, "\n".join(f"set_pdnsim_inst_power -inst {{{insts[name].getName()}}} -power {power * SCALE:.9e}"
                  for name, power in watts.items() if power > 0))

    # feeds at the bumps or the block pins
    out = os.path.dirname(report_path) or "."
    os.makedirs(out, exist_ok=True)
    sources = {}
    if settings.has("bump_map"):
        bump_map = settings.text("bump_map")
        sources_path = os.path.join(os.path.dirname(bump_map), f"{level}_sources.toml")
        with open(sources_path, "rb") as handle:
            points = tomllib.load(handle)["power"]["sources"]
        strap_layer = settings.text("bump_strap_layer")
        say()
        for net in RAILS:
            feeds = points.get(net, [])
            if not feeds or any(len(point) != 3 or point[0] != strap_layer for point in feeds):
                fail(f"{sources_path}: {net} needs feed points [\"{strap_layer}\", x, y]")
            sources[net] = os.path.join(out, f"ir_static_{net}.vsrc")
            with open(sources[net], "w") as handle:
                for _, x, y in feeds:
                    handle.write(f"{x},{y},{FEED_TILE},{volts if net == 'VDD' else 0.0}\n")
            say(f"{net} fed at the {len(feeds)} feed points of {sources_path} on {strap_layer}")
    else:
        pin_layer = settings.text("supply_pin_layer")
        say()
        for net in RAILS:
            boxes = [box for port in block.findNet(net).getBTerms() for pin in port.getBPins() for box in pin.getBoxes()]
            if not boxes or any(box.getTechLayer().getName() != pin_layer for box in boxes):
                fail(f"{net} needs its block pins on {pin_layer}, and has {len(boxes)} pin shapes")
            say(f"{net} fed at its {len(boxes)} block pin shapes on {pin_layer}")

    def group(name):
        master = insts[name].getMaster().getName()
        return master if master in block_masters else "SRAMs" if name in srams else "cells"

    groups = ["cells", "SRAMs", *block_masters]
    worst = {}
    rows = []
    drops = {}
    for net in RAILS:
        voltages = os.path.join(out, f"ir_static_{net}.csv")
        command = f"analyze_power_grid -net {net} -voltage_file {{{voltages}}}"
        if net in sources:
            command += f" -vsrc {{{sources[net]}}}"
        log = tcl(design, f"tee -variable ::ir_static_log {{{command}}}; set ::ir_static_log")
        for line in log.splitlines():
            if "[WARNING" in line or "[ERROR" in line:
                say(f"  {line.strip()}")
        if re.search(r"PSM-007[0-3]\]", log):
            fail(f"{net}: the solver did not find the feeds and made up its own")
        figures = {}
        for line in log.splitlines():
            match = re.match(r"\s*(Total power|Worstcase IR drop)\s*:\s*(\S+)", line)
            if match:
                figures[match[1]] = float(match[2])
        if len(figures) != 2:
            fail(f"{net}: no IR report from analyze_power_grid")

        rail_volts = volts if net == "VDD" else 0.0
        at = dict.fromkeys(groups, 0.0)
        fed = set()
        drops[net] = {}
        with open(voltages, newline="") as handle:
            for row in csv.DictReader(handle):
                name = row["Instance"].replace("\\", "")
                fed.add(name)
                load = abs(rail_volts - float(row["Voltage"]))
                at[group(name)] = max(at[group(name)], load)
                if load >= drops[net].get(name, (-1.0,))[0]:
                    drops[net][name] = (load, float(row["X location"]), float(row["Y location"]))
        loose = [name for name, power in watts.items() if power > 0 and name not in fed]
        if loose:
            netless = [name for name in loose
                       if not any(term.getNet() and term.getNet().getName() == net for term in insts[name].getITerms())]
            fail(f"{net}: {len(loose)} instances drawing {sum(watts[name] for name in loose) * 1000:.2f} mW at 1.0 "
                 f"are not on the grid, {len(netless)} of them with no pin on {net} ({some(loose)})")
        if abs(figures["Total power"] * 1000 - total_mw * SCALE) > 0.01 * total_mw * SCALE:
            fail(f"{net}: the solver drew {figures['Total power'] * 1000:.2f} mW, not {total_mw * SCALE:.2f}")

        # The solver's own worst covers the grid's nodes as well.
        drop = max([figures["Worstcase IR drop"], *at.values()])
        worst[net] = drop / volts * 100
        rows.append((net, drop, at))

    say()
    say("rail  worst mV  worst %  share %   " + "  ".join(f"{'at ' + name:>14}" for name in groups) + "  (mV)")
    for net, drop, at in rows:
        verdict = "pass" if worst[net] <= share_pct else "over"
        say(f"{net}  {drop * 1000:9.2f}  {worst[net]:6.3f}%  {share_pct:6.2f}%   "
            + "  ".join(f"{at[name] * 1000:14.2f}" for name in groups) + f"  {verdict}")
    say(f"The share of {level} is {level_limits['limits']['ir_drop_pct']}% at the workload's power, "
        f"{share_pct:.2f}% at {SCALE} times.")

    # where the worst drop lies, and the drop map
    if arguments.image:
        for net, drop, at in rows:
            name, (load, x, y) = max(drops[net].items(), key=lambda item: item[1][0])
            say(f"  {net} worst at an instance: {load * 1000:.2f} mV at {name} ({group(name)}) at ({x:.3f}, {y:.3f}) um"
                + ("" if load >= drop else f", below the solver's worst node at {drop * 1000:.2f} mV"))
        full_scale = share_pct / 100 * volts
        width, height = draw_drop_map(arguments.image, block, insts, drops, full_scale)
        say(f"  drop map {arguments.image}, {width} x {height} pixels: VDD west, VSS east, colours from "
            f"0 to {full_scale * 1000:.2f} mV (the share), magenta above it, grey where no instance stands")

    # both levels' drops add up against the specification's limit
    failed = [f"{net} {worst[net]:.3f}% over the {level} share of {share_pct:.2f}%"
              for net in RAILS if worst[net] > share_pct]
    for master, (path, block_report, found) in block_drops.items():
        limit_pct = (level_limits["limits"]["ir_drop_pct"] + limits(master)["limits"]["ir_drop_pct"]) * SCALE
        say()
        say(f"total with {master} ({path}), limit {limit_pct:.2f}% at {SCALE} times")
        for line in block_report:
            if line.startswith(("database", "power file")):
                say(f"  {master} {line}")
        for net in RAILS:
            total_pct = worst[net] + found[net]
            say(f"  {net}  {worst[net]:.3f}% + {found[net]:.3f}% = {total_pct:.3f}%"
                f"  {'pass' if total_pct <= limit_pct else 'over'}")
            if total_pct > limit_pct:
                failed.append(f"{net} {total_pct:.3f}% over both levels' {limit_pct:.2f}%")
    if not block_masters:
        say("The total over both levels is judged in the top's report.")

    say()
    say("IR FAIL: " + "; ".join(failed) if failed else "IR PASS")
    write_report()
    sys.exit(1 if failed else 0)


try:
    main()
except Exception as error:
    fail(f"{type(error).__name__}: {error}")
