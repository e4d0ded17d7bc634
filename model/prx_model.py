#!/usr/bin/env python3
"""Bit-exact frame-level reference model of Thunderbird-PRX.

The model works on codewords, passes and packets, not on cycles. Memories are
held as word images laid out as the SRAMs hold them, so a model that has run
for many frames can preload an SRAM model.

G.711 (law 0 is mu-law, 1 is A-law):
    expand(cw, law) -> signed linear sample
    level(m, law) -> L(m)
    padded_level(m, law, pad) -> Lp(m)
    encode(sign, m, law) -> cw
    decode(cw, law) -> (sign, m)

Pass steps, one function each:
    filter(coefs, samples) -> y
    shaping(y, a, y_prev) -> u
    slicer(u, law, pad, robbed) -> (sign, m_star, m_full, v)
    detector(state, magnitude, m_star, m_full, law, phase) -> None, updates state
    update(coefs, e_prev, mu, adapt, regressor) -> new coefs
    DetectorState(word): pad, pad_stat, rb_flag, rb_strike, rb_phase, rb_run,
        word() packs state word 5

State word numbers are CONTROL, STEP, HISTORY, SHAPING, DECISIONS, DETECTOR,
COUNT and SPARE. PACKET_LENGTH maps a packet length code to L.

Partition (64 slots):
    codeword(slot, code, mframe) -> None (disabled) or (octet, count),
        count being min(octet count, 16) - 1 as on dec_count
    host_write(slot, word, value), host_read(slot, word) -> int
    reg_write(addr, value), reg_read(addr) -> int, or None where not modelled
    passes, sweep(), reset()
    images() -> {"dline", "coef0", "coef1", "state"}, load_images(images)

Chip (256 calls, four partitions):
    codeword(slot, code, mframe) -> [(call, words)]
    frame([(slot, code, mframe), ...]) -> [(call, words)]
    packets[call] -> list of packets, each a list of 32-bit words
    overruns, overruns_by_call[call], discards, unsynced_discards, seq
    core_ready, egress_hold, drain() -> [(call, words)]
    set_packet_length(code), host_write(call, word, value), host_read(call, word)
    ahb_write(addr, value), ahb_read(addr) (BusError on an ERROR response,
        DISCARDS[31:16], MBIST status and fail bits not modelled)
    core_reset(), tdm_reset(), mbist()
    images() -> {"part0.dline", ..., "part3.state", "ring0", "ring1"}, load_images()
    A ring image holds call c's octets 4w to 4w + 3 at address {c[6:0], w}.

write_hex(path, words, width, first_line) writes a $readmemh file.
Run `prx_model.py --selftest` for the table, slicer and detector checks.
"""

import argparse
import bisect
import random
import struct
import sys

MU_LAW = 0
A_LAW = 1
PAD_GAIN = (256, 181, 128, 256)
PACKET_LENGTH = (1, 2, 4, 8, 16, 16, 16, 16)
SLOTS = 64
WORDS = 512
MASK32 = 0xFFFFFFFF
MASK64 = 0xFFFFFFFFFFFFFFFF

# State words
CONTROL = 0
STEP = 1
HISTORY = 2
SHAPING = 3
DECISIONS = 4
DETECTOR = 5
COUNT = 6
SPARE = 7

TAPS = struct.Struct("<4h")


def sat16(value):
    if value < -32768:
        return -32768
    if value > 32767:
        return 32767
    return value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# G.711

def _level(m, law):
    e = m >> 4
    q = m & 15
    if law == MU_LAW:
        return ((8 * q + 132) << e) - 132
    if e == 0:
        return 16 * q + 8
    return (16 * q + 264) << (e - 1)


def decode(cw, law):
    """Return (sign, m) of a line codeword, sign 1 for negative."""
    if law == MU_LAW:
        t = ~cw & 0xFF
        return t >> 7, t & 127
    t = (cw ^ 0x55) & 0xFF
    return 1 - (t >> 7), t & 127


