"""flow/handoff/clock_tree.py: a timing model's clock tree arcs take the
latency of the clock latency report, a written value that is not the
report's network latency is an error, and the hand-off check's reading
flags a minimum above the maximum and a missing bound. The model and report
below are made up for the test, in the form that OpenROAD writes them."""
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "flow" / "handoff"))
import clock_tree  # noqa: E402

ARC = """      timing() {{
        timing_sense : {sense};
        timing_type : {kind}_clock_tree_path;
        cell_rise(scalar) {{
          values("{rise}");
        }}
        cell_fall(scalar) {{
          values("{fall}");
        }}
      }}
"""


def model(arcs):
    text = "library (m) {\n  cell (m) {\n    pin(\"clk\") {\n      direction : input;\n"
    for sense, kind, rise, fall in arcs:
        text += ARC.format(sense=sense, kind=kind, rise=rise, fall=fall)
    return text + "    }\n    pin(\"d\") {\n      direction : input;\n    }\n  }\n}\n"


REPORT = """Clock c
rise -> rise
    min     max
0.00000 0.00000 source latency
3.00000         network latency top/reg/CLK
        1.50000 network latency u_block/clk
0.00000 2.00000 internal clock latency
---------------
3.00000 3.50000 latency
        0.50000 skew

fall -> fall
    min     max
0.00000 0.00000 source latency
2.90000         network latency top/reg/CLK
        1.60000 network latency u_block/clk
0.00000 2.10000 internal clock latency
---------------
2.90000 3.70000 latency
        0.80000 skew

"""

WRITTEN = [("positive_unate", "min", "3.00000", "2.90000"),
           ("positive_unate", "max", "1.50000", "1.60000")]


def write(tmp_path, arcs, report=REPORT):
    lib = tmp_path / "m.lib"
    lib.write_text(model(arcs))
    rpt = tmp_path / "latency.clk.rpt"
    rpt.write_text(report)
    return lib, {"clk": rpt}


def test_written_model_fails_and_rewritten_passes(tmp_path):
    lib, reports = write(tmp_path, WRITTEN)
    wrong, _ = clock_tree.problems(lib)
    assert wrong == ["clk positive_unate cell_fall min 2.90000 above max 1.60000",
                     "clk positive_unate cell_rise min 3.00000 above max 1.50000"]
    changes = clock_tree.rewrite(lib, reports)
    assert [(kind, table, new) for _, _, kind, table, _, new in changes] == [
        ("min", "cell_rise", 3.0), ("min", "cell_fall", 2.9), ("max", "cell_rise", 3.5), ("max", "cell_fall", 3.7)]
    wrong, values = clock_tree.problems(lib)
    assert wrong == []
    assert values[("clk", "positive_unate", "cell_rise")] == {"min": 3.0, "max": 3.5}
    assert 'pin("d")' in lib.read_text()


def test_value_other_than_network_latency_is_an_error(tmp_path):
    lib, reports = write(tmp_path, [("positive_unate", "min", "3.00000", "2.90000"),
                                    ("positive_unate", "max", "1.40000", "1.60000")])
    with pytest.raises(ValueError, match="not the network latency"):
        clock_tree.rewrite(lib, reports)


def test_missing_report_or_edge_is_an_error(tmp_path):
    lib, reports = write(tmp_path, WRITTEN)
    with pytest.raises(ValueError, match="no clock latency report for clk"):
        clock_tree.rewrite(lib, {})
    negative = [("negative_unate", "min", "3.00000", "2.90000"), ("negative_unate", "max", "1.50000", "1.60000")]
    lib, reports = write(tmp_path, negative)
    with pytest.raises(ValueError, match="no fall -> rise"):
        clock_tree.rewrite(lib, reports)
    lib, reports = write(tmp_path, WRITTEN, report="Clock c\n")
    with pytest.raises(ValueError, match="no clock latency in the report"):
        clock_tree.rewrite(lib, reports)


def test_missing_bound_is_flagged(tmp_path):
    lib, _ = write(tmp_path, WRITTEN[:1])
    wrong, _ = clock_tree.problems(lib)
    assert wrong == ["clk positive_unate cell_fall has only min", "clk positive_unate cell_rise has only min"]
