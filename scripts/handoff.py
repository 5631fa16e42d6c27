"""Hand-off views of both levels, collected from a finished build and each read back once."""

import argparse
import csv
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tkinter
from collections import Counter
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("mtt_slice", "elbe_mtt")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
# the specification's 100 MHz scan shift
SHIFT_PERIOD_PS = 10000

# Warnings STA-1111, 1140 and 1212, which reading the kit's Liberty at
# several corners gives about the kit's own files, pass when they name the
# kit. Every other warning fails the read.
KIT_WARNINGS = {"1111", "1140", "1212"}
KIT_NAMES = ("/platforms/asap7/", "asap7sc7p5t_", "fakeram")


class HandoffError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def settings(level, period):
    """The level's flow settings that the hand-off needs, read by Tcl as the flow reads them."""
    tcl = tkinter.Tcl()
    tcl.eval("source flow/platform.tcl")
    tcl.setvar("core_period", period)
    tcl.eval(f"source flow/settings/{level}.tcl")
    found = {name: list(tcl.splitlist(tcl.getvar(name))) if tcl.eval(f"info exists {name}") == "1" else []
             for name in ("route_layers", "block_masters", "block_places", "grid_straps")}
    found["supply_pin_layer"] = tcl.getvar("supply_pin_layer")
    found["platform_dir"] = tcl.getvar("platform_dir")
    return found


def checkout_state(folder):
    """Commit and tree state of a checkout, read without touching its index."""
    try:
        head = subprocess.run(["git", "-C", str(folder), "rev-parse", "HEAD"],
                              capture_output=True, text=True, check=True).stdout.strip()
        status = subprocess.run(["git", "-C", str(folder), "--no-optional-locks", "status", "--porcelain"],
                                capture_output=True, text=True, check=True).stdout
    except subprocess.CalledProcessError:
        return "none", f"{folder} is not a git checkout"
    changed = [line[3:] for line in status.splitlines() if line.strip()]
    return head, "clean" if not changed else "modified: " + " ".join(changed)


def same_but_date(first, second):
    """Whether two SPEF files differ at most in their *DATE line."""
    with open(first, "rb") as one, open(second, "rb") as two:
        for left, right in zip(one, two):
            if left != right and not (left.startswith(b"*DATE") and right.startswith(b"*DATE")):
                return False
        return one.read(1) == b"" and two.read(1) == b""


def netlist_ports(netlist, level):
    """Every port bit of the level's module in a written netlist."""
    with open(netlist) as handle:
        text = handle.read()
    start = text.find(f"module {level} ")
    if start < 0:
        return []
    end = text.find("endmodule", start)
    body = text[start:end if end > 0 else len(text)]
    ports = []
    for match in re.finditer(r"^\s*(?:input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^\s;]+)\s*;", body, re.M):
        high, low, name = match.groups()
        if high is None:
            ports.append(name)
        else:
            first, last = sorted((int(high), int(low)))
            ports.extend(f"{name}[{bit}]" for bit in range(first, last + 1))
    return ports


def log_faults(text):
    """Error lines, and warnings that do not come from the kit's own files."""
    faults = []
    for line in text.splitlines():
        if re.search(r"\[ERROR|^Error|^ERROR", line):
            faults.append(line)
            continue
        warning = re.search(r"\[WARNING \w+-(\d+)\]|^Warning (\d+):|^Warning:|^\[WARNING", line)
        if warning:
            code = warning.group(1) or warning.group(2)
            if code not in KIT_WARNINGS or not any(name in line for name in KIT_NAMES):
                faults.append(line)
    return faults