def encode(sign, m, law):
    """Return the line codeword of (sign, m)."""
    if law == MU_LAW:
        return ~((sign << 7) | m) & 0xFF
    return (((1 - sign) << 7) | m) ^ 0x55


def _build_tables():
    levels = [[_level(m, law) for m in range(128)] for law in (MU_LAW, A_LAW)]
    padded = [[[(levels[law][m] * gain) >> 8 for m in range(128)] for gain in PAD_GAIN]
              for law in (MU_LAW, A_LAW)]
    expanded = []
    for law in (MU_LAW, A_LAW):
        row = []
        for cw in range(256):
            sign, m = decode(cw, law)
            row.append(-levels[law][m] if sign else levels[law][m])
        expanded.append(row)
    return levels, padded, expanded


LEVEL, PADDED, EXPAND = _build_tables()


def level(m, law):
    """L(m)."""
    return LEVEL[law][m]


def padded_level(m, law, pad):
    """Lp(m) for pad code 0, 1 or 2 (3 acts as 0)."""
    return PADDED[law][pad & 3][m]


def expand(cw, law):
    """Signed linear sample of a line codeword."""
    return EXPAND[law][cw]


# Slicer candidate sets, indexed [law][pad][robbed]

def _candidate_sets():
    sets = []
    for law in (MU_LAW, A_LAW):
        by_pad = []
        for pad in range(4):
            by_robbed = []
            for robbed in (0, 1):
                codes = list(range(0, 128, 2)) if robbed else list(range(128))
                by_robbed.append((codes, [PADDED[law][pad][m] for m in codes]))
            by_pad.append(by_robbed)
        sets.append(by_pad)
    return sets


CANDIDATES = _candidate_sets()


def nearest(magnitude, law, pad, robbed):
    """Candidate m with the least |Lp(m) - magnitude|, ties to the smaller m."""
    codes, levels = CANDIDATES[law][pad & 3][1 if robbed else 0]
    i = bisect.bisect_left(levels, magnitude)
    if i == 0:
        return codes[0]
    if i == len(levels):
        return codes[-1]
    if magnitude - levels[i - 1] <= levels[i] - magnitude:
        return codes[i - 1]
    return codes[i]


# PASS STEPS

def filter(coefs, samples):
    """y from 64 coefficients and samples x(n), x(n-1), ..., x(n-63)."""
    acc = sum(c * x for c, x in zip(coefs, samples))
    return sat16((acc + 8192) >> 14)


def shaping(y, a, y_prev):
    """u, the spectral-shaping inverse of y with Q1.7 coefficient a."""
    return sat16(y + ((a * y_prev) >> 7))


def slicer(u, law, pad, robbed):
    """Return (sign, m_star, m_full, v) for equalizer output u."""
    magnitude = -u if u < 0 else u
    m_star = nearest(magnitude, law, pad, robbed)
    m_full = nearest(magnitude, law, pad, False) if robbed else m_star
    sign = 1 if u < 0 else 0
    lp = PADDED[law][pad & 3][m_star]
    return sign, m_star, m_full, -lp if sign else lp


class DetectorState:
    """Pad estimate, pad statistic and robbed-bit state, as in state word 5."""

    __slots__ = ("pad", "pad_stat", "rb_flag", "rb_strike", "rb_phase", "rb_run")

    def __init__(self, word=0):
        self.pad = word & 3
        self.pad_stat = signed(word >> 2, 6)
        self.rb_flag = (word >> 8) & 63
        self.rb_strike = (word >> 14) & 63
        self.rb_phase = (word >> 20) & 7
        self.rb_run = (word >> 23) & 31

    def word(self):
        return (self.pad | (self.pad_stat & 63) << 2 | self.rb_flag << 8 | self.rb_strike << 14
                | self.rb_phase << 20 | self.rb_run << 23)


RB_RUN = 24


