#!/usr/bin/env python3
"""Read each hand-off SDC in sta with its level's hand-off views alone, and hold the folder to its manifest."""

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import build
import clock_tree

HERE = Path(__file__).resolve().parent
PVT = {pvt: corner for corner, (pvt, _) in build.CORNERS.items()}
FILE_COMMANDS = re.compile(r"(^|[\s;\[])(source|read_sdc|include|open|exec|cd)\s")
ABSOLUTE_PATH = re.compile(r"(^|[\s{\[\"'])/[A-Za-z_.]")
MISSING_DELAY = re.compile(r"^Warning: There (?:is|are) \d+ (input|output) ports? missing set_(?:input|output)_delay\.$")

COLUMNS = ("file", "level", "kind", "corner", "mode", "run", "commit", "sha256", "source")

# Slack in our session against sign-off's, in ns
SLACK_TOLERANCE = 0.001


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_manifest(folder):
    """The manifest's rows, and what is wrong with the folder against it."""
    path = folder / "MANIFEST.tsv"
    if not path.is_file():
        return [], [f"no {path}"]
    lines = path.read_text().splitlines()
    header = lines[0].split("\t") if lines else []
    rows = [dict(zip(header, line.split("\t"))) for line in lines[1:] if line]
    problems = [f"no column {name}" for name in COLUMNS if name not in header]
    for row in rows:
        if len(row) != len(header) or any(value == "" for value in row.values()):
            problems.append(f"incomplete manifest row for {row.get('file')}")
            continue
        file = folder / row["file"]
        if not file.is_file():
            problems.append(f"{row['file']} is listed and missing")
        elif sha256(file) != row["sha256"]:
            problems.append(f"{row['file']} differs from its manifest entry")
    listed = {row.get("file") for row in rows}
    for file in sorted(folder.iterdir()):
        if file.name != "MANIFEST.tsv" and file.name not in listed:
            problems.append(f"{file.name} is not in the manifest")
    return rows, problems


def text_problems(text, root):
    """What keeps an SDC's text from standing alone."""
    problems = []
    clocks = set(re.findall(r"^create_clock -name (\S+)", text, re.MULTILINE))
    stated = set(re.findall(r"^#\s+(\S+)\s+-?[0-9.]+\s", text, re.MULTILINE))
    for number, line in enumerate(text.splitlines(), 1):
        if str(root) in line:
            problems.append(f"line {number} names the repository")
        if line.startswith("#"):
            continue
        if FILE_COMMANDS.search(line):
            problems.append(f"line {number} sources a file or runs a command")
        elif ABSOLUTE_PATH.search(line):
            problems.append(f"line {number} names a path")
        if "-reference_pin" in line:
            problems.append(f"line {number} counts from a reference pin")
    for clock in sorted(clocks - stated):
        problems.append(f"no arrival stated for clock {clock}")
    if not clocks:
        problems.append("no clock is created")
    return problems


def bounded_ports(text):
    """Ports that a set_max_delay starts from, which need no input delay."""
    ports = set()
    for command in re.split(r"(?<!\\)\n", text):
        if command.startswith("set_max_delay") and "-from" in command:
            ports.update(re.findall(r"get_ports \{([^}]*)\}", command.split("-to")[0]))
    return ports


def sections(log):
    """The lines of each marked part of a session's log."""
    found, name = {}, None
    for line in log.splitlines():
        begin = re.match(r"^BEGIN (\S+)$", line)
        if begin:
            name = begin.group(1)
            found[name] = []
        elif re.match(r"^END (\S+)$", line):
            name = None
        elif name:
            found[name].append(line)
    return found


def session_problems(log, text):
    """What the sta session found, and its figures."""
    problems, figures = [], {}
    parts = sections(log)
    for part in ("views", "annotation", "sdc", "check_setup", "endpoints", "figures"):
        if part not in parts:
            problems.append(f"the session ended before its {part}")
    for line in log.splitlines():
        if line.startswith("Error"):
            problems.append(line)
    bare = [line.split()[1] for line in parts.get("annotation", []) if line.startswith("unannotated ")]
    if bare:
        problems.append(f"{len(bare)} loaded drivers without parasitics, the first: {bare[0]}")
    warnings = [line for line in parts.get("sdc", []) if line.startswith("Warning")]
    if warnings:
        problems.append(f"{len(warnings)} warnings while reading it, the first: {warnings[0]}")

    # A port with no delay passes only where the SDC bounds it from the port.
    allowed = bounded_ports(text)
    missing, listing = [], None
    for line in parts.get("check_setup", []):
        match = MISSING_DELAY.match(line)
        if match:
            listing = match.group(1)
            continue
        if line.startswith("  ") and listing:
            port = line.strip()
            if listing == "output" or port not in allowed:
                missing.append(port)
            continue
        listing = None
        if line.startswith("Warning"):
            problems.append(line.replace("Warning: ", ""))
    if missing:
        problems.append(f"{len(missing)} ports without a delay or bound: {' '.join(missing[:5])}")

    loose = [line.split()[1] for line in parts.get("endpoints", []) if line.startswith("unconstrained ")]
    if loose:
        problems.append(f"{len(loose)} unconstrained endpoints, the first: {loose[0]}")
    figures["bounded"] = sum(line.startswith("bounded ") for line in parts.get("endpoints", []))

    for line in parts.get("figures", []):
        words = line.split()
        if len(words) == 2:
            figures[words[0]] = float(words[1])
    if "done" not in log.splitlines():
        problems.append("the session did not finish")
    return problems, figures


