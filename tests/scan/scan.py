#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
CHAINS = {"prx_part": 4, "prx_top": 19}
PATTERN = 256
SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]


class CheckError(Exception):
    pass


def kit():
    return Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"


def run(command, log, timeout, **options):
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=timeout, **options)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"{command[0]} did not finish: {error}")
    log.write_text(" ".join(str(part) for part in command) + "\n" + done.stdout + done.stderr)
    if done.returncode != 0:
        raise CheckError(f"{command[0]} failed (exit {done.returncode}), log {log}")
    return done.stdout


def netlist_from(odb, netlist, work, name, timeout):
    if netlist:
        if not netlist.is_file():
            raise CheckError(f"netlist {netlist} is missing")
        return netlist.resolve()
    if not odb.is_file():
        raise CheckError(f"database {odb} is missing")
    written = work / f"{name}.v"
    environment = dict(os.environ, SCAN_ODB=str(odb.resolve()), SCAN_NETLIST=str(written))
    run(["openroad", "-no_init", "-no_splash", "-exit", str(HERE / "write_netlist.tcl")],
        work / f"{name}.write.log", timeout, env=environment)
    return written


def netlist_level(path):
    text = path.read_text(errors="replace")
    for level in ("prx_top", "prx_part"):
        if re.search(rf"^\s*module\s+{level}\b", text, re.M):
            return level
    raise CheckError(f"{path} holds neither prx_top nor prx_part")


def chain_lengths(order_file):
    if not order_file.is_file():
        raise CheckError(f"chain order file {order_file} is missing")
    positions = {}
    for number, line in enumerate(order_file.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            raise CheckError(f"{order_file}:{number}: unparsed line '{line}'")
        positions.setdefault(int(fields[0]), []).append(int(fields[1]))
    for chain, seen in positions.items():
        if sorted(seen) != list(range(len(seen))):
            raise CheckError(f"{order_file}: chain {chain} positions are not 0 to {len(seen) - 1}")
    return {chain: len(seen) for chain, seen in positions.items()}


def cell_library(work, timeout):
    liberty = kit() / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
    cells = work / "cells.v"
    script = f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"
    run(["yosys", "-q", "-p", script], work / "cells.log", timeout, env=dict(os.environ, TMPDIR="/tmp"))
    return cells


def simulate(level, netlists, work, cycles, seed, timeout):
    srams = kit() / "sg13g2_sram" / "verilog"
    sources = [HERE / f"{level.split('_')[1]}_tb.sv"] + netlists
    sources += [cell_library(work, timeout), HERE / "clock_gates.v"]
    sources += [srams / f"{name}.v" for name in SRAMS]
    sources.append(srams / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    for source in sources:
        if not Path(source).is_file():
            raise CheckError(f"{source} is missing")

    top = f"scan_{level.split('_')[1]}_tb"
    objects = work / "obj"
    run(["verilator", "--binary", "--timing", "-j", "2", "--top-module", top, "-DFUNCTIONAL",
         "--x-assign", "unique", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--Mdir", str(objects), "-o", "scan_sim"] + [str(source) for source in sources],
        work / "build.log", timeout)

    # Random flop contents at the start, so that no chain passes on stale zeros.
    output = run([str(objects / "scan_sim"), f"+cycles={cycles}", f"+seed={seed}",
                  "+verilator+rand+reset+2", f"+verilator+seed+{seed}"], work / "sim.log", timeout)
    if not re.search(r"^SHIFT END$", output, re.M):
        raise CheckError(f"the shift run ended early, log {work / 'sim.log'}")
    shifted = []
    outputs = []
    for line in output.splitlines():
        match = re.fullmatch(r"SHIFT (\d+) ([01]+) ([01]+)", line)
        if match:
            shifted.append(match.group(2)[::-1])
            outputs.append(match.group(3)[::-1])
    if len(shifted) != cycles:
        raise CheckError(f"{len(shifted)} of {cycles} shift cycles in the log")
    return shifted, outputs


def measured_length(chain, shifted, outputs):
    bits_in = [word[chain] for word in shifted]
    bits_out = [word[chain] for word in outputs]
    for delay in range(1, len(bits_in) - PATTERN + 1):
        if bits_out[delay:] == bits_in[:len(bits_in) - delay]:
            return delay
    return None


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of every chain")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", type=Path, help="scan-stitched database")
    source.add_argument("--netlist", type=Path, help="scan-stitched Verilog netlist")
    parser.add_argument("--chains", type=Path, required=True, help="the stitch step's chain order file")
    block = parser.add_mutually_exclusive_group()
    block.add_argument("--part-odb", type=Path, help="prx_part database, for a prx_top run")
    block.add_argument("--part-netlist", type=Path, help="prx_part netlist, for a prx_top run")
    parser.add_argument("--part-chains", type=Path, help="prx_part chain order file, for a prx_top run")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "checks" / "scan")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    work = args.build.absolute()
    work.mkdir(parents=True, exist_ok=True)
    passed = 0
    failed = 0
    level = None
    try:
        netlist = netlist_from(args.odb, args.netlist, work, "netlist", args.timeout)
        level = netlist_level(netlist)
        expected = chain_lengths(args.chains)
        netlists = [netlist]

        # A partition chain 4P + c at the top is chain c of partition P.
        if level == "prx_top":
            if not (args.part_odb or args.part_netlist) or not args.part_chains:
                raise CheckError("a prx_top run needs the partition's netlist and chain order file")
            part_netlist = netlist_from(args.part_odb, args.part_netlist, work, "part_netlist", args.timeout)
            if netlist_level(part_netlist) != "prx_part":
                raise CheckError(f"{part_netlist} is not a prx_part netlist")
            netlists.append(part_netlist)
            for chain, length in chain_lengths(args.part_chains).items():
                for partition in range(4):
                    expected[4 * partition + chain] = length

        unknown = sorted(set(expected) - set(range(CHAINS[level])))
        if unknown:
            raise CheckError(f"the order files list chains {unknown}, which {level} does not have")
        longest = max(expected.values(), default=0)
        cycles = 2 * longest + PATTERN
        shifted, outputs = simulate(level, netlists, work, cycles, args.seed, args.timeout)
    except CheckError as error:
        print(f"FAIL {error}")
        print(f"scan: 0 passed, {CHAINS.get(level, 1)} failed")
        return 1

    for chain in range(CHAINS[level]):
        length = measured_length(chain, shifted, outputs)
        listed = expected.get(chain)
        if listed is None:
            print(f"FAIL chain {chain}: not in the chain order file")
            failed += 1
        elif length is None:
            ones = sum(word[chain] == "1" for word in outputs[listed:])
            print(f"FAIL chain {chain}: the pattern never appears at scan_out[{chain}] "
                  f"({ones} ones in {len(outputs) - listed} cycles after {listed} shifts)")
            failed += 1
        elif length != listed:
            print(f"FAIL chain {chain}: pattern after {length} shifts, order file lists {listed} flops")
            failed += 1
        else:
            print(f"PASS chain {chain}: pattern after {length} shifts, as the order file lists")
            passed += 1

    print(f"scan: {passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
