import pathlib
import random
import re
import subprocess
import sys
import time

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
MODEL = ROOT / "model" / "prx_model.py"
sys.path.insert(0, str(MODEL.parent))

import prx_model as pm  # noqa: E402


def run_selftest(*extra):
    return subprocess.run([sys.executable, str(MODEL), "--selftest", *extra],
                          capture_output=True, text=True, timeout=120)


def summary(output):
    match = re.search(r"^(\d+) passed, (\d+) failed$", output, re.MULTILINE)
    assert match, output
    return int(match.group(1)), int(match.group(2))


def enabled_partition(slot, law=pm.MU_LAW, adapt=1, mu=0x2000, a=0):
    part = pm.Partition()
    part.host_write(slot, pm.CONTROL, 1 | law << 1 | adapt << 2)
    part.host_write(slot, pm.STEP, mu | (a & 0xFF) << 16)
    return part


# SELF-TEST

def test_selftest_passes():
    result = run_selftest()
    passed, failed = summary(result.stdout)
    assert result.returncode == 0
    assert failed == 0 and passed > 30


def test_selftest_fails_on_corrupt_table():
    result = run_selftest("--inject")
    passed, failed = summary(result.stdout)
    assert result.returncode != 0
    assert failed > 0
    assert "expand law 0 0x80" in result.stdout


# DIRECTED CASES

@pytest.mark.parametrize("law", [pm.MU_LAW, pm.A_LAW])
def test_unit_pulse_decision_equals_codeword(law):
    part = enabled_partition(3, law=law)
    rng = random.Random(law)
    codes = [rng.randrange(256) for _ in range(24)]
    for n, code in enumerate(codes):
        octet, count = part.codeword(3, code, n)
        want = 0xFF if law == pm.MU_LAW and code == 0x7F else code
        assert octet == want
        assert count == min(n, 15)
    images = part.images()
    assert images["coef0"][3 * 8] == 16384
    assert not any(images["coef0"][3 * 8 + 1:3 * 8 + 8])
    assert not any(images["coef1"][3 * 8:3 * 8 + 8])
    assert part.host_read(3, pm.HISTORY) >> 16 == 0


def test_clear_ignores_stale_coefficients():
    part = enabled_partition(0)
    part.coef[0][0] = 0x1234567812345678
    octet, _ = part.codeword(0, 0xA5, 0)
    assert octet == 0xA5
    assert part.coef[0][0] == 16384


@pytest.mark.parametrize("law", [pm.MU_LAW, pm.A_LAW])
def test_robbed_bit_flag_forces_even_m(law):
    part = enabled_partition(7, law=law, adapt=0)
    part.codeword(7, pm.encode(0, 40, law), 0)
    part.host_write(7, pm.DETECTOR, 1 << (8 + 2))
    for mframe, m, want in ((2, 41, 40), (3, 41, 41), (8, 57, 56), (9, 57, 57)):
        octet, _ = part.codeword(7, pm.encode(0, m, law), mframe)
        assert pm.decode(octet, law) == (0, want)
    state = pm.DetectorState(part.host_read(7, pm.DETECTOR))
    assert (state.rb_flag, state.rb_strike, state.rb_phase, state.rb_run) == (0, 0, 0, 0)


def robbed_state(flag=0, strike=0, phase=0, run=0):
    state = pm.DetectorState()
    state.rb_flag = flag
    state.rb_strike = strike
    state.rb_phase = phase
    state.rb_run = run
    return state


def robbed_fields(state):
    return state.rb_flag, state.rb_strike, state.rb_phase, state.rb_run


