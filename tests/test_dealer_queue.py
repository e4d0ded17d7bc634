"""The dealer's two-cycle ready rule against the partitions' codeword queues,
proved on the RTL (tests/formal/dealer_queue.sv, with SymbiYosys and ABC's
PDR): no codeword reaches a full queue, whatever the FIFO, core readiness,
highway resets, the core's accept level and its pops do. Each planted fault
must fail the same proof, and a cover run must reach a full queue and an
arrival at a queue of three, so that the proof is not vacuous."""
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
HARNESS = ROOT / "tests" / "formal" / "dealer_queue.sv"
DEALER = ROOT / "rtl" / "top" / "slot_dealer.sv"
INGRESS = ROOT / "rtl" / "part" / "part_ingress.sv"

SBY = """[options]
mode {mode}
{options}
multiclock on

[engines]
{engine}

[script]
read_slang --top dealer_queue dealer_queue.sv slot_dealer.sv part_ingress.sv
prep -top dealer_queue

[files]
dealer_queue.sv
slot_dealer.sv
part_ingress.sv
"""


def run(tmp_path, name, mode="prove", engine="abc pdr", options="", dealer=None, ingress=None):
    work = tmp_path / name
    work.mkdir()
    shutil.copy(HARNESS, work / "dealer_queue.sv")
    (work / "slot_dealer.sv").write_text(dealer if dealer is not None else DEALER.read_text())
    (work / "part_ingress.sv").write_text(ingress if ingress is not None else INGRESS.read_text())
    (work / "dealer_queue.sby").write_text(SBY.format(mode=mode, options=options, engine=engine))
    done = subprocess.run(["sby", "-f", "dealer_queue.sby"], cwd=work, capture_output=True, text=True, timeout=600)
    status = [line for line in done.stdout.splitlines() if " DONE (" in line]
    assert status, f"sby gave no result (exit {done.returncode}): {done.stdout[-2000:]}{done.stderr[-2000:]}"
    return status[-1], done.stdout


def planted(text, old, new):
    assert text.count(old) == 1, f"the planted fault's line is not in the RTL: {old}"
    return text.replace(old, new)


def test_no_codeword_reaches_a_full_queue(tmp_path):
    status, log = run(tmp_path, "proof")
    assert "DONE (PASS" in status, log[-3000:]


def test_the_proof_reaches_full_queues(tmp_path):
    status, log = run(tmp_path, "cover", mode="cover", engine="smtbmc", options="depth 30")
    assert "DONE (PASS" in status, log[-3000:]
    assert "Unreached cover" not in log


def test_a_plain_registered_valid_fails(tmp_path):
    # The dealer sends under a ready that is high in one cycle only.
    dealer = planted(DEALER.read_text(), "assign send = target & cw_ready & ready_last;", "assign send = target & cw_ready;")
    status, log = run(tmp_path, "plain_valid", dealer=dealer)
    assert "DONE (FAIL" in status, log[-3000:]
    assert "failed assertion" in log


def test_a_ready_without_the_pulse_in_flight_fails(tmp_path):
    # The partition's ready leaves out the codeword that its own ready of the
    # last cycle may have let in.
    ingress = planted(INGRESS.read_text(), "(count + 3'(valid_in) + 3'(cw_ready)) < 3'(DEPTH)", "(count + 3'(valid_in)) < 3'(DEPTH)")
    status, log = run(tmp_path, "ready_budget", ingress=ingress)
    assert "DONE (FAIL" in status, log[-3000:]
    assert "failed assertion" in log
