#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
BENCHES = {"prx_top": ("fourstate_top_tb", HERE / "top_tb.sv"),
           "prx_part": ("fourstate_part_tb", HERE / "part_tb.sv")}
SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]


def kit_models():
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    cells = kit / "sg13g2_stdcell" / "verilog"
    srams = kit / "sg13g2_sram" / "verilog"
    files = [cells / "sg13g2_stdcell.v", cells / "sg13g2_udp.v"]
    files += [srams / f"{name}.v" for name in SRAMS]
    files.append(srams / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    return files


def rtl_files(rtl, level):
    folders = ["lib", "part"] if level == "prx_part" else ["lib", "part", "top"]
    return [path for folder in folders for path in sorted((rtl / folder).glob("*.sv"))]


def netlist_level(path):
    text = path.read_text(errors="replace")
    if re.search(r"^\s*module\s+prx_top\b", text, re.M):
        return "prx_top"
    if re.search(r"^\s*module\s+prx_part\b", text, re.M):
        return "prx_part"
    return None


def run_one(name, level, sources, work, cycles, timeout):
    work = work.absolute()
    work.mkdir(parents=True, exist_ok=True)
    bench_top, bench_file = BENCHES[level]
    missing = [str(path) for path in sources if not Path(path).is_file()]
    if missing:
        print(f"FAIL {name}: missing {', '.join(missing)}")
        return False

    image = work / "sim.vvp"
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", bench_top, "-o", str(image),
                       str(bench_file)] + [str(Path(path).resolve()) for path in sources]
    (work / "compile.cmd").write_text(" ".join(compile_command) + "\n")
    try:
        built = subprocess.run(compile_command, capture_output=True, text=True, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL {name}: iverilog did not finish ({error})")
        return False
    (work / "compile.log").write_text(built.stdout + built.stderr)
    if built.returncode != 0 or not image.is_file():
        print(f"FAIL {name}: iverilog rejected the sources (exit {built.returncode})")
        errors = [line for line in (built.stdout + built.stderr).splitlines() if "error" in line.lower()]
        for line in dict.fromkeys(errors[:40]):
            print(f"  {line}")
        return False

    try:
        ran = subprocess.run(["vvp", "-n", str(image), f"+cycles={cycles}"], capture_output=True,
                             text=True, timeout=timeout, cwd=work)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL {name}: vvp did not finish ({error})")
        return False
    output = ran.stdout + ran.stderr
    (work / "sim.log").write_text(output)

    verdicts = re.findall(r"^FOURSTATE (PASS|FAIL)$", output, re.M)
    unknown = {}
    for signal, value, time in re.findall(r"^FOURSTATE X (\S+) (\S+) (\S+)$", output, re.M):
        first, count = unknown.get(signal, (time, 0))
        unknown[signal] = (first, count + 1)
    for signal, (first, count) in unknown.items():
        print(f"  {signal} unknown in {count} samples, first at {first} ps")
    summary = re.search(r"^FOURSTATE (\d+) core cycles after release, (\d+) unknown samples$", output, re.M)
    if ran.returncode != 0 or verdicts != ["PASS"] or not summary:
        reason = "no verdict" if not verdicts else verdicts[-1].lower()
        print(f"FAIL {name}: {reason}, vvp exit {ran.returncode}, log {work / 'sim.log'}")
        return False
    print(f"PASS {name}: {summary.group(1)} core cycles after release, no unknown control output")
    return True


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check in Icarus")
    parser.add_argument("netlists", nargs="*", type=Path,
                        help="netlists of prx_top or prx_part; none runs the RTL of both")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--part-netlist", type=Path,
                        help="netlist of prx_part inside a prx_top netlist (default: its RTL)")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "checks" / "fourstate")
    parser.add_argument("--level", choices=sorted(BENCHES), action="append",
                        help="RTL run of this level only (repeatable)")
    parser.add_argument("--cycles", type=int, default=1000)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    runs = []
    if not args.netlists:
        for level in args.level or ["prx_top", "prx_part"]:
            runs.append((f"{level} RTL", level, rtl_files(args.rtl, level), args.build / f"rtl_{level}"))
    for netlist in args.netlists:
        if not netlist.is_file():
            print(f"FAIL netlist {netlist}: missing")
            runs.append(None)
            continue
        level = netlist_level(netlist)
        name = f"{level or 'netlist'} {netlist}"
        if level is None:
            print(f"FAIL {name}: no module prx_top or prx_part in it")
            runs.append(None)
            continue
        sources = [netlist]
        if level == "prx_top":
            if args.part_netlist:
                sources.append(args.part_netlist)
            else:
                sources += rtl_files(args.rtl, "prx_part")
        stem = re.sub(r"[^A-Za-z0-9_.]+", "_", f"{level}_{netlist.stem}")
        runs.append((name, level, sources, args.build / stem))

    passed = 0
    failed = 0
    for run in runs:
        if run is None:
            failed += 1
            continue
        name, level, sources, work = run
        if run_one(name, level, sources + kit_models(), work, args.cycles, args.timeout):
            passed += 1
        else:
            failed += 1

    print(f"fourstate: {passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