def test_robbed_bit_run_sets_flag_and_moves_on():
    state = robbed_state(phase=4)
    for _ in range(23):
        pm.detector(state, 0, 0, 10, pm.MU_LAW, 4)
    assert robbed_fields(state) == (0, 0, 4, 23)
    pm.detector(state, 0, 0, 10, pm.MU_LAW, 3)
    assert robbed_fields(state) == (0, 0, 4, 23)
    pm.detector(state, 0, 0, 10, pm.MU_LAW, 4)
    assert robbed_fields(state) == (1 << 4, 0, 5, 0)

    state = robbed_state(phase=5, run=22)
    pm.detector(state, 0, 0, 11, pm.MU_LAW, 5)
    assert robbed_fields(state) == (0, 0, 0, 0)

    state = robbed_state(strike=1 << 2, phase=2, run=31)
    pm.detector(state, 0, 0, 10, pm.MU_LAW, 2)
    assert robbed_fields(state) == (1 << 2, 0, 3, 0)


def test_robbed_bit_flag_needs_two_odd_in_a_row_to_clear():
    state = robbed_state(flag=1 << 1, phase=3, run=7)
    pm.detector(state, 0, 0, 11, pm.MU_LAW, 1)
    assert robbed_fields(state) == (1 << 1, 1 << 1, 3, 7)
    pm.detector(state, 0, 0, 10, pm.MU_LAW, 1)
    assert robbed_fields(state) == (1 << 1, 0, 3, 7)
    pm.detector(state, 0, 0, 11, pm.MU_LAW, 1)
    pm.detector(state, 0, 0, 11, pm.MU_LAW, 1)
    assert robbed_fields(state) == (0, 0, 3, 7)

    state = robbed_state(flag=1 << 3, phase=3, run=7)
    pm.detector(state, 0, 0, 10, pm.MU_LAW, 3)
    assert robbed_fields(state) == (1 << 3, 0, 4, 0)


def test_robbed_bit_candidate_6_and_7_act_as_0():
    for stored in (6, 7):
        state = robbed_state(phase=stored, run=5)
        pm.detector(state, 0, 0, 10, pm.MU_LAW, 0)
        assert robbed_fields(state) == (0, 0, 0, 6)
        state = robbed_state(phase=stored, run=5)
        pm.detector(state, 0, 0, 10, pm.MU_LAW, 1)
        assert robbed_fields(state) == (0, 0, 0, 5)


def pad_state(pad, stat):
    state = pm.DetectorState()
    state.pad = pad
    state.pad_stat = stat
    return state


def test_pad_statistic_steps():
    level = pm.padded_level(100, pm.MU_LAW, 1)
    edge = level + (level >> 4)
    top = pm.padded_level(124, pm.MU_LAW, 1)

    state = pad_state(1, 5)
    pm.detector(state, edge, 100, 100, pm.MU_LAW, 0)
    assert (state.pad, state.pad_stat) == (1, 4)
    pm.detector(state, edge + 1, 100, 100, pm.MU_LAW, 0)
    assert (state.pad, state.pad_stat) == (1, -4)
    pm.detector(state, top, 124, 124, pm.MU_LAW, 0)
    assert (state.pad, state.pad_stat) == (1, 4)
    pm.detector(state, top + (top >> 4) + 1, 124, 124, pm.MU_LAW, 0)
    assert (state.pad, state.pad_stat) == (1, -4)
    pm.detector(state, 30000, 95, 95, pm.MU_LAW, 0)
    assert (state.pad, state.pad_stat) == (1, -4)

    state = pad_state(1, 27)
    pm.detector(state, top, 124, 124, pm.MU_LAW, 0)
    assert state.pad_stat == 31


def test_pad_statistic_hunts_at_minus_32():
    level = pm.padded_level(100, pm.A_LAW, 0)
    state = pad_state(0, -31)
    pm.detector(state, level, 100, 100, pm.A_LAW, 0)
    assert (state.pad, state.pad_stat) == (1, 0)
    state = pad_state(0, -23)
    pm.detector(state, level, 100, 100, pm.A_LAW, 0)
    assert (state.pad, state.pad_stat) == (0, -24)
    state = pad_state(2, -24)
    pm.detector(state, 32768, 127, 127, pm.A_LAW, 0)
    assert (state.pad, state.pad_stat) == (0, 0)
    state = pad_state(3, -15)
    pm.detector(state, level, 100, 100, pm.A_LAW, 0)
    assert (state.pad, state.pad_stat) == (0, -16)
    state = pad_state(3, -32)
    pm.detector(state, 0, 0, 0, pm.A_LAW, 0)
    assert (state.pad, state.pad_stat) == (1, 0)
    state = pad_state(1, -32)
    pm.detector(state, pm.padded_level(125, pm.A_LAW, 1), 125, 125, pm.A_LAW, 0)
    assert (state.pad, state.pad_stat) == (1, -24)
    state = pad_state(1, -31)
    pm.detector(state, 32768, 127, 127, pm.A_LAW, 0)
    assert (state.pad, state.pad_stat) == (2, 0)


