#!/usr/bin/env python3

import argparse
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
STAGES = ("6_final", "5_route", "4_cts", "3_place")
START_STAGE = "2_1_floorplan"
MAX_ASPECT = 1.6
UTILISATION = 0.53
UTILISATION_TOLERANCE = 0.01
CHANNEL_UM = 40.0
ROWS = (("u_part0", "u_part1"), ("u_part2", "u_part3"))


class CheckError(Exception):
    pass


def results(level):
    return ROOT / "build" / "flow" / level / "results" / "ihp-sg13g2" / level / "base"


def latest_database(results, stages):
    """The highest stage whose database is no older than the stages below it, so a rerun's stale tail is skipped."""
    chosen = None
    for stage in reversed(stages):
        database = results / f"{stage}.odb"
        if database.is_file() and (chosen is None or database.stat().st_mtime >= chosen.stat().st_mtime):
            chosen = database
    return chosen


def write_facts(database, facts):
    environment = dict(os.environ, PRX_OUTLINE_ODB=str(database), PRX_OUTLINE_FACTS=str(facts))
    facts.unlink(missing_ok=True)
    log = facts.with_suffix(".log")
    try:
        done = subprocess.run(["openroad", "-threads", "1", "-no_init", "-no_splash", "-exit", str(HERE / "outline.tcl")],
                              capture_output=True, text=True, timeout=900, cwd=ROOT, env=environment)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"openroad did not finish on {database}: {error}")
    log.write_text(done.stdout + done.stderr)
    if done.returncode != 0:
        raise CheckError(f"openroad failed on {database}, log {log}")


def read_facts(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    facts = {"blocks": {}}
    done = False
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or line.startswith("#"):
            continue
        try:
            if words[0] in ("die", "core") and len(words) == 5:
                facts[words[0]] = [float(word) for word in words[1:]]
            elif words[0] in ("cell_area", "buffer_area", "macro_area") and len(words) == 2:
                facts[words[0]] = float(words[1])
            elif words[0] == "block" and len(words) == 7:
                facts["blocks"][words[1]] = [float(word) for word in words[3:]]
            elif words[0] == "done" and len(words) == 1:
                done = True
            else:
                raise ValueError
        except ValueError:
            raise CheckError(f"{path}: unparsed line: {line}")
    missing = [key for key in ("die", "core", "cell_area", "buffer_area", "macro_area") if key not in facts]
    if missing or not done:
        raise CheckError(f"{path} is incomplete ({', '.join(missing) or 'no done line'})")
    return facts


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def main():
    parser = argparse.ArgumentParser(description="Partition aspect and starting utilisation, and the width of the channels between partitions, from the flow's databases.")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "own" / "outline")
    parser.add_argument("--facts", type=Path, help="judge the facts files in this folder and run nothing")
    args = parser.parse_args()

    passed = failed = 0

    def item(ok, text):
        nonlocal passed, failed
        print(("PASS " if ok else "FAIL ") + text)
        if ok:
            passed += 1
        else:
            failed += 1

    # FACTS
    wanted = {"prx_part_start": ("prx_part", [START_STAGE]), "prx_part": ("prx_part", STAGES),
              "prx_top": ("prx_top", STAGES)}
    facts = {}
    for key, (level, stages) in wanted.items():
        try:
            if args.facts:
                path = args.facts / f"{key}.facts"
                print(f"inputs: {key} from {path}")
            else:
                database = latest_database(results(level), stages)
                if database is None:
                    raise CheckError(f"no database of {level} ({', '.join(stages)}) under {results(level)}")
                args.build.mkdir(parents=True, exist_ok=True)
                path = args.build / f"{key}.facts"
                write_facts(database, path)
                print(f"inputs: {key} from {database.relative_to(ROOT)}")
            facts[key] = read_facts(path)
        except CheckError as error:
            item(False, f"inputs {key}: {error}")

    # PARTITION
    if "prx_part" in facts:
        die = facts["prx_part"]["die"]
        width, height = die[2] - die[0], die[3] - die[1]
        aspect = max(width, height) / min(width, height)
        item(aspect <= MAX_ASPECT, f"aspect prx_part: {width:.2f} x {height:.2f} um, {aspect:.3f}:1 (limit {MAX_ASPECT})")
    if "prx_part_start" in facts:
        start = facts["prx_part_start"]
        core = area(start["core"])
        logic = start["cell_area"] - start["buffer_area"]
        share = (logic + start["macro_area"]) / core
        with_buffers = (start["cell_area"] + start["macro_area"]) / core
        item(abs(share - UTILISATION) <= UTILISATION_TOLERANCE,
             f"starting utilisation prx_part: {100 * share:.1f}% of {core:.0f} um2, {logic:.0f} um2 of cells without "
             f"buffers and ties and {start['macro_area']:.0f} um2 of macros ({100 * with_buffers:.1f}% with them), "
             f"target {100 * UTILISATION:.0f}% within {100 * UTILISATION_TOLERANCE:.0f}")

    # TOP
    if "prx_top" in facts:
        blocks = facts["prx_top"]["blocks"]
        for west, east in ROWS:
            if west not in blocks or east not in blocks:
                item(False, f"channel {west} to {east}: the top has no such partition instances")
                continue
            gap = blocks[east][0] - blocks[west][2]
            item(0 <= gap <= CHANNEL_UM + 0.005, f"channel {west} to {east}: {gap:.2f} um (limit {CHANNEL_UM})")

    for key in ("prx_part", "prx_top"):
        if key in facts:
            level = facts[key]
            share = (level["cell_area"] + level["macro_area"]) / area(level["core"])
            print(f"INFO utilisation {key}: {100 * share:.1f}% of the core, cells and macros")

    print(f"outline: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
