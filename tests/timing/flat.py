import os
import subprocess
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
VIEWS = ROOT / "build" / "own" / "views"
LEVELS = ("prx_part", "prx_top")
PARTITIONS = ("u_part0", "u_part1", "u_part2", "u_part3")
MODES = ("func", "shift", "mbist")
CORNERS = ("slow", "fast")
STAGES = ("6_final", "5_route", "4_cts", "3_place")
SRAMS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist")

# The kit ships its fast SRAM views at -55 C only, so the fast corner pairs
# them with the cells at -40 C, as the flow does.
CELL_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
SRAM_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m55C"}

SESSION_TIMEOUT = 1800
STA_THREADS = 2


class CheckError(Exception):
    pass


def kit():
    return Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"


def platform():
    return Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lib"


def libraries(corner):
    # The cells' Liberty is the flow platform's copy (revision 0.1.3), which
    # the flow built the design with and sign-off times it with. The kit's own
    # copy under libs.ref is revision 0.1.4, whose cells read about 4% slower
    # at the slow corner; timing the flat design on it judged a different
    # library from the one each level was signed off on. Both levels' SRAM
    # views are the same file in either place.
    # PRX_FLAT_CELLS=kit times the same netlists on the kit's copy, for the
    # record only; the checks' limits are judged on the platform's copy.
    source = os.environ.get("PRX_FLAT_CELLS", "platform")
    if source not in ("platform", "kit"):
        raise CheckError(f"PRX_FLAT_CELLS is {source!r}, not platform or kit")
    cells = (platform() if source == "platform" else kit() / "sg13g2_stdcell" / "lib") / f"sg13g2_stdcell_{CELL_CORNERS[corner]}.lib"
    srams = [kit() / "sg13g2_sram" / "lib" / f"{name}_{SRAM_CORNERS[corner]}.lib" for name in SRAMS]
    for path in [cells] + srams:
        if not path.is_file():
            raise CheckError(f"Liberty file {path} is missing")
    return [cells] + srams


def run(command, log, environment=None):
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=SESSION_TIMEOUT,
                              cwd=ROOT, env=environment)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"{command[0]} did not finish: {error}")
    log.write_text(" ".join(str(part) for part in command) + "\n" + done.stdout + done.stderr)
    if done.returncode != 0:
        raise CheckError(f"{command[0]} failed (exit {done.returncode}), log {log}")
    return done.stdout


def latest_database(results, stages):
    """The highest stage whose database is no older than the stages below it, so a rerun's stale tail is skipped."""
    chosen = None
    for stage in reversed(stages):
        database = results / f"{stage}.odb"
        if database.is_file() and (chosen is None or database.stat().st_mtime >= chosen.stat().st_mtime):
            chosen = database
    return chosen


class Level:
    """One level's netlist and SPEF for each corner, and where they came from."""

    def __init__(self, name, netlist, spefs, origin):
        self.name = name
        self.netlist = netlist
        self.spefs = spefs
        self.origin = origin


def signoff_level(name):
    # PRX_SIGNOFF_PRX_TOP (or _PRX_PART) names another sign-off output folder,
    # such as an ECO round's extraction run.
    folder = Path(os.environ.get(f"PRX_SIGNOFF_{name.upper()}", ROOT / "build" / "signoff" / name)).resolve()
    netlist = folder / "layout" / "final.v"
    spefs = {}
    for corner in CORNERS:
        found = sorted((folder / "parasitics").glob(f"{corner}*.spef"))
        if found:
            spefs[corner] = found[0]
    if netlist.is_file() and len(spefs) == len(CORNERS):
        return Level(name, netlist, spefs, f"sign-off's final netlist and extracted SPEF under {folder}")
    return None