def test_pad_step_in_a_pass():
    part = enabled_partition(2, adapt=0)
    part.codeword(2, 0xFF, 0)
    part.host_write(2, pm.DETECTOR, 1 | (-31 & 63) << 2)
    octet, _ = part.codeword(2, 0x80, 1)
    assert octet == 0x80
    assert part.host_read(2, pm.DETECTOR) & 0xFF == 2


def test_detector_word_round_trip():
    for stat in (-32, -24, -1, 0, 1, 23, 31):
        state = pad_state(2, stat)
        state.rb_flag = 0x2A
        state.rb_strike = 0x15
        state.rb_phase = 5
        state.rb_run = 23
        copy = pm.DetectorState(state.word())
        assert (copy.pad, copy.pad_stat) == (2, stat)
        assert robbed_fields(copy) == (0x2A, 0x15, 5, 23)
        assert state.word() >> 28 == 0
    assert pm.DetectorState(0xF0000000).word() == 0


# LINE DETECTION
# One slot with a unit-pulse filter, adaptation off and a = 0, so that u is the
# received level and each decision shows what the detector has estimated.

def pad_line(law, line_pad, seed, frames=1500):
    """Random levels through a codeword-translating pad; the slot's final state and decisions."""
    part = enabled_partition(0, law=law, adapt=0)
    rng = random.Random(seed)
    moves = []
    decided = []
    pad = 0
    for n in range(frames):
        m = rng.randrange(128)
        sent = rng.randrange(2)
        received = pm.nearest(pm.padded_level(m, law, line_pad), law, 0, False)
        octet, _ = part.codeword(0, pm.encode(sent, received, law), n % 24)
        state = pm.DetectorState(part.host_read(0, pm.DETECTOR))
        if state.pad != pad:
            moves.append(n)
            pad = state.pad
        decided.append((sent, m, received, octet))
    return state, moves, decided


@pytest.mark.parametrize("line_pad", [0, 1, 2])
@pytest.mark.parametrize("law", [pm.MU_LAW, pm.A_LAW])
def test_pad_estimate_reaches_line_pad(law, line_pad):
    state, moves, decided = pad_line(law, line_pad, 100 + 3 * law + line_pad)
    assert state.pad == line_pad
    assert len(moves) == line_pad and (not moves or moves[-1] < 1000)
    tail = decided[-300:]
    for sent, m, received, octet in tail:
        want = pm.nearest(pm.level(received, law), law, line_pad, False)
        assert pm.decode(octet, law) == (sent if pm.level(received, law) else 0, want)
    assert sum(pm.decode(octet, law)[1] == m for _, m, _, octet in tail) > 200


def test_pad_estimate_stays_on_long_lines():
    for law, line_pad in ((pm.MU_LAW, 2), (pm.A_LAW, 1), (pm.A_LAW, 0)):
        state, moves, _ = pad_line(law, line_pad, 7 + law, frames=6000)
        assert state.pad == line_pad and len(moves) == line_pad and (not moves or moves[-1] < 1500)


def robbed_line(law, robbed, seed, frames=3000, errors=0.0):
    """Random codewords, line bit 0 forced in the robbed phases; flags, first flag frames, wrong octets."""
    part = enabled_partition(0, law=law, adapt=0)
    rng = random.Random(seed)
    first = {}
    wrong = 0
    for n in range(frames):
        mframe = n % 24
        code = rng.randrange(256)
        if mframe % 6 in robbed:
            code |= 1
            if rng.random() < errors:
                code &= 0xFE
        if law == pm.MU_LAW and code == 0x7F:
            code = 0xFF
        octet, _ = part.codeword(0, code, mframe)
        wrong += octet != code
        flags = pm.DetectorState(part.host_read(0, pm.DETECTOR)).rb_flag
        for h in range(6):
            if flags >> h & 1:
                first.setdefault(h, n)
    return flags, first, wrong


