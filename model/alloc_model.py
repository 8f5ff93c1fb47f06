#!/usr/bin/env python3
"""Reference model of the slice allocator, cycle by cycle."""

import argparse
import random
import sys

USE_UC = 0
USE_BC = 1
USE_CCA = 2

N_SLICES = 4

# base, base with the preamble hold (A), and A with carrier-sense CCA (B)
REVISIONS = ("base", "A", "B")


class Allocator:
    """Slice states and the registered outputs of slice_allocator."""

    def __init__(self, n_slices=N_SLICES, revision="base", trace=None):
        self.n = n_slices
        self.revision = revision
        self.trace = trace
        if trace is not None:
            trace.append(None)
        self.held = [0] * n_slices
        self.channel = [0] * n_slices
        self.uses = [0] * n_slices
        self.retune = [0] * n_slices
        self.cca_valid = 0
        self.cca_ok = 0
        self.cca_slice = 0
        self.commit_cycles = 0
        self.rejects = 0
        self.committed = 0
        self.rejected = 0

    def reset(self):
        self.__init__(self.n, self.revision, self.trace)

    def holds(self):
        return self.revision != "base"

    def protected(self, k, preamble):
        """A broadcast result may not preempt this slice (revision A on)."""
        return bool(self.held[k]) or (bool(preamble[k]) and not self.retune[k])

    def choose(self, use, channel, receiving, preamble):
        """Return (slices that match, slice that takes the channel or None)."""
        busy = [receiving[k] or self.uses[k] != 0 for k in range(self.n)]

        # reuse the slice that is on the channel
        match = [k for k in range(self.n) if busy[k] and self.channel[k] == channel]
        if match:
            return match, None

        # a unicast result frees the slices that only listened on unicast
        if use == USE_UC:
            free = [k for k in range(self.n)
                    if not receiving[k] and (self.uses[k] & ~(1 << USE_UC)) == 0]
        else:
            free = [k for k in range(self.n) if not busy[k]]
        if free:
            return [], free[0]

        # preempt a slice without a flag of this priority or higher
        blocking = {USE_UC: 0b111, USE_BC: 0b110, USE_CCA: 0b100}.get(use, 0b111)
        victims = [k for k in range(self.n)
                   if not receiving[k] and (self.uses[k] & blocking) == 0]
        if use == USE_BC and self.holds():
            victims = [k for k in victims if not self.protected(k, preamble)]
        quiet = [k for k in victims if not preamble[k]]
        if quiet:
            return [], quiet[0]
        if victims:
            return [], victims[0]
        return [], None

    def step(self, res_valid, res_use, res_channel, bc_release, cca_release,
             receiving, preamble, stat_clear):
        """Advance one clock edge with the inputs of the cycle before it."""
        match, take = [], None
        if res_valid:
            match, take = self.choose(res_use, res_channel, receiving, preamble)
        granted = match + ([take] if take is not None else [])

        clear = 0
        if res_valid and res_use == USE_UC:
            clear |= 1 << USE_UC
        if bc_release:
            clear |= 1 << USE_BC
        if cca_release:
            clear |= 1 << USE_CCA
        flag = (1 << res_use) & 0b111

        # statistics lag the commit by one cycle
        if self.committed:
            self.commit_cycles = 1
        elif stat_clear:
            self.commit_cycles = 0
        if stat_clear:
            self.rejects = self.rejected
        elif self.rejected and self.rejects != 0xFF:
            self.rejects += 1
        self.committed = int(bool(granted))
        self.rejected = int(bool(res_valid) and not granted)

        held = [0] * self.n
        for k in range(self.n):
            if k == take:
                self.channel[k] = res_channel
                self.uses[k] = flag
            elif k in match:
                self.uses[k] = (self.uses[k] & ~clear) | flag
            else:
                self.uses[k] &= ~clear

            # The report in the first cycle after a retune still comes from the old channel, so it sets no hold.
            if self.holds():
                held[k] = int(bool(preamble[k]) and not self.retune[k] and k != take and self.uses[k] != 0)
            self.retune[k] = int(k == take)
        self.held = held

        self.cca_valid = int(bool(res_valid) and res_use == USE_CCA)
        self.cca_ok = int(bool(granted))
        self.cca_slice = granted[0] if granted else 0

        if self.trace is not None:
            inputs = (res_valid, res_use, res_channel, bc_release, cca_release, bits(receiving), bits(preamble),
                      stat_clear)
            self.trace.append(vector_line(inputs, self))

    def packed(self):
        channels = 0
        uses = 0
        retune = 0
        for k in range(self.n):
            channels |= self.channel[k] << (10 * k)
            uses |= self.uses[k] << (3 * k)
            retune |= self.retune[k] << k
        return channels, uses, retune

    def held_bits(self):
        return bits(self.held)