def flow_level(name, stage):
    results = ROOT / "build" / "flow" / name / "results" / "ihp-sg13g2" / name / "base"
    stages = [stage] if stage else list(STAGES)
    database = latest_database(results, stages)
    if database is None:
        raise CheckError(f"no database of {name} ({', '.join(stages)}) under {results}")
    candidate = database.name[:-len(".odb")]
    routed = candidate in ("5_route", "6_final")
    folder = VIEWS / name
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / f"{candidate}.v"
    spef = folder / f"{candidate}.spef"
    if not (netlist.is_file() and spef.is_file() and spef.stat().st_mtime > database.stat().st_mtime):
        libs = libraries("slow")
        if name == "prx_top":
            view = ROOT / "build" / "flow" / "prx_part" / "results" / "ihp-sg13g2" / "prx_part" / "base" / "prx_part_slow.lib"
            if not view.is_file():
                raise CheckError(f"the partition's timing view {view} is missing")
            libs.append(view)
        environment = dict(os.environ, PRX_VIEW_ODB=str(database), PRX_VIEW_NETLIST=str(netlist),
                           PRX_VIEW_SPEF=str(spef), PRX_VIEW_LIBS=" ".join(str(lib) for lib in libs),
                           PRX_VIEW_ROUTED="1" if routed else "0")
        run(["openroad", "-threads", "1", "-no_init", "-no_splash", "-exit", str(HERE / "write_views.tcl")],
            folder / f"{candidate}.write.log", environment)
    relative = database.relative_to(ROOT)
    how = "parasitics extracted in our own session, one nominal extraction for both corners" if routed else "placement parasitics (an estimate)"
    return Level(name, netlist, {corner: spef for corner in CORNERS}, f"flow database {relative} with {how}")


def find_levels(source, stages):
    levels = {}
    for name in LEVELS:
        level = signoff_level(name) if source in ("auto", "signoff") else None
        if level is None and source == "signoff":
            raise CheckError(f"sign-off has not written the final netlist and SPEF of {name}")
        levels[name] = level or flow_level(name, stages.get(name))
    return levels


def merged_spef(levels, corner):
    """The flat design's SPEF at one corner, written once for each pair of sources and kept, since a session at another corner may be reading its own."""
    top, part = levels["prx_top"].spefs[corner], levels["prx_part"].spefs[corner]
    merged = VIEWS / f"flat_{part.parent.name}_{part.stem}_{top.parent.name}_{top.stem}.spef"
    if merged.is_file() and merged.stat().st_mtime > max(top.stat().st_mtime, part.stat().st_mtime):
        return merged
    partial = merged.with_suffix(f".{os.getpid()}.partial")
    run(["python3", str(HERE / "merge_spef.py"), "--top", str(top), "--part", str(part),
         "--instances", *PARTITIONS, "--out", str(partial)], merged.with_suffix(".log"))
    partial.replace(merged)
    return merged


def session(levels, mode, corner, work, spef, sinks=False):
    """Run flat_sta.tcl for one mode and corner; return the summary's lines."""
    name = f"{mode}_{corner}"
    summary = work / f"{name}.summary"
    summary.unlink(missing_ok=True)
    environment = dict(os.environ,
                       PRX_LIBS=" ".join(str(lib) for lib in libraries(corner)),
                       PRX_PART_NETLIST=str(levels["prx_part"].netlist),
                       PRX_TOP_NETLIST=str(levels["prx_top"].netlist),
                       PRX_SPEF=str(spef),
                       PRX_SDC=f"constraints/prx_top.{mode}.sdc",
                       PRX_SUMMARY=str(summary),
                       PRX_REPORT=str(work / f"{name}.paths"),
                       PRX_SINKS=str(work / f"{name}.sinks") if sinks else "")
    run(["sta", "-threads", str(STA_THREADS), "-no_init", "-no_splash", "-exit", str(HERE / "flat_sta.tcl")],
        work / f"{name}.log", environment)
    if not summary.is_file():
        raise CheckError(f"sta wrote no summary for {name}")
    return summary


def sessions(jobs, parallel):
    """Run (key, callable) jobs, at most parallel at once; return {key: result or CheckError}."""
    results = {}
    with ThreadPoolExecutor(max_workers=parallel) as pool:
        futures = {key: pool.submit(job) for key, job in jobs}
        for key, future in futures.items():
            try:
                results[key] = future.result()
            except CheckError as error:
                results[key] = error
    return results
