#!/usr/bin/env python3
"""Reference model of the CCA decision, cycle by cycle."""

import argparse
import random
import sys

import alloc_model
from alloc_model import N_SLICES, REVISIONS, USE_BC, USE_CCA, SelfTest, channel


class CcaControl:
    """CCA_CTRL as the ring sees it."""

    def __init__(self, revision="base"):
        self.revision = revision
        self.threshold = 0
        self.carrier_sense = 0

    def write(self, value):
        self.threshold = value & 0xFFFF
        # bit 16 is reserved before revision B
        if self.revision == "B":
            self.carrier_sense = (value >> 16) & 1

    def read(self):
        return self.carrier_sense << 16 | self.threshold


class CcaDecision:
    """Busy flags of cca_decision and, from revision B on, the carrier record of the slice under assessment."""

    def __init__(self, n_slices=N_SLICES, revision="base"):
        self.n = n_slices
        self.revision = revision
        self.busy = [0] * n_slices
        self.heard = 0

    def reset(self):
        self.__init__(self.n, self.revision)

    def step(self, energy, threshold, carrier_sense, preamble, receiving, cca_flag, retune):
        """Advance one clock edge with the inputs of the cycle before it. A frame in progress (receiving) is no
        carrier, so the input only keeps the vectors of every revision alike."""
        sense = self.revision == "B" and bool(carrier_sense)
        seen = [0] * self.n
        for k in range(self.n):
            # A slice reports its old channel in the cycle of its retune, so that cycle is left out.
            carrier = bool(preamble[k]) and not retune[k]
            seen[k] = int(bool(cca_flag[k]) and (bool(self.heard) or carrier))
        # One record serves every slice, since one transmit at a time holds a CCA flag.
        self.busy = [int(energy[k] > threshold and (bool(seen[k]) or not sense)) for k in range(self.n)]
        if self.revision == "B":
            self.heard = int(any(seen))


def per_slice_busy(records, energy, threshold, carrier_sense, preamble, cca_flag, retune):
    """The same decision with a record for each slice, which the shared record must match."""
    busy = []
    for k in range(len(records)):
        seen = bool(cca_flag[k]) and (bool(records[k]) or (bool(preamble[k]) and not retune[k]))
        busy.append(int(energy[k] > threshold and (seen or not carrier_sense)))
        records[k] = int(seen)
    return busy


def one_slice(value, n=N_SLICES):
    return [value] + [0] * (n - 1)


def cycle(model, energy, preamble=0, receiving=0, flag=1, retune=0, sense=1, threshold=1000):
    """One cycle of slice 0 alone, returning its busy flag after the edge."""
    model.step(one_slice(energy), threshold, sense, one_slice(preamble), one_slice(receiving),
               one_slice(flag), one_slice(retune))
    return model.busy[0]


def window(model, length, energy=5000, carrier=(), kind="preamble", retune=1, sense=1):
    """Cycles C + 1 to T - 1 of slice 0, with a report in the cycles that carrier lists (0 is C + 1).
    Returns busy in cycle T."""
    busy = 0
    for t in range(length):
        report = int(t in carrier)
        busy = cycle(model, energy, preamble=report if kind == "preamble" else 0,
                     receiving=report if kind == "frame" else 0, retune=retune if t == 0 else 0, sense=sense)
    return busy


def run_self_test(revision="base"):
    test = SelfTest()
    rng = random.Random(3)

    # the energy compare alone, cycle for cycle
    print("energy only")
    m = CcaDecision(revision=revision)
    same = True
    for _ in range(2000):
        threshold = rng.randrange(1 << 16)
        energy = [max(0, min(0xFFFF, threshold + rng.randrange(-2, 3))) for _ in range(N_SLICES)]
        sense = 0 if revision == "B" else rng.randrange(2)
        others = [[rng.randrange(2) for _ in range(N_SLICES)] for _ in range(4)]
        m.step(energy, threshold, sense, *others)
        same = same and m.busy == [int(e > threshold) for e in energy]
    test.check("busy is energy above the threshold", same)

    # the register bit
    print("register")
    control = CcaControl(revision)
    test.check("reset value", control.read() == 0)
    control.write(0xFFFF_FFFF)
    wanted = 0x0001_FFFF if revision == "B" else 0x0000_FFFF
    test.check(f"writable bits {wanted:08x}", control.read() == wanted)
    control.write(0x0000_1234)
    test.check("bit 16 cleared by a write", control.read() == 0x1234 and control.carrier_sense == 0)

    if revision == "B":
        run_carrier_test(test)

    # random runs: carrier sense never finds a channel busy that energy alone finds clear
    print("random properties")
    sensing = CcaDecision(revision=revision)
    energy_only = CcaDecision(revision=revision)
    subset = True
    for _ in range(5000):
        threshold = rng.randrange(1 << 16)
        energy = [rng.randrange(1 << 16) for _ in range(N_SLICES)]
        others = [[int(rng.random() < 0.2) for _ in range(N_SLICES)] for _ in range(4)]
        sensing.step(energy, threshold, 1, *others)
        energy_only.step(energy, threshold, 0, *others)
        subset = subset and all(s <= e for s, e in zip(sensing.busy, energy_only.busy))
    test.check("carrier sense only clears", subset)

    return test.report()