def detector(state, magnitude, m_star, m_full, law, phase):
    """Update the pad and robbed-bit statistics after a decision."""
    pad = 0 if state.pad == 3 else state.pad

    # pad statistic
    stat = state.pad_stat
    if m_star >= 96:
        lp = PADDED[law][pad][m_star]
        if magnitude > lp + (lp >> 4):
            stat = max(stat - 8, -32)
        elif m_star >= 120:
            stat = min(stat + 8, 31)
        else:
            stat = max(stat - 1, -32)
    if stat <= -32:
        pad = (pad + 1) % 3
        stat = 0
    state.pad = pad
    state.pad_stat = stat

    # robbed-bit statistic
    bit = 1 << phase
    candidate = state.rb_phase if state.rb_phase < 6 else 0
    following = (phase + 1) % 6
    if state.rb_flag & bit:
        if not m_full & 1:
            state.rb_strike &= ~bit
        elif state.rb_strike & bit:
            state.rb_flag &= ~bit
            state.rb_strike &= ~bit
        else:
            state.rb_strike |= bit
        if phase == candidate:
            candidate = following
            state.rb_run = 0
    elif phase == candidate:
        if m_full & 1:
            candidate = following
            state.rb_run = 0
        elif state.rb_run + 1 >= RB_RUN:
            state.rb_flag |= bit
            state.rb_strike &= ~bit
            candidate = following
            state.rb_run = 0
        else:
            state.rb_run += 1
    state.rb_phase = candidate


def update(coefs, e_prev, mu, adapt, regressor):
    """Delayed LMS step with the previous error and regressor x(n-1) .. x(n-64)."""
    g = sat16((e_prev * mu) >> 16) if adapt else 0
    if g == 0:
        return list(coefs)
    return [sat16(c + ((g * x + 32768) >> 16)) for c, x in zip(coefs, regressor)]


def clear_coefs():
    return [16384] + [0] * 63


# PARTITION

