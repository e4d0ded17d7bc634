#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

import flat

ENDPOINT = re.compile(r"^(\S+)\s.*?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((?:VIOLATED|MET)\)$")
FIGURES = ("setup_wns_ns", "setup_tns_ns", "hold_wns_ns", "hold_tns_ns", "unannotated_loaded_drivers")


def parse(path):
    """Figures, worst setup and hold endpoints, and the reasons the session can't be trusted."""
    figures, worst, problems = {}, {}, []
    if not path.is_file():
        return figures, worst, [f"no summary {path}"]
    side = None
    cells = {}
    in_ends = False
    done = False
    for line in path.read_text().splitlines():
        words = line.split()
        if line.startswith("#") or not words:
            continue
        if words[0] == "worst_ends":
            in_ends = True
            continue
        if words[0] == "end_worst_ends":
            in_ends = False
            continue
        if in_ends:
            if line.startswith("max_delay/setup"):
                side = "setup"
            elif line.startswith("min_delay/hold"):
                side = "hold"
            match = ENDPOINT.match(line)
            if match and side:
                slack = float(match.group(4))
                if side not in worst or slack < worst[side][1]:
                    worst[side] = (match.group(1), slack)
            continue
        if words[0] == "done":
            done = True
        elif words[0] == "missing_instance":
            problems.append(f"partition instance {words[1]} is not in the top's netlist")
        elif words[0] == "unannotated_driver":
            continue
        elif words[0] == "partition_cells" and len(words) == 3 and words[2].isdigit():
            if int(words[2]) == 0:
                problems.append(f"partition instance {words[1]} has no cells")
            cells[words[1]] = int(words[2])
        elif words[0] in FIGURES and len(words) == 2:
            try:
                figures[words[0]] = float(words[1])
            except ValueError:
                problems.append(f"unparsed line: {line}")
        else:
            problems.append(f"unparsed line: {line}")
    if not done:
        problems.append("the session did not finish")
    elif len(cells) + sum("is not in the top" in problem for problem in problems) != len(flat.PARTITIONS):
        problems.append("no cell count for every partition instance")
    for name in FIGURES:
        if name not in figures:
            problems.append(f"no {name} line")
    if figures.get("unannotated_loaded_drivers", 0) > 0:
        problems.append(f"{figures['unannotated_loaded_drivers']:.0f} loaded drivers have no parasitics")
    return figures, worst, problems


def main():
    parser = argparse.ArgumentParser(description="Setup and hold of prx_top timed flat with its four partitions, in every mode at the slow and fast corners.")
    parser.add_argument("--source", choices=("auto", "signoff", "flow"), default="auto",
                        help="sign-off's final netlists and SPEF, or the flow's latest databases (auto: sign-off's if both levels have them)")
    parser.add_argument("--part-stage", help="flow stage of the partition, for example 4_cts")
    parser.add_argument("--top-stage", help="flow stage of the top")
    parser.add_argument("--build", type=Path, default=flat.ROOT / "build" / "own" / "flat_timing")
    parser.add_argument("--summaries", type=Path, help="judge the summaries in this folder and run nothing")
    parser.add_argument("--parallel", type=int, default=2)
    args = parser.parse_args()

    passed = failed = 0

    def item(ok, text):
        nonlocal passed, failed
        print(("PASS " if ok else "FAIL ") + text)
        if ok:
            passed += 1
        else:
            failed += 1

    pairs = [(mode, corner) for mode in flat.MODES for corner in flat.CORNERS]
    summaries = {}
    try:
        if args.summaries:
            print(f"inputs: summaries in {args.summaries}")
            summaries = {pair: args.summaries / f"{pair[0]}_{pair[1]}.summary" for pair in pairs}
        else:
            args.build.mkdir(parents=True, exist_ok=True)
            levels = flat.find_levels(args.source, {"prx_part": args.part_stage, "prx_top": args.top_stage})
            for level in levels.values():
                print(f"inputs: {level.name} from {level.origin}")
            spefs = {corner: flat.merged_spef(levels, corner) for corner in flat.CORNERS}
            jobs = [(pair, lambda pair=pair: flat.session(levels, pair[0], pair[1], args.build, spefs[pair[1]]))
                    for pair in pairs]
            summaries = flat.sessions(jobs, args.parallel)
    except flat.CheckError as error:
        item(False, f"inputs: {error}")

    for pair in pairs:
        label = f"{pair[0]}/{pair[1]}"
        result = summaries.get(pair)
        if isinstance(result, flat.CheckError) or result is None:
            reason = str(result) if result is not None else "not run"
            for kind in ("session", "setup", "hold"):
                item(False, f"{kind} {label}: {reason}")
            continue
        figures, worst, problems = parse(result)
        item(not problems, f"session {label}: " + ("; ".join(problems) if problems else "complete, every loaded net annotated"))
        for kind in ("setup", "hold"):
            if problems:
                item(False, f"{kind} {label}: not judged, the session can't be trusted")
                continue
            wns, tns = figures[f"{kind}_wns_ns"], figures[f"{kind}_tns_ns"]
            where = f", worst at {worst[kind][0]}" if kind in worst else ""
            item(wns >= 0, f"{kind} {label}: WNS {wns:+.3f} ns, TNS {tns:.3f} ns{where}")

    print(f"flat_timing: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