def run_carrier_test(test):
    print("carrier sense")
    m = CcaDecision(revision="B")
    test.check("energy without a carrier is clear", window(m, 20) == 0)
    m = CcaDecision(revision="B")
    test.check("the same with the bit at 0 is busy", window(m, 20, sense=0) == 1)
    m = CcaDecision(revision="B")
    test.check("a preamble that timed out counts", window(m, 20, carrier=(3, 4, 5)) == 1)
    m = CcaDecision(revision="B")
    test.check("a frame in progress alone is clear", window(m, 20, carrier=range(20), kind="frame") == 0)
    m = CcaDecision(revision="B")
    test.check("a report in the last window cycle counts", window(m, 20, carrier=(19,)) == 1)
    m = CcaDecision(revision="B")
    test.check("a carrier below the threshold is clear", window(m, 20, energy=900, carrier=range(20)) == 0)

    # window ends
    m = CcaDecision(revision="B")
    busy = window(m, 20)
    late = cycle(m, 5000, preamble=1)
    test.check("a report in the result cycle is too late", busy == 0 and late == 1)
    m = CcaDecision(revision="B")
    test.check("the retune cycle is left out", window(m, 20, carrier=(0,)) == 0)
    m = CcaDecision(revision="B")
    test.check("without a retune the first cycle counts", window(m, 20, carrier=(0,), retune=0) == 1)
    m = CcaDecision(revision="B")
    window(m, 20, carrier=(5,))
    cycle(m, 5000, flag=1)
    after = cycle(m, 5000, flag=0)
    cycle(m, 5000, flag=0)
    test.check("a record turns no busy flag once its CCA flag drops", after == 0)
    test.check("and is gone a cycle later", m.heard == 0 and window(m, 20) == 0)

    # an empty window: SETTLE and CCA_WINDOW at 0, the slice reporting on its old channel up to C + 1
    m = CcaDecision(revision="B")
    cycle(m, 5000, preamble=1, flag=0)
    in_c = cycle(m, 5000, preamble=1, flag=0)
    in_c1 = cycle(m, 5000, preamble=1, retune=1)
    in_c2 = cycle(m, 5000)
    test.check("a report before the window is not counted", in_c == 0 and in_c1 == 0 and in_c2 == 0)
    m = CcaDecision(revision="B")
    m.step([5000] * N_SLICES, 1000, 1, [1] * N_SLICES, [0] * N_SLICES, [0, 1, 0, 0], [0] * N_SLICES)
    test.check("a slice without the CCA flag is clear", m.busy == [0, 1, 0, 0])

    # the bit and the reset in the window
    m = CcaDecision(revision="B")
    window(m, 19)
    test.check("the bit is taken in the last cycle", cycle(m, 5000, sense=0) == 1)
    m = CcaDecision(revision="B")
    window(m, 19, sense=0)
    test.check("and it clears too", cycle(m, 5000, sense=1) == 0)
    m = CcaDecision(revision="B")
    window(m, 10, carrier=(4,))
    m.reset()
    test.check("a reset clears the record", window(m, 10, retune=0) == 0)

    # with the allocator: a CCA preempts a slice that reports a preamble on its old channel
    print("with the allocator")
    alloc = alloc_model.Allocator(revision="B")
    cca = CcaDecision(revision="B")
    for number in range(4):
        alloc_model.result(alloc, USE_BC, channel(0, 10 + number))
    busy = []
    for t in range(24):
        flags = [uses >> USE_CCA & 1 for uses in alloc.uses]
        retune = list(alloc.retune)
        preamble = [1] * N_SLICES if t < 2 else [0, 1, 1, 1]
        cca.step([5000] * N_SLICES, 1000, 1, preamble, [0] * N_SLICES, flags, retune)
        if t == 0:
            alloc_model.result(alloc, USE_CCA, channel(1, 20), preamble=preamble)
        else:
            alloc.step(0, 0, 0, 0, 0, [0] * N_SLICES, preamble, 0)
        busy.append(cca.busy[alloc.cca_slice])
    test.check("the CCA takes slice 0 with a retune", alloc.cca_slice == 0 and alloc.uses[0] == 1 << USE_CCA)
    test.check("the old channel's preamble is not counted", busy[-1] == 0)
    test.check("no record is kept", cca.heard == 0)

    # random windows, one at a time: the shared record against a record per slice
    print("shared record")
    rng = random.Random(5)
    gen = Generator(rng, "B")
    records = [0] * N_SLICES
    same = True
    for _ in range(20000):
        energy, threshold, sense, preamble, receiving, flags, retune = gen.cycle()
        expected = per_slice_busy(records, energy, threshold, sense, preamble, flags, retune)
        same = same and gen.model.busy == expected
    test.check("one record gives the busy flags of one per slice", same)


