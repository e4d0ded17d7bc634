#!/usr/bin/env python3
"""Holds a placed level and the flow's settings to the floorplan and scan targets."""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HALO_UM = 20.0
UTILIZATION = 0.53
MAX_ASPECT = 1.6
TOP_SIGNAL_LAYER = "Metal5"
SUPPLY_PIN_LAYER = {"prx_part": "TopMetal1", "prx_top": "TopMetal2"}
CHAINS = {"prx_part": {"core_clk": [0, 1, 2, 3]},
          "prx_top": {"core_clk": [16], "ahb_hclk": [17], "tdm_clk": [18]}}
PLAIN_CLOCKS = {"prx_part": set(), "prx_top": {"jtag_tck"}}
TOLERANCE_UM = 0.01


def read_settings(files):
    """Make-style assignments, later files winning."""
    settings = {}
    for path in files:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*(?:export\s+)?([A-Z_]+)\s*[:+?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_facts(level, results, edit):
    with tempfile.TemporaryDirectory() as scratch:
        out = Path(scratch) / "facts.json"
        env = dict(os.environ, PRX_ROOT=str(ROOT), PRX_FACTS_DB=str(Path(results) / "3_place.odb"),
                   PRX_FACTS_OUT=str(out), PRX_FACTS_EDIT=str(Path(edit).resolve()) if edit else "",
                   PRX_HALO=str(HALO_UM), PRX_FACTS_CHAINS=str(Path(results) / "scan_chains.txt"))
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(ROOT / "flow/floorplan_facts.tcl")],
                             env=env, capture_output=True, text=True, timeout=1800)
        if run.returncode != 0 or not out.exists():
            sys.stderr.write(run.stdout[-3000:] + run.stderr[-3000:])
            raise SystemExit(f"FAIL could not read the placed {level}")
        return json.loads(out.read_text())


def read_chains(results):
    chains = {}
    for line in (Path(results) / "scan_chains.txt").read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        number, position, clock, name = line.split(maxsplit=3)
        chains.setdefault(int(number), []).append((int(position), clock, name))
    return {number: sorted(members) for number, members in chains.items()}


class Verdict:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def check(self, ok, text):
        if ok:
            self.passes += 1
        else:
            self.failures.append(text)
            print(f"FAIL {text}")


def side_of(box, die):
    x0, y0, x1, y1 = box
    if abs(y0 - die[1]) < TOLERANCE_UM:
        return "south"
    if abs(y1 - die[3]) < TOLERANCE_UM:
        return "north"
    if abs(x0 - die[0]) < TOLERANCE_UM:
        return "west"
    if abs(x1 - die[2]) < TOLERANCE_UM:
        return "east"
    return "inside"


def check_settings(level, settings, verdict):
    verdict.check(settings.get("MAX_ROUTING_LAYER") == TOP_SIGNAL_LAYER,
                  f"settings: MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {TOP_SIGNAL_LAYER}")
    halo = settings.get("MACRO_PLACE_HALO", "").split()
    verdict.check(halo and all(float(value) == HALO_UM for value in halo),
                  f"settings: MACRO_PLACE_HALO is {settings.get('MACRO_PLACE_HALO')}, not {HALO_UM:g} um")
    verdict.check(float(settings.get("PRX_UTILIZATION", "0")) == UTILIZATION,
                  f"settings: starting utilisation is {settings.get('PRX_UTILIZATION')}, not {UTILIZATION}")
    if level == "prx_part":
        verdict.check(float(settings.get("PRX_MAX_ASPECT", "99")) <= MAX_ASPECT,
                      f"settings: aspect limit {settings.get('PRX_MAX_ASPECT')} exceeds {MAX_ASPECT}")


def check_outline(level, facts, size, verdict):
    die, core = facts["die"], facts["core"]
    width, height = core[2] - core[0], core[3] - core[1]
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in facts["macros"])
    verdict.check(facts["unplaced"] == 0, f"placement: {facts['unplaced']} cells unplaced")
    verdict.check(facts["top_signal_layer"] == TOP_SIGNAL_LAYER,
                  f"routing: the database routes signals up to {facts['top_signal_layer']}")
    if level == "prx_part":
        aspect = max(width, height) / min(width, height)
        verdict.check(aspect <= MAX_ASPECT + 1e-6, f"outline: core aspect {aspect:.3f} exceeds {MAX_ASPECT}")
        # Below 53% only where the north row of macros set the width.
        start = float(size.get("start_utilization", 0))
        width_bound = float(size.get("core_width_um", 0)) <= float(size.get("min_width_um", 0)) + 0.5
        verdict.check(abs(start - UTILIZATION) <= 0.01 or (start < UTILIZATION and width_bound),
                      f"outline: starting utilisation {start:.3f} is not {UTILIZATION}")
    print(f"INFO core {width:.1f} x {height:.1f} um, {facts['cells']} cells of {facts['cell_area_um2']} um2, "
          f"placed utilisation {(facts['cell_area_um2'] + macro_area) / (width * height):.3f}")


