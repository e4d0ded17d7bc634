#!/usr/bin/env python3

import argparse
import csv
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
PARTITIONS = ("u_part0", "u_part1", "u_part2", "u_part3")
RAILS = {"VDD": 1.2, "VSS": 0.0}
SUPPLY_V = 1.2
SCALE = 1.25
LIMIT_PCT = 2.0
LEVEL_BUDGET_PCT = {"prx_part": 0.6, "prx_top": 1.0}
STAGES = ("6_final", "5_route", "4_cts", "3_place")
SRAMS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist")
TIMEOUT = 3600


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


def read_voltages(path):
    """{instance: worst drop in volts} for one rail's voltage file."""
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    rail = path.name.split(".")[0]
    if rail not in RAILS:
        raise CheckError(f"{path} names no rail of {', '.join(RAILS)}")
    with open(path) as stream:
        lines = [line for line in stream if not line.startswith("#")]
    worst = {}
    reader = csv.DictReader(lines)
    if not reader.fieldnames or "Instance" not in reader.fieldnames or "Voltage" not in reader.fieldnames:
        raise CheckError(f"{path} has no Instance and Voltage columns")
    for number, row in enumerate(reader, 2):
        try:
            drop = abs(float(row["Voltage"]) - RAILS[rail])
        except (TypeError, ValueError):
            raise CheckError(f"{path}: unparsed row {number}: {row}")
        instance = row["Instance"].replace("\\", "")
        worst[instance] = max(drop, worst.get(instance, 0.0))
    if not worst:
        raise CheckError(f"{path} holds no voltages")
    return worst


def run(command, log, environment):
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT, cwd=ROOT, env=environment)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"{command[0]} did not finish: {error}")
    log.write_text(" ".join(command) + "\n" + done.stdout + done.stderr)
    if done.returncode != 0:
        raise CheckError(f"{command[0]} failed (exit {done.returncode}), log {log}")
    if "PSM-007" in done.stdout + done.stderr:
        raise CheckError(f"the solver found no node under a feed point, log {log}")