def check_sdc(sdc, level, mode, corner, folder, root, reports):
    """One SDC: its text, then an sta session in an empty folder."""
    text = sdc.read_text()
    problems = text_problems(text, root)
    with tempfile.TemporaryDirectory(prefix="handoff_check_") as scratch:
        scratch = Path(scratch)
        views = [folder / f"{level}.v", folder / f"{level}.{corner}.spef"] + build.kit_libs(corner)
        if level == "prx_top":
            views.append(folder / f"prx_part.{corner}.lib")
        for view in views:
            if not view.is_file():
                return problems + [f"no {view}"], {}
            shutil.copyfile(view, scratch / view.name)
        shutil.copyfile(sdc, scratch / "constraints.sdc")
        environment = {"CHECK_LEVEL": level, "CHECK_NETLIST": f"{level}.v", "CHECK_SPEF": f"{level}.{corner}.spef",
                       "CHECK_SDC": "constraints.sdc", "PATH": os.environ.get("PATH", "/usr/bin:/bin")}
        shutil.copyfile(HERE / "check_sdc.tcl", scratch / "check_sdc.tcl")
        try:
            session = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "check_sdc.tcl"], cwd=scratch,
                                     env=environment, capture_output=True, text=True, timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            return problems + [f"sta did not run: {error}"], {}
        found, figures = session_problems(session.stdout + session.stderr, text)
        problems += found
    if reports.get(level) is not None and not problems:
        pvt = build.CORNERS[corner][0]
        for side in ("setup", "hold"):
            key = f"{side}_slack_{mode}_{pvt}_ns"
            expected = reports[level].get(key)
            if expected is None:
                problems.append(f"sign-off's report has no {key}")
            elif abs(figures.get(f"{side}_slack_ns", float("inf")) - expected) > SLACK_TOLERANCE:
                problems.append(f"{side} slack {figures.get(f'{side}_slack_ns')} ns against sign-off's {expected:.4f} ns")
    return problems, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="the hand-off folder")
    parser.add_argument("--sdc", type=Path, action="append", default=[],
                        help="check this SDC, named LEVEL.MODE.CORNER.sdc, against the folder's views instead")
    parser.add_argument("--lib", type=Path, action="append", default=[],
                        help="check this timing model's clock tree arcs instead")
    parser.add_argument("--report", action="append", default=[], help="LEVEL=sign-off's report.json, to compare slack")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    root = build.ROOT.resolve()
    reports = {}
    for item in args.report:
        level, _, path = item.partition("=")
        try:
            reports[level] = json.loads(Path(path).read_text())["figures"]
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL report {item}: {error}")
            return 1

    passed = failed = 0
    jobs = []
    libs = []
    if args.sdc or args.lib:
        for sdc in args.sdc:
            level, mode, corner = (sdc.name.split(".") + ["", "", ""])[:3]
            jobs.append((sdc, level, mode, corner))
        libs = list(args.lib)
    else:
        rows, problems = read_manifest(args.folder)
        if problems:
            print(f"FAIL manifest: {'; '.join(problems[:5])}")
            failed += 1
        else:
            print(f"PASS manifest: {len(rows)} files")
            passed += 1
        for row in rows:
            if row.get("kind") == "sdc" and row.get("corner") in PVT:
                jobs.append((args.folder / row["file"], row["level"], row["mode"], PVT[row["corner"]]))
            if row.get("kind") == "liberty":
                libs.append(args.folder / row["file"])
        expected_libs = len(build.LEVELS) * len(build.CORNERS)
        if len(libs) != expected_libs:
            print(f"FAIL liberty count: {len(libs)} in the manifest, {expected_libs} expected")
            failed += 1
        expected = len(build.LEVELS) * len(build.MODES) * len(build.CORNERS)
        if len(jobs) != expected:
            print(f"FAIL sdc count: {len(jobs)} in the manifest, {expected} expected")
            failed += 1

    # Each timing model's clock tree arcs: both bounds for every clock pin,
    # edge and sense, the minimum at most the maximum.
    for lib in libs:
        name = lib if args.lib else lib.name
        try:
            wrong, values = clock_tree.problems(lib)
        except (OSError, ValueError) as error:
            wrong, values = [str(error)], {}
        if not values and not wrong:
            wrong = ["no clock tree arcs"]
        if wrong:
            print(f"FAIL {name}: {'; '.join(wrong)}")
            failed += 1
        else:
            spans = ", ".join(f"{pin} {bounds['min']:.3f} to {bounds['max']:.3f} ns"
                              for (pin, sense, table), bounds in sorted(values.items())
                              if sense == "positive_unate" and table == "cell_rise")
            print(f"PASS {name}: clock tree arcs, rising: {spans}")
            passed += 1

    named = []
    for sdc, level, mode, corner in jobs:
        if level in build.LEVELS and mode in build.MODES and corner in build.CORNERS:
            named.append((sdc, level, mode, corner))
        else:
            print(f"FAIL {sdc}: the name gives no level, mode and corner")
            failed += 1

    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = [(job, pool.submit(check_sdc, *job, args.folder, root, reports)) for job in named]
        for (sdc, level, mode, corner), future in futures:
            name = sdc if args.sdc else sdc.name
            problems, figures = future.result()
            if problems:
                print(f"FAIL {name}: {'; '.join(problems)}")
                failed += 1
            else:
                bounded = f", {figures['bounded']} endpoints timed by set_max_delay alone" if figures["bounded"] else ""
                print(f"PASS {name}: {figures['clocks']:.0f} clock{'' if figures['clocks'] == 1 else 's'}, setup {figures['setup_slack_ns']:+.4f} ns, "
                      f"hold {figures['hold_slack_ns']:+.4f} ns{bounded}")
                passed += 1

    print(f"handoff_check: {passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
