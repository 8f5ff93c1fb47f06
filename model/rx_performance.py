#!/usr/bin/env python3
"""Receiver performance of a slice."""

import math
import sys
import time

import numpy as np

import demod_model as dm

SEED = 2047
RATES = (0, 4)
EBN0_DB = 40.0
ONSET_DB = (32.0, 34.0, 36.0)
FRAME_BYTES = 256
FRAMES = {0: 150, 4: 150}
STEPPED_FRAMES = {0: 30, 4: 150}
ONSET_FRAMES = {0: 6, 4: 30}
LONG_BYTES = 2047
PPM = (300, -300)
STEP_EVERY = 256
STEP_TRIALS = 200
STEP_LIMIT = 64
PHASES = 50

# Receiver settings and weak-frame amplitude of the testbench
PREAMBLE_BITS = 16
SFD_TIMEOUT = 100
AMPLITUDE = 200.0

# NCO words of the testbench channels: 3/5 (+3 MHz) at 50 kb/s, 2/7 (+9 MHz) at 300 kb/s
WORDS = {0: (-6710886 + 5 * 1677722) & 0xFFFFFF, 4: (-6710886 + 7 * 1677722) & 0xFFFFFF}


def samples_per_symbol(rate):
    return int(round(dm.SAMPLE_RATE / dm.RATES[rate]))


def carrier(word):
    signed = word - (1 << 24) if word & 0x800000 else word
    return signed * dm.SAMPLE_RATE / 2 ** 24


def frame_bits(psdu, preamble_bits):
    bits = [1 - (k & 1) for k in range(preamble_bits)]
    bits += [(dm.SFD >> (15 - k)) & 1 for k in range(16)]
    bits += [(len(psdu) >> (15 - k)) & 1 for k in range(16)]
    bits += [(byte >> k) & 1 for byte in psdu for k in range(8)]
    return bits


def noise_rms(rate, ebn0_db):
    """Standard deviation of I and of Q that gives Eb/N0 at 30 MS/s."""
    return AMPLITUDE * math.sqrt(samples_per_symbol(rate) / (2.0 * 10.0 ** (ebn0_db / 10.0)))


def converter_samples(bits, rate, rng, ebn0_db=None, ppm=0, steps=(), step_samples=0, delay=0.0):
    """2-FSK (h = 0.5) at 30 MS/s as the testbench sends it. The first bit
    starts delay samples in, a bit lasts (1 + ppm / 1e6) nominal periods, the
    bits listed in steps last step_samples longer, and a sample that holds a bit
    edge takes each bit's frequency for its share of the sample."""
    span = samples_per_symbol(rate) * (1.0 + ppm * 1e-6)
    edges = delay + span * np.arange(len(bits) + 1)
    for k in steps:
        edges[k + 1:] += step_samples
    total = int(math.ceil(edges[-1])) + 3 * samples_per_symbol(rate)
    start = np.arange(total, dtype=float)

    # Find the bit at each end of a sample, -1 before the frame and len(bits) after it
    first = np.searchsorted(edges, start, side="right") - 1
    second = np.searchsorted(edges, start + 1.0, side="right") - 1
    level = np.concatenate(([0.0], np.where(np.array(bits) > 0, 1.0, -1.0), [0.0]))
    share = np.where(first != second, np.clip(edges[np.clip(first + 1, 0, len(bits))] - start, 0.0, 1.0), 1.0)
    frequency = level[first + 1] * share + level[second + 1] * (1.0 - share)
    on = (first >= 0) & (first < len(bits)) | (second >= 0) & (second < len(bits))

    # Integrate the phase and add the noise
    deviation = dm.RATES[rate] / 4.0
    step = 2 * math.pi * (carrier(WORDS[rate]) + deviation * frequency) / dm.SAMPLE_RATE
    angle = np.concatenate(([0.0], np.cumsum(step)[:-1]))
    samples = AMPLITUDE * np.exp(1j * angle) * on
    if ebn0_db is not None:
        sigma = noise_rms(rate, ebn0_db)
        samples = samples + sigma * (rng.standard_normal(total) + 1j * rng.standard_normal(total))
    return dm.quantize(samples)