def flow_drop(level, stage, activity, part_watts, build):
    """Run grid_drop.tcl on the level's flow database; return its folder and the level's power."""
    stages = [stage] if stage else list(STAGES)
    database = latest_database(results(level), stages)
    if database is None:
        raise CheckError(f"no database of {level} ({', '.join(stages)}) under {results(level)}")
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    libs = [kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"]
    libs += [kit / "sg13g2_sram" / "lib" / f"{name}_typ_1p20V_25C.lib" for name in SRAMS]
    folder = build / level
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.glob("*.voltage.csv"):
        old.unlink()
    environment = dict(os.environ, PRX_ROOT=str(ROOT), PRX_IR_LEVEL=level, PRX_IR_OUT=str(folder),
                       PRX_IR_LIBS=" ".join(str(lib) for lib in libs), PRX_IR_ODB=str(database),
                       PRX_IR_ACTIVITY=str(activity), PRX_IR_PART_WATTS=str(part_watts),
                       PRX_IR_SOURCES=str(results("prx_top") / "power_sources.txt"))
    run(["openroad", "-threads", "2", "-no_init", "-no_splash", "-exit", str(HERE / "grid_drop.tcl")],
        folder / "grid_drop.log", environment)
    watts = None
    for line in (folder / "power.txt").read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "level_watts":
            watts = float(words[1])
    if watts is None:
        raise CheckError(f"no level_watts line in {folder / 'power.txt'}")
    origin = f"{database.relative_to(ROOT)}, activity {activity} in place of the workload (an estimate)"
    return folder, watts, origin


def main():
    parser = argparse.ArgumentParser(description="Static drop of each partition instance and rail, the top's share and the partition's own added, at 1.25 times the workload's power.")
    parser.add_argument("--source", choices=("auto", "signoff", "flow"), default="auto",
                        help="sign-off's ir outputs, or our own analysis of the flow's latest databases (auto: sign-off's if both levels have them)")
    parser.add_argument("--part-stage")
    parser.add_argument("--top-stage")
    parser.add_argument("--activity", type=float, default=0.2,
                        help="switching per clock cycle of every net, for our own analysis")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "own" / "ir")
    parser.add_argument("--voltages", type=Path,
                        help="judge the voltage files in this folder's prx_part/ and prx_top/ and run nothing")
    args = parser.parse_args()

    passed = failed = 0

    def item(ok, text):
        nonlocal passed, failed
        print(("PASS " if ok else "FAIL ") + text)
        if ok:
            passed += 1
        else:
            failed += 1

    def close():
        print(f"ir_sum: {passed} passed, {failed} failed")
        return 1 if failed else 0

    # INPUTS
    folders = {}
    try:
        if args.voltages:
            folders = {level: args.voltages / level for level in LEVEL_BUDGET_PCT}
            print(f"inputs: voltage files under {args.voltages}")
        else:
            signoff = {level: ROOT / "build" / "signoff" / level / "ir" for level in LEVEL_BUDGET_PCT}
            complete = all((signoff[level] / f"{rail}.voltage.csv").is_file()
                           for level in signoff for rail in RAILS)
            if args.source == "signoff" and not complete:
                raise CheckError("sign-off has not written the ir outputs of both levels")
            if args.source == "signoff" or (args.source == "auto" and complete):
                folders = signoff
                for level, folder in folders.items():
                    print(f"inputs: {level} from sign-off's ir outputs in {folder.relative_to(ROOT)}")
            else:
                args.build.mkdir(parents=True, exist_ok=True)
                part_folder, part_watts, origin = flow_drop("prx_part", args.part_stage, args.activity, 0.0, args.build)
                print(f"inputs: prx_part from {origin}, {1e3 * part_watts:.1f} mW")
                top_folder, top_watts, origin = flow_drop("prx_top", args.top_stage, args.activity, part_watts, args.build)
                print(f"inputs: prx_top from {origin}, {1e3 * top_watts:.1f} mW with each partition at {1e3 * part_watts:.1f} mW")
                folders = {"prx_part": part_folder, "prx_top": top_folder}
    except CheckError as error:
        item(False, f"inputs: {error}")
        return close()

    # DROP
    limit_v = LIMIT_PCT / 100 * SUPPLY_V
    for rail in RAILS:
        try:
            part = read_voltages(folders["prx_part"] / f"{rail}.voltage.csv")
            top = read_voltages(folders["prx_top"] / f"{rail}.voltage.csv")
        except CheckError as error:
            item(False, f"{rail}: {error}")
            continue
        part_worst = max(part.values())
        part_place = max(part, key=part.get)
        print(f"INFO {rail} prx_part own worst {1e3 * part_worst:.2f} mV at {part_place} "
              f"({100 * part_worst / SUPPLY_V:.3f}%, the level's share is {LEVEL_BUDGET_PCT['prx_part']}%)")
        own = {name: drop for name, drop in top.items() if name not in PARTITIONS}
        if own:
            top_place = max(own, key=own.get)
            top_worst = own[top_place]
            print(f"INFO {rail} prx_top own worst {1e3 * top_worst:.2f} mV at {top_place} "
                  f"({100 * top_worst / SUPPLY_V:.3f}%, the level's share is {LEVEL_BUDGET_PCT['prx_top']}%)")
            scaled = SCALE * top_worst
            item(scaled <= limit_v, f"{rail} top: {1e3 * scaled:.2f} mV at {SCALE} times the power "
                 f"({100 * scaled / SUPPLY_V:.3f}%, limit {LIMIT_PCT}%), at {top_place}")
        else:
            item(False, f"{rail} top: no cell of the top's own in the voltage file")
        for instance in PARTITIONS:
            if instance not in top:
                item(False, f"{rail} {instance}: no voltage at the partition's supply pins in the top's file")
                continue
            scaled = SCALE * (top[instance] + part_worst)
            item(scaled <= limit_v, f"{rail} {instance}: {1e3 * scaled:.2f} mV at {SCALE} times the power "
                 f"({100 * scaled / SUPPLY_V:.3f}%, limit {LIMIT_PCT}%), the top's {1e3 * top[instance]:.2f} "
                 f"at the pins and the partition's {1e3 * part_worst:.2f}")
    return close()


if __name__ == "__main__":
    sys.exit(main())