class Partition:
    """One partition: 64 slots, its four stores and its own registers."""

    def __init__(self):
        self.passes = 0
        self.sweep()

    def sweep(self):
        """Zero every store, as the sweep after reset or BIST does."""
        self.dline = [0] * WORDS
        self.coef = [[0] * WORDS, [0] * WORDS]
        self.state = [0] * WORDS

    def reset(self):
        """Core reset: registers to their reset values, then the sweep."""
        self.passes = 0
        self.sweep()

    # memory images

    def images(self):
        return {"dline": list(self.dline), "coef0": list(self.coef[0]),
                "coef1": list(self.coef[1]), "state": list(self.state)}

    def load_images(self, images):
        for name, width in (("dline", 64), ("coef0", 64), ("coef1", 64), ("state", 32)):
            words = images[name]
            if len(words) != WORDS or any(w < 0 or w >> width for w in words):
                raise ValueError("bad %s image" % name)
        self.dline = list(images["dline"])
        self.coef = [list(images["coef0"]), list(images["coef1"])]
        self.state = list(images["state"])

    # host access

    def host_write(self, slot, word, value):
        self.state[slot * 8 + word] = value & MASK32

    def host_read(self, slot, word):
        return self.state[slot * 8 + word]

    def reg_write(self, addr, value):
        if not addr & 0x200:
            self.state[addr & 0x1FF] = value & MASK32

    def reg_read(self, addr):
        """Register read; None for the cycle monitors, BIST and INFO, which are not modelled."""
        if not addr & 0x200:
            return self.state[addr & 0x1FF]
        if addr == 0x203:
            return self.passes & MASK32
        if addr in (0x200, 0x201, 0x202, 0x205):
            return None
        return 0

    # slot memories

    def read_coefs(self, slot):
        base = slot * 8
        coefs = []
        for g in range(16):
            word = self.coef[g & 1][base + (g >> 1)]
            coefs.extend(TAPS.unpack(word.to_bytes(8, "little")))
        return coefs

    def write_coefs(self, slot, coefs):
        base = slot * 8
        for g in range(16):
            data = TAPS.pack(*coefs[4 * g:4 * g + 4])
            self.coef[g & 1][base + (g >> 1)] = int.from_bytes(data, "little")

    def read_line(self, slot):
        """The 64 stored codewords, indexed by position."""
        base = slot * 8
        return b"".join(w.to_bytes(8, "little") for w in self.dline[base:base + 8])

    def write_line(self, slot, position, code):
        address = slot * 8 + (position >> 3)
        shift = 8 * (position & 7)
        word = self.dline[address] & ~(0xFF << shift) & MASK64
        self.dline[address] = word | (code & 0xFF) << shift

    # pass

    def codeword(self, slot, code, mframe):
        """Run the slot's pass. Return None for a disabled slot, else (octet, count)."""
        self.passes += 1
        base = slot * 8
        control = self.state[base + CONTROL]
        history = self.state[base + HISTORY]
        head = history & 63
        restart_seen = (history >> 8) & 3
        e_prev_bits = history >> 16

        # disabled slot
        if not control & 1:
            self.write_line(slot, head, code)
            self.state[base + HISTORY] = (head + 1) & 63 | restart_seen << 8 | e_prev_bits << 16
            return None

        law = (control >> 1) & 1
        adapt = (control >> 2) & 1
        restart = (control >> 4) & 3
        step = self.state[base + STEP]
        mu = step & 0xFFFF
        a = signed(step >> 16, 8)

        # slot clear
        if not history & 0x40 or restart != restart_seen:
            coefs = clear_coefs()
            e_prev = 0
            y_prev = 0
            decisions = 0
            state = DetectorState(0)
            count = 0
        else:
            coefs = self.read_coefs(slot)
            e_prev = signed(e_prev_bits, 16)
            y_prev = signed(self.state[base + SHAPING], 16)
            decisions = self.state[base + DECISIONS]
            state = DetectorState(self.state[base + DETECTOR])
            count = self.state[base + COUNT] & 0xFFFF

        # samples
        table = EXPAND[law]
        line = self.read_line(slot)
        regressor = [table[line[(head - k) & 63]] for k in range(1, 65)]
        samples = [table[code]] + regressor[:63]

        # filter, shaping and slicer
        y = filter(coefs, samples)
        u = shaping(y, a, y_prev)
        phase = mframe % 6
        pad = 0 if state.pad == 3 else state.pad
        sign, m_star, m_full, v = slicer(u, law, pad, (state.rb_flag >> phase) & 1)
        e = sat16(v - u)
        octet = encode(sign, m_star, law)

        # detector and update
        detector(state, -u if u < 0 else u, m_star, m_full, law, phase)
        coefs = update(coefs, e_prev, mu, adapt, regressor)

        # write back
        self.write_coefs(slot, coefs)
        self.write_line(slot, head, code)
        count = min(count + 1, 0xFFFF)
        self.state[base + HISTORY] = (head + 1) & 63 | 0x40 | restart << 8 | (e & 0xFFFF) << 16
        self.state[base + SHAPING] = y & 0xFFFF
        self.state[base + DECISIONS] = (decisions << 8 | octet) & MASK32
        self.state[base + DETECTOR] = state.word()
        self.state[base + COUNT] = count
        return octet, min(count, 16) - 1


# CHIP

class BusError(Exception):
    """An AHB transfer that ends with an ERROR response."""


