#!/usr/bin/env python3
"""Floating-point model of a receive slice's decisions, with a self-test."""

import math
import sys

import numpy as np

SAMPLE_RATE = 30.0e6
RATES = {0: 50e3, 1: 100e3, 2: 150e3, 3: 200e3, 4: 300e3}
DECIMATION = {0: 60, 1: 30, 2: 20, 3: 15, 4: 10}
CIC_SHIFT = {0: 15, 1: 12, 2: 10, 3: 9, 4: 7}
ENERGY_SHIFT = 13
SFD = 0x904E

# Quarter sine table of the oscillator, 8-bit magnitude, half a step off the axes
QUARTER = [round(255 * math.sin(2 * math.pi * (k + 0.5) / 256)) for k in range(64)]


def sine(index):
    """Table sine for an 8-bit phase index, scaled by 256."""
    quadrant = (index >> 6) & 3
    low = index & 63
    value = QUARTER[63 - low] if quadrant & 1 else QUARTER[low]
    return -value if quadrant & 2 else value


SINE = np.array([sine(k) for k in range(256)], dtype=float) / 256.0


def fir_taps(rate):
    """Compensating taps (outer, inner, outer) scaled by 64."""
    if rate in (2, 4):
        return (-9, 84, -9)
    return (-11, 100, -11)


def frequency_pulse(t, gaussian):
    """Frequency pulse of one symbol, t in symbols from its centre."""
    if not gaussian:
        return 1.0 if -0.5 <= t < 0.5 else 0.0
    c = math.pi * 0.5 * math.sqrt(2.0 / math.log(2.0))
    return 0.5 * (math.erf(c * (t + 0.5)) - math.erf(c * (t - 0.5)))


def fsk(bits, bit_rate, h, gaussian, carrier, amplitude, phase=0.0):
    """Complex baseband samples at 30 MS/s of a 2-FSK or 2-GFSK signal."""
    per_symbol = int(round(SAMPLE_RATE / bit_rate))
    symbols = np.array([1.0 if b else -1.0 for b in bits])
    total = len(bits) * per_symbol
    if gaussian:
        span = np.arange(-2 * per_symbol, 3 * per_symbol)
        shape = np.array([frequency_pulse((s + 0.5) / per_symbol - 0.5, True) for s in span])
        impulses = np.zeros(total + 5 * per_symbol)
        impulses[np.arange(len(bits)) * per_symbol + 2 * per_symbol] = symbols
        freq = np.convolve(impulses, shape)[4 * per_symbol:4 * per_symbol + total]
    else:
        freq = np.repeat(symbols, per_symbol)
    deviation = h * bit_rate / 2.0
    step = 2 * math.pi * (carrier + deviation * freq) / SAMPLE_RATE
    angle = phase + np.concatenate(([0.0], np.cumsum(step)[:-1]))
    return amplitude * np.exp(1j * angle)


def quantize(samples):
    """Round to the converter's 12-bit range."""
    i = np.clip(np.round(samples.real), -2048, 2047)
    q = np.clip(np.round(samples.imag), -2048, 2047)
    return i + 1j * q


def mix(samples, word):
    """Move the carrier at word * 30 MHz / 2^24 to 0 Hz with the table oscillator."""
    word &= 0xFFFFFF
    phase = (np.arange(len(samples), dtype=np.int64) * word) & 0xFFFFFF
    index = (phase >> 16).astype(int)
    cos = SINE[(index + 64) & 255]
    sin = SINE[index]
    return samples * (cos - 1j * sin)


def cic(mixed, rate):
    """Third-order CIC decimation with the slice's output scaling."""
    r = DECIMATION[rate]
    stage = mixed
    for _ in range(3):
        stage = np.cumsum(stage)
    stage = stage[r - 1::r]
    for _ in range(3):
        stage = np.diff(np.concatenate(([0.0], stage)))
    return stage / 2.0 ** CIC_SHIFT[rate]


def fir(decimated, rate):
    outer, inner, _ = fir_taps(rate)
    padded = np.concatenate(([0.0, 0.0], decimated))
    out = (outer * padded[2:] + inner * padded[1:-1] + outer * padded[:-2]) / 64.0
    return np.clip(out.real, -32768, 32767) + 1j * np.clip(out.imag, -32768, 32767)


def discriminate(filtered):
    """1 where the phase rises from one sample to the next."""
    cross = filtered[1:] * np.conj(filtered[:-1])
    return [1 if v > 0 else 0 for v in cross.imag]


def recover(signs):
    """Timing recovery at ten samples a symbol and a vote of the middle three."""
    bits = []
    phase = 0
    last = 0
    votes = 0
    tracking = False
    tracked_from = None
    for sign in signs:
        transition = sign != last
        current = 0 if (transition and not tracking) else phase
        following = 0 if current == 9 else current + 1
        if transition and tracking:
            if 1 <= current <= 3:
                following = current
            elif current >= 7:
                following = (current + 2) % 10
        last = sign
        phase = following
        if current == 4:
            votes = sign
        elif current == 5:
            votes += sign
        elif current == 6:
            bits.append(1 if votes + sign >= 2 else 0)
            if tracked_from is None and len(bits) >= 16 and preamble_ends(bits):
                tracked_from = len(bits)
            tracking = tracked_from is not None
    return bits


def preamble_ends(bits, preamble_bits=16):
    run = 1
    for k in range(1, len(bits)):
        run = run + 1 if bits[k] != bits[k - 1] else 1
    return run >= preamble_bits