def check_macros(level, facts, verdict):
    core = facts["core"]
    by_name = {m["name"]: m for m in facts["macros"]}

    def find(prefix):
        found = [m for name, m in by_name.items() if name == prefix or name.startswith(prefix + "/")]
        verdict.check(len(found) == 1, f"macros: {len(found)} macros match {prefix}")
        return found[0] if found else None

    if level == "prx_part":
        expected = {"u_coef0": ("R90", "west"), "u_coef1": ("MXR90", "east"),
                    "u_dline": ("R0", "north"), "u_state": ("R0", "north")}
    else:
        expected = {"u_part0": ("R0", "north"), "u_part1": ("MY", "north"),
                    "u_part2": ("MX", "south"), "u_part3": ("R180", "south"),
                    "u_egress_ring/u_ring0": ("R0", "spine"), "u_egress_ring/u_ring1": ("R0", "spine")}
    for prefix, (orient, edge) in expected.items():
        macro = find(prefix)
        if not macro:
            continue
        x0, y0, x1, y1 = macro["box"]
        verdict.check(macro["orient"] == orient, f"macros: {prefix} is {macro['orient']}, not {orient}")
        verdict.check(macro["status"] in ("FIRM", "LOCKED", "COVER"), f"macros: {prefix} is {macro['status']}")
        middle_x, middle_y = (core[0] + core[2]) / 2, (core[1] + core[3]) / 2
        where = {"west": abs(x0 - core[0]) < TOLERANCE_UM, "east": abs(x1 - core[2]) < TOLERANCE_UM,
                 "north": abs(y1 - core[3]) < TOLERANCE_UM if level == "prx_part" else y0 > middle_y,
                 "south": y1 < middle_y, "spine": y0 < middle_y < y1 and x0 > middle_x}[edge]
        verdict.check(where, f"macros: {prefix} is not at the {edge}")
        for supply in macro["supplies"]:
            verdict.check(supply["net"] in ("VDD", "VSS") and supply["reached"] == supply["shapes"],
                          f"grid: {prefix} {supply['pin']} on {supply['net'] or 'no net'} reaches the grid "
                          f"at {supply['reached']} of {supply['shapes']} shapes")
    if level == "prx_part":
        bank0, bank1 = find("u_coef0"), find("u_coef1")
        if bank0 and bank1:
            verdict.check(abs(bank0["box"][1] - bank1["box"][1]) < TOLERANCE_UM,
                          "macros: the coefficient banks do not stand at the same height")
    others = [m for m in facts["macros"] if not any(m["name"] == p or m["name"].startswith(p + "/") for p in expected)]
    verdict.check(not others, f"macros: unexpected macros {[m['name'] for m in others]}")

    for a in facts["macros"]:
        for b in facts["macros"]:
            if a["name"] < b["name"]:
                ax0, ay0, ax1, ay1 = a["box"]
                bx0, by0, bx1, by1 = b["box"]
                verdict.check(ax1 <= bx0 or bx1 <= ax0 or ay1 <= by0 or by1 <= ay0,
                              f"macros: {a['name']} overlaps {b['name']}")
        x0, y0, x1, y1 = a["box"]
        verdict.check(x0 >= core[0] - TOLERANCE_UM and y0 >= core[1] - TOLERANCE_UM and
                      x1 <= core[2] + TOLERANCE_UM and y1 <= core[3] + TOLERANCE_UM,
                      f"macros: {a['name']} leaves the core")


def check_keepouts(level, facts, verdict):
    intruders = facts["halo_intruders"]
    verdict.check(not intruders, f"keep-outs: {len(intruders)} cells inside an SRAM halo, such as {intruders[:3]}")
    soft = [b for b in facts["blockages"] if b["soft"]]
    hard = [b for b in facts["blockages"] if not b["soft"]]
    verdict.check(len(soft) >= (2 if level == "prx_part" else 2), f"keep-outs: {len(soft)} channel blockages")
    verdict.check(len(hard) >= (4 if level == "prx_part" else 2), f"keep-outs: {len(hard)} halo blockages")


def check_pins(level, facts, verdict):
    die = facts["die"]
    width = die[2] - die[0]
    middle = (die[0] + die[2]) / 2
    for port in facts["ports"]:
        name = port["name"]
        if port["type"] in ("POWER", "GROUND"):
            continue
        verdict.check(len(port["boxes"]) >= 1, f"pins: {name} is not placed")
        if not port["boxes"]:
            continue
        box = port["boxes"][0]
        centre = (box[0] + box[2]) / 2
        side = side_of(box, die)
        verdict.check(all(layer in ("Metal2", "Metal3", "Metal4", "Metal5") for layer in port["layers"]),
                      f"pins: {name} is on {port['layers']}")
        if level == "prx_part":
            verdict.check(side == "south" and abs(centre - middle) <= width / 6 + TOLERANCE_UM,
                          f"pins: {name} is not in the middle third of the south edge")
            continue
        if name in ("core_clk", "core_rst_n"):
            want, ok = "south-west corner", side == "south" and box[0] - die[0] <= 200
        elif name.startswith("tdm_"):
            want, ok = "west", side == "west"
        elif name.startswith("ahb_"):
            want, ok = "north", side == "north"
        elif name.startswith("egr_"):
            want, ok = "east", side == "east"
        elif name.startswith(("jtag_", "scan_")) or name == "test_mode":
            want, ok = "south", side == "south"
        else:
            want, ok = "a known side", False
        verdict.check(ok, f"pins: {name} is on the {side} side, not the {want}")
    for net, layers in facts["supply_layers"].items():
        verdict.check(layers and layers[-1] == SUPPLY_PIN_LAYER[level] or SUPPLY_PIN_LAYER[level] in layers,
                      f"grid: {net} straps are on {layers}, without {SUPPLY_PIN_LAYER[level]}")
        above = {"prx_part": {"TopMetal2"}, "prx_top": set()}[level]
        verdict.check(not above & set(layers), f"grid: {net} has straps above {SUPPLY_PIN_LAYER[level]}")


