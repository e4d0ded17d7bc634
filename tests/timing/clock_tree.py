#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

import flat

INSERTION_NS = 5.1
SKEW_NS = 0.7
PARTITION_SPREAD_NS = 0.35
BALANCE_NS = 0.25
SRAM_LEAD_NS = 0.1
SRAM_COUNT = 18
GROUPS = flat.PARTITIONS + ("top",)


def group_of(pin):
    head = pin.split("/", 1)[0]
    return head if head in flat.PARTITIONS else "top"


def sram_of(pin):
    return pin.rsplit("/", 1)[0]


def parse(path):
    """Sinks {pin: (kind, early, late)}, read registers {sram: [pins]}, problems."""
    sinks, reads, problems = {}, {}, []
    if not path.is_file():
        return sinks, reads, [f"no sink list {path}"]
    for line in path.read_text().splitlines():
        words = line.split()
        if line.startswith("#") or not words:
            continue
        if words[0] == "sink" and len(words) == 5 and words[1] in ("flop", "sram"):
            try:
                sinks[words[2]] = (words[1], float(words[3]), float(words[4]))
            except ValueError:
                problems.append(f"unparsed line: {line}")
        elif words[0] == "sink_without_edge":
            problems.append(f"{words[1]} has no clocked edge")
        elif words[0] == "read" and len(words) >= 2:
            pins = [first or second for first, second in re.findall(r"\{([^}]*)\}|(\S+)", line.split(None, 2)[2] if len(words) > 2 else "")]
            reads[words[1]] = pins
            for pin in pins:
                if pin.startswith("unclocked:"):
                    problems.append(f"{words[1]} read data reaches {pin[10:]}, which is no register")
        else:
            problems.append(f"unparsed line: {line}")
    return sinks, reads, problems


def main():
    parser = argparse.ArgumentParser(description="Insertion delay and skew of core_clk on the flat design, from the port to every flop and SRAM clock pin.")
    parser.add_argument("--source", choices=("auto", "signoff", "flow"), default="auto")
    parser.add_argument("--part-stage", help="flow stage of the partition, for example 4_cts")
    parser.add_argument("--top-stage", help="flow stage of the top")
    parser.add_argument("--build", type=Path, default=flat.ROOT / "build" / "own" / "clock_tree")
    parser.add_argument("--sinks", type=Path, help="judge this sink list and run nothing")
    args = parser.parse_args()

    passed = failed = 0

    def item(ok, text):
        nonlocal passed, failed
        print(("PASS " if ok else "FAIL ") + text)
        if ok:
            passed += 1
        else:
            failed += 1

    sink_file = args.sinks
    if sink_file:
        print(f"inputs: sink list {sink_file}")
    else:
        try:
            args.build.mkdir(parents=True, exist_ok=True)
            levels = flat.find_levels(args.source, {"prx_part": args.part_stage, "prx_top": args.top_stage})
            for level in levels.values():
                print(f"inputs: {level.name} from {level.origin}")
            spef = flat.merged_spef(levels, "slow")
            flat.session(levels, "func", "slow", args.build, spef, sinks=True)
            sink_file = args.build / "func_slow.sinks"
        except flat.CheckError as error:
            item(False, f"inputs: {error}")
            print(f"clock_tree: {passed} passed, {failed} failed")
            return 1

    sinks, reads, problems = parse(sink_file)
    flops = {pin: value for pin, value in sinks.items() if value[0] == "flop"}
    srams = {}
    for pin, (kind, early, late) in sinks.items():
        if kind == "sram":
            srams.setdefault(sram_of(pin), []).append((pin, early, late))
    groups = {name: [pin for pin in flops if group_of(pin) == name] for name in GROUPS}
    for name, pins in groups.items():
        if not pins:
            problems.append(f"no flop of {name} is clocked by core_clk")
    if len(srams) != SRAM_COUNT:
        problems.append(f"{len(srams)} SRAMs clocked by core_clk, not {SRAM_COUNT}")
    for sram in srams:
        if not reads.get(sram):
            problems.append(f"{sram} has no read register")
    item(not problems, f"sinks: {len(flops)} flops and {len(srams)} SRAMs on core_clk, in func at the slow corner"
         + ("; " + "; ".join(problems[:10]) if problems else ""))
    if not sinks:
        print(f"clock_tree: {passed} passed, {failed} failed")
        return 1

    # Insertion counts the late arrival, with the 5% derate. Skew and its
    # split compare arrivals midway between early and late, so that the
    # derate does not add a tenth of the insertion to every spread.
    def middle(value):
        return (value[1] + value[2]) / 2

    latest = max(sinks, key=lambda pin: sinks[pin][2])
    item(sinks[latest][2] <= INSERTION_NS,
         f"insertion: {sinks[latest][2]:.3f} ns at {latest} (limit {INSERTION_NS})")

    first = min(sinks, key=lambda pin: middle(sinks[pin]))
    last = max(sinks, key=lambda pin: middle(sinks[pin]))
    skew = middle(sinks[last]) - middle(sinks[first])
    item(skew <= SKEW_NS, f"skew: {skew:.3f} ns, {first} at {middle(sinks[first]):.3f} to {last} at "
         f"{middle(sinks[last]):.3f} (limit {SKEW_NS})")

    centres = {}
    for name in GROUPS:
        arrivals = [middle(flops[pin]) for pin in groups[name]]
        if not arrivals:
            item(False, f"spread {name}: no flops")
            continue
        spread = max(arrivals) - min(arrivals)
        centres[name] = (max(arrivals) + min(arrivals)) / 2
        text = f"spread {name}: {spread:.3f} ns over {len(arrivals)} flops, {min(arrivals):.3f} to {max(arrivals):.3f}"
        if name == "top":
            print(f"INFO {text}")
        else:
            item(spread <= PARTITION_SPREAD_NS, f"{text} (limit {PARTITION_SPREAD_NS})")

    if len(centres) == len(GROUPS):
        balance = max(centres.values()) - min(centres.values())
        listed = ", ".join(f"{name} {centre:.3f}" for name, centre in centres.items())
        item(balance <= BALANCE_NS, f"balance: {balance:.3f} ns between the groups' centres ({listed}) (limit {BALANCE_NS})")
    else:
        item(False, "balance: not every group has flops")

    # Lead is how much earlier the SRAM clock arrives than its read registers'.
    for sram in sorted(srams):
        clock = min(middle((None, early, late)) for _, early, late in srams[sram])
        registers = [pin for pin in reads.get(sram, []) if pin in flops]
        if not registers:
            item(False, f"lead {sram}: no read register among the sinks")
            continue
        lead = max(middle(flops[pin]) - clock for pin in registers)
        lag = min(middle(flops[pin]) - clock for pin in registers)
        item(lead <= SRAM_LEAD_NS, f"lead {sram}: {lead:+.3f} ns over {len(registers)} read registers, "
             f"least {lag:+.3f} (limit {SRAM_LEAD_NS})")

    print(f"clock_tree: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
