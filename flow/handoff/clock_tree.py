"""Clock tree arcs of a hand-off timing model: read them, and write them from a clock latency report.

OpenROAD's write_timing_model picks, for each clock port and edge, the sink
with the earliest and the latest latency with a macro's own clock tree
counted in, but writes only the network delay up to that sink's pin. On the
top the latest sinks sit inside the partitions, so the maximum arc lacks the
partition's internal latency and can fall below the minimum. The views
session writes `report_clock_latency -include_internal_latency` for each
clock under the model's conditions; `rewrite` replaces each arc's value by
that report's latency, after checking that the value written was the
report's network latency for the same edge, so that a change in the writer
cannot pass unseen.
"""

import re
from pathlib import Path

# Values are written with five decimals; the report with -digits 5.
TOLERANCE = 0.00002

ARC_TYPES = {"min_clock_tree_path": "min", "max_clock_tree_path": "max"}
PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
SENSE = re.compile(r"^\s*timing_sense\s*:\s*(\w+)\s*;")
TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;")
TABLE = re.compile(r"^\s*(cell_rise|cell_fall)\(scalar\)\s*\{")
VALUES = re.compile(r'^(\s*values\(")([-0-9.eE+]+)("\);.*)$')
EDGES = re.compile(r"^(rise|fall) -> (rise|fall)$")
NUMBER = r"(-?[0-9]+\.[0-9]+)"
NETWORK_MIN = re.compile(rf"^{NUMBER}\s+network latency ")
NETWORK_MAX = re.compile(rf"^\s+{NUMBER} network latency ")
LATENCY = re.compile(rf"^{NUMBER}\s+{NUMBER} latency$")


def end_edge(sense, table):
    """The clock port's edge and the sink's edge that a table of an arc stands for."""
    end = "rise" if table == "cell_rise" else "fall"
    if sense == "positive_unate":
        return end, end
    if sense == "negative_unate":
        return ("fall" if end == "rise" else "rise"), end
    raise ValueError(f"timing_sense {sense} on a clock tree arc")


def arcs(lines):
    """Every clock tree arc value: (line index, pin, sense, min or max, table, value)."""
    found = []
    pin = sense = kind = table = None
    for index, line in enumerate(lines):
        if match := PIN.match(line):
            pin, sense, kind, table = match.group(1), None, None, None
        elif line.strip().startswith("timing()"):
            sense, kind, table = None, None, None
        elif match := SENSE.match(line):
            sense = match.group(1)
        elif match := TYPE.match(line):
            kind = ARC_TYPES.get(match.group(1))
        elif match := TABLE.match(line):
            table = match.group(1)
        elif (match := VALUES.match(line)) and kind and table:
            if sense is None:
                raise ValueError(f"line {index + 1}: clock tree arc of {pin} without timing_sense")
            found.append((index, pin, sense, kind, table, float(match.group(2))))
            table = None
    return found


def read_report(path):
    """{(port edge, sink edge): {"min"|"max": (network latency, latency)}} of one clock."""
    edges = {}
    current = None
    network = {}
    for line in Path(path).read_text().splitlines():
        if match := EDGES.match(line.strip()):
            current = (match.group(1), match.group(2))
            network = {}
        elif current and (match := NETWORK_MIN.match(line)):
            network["min"] = float(match.group(1))
        elif current and (match := NETWORK_MAX.match(line)):
            network["max"] = float(match.group(1))
        elif current and (match := LATENCY.match(line)):
            if set(network) != {"min", "max"}:
                raise ValueError(f"{path}: {current[0]} -> {current[1]} has no network latency for both bounds")
            edges[current] = {"min": (network["min"], float(match.group(1))),
                              "max": (network["max"], float(match.group(2)))}
            current = None
    if not edges:
        raise ValueError(f"{path}: no clock latency in the report")
    return edges


def rewrite(lib, reports):
    """Write each clock tree arc of lib from reports ({port: report path}); return what changed."""
    lib = Path(lib)
    lines = lib.read_text().split("\n")
    found = arcs(lines)
    if not found:
        raise ValueError(f"{lib}: no clock tree arcs")
    changes = []
    for index, pin, sense, kind, table, value in found:
        if pin not in reports:
            raise ValueError(f"{lib}: no clock latency report for {pin}")
        edges = read_report(reports[pin])
        edge = end_edge(sense, table)
        if edge not in edges:
            raise ValueError(f"{lib}: {pin} {sense} {kind} {table}: no {edge[0]} -> {edge[1]} in {reports[pin]}")
        network, latency = edges[edge][kind]
        if abs(network - value) > TOLERANCE:
            raise ValueError(f"{lib}: {pin} {sense} {kind} {table} is {value:.5f}, "
                             f"not the network latency {network:.5f} of {reports[pin]}")
        match = VALUES.match(lines[index])
        lines[index] = f"{match.group(1)}{latency:.5f}{match.group(3)}"
        changes.append((pin, sense, kind, table, value, latency))
    lib.write_text("\n".join(lines))
    return changes


def problems(lib):
    """What is wrong with the clock tree arcs of lib: a minimum above the maximum, or a missing bound."""
    found = arcs(Path(lib).read_text().split("\n"))
    values = {}
    for _, pin, sense, kind, table, value in found:
        values.setdefault((pin, sense, table), {})[kind] = value
    wrong = []
    for (pin, sense, table), bounds in sorted(values.items()):
        if set(bounds) != {"min", "max"}:
            wrong.append(f"{pin} {sense} {table} has only {'/'.join(sorted(bounds))}")
        elif bounds["min"] > bounds["max"]:
            wrong.append(f"{pin} {sense} {table} min {bounds['min']:.5f} above max {bounds['max']:.5f}")
    return wrong, values