def bits(values):
    return sum(int(bool(v)) << k for k, v in enumerate(values))


def channel(plan, number):
    return (plan << 8) | number


class SelfTest:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, condition):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            print(f"FAIL {name}")

    def report(self):
        print(f"{self.passed} passed, {self.failed} failed")
        return self.failed == 0


def result(model, use, ch, receiving=None, preamble=None, bc_release=0, cca_release=0):
    receiving = receiving or [0] * model.n
    preamble = preamble or [0] * model.n
    model.step(1, use, ch, bc_release, cca_release, receiving, preamble, 0)


def idle(model, receiving=None, bc_release=0, cca_release=0, stat_clear=0):
    receiving = receiving or [0] * model.n
    model.step(0, 0, 0, bc_release, cca_release, receiving, [0] * model.n, stat_clear)


def run_self_test(revision="base"):
    test = SelfTest()
    a, b, c, d, e = (channel(0, 3), channel(1, 3), channel(0, 40), channel(2, 7), channel(3, 255))

    # free slice: the lowest index takes the channel
    print("free slice")
    m = Allocator(revision=revision)
    result(m, USE_UC, a)
    test.check("free takes slice 0", m.channel[0] == a and m.uses[0] == 1 and m.retune[0] == 1)
    result(m, USE_BC, b)
    test.check("next free is slice 1", m.channel[1] == b and m.uses[1] == 2 and m.retune == [0, 1, 0, 0])
    test.check("plan and number both compared", m.channel[0] == a)

    # reuse: a CCA on the listening channel keeps the slice
    print("reuse")
    result(m, USE_CCA, a)
    test.check("reuse sets CCA", m.uses[0] == 0b101 and m.retune == [0, 0, 0, 0])
    test.check("reuse reports slice", m.cca_valid == 1 and m.cca_ok == 1 and m.cca_slice == 0)
    idle(m)
    test.check("cca_valid is a pulse", m.cca_valid == 0)

    # a frame in progress keeps a slice busy with no flags
    print("frame in progress")
    m = Allocator(revision=revision)
    result(m, USE_BC, a)
    idle(m, bc_release=1)
    test.check("bc release clears", m.uses[0] == 0)
    result(m, USE_CCA, a, receiving=[1, 0, 0, 0])
    test.check("receiving slice reused", m.uses[0] == 4 and m.retune == [0, 0, 0, 0])
    m = Allocator(revision=revision)
    result(m, USE_BC, a)
    idle(m, bc_release=1)
    result(m, USE_CCA, a)
    test.check("free slice on the channel is taken as free", m.retune[0] == 1 and m.uses[0] == 4)

    # unicast move
    print("unicast move")
    m = Allocator(revision=revision)
    result(m, USE_BC, a)
    result(m, USE_UC, b)
    result(m, USE_UC, b)
    test.check("same unicast channel stays", m.uses[1] == 1 and m.retune == [0, 0, 0, 0])
    result(m, USE_UC, c)
    test.check("unicast moves to the freed slice", m.channel[1] == c and m.uses[1] == 1 and m.retune[1] == 1)
    test.check("broadcast slice kept", m.channel[0] == a and m.uses[0] == 2)
    result(m, USE_CCA, c)
    result(m, USE_UC, d)
    test.check("unicast leaves a CCA slice", m.uses[1] == 4 and m.channel[1] == c)
    test.check("unicast takes a free slice", m.channel[2] == d and m.uses[2] == 1 and m.retune[2] == 1)

    # broadcast and CCA release
    print("releases")
    m = Allocator(revision=revision)
    result(m, USE_BC, a)
    result(m, USE_CCA, a)
    result(m, USE_BC, b)
    idle(m, bc_release=1)
    test.check("every bc flag cleared", m.uses[0] == 4 and m.uses[1] == 0)
    result(m, USE_BC, c, bc_release=1)
    test.check("result in the release cycle survives", m.uses[1] == 2 and m.channel[1] == c)
    idle(m, cca_release=1)
    test.check("cca release clears", m.uses[0] == 0 and m.uses[1] == 2)

    # preemption priority
    print("preemption")
    m = Allocator(revision=revision)
    for ch, use in ((a, USE_UC), (b, USE_BC), (c, USE_BC), (d, USE_BC)):
        result(m, use, ch)
    result(m, USE_BC, e)
    test.check("bc preempts the uc slice", m.channel[0] == e and m.uses[0] == 2 and m.retune[0] == 1)
    result(m, USE_BC, a)
    test.check("bc never preempts bc", m.channel[0] == e and m.rejected == 1)
    result(m, USE_CCA, a, preamble=[1, 1, 0, 1])
    test.check("cca preempts a slice without preamble", m.channel[2] == a and m.uses[2] == 4 and m.retune[2] == 1)
    test.check("preempted slice loses its flags", m.uses[2] == 4)
    m = Allocator(revision=revision)
    for ch, use in ((a, USE_BC), (b, USE_BC), (c, USE_BC), (d, USE_BC)):
        result(m, use, ch)
    result(m, USE_CCA, e, preamble=[1, 1, 1, 1])
    test.check("all with preamble: lowest index", m.channel[0] == e and m.cca_slice == 0)
    result(m, USE_CCA, a, receiving=[0, 1, 0, 0], preamble=[0, 0, 1, 0])
    test.check("no preemption of a frame in progress", m.channel[1] == b and m.channel[3] == a)
    test.check("cca over a slice with a cca flag never", m.channel[0] == e and m.uses[0] == 4)
    m = Allocator(revision=revision)
    for ch, use in ((a, USE_UC), (b, USE_CCA), (c, USE_CCA), (d, USE_CCA)):
        result(m, use, ch)
    result(m, USE_UC, e, receiving=[1, 0, 0, 0])
    test.check("uc never preempts", m.rejected == 1 and m.channel[0] == a)
    test.check("uc flag cleared on the receiving slice", m.uses[0] == 0)
    result(m, USE_CCA, e, receiving=[1, 0, 0, 0])
    test.check("cca rejected when no slice can take it", m.cca_valid == 1 and m.cca_ok == 0)

    # rejection and statistics
    print("rejection")
    m = Allocator(revision=revision)
    for ch in (a, b, c, d):
        result(m, USE_CCA, ch)
    idle(m)
    test.check("commit flag set", m.commit_cycles == 1 and m.rejects == 0)
    idle(m, stat_clear=1)
    test.check("commit flag cleared", m.commit_cycles == 0)
    for _ in range(300):
        result(m, USE_BC, e)
    idle(m)
    test.check("rejects saturate", m.rejects == 255)
    test.check("rejected leaves no commit", m.commit_cycles == 0)
    idle(m, stat_clear=1)
    test.check("rejects cleared", m.rejects == 0)
    result(m, USE_CCA, e)
    m.step(0, 0, 0, 0, 0, [0] * 4, [0] * 4, 1)
    idle(m)
    test.check("reject just before the clear is kept", m.rejects == 1)

    # random runs: a CCA slice is never retuned and a channel has at most one busy slice
    print("random properties")
    rng = random.Random(7)
    never_retuned = True
    one_per_channel = True
    hold_kept = True
    held_with_flag = True
    one_unicast = True
    one_bc_candidate = True
    for _ in range(20):
        gen = Generator(rng, revision)
        for _ in range(2000):
            before = list(gen.model.uses)
            protected = [gen.model.protected(k, gen.preamble) for k in range(N_SLICES)]
            if sum(uses >> USE_UC & 1 for uses in before) > 1:
                one_unicast = False
            # with no free slice, the broadcast candidates (unicast alone, no frame, not protected) are one or none
            free = [k for k in range(N_SLICES) if not before[k] and not gen.receiving[k]]
            candidates = [k for k in range(N_SLICES)
                          if not gen.receiving[k] and before[k] & 0b110 == 0 and not protected[k]]
            if not free and len(candidates) > 1:
                one_bc_candidate = False
            inputs = gen.cycle()
            for k in range(N_SLICES):
                if gen.model.retune[k] and before[k] & (1 << USE_CCA):
                    never_retuned = False
                preempted = gen.model.retune[k] and (before[k] or inputs[5] >> k & 1)
                if inputs[0] and inputs[1] == USE_BC and preempted and protected[k]:
                    hold_kept = False
                if gen.model.held[k] and not gen.model.uses[k]:
                    held_with_flag = False
            busy = [k for k in range(N_SLICES) if gen.model.uses[k] or gen.receiving[k]]
            channels = [gen.model.channel[k] for k in busy]
            if len(channels) != len(set(channels)):
                one_per_channel = False
    test.check("cca slice never retuned", never_retuned)
    test.check("one busy slice per channel", one_per_channel)
    if revision != "base":
        test.check("bc never preempts a protected slice", hold_kept)
        test.check("a held slice keeps a flag", held_with_flag)
        test.check("at most one slice holds the unicast flag", one_unicast)
        test.check("broadcast candidates one-hot without a free slice", one_bc_candidate)
        run_hold_test(test, revision)

    return test.report()


