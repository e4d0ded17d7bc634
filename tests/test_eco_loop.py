"""flow/top_eco_loop.sh, the top's ECO rounds, run with stand-ins for sign-off's
timing run, the flat clock tree check and the round itself, so that its rule
is exercised on every case, the one that the full runs never met among them:
a flat clock tree that fails while sign-off's report calls for nothing starts
a round on its own. The loop's own script and flow/eco_needed.py run
unchanged, from a copy of the repository's layout in a scratch folder."""
import json
import os
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

# Sign-off's timing run: a report whose slack group fails in the rounds that
# SIGNOFF_FAILS lists, and the parasitics that the round reads.
SIGNOFF_STUB = """#!/usr/bin/env python3
import json, os, sys
from pathlib import Path
out = Path(sys.argv[sys.argv.index("--out") + 1])
count = Path(os.environ["STUB_STATE"]) / "signoff_calls"
round_ = int(count.read_text()) + 1 if count.exists() else 1
count.write_text(str(round_))
fails = round_ in [int(r) for r in os.environ.get("SIGNOFF_FAILS", "").split(",") if r]
(out / "parasitics").mkdir(parents=True, exist_ok=True)
(out / "parasitics" / "slow_1p08V_125C.spef").write_text("*SPEF stand-in\\n")
status = "fail" if fails else "pass"
report = {"checks": {"slack": {"status": "open" if fails else "pass",
                               "items": [{"name": "setup/func/slow", "status": status, "text": "t"}]}}}
(out / "report.json").write_text(json.dumps(report))
"""

# The flat clock tree: FAIL on skew in the rounds that CLOCK_FAILS lists, on
# an SRAM lead inside a partition in those that CLOCK_PART_FAILS lists, and
# with CLOCK_BROKEN a crash that names no item.
CLOCK_STUB = """#!/usr/bin/env python3
import os, sys
round_ = int(sys.argv[sys.argv.index("--build") + 1].rstrip("/").rsplit("/", 1)[1])
if os.environ.get("CLOCK_BROKEN"):
    print("Traceback: no SPEF")
    sys.exit(2)
fails = round_ in [int(r) for r in os.environ.get("CLOCK_FAILS", "").split(",") if r]
inside = round_ in [int(r) for r in os.environ.get("CLOCK_PART_FAILS", "").split(",") if r]
print("PASS insertion 4.549 ns")
print(("FAIL" if fails else "PASS") + " skew 0.8 ns against 0.7 ns")
print("PASS balance 0.226 ns")
print(("FAIL" if inside else "PASS") + " lead u_part2/u_coef1/g_wide.u_macro: +0.176 ns over 64 read registers")
sys.exit(1 if fails or inside else 0)
"""

# The round: records its call and writes the router's line, with the nets
# changed that ROUND_CHANGES gives (default 5).
MAKE_STUB = """#!/bin/bash
echo "$@" >> "$STUB_STATE/make_calls"
log=build/flow/prx_top/logs/ihp-sg13g2/prx_top/base/5_5_route_eco.log
mkdir -p "$(dirname "$log")"
echo "routed eco: ${ROUND_CHANGES:-5} nets changed" > "$log"
"""


def loop(tmp_path, script_edit=None, **env):
    repo = tmp_path / "repo"
    (repo / "flow").mkdir(parents=True)
    (repo / "tests" / "timing").mkdir(parents=True)
    script = (ROOT / "flow" / "top_eco_loop.sh").read_text()
    if script_edit:
        script = script_edit(script)
    (repo / "flow" / "top_eco_loop.sh").write_text(script)
    shutil.copy(ROOT / "flow" / "eco_needed.py", repo / "flow" / "eco_needed.py")
    (repo / "tests" / "timing" / "clock_tree.py").write_text(CLOCK_STUB)
    state = tmp_path / "state"
    state.mkdir()
    stubs = {"signoff": SIGNOFF_STUB, "make": MAKE_STUB}
    for name, text in stubs.items():
        path = tmp_path / f"stub_{name}"
        path.write_text(text)
        path.chmod(0o755)
    environment = {key: value for key, value in os.environ.items()
                   if key not in ("SIGNOFF_FAILS", "CLOCK_FAILS", "CLOCK_PART_FAILS", "CLOCK_BROKEN", "ROUND_CHANGES")}
    environment.update(SIGNOFF=str(tmp_path / "stub_signoff"), MAKE=str(tmp_path / "stub_make"),
                       STUB_STATE=str(state), PRX_ECO_MAX_ROUNDS="4", **env)
    done = subprocess.run(["bash", "flow/top_eco_loop.sh"], cwd=repo, env=environment,
                          capture_output=True, text=True, timeout=120)
    calls = (state / "make_calls").read_text().splitlines() if (state / "make_calls").exists() else []
    summary = (repo / "build" / "own" / "eco_rounds.log").read_text()
    return done, calls, summary