@pytest.mark.parametrize("law", [pm.MU_LAW, pm.A_LAW])
def test_clean_line_is_never_flagged(law):
    flags, first, wrong = robbed_line(law, (), 30 + law)
    assert not first and flags == 0
    assert wrong == 0


@pytest.mark.parametrize("law,phase", [(pm.MU_LAW, 5), (pm.A_LAW, 2)])
def test_robbed_phase_is_flagged(law, phase):
    flags, first, wrong = robbed_line(law, (phase,), 40 + phase)
    assert flags == 1 << phase and set(first) == {phase}
    assert first[phase] < 400
    assert wrong == 0


def test_two_robbed_phases_with_decision_errors_are_flagged():
    flags, first, _ = robbed_line(pm.MU_LAW, (1, 4), 51, errors=0.01)
    assert flags == 0b10010 and set(first) == {1, 4}


def test_coefficient_saturation():
    regressor = [32256, -32256, 32256, -32256] + [0] * 60
    coefs = [32000, 32000, -32000, -32000] + [0] * 60
    out = pm.update(coefs, 32767, 0xFFFF, 1, regressor)
    assert out[:4] == [32767, 15873, -15873, -32768]
    out = pm.update(coefs, -32768, 0xFFFF, 1, regressor)
    assert out[:4] == [15872, 32767, -32768, -15872]
    assert pm.update(coefs, 32767, 0xFFFF, 0, regressor) == coefs


def test_coefficient_saturation_in_a_pass():
    part = enabled_partition(1, mu=0xFFFF)
    part.codeword(1, 0x80, 0)
    for n in range(1, 64):
        part.codeword(1, 0x80, n % 24)
    images = part.images()
    images["coef0"][8] = (images["coef0"][8] & ~0xFFFF) | 32700
    images["state"][8 + pm.HISTORY] = (images["state"][8 + pm.HISTORY] & 0xFFFF) | (20000 << 16)
    part.load_images(images)
    part.codeword(1, 0x80, 0)
    assert part.read_coefs(1)[0] == 32767


def test_shaping_and_filter_rounding():
    assert pm.filter([16384] + [0] * 63, [-5] + [0] * 63) == -5
    assert pm.filter([8192] + [0] * 63, [3] + [0] * 63) == 2
    assert pm.filter([8192] + [0] * 63, [-3] + [0] * 63) == -1
    assert pm.filter([32767] * 64, [32256] * 64) == 32767
    assert pm.shaping(100, -128, 100) == 0
    assert pm.shaping(0, 1, -1) == -1
    assert pm.shaping(32767, 127, 32767) == 32767


def test_disabled_slot():
    part = pm.Partition()
    part.host_write(4, pm.HISTORY, 0x40 | 0x300 | 62 | 0xBEEF << 16)
    assert part.codeword(4, 0x12, 0) is None
    assert part.codeword(4, 0x34, 1) is None
    assert part.host_read(4, pm.HISTORY) == 0 | 0x300 | 0xBEEF << 16
    assert part.dline[4 * 8 + 7] == 0x3412 << 48
    assert not any(part.coef[0]) and not any(part.coef[1])
    assert part.passes == 2


def test_restart_clears_slot():
    part = enabled_partition(6)
    for n in range(5):
        part.codeword(6, 0x90 + n, n)
    assert part.host_read(6, pm.COUNT) == 5
    part.host_write(6, pm.CONTROL, part.host_read(6, pm.CONTROL) | 1 << 4)
    part.codeword(6, 0x99, 5)
    assert part.host_read(6, pm.COUNT) == 1
    assert part.host_read(6, pm.DECISIONS) == 0x99
    assert (part.host_read(6, pm.HISTORY) >> 8) & 3 == 1
    assert part.host_read(6, pm.HISTORY) & 63 == 6