def report(model, preamble, bc_release=0, cca_release=0, receiving=None):
    receiving = receiving or [0] * model.n
    model.step(0, 0, 0, bc_release, cca_release, receiving, preamble, 0)


def run_hold_test(test, revision, trace=None):
    a, b, c, d, e, f = (channel(0, 3), channel(1, 3), channel(0, 40), channel(2, 7), channel(3, 255),
                        channel(1, 99))

    # Models of the revision under test log their cycles into trace, which the revision vectors replay.
    def fresh(rev=revision):
        return Allocator(revision=rev, trace=trace if rev == revision else None)

    # slice 0 listens on unicast alone, slices 1 to 3 carry a CCA flag each
    def crowded(rev=revision):
        m = fresh(rev)
        for ch, use in ((a, USE_UC), (b, USE_CCA), (c, USE_CCA), (d, USE_CCA)):
            result(m, use, ch)
        return m

    print("preamble hold")
    m = crowded("base")
    result(m, USE_BC, e, preamble=[1, 0, 0, 0])
    test.check("the base preempts a slice in its SFD search", m.channel[0] == e and m.retune[0] == 1)
    m = crowded()
    result(m, USE_BC, e)
    test.check("bc preempts a uc slice without a report", m.channel[0] == e and m.uses[0] == 2)

    # set and clear
    m = crowded()
    result(m, USE_BC, e, preamble=[1, 0, 0, 0])
    test.check("first cycle of the report protects", m.rejected == 1 and m.channel[0] == a and m.uses[0] == 1)
    test.check("held after the first report", m.held == [1, 0, 0, 0])
    report(m, [1, 0, 0, 0])
    test.check("held while the report lasts", m.held == [1, 0, 0, 0])
    result(m, USE_BC, e)
    test.check("held in the cycle the report ends", m.rejected == 1 and m.channel[0] == a)
    test.check("hold ends a cycle after the report", m.held == [0, 0, 0, 0])
    result(m, USE_BC, e)
    test.check("bc preempts once the hold ended", m.channel[0] == e and m.retune[0] == 1)
    idle(m)
    test.check("held rejects counted", m.rejects == 2)

    # every candidate protected: the CCA slice must not read as an empty pick
    m = fresh()
    result(m, USE_CCA, f)
    result(m, USE_UC, a)
    result(m, USE_BC, c)
    result(m, USE_BC, d)
    idle(m, receiving=[0, 0, 1, 1])
    idle(m, receiving=[0, 0, 1, 1], bc_release=1)
    report(m, [0, 1, 0, 0], receiving=[0, 0, 1, 1])
    before = (list(m.channel), list(m.uses))
    result(m, USE_BC, e, receiving=[0, 0, 1, 1], preamble=[0, 1, 0, 0])
    test.check("bc with every candidate protected is rejected", m.rejected == 1 and m.retune == [0, 0, 0, 0])
    test.check("and changes no slice", (m.channel, m.uses) == before and m.uses[0] == 4)
    idle(m, receiving=[0, 0, 1, 1])
    test.check("and is counted", m.rejects == 1)

    # reuse on the held channel, the hold read in the next cycle
    m = crowded()
    report(m, [1, 0, 0, 0])
    result(m, USE_BC, a, preamble=[1, 0, 0, 0])
    test.check("bc reuses a held slice", m.uses[0] == 0b011 and m.retune == [0, 0, 0, 0] and m.held[0] == 1)
    m = crowded()
    report(m, [1, 0, 0, 0])
    result(m, USE_UC, a, preamble=[1, 0, 0, 0])
    test.check("uc on the held slice's channel reuses it", m.uses[0] == 1 and m.retune == [0, 0, 0, 0])
    test.check("and keeps the hold", m.held[0] == 1 and m.channel[0] == a)
    result(m, USE_BC, e, preamble=[1, 0, 0, 0])
    test.check("and the protection", m.rejected == 1 and m.channel[0] == a)

    # end of the listen and retunes
    m = crowded()
    report(m, [1, 0, 0, 0])
    result(m, USE_UC, f, preamble=[1, 0, 0, 0])
    test.check("a unicast move ends the hold", m.channel[0] == f and m.retune[0] == 1 and m.held[0] == 0)
    result(m, USE_BC, e, preamble=[1, 0, 0, 0])
    test.check("a report in the retune cycle does not protect", m.channel[0] == e and m.retune[0] == 1)
    test.check("nor does it set the hold", m.held[0] == 0)
    m = fresh()
    result(m, USE_BC, a)
    report(m, [1, 0, 0, 0])
    test.check("no hold in the retune cycle", m.held[0] == 0)
    report(m, [1, 0, 0, 0])
    test.check("a broadcast slice is held too", m.held[0] == 1)
    report(m, [1, 0, 0, 0], bc_release=1)
    test.check("the end of the dwell ends the hold", m.uses[0] == 0 and m.held[0] == 0)

    # other uses
    m = fresh()
    for ch, use in ((a, USE_UC), (b, USE_BC), (c, USE_BC), (d, USE_BC)):
        result(m, use, ch)
    report(m, [1, 1, 1, 1])
    result(m, USE_CCA, e, preamble=[1, 1, 1, 1])
    test.check("cca preempts a held slice", m.channel[0] == e and m.uses[0] == 4 and m.held == [0, 1, 1, 1])
    m = crowded()
    report(m, [1, 0, 0, 0])
    result(m, USE_CCA, a, preamble=[1, 0, 0, 0], cca_release=1)
    test.check("cca reuses a held slice and keeps the hold",
               m.uses[0] == 0b101 and m.retune[0] == 0 and m.held[0] == 1)
    m = fresh()
    result(m, USE_UC, a)
    report(m, [1, 0, 0, 0])
    result(m, USE_BC, e, preamble=[1, 0, 0, 0])
    test.check("bc takes a free slice beside a held one", m.channel[1] == e and m.held == [1, 0, 0, 0])
    m.reset()
    test.check("reset clears the hold", m.held == [0, 0, 0, 0] and m.uses == [0, 0, 0, 0])

    # end of a report: broadcast results in the first and second cycle after it
    print("end of a report")
    ends = (("an SFD", [1, 0, 0, 0], ("reject", "reject")),
            ("a timeout", [0, 0, 0, 0], ("reject", "preempt")),
            ("a frame dropped at its SFD", [0, 0, 0, 0], ("reject", "preempt")))
    for name, receiving, outcomes in ends:
        for late in (0, 1):
            m = crowded()
            for _ in range(6):
                report(m, [1, 0, 0, 0])
            if late:
                report(m, [0, 0, 0, 0], receiving=receiving)
            result(m, USE_BC, e, receiving=receiving)
            taken = m.channel[0] == e and m.retune[0] == 1
            wanted = outcomes[late] == "preempt"
            test.check(f"bc in cycle {late + 1} after {name}: {outcomes[late]}", taken == wanted)
    m = crowded()
    report(m, [1, 0, 0, 0])
    for _ in range(40):
        report(m, [0, 0, 0, 0], receiving=[1, 0, 0, 0])
    result(m, USE_BC, e)
    test.check("bc right after a frame dropped at its PHR preempts", m.channel[0] == e and m.retune[0] == 1)

    # report lengths from the framer: a long preamble, and sfd_timeout at 0 at 300 kb/s (400 cycles a bit)
    print("report lengths")
    m = crowded()
    taken = False
    for t in range(1000):
        if t % 100 == 50:
            result(m, USE_BC, e, preamble=[1, 0, 0, 0])
        else:
            report(m, [1, 0, 0, 0])
        taken = taken or m.channel[0] != a
    test.check("a long report holds the slice throughout", not taken and m.held[0] == 1)
    m = crowded()
    for _ in range(400):
        report(m, [1, 0, 0, 0])
    gap = []
    for _ in range(399):
        report(m, [0, 0, 0, 0])
        gap.append(m.held[0])
    test.check("a one-bit report leaves no hold in its gap", gap == [0] * 399)
    report(m, [1, 0, 0, 0])
    held_again = m.held[0]
    for t in range(399):
        if t == 200:
            result(m, USE_BC, e, preamble=[1, 0, 0, 0])
        else:
            report(m, [1, 0, 0, 0])
    test.check("the next report holds again", held_again == 1 and m.channel[0] == a)
    result(m, USE_BC, e)
    result(m, USE_BC, e)
    test.check("and the gap after it is open", m.channel[0] == e and m.retune[0] == 1)


