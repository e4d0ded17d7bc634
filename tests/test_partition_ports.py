import json
import os
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
BAD = ROOT / "tests" / "cases" / "partition_ports_bad" / "gated_valid.sv"

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe", "$dffsr", "$dffsre"}

# The clock, the reset that the partition retimes through its own synchronizer,
# and the static scan controls carry no port budget.
UNBUDGETED = {"core_clk", "core_rst_n", "test_mode", "scan_en", "scan_in"}


def elaborate(files, top, block, work):
    # Kit cells and SRAM macros come in from their Liberty as black boxes.
    libraries = [KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"]
    libraries += [KIT / "sg13g2_sram" / "lib" / f"RM_IHPSG13_1P_512x{width}_c2_bm_bist_typ_1p20V_25C.lib"
                  for width in (32, 64)]
    for path in libraries + files:
        assert path.is_file(), f"{path} is missing"
    netlist = work / "netlist.json"
    sources = " ".join(str(path) for path in files)
    script = "".join(f"read_liberty -lib -ignore_miss_func {path}; " for path in libraries)
    script += (f"read_slang --top {top} --blackboxed-module {block} {sources}; "
              f"hierarchy -top {top}; flatten; opt_clean; write_json {netlist}")
    done = subprocess.run(["yosys", "-q", "-l", str(work / "yosys.log"), "-p", script], capture_output=True,
                          text=True, timeout=900, env=dict(os.environ, TMPDIR=str(work)))
    assert done.returncode == 0, f"yosys failed (exit {done.returncode}): {done.stderr[-2000:]}"
    return json.loads(netlist.read_text())["modules"][top]


def unregistered_pins(module, block):
    """Input pin bits of the block's instances that no flip-flop output drives directly."""
    drivers = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                drivers[bit] = ("port", name, None)
    for name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin) == "output":
                for bit in bits:
                    drivers[bit] = (cell["type"], name, pin)
    instances = [name for name, cell in module["cells"].items() if cell["type"] == block]
    assert instances, f"no instance of {block}"
    found = []
    for name in instances:
        cell = module["cells"][name]
        for pin, bits in cell["connections"].items():
            assert pin in cell.get("port_directions", {}), f"{name}.{pin} has no direction"
            if cell["port_directions"][pin] != "input" or pin in UNBUDGETED:
                continue
            for index, bit in enumerate(bits):
                kind, source, output = drivers.get(bit, ("constant" if isinstance(bit, str) else "nothing", bit, None))
                if kind not in FLOPS or output != "Q":
                    found.append(f"{name}.{pin}[{index}] driven by {kind} {source}")
    return found


def test_partition_inputs_come_from_top_flops(tmp_path):
    files = sorted((ROOT / "rtl" / "lib").glob("*.sv")) + sorted((ROOT / "rtl" / "part").glob("*.sv"))
    files += sorted((ROOT / "rtl" / "top").glob("*.sv"))
    found = unregistered_pins(elaborate(files, "prx_top", "prx_part", tmp_path), "prx_part")
    assert not found, f"{len(found)} partition input bits not driven straight from a flip-flop: " + "; ".join(found[:20])


def test_gated_valid_is_found(tmp_path):
    found = unregistered_pins(elaborate([BAD], "ports_bad_top", "ports_bad_part", tmp_path), "ports_bad_part")
    assert len(found) == 1 and found[0].startswith("u_part.cw_valid[0] driven by $and"), found
