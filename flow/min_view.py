"""Min view of a block: its Liberty view with each clock-to-output arc moved to the earliest arrival.

write_timing_model gives each clock-to-output arc one delay table, built
on the latest arrival at the port, and a parent that reads that view
takes the same table for hold. This writes a copy for min delays: each
rising_edge arc's cell_rise and cell_fall values are lowered by the
port's spread, the latest less the earliest arrival of that output edge
in the same session (a table of port, rise spread, fall spread in ps).
Everything else is copied as it stands. Every clock-to-output arc must
have a spread and every spread an arc, or nothing is written.

usage: min_view.py VIEW SPREADS OUT LIBRARY_NAME
"""

import re
import sys

PIN = re.compile(r'^\s*pin\("?([^")]+)"?\)\s*\{')
TIMING = re.compile(r"^\s*timing\(\)\s*\{")
TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;")
TABLE = re.compile(r"^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(")
VALUES = re.compile(r'^(\s*values\(")([^"]*)("\);\s*)$')
LIBRARY = re.compile(r"^(\s*library\s*\()\s*[^)]*(\).*)$")


def read_spreads(path):
    spreads = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                raise SystemExit(f"{path}:{number}: expected port, rise spread and fall spread: {line.rstrip()}")
            port, rise, fall = fields
            values = {"cell_rise": float(rise), "cell_fall": float(fall)}
            if min(values.values()) < 0:
                raise SystemExit(f"{path}:{number}: a spread below zero: {line.rstrip()}")
            if port in spreads:
                raise SystemExit(f"{path}:{number}: port {port} twice")
            spreads[port] = values
    return spreads


def min_view(lines, spreads, library_name):
    out = []
    depth = 0
    pin = None
    pin_depth = None
    timing_depth = None
    timing_type = None
    table = None
    used = set()
    named = False
    for number, line in enumerate(lines, 1):
        match = LIBRARY.match(line)
        if match and depth == 0:
            line = f"{match.group(1)}{library_name}{match.group(2)}\n"
            named = True
        match = PIN.match(line)
        if match:
            pin, pin_depth = match.group(1), depth
        if TIMING.match(line):
            timing_depth, timing_type = depth, None
        match = TYPE.match(line)
        if match and timing_depth is not None:
            timing_type = match.group(1)
        match = TABLE.match(line)
        if match and timing_depth is not None:
            if timing_type is None:
                raise SystemExit(f"line {number}: a table before the timing group's type")
            table = match.group(1)
        match = VALUES.match(line)
        if match and table in ("cell_rise", "cell_fall") and timing_type == "rising_edge":
            if pin not in spreads:
                raise SystemExit(f"line {number}: clock-to-output arc of {pin} has no spread")
            spread = spreads[pin][table]
            try:
                values = [float(value) - spread for value in match.group(2).split(",")]
            except ValueError:
                raise SystemExit(f"line {number}: unparsed values: {line.rstrip()}")
            line = match.group(1) + ",".join(f"{value:.5f}" for value in values) + match.group(3)
            used.add((pin, table))
        out.append(line)
        depth += line.count("{") - line.count("}")
        if timing_depth is not None and depth <= timing_depth:
            timing_depth, timing_type, table = None, None, None
        if pin_depth is not None and depth <= pin_depth:
            pin, pin_depth = None, None
        if depth < 0:
            raise SystemExit(f"line {number}: unbalanced braces")
    if depth != 0:
        raise SystemExit("unbalanced braces at the end of the view")
    if not named:
        raise SystemExit("no library group")
    missing = [f"{port} {table}" for port in spreads for table in ("cell_rise", "cell_fall")
               if (port, table) not in used]
    if missing:
        raise SystemExit(f"spreads with no clock-to-output table: {', '.join(missing[:10])}")
    return out


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    view, spreads_path, out, library_name = sys.argv[1:]
    spreads = read_spreads(spreads_path)
    if not spreads:
        raise SystemExit(f"{spreads_path} holds no spread")
    with open(view) as handle:
        lines = handle.readlines()
    result = min_view(lines, spreads, library_name)
    with open(out, "w") as handle:
        handle.writelines(result)
    largest = max(spreads.items(), key=lambda item: max(item[1].values()))
    print(f"min view: {len(spreads)} outputs lowered, largest spread {max(largest[1].values()):.1f} ps ({largest[0]})")


if __name__ == "__main__":
    main()