class Chip:
    """Four partitions, the highway side and the egress side."""

    ID = 0x50525801

    def __init__(self):
        self.partitions = [Partition() for _ in range(4)]
        self.ring = [bytearray(16) for _ in range(256)]
        self.pending = [None] * 256
        self.packets = [[] for _ in range(256)]
        self.overruns_by_call = [0] * 256
        self.core_ready = True
        self.egress_hold = False
        self.tdm_reset()
        self._core_registers()

    def _core_registers(self):
        self.ctrl = 0
        self.irq = 0
        self.overruns = 0
        self.discards = 0
        self.unsynced_discards = 0

    @property
    def packet_length(self):
        return PACKET_LENGTH[self.ctrl & 7]

    # resets and BIST

    def tdm_reset(self):
        """Highway reset: numbering back to 15, discard until the next slot 0."""
        self.seq = 15
        self.synced = False

    def core_reset(self):
        """Core reset. core_ready stays low until the caller sets it again."""
        for part in self.partitions:
            part.reset()
        self.pending = [None] * 256
        self._core_registers()
        self.core_ready = False

    def mbist(self):
        """A BIST run: every partition store swept and every ring marked empty."""
        for part in self.partitions:
            part.sweep()
        self.pending = [None] * 256

    # highway

    def codeword(self, slot, code, mframe):
        """Take one highway codeword and return the packets it completes."""
        if slot == 0:
            self.synced = True
            self.seq = (self.seq + 1) & 15
        if not self.core_ready:
            self.discards = (self.discards + 1) & 0xFFFF
            return []
        if not self.synced:
            self.unsynced_discards += 1
            return []
        result = self.partitions[slot & 3].codeword(slot >> 2, code, mframe)
        if result is None:
            return []
        return self._octet(slot, self.seq, *result)

    def frame(self, codewords):
        """Take a highway frame [(slot, code, mframe), ...] and return its packets."""
        sent = []
        for slot, code, mframe in codewords:
            sent.extend(self.codeword(slot, code, mframe))
        return sent

    # egress

    def _octet(self, call, seq, octet, count):
        if self.pending[call] is not None:
            self.pending[call] = None
            self.overruns = (self.overruns + 1) & MASK32
            self.overruns_by_call[call] += 1
            self.irq = 1
        self.ring[call][seq] = octet
        length = self.packet_length
        if count < length - 1 or seq % length != length - 1:
            return []
        self.pending[call] = seq - length + 1
        if self.egress_hold:
            return []
        return [self._send(call)]

    def _send(self, call):
        first = self.pending[call]
        length = self.packet_length
        self.pending[call] = None
        octets = bytes(self.ring[call][first:first + length])
        octets += bytes(-len(octets) % 4)
        words = [int.from_bytes(octets[i:i + 4], "little") for i in range(0, len(octets), 4)]
        self.packets[call].append(words)
        return call, words

    def drain(self):
        """Send every pending packet, in call order, as when egr_ready returns."""
        return [self._send(call) for call in range(256) if self.pending[call] is not None]

    # registers

    def set_packet_length(self, code):
        self.ahb_write(0x0100, (self.ctrl & 0x100) | (code & 7))

    def host_write(self, call, word, value):
        self.partitions[call & 3].host_write(call >> 2, word, value)

    def host_read(self, call, word):
        return self.partitions[call & 3].host_read(call >> 2, word)

    def ahb_write(self, addr, value):
        self._check(addr)
        value &= MASK32
        if addr == 0x0100:
            if PACKET_LENGTH[value & 7] != self.packet_length:
                self.pending = [None] * 256
            self.ctrl = value & 0x107
        elif addr == 0x0104:
            if value & 1:
                self.irq = 0
        elif addr == 0x0110:
            if value & 1:
                self.mbist()
        elif 0x4000 <= addr < 0x8000:
            self.partitions[(addr >> 12) & 3].reg_write((addr >> 2) & 0x3FF, value)

    def ahb_read(self, addr):
        """Register read; None for BIST status and fail bits, which are not modelled."""
        self._check(addr)
        if addr == 0x0000:
            return self.ID
        if addr == 0x0004:
            return int(self.core_ready) | (self.irq & (self.ctrl >> 8) & 1) << 1
        if addr == 0x0100:
            return self.ctrl
        if addr == 0x0104:
            return self.irq
        if addr == 0x0108:
            return self.overruns
        if addr == 0x010C:
            return self.discards
        if addr in (0x0114, 0x0118):
            return None
        if 0x4000 <= addr < 0x8000:
            return self.partitions[(addr >> 12) & 3].reg_read((addr >> 2) & 0x3FF)
        return 0

    def _check(self, addr):
        if addr & 3:
            raise BusError("unaligned address 0x%04x" % addr)
        if addr >= 0x0100 and not self.core_ready:
            if addr < 0x0120 or 0x4000 <= addr < 0x8000:
                raise BusError("core not ready")

    # memory images

    def images(self):
        images = {}
        for p, part in enumerate(self.partitions):
            for name, words in part.images().items():
                images["part%d.%s" % (p, name)] = words
        for r in (0, 1):
            words = []
            for call in range(128 * r, 128 * r + 128):
                octets = self.ring[call]
                words.extend(int.from_bytes(octets[4 * i:4 * i + 4], "little") for i in range(4))
            images["ring%d" % r] = words
        return images

    def load_images(self, images):
        for p, part in enumerate(self.partitions):
            part.load_images({name: images["part%d.%s" % (p, name)]
                              for name in ("dline", "coef0", "coef1", "state")})
        for r in (0, 1):
            words = images["ring%d" % r]
            for call in range(128 * r, 128 * r + 128):
                base = (call & 127) * 4
                self.ring[call] = bytearray(b"".join(w.to_bytes(4, "little")
                                                     for w in words[base:base + 4]))