def test_clock_tree_alone_starts_a_round(tmp_path):
    done, calls, summary = loop(tmp_path, CLOCK_FAILS="1")
    assert done.returncode == 0, done.stdout + done.stderr
    assert len(calls) == 1 and "top-eco-round" in calls[0]
    assert "round 1: sign-off's timing report calls for nothing, but the flat clock tree fails 1 items" in summary
    assert "round 2: not run" in summary


def test_without_the_clock_rule_the_case_is_caught(tmp_path):
    # A loop that left out the clock tree's rule would end at round 1; the
    # case above would then fail.
    def drop_rule(script):
        return script.replace('[ "$needed" -eq 1 ] && [ "$top_failed" -gt 0 ]', "false")
    done, calls, summary = loop(tmp_path, script_edit=drop_rule, CLOCK_FAILS="1")
    assert done.returncode == 0
    assert calls == []
    assert "round 1: not run" in summary


def test_partition_clock_items_start_no_round(tmp_path):
    # An SRAM lead inside a partition is listed but starts no top round.
    done, calls, summary = loop(tmp_path, CLOCK_PART_FAILS="1,2")
    assert done.returncode == 0, done.stdout + done.stderr
    assert calls == []
    assert "round 1: 1 flat clock tree items fail inside a partition, which no top round changes" in summary
    assert "round 1: not run" in summary


def test_partition_items_counted_as_top_items_are_caught(tmp_path):
    # A loop that counted the partition's items as the top's would run a
    # round on them; the case above would then fail.
    def count_all(script):
        return script.replace('[ "$needed" -eq 1 ] && [ "$top_failed" -gt 0 ]', '[ "$needed" -eq 1 ] && [ "$clock_failed" -gt 0 ]')
    done, calls, summary = loop(tmp_path, script_edit=count_all, CLOCK_PART_FAILS="1")
    assert done.returncode == 0
    assert len(calls) == 1


def test_a_top_item_beside_a_partition_item_starts_a_round(tmp_path):
    done, calls, summary = loop(tmp_path, CLOCK_FAILS="1", CLOCK_PART_FAILS="1")
    assert done.returncode == 0
    assert len(calls) == 1
    assert "but the flat clock tree fails 1 items" in summary


def test_nothing_called_for_runs_no_round(tmp_path):
    done, calls, summary = loop(tmp_path)
    assert done.returncode == 0
    assert calls == []
    assert "round 1: not run, sign-off's timing report and the flat clock tree call for nothing" in summary


def test_rounds_follow_the_reports(tmp_path):
    # Sign-off calls for rounds 1 and 2, the clock tree for round 3.
    done, calls, summary = loop(tmp_path, SIGNOFF_FAILS="1,2", CLOCK_FAILS="3")
    assert done.returncode == 0
    assert len(calls) == 3
    assert "round 4: not run" in summary


def test_a_round_that_changes_nothing_ends_the_loop(tmp_path):
    done, calls, summary = loop(tmp_path, SIGNOFF_FAILS="1,2,3", ROUND_CHANGES="0")
    assert done.returncode == 0
    assert len(calls) == 1
    assert "round 1: changed nothing, the loop ends" in summary


def test_unmeasured_clock_tree_is_an_error(tmp_path):
    done, calls, summary = loop(tmp_path, CLOCK_BROKEN="1")
    assert done.returncode == 1
    assert calls == []
    assert "the flat clock tree could not be measured" in summary


def test_round_limit_is_reported(tmp_path):
    done, calls, summary = loop(tmp_path, SIGNOFF_FAILS="1,2,3,4")
    assert len(calls) == 4
    assert "the loop stopped after 4 rounds" in summary
