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


def enabled_partition(slot, law=pm.MU_LAW, adapt=1, mu=0x2000, a=0, plen=0):
    part = pm.Partition()
    part.plen = plen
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
        octet, fresh = part.codeword(3, code, n & 15, n)
        want = 0xFF if law == pm.MU_LAW and code == 0x7F else code
        assert octet == want
        assert fresh
    images = part.images()
    assert images["coef0"][3 * 8] == 16384
    assert not any(images["coef0"][3 * 8 + 1:3 * 8 + 8])
    assert not any(images["coef1"][3 * 8:3 * 8 + 8])
    assert part.host_read(3, pm.HISTORY) >> 16 == 0


def test_clear_ignores_stale_coefficients():
    part = enabled_partition(0)
    part.coef[0][0] = 0x1234567812345678
    octet, _ = part.codeword(0, 0xA5, 0, 0)
    assert octet == 0xA5
    assert part.coef[0][0] == 16384


@pytest.mark.parametrize("law", [pm.MU_LAW, pm.A_LAW])
def test_robbed_bit_flag_forces_even_m(law):
    part = enabled_partition(7, law=law, adapt=0)
    part.codeword(7, pm.encode(0, 40, law), 0, 0)
    part.host_write(7, pm.DETECTOR, 1 << (8 + 2) | 7 << (14 + 3 * 2))
    for mframe, m, want in ((2, 41, 40), (3, 41, 41), (8, 57, 56), (9, 57, 57)):
        octet, _ = part.codeword(7, pm.encode(0, m, law), 1, mframe)
        assert pm.decode(octet, law) == (0, want)
    assert pm.DetectorState(part.host_read(7, pm.DETECTOR)).rb_cnt[2] == 3
    assert not part.host_read(7, pm.DETECTOR) >> 8 & 63


def test_robbed_bit_counter_sets_and_clears_flag():
    state = pm.DetectorState()
    for _ in range(6):
        pm.detector(state, 0, 0, 10, pm.MU_LAW, 4)
    assert state.rb_cnt[4] == 6 and not state.rb_flag
    pm.detector(state, 0, 0, 10, pm.MU_LAW, 4)
    assert state.rb_cnt[4] == 7 and state.rb_flag == 1 << 4
    pm.detector(state, 0, 0, 11, pm.MU_LAW, 4)
    assert state.rb_cnt[4] == 5 and state.rb_flag == 1 << 4
    pm.detector(state, 0, 0, 11, pm.MU_LAW, 4)
    assert state.rb_cnt[4] == 3 and not state.rb_flag
    for _ in range(3):
        pm.detector(state, 0, 0, 11, pm.MU_LAW, 4)
    assert state.rb_cnt[4] == 0


def pad_state(pad, stat):
    state = pm.DetectorState()
    state.pad = pad
    state.pad_stat = stat
    return state


def test_pad_statistic_counts_on_grid_and_hunts_at_minus_24():
    level = pm.padded_level(100, pm.MU_LAW, 1)
    on_grid = level + (level >> 6)
    off_grid = level + (level >> 6) + 1

    state = pad_state(1, 30)
    pm.detector(state, on_grid, 100, 100, pm.MU_LAW, 0)
    assert (state.pad, state.pad_stat) == (1, 31)
    pm.detector(state, level - (level >> 6), 100, 100, pm.MU_LAW, 0)
    assert (state.pad, state.pad_stat) == (1, 31)

    state = pad_state(1, -22)
    pm.detector(state, off_grid, 100, 100, pm.MU_LAW, 0)
    assert (state.pad, state.pad_stat) == (1, -23)
    pm.detector(state, off_grid, 100, 100, pm.MU_LAW, 0)
    assert (state.pad, state.pad_stat) == (2, 0)

    state = pad_state(2, -23)
    pm.detector(state, 0, 100, 100, pm.MU_LAW, 0)
    assert (state.pad, state.pad_stat) == (0, 0)


def test_pad_statistic_holds_below_m16():
    state = pad_state(1, 5)
    pm.detector(state, 30000, 15, 15, pm.MU_LAW, 0)
    assert state.pad_stat == 5


def test_pad_step_in_a_pass():
    part = enabled_partition(2, adapt=0)
    part.codeword(2, 0xFF, 0, 0)
    part.host_write(2, pm.DETECTOR, 1 | (-23 & 63) << 2)
    octet, _ = part.codeword(2, 0x80, 1, 1)
    assert octet == 0x80
    assert part.host_read(2, pm.DETECTOR) & 0xFF == 2


def test_pad_word_round_trip():
    for stat in (-32, -24, -1, 0, 1, 23, 31):
        state = pad_state(2, stat)
        state.rb_flag = 0x2A
        state.rb_cnt = [7, 0, 3, 5, 1, 6]
        copy = pm.DetectorState(state.word())
        assert (copy.pad, copy.pad_stat, copy.rb_flag, copy.rb_cnt) == (2, stat, 0x2A, [7, 0, 3, 5, 1, 6])
        assert state.word() >> 32 == 0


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
    part.codeword(1, 0x80, 0, 0)
    for n in range(1, 64):
        part.codeword(1, 0x80, n & 15, n)
    images = part.images()
    images["coef0"][8] = (images["coef0"][8] & ~0xFFFF) | 32700
    images["state"][8 + pm.HISTORY] = (images["state"][8 + pm.HISTORY] & 0xFFFF) | (20000 << 16)
    part.load_images(images)
    part.codeword(1, 0x80, 0, 0)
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
    assert part.codeword(4, 0x12, 0, 0) is None
    assert part.codeword(4, 0x34, 1, 1) is None
    assert part.host_read(4, pm.HISTORY) == 0 | 0x300 | 0xBEEF << 16
    assert part.dline[4 * 8 + 7] == 0x3412 << 48
    assert not any(part.coef[0]) and not any(part.coef[1])
    assert part.passes == 2


def test_restart_clears_slot():
    part = enabled_partition(6, plen=0)
    for n in range(5):
        part.codeword(6, 0x90 + n, n, n)
    assert part.host_read(6, pm.COUNT) == 5
    part.host_write(6, pm.CONTROL, part.host_read(6, pm.CONTROL) | 1 << 4)
    part.codeword(6, 0x99, 5, 5)
    assert part.host_read(6, pm.COUNT) == 1
    assert part.host_read(6, pm.DECISIONS) == 0x99
    assert (part.host_read(6, pm.HISTORY) >> 8) & 3 == 1
    assert part.host_read(6, pm.HISTORY) & 63 == 6


def test_fresh_rule():
    part = enabled_partition(0, plen=2)
    flags = [part.codeword(0, 0xC0, seq, seq)[1] for seq in range(2, 12)]
    assert flags == [False, False, True, True, True, True, True, True, True, True]
    part = enabled_partition(0, plen=4)
    flags = [part.codeword(0, 0xC0, seq & 15, seq)[1] for seq in range(3, 20)]
    assert flags.index(True) == 13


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
    assert all(part.plen == 3 for part in chip.partitions)
    call = 0x9D
    chip.ahb_write(0x4000 + 0x1000 * (call & 3) + 32 * (call >> 2) + 4 * 7, 0xCAFE)
    assert chip.host_read(call, 7) == 0xCAFE
    assert chip.ahb_read(0x4000 + 0x1000 * 2 + 4 * 0x204) == 3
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
