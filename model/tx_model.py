#!/usr/bin/env python3
"""Reference model of the transmit modulator: bit stream, ideal FSK samples
and a discriminator that recovers the bits from converter samples."""

import argparse
import math
import random
import sys

import numpy as np

import gfsk_tables

SAMPLE_RATE = 30e6

# RX_MODE.rate and the header's rate field, in bit/s
RATES = {0: 50e3, 1: 100e3, 2: 150e3, 3: 200e3, 4: 300e3}


def samples_per_symbol(rate):
    return int(round(SAMPLE_RATE / RATES[rate]))


def phr_word(fcs32, length):
    """PHR: bit 12 the FCS type, bits 10 to 0 the PSDU length."""
    return ((1 if fcs32 else 0) << 12) | (length & 0x7FF)


def bit_stream(preamble_bytes, sfd, fcs32, psdu):
    """Bits in the order sent: 0x55 bytes and the PSDU least significant bit
    first, SFD and PHR most significant bit first."""
    bits = []
    for _ in range(preamble_bytes):
        bits += [(0x55 >> b) & 1 for b in range(8)]
    bits += [(sfd >> b) & 1 for b in range(15, -1, -1)]
    phr = phr_word(fcs32, len(psdu))
    bits += [(phr >> b) & 1 for b in range(15, -1, -1)]
    for byte in psdu:
        bits += [(byte >> b) & 1 for b in range(8)]
    return bits


def _phi(x):
    return 0.5 * (1.0 + np.vectorize(math.erf)(x / math.sqrt(2.0)))


def ideal_frequency(bits, per_symbol, gfsk):
    """Frequency in units of the deviation at every sample. The Gaussian
    filter runs on the NRZ symbols with the first and last symbol held
    beyond the frame."""
    symbols = np.array([1.0 if b else -1.0 for b in bits])
    time = np.arange(len(bits) * per_symbol) / per_symbol
    index = np.minimum((time).astype(int), len(bits) - 1)
    if not gfsk:
        return symbols[index]
    padded = np.concatenate(([symbols[0]] * 3, symbols, [symbols[-1]] * 3))
    frequency = np.zeros_like(time)
    for shift in range(-3, 4):
        neighbour = padded[index + shift + 3]
        start = index + shift
        weight = _phi((time - start) / gfsk_tables.SIGMA) - _phi((time - start - 1) / gfsk_tables.SIGMA)
        frequency += neighbour * weight
    return frequency


def held_frequency(bits, per_symbol, gfsk):
    """Frequency of the modulator's structure: the weight of 50 segments a
    symbol, held for their samples, from the generated transition table."""
    if not gfsk:
        return ideal_frequency(bits, per_symbol, False)
    table = gfsk_tables.pulse_table()
    segment_length = per_symbol // gfsk_tables.SEGMENTS
    frequency = []
    for k, bit in enumerate(bits):
        prev_bit = bits[k - 1] if k > 0 else bit
        next_bit = bits[k + 1] if k + 1 < len(bits) else bit
        sign = 1.0 if bit else -1.0
        for n in range(per_symbol):
            j = n // segment_length
            weight = gfsk_tables.WEIGHT_ONE
            if prev_bit != bit:
                weight -= table[j]
            if next_bit != bit:
                weight -= table[gfsk_tables.SEGMENTS - 1 - j]
            frequency.append(sign * weight / gfsk_tables.WEIGHT_ONE)
    return np.array(frequency)


def ideal_samples(bits, rate, deviation, gfsk, amplitude=gfsk_tables.AMPLITUDE):
    """I and Q of the ideal modulator; deviation is the phase step per sample
    in units of 2^-16 of a turn."""
    frequency = ideal_frequency(bits, samples_per_symbol(rate), gfsk)
    phase = np.cumsum(frequency * deviation) * 2.0 * math.pi / 65536.0
    return amplitude * np.cos(phase), amplitude * np.sin(phase)


