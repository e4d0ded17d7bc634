#!/usr/bin/env python3
"""Hand-off views of prx_part and prx_top from sign-off's final layouts, with their manifest."""

import argparse
import hashlib
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import clock_tree
import resolve_sdc

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
LEVELS = ("prx_part", "prx_top")
MODES = ("func", "shift", "mbist")

# Corner, sign-off's name for it, and the SRAM views' name, which the kit
# ships at -55 C for the fast corner.
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}
SRAMS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist")


def kit_libs(corner):
    """The standard cells as the flow and sign-off read them, and the SRAMs from the kit."""
    pvt, sram_pvt = CORNERS[corner]
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lib"
    srams = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lib"
    return [platform / f"sg13g2_stdcell_{pvt}.lib"] + [srams / f"{name}_{sram_pvt}.lib" for name in SRAMS]


def commit():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True, text=True)
    if head.returncode != 0:
        return "unknown"
    changed = subprocess.run(["git", "diff", "--quiet", "HEAD"], cwd=ROOT).returncode != 0
    return head.stdout.strip() + ("-dirty" if changed else "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def shown(path):
    """A source path as the manifest gives it: from the project's root where it lies inside."""
    path = Path(os.path.abspath(path))
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return str(path)


def openroad(script, variables, log):
    environment = dict(os.environ, **{name: str(value) for name, value in variables.items()})
    with open(log, "w") as stream:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                                cwd=ROOT, env=environment, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError(f"{script.name} failed, see {log}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--run", default="unnamed", help="run name for the manifest")
    parser.add_argument("--jobs", type=int, default=2, help="openroad sessions at a time, one thread each")
    parser.add_argument("--part-signoff", type=Path, required=True, help="sign-off's output folder of prx_part")
    parser.add_argument("--top-signoff", type=Path, required=True, help="sign-off's output folder of prx_top")
    parser.add_argument("--part-results", type=Path, required=True, help="the flow's results folder of prx_part")
    parser.add_argument("--top-results", type=Path, required=True, help="the flow's results folder of prx_top")
    args = parser.parse_args()

    run = args.run or "unnamed"
    made_by = commit()
    signoff = {"prx_part": args.part_signoff, "prx_top": args.top_signoff}
    results = {"prx_part": args.part_results, "prx_top": args.top_results}
    out = args.out
    work = out.parent / f"{out.name}_work"
    shutil.rmtree(out, ignore_errors=True)
    shutil.rmtree(work, ignore_errors=True)
    out.mkdir(parents=True)
    work.mkdir(parents=True)
    rows = []

    def add(name, level, kind, corner, mode, source):
        rows.append((name, level, kind, CORNERS[corner][0] if corner in CORNERS else corner, mode, source))

    def copy(source, name, level, kind, corner="-", mode="-"):
        if not Path(source).is_file():
            raise FileNotFoundError(f"missing {source}")
        shutil.copyfile(source, out / name)
        add(name, level, kind, corner, mode, shown(source))

    # COPIED VIEWS
    # The netlists and extraction are sign-off's own. The partition's
    # abstract and timing views are the ones the top was built and signed
    # off on.
    for level in LEVELS:
        copy(results[level] / "6_final.gds", f"{level}.gds", level, "gds")
        copy(signoff[level] / "layout" / "final.v", f"{level}.v", level, "netlist")
        for corner, (pvt, _) in CORNERS.items():
            copy(signoff[level] / "parasitics" / f"{pvt}.spef", f"{level}.{corner}.spef", level, "spef", corner)
    copy(results["prx_part"] / "prx_part.lef", "prx_part.lef", "prx_part", "lef")
    for corner in CORNERS:
        copy(results["prx_part"] / f"prx_part_{corner}.lib", f"prx_part.{corner}.lib", "prx_part", "liberty", corner, "func")

    # CONSTRAINTS
    # One SDC per mode and corner, since a budget counts from the clock's
    # arrival, which differs at each corner.
    def constraints(job):
        level, mode, corner = job
        stem = f"{level}.{mode}.{corner}"
        libs = kit_libs(corner) + ([out / f"prx_part.{corner}.lib"] if level == "prx_top" else [])
        openroad(HERE / "write_sdc.tcl", {
            "HANDOFF_LIBS": " ".join(str(lib) for lib in libs),
            "HANDOFF_ODB": signoff[level].resolve() / "layout" / "final.odb",
            "HANDOFF_SPEF": out.resolve() / f"{level}.{corner}.spef",
            "HANDOFF_CONSTRAINTS": f"constraints/{level}.{mode}.sdc",
            "HANDOFF_RAW": work.resolve() / f"{stem}.raw.sdc",
            "HANDOFF_FACTS": work.resolve() / f"{stem}.facts",
        }, work / f"{stem}.log")
        means, references = resolve_sdc.read_facts(work / f"{stem}.facts")
        text = resolve_sdc.stand_alone(work / f"{stem}.raw.sdc", means, references,
                                       level, mode, CORNERS[corner][0], run, made_by)
        (out / f"{stem}.sdc").write_text(text)
        return stem

    jobs = [(level, mode, corner) for level in LEVELS for mode in MODES for corner in CORNERS]
    failures = []
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for job, future in [(job, pool.submit(constraints, job)) for job in jobs]:
            try:
                print(f"handoff: {future.result()}.sdc", flush=True)
                level, mode, corner = job
                add(f"{level}.{mode}.{corner}.sdc", level, "sdc", corner, mode, f"constraints/{level}.{mode}.sdc")
            except Exception as error:
                failures.append(f"{'.'.join(job)}: {error}")

    # TOP VIEWS
    # The top's timing views follow the func mode's hand-off SDC of each corner.
    def top_view(corner):
        variables = {
            "VIEW_LIBS": " ".join(str(lib) for lib in kit_libs(corner) + [out.resolve() / f"prx_part.{corner}.lib"]),
            "VIEW_ODB": signoff["prx_top"].resolve() / "layout" / "final.odb",
            "VIEW_SPEF": out.resolve() / f"prx_top.{corner}.spef",
            "VIEW_SDC": out.resolve() / f"prx_top.func.{corner}.sdc",
            "VIEW_WORK": work.resolve() / f"views_{corner}",
            "VIEW_LIB": out.resolve() / f"prx_top.{corner}.lib",
        }
        if corner == "typ":
            variables["VIEW_LEF"] = out.resolve() / "prx_top.lef"
        Path(variables["VIEW_WORK"]).mkdir()
        openroad(HERE / "top_views.tcl", variables, work / f"views_{corner}.log")
        # The clock tree arcs with the partitions' own latency counted in
        # (clock_tree.py).
        reports = {path.name.split(".", 1)[1].rsplit(".", 1)[0]: path
                   for path in Path(variables["VIEW_WORK"]).glob("latency.*.rpt")}
        for pin, sense, kind, table, old, new in clock_tree.rewrite(variables["VIEW_LIB"], reports):
            if abs(new - old) > clock_tree.TOLERANCE:
                print(f"handoff: prx_top.{corner}.lib {pin} {sense} {kind}_clock_tree_path {table} "
                      f"{old:.5f} -> {new:.5f} ns", flush=True)
        return corner

    if not failures:
        with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            for corner, future in [(corner, pool.submit(top_view, corner)) for corner in CORNERS]:
                try:
                    future.result()
                    print(f"handoff: prx_top.{corner}.lib", flush=True)
                    add(f"prx_top.{corner}.lib", "prx_top", "liberty", corner, "func", shown(signoff["prx_top"] / "layout" / "final.odb"))
                except Exception as error:
                    failures.append(f"prx_top views {corner}: {error}")
        if (out / "prx_top.lef").is_file():
            add("prx_top.lef", "prx_top", "lef", "-", "-", shown(signoff["prx_top"] / "layout" / "final.odb"))

    # MANIFEST
    lines = ["file\tlevel\tkind\tcorner\tmode\trun\tcommit\tsha256\tsource"]
    for name, level, kind, corner, mode, source in sorted(rows):
        lines.append("\t".join([name, level, kind, corner, mode, run, made_by, sha256(out / name), source]))
    (out / "MANIFEST.tsv").write_text("\n".join(lines) + "\n")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"handoff: {len(rows)} files in {out}, run {run}, commit {made_by}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
