"""flow/eco_needed.py: a report with a failed or open item calls for an ECO
round, one where every check passed does not, and a missing or empty report
is an error, never a pass."""
import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "flow" / "eco_needed.py"


def judge(tmp_path, report):
    path = tmp_path / "report.json"
    if report is not None:
        path.write_text(json.dumps(report) if not isinstance(report, str) else report)
    return subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True)


def check(status, items=()):
    return {"status": status, "items": [{"name": name, "status": item, "text": "t"} for name, item in items]}


def test_open_item_calls_for_a_round(tmp_path):
    done = judge(tmp_path, {"checks": {"slack": check("open", [("setup/func/slow", "fail")]), "clocks": check("pass")}})
    assert done.returncode == 0
    assert "slack/setup/func/slow: fail" in done.stdout


def test_all_passed_calls_for_none(tmp_path):
    done = judge(tmp_path, {"checks": {"slack": check("pass", [("setup", "pass")]), "clocks": check("pass")}})
    assert done.returncode == 1


def test_missing_report_is_an_error(tmp_path):
    assert judge(tmp_path, None).returncode == 2


def test_unreadable_or_empty_report_is_an_error(tmp_path):
    assert judge(tmp_path, "{not json").returncode == 2
    assert judge(tmp_path, {"checks": {}}).returncode == 2
    assert judge(tmp_path, {"checks": {"slack": {"items": []}}}).returncode == 2


def test_antenna_miss_alone_calls_for_a_round(tmp_path):
    antenna = {"status": "fail", "items": [{"name": "nets", "status": "fail",
                                            "text": "1 nets break an antenna rule: net9803 on Metal2"}]}
    done = judge(tmp_path, {"checks": {"slack": check("pass", [("setup", "pass")]), "antenna": antenna}})
    assert done.returncode == 0
    assert "antenna/nets: fail" in done.stdout