def frame(bits, preamble_bits=16, sfd_timeout=32, sfd=SFD):
    """Preamble, SFD, PHR and PSDU bytes from sliced bits, as the slice decides them."""
    result = {"preamble": False, "sfd": False, "phr": None, "psdu": None, "dropped": False}
    state = "search"
    run = 0
    last = 0
    history = 0
    waited = 0
    in_preamble = True
    phr = 0
    count = 0
    payload = []
    length = 0
    for b in bits:
        alternate = b != last
        run = run + 1 if alternate else 1
        last = b
        history = ((history << 1) | b) & 0xFFFF
        if state == "search":
            if run >= preamble_bits:
                state = "sync"
                result["preamble"] = True
                waited = 0
                in_preamble = True
        elif state == "sync":
            waited = 0 if (in_preamble and alternate) else waited + 1
            if not alternate:
                in_preamble = False
            if history == sfd:
                state = "header"
                result["sfd"] = True
                count = 0
            elif waited >= sfd_timeout:
                state = "search"
        elif state == "header":
            count += 1
            if count == 16:
                phr = history
                length = phr & 0x7FF
                result["phr"] = phr
                if length == 0:
                    result["dropped"] = True
                    return result
                state = "payload"
                count = 0
                payload = []
        elif state == "payload":
            payload.append(b)
            if len(payload) == 8 * length:
                result["psdu"] = bytes(
                    sum(payload[8 * k + j] << j for j in range(8)) for k in range(length))
                return result
    return result


def receive(samples, word, rate, sfd=SFD):
    """Slice decisions for converter samples: bits and the frame found in them."""
    filtered = fir(cic(mix(samples, word), rate), rate)
    bits = recover(discriminate(filtered[8:]))
    return bits, frame(bits, sfd=sfd), filtered


def energy_reading(amplitude, rate=4, word=0x028000):
    """ENERGY for a carrier of the given amplitude (LSB of the converter) on the channel."""
    tone = quantize(fsk([1] * 40, RATES[rate], 0.0, False, word * SAMPLE_RATE / 2 ** 24, amplitude))
    filtered = fir(cic(mix(tone, word), rate), rate)[10:]
    power = np.mean(np.abs(filtered) ** 2) / 2 ** ENERGY_SHIFT
    return min(int(power), 0xFFFF)


def test_frame(rate, h, gaussian, word, rng, sfd):
    bit_rate = RATES[rate]
    psdu = bytes(rng.integers(0, 256, 20).tolist())
    bits = [int(b) for b in rng.integers(0, 2, 12)]
    bits += [1 - (k & 1) for k in range(32)]
    bits += [(SFD >> (15 - k)) & 1 for k in range(16)]
    phr = len(psdu)
    bits += [(phr >> (15 - k)) & 1 for k in range(16)]
    bits += [(byte >> k) & 1 for byte in psdu for k in range(8)]
    bits += [int(b) for b in rng.integers(0, 2, 24)]
    carrier = (word - (1 << 24) if word & 0x800000 else word) * SAMPLE_RATE / 2 ** 24
    other = [int(b) for b in rng.integers(0, 2, len(bits))]
    samples = fsk(bits, bit_rate, h, gaussian, carrier, 600.0)
    samples += fsk(other, bit_rate, h, gaussian, carrier + 20 * bit_rate, 1300.0, 1.0)
    _, found, _ = receive(quantize(samples), word, rate, sfd)
    return found["sfd"] and found["phr"] == phr and found["psdu"] == psdu


def self_test(sfd=SFD):
    rng = np.random.default_rng(7)
    checks = []
    for rate, h, gaussian in ((4, 1.0, False), (4, 0.5, True), (0, 0.5, True), (0, 1.0, False)):
        name = "frame at %d kb/s, h = %.1f, %s" % (RATES[rate] / 1e3, h, "2-GFSK" if gaussian else "2-FSK")
        word = 0x028000 if rate == 4 else 0xFD8000
        checks.append((name, test_frame(rate, h, gaussian, word, rng, sfd)))

    # A wrong SFD must not find the frame
    bits = [1 - (k & 1) for k in range(32)] + [(SFD >> (15 - k)) & 1 for k in range(16)] + [0] * 40
    checks.append(("wrong SFD not found", not frame(bits, sfd=SFD ^ 1)["sfd"]))
    checks.append(("right SFD found", frame(bits)["sfd"]))
    checks.append(("zero length dropped", frame(bits)["dropped"]))

    full = energy_reading(2047.0)
    empty = energy_reading(0.0)
    weak = energy_reading(600.0)
    print("energy: full-scale carrier %d, 600 LSB carrier %d, empty input %d" % (full, weak, empty))
    checks.append(("full-scale energy near 32768", 30000 <= full <= 34000))
    checks.append(("empty input reads 0", empty == 0))
    checks.append(("energy scales with the square", abs(weak / full - (600.0 / 2047.0) ** 2) < 0.02))
    for rate in RATES:
        reading = energy_reading(2047.0, rate)
        checks.append(("full-scale energy at %d kb/s within 3%%" % (RATES[rate] / 1e3),
                       abs(reading - full) < 0.03 * full))

    passed = 0
    for name, ok in checks:
        print("%s: %s" % (name, "pass" if ok else "FAIL"))
        passed += ok
    print("%d passed, %d failed" % (passed, len(checks) - passed))
    return passed == len(checks)


if __name__ == "__main__":
    # --wrong-sfd makes the receiver look for another SFD, so the frame checks must fail
    sys.exit(0 if self_test(SFD ^ 1 if "--wrong-sfd" in sys.argv[1:] else SFD) else 1)