class Generator:
    """Random CCA windows on one slice at a time, with reports and retunes."""

    def __init__(self, rng, revision="base"):
        self.rng = rng
        self.revision = revision
        self.control = CcaControl(revision)
        self.model = CcaDecision(revision=revision)
        self.slice = 0
        self.left = 0
        self.first = False
        self.ended = False

    def cycle(self):
        rng = self.rng
        # From revision B on a window never follows the last one in the next cycle, since a transmit takes far longer.
        if self.left == 0 and rng.random() < 0.2 and not (self.revision == "B" and self.ended):
            self.slice = rng.randrange(N_SLICES)
            self.left = rng.randrange(2, 40)
            self.first = True
            self.control.write(rng.randrange(1 << 16) | rng.randrange(2) << 16)
        threshold = self.control.threshold
        energy = [max(0, min(0xFFFF, threshold + rng.randrange(-3, 4))) if rng.random() < 0.7
                  else rng.randrange(1 << 16) for _ in range(N_SLICES)]
        preamble = [int(rng.random() < 0.1) for _ in range(N_SLICES)]
        receiving = [int(rng.random() < 0.05) for _ in range(N_SLICES)]
        flags = [int(self.left > 0 and k == self.slice) for k in range(N_SLICES)]
        retune = [int(self.first and k == self.slice and rng.random() < 0.5) for k in range(N_SLICES)]
        self.first = False
        self.ended = self.left == 1
        self.left = max(0, self.left - 1)
        inputs = (energy, threshold, self.control.carrier_sense, preamble, receiving, flags, retune)
        self.model.step(*inputs)
        return inputs


def write_vectors(path, seed, cycles, command, revision="base"):
    gen = Generator(random.Random(seed), revision)
    with open(path, "w") as out:
        out.write(f"# generated by: {command}\n")
        for n in range(cycles):
            # revision B resets the record now and then, in and out of windows
            if revision == "B" and n % 1000 == 999:
                out.write("reset\n")
                gen.model.reset()
            energy, threshold, sense, preamble, receiving, flags, retune = gen.cycle()
            m = gen.model
            packed = sum(e << (16 * k) for k, e in enumerate(energy))
            fields = [f"{packed:016x}", f"{threshold:04x}", f"{sense:x}"]
            if revision == "B":
                fields += [f"{alloc_model.bits(v):x}" for v in (preamble, flags, retune, m.busy)]
                fields.append(f"{m.heard:x}")
            else:
                fields += [f"{alloc_model.bits(v):x}" for v in (preamble, receiving, flags, retune, m.busy)]
            out.write(" ".join(fields) + "\n")
    print(f"wrote {cycles} vectors to {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vectors", help="write random vectors to this file")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=4000)
    parser.add_argument("--revision", choices=REVISIONS, default="base")
    args = parser.parse_args()
    if args.vectors:
        command = f"python3 model/cca_model.py --vectors {args.vectors} --seed {args.seed} --cycles {args.cycles}"
        if args.revision != "base":
            command += f" --revision {args.revision}"
        write_vectors(args.vectors, args.seed, args.cycles, command, args.revision)
        return 0
    return 0 if run_self_test(args.revision) else 1


if __name__ == "__main__":
    sys.exit(main())
