#!/usr/bin/env python3

import argparse
import csv
import json
import os
import re
import struct
import sys
import zlib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
INSTANCES = ("u_part0", "u_part1", "u_part2", "u_part3")
RAILS = {"VDD": 1.2, "VSS": 0.0}
SUPPLY_V = 1.2
SCALE = 1.25
LIMIT_PCT = 2.0
LEVEL_LIMIT_PCT = {"prx_top": 1.0, "prx_part": 0.6}
NEAR_UM = 40.0
WINDOW_UM = 50.0
CORNER_UM = 300.0
MAP_WIDTH = 400
TABLES = ("workload", "power", "drop", "top_spots", "part_spots", "maps")


class RecordError(Exception):
    pass


# READING SIGN-OFF'S OUTPUTS

class Level:
    """One sign-off output folder: its report, power per instance, groups and drop per node."""

    def __init__(self, folder):
        self.folder = folder
        self.report = self.read_json(folder / "report.json")
        if self.report.get("checks", {}).get("power", {}).get("status") != "pass":
            raise RecordError(f"{folder}: the power check did not pass")
        if self.report["checks"].get("ir", {}).get("status") != "pass":
            raise RecordError(f"{folder}: the ir check did not pass")
        self.figures = self.report["figures"]
        self.watts = self.read_instances(folder / "power" / "instances.tsv")
        self.groups = self.read_groups(folder / "power" / "clocks.log")
        self.nodes = {rail: self.read_voltages(folder / "ir" / f"{rail}.voltage.csv", rail) for rail in RAILS}
        self.sources = self.read_sources(folder / "ir" / "VDD.tcl")

    @staticmethod
    def read_json(path):
        try:
            return json.loads(path.read_text())
        except (OSError, ValueError) as error:
            raise RecordError(f"{path}: {error}")

    @staticmethod
    def read_instances(path):
        watts = {}
        try:
            lines = path.read_text().splitlines()
        except OSError as error:
            raise RecordError(f"{path}: {error}")
        for line in lines[1:]:
            fields = line.split("\t")
            if len(fields) != 6:
                raise RecordError(f"{path}: unparsed line {line!r}")
            watts[fields[0]] = (fields[1], float(fields[5]))
        if not watts:
            raise RecordError(f"{path} lists no instance")
        return watts

    @staticmethod
    def read_groups(path):
        groups = {}
        try:
            lines = path.read_text().splitlines()
        except OSError as error:
            raise RecordError(f"{path}: {error}")
        for line in lines:
            if line.startswith("GROUP "):
                _, group, instance = line.split(" ", 2)
                groups[instance] = group
        if not groups:
            raise RecordError(f"{path} gives no power group")
        return groups

    @staticmethod
    def read_voltages(path, rail):
        """{instance: (drop in mV, x, y)} at the instance's worst node."""
        worst = {}
        try:
            with open(path) as stream:
                for row in csv.DictReader(line for line in stream if not line.startswith("#")):
                    drop = 1e3 * abs(float(row["Voltage"]) - RAILS[rail])
                    name = row["Instance"].replace("\\", "")
                    if name not in worst or drop > worst[name][0]:
                        worst[name] = (drop, float(row["X location"]), float(row["Y location"]))
        except (OSError, KeyError, TypeError, ValueError) as error:
            raise RecordError(f"{path}: {error!r}")
        if not worst:
            raise RecordError(f"{path} holds no voltages")
        return worst

    @staticmethod
    def read_sources(path):
        """Feed points as (x, y) in um, or [] for a level fed over its own pins."""
        try:
            text = path.read_text()
        except OSError as error:
            raise RecordError(f"{path}: {error}")
        found = re.search(r"^set ::so::sources \[list (.*)\]$", text, re.M)
        if not found:
            return []
        boxes = re.findall(r'\[list "\w+" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', found[1])
        return [((int(x0) + int(x1)) / 2000.0, (int(y0) + int(y1)) / 2000.0) for x0, y0, x1, y1 in boxes]

    def figure(self, name):
        if name not in self.figures:
            raise RecordError(f"{self.folder / 'report.json'} has no figure {name}")
        return self.figures[name]

    def database_digest(self):
        digests = [value for key, value in self.report.get("inputs", {}).items() if key.endswith(".odb")]
        return digests[0] if len(digests) == 1 else None

    def annotated(self):
        """(pins, unannotated) from the power outputs, and sign-off's own text."""
        log = (self.folder / "power" / "power.log").read_text()
        pins = re.findall(r"^PINS (\d+)$", log, re.M)
        if not pins:
            raise RecordError(f"{self.folder / 'power' / 'power.log'} gives no pin count")
        unannotated = [line for line in (self.folder / "power" / "unannotated.txt").read_text().splitlines() if line.strip()]
        items = self.report["checks"]["power"]["items"]
        text = next((item["text"] for item in items if item["name"] == "annotated"), None)
        if text is None:
            raise RecordError(f"{self.folder / 'report.json'}: the power check has no annotated item")
        return int(pins[-1]), len(unannotated), text

    def window_ns(self):
        for note in self.report["checks"]["power"].get("notes", []):
            found = re.match(r"activity is counted from ([\d.]+) to ([\d.]+) ns of the run's ([\d.]+)", note)
            if found:
                return tuple(float(value) for value in found.groups())
        raise RecordError(f"{self.folder / 'report.json'}: the power check names no activity window")