def test_decision_count_saturates_at_15():
    part = enabled_partition(0)
    counts = [part.codeword(0, 0xC0, n % 24)[1] for n in range(20)]
    assert counts == list(range(16)) + [15] * 4
    assert part.host_read(0, pm.COUNT) == 20
    part.host_write(0, pm.COUNT, 0xFFFF)
    assert part.codeword(0, 0xC0, 0)[1] == 15
    assert part.host_read(0, pm.COUNT) == 0xFFFF


# CHIP

def unit_pulse_chip(plen):
    chip = pm.Chip()
    chip.set_packet_length(plen)
    for call in range(240):
        chip.host_write(call, pm.CONTROL, 1 | (call & 1) << 1)
    return chip


@pytest.mark.parametrize("plen", [0, 1, 2, 3, 4])
def test_chip_packets(plen):
    length = pm.PACKET_LENGTH[plen]
    chip = unit_pulse_chip(plen)
    rng = random.Random(plen)
    sent = []
    codes = {call: [] for call in range(240)}
    for frame in range(17):
        highway = []
        for slot in range(240):
            code = rng.randrange(256)
            if slot & 1 == 0 and code == 0x7F:
                code = 0xFF
            highway.append((slot, code, frame % 24))
            codes[slot].append(code)
        sent.extend(chip.frame(highway))
    assert len(sent) == 240 * (17 // length)
    for call in (0, 1, 77, 239):
        packets = chip.packets[call]
        assert len(packets) == 17 // length
        for k, words in enumerate(packets):
            octets = codes[call][k * length:(k + 1) * length] + [0] * (-length % 4)
            assert words == [octets[i] | octets[i + 1] << 8 | octets[i + 2] << 16 | octets[i + 3] << 24
                             for i in range(0, len(octets), 4)]
    assert chip.overruns == 0


def test_highway_numbering_and_discards():
    chip = unit_pulse_chip(0)
    assert chip.seq == 15
    assert chip.frame([(5, 1, 0), (6, 2, 0)]) == []
    assert chip.unsynced_discards == 2
    assert chip.frame([(0, 0x11, 0), (1, 0x22, 0)]) == [(0, [0x11]), (1, [0x22])]
    assert chip.seq == 0
    chip.frame([(0, 0x11, 1)])
    assert chip.seq == 1
    chip.core_ready = False
    assert chip.frame([(0, 1, 2), (1, 2, 2), (2, 3, 2)]) == []
    assert chip.seq == 2 and chip.discards == 3
    chip.core_ready = True
    chip.tdm_reset()
    assert chip.frame([(3, 0x33, 3)]) == []
    assert chip.frame([(0, 0x44, 4)]) == [(0, [0x44])]
    assert chip.seq == 0


def test_overrun_while_egress_held():
    chip = unit_pulse_chip(0)
    chip.egress_hold = True
    chip.frame([(0, 0x10, 0), (1, 0x20, 0)])
    chip.frame([(0, 0x11, 1)])
    assert chip.overruns == 1 and chip.overruns_by_call[0] == 1 and chip.irq == 1
    assert chip.drain() == [(0, [0x11]), (1, [0x20])]
    assert chip.ahb_read(0x0108) == 1
    chip.ahb_write(0x0104, 1)
    assert chip.irq == 0


def test_packet_is_judged_by_count_at_the_length_in_force():
    chip = pm.Chip()
    chip.set_packet_length(1)
    for seq in range(10):
        assert chip.frame([(0, seq, 0)]) == []
    chip.host_write(0, pm.CONTROL, 1)
    sent = []
    for seq in range(10, 14):
        sent.extend(chip.frame([(0, 0x80 | seq, seq % 24)]))
    assert sent == [(0, [0x8B8A]), (0, [0x8D8C])]
    chip.set_packet_length(4)
    assert chip.frame([(0, 0x8E, 14)]) == []
    assert chip.frame([(0, 0x8F, 15)]) == []
    sent = []
    for seq in range(16, 32):
        sent.extend(chip.frame([(0, 0xA0 | seq & 15, seq % 24)]))
    assert sent == [(0, [int.from_bytes(bytes(0xA0 | i for i in range(4 * w, 4 * w + 4)), "little")
                         for w in range(4)])]


def test_length_change_drops_pending_packets_uncounted():
    chip = unit_pulse_chip(0)
    chip.egress_hold = True
    chip.frame([(0, 0x10, 0), (1, 0x20, 0)])
    chip.set_packet_length(0)
    assert chip.pending[0] is not None and chip.pending[1] is not None
    chip.ahb_write(0x0100, 0x107)
    chip.ahb_write(0x0100, 0x105)
    chip.set_packet_length(1)
    assert chip.drain() == []
    assert chip.overruns == 0 and chip.irq == 0


def test_stale_octets_never_leave_after_bist():
    chip = unit_pulse_chip(2)
    for frame in range(3):
        chip.frame([(s, frame << 4 | s, frame) for s in range(8)])
    chip.egress_hold = True
    chip.frame([(s, 3 << 4 | s, 3) for s in range(8)])
    chip.mbist()
    assert chip.drain() == []
    chip.egress_hold = False
    assert chip.frame([(s, 4 << 4 | s, 4) for s in range(8)]) == []
    for call in range(8):
        chip.host_write(call, pm.CONTROL, 1 | (call & 1) << 1)
    sent = []
    for frame in range(5, 12):
        sent.extend(chip.frame([(s, frame << 4 | s, frame) for s in range(8)]))
    assert [call for call, _ in sent] == list(range(8))
    for call, words in sent:
        assert words == [int.from_bytes(bytes(frame << 4 | call for frame in range(8, 12)), "little")]


def test_ahb_registers():
    chip = pm.Chip()
    assert chip.ahb_read(0x0000) == 0x50525801
    chip.ahb_write(0x0100, 0x103)
    assert chip.ahb_read(0x0100) == 0x103
    call = 0x9D
    chip.ahb_write(0x4000 + 0x1000 * (call & 3) + 32 * (call >> 2) + 4 * 7, 0xCAFE)
    assert chip.host_read(call, 7) == 0xCAFE
    for p in range(4):
        chip.ahb_write(0x4000 + 0x1000 * p + 4 * 0x204, 0xFFFFFFFF)
        assert chip.ahb_read(0x4000 + 0x1000 * p + 4 * 0x204) == 0
    with pytest.raises(pm.BusError):
        chip.ahb_read(0x0102)
    chip.core_reset()
    with pytest.raises(pm.BusError):
        chip.ahb_read(0x0100)
    assert chip.ahb_read(0x0004) == 0


def test_images_and_hex(tmp_path):
    chip = unit_pulse_chip(1)
    for frame in range(3):
        chip.frame([(s, s, frame) for s in range(240)])
    images = chip.images()
    assert len(images) == 18
    assert all(len(words) == 512 for words in images.values())
    copy = pm.Chip()
    copy.load_images(images)
    assert copy.images() == images
    assert images["ring1"][(130 & 127) * 4] == 130 | 130 << 8 | 130 << 16
    path = tmp_path / "part0.state.hex"
    pm.write_hex(path, images["part0.state"], 32, "Generated by the test")
    lines = path.read_text().splitlines()
    assert lines[0].startswith("//") and len(lines) == 513 and len(lines[1]) == 8


def test_speed_of_64_training_frames():
    chip = pm.Chip()
    for call in range(240):
        chip.host_write(call, pm.CONTROL, 1 | (call & 1) << 1 | 4)
        chip.host_write(call, pm.STEP, 0x1000 | 0x20 << 16)
    rng = random.Random(64)
    start = time.monotonic()
    sent = 0
    for frame in range(64):
        sent += len(chip.frame([(s, rng.randrange(256), frame % 24) for s in range(240)]))
    assert sent == 64 * 240
    assert time.monotonic() - start < 20