def discriminate(i_samples, q_samples, per_symbol, first_symbol_sample=0):
    """Bits from the phase step between successive samples, summed over the
    middle half of each symbol. The phase before the first sample is 0."""
    z = np.asarray(i_samples, dtype=float) + 1j * np.asarray(q_samples, dtype=float)
    previous = np.concatenate(([abs(z[0]) if len(z) else 1.0], z[:-1]))
    step = np.angle(z * np.conj(previous))
    bits = []
    start = first_symbol_sample
    while start + per_symbol <= len(step):
        middle = step[start + per_symbol // 4:start + 3 * per_symbol // 4]
        bits.append(1 if middle.sum() > 0 else 0)
        start += per_symbol
    return bits


def parse_frame(bits, sfd, preamble_bits=8):
    """PHR and PSDU after the first SFD that follows a preamble, or None."""
    pattern = [(sfd >> b) & 1 for b in range(15, -1, -1)]
    for start in range(preamble_bits, len(bits) - 32 + 1):
        if bits[start:start + 16] != pattern:
            continue
        preamble = bits[start - preamble_bits:start]
        if any(preamble[k] == preamble[k + 1] for k in range(len(preamble) - 1)):
            continue
        phr = 0
        for b in bits[start + 16:start + 32]:
            phr = (phr << 1) | b
        length = phr & 0x7FF
        body = bits[start + 32:start + 32 + 8 * length]
        if len(body) < 8 * length:
            return None
        psdu = bytes(sum(body[8 * n + b] << b for b in range(8)) for n in range(length))
        return phr, psdu
    return None


def self_test():
    rng = random.Random(7)
    passed = 0
    failed = 0

    def check(name, condition):
        nonlocal passed, failed
        if condition:
            passed += 1
        else:
            failed += 1
            print(f"FAIL: {name}")

    # Known bit order of a short frame
    bits = bit_stream(4, 0x904E, True, bytes([0x01, 0x80]))
    check("preamble starts with 1", bits[:4] == [1, 0, 1, 0])
    check("frame length in bits", len(bits) == 32 + 16 + 16 + 16)
    check("SFD first bit", bits[32:36] == [1, 0, 0, 1])
    check("PHR", bits[48:64] == [0, 0, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 0])
    check("PSDU least significant bit first", bits[64:80] == [1] + [0] * 14 + [1])

    # Every rate and filter setting round trip through the discriminator
    for rate in RATES:
        for gfsk in (False, True):
            psdu = bytes(rng.randrange(256) for _ in range(rng.randrange(1, 24)))
            deviation = int(round(RATES[rate] / 4 / SAMPLE_RATE * 65536 * 2))
            bits = bit_stream(4, 0x904E, gfsk, psdu)
            i_samples, q_samples = ideal_samples(bits, rate, deviation, gfsk)
            i_dac = np.round(i_samples)
            q_dac = np.round(q_samples)
            recovered = discriminate(i_dac, q_dac, samples_per_symbol(rate))
            frame = parse_frame(recovered, 0x904E)
            name = f"rate {rate} gfsk {int(gfsk)}"
            check(name + " bits", recovered == bits)
            check(name + " frame", frame == (phr_word(gfsk, len(psdu)), psdu))

    # The held segments of the modulator stay close to the ideal filter. A
    # segment is 1/50 of a symbol, and the steepest edge rises by 3 deviations
    # a symbol, so holding the centre value is off by up to 0.03.
    bits = [rng.randrange(2) for _ in range(200)]
    for rate in RATES:
        per_symbol = samples_per_symbol(rate)
        error = np.max(np.abs(held_frequency(bits, per_symbol, True) - ideal_frequency(bits, per_symbol, True)))
        check(f"held filter error {error:.4f} at rate {rate}", error < 0.035)

    # A reversed symbol must be seen by the discriminator
    bits = bit_stream(4, 0x904E, False, bytes([0xA5, 0x3C]))
    i_samples, q_samples = ideal_samples(bits, 4, 164, False)
    per_symbol = samples_per_symbol(4)
    z = i_samples + 1j * q_samples
    bad = 70
    z[bad * per_symbol:] *= np.exp(-2j * np.cumsum(np.ones(len(z) - bad * per_symbol))
                                   * (1 if bits[bad] else -1) * 164 * 2 * math.pi / 65536)
    z[(bad + 1) * per_symbol:] *= np.exp(2j * np.cumsum(np.ones(len(z) - (bad + 1) * per_symbol))
                                         * (1 if bits[bad] else -1) * 164 * 2 * math.pi / 65536)
    recovered = discriminate(z.real, z.imag, per_symbol)
    wrong = [k for k in range(len(bits)) if recovered[k] != bits[k]]
    check("reversed symbol detected", wrong == [bad])

    print(f"{passed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bits", action="store_true",
                        help="print the bit stream of a frame given by the options below")
    parser.add_argument("--preamble-bytes", type=int, default=4)
    parser.add_argument("--sfd", type=lambda text: int(text, 0), default=0x904E)
    parser.add_argument("--fcs32", action="store_true")
    parser.add_argument("--psdu", default="00", help="PSDU bytes in hexadecimal")
    args = parser.parse_args()
    if args.bits:
        bits = bit_stream(args.preamble_bytes, args.sfd, args.fcs32, bytes.fromhex(args.psdu))
        print("".join(str(b) for b in bits))
        return 0
    return 0 if self_test() else 1


if __name__ == "__main__":
    sys.exit(main())