def discriminator_signs(samples, rate, chunk=60000):
    """The slice's discriminator output, computed in overlapping blocks.
    The model's CIC integrates in floating point, which loses precision over a
    long frame, so each block restarts it eight decimated samples early and
    drops the outputs of the restart. The oscillator restarts with each block
    too, which turns the block by a constant phase that the discriminator does
    not see."""
    ratio = dm.DECIMATION[rate]
    signs = []
    for begin in range(0, len(samples), chunk):
        offset = min(begin, 8 * ratio)
        block = samples[begin - offset:begin + chunk]
        filtered = dm.fir(dm.cic(dm.mix(block, WORDS[rate]), rate), rate)
        signs += dm.discriminate(filtered[8 if begin == 0 else offset // ratio:])
    return signs


def timing_trace(signs):
    """Bits and the loop phase at each sign change, as demod_model.recover
    decides them. The caller checks the bits against the model."""
    bits = []
    trace = []
    phase = 0
    last = 0
    votes = 0
    tracking = False
    for sign in signs:
        transition = sign != last
        current = 0 if (transition and not tracking) else phase
        following = 0 if current == 9 else current + 1
        if transition and tracking:
            trace.append((len(bits), current))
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
            tracking = tracking or (len(bits) >= 16 and dm.preamble_ends(bits))
    return bits, trace


def sfd_end(bits):
    history = 0
    for k, value in enumerate(bits):
        history = ((history << 1) | value) & 0xFFFF
        if history == dm.SFD:
            return k + 1
    raise RuntimeError("no SFD in the sliced bits")


def receive(samples, rate):
    bits = dm.recover(discriminator_signs(samples, rate))
    return dm.frame(bits, preamble_bits=PREAMBLE_BITS, sfd_timeout=SFD_TIMEOUT)


def bit_errors(found, psdu):
    if found["psdu"] is None:
        return 8 * len(psdu)
    return sum(bin(a ^ b).count("1") for a, b in zip(found["psdu"], psdu))


def frame_errors(rate, rng, frames, nbytes, **signal):
    """Frames in error and bit errors in their PSDUs, each frame with a random
    start phase and a 32-bit preamble."""
    failed = 0
    errors = 0
    for _ in range(frames):
        psdu = bytes(rng.integers(0, 256, nbytes).tolist())
        delay = rng.uniform(0.0, samples_per_symbol(rate))
        found = receive(converter_samples(frame_bits(psdu, 32), rate, rng, delay=delay, **signal), rate)
        errors += bit_errors(found, psdu)
        failed += found["psdu"] != psdu
    return failed, errors


def acquisition_errors(rate, rng):
    """Frames lost with a preamble of exactly PREAMBLE_BITS, over a symbol of start phases."""
    failed = 0
    for k in range(PHASES):
        psdu = bytes(rng.integers(0, 256, 2).tolist())
        delay = (k + 0.5) * samples_per_symbol(rate) / PHASES
        samples = converter_samples(frame_bits(psdu, PREAMBLE_BITS), rate, rng, ebn0_db=EBN0_DB, delay=delay)
        failed += receive(samples, rate)["psdu"] != psdu
    return failed


def step_recovery(rate, rng, step_samples):
    """Symbols from a step in the sender's symbol phase until the loop sees a
    sign change at phase 0 again, worst and mean over noise-free frames."""
    worst = 0
    total = 0
    for _ in range(STEP_TRIALS):
        psdu = bytes(rng.integers(0, 256, 32).tolist())
        bits = frame_bits(psdu, 32)
        at = 64 + 16 * 8
        samples = converter_samples(bits, rate, rng, steps=[at], step_samples=step_samples,
                                    delay=rng.uniform(0.0, samples_per_symbol(rate)))
        signs = discriminator_signs(samples, rate)
        sliced, trace = timing_trace(signs)
        if sliced != dm.recover(signs):
            raise RuntimeError("timing trace departs from demod_model.recover")

        # Count in sent bits from the end of the SFD
        shift = sfd_end(sliced) - (32 + 16)
        settled = [k - shift for k, current in trace if k - shift > at and current == 0]
        symbols = (settled[0] if settled else len(bits)) - at
        worst = max(worst, symbols)
        total += symbols
    return worst, total / STEP_TRIALS


def error_rate(failed, frames):
    """The 95% upper bound after frames without an error, else the count."""
    if failed:
        return "%d of %d in error" % (failed, frames)
    return "below %.0f%%" % (300.0 / frames)


def report(name, value):
    print("  %-58s %s" % (name, value), flush=True)


def main():
    rng = np.random.default_rng(SEED)
    started = time.time()
    print("receiver performance from the reference model, seed %d" % SEED, flush=True)
    ok = True
    table = {}

    for rate in RATES:
        kbps = int(dm.RATES[rate] / 1e3)
        quarter = samples_per_symbol(rate) // 4
        fifth = samples_per_symbol(rate) // 5
        column = {}
        print("%d kb/s, 2-FSK with h = 0.5, amplitude %.0f, noise %.1f rms at %.0f dB"
              % (kbps, AMPLITUDE, noise_rms(rate, EBN0_DB), EBN0_DB), flush=True)

        # Find where errors set in
        for ebn0 in ONSET_DB:
            failed, errors = frame_errors(rate, rng, ONSET_FRAMES[rate], FRAME_BYTES, ebn0_db=ebn0)
            report("Eb/N0 %.0f dB, %d-byte PSDU" % (ebn0, FRAME_BYTES),
                   "%d of %d frames in error, %d bit errors" % (failed, ONSET_FRAMES[rate], errors))

        # Count frame errors at the stated Eb/N0
        failed, errors = frame_errors(rate, rng, FRAMES[rate], FRAME_BYTES, ebn0_db=EBN0_DB)
        report("Eb/N0 %.0f dB, %d-byte PSDU" % (EBN0_DB, FRAME_BYTES),
               "%d of %d frames in error, %d bit errors" % (failed, FRAMES[rate], errors))
        ok &= failed == 0
        column["frame error rate"] = error_rate(failed, FRAMES[rate])

        # Repeat with a late quarter-symbol step every STEP_EVERY bits of the PSDU
        steps = range(64 + STEP_EVERY, 64 + 8 * FRAME_BYTES, STEP_EVERY)
        failed, errors = frame_errors(rate, rng, STEPPED_FRAMES[rate], FRAME_BYTES, ebn0_db=EBN0_DB,
                                      steps=steps, step_samples=quarter)
        report("Eb/N0 %.0f dB, %d-byte PSDU, %d late quarter-symbol steps"
               % (EBN0_DB, FRAME_BYTES, len(steps)),
               "%d of %d frames in error, %d bit errors" % (failed, STEPPED_FRAMES[rate], errors))
        ok &= failed == 0
        column["frame error rate with steps"] = error_rate(failed, STEPPED_FRAMES[rate])

        # Acquire within a preamble of exactly PREAMBLE_BITS
        failed = acquisition_errors(rate, rng)
        report("Eb/N0 %.0f dB, %d-bit preamble, %d start phases" % (EBN0_DB, PREAMBLE_BITS, PHASES),
               "%d of %d frames in error" % (failed, PHASES))
        ok &= failed == 0
        column["acquisition"] = "%d of %d frames lost" % (failed, PHASES)

        # Send full-length frames at the ends of the bit-rate tolerance
        lost = 0
        for ppm in PPM:
            failed, errors = frame_errors(rate, rng, 1, LONG_BYTES, ebn0_db=EBN0_DB, ppm=ppm)
            report("Eb/N0 %.0f dB, %d-byte PSDU at %+d ppm" % (EBN0_DB, LONG_BYTES, ppm),
                   "%s, %d bit errors" % ("received" if failed == 0 else "LOST", errors))
            lost += failed
        ok &= lost == 0
        column["bit-rate offset"] = "received" if lost == 0 else "lost"

        # Recover from steps in a noise-free frame
        for name, size in (("late step", quarter), ("early step", -fifth)):
            worst, mean = step_recovery(rate, rng, size)
            report("%s of %d samples, noise-free, %d frames" % (name, abs(size), STEP_TRIALS),
                   "recovered within %d symbols, %.1f on average" % (worst, mean))
            ok &= worst < STEP_LIMIT
            column[name] = "within %d symbols" % worst if worst < STEP_LIMIT else "not recovered"
        table[kbps] = column
        print("  %.0f s so far" % (time.time() - started), flush=True)

    print("  %-30s%s" % ("figure", "".join("%26s" % ("%d kb/s" % kbps) for kbps in table)))
    for name in table[min(table)]:
        print("  %-30s%s" % (name, "".join("%26s" % table[kbps][name] for kbps in table)))
    print("%s in %.0f s" % ("figures hold" if ok else "FIGURES FAIL", time.time() - started))
    return ok


if __name__ == "__main__":
    sys.exit(0 if main() else 1)