class Generator:
    """Random but plausible allocator inputs: frames only start on slices in use."""

    def __init__(self, rng, revision="base"):
        self.rng = rng
        self.model = Allocator(revision=revision)
        self.receiving = [0] * N_SLICES
        self.preamble = [0] * N_SLICES
        self.pool = [channel(rng.randrange(4), rng.randrange(256)) for _ in range(8)]

    def cycle(self):
        rng = self.rng
        m = self.model
        inputs = (
            int(rng.random() < 0.6),
            rng.choice((USE_UC, USE_UC, USE_BC, USE_CCA)),
            rng.choice(self.pool),
            int(rng.random() < 0.04),
            int(rng.random() < 0.04),
            bits(self.receiving),
            bits(self.preamble),
            int(rng.random() < 0.02),
        )
        m.step(inputs[0], inputs[1], inputs[2], inputs[3], inputs[4],
               list(self.receiving), list(self.preamble), inputs[7])

        # frames start on active slices and end at random
        for k in range(N_SLICES):
            if m.retune[k]:
                self.receiving[k] = 0
                # From revision A on the slice reports its old channel for one more cycle, as the framer does.
                if not m.holds():
                    self.preamble[k] = 0
            elif self.receiving[k]:
                self.receiving[k] = int(rng.random() > 0.1)
            elif m.uses[k]:
                self.preamble[k] = int(rng.random() < 0.5)
                self.receiving[k] = int(self.preamble[k] and rng.random() < 0.2)
            else:
                self.preamble[k] = 0
        return inputs