def check_scan(level, facts, chains, verdict):
    flops = {f["name"]: f for f in facts["flops"]}
    scan_enable = next((p["name"] for p in facts["ports"] if p["name"] == "scan_en"), None)
    verdict.check(scan_enable is not None, "scan: no scan_en port")
    plain = [f for f in flops.values() if not f["master"].startswith("sg13g2_sdfrbp")]
    verdict.check(all(f["clock"] in PLAIN_CLOCKS[level] for f in plain),
                  f"scan: plain flops on chained clocks, such as {[f['name'] for f in plain if f['clock'] not in PLAIN_CLOCKS[level]][:3]}")
    expected = CHAINS[level]
    numbers = sorted(n for numbers in expected.values() for n in numbers)
    verdict.check(sorted(chains) == numbers, f"scan: chains {sorted(chains)}, not {numbers}")
    on_chain = {}
    for number, members in chains.items():
        clock = next((c for c, ns in expected.items() if number in ns), None)
        previous = f"port:scan_in[{number}]"
        for position, member_clock, name in members:
            flop = flops.get(name)
            verdict.check(flop is not None, f"scan: chain {number} names {name}, which is not a flop")
            if flop is None:
                break
            verdict.check(name not in on_chain, f"scan: {name} is on chains {on_chain.get(name)} and {number}")
            on_chain[name] = number
            verdict.check(flop["clock"] == clock == member_clock,
                          f"scan: {name} on chain {number} is clocked by {flop['clock']}, not {clock}")
            verdict.check(flop.get("scd") == previous, f"scan: chain {number} breaks at {name} ({flop.get('scd')} for {previous})")
            verdict.check(flop.get("sce") == "port:scan_en", f"scan: {name} has test enable {flop.get('sce')}")
            previous = f"pin:{name}/Q"
        last = members[-1][2] if members else ""
        verdict.check(not re.search(r"(^|/)(stage\\?\[0\\?\]|first)[^/]*$", last),
                      f"scan: chain {number} ends on a synchronizer's first stage {last}")
        out_port = next((p for p in facts["ports"] if p["name"] == f"scan_out[{number}]"), None)
        verdict.check(out_port is not None and out_port["source"] == previous,
                      f"scan: scan_out[{number}] is driven by {out_port and out_port['source']}, not {previous}")
        sizes = [len(chains[n]) for n in expected.get(clock, [])]
        verdict.check(max(sizes) - min(sizes) <= 1, f"scan: chains of {clock} are unbalanced {sizes}")
    missing = [name for name, f in flops.items() if f["master"].startswith("sg13g2_sdfrbp") and name not in on_chain]
    verdict.check(not missing, f"scan: {len(missing)} scan flops on no chain, such as {missing[:3]}")
    return on_chain


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["prx_part", "prx_top"], required=True)
    parser.add_argument("--results", required=True, help="the level's ORFS results folder")
    parser.add_argument("--settings", action="append", default=[], help="extra settings that override the flow's")
    parser.add_argument("--edit", help="a script that changes the placed design before it is judged")
    args = parser.parse_args()

    verdict = Verdict()
    settings = read_settings([ROOT / "flow/common.mk", ROOT / f"flow/{args.level}.mk", *args.settings])
    check_settings(args.level, settings, verdict)

    size_file = Path(args.results).parent.parent.parent.parent / "reports/ihp-sg13g2" / args.level / "base/floorplan_size.txt"
    size = dict(line.split(maxsplit=1) for line in size_file.read_text().splitlines() if line.strip()) \
        if size_file.exists() else {}
    verdict.check(bool(size), f"outline: no size report at {size_file}")

    facts = read_facts(args.level, args.results, args.edit)
    check_outline(args.level, facts, size, verdict)
    check_macros(args.level, facts, verdict)
    check_keepouts(args.level, facts, verdict)
    check_pins(args.level, facts, verdict)
    check_scan(args.level, facts, read_chains(args.results), verdict)

    print(f"{verdict.passes} passed, {len(verdict.failures)} failed")
    return 1 if verdict.failures else 0


if __name__ == "__main__":
    sys.exit(main())
