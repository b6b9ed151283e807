"""Bit-exact reference model of the tofd result path, from lane words to AXI beats."""

import os
import re
import zlib

# Word types
IDLE, SKP, MARK, SOP, DATA, EOP = range(6)
RESERVED = (6, 7)

# Packet kinds
OPEN, CLOSE, EVENTS, TAPS = range(4)


def package_constant(name):
    """A constant of tofd_pkg, so the model follows the RTL's build size."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "tofd_pkg.sv")
    with open(path) as source:
        match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", source.read())
    if match is None:
        raise ValueError(f"{name} not found in {path}")
    return int(match.group(1))


HIST_ENGINES = package_constant("HIST_ENGINES")
LANES = 8
BINS = 64
BIN_MAX = 1023
SKP_INTERVAL = 512

CORDIC_ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]
RANGE_SCALE = 5996
WRAP_MAX = 6

KF_Q0_RESET = 16
KF_Q1_RESET = 8
KF_R_RESET = 64
KF_PINIT_RESET = 1024


# Fixed-point helpers

def clamp(value, low, high):
    return max(low, min(high, value))


def clamp_u16(value):
    return clamp(value, 0, 0xFFFF)


def clamp_s16(value):
    return clamp(value, -0x8000, 0x7FFF)


def clamp_u24(value):
    return clamp(value, 0, 0xFFFFFF)


def clamp_s24(value):
    return clamp(value, -0x800000, 0x7FFFFF)


def wrap_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# Packets

def crc_of_words(words):
    return zlib.crc32(b"".join((w & 0xFFFFFFFF).to_bytes(4, "little") for w in words))


def header_word(kind, slot, count, spot=0, filler=0):
    return ((kind & 3) << 30) | ((slot & 7) << 27) | ((count & 31) << 22) \
        | ((filler & 0xFFF) << 10) | (spot & 0x3FF)


def packet(header, data_words, crc_error=False):
    """A packet as (type, data) words: SOP, DATA..., EOP with the CRC."""
    crc = crc_of_words([header] + list(data_words))
    if crc_error:
        crc ^= 0x00010000
    return [(SOP, header)] + [(DATA, w) for w in data_words] + [(EOP, crc)]


def open_packet(slot, spot):
    return packet(header_word(OPEN, slot, 0, spot), [])


def close_packet(slot, spot=0):
    return packet(header_word(CLOSE, slot, 0, spot), [])


def event_words(bins):
    """Pack coarse bins (None for an empty event) four to a word."""
    words = []
    for start in range(0, len(bins), 4):
        word = 0
        for k, bin_index in enumerate(bins[start:start + 4]):
            if bin_index is not None:
                word |= (0x80 | (bin_index & 0x3F)) << (8 * k)
        words.append(word)
    return words


def events_packet(slot, bins, spot=0, crc_error=False):
    words = event_words(bins)
    return packet(header_word(EVENTS, slot, len(words), spot), words, crc_error)


def tap_words(pixels):
    words = []
    for a0, a1, a2, a3 in pixels:
        words.append((a0 & 0xFFF) | ((a1 & 0xFFF) << 12))
        words.append((a2 & 0xFFF) | ((a3 & 0xFFF) << 12))
    return words


def taps_packet(slot, pixels, spot=0, crc_error=False):
    return packet(header_word(TAPS, slot, len(pixels), spot), tap_words(pixels), crc_error)


# Phase unit

def cordic(i_value, q_value):
    """Vectoring CORDIC: returns (phase, amplitude)."""
    if i_value < 0:
        x, y, z = -i_value, -q_value, 32768
    else:
        x, y, z = i_value, q_value, 0
    for step in range(16):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + CORDIC_ATAN[step]
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - CORDIC_ATAN[step]
        x = wrap_signed(x, 20)
        y = wrap_signed(y, 20)
    return z & 0xFFFF, min(x >> 2, 65535)


def phase_of_taps(tap_data):
    sums = [0, 0, 0, 0]
    for index in range(0, len(tap_data), 2):
        first, second = tap_data[index], tap_data[index + 1]
        sums[0] += first & 0xFFF
        sums[1] += (first >> 12) & 0xFFF
        sums[2] += second & 0xFFF
        sums[3] += (second >> 12) & 0xFFF
    sums = [s & 0xFFFF for s in sums]
    return cordic(sums[0] - sums[2], sums[1] - sums[3])


# Histogram engine

def peak_search(bins):
    peak = 0
    for index in range(BINS):
        if bins[index] > bins[peak]:
            peak = index
    minus = bins[peak - 1] if peak > 0 else 0
    plus = bins[peak + 1] if peak < BINS - 1 else 0
    return peak, minus, bins[peak], plus


class Result:
    """One lane result record (82 bits, token clear)."""

    def __init__(self, spot, phase, amplitude, peak, n_minus, n_peak, n_plus,
                 no_phase, weak):
        self.spot = spot
        self.phase = phase
        self.amplitude = amplitude
        self.peak = peak
        self.n_minus = n_minus
        self.n_peak = n_peak
        self.n_plus = n_plus
        self.no_phase = no_phase
        self.weak = weak
        self.saturated = BIN_MAX in (n_minus, n_peak, n_plus)

    def record(self):
        return (self.spot << 71) | (self.phase << 55) | (self.amplitude << 39) \
            | (self.peak << 33) | (self.n_minus << 23) | (self.n_peak << 13) \
            | (self.n_plus << 3) | (self.no_phase << 2) | (self.weak << 1) | self.saturated


class Slot:
    def __init__(self):
        self.open = False
        self.spot = 0
        self.bins = [0] * BINS
        self.phase = None

    def clear(self):
        self.open = False
        self.bins = [0] * BINS
        self.phase = None


class LaneModel:
    """Packet parser, phase unit, engines and result builder of one lane.

    It takes the words that the deskew buffer pops (SKP already removed),
    each with the lane domain's CRC verdict on EOP words.
    """

    def __init__(self, lane, hist_min_count=1):
        self.lane = lane
        self.hist_min_count = hist_min_count
        self.slots = [Slot() for _ in range(HIST_ENGINES)]
        self.format_errors = 0
        self.format_errors_extra = 0
        self.frame = -1
        self.results = []
        self.in_packet = False
        self.words = []
        self.packet_bad = False
        self.after_reserved = 0

    def lane_reset(self):
        for slot in self.slots:
            slot.clear()
        self.in_packet = False

    def _error(self):
        self.format_errors += 1

    def pop(self, word_type, data, crc_good=True, frame=None):
        if word_type == SKP:
            return
        if word_type == IDLE:
            if self.in_packet:
                raise ValueError("IDLE inside a packet is not generated")
            return
        if word_type in RESERVED:
            if self.in_packet:
                # Either the packet is dropped here and its remaining words
                # count as strays, or it is dropped at its EOP.
                self.packet_bad = True
            return
        if word_type == MARK:
            if self.in_packet:
                self._error()
                self.in_packet = False
            self.frame = self.frame + 1 if frame is None else frame
            return
        if word_type == SOP:
            if self.in_packet:
                raise ValueError("SOP inside a packet is not generated")
            self.in_packet = True
            self.words = [data]
            self.packet_bad = False
            self.after_reserved = 0
            return
        if word_type == DATA:
            if not self.in_packet:
                self._error()
                return
            self.words.append(data)
            if self.packet_bad:
                self.after_reserved += 1
            return
        if word_type == EOP:
            if not self.in_packet:
                self._error()
                return
            self.in_packet = False
            if self.packet_bad:
                self._error()
                self.format_errors_extra += self.after_reserved + 1
                return
            if not crc_good:
                return
            self._commit(self.words[0], self.words[1:])

    def _commit(self, header, data):
        kind = header >> 30
        slot_index = (header >> 27) & 7
        count = (header >> 22) & 31
        spot = header & 0x3FF
        if slot_index >= HIST_ENGINES:
            self._error()
            return
        if kind in (OPEN, CLOSE):
            well_formed = count == 0 and not data
        elif kind == EVENTS:
            well_formed = 1 <= count <= 8 and len(data) == count
        else:
            well_formed = 1 <= count <= 16 and len(data) == 2 * count
        if not well_formed:
            self._error()
            return
        slot = self.slots[slot_index]
        if kind == OPEN:
            if slot.open:
                self._error()
            slot.clear()
            slot.open = True
            slot.spot = spot
        elif kind == EVENTS:
            if not slot.open:
                self._error()
                return
            for word in data:
                for k in range(4):
                    event = (word >> (8 * k)) & 0xFF
                    if event & 0x80:
                        bin_index = event & 0x3F
                        slot.bins[bin_index] = min(slot.bins[bin_index] + 1, BIN_MAX)
        elif kind == TAPS:
            slot.phase = phase_of_taps(data)
        else:
            if not slot.open:
                self._error()
                return
            peak, n_minus, n_peak, n_plus = peak_search(slot.bins)
            phase, amplitude = slot.phase if slot.phase is not None else (0, 0)
            result = Result(slot.spot, phase, amplitude, peak, n_minus, n_peak, n_plus,
                            int(slot.phase is None), int(n_peak < self.hist_min_count))
            self.results.append((self.frame, result))
            slot.clear()


def crc_verdicts(words):
    """The CRC verdict of every EOP in a stream, as the lane domain marks it.

    A packet ends at its EOP, at a MARK or at a reserved type, so an EOP after
    one of those has no packet and is never good.
    """
    verdicts = []
    crc_words = None
    for word_type, data in words:
        good = True
        if word_type == SOP:
            crc_words = [data]
        elif word_type == DATA and crc_words is not None:
            crc_words.append(data)
        elif word_type == EOP:
            good = crc_words is not None and crc_of_words(crc_words) == data
            crc_words = None
        elif word_type == MARK or word_type in RESERVED:
            crc_words = None
        verdicts.append(good)
    return verdicts


def crc_errors(words):
    """CRC_ERRORS of a stream: EOPs with a wrong CRC that close an open packet."""
    count = 0
    crc_words = None
    for word_type, data in words:
        if word_type == SOP:
            crc_words = [data]
        elif word_type == DATA and crc_words is not None:
            crc_words.append(data)
        elif word_type == EOP:
            count += int(crc_words is not None and crc_of_words(crc_words) != data)
            crc_words = None
        elif word_type == MARK or word_type in RESERVED:
            crc_words = None
    return count


# Top: calibration, wrap selection, tracker, beat

class Calibration:
    def __init__(self, phase_offset=0, gain=4096, amp_gate=0):
        self.phase_offset = phase_offset
        self.gain = gain
        self.amp_gate = amp_gate

    def word(self):
        return (self.amp_gate << 32) | (self.gain << 16) | self.phase_offset


IDENTITY_CAL = Calibration()


def wrap_select(result, cal):
    phase_c = (result.phase - cal.phase_offset) & 0xFFFF
    amp_c = min((result.amplitude * cal.gain) >> 12, 65535)
    if result.n_plus > result.n_minus:
        adj = 1
    elif result.n_minus > result.n_plus:
        adj = -1
    else:
        adj = 0
    t_coarse = 4 * result.peak + 2 + adj
    t_fine = (phase_c * 40) >> 16
    raw = (t_coarse - t_fine + 20) // 40
    wrap = min(max(raw, 0), WRAP_MAX)
    wrap_limit = int(raw != wrap)
    z = (((wrap << 16) + phase_c) * RANGE_SCALE) >> 16
    return phase_c, amp_c, wrap, wrap_limit, z


class Track:
    def __init__(self):
        self.r = 0
        self.v = 0
        self.p00 = 0
        self.p01 = 0
        self.p11 = 0
        self.amplitude = 0
        self.age = 0
        self.valid = 0

    def word(self):
        return (self.r & 0xFFFFFF) | ((self.v & 0xFFFFFF) << 24) | ((self.p00 & 0xFFFF) << 48) \
            | ((self.p01 & 0xFFFF) << 64) | ((self.p11 & 0xFFFF) << 80) \
            | ((self.amplitude & 0xFFFF) << 96) | ((self.age & 0xFF) << 112) | (self.valid << 120)


class TrackerParams:
    def __init__(self, q0=KF_Q0_RESET, q1=KF_Q1_RESET, r_meas=KF_R_RESET, p_init=KF_PINIT_RESET):
        self.q0 = q0
        self.q1 = q1
        self.r_meas = r_meas
        self.p_init = p_init


def kalman_update(old, z, amp_c, params):
    new = Track()
    if not old.valid:
        new.r = z << 8
        new.v = 0
        new.p00 = params.r_meas
        new.p01 = 0
        new.p11 = params.p_init
        new.age = 1
    else:
        rp = clamp_u24(old.r + old.v)
        p00p = clamp_u16(old.p00 + 2 * old.p01 + old.p11 + params.q0)
        p01p = clamp_s16(old.p01 + old.p11)
        p11p = clamp_u16(old.p11 + params.q1)
        s = max(p00p + params.r_meas, 1)
        n = 16 - (s.bit_length() - 1)
        recip = (1 << 33) // (s << n)
        k0 = min((p00p * recip) >> (17 - n), 65535)
        k1 = min((abs(p01p) * recip) >> (17 - n), 65535) * (-1 if p01p < 0 else 1)
        y = (z << 8) - rp
        new.r = clamp_u24(rp + ((k0 * y) >> 16))
        new.v = clamp_s24(old.v + ((k1 * y) >> 16))
        new.p00 = clamp_u16(p00p - ((k0 * p00p) >> 16))
        new.p01 = clamp_s16(p01p - ((k0 * p01p) >> 16))
        new.p11 = clamp_u16(p11p - ((k1 * p01p) >> 16))
        new.age = min(old.age + 1, 255)
    new.amplitude = amp_c
    new.valid = 1
    return new


def beat(spot, track, amp_c, gated, no_phase, weak, saturated, new_track, wrap_limit):
    velocity = clamp_s16(track.v >> 4) & 0xFFFF
    flags = gated | (no_phase << 1) | (weak << 2) | (saturated << 3) | (new_track << 4) \
        | (wrap_limit << 5)
    return (track.r >> 8) | (velocity << 16) | (amp_c << 32) | (flags << 48) | (spot << 54)


def decode_beat(data):
    velocity = (data >> 16) & 0xFFFF
    if velocity & 0x8000:
        velocity -= 0x10000
    return {
        "range": data & 0xFFFF,
        "velocity": velocity,
        "amplitude": (data >> 32) & 0xFFFF,
        "gated": (data >> 48) & 1,
        "no_phase": (data >> 49) & 1,
        "weak": (data >> 50) & 1,
        "saturated": (data >> 51) & 1,
        "new_track": (data >> 52) & 1,
        "wrap_limit": (data >> 53) & 1,
        "spot": (data >> 54) & 0x3FF,
    }


class TopModel:
    """Calibration lookup, wrap selection, tracker and output beats."""

    def __init__(self):
        self.cal_words = {}
        self.core_reset()

    def core_reset(self):
        self.tracks = {}
        self.cal_enable = False
        self.params = TrackerParams()
        self.beats_since_reset = 0

    def update(self, result):
        cal = self.cal_words.get(result.spot, IDENTITY_CAL) if self.cal_enable else IDENTITY_CAL
        phase_c, amp_c, wrap, wrap_limit, z = wrap_select(result, cal)
        gated = int(bool(result.no_phase or result.weak or amp_c < cal.amp_gate))
        old = self.tracks.get(result.spot, Track())
        if gated:
            shown = old
            new_track = 0
        else:
            shown = kalman_update(old, z, amp_c, self.params)
            new_track = int(not old.valid)
            self.tracks[result.spot] = shown
        self.beats_since_reset += 1
        return beat(result.spot, shown, amp_c, gated, result.no_phase, result.weak,
                    result.saturated, new_track, wrap_limit)

    def frames(self, lane_results, frame_order):
        """Beats as (tlast, tdata), frame by frame; lane_results[lane] is [(frame, Result)]."""
        beats = []
        for frame in frame_order:
            frame_beats = []
            for results in lane_results:
                for result_frame, result in results:
                    if result_frame == frame:
                        frame_beats.append(self.update(result))
            for index, data in enumerate(frame_beats):
                beats.append((int(index == len(frame_beats) - 1), data))
        return beats


# Transmit stream

def skp_slot(index):
    return index % SKP_INTERVAL < 2


def transmit(logical):
    """Insert the SKP groups (two words every 512, all lanes at once)."""
    words = []
    position = 0
    while position < len(logical):
        if skp_slot(len(words)):
            words.append((SKP, 0))
        else:
            words.append(logical[position])
            position += 1
    while skp_slot(len(words)):
        words.append((SKP, 0))
    return words


def transmit_index(logical_index):
    """Transmit word index of a logical word index."""
    index = 0
    position = -1
    while True:
        if not skp_slot(index):
            position += 1
            if position == logical_index:
                return index
        index += 1