class Handoff:
    def __init__(self, build, out, folders, signoff_folders, grades):
        self.build = Path(os.path.abspath(build))
        self.grades = grades
        # build and sign-off folder of each level, its own name unless given
        self.folders = {level: folders.get(level, level) for level in LEVELS}
        self.signoff_folders = {level: signoff_folders.get(level, self.folders[level]) for level in LEVELS}
        self.out = Path(os.path.abspath(out))
        self.checkout = self.build.parent
        os.chdir(ROOT)
        self.logs = self.out / "logs"
        self.work = self.out / "work"
        # The settings derive a few flow figures from the period that the
        # build was made at.
        period_file = self.build / "core_period_ps"
        if not period_file.is_file():
            raise HandoffError(f"{period_file} is missing: the build gives no period")
        self.build_period = period_file.read_text().strip()
        self.settings = {level: settings(level, self.build_period) for level in LEVELS}
        self.parents = {master: level for level in LEVELS for master in self.settings[level]["block_masters"]}

    def level_dir(self, level):
        return self.out / level

    def report(self, level):
        path = self.build / "signoff" / self.signoff_folders[level] / "report.json"
        if not path.is_file():
            raise HandoffError(f"{path} is missing: run make signoff first")
        with open(path) as handle:
            return json.load(handle)

    # step with its log and run time
    def run(self, name, command, env=None, finished=None, unset=()):
        self.logs.mkdir(parents=True, exist_ok=True)
        log = self.logs / f"{name}.log"
        start = time.time()
        session_env = {key: value for key, value in {**os.environ, **(env or {})}.items() if key not in unset}
        with open(log, "w") as handle:
            status = subprocess.run(command, cwd=ROOT, env=session_env,
                                    stdout=handle, stderr=subprocess.STDOUT).returncode
        seconds = time.time() - start
        text = log.read_text(errors="replace")
        faults = []
        if status:
            faults.append(f"exit status {status}")
        if finished:
            faults.extend(log_faults(text))
            if finished not in text:
                faults.append(f"the session did not reach its end ({finished})")
        print(f"{name}: {seconds:.0f} s, {'failed' if faults else 'done'}", flush=True)
        return {"name": name, "seconds": seconds, "log": log, "faults": faults, "text": text}

    # collection
    def sources(self, level):
        """Each hand-off file: its name, source, the run that made it, its log and what it is."""
        build = self.build / self.folders[level]
        signoff = self.build / "signoff" / self.signoff_folders[level]
        level_settings = self.settings[level]
        route_top = level_settings["route_layers"][-1]
        made_here = level not in self.parents
        rows = [
            (f"{level}.gds", build / "6_final.gds", "make signoff, flow/gds.py", build / "logs/6_gds.log",
             "layout stream of the final database with the kit's cell layouts"
             + (" and each block's own GDS" if level_settings["block_masters"] else "")
             + " merged in; the SRAM cells are empty, since the kit ships no SRAM layout"),
            (f"{level}.v", build / "6_final.v", "make signoff, flow/final.tcl", build / "logs/6_final.log",
             "final netlist of the routed database without fill, decap and tap cells"),
        ]
        for corner in CORNERS:
            rows.append((f"{level}_{corner}.spef", signoff / "parasitics" / f"{corner}.spef",
                         f"signoff run signoff/{self.signoff_folders[level]}.toml (parasitics)", signoff / "parasitics/SS.log",
                         f"parasitics for {corner}: the sign-off run's own OpenRCX extraction of the final database."
                         " The kit has one rule set, so the sign-off run extracts once and SS, TT and FF"
                         " are the same extraction"))
        views = self.work / level / "views" if made_here else build / "views"
        view_run = "make handoff" if made_here else "make signoff (views of a block)"
        view_log = self.logs if made_here else build / "logs"
        rows.append((f"{level}.lef", views / f"{level}.lef", f"{view_run}, flow/abstract.tcl",
                     view_log / (f"{level}_views_lef.log" if made_here else "views_lef.log"),
                     f"abstract for the parent: pins, supply pins, and obstructions over the outline on every"
                     f" layer up to {route_top} and on any layer in use above it"))
        for corner in CORNERS:
            rows.append((f"{level}_{corner}.lib", views / f"{level}_{corner}.lib", f"{view_run}, flow/timing_model.tcl",
                         view_log / (f"{level}_views_{corner}.log" if made_here else f"views_{corner}.log"),
                         f"timing model at {corner} from the final database and build/{self.folders[level]}/6_final.spef,"
                         " with the functional constraints less their port drivers and the scan enable free"
                         + (", the blocks by their own Liberty of that corner" if level_settings["block_masters"] else "")))
            rows.append((f"min/{level}_{corner}.lib", views / "min" / f"{level}_{corner}.lib",
                         f"{view_run}, flow/timing_model.tcl and flow/min_view.py",
                         view_log / (f"{level}_views_{corner}.log" if made_here else f"views_{corner}.log"),
                         f"min view at {corner}: the timing model above with each clock-to-output arc lowered to"
                         " the earliest arrival at its output, for min delays (read_liberty -min beside the"
                         " timing model with -max)"))
        for grade, period in self.grades.items():
            for mode in MODES:
                name = self.constraints_name(level, mode, grade)
                rows.append((name, self.work / level / "constraints" / name, "make handoff, scripts/handoff_sdc.tcl",
                             self.logs / f"{level}_{mode}_{grade}_sdc.log",
                             f"constraints of the {mode} mode for the {grade} MHz grade: constraints/{level}.{mode}.sdc"
                             f" read with CORE_PERIOD_PS={period} on the final database, its extraction and the"
                             " clock tree built, as sign-off reads it, and written by write_sdc with "
                             + (f"clk at {period} ps" if mode == "func" else
                                f"the clocks at the shift rate and any bound between them at {period} ps")
                             + " and each port budget as a number against a register's clock pin"))
        return rows

    @staticmethod
    def constraints_name(level, mode, grade):
        return f"{level}.{mode}.{grade}.sdc"

    def top_views(self, pool):
        """Views of each level that no other level reads, written as make writes a block's."""
        jobs = []
        for level in LEVELS:
            if level in self.parents:
                continue
            build = self.build / self.folders[level]
            blocks = self.settings[level]["block_masters"]
            env = {
                "LEVEL": level,
                "FLOW_OUT": str(self.work / level),
                "DATABASE": str(build / "6_final.odb"),
                "VIEW_DIR": str(self.work / level / "views"),
                "MIN_VIEW_DIR": str(self.work / level / "views" / "min"),
                "PARASITICS": str(build / "6_final.spef"),
            }
            # The blocks are read through their hand-off views, so the top's
            # model rests on the very Liberty that is handed off with it.
            if blocks:
                env["BLOCK_VIEWS"] = str(self.level_dir(blocks[0]))
            for path in (build / "6_final.odb", build / "6_final.spef"):
                if not path.is_file() or path.stat().st_size == 0:
                    raise HandoffError(f"{path} is missing or empty")
            openroad = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit"]
            jobs.append(pool.submit(self.run, f"{level}_views_lef", openroad + ["flow/abstract.tcl"], env))
            for corner in CORNERS:
                jobs.append(pool.submit(self.run, f"{level}_views_{corner}", openroad + ["flow/timing_model.tcl"],
                                        {**env, "CORNER": corner}))
        for job in jobs:
            result = job.result()
            if result["faults"]:
                print(result["text"][-3000:])
                raise HandoffError(f"{result['name']} failed: {result['log']}")

    def constraints(self, pool):
        """Each level's SDC at each grade, read on its final database with the hand-off parasitics."""
        jobs = []
        # longest sessions first
        for level in reversed(LEVELS):
            database = self.build / self.folders[level] / "6_final.odb"
            if not database.is_file() or database.stat().st_size == 0:
                raise HandoffError(f"{database} is missing or empty")
            (self.work / level / "constraints").mkdir(parents=True, exist_ok=True)
            for grade, period in self.grades.items():
                for mode in MODES:
                    written = self.work / level / "constraints" / self.constraints_name(level, mode, grade)
                    env = {
                        "LEVEL": level,
                        "FLOW_OUT": str(self.work / level),
                        "DATABASE": str(database),
                        "HANDOFF": str(self.out),
                        "MODE": mode,
                        "GRADE": grade,
                        "CORE_PERIOD_PS": str(period),
                        "SDC_OUT": str(written),
                        "COUNTS_OUT": str(written.with_suffix(".counts")),
                    }
                    openroad = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/handoff_sdc.tcl"]
                    jobs.append(pool.submit(self.run, f"{level}_{mode}_{grade}_sdc", openroad, env,
                                            f"{written.name}: "))
        for job in jobs:
            result = job.result()
            if result["faults"]:
                print(result["text"][-3000:])
                raise HandoffError(f"{result['name']} failed: {result['log']}")

    def checksums(self, level):
        folder = self.level_dir(level)
        return {name: sha256(folder / name) for name, *_ in self.sources(level) if (folder / name).is_file()}

    def collect(self, level):
        folder = self.level_dir(level)
        folder.mkdir(parents=True)
        for name, source, *_ in self.sources(level):
            if source.is_relative_to(self.work):
                continue
            self.copy(source, folder / name)

    def copy(self, source, target):
        if not source.is_file():
            raise HandoffError(f"{source} is missing")
        if source.stat().st_size == 0:
            raise HandoffError(f"{source} is empty")
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)

    def shown(self, path):
        """A log's path as the build's checkout or the hand-off folder names it."""
        if path is None:
            return ""
        if path.is_relative_to(self.out):
            return str(path.relative_to(self.out))
        return self.record_key(path) or str(path)

    def record_key(self, source):
        """The name under which a sign-off run records a file among its inputs."""
        if source.is_relative_to(self.build):
            return "build/" + str(source.relative_to(self.build))
        if source.is_relative_to(self.checkout):
            return str(source.relative_to(self.checkout))
        return None

    # Files that the sign-off run judged must be the ones handed off, or the
    # hand-off would carry views that sign-off never saw.
    def judged(self, level, checksums):
        report = self.report(level)
        inputs = report.get("inputs", {})
        marks = {}
        database = f"build/{self.folders[level]}/6_final.odb"
        if inputs.get(database) != sha256(self.build / self.folders[level] / "6_final.odb"):
            raise HandoffError(f"the sign-off run of {level} judged another {database}: run make signoff again")
        for name, source, *_ in self.sources(level):
            key = self.record_key(source)
            if key in inputs:
                if inputs[key] != checksums[name]:
                    raise HandoffError(f"{name} differs from the {key} that the sign-off run of {level} judged")
                marks[name] = f"judged by the sign-off run of {level} ({report['verdict']})"
            elif source.is_relative_to(self.build / "signoff" / self.signoff_folders[level]):
                marks[name] = f"made by the sign-off run of {level} ({report['verdict']})"
            elif source.is_relative_to(self.work):
                marks[name] = f"made from the database that the sign-off run of {level} judged ({report['verdict']})"
            elif name == f"{level}.v" and self.same_file(source, self.build / "signoff" / self.signoff_folders[level] / "layout/final.v"):
                marks[name] = (f"the same as the netlist that the sign-off run of {level} ({report['verdict']})"
                               " wrote from the database it judged")
            else:
                marks[name] = f"not among the inputs of the sign-off run of {level}"
        # block views that the parent's sign-off read
        parent = self.parents.get(level)
        if parent:
            parent_report = self.report(parent)
            for name, source, *_ in self.sources(level):
                key = self.record_key(source)
                if key in parent_report.get("inputs", {}):
                    if parent_report["inputs"][key] != checksums[name]:
                        raise HandoffError(f"{name} differs from the {key} that the sign-off run of {parent} read")
                    marks[name] += f"; read by the sign-off run of {parent} ({parent_report['verdict']})"
        return marks

    @staticmethod
    def same_file(first, second):
        return second.is_file() and first.stat().st_size == second.stat().st_size and sha256(first) == sha256(second)

    def manifest(self, level, checksums, marks):
        own_commit, own_tree = checkout_state(ROOT)
        build_commit, build_tree = checkout_state(self.checkout)
        extraction = self.build / self.folders[level] / "6_final.spef"
        rows = []
        for name, source, made_by, log, description in self.sources(level):
            target = self.level_dir(level) / name
            commit, tree = (own_commit, own_tree) if made_by.startswith("make handoff") else (build_commit, build_tree)
            if name.endswith(".spef") and extraction.is_file():
                same = same_but_date(target, extraction)
                description += (f"; the same as build/{self.folders[level]}/6_final.spef but for its date line"
                                if same else f"; differs from build/{self.folders[level]}/6_final.spef")
            rows.append([name, target.stat().st_size, checksums[name], commit, tree, made_by, self.shown(log),
                         marks[name], description])
        with open(self.level_dir(level) / "manifest.csv", "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["file", "bytes", "sha256", "commit", "tree", "made_by", "log", "signoff", "description"])
            writer.writerows(rows)

    # read-back
    def read_gds(self, level, gds, expected_cells, block_cells):
        """Top cell, cell count, layers and any block's merged layout, read by KLayout."""
        start = time.time()
        faults = []
        notes = []
        summary = {}
        try:
            layout = db.Layout()
            layout.read(str(gds))
            tops = [cell.name for cell in layout.top_cells()]
            if tops != [level]:
                faults.append(f"top cells {tops}, expected [{level}]")
            if expected_cells is None:
                faults.append(f"build/{self.folders[level]}/logs/6_gds.log does not give the stream's cell count")
            elif layout.cells() != expected_cells:
                faults.append(f"{layout.cells()} cells, the stream step wrote {expected_cells}")
            top = layout.cell(level)
            layer_map = self.layer_map()
            present = {(info.layer, info.datatype): index for index, info in
                       ((index, layout.get_info(index)) for index in layout.layer_indexes())}
            for name in self.expected_layers(level):
                index = present.get(layer_map[name])
                if index is None:
                    faults.append(f"layer {name} {layer_map[name]} is absent")
                elif top is not None and top.begin_shapes_rec(index).at_end():
                    faults.append(f"layer {name} holds no shape under {level}")
            notes.append(f"{layout.cells()} cells as written, top cell {' '.join(tops)}, {len(present)} layers,"
                         f" shapes on {' '.join(self.expected_layers(level))}")

            for master, cells in block_cells.items() if top is not None else ():
                block = layout.cell(master)
                if block is None or block.is_empty():
                    faults.append(f"no layout of {master} in the GDS")
                    continue
                copies = sum(instance.size() for instance in top.each_inst() if instance.cell_index == block.cell_index())
                expected_copies = len(self.settings[level]["block_places"])
                if copies != expected_copies:
                    faults.append(f"{copies} copies of {master}, expected {expected_copies}")
                merged = self.cell_shapes(layout, block)
                if not cells:
                    faults.append(f"{master}.gds did not read back, so the merged {master} cannot be compared")
                    continue
                if set(merged) != set(cells):
                    faults.append(f"the cells under {master} differ from those in {master}.gds")
                    continue
                changed = [name for name in cells if {layer: set(shapes) for layer, shapes in merged[name].items()}
                           != {layer: set(shapes) for layer, shapes in cells[name].items()}]
                if changed:
                    faults.append(f"{len(changed)} cells under {master} differ in shape from {master}.gds"
                                  f" ({' '.join(changed[:5])})")
                repeated = [name for name in cells if merged[name] != cells[name]]
                notes.append(f"{master}: {copies} copies, {len(merged)} cells under it, drawn as in {master}.gds")
                # The stream reads the kit's cells and then the block's GDS,
                # which holds the same cells again, and KLayout adds the
                # second copy's shapes to the first.
                if repeated:
                    notes.append(f"{master}: {len(repeated)} cells shared with {level} hold shapes more than once")
            if top is not None:
                summary = self.cell_shapes(layout, top)
        except Exception as error:
            faults.append(f"KLayout: {error}")
        seconds = time.time() - start
        print(f"{level}_gds: {seconds:.0f} s, {'failed' if faults else 'done'}", flush=True)
        log = self.logs / f"{level}_gds.log"
        log.write_text("\n".join(notes + faults) + "\n")
        return {"name": f"{level}_gds", "seconds": seconds, "log": log, "faults": faults, "text": "\n".join(notes),
                "cells": summary}

    @staticmethod
    def cell_shapes(layout, cell):
        """The shapes on each layer of the cell and of every cell under it, by name."""
        found = {}
        for index in [cell.cell_index()] + list(cell.called_cells()):
            child = layout.cell(index)
            found[child.name] = {str(layout.get_info(layer)): Counter(str(shape) for shape in child.shapes(layer).each())
                                 for layer in layout.layer_indexes() if child.shapes(layer).size()}
        return found

    def layer_map(self):
        text = Path(self.settings[LEVELS[0]]["platform_dir"], "KLayout", "asap7.lyt").read_text()
        return {name: (int(layer), int(datatype)) for name, layer, datatype in
                re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)}

    def expected_layers(self, level):
        """Metal from M1 to the level's highest routing or grid layer, and the vias between."""
        level_settings = self.settings[level]
        metals = [level_settings["route_layers"][-1], level_settings["supply_pin_layer"]]
        metals += level_settings["grid_straps"][0::2]
        highest = max(int(name[1:]) for name in metals)
        return [f"M{index}" for index in range(1, highest + 1)] + [f"V{index}" for index in range(1, highest)]

    def stream_cells(self, level):
        log = self.build / self.folders[level] / "logs/6_gds.log"
        match = re.search(rf"^{level}: (\d+) cells", log.read_text(), re.M) if log.is_file() else None
        return int(match.group(1)) if match else None

    def read_back(self, pool):
        jobs = []
        # longest sessions first
        for level in reversed(LEVELS):
            folder = self.level_dir(level)
            ports = self.work / level / "ports.txt"
            ports.parent.mkdir(parents=True, exist_ok=True)
            netlist = folder / f"{level}.v"
            ports.write_text("\n".join(netlist_ports(netlist, level) if netlist.is_file() else []) + "\n")
            openroad = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/handoff_views.tcl"]
            jobs.append(pool.submit(self.run, f"{level}_lef_lib", openroad,
                                    {"LEVEL": level, "HANDOFF_LEVEL": str(folder), "PORTS": str(ports)},
                                    "read back complete"))
            sta = ["sta", "-no_init", "-threads", "1", "-exit", "scripts/handoff_netlist.tcl"]
            jobs.append(pool.submit(self.run, f"{level}_netlist_spef", sta,
                                    {"LEVEL": level, "HANDOFF": str(self.out), "BUILD_PERIOD_PS": self.build_period,
                                     "CORNERS": " ".join(CORNERS), "PARASITICS": " ".join(CORNERS)},
                                    "read back complete"))
            for grade in self.grades:
                for mode in MODES:
                    name = self.constraints_name(level, mode, grade)
                    counts = (self.work / level / "constraints" / name).with_suffix(".counts")
                    jobs.append(self.read_constraints(pool, level, mode, grade, folder / name, counts))
        jobs.append(pool.submit(self.read_layouts))
        results = []
        for job in jobs:
            result = job.result()
            results.extend(result if isinstance(result, list) else [result])
        return results

    def read_constraints(self, pool, level, mode, grade, sdc, counts=None, step="sdc_read"):
        """One SDC alone in a plain session without the flow's period, held to its grade."""
        env = {
            "LEVEL": level,
            "HANDOFF": str(self.out),
            "SDC": str(sdc),
            "GRADE_PERIOD_PS": str(self.grades[grade]),
            "CLOCK_PERIOD_PS": str(self.grades[grade] if mode == "func" else SHIFT_PERIOD_PS),
            "COUNTS": str(counts) if counts else "",
        }
        sta = ["sta", "-no_init", "-threads", "1", "-exit", "scripts/handoff_constraints.tcl"]
        return pool.submit(self.run, f"{level}_{mode}_{grade}_{step}", sta, env, "read back complete",
                           unset=("CORE_PERIOD_PS",))

    def read_layouts(self):
        """Blocks first, so that a parent's GDS is held to each block's own."""
        results = []
        cells = {}
        for level in sorted(LEVELS, key=lambda level: level not in self.parents):
            blocks = {master: cells.get(master) for master in self.settings[level]["block_masters"]}
            result = self.read_gds(level, self.level_dir(level) / f"{level}.gds", self.stream_cells(level), blocks)
            cells[level] = result.pop("cells")
            results.append(result)
        return results

    def summary(self, results, record=True):
        lines = []
        for result in results:
            verdict = "FAIL" if result["faults"] else "PASS"
            detail = [line for line in result["text"].splitlines()
                      if re.match(r"^\S+\.(lef|lib|v|spef|sdc): |^\d+ cells|^\w+: \d+ (copies|cells)", line)]
            lines.append(f"{verdict} {result['name']} ({result['seconds']:.0f} s, {os.path.relpath(result['log'], self.out)})")
            lines.extend(f"    {line}" for line in detail)
            lines.extend(f"    {fault}" for fault in result["faults"][:20])
        if record:
            (self.out / "readback.txt").write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        return all(not result["faults"] for result in results)

    def clear(self):
        build = self.build.resolve()
        out = self.out.resolve()
        owned = [build / name for name in tuple(self.folders.values()) + ("signoff",)]
        if out == build or any(out == folder or folder in out.parents for folder in owned):
            raise HandoffError(f"the hand-off folder {out} lies in the build's own files")
        for name in LEVELS + ("logs", "work", "readback.txt"):
            path = self.out / name
            if path.is_dir():
                shutil.rmtree(path)
            elif path.exists():
                path.unlink()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build", help="build folder of a finished make signoff, only read")
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--jobs", type=int, default=2, help="tool sessions side by side, one thread each")
    parser.add_argument("--folder", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="a level's build and sign-off folder under another name")
    parser.add_argument("--signoff-folder", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="a level's sign-off folder under build/signoff, such as elbe_mtt=elbe_mtt_950")
    parser.add_argument("--grade", action="append", default=[], metavar="GRADE=PERIOD_PS", required=True,
                        help="a speed grade by its frequency in MHz and its core clock period, such as 950=1052")
    parser.add_argument("--read-back-only", action="store_true",
                        help="read back the views already in the hand-off folder, writing only the logs")
    parser.add_argument("--read-sdc", action="append", default=[], metavar="LEVEL.MODE.GRADE=FILE",
                        help="read back only this SDC as that level's hand-off constraints, against the views"
                             " in the hand-off folder")
    arguments = parser.parse_args()
    folders = dict(entry.split("=", 1) for entry in arguments.folder)
    signoff_folders = dict(entry.split("=", 1) for entry in arguments.signoff_folder)
    grades = {grade: int(period) for grade, period in (entry.split("=", 1) for entry in arguments.grade)}
    unknown = sorted((set(folders) | set(signoff_folders)) - set(LEVELS))
    if unknown:
        parser.error(f"no level {' '.join(unknown)}")
    checks = []
    for entry in arguments.read_sdc:
        key, sdc = entry.split("=", 1)
        level, mode, grade = (key.split(".") + ["", "", ""])[:3]
        if level not in LEVELS or mode not in MODES or grade not in grades:
            parser.error(f"no level, mode or grade {key}")
        checks.append((level, mode, grade, Path(os.path.abspath(sdc))))
    handoff = Handoff(arguments.build, arguments.out, folders, signoff_folders, grades)
    start = time.time()

    if checks:
        with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            jobs = [handoff.read_constraints(pool, *check, step="sdc_check") for check in checks]
            results = [job.result() for job in jobs]
        sys.exit(0 if handoff.summary(results, record=False) else 1)

    try:
        with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            if not arguments.read_back_only:
                handoff.clear()
                # blocks first, since a parent's views read theirs
                for level in sorted(LEVELS, key=lambda level: level not in handoff.parents):
                    handoff.collect(level)
                checksums = {level: handoff.checksums(level) for level in LEVELS}
                marks = {level: handoff.judged(level, checksums[level]) for level in LEVELS}
                print(f"collect: {time.time() - start:.0f} s", flush=True)
                stamp = time.time()
                handoff.top_views(pool)
                handoff.constraints(pool)
                for level in LEVELS:
                    for name, source, *_ in handoff.sources(level):
                        if source.is_relative_to(handoff.work):
                            handoff.copy(source, handoff.level_dir(level) / name)
                print(f"views: {time.time() - stamp:.0f} s", flush=True)
            stamp = time.time()
            results = handoff.read_back(pool)
        passed = handoff.summary(results)
        print(f"read-back: {time.time() - stamp:.0f} s", flush=True)
        if passed and not arguments.read_back_only:
            for level in LEVELS:
                checksums[level].update(handoff.checksums(level))
                handoff.manifest(level, checksums[level], marks[level])
    except HandoffError as error:
        print(f"handoff: {error}")
        sys.exit(1)
    print(f"handoff: {time.time() - start:.0f} s in all")
    if not passed:
        print("handoff: a view did not read back" + ("" if arguments.read_back_only else "; no manifest was written"))
        sys.exit(1)


if __name__ == "__main__":
    main()