# GEOMETRY FROM THE DEF AND LEF

def def_geometry(path):
    """Die size in um and the fixed components of interest: {name: (master, x, y, orientation)}."""
    die = None
    units = 1000.0
    placed = {}
    try:
        with open(path) as stream:
            for line in stream:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                    die = ((numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units)
                elif "+ FIXED (" in line:
                    found = re.match(r"\s*- (\S+) (RM_IHPSG13_\w+|prx_part) \+ FIXED \( (-?\d+) (-?\d+) \) (\w+)", line)
                    if found:
                        name, master, x, y, orientation = found.groups()
                        placed[name] = (master, int(x) / units, int(y) / units, orientation)
                elif line.startswith("END COMPONENTS"):
                    break
    except OSError as error:
        raise RecordError(f"{path}: {error}")
    if die is None:
        raise RecordError(f"{path} has no DIEAREA")
    return die, placed


def lef_size(master):
    path = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef" / f"{master}.lef"
    try:
        found = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", path.read_text())
    except OSError as error:
        raise RecordError(f"{path}: {error}")
    if not found:
        raise RecordError(f"{path} has no SIZE")
    return float(found[1]), float(found[2])


def rectangles(placed, part_size):
    boxes = {}
    for name, (master, x, y, orientation) in placed.items():
        width, height = part_size if master == "prx_part" else lef_size(master)
        if orientation in ("W", "E", "FW", "FE"):
            width, height = height, width
        boxes[name] = (master, (x, y, x + width, y + height))
    return boxes


def near(box, x, y, margin):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


# FORMATTING

def table(caption, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def pct(millivolts):
    return 100.0 * millivolts / 1e3 / SUPPLY_V


# TABLES

def workload_table(top, runs):
    rows = []
    length = top.window_ns()[2]
    period = top.figure("period_core_clk_ns")
    for label, level in [("prx_top", top)] + [(f"prx_part as ``{name}``", level) for name, level in runs.items()]:
        pins, unannotated, text = level.annotated()
        first, last, whole = level.window_ns()
        rows.append([label, f"{first:,.0f} to {last:,.0f}", f"{(last - first) / period:,.0f}",
                     f"{pins:,}", f"{100.0 * (pins - unannotated) / pins:.1f}%",
                     text.split(",")[0].replace(" %", "%")])
    caption = (f"Activity window of ``test=workload`` ({top.figure('bench_workload_cycles'):,.0f} core cycles in all, "
               f"{length:,.0f} ns), and the pins that sign-off annotated from it")
    return table(caption, ["level", "window (ns)", "core cycles", "pins", "annotated", "sign-off's item"], rows)


def power_rows(top, runs):
    """[(label, workload mW, clock mW or None, SRAM mW or None)] and the partition power the top counted."""
    counted = {}
    for name in INSTANCES:
        node_watts = re.search(rf'"{name}" "([\d.eE+-]+)"', (top.folder / "ir" / "VDD.tcl").read_text())
        if not node_watts:
            raise RecordError(f"{top.folder / 'ir' / 'VDD.tcl'} gives no power for {name}")
        counted[name] = 1e3 * float(node_watts[1])
    rows = []
    for name, level in runs.items():
        rows.append((f"``{name}``", level.figure("power_mw"), level.figure("clock_power_mw"), level.figure("macro_power_mw")))
    rings = {name for name, (cell, watts) in top.watts.items() if cell.startswith("RM_IHPSG13")}
    ring_mw = 1e3 * sum(top.watts[name][1] for name in rings)
    own_mw = top.figure("sequential_power_mw") + top.figure("combinational_power_mw")
    rows.append(("top's own registers and gates", own_mw, None, None))
    rows.append(("top's clock network", top.figure("clock_power_mw"), top.figure("clock_power_mw"), None))
    rows.append(("ring SRAMs", ring_mw, None, ring_mw))
    return rows, counted


def power_table(top, runs):
    rows, counted = power_rows(top, runs)
    total = sum(row[1] for row in rows)
    clock = sum(row[2] for row in rows if row[2] is not None)
    sram = sum(row[3] for row in rows if row[3] is not None)
    body = [[label, f"{mw:.3f}", f"{SCALE * mw:.3f}", "" if clock_mw is None else f"{clock_mw:.3f}",
             "" if sram_mw is None else f"{sram_mw:.3f}"] for label, mw, clock_mw, sram_mw in rows]
    body.append(["die, each partition at its own activity", f"{total:.3f}", f"{SCALE * total:.3f}", f"{clock:.3f}", f"{sram:.3f}"])
    body.append(["die as the top's sign-off counts it", f"{top.figure('power_mw'):.3f}", f"{SCALE * top.figure('power_mw'):.3f}", "", ""])
    caption = (f"Power at the typical corner on the workload (the top's run counts every partition at "
               f"{max(counted.values()):.3f} mW)")
    return table(caption, ["part", "workload (mW)", f"{SCALE} times (mW)", "clock network (mW)", "SRAMs (mW)"], body)


def edge_band(top, boxes, name):
    """The top's cells in the spine beside the partition's pin edge, which faces the spine."""
    box = boxes[name][1]
    die_middle = (max(b[3] for m, b in boxes.values()) + min(b[1] for m, b in boxes.values())) / 2.0
    facing_south = box[1] > die_middle
    edge = box[1] if facing_south else box[3]
    result = {}
    for rail in RAILS:
        inside = [drop for cell, (drop, x, y) in top.nodes[rail].items()
                  if cell not in INSTANCES and box[0] <= x <= box[2]
                  and (edge - NEAR_UM <= y <= edge if facing_south else edge <= y <= edge + NEAR_UM)]
        if not inside:
            raise RecordError(f"no top cell lies within {NEAR_UM} um of {name}'s spine edge")
        result[rail] = max(inside)
    return result


def drop_table(top, runs, boxes):
    counted = power_rows(top, runs)[1]
    drawn = {name: level.figure("power_mw") for name, level in runs.items()}
    ratio = max(1.0, max(drawn[name] / counted[name] for name in drawn))
    body = []
    for rail in RAILS:
        worst = ratio * max(drop for name, (drop, x, y) in top.nodes[rail].items() if name not in INSTANCES)
        body.append(["top's own cells", rail, "", f"{worst:.3f}", f"{SCALE * worst:.3f}", f"{pct(SCALE * worst):.3f}%", ""])
    for rail in RAILS:
        for name, level in runs.items():
            part = max(drop for drop, x, y in level.nodes[rail].values())
            if name not in top.nodes[rail]:
                raise RecordError(f"the top's {rail} file has no node of {name}")
            at_pins = ratio * top.nodes[rail][name][0]
            beside = ratio * edge_band(top, boxes, name)[rail]
            total = SCALE * (part + at_pins)
            bound = SCALE * (part + beside)
            body.append([f"``{name}``", rail, f"{part:.3f}", f"{at_pins:.3f}", f"{total:.3f}",
                         f"{pct(total):.3f}%", f"{pct(bound):.3f}%"])
    caption = (f"Worst static drop per rail (limit {LIMIT_PCT}% at {SCALE} times the power"
               + (f"; the top's figures scaled by {ratio:.4f} for the partitions' own power" if ratio > 1.0 else "") + ")")
    header = ["place", "rail", "partition's own (mV)", "top's (mV)", f"sum at {SCALE} times (mV)",
              "of 1.2 V", f"of 1.2 V, with the top's worst within {NEAR_UM:.0f} um of the pin edge"]
    return table(caption, header, body)


def spot(level, rail, members):
    chosen = [(drop, name, x, y) for name, (drop, x, y) in level.nodes[rail].items() if name in members]
    return max(chosen) if chosen else None


def window_mw(level, x, y):
    total = 0.0
    for name, (drop, node_x, node_y) in level.nodes["VDD"].items():
        if abs(node_x - x) <= WINDOW_UM and abs(node_y - y) <= WINDOW_UM:
            total += level.watts.get(name, ("", 0.0))[1]
    return 1e3 * total


def spot_rows(level, regions, feeds):
    body = []
    for label, members in regions:
        found = {rail: spot(level, rail, members) for rail in RAILS}
        if any(value is None for value in found.values()):
            raise RecordError(f"{level.folder}: no node in the region '{label}'")
        rail = max(RAILS, key=lambda name: found[name][0])
        drop, name, x, y = found[rail]
        row = [label, f"{len(members):,}", f"{found['VDD'][0]:.3f}", f"{found['VSS'][0]:.3f}",
               f"{pct(drop):.3f}%", f"{name} ({x:.0f}, {y:.0f})", f"{window_mw(level, x, y):.3f}"]
        if feeds:
            row.append(f"{min(((x - fx) ** 2 + (y - fy) ** 2) ** 0.5 for fx, fy in feeds):,.0f}")
        body.append(row)
    return body


def drawing(level, name):
    return level.watts.get(name, ("", 0.0))[1] > 0.0


def top_spots(top, boxes):
    parts = [box for master, box in boxes.values() if master == "prx_part"]
    west = min(box[0] for box in parts)
    middle = (max(box[3] for box in parts) + min(box[1] for box in parts)) / 2.0
    spine = (max(box[3] for box in parts if box[3] < middle), min(box[1] for box in parts if box[1] > middle))
    rings = [(name, box) for name, (master, box) in boxes.items() if master.startswith("RM_IHPSG13")]
    nodes = top.nodes["VDD"]
    clock = {name for name in nodes if top.groups.get(name) == "clock" and drawing(top, name)}
    logic = {name for name in nodes if top.groups.get(name) != "clock" and drawing(top, name) and name not in INSTANCES}

    def in_spine(name):
        return spine[0] <= nodes[name][2] <= spine[1]

    corner = {name for name in clock if nodes[name][1] <= CORNER_UM and nodes[name][2] <= CORNER_UM}
    margin = {name for name in clock if nodes[name][1] < west and name not in corner}
    trunk = {name for name in clock if in_spine(name) and re.match(r"clk(trunk|tap)_", name)}
    leaves = {name for name in clock if in_spine(name) and name not in trunk}
    ring_pins = {name for name, box in rings}
    beside = {name for name in logic | clock if name not in ring_pins
              and any(near(box, nodes[name][1], nodes[name][2], NEAR_UM) for ring, box in rings)}
    regions = [
        (f"clock buffers within {CORNER_UM:.0f} um of the southwest corner", corner),
        ("clock buffers in the west margin", margin),
        ("trunk buffers and taps along the spine", trunk),
        ("other clock buffers in the spine", leaves),
        ("registers and gates in the spine", {name for name in logic if in_spine(name) and name not in ring_pins}),
        ("ring SRAMs' supply pins", ring_pins),
        (f"cells within {NEAR_UM:.0f} um of the ring SRAMs", beside),
        ("partitions' supply pins", set(INSTANCES)),
    ]
    header = ["place", "cells", "VDD (mV)", "VSS (mV)", "worse rail, of 1.2 V", "worst node (um)",
              f"own cells' power within {WINDOW_UM:.0f} um (mW)", "nearest feed (um)"]
    return table(f"Peaks of the top's own drop at the workload's power (the level's share is {LEVEL_LIMIT_PCT['prx_top']}%)",
                 header, spot_rows(top, regions, top.sources))


def part_spots(part, boxes):
    nodes = part.nodes["VDD"]
    clock = {name for name in nodes if part.groups.get(name) == "clock" and drawing(part, name)}
    logic = {name for name in nodes if part.groups.get(name) != "clock" and drawing(part, name)}
    srams = sorted((name, box) for name, (master, box) in boxes.items() if master.startswith("RM_IHPSG13"))
    macro_pins = {name for name, box in srams}
    regions = [("SRAMs' supply pins", macro_pins)]
    for name, box in srams:
        store = name.split("/")[0]
        members = {cell for cell in logic | clock if cell not in macro_pins and near(box, nodes[cell][1], nodes[cell][2], NEAR_UM)}
        regions.append((f"cells within {NEAR_UM:.0f} um of ``{store}``", members))
    regions.append((f"cells within {NEAR_UM:.0f} um of the south edge, where the pins are",
                    {name for name in logic | clock if name not in macro_pins and nodes[name][2] <= NEAR_UM}))
    regions.append(("MAC lanes, clock buffers aside", {name for name in logic if name.startswith("g_lane[")}))
    regions.append(("clock buffers and gates", clock))
    regions.append(("every cell", logic | clock))
    header = ["place", "cells", "VDD (mV)", "VSS (mV)", "worse rail, of 1.2 V", "worst node (um)",
              f"own cells' power within {WINDOW_UM:.0f} um (mW)"]
    return table(f"Peaks of the partition's own drop at the workload's power (the level's share is {LEVEL_LIMIT_PCT['prx_part']}%)",
                 header, spot_rows(part, regions, []))


# DROP MAPS

def colour(fraction):
    stops = [(0.0, (48, 18, 120)), (0.25, (40, 110, 230)), (0.5, (30, 200, 120)), (0.75, (245, 200, 40)), (1.0, (200, 20, 20))]
    fraction = min(1.0, max(0.0, fraction))
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for rgb in pixels[row] for value in rgb) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def drop_map(level, die, boxes, path, skip, marks):
    """The worse rail's drop at every node, the worst node in each pixel, macros outlined."""
    scale = MAP_WIDTH / die[0]
    height = int(die[1] * scale) + 1
    bar = 10
    worst = [[None] * MAP_WIDTH for _ in range(height)]
    for rail in RAILS:
        for name, (drop, x, y) in level.nodes[rail].items():
            if name in skip:
                continue
            column = min(MAP_WIDTH - 1, int(x * scale))
            row = min(height - 1, int((die[1] - y) * scale))
            if worst[row][column] is None or drop > worst[row][column]:
                worst[row][column] = drop
    # A large cell has one node, so gaps between nodes take their neighbours' worst.
    for _ in range(2):
        filled = [line[:] for line in worst]
        for row in range(height):
            for column in range(MAP_WIDTH):
                if worst[row][column] is not None:
                    continue
                around = [worst[r][c] for r in range(max(0, row - 1), min(height, row + 2))
                          for c in range(max(0, column - 1), min(MAP_WIDTH, column + 2)) if worst[r][c] is not None]
                if around and not any(near(box, column / scale, die[1] - row / scale, -1.0 / scale) for master, box in boxes.values()):
                    filled[row][column] = max(around)
        worst = filled
    top_mv = max(value for line in worst for value in line if value is not None)
    pixels = [[(190, 190, 190) if value is None else colour(value / top_mv) for value in line] for line in worst]
    for master, (x0, y0, x1, y1) in boxes.values():
        left, right = int(x0 * scale), min(MAP_WIDTH - 1, int(x1 * scale))
        upper, lower = int((die[1] - y1) * scale), min(height - 1, int((die[1] - y0) * scale))
        for column in range(left, right + 1):
            pixels[upper][column] = pixels[lower][column] = (0, 0, 0)
        for row in range(upper, lower + 1):
            pixels[row][left] = pixels[row][right] = (0, 0, 0)
    for x, y in marks:
        column, row = int(x * scale), int((die[1] - y) * scale)
        for dr in range(-2, 3):
            for dc in range(-2, 3):
                if 0 <= row + dr < height and 0 <= column + dc < MAP_WIDTH:
                    pixels[row + dr][column + dc] = (255, 255, 255)
    pixels += [[(255, 255, 255)] * MAP_WIDTH for _ in range(3)]
    pixels += [[colour(column / (MAP_WIDTH - 1)) for column in range(MAP_WIDTH)] for _ in range(bar)]
    write_png(path, MAP_WIDTH, len(pixels), pixels)
    return top_mv


def maps(top, part, top_geometry, part_geometry, folder, suffix):
    lines = []
    for name, level, (die, boxes), marks, what in (
            ("prx_top", top, top_geometry, top.sources, "the top's own cells, with the feed points as white squares"),
            ("prx_part", part, part_geometry, [], "the partition, fed over its TopMetal1 pins")):
        skip = set(INSTANCES) | {cell for cell, (master, watts) in level.watts.items() if master.startswith("RM_IHPSG13")}
        path = folder / f"{name}_{suffix}.png"
        peak = drop_map(level, die, boxes, path, skip, marks)
        shown = os.path.relpath(path, ROOT / "runs") if path.resolve().is_relative_to((ROOT / "runs").resolve()) else path
        lines.append(f".. figure:: {shown}\n\n   Static drop of {what}: the worse rail at each point, "
                     f"from 0 mV (dark blue) to {peak:.2f} mV (red), macros outlined ({die[0]:,.0f} x {die[1]:,.0f} um).\n")
    return "\n".join(lines)


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Print the power-virus IR record's tables from sign-off's output folders.")
    parser.add_argument("--top", type=Path, default=ROOT / "build" / "signoff" / "prx_top")
    parser.add_argument("--part", type=Path, default=ROOT / "build" / "signoff" / "prx_part")
    parser.add_argument("--instance", action="append", default=[], metavar="NAME=FOLDER",
                        help="a partition run on another instance's activity (default build/signoff/ir_NAME)")
    parser.add_argument("--table", choices=TABLES + ("all",), default="all")
    parser.add_argument("--maps", type=Path, help="folder for the drop maps")
    parser.add_argument("--suffix", default="ir016")
    args = parser.parse_args()

    try:
        top = Level(args.top)
        part = Level(args.part)
        named = json.loads((ROOT / "designs" / "prx_part.json").read_text())["bench"]["instance"].split(".")[-1]
        given = dict(entry.split("=", 1) for entry in args.instance)
        runs = {}
        for name in INSTANCES:
            folder = Path(given[name]) if name in given else ROOT / "build" / "signoff" / f"ir_{name}"
            if name == named and name not in given:
                runs[name] = part
            elif not folder.is_dir():
                raise RecordError(f"no partition run on {name}'s activity in {folder}")
            else:
                runs[name] = Level(folder)
            if runs[name].database_digest() is None or runs[name].database_digest() != part.database_digest():
                raise RecordError(f"{runs[name].folder} read another partition database than {part.folder}")

        part_die, part_placed = def_geometry(args.part / "layout" / "final.def")
        part_boxes = rectangles(part_placed, part_die)
        top_die, top_placed = def_geometry(args.top / "layout" / "final.def")
        top_boxes = rectangles(top_placed, part_die)

        output = []
        wanted = TABLES if args.table == "all" else (args.table,)
        if "workload" in wanted:
            output.append(workload_table(top, runs))
        if "power" in wanted:
            output.append(power_table(top, runs))
        if "drop" in wanted:
            output.append(drop_table(top, runs, top_boxes))
        if "top_spots" in wanted:
            output.append(top_spots(top, top_boxes))
        if "part_spots" in wanted:
            output.append(part_spots(part, part_boxes))
        if "maps" in wanted and args.maps:
            args.maps.mkdir(parents=True, exist_ok=True)
            output.append(maps(top, part, (top_die, top_boxes), (part_die, part_boxes), args.maps, args.suffix))
    except (RecordError, OSError) as error:
        print(f"ir_record: {error}", file=sys.stderr)
        return 1
    print("\n".join(output), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