def vector_line(inputs, m):
    channels, uses, retune = m.packed()
    fields = [f"{int(v):x}" for v in inputs]
    fields += [f"{channels:010x}", f"{uses:03x}", f"{retune:x}", f"{m.cca_valid:x}",
               f"{m.cca_ok:x}", f"{m.cca_slice:x}", f"{m.commit_cycles:x}", f"{m.rejects:02x}"]
    if m.holds():
        fields.append(f"{m.held_bits():x}")
    return " ".join(fields)


def directed_vectors(revision):
    """The hold test's cycles, each of its models started by a reset line."""
    trace = []
    test = SelfTest()
    run_hold_test(test, revision, trace)
    if test.failed:
        raise RuntimeError(f"{test.failed} directed cases fail")
    return ["reset" if line is None else line for line in trace]


def write_vectors(path, seed, cycles, command, revision="base"):
    rng = random.Random(seed)
    directed = directed_vectors(revision) if revision != "base" else []
    gen = Generator(rng, revision)
    with open(path, "w") as out:
        out.write(f"# generated by: {command}\n")
        for line in directed:
            out.write(line + "\n")
        if directed:
            out.write("reset\n")
        for _ in range(cycles):
            inputs = gen.cycle()
            out.write(vector_line(inputs, gen.model) + "\n")
    if directed:
        print(f"wrote {len(directed)} directed lines and {cycles} random vectors to {path}")
    else:
        print(f"wrote {cycles} vectors to {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vectors", help="write random vectors to this file")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=4000)
    parser.add_argument("--revision", choices=REVISIONS, default="base")
    args = parser.parse_args()
    if args.vectors:
        command = f"python3 model/alloc_model.py --vectors {args.vectors} --seed {args.seed} --cycles {args.cycles}"
        if args.revision != "base":
            command += f" --revision {args.revision}"
        write_vectors(args.vectors, args.seed, args.cycles, command, args.revision)
        return 0
    return 0 if run_self_test(args.revision) else 1


if __name__ == "__main__":
    sys.exit(main())