def write_hex(path, words, width, first_line):
    """Write a $readmemh file, one word a line, after a comment line."""
    digits = width // 4
    with open(path, "w") as out:
        out.write("// %s\n" % first_line)
        for word in words:
            out.write("%0*x\n" % (digits, word))


# SELF-TEST

class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, condition, detail=""):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            print("FAIL %s %s" % (name, detail))


def brute_force_slicer(u, law, pad, robbed):
    magnitude = abs(u)
    codes = range(0, 128, 2) if robbed else range(128)
    m_star = min(codes, key=lambda m: (abs(PADDED[law][pad][m] - magnitude), m))
    m_full = min(range(128), key=lambda m: (abs(PADDED[law][pad][m] - magnitude), m))
    sign = 1 if u < 0 else 0
    lp = PADDED[law][pad][m_star]
    return sign, m_star, m_full, -lp if sign else lp


def selftest(seed=1):
    checks = Checks()

    # known G.711 values
    known = ((MU_LAW, 0xFF, 0), (MU_LAW, 0x7F, 0), (MU_LAW, 0x80, 32124), (MU_LAW, 0x00, -32124),
             (A_LAW, 0xD5, 8), (A_LAW, 0x55, -8), (A_LAW, 0xAA, 32256), (A_LAW, 0x2A, -32256))
    for law, cw, value in known:
        checks.check("expand law %d 0x%02x" % (law, cw), expand(cw, law) == value,
                     "got %d, want %d" % (expand(cw, law), value))

    # level tables
    for law in (MU_LAW, A_LAW):
        for pad in range(4):
            row = PADDED[law][pad]
            checks.check("levels rise law %d pad %d" % (law, pad),
                         all(row[m] < row[m + 1] for m in range(127)))

    # round trips
    for law in (MU_LAW, A_LAW):
        checks.check("encode(decode(cw)) law %d" % law,
                     all(encode(*decode(cw, law), law) == cw for cw in range(256)))
        bad = [(s, m) for s in (0, 1) for m in range(128)
               if expand(encode(s, m, law), law) != (-LEVEL[law][m] if s else LEVEL[law][m])]
        checks.check("expand(encode(s, m)) law %d" % law, not bad, "first at %s" % (bad[:1],))
        checks.check("line bit 0 gives even m law %d" % law,
                     all(decode(cw, law)[1] % 2 == 0 for cw in range(1, 256, 2)))

    # slicer against a brute-force search
    rng = random.Random(seed)
    for law in (MU_LAW, A_LAW):
        for pad in range(4):
            row = PADDED[law][pad]
            points = set()
            for m in range(128):
                points.update((row[m] - 1, row[m], row[m] + 1))
            for m in range(127):
                middle = (row[m] + row[m + 1]) // 2
                points.update((middle - 1, middle, middle + 1))
            points.update(rng.randrange(0, 32769) for _ in range(400))
            points.update((0, 32767, 32768))
            inputs = sorted(p for p in points if 0 <= p <= 32768)
            inputs += [-p for p in inputs if 0 < p <= 32768]
            for robbed in (0, 1):
                bad = [u for u in inputs
                       if slicer(u, law, pad, robbed) != brute_force_slicer(u, law, pad, robbed)]
                checks.check("slicer law %d pad %d robbed %d" % (law, pad, robbed), not bad,
                             "first at u = %s" % (bad[:1],))

    # unit-pulse pass
    for law in (MU_LAW, A_LAW):
        part = Partition()
        part.host_write(5, CONTROL, 1 | law << 1 | 4)
        part.host_write(5, STEP, 0x2000)
        codes = [rng.randrange(256) for _ in range(24)]
        if law == MU_LAW:
            codes = [0xFF if c == 0x7F else c for c in codes]
        got = [part.codeword(5, c, n)[0] for n, c in enumerate(codes)]
        checks.check("unit-pulse decisions law %d" % law, got == codes)

    # detector on unit-pulse lines
    for law in (MU_LAW, A_LAW):
        for line_pad in (0, 1, 2):
            state = DetectorState()
            for n in range(1500):
                m = nearest(PADDED[law][line_pad][rng.randrange(128)], law, 0, False)
                _, m_star, m_full, _ = slicer(LEVEL[law][m], law, state.pad, 0)
                detector(state, LEVEL[law][m], m_star, m_full, law, n % 6)
            checks.check("pad estimate law %d line pad %d" % (law, line_pad), state.pad == line_pad,
                         "estimate %d" % state.pad)
        for robbed in (None, 5):
            state = DetectorState()
            flags = 0
            for n in range(3000):
                phase = n % 24 % 6
                code = rng.randrange(256) | (phase == robbed)
                magnitude = abs(EXPAND[law][code])
                _, m_star, m_full, _ = slicer(magnitude, law, state.pad, state.rb_flag >> phase & 1)
                detector(state, magnitude, m_star, m_full, law, phase)
                flags |= state.rb_flag
            want = 0 if robbed is None else 1 << robbed
            checks.check("robbed-bit flags law %d robbed phase %s" % (law, robbed), flags == want,
                         "flags 0x%02x" % flags)
    state = DetectorState(0xFFFFFFFF)
    checks.check("detector word", state.word() == 0x0FFFFFFF and DetectorState(state.word()).word() == state.word())

    # images
    part = Partition()
    part.host_write(9, CONTROL, 5)
    part.host_write(9, STEP, 0x0C1000)
    for n in range(70):
        part.codeword(9, rng.randrange(256), n % 24)
    copy = Partition()
    copy.load_images(part.images())
    tail = [rng.randrange(256) for _ in range(8)]
    first = [part.codeword(9, c, n) for n, c in enumerate(tail)]
    second = [copy.codeword(9, c, n) for n, c in enumerate(tail)]
    checks.check("images reload", first == second and part.images() == copy.images())

    print("%d passed, %d failed" % (checks.passed, checks.failed))
    return checks.failed == 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Thunderbird-PRX reference model")
    parser.add_argument("--selftest", action="store_true", help="run the table, slicer and detector checks")
    parser.add_argument("--inject", action="store_true",
                        help="corrupt the mu-law expansion of 0x80 before the checks")
    args = parser.parse_args(argv)
    if not args.selftest:
        parser.print_help()
        return 2
    if args.inject:
        EXPAND[MU_LAW][0x80] += 1
    return 0 if selftest() else 1


if __name__ == "__main__":
    sys.exit(main())
