#!/usr/bin/env python3
"""Reference model of the wisun_bb hop computation.

The functions are bit-exact with the hop engine: slot of a neighbor's unicast
schedule, DH1CF hash, channel reduction and exclusion, synthesizer word, error
cases and the beats of a sweep report.

Division by reciprocal
----------------------
The engine never divides. A quotient floor(x / n) is estimated as
q = floor(x * R / 2^s) with R = floor(2^s / n) and then corrected once.

Because R <= 2^s / n, q <= x / n, so q <= floor(x / n).
Because R > 2^s / n - 1, x * R / 2^s > x / n - x / 2^s >= x / n - 1 when
x < 2^s, so q >= floor(x / n) - 1. The remainder x - q * n is therefore in
[0, 2n), and one conditional subtraction of n gives the exact result.

For the channel reductions x is the 32-bit hash, s = 32 and R is the plan's
PLAN_RECIP_COUNT or PLAN_RECIP_ALLOWED. The register holds
min(floor(2^32 / n), 2^32 - 1). Only n = 1 is clamped, and its R = 2^32 - 1
still satisfies 2^32 / n - 1 < R <= 2^32 / n, so the bound holds for every
count and allowed value from 1 to 511. The remainder is below 2n <= 1022, so
the engine forms it from the low 10 bits only.

For the slot, x = t = phase + elapsed < 2^24 + 2^40 < 2^41, n = 1000 * dwell
with dwell 1 to 255, and s = 41. R = floor(2^41 / n) < 2^32. The remainder is
below 2n <= 510000 < 2^19, so the engine forms it from the low 19 bits.

Run with --self-test to check all of this exhaustively for every count.
"""

import random
import sys

MASK16 = (1 << 16) - 1
MASK32 = (1 << 32) - 1
MASK40 = (1 << 40) - 1

HOP_OK = 0
HOP_INVALID = 1
HOP_PLAN_OFF = 2

SRC_UNICAST = 0
SRC_BROADCAST = 1
SRC_EXPLICIT = 2

SLOT_SHIFT = 41
SLOT_REMAINDER_BITS = 19
REDUCE_REMAINDER_BITS = 10


# Reciprocals

def plan_recip(n):
    """Value of PLAN_RECIP_COUNT or PLAN_RECIP_ALLOWED for n channels."""
    if n == 0:
        return MASK32
    return min((1 << 32) // n, MASK32)


def slot_recip(dwell):
    """Reciprocal of 1000 * dwell held in the engine's table."""
    return (1 << SLOT_SHIFT) // (1000 * dwell)


def reduce(value, n, recip):
    """value mod n as the engine forms it, one correction step."""
    bits = (1 << REDUCE_REMAINDER_BITS) - 1
    quotient = (value * recip) >> 32
    remainder = (value - quotient * n) & bits
    if remainder >= n:
        remainder = remainder - n
    return remainder & 0x1FF


def slot_quotient(t, dwell):
    """floor(t / (1000 * dwell)) mod 2^16 as the engine forms it."""
    divisor = 1000 * dwell
    bits = (1 << SLOT_REMAINDER_BITS) - 1
    quotient = (t * slot_recip(dwell)) >> SLOT_SHIFT
    remainder = (t - quotient * divisor) & bits
    if remainder >= divisor:
        quotient = quotient + 1
    return quotient & MASK16


# Slot

def neighbor_slot(now, lead, record):
    """Unicast slot of a neighbor at now + lead."""
    elapsed = (now + lead - record["ts"]) & MASK40
    t = record["phase"] + elapsed
    return (record["slot_at_ts"] + slot_quotient(t, record["dwell"])) & MASK16


def neighbor_slot_exact(now, lead, record):
    elapsed = (now + lead - record["ts"]) & MASK40
    t = record["phase"] + elapsed
    return (record["slot_at_ts"] + t // (1000 * record["dwell"])) & MASK16


# DH1CF

def rot(x, k):
    return ((x << k) | (x >> (32 - k))) & MASK32


def dh1cf(slot, b_word, c_word):
    """Final mixing round of lookup3 hashword on (slot, b_word, c_word)."""
    a = (0xDEADBEEF + 12 + slot) & MASK32
    b = (0xDEADBEEF + 12 + b_word) & MASK32
    c = (0xDEADBEEF + 12 + c_word) & MASK32
    c ^= b
    c = (c - rot(b, 14)) & MASK32
    a ^= c
    a = (a - rot(c, 11)) & MASK32
    b ^= a
    b = (b - rot(a, 25)) & MASK32
    c ^= b
    c = (c - rot(b, 16)) & MASK32
    a ^= c
    a = (a - rot(c, 4)) & MASK32
    b ^= a
    b = (b - rot(a, 14)) & MASK32
    c ^= b
    c = (c - rot(b, 24)) & MASK32
    return c


def unicast_hash(slot, eui):
    return dh1cf(slot, eui & MASK32, eui >> 32)


def broadcast_hash(slot, bsi):
    return dh1cf(slot, (bsi << 16) & MASK32, 0)


# Channel selection

def plan_error(plan):
    return not plan["enable"] or plan["count"] == 0


def channel_number(hash_value, plan, mask, channel_list):
    """Channel number of a hash in a plan, with the exclusion list."""
    c0 = reduce(hash_value, plan["count"], plan["recip_count"]) & 0xFF
    word = 4 * plan["index"] + (c0 >> 6)
    excluded = (mask[word] >> (c0 & 63)) & 1
    if plan["allowed"] != 0 and excluded:
        index = reduce(hash_value, plan["allowed"], plan["recip_allowed"])
        entry = (plan["list_base"] + index) & 0x1FF
        return (channel_list[entry >> 3] >> (8 * (entry & 7))) & 0xFF
    return c0


def synth_word(plan, number):
    return (plan["synth_base"] + number * plan["synth_step"]) & MASK16


def channel_code(plan_index, number):
    return (plan_index << 8) | number


# Whole requests

def resolve(state, request):
    """Result of one hop request: (status, channel code, synth word)."""
    config = state["config"]
    plans = state["plans"]
    kind = request["kind"]
    source = request.get("source", SRC_UNICAST)
    if kind == "tx" and source >= SRC_EXPLICIT:
        plan_index = request["channel"] >> 8
        plan = plans[plan_index]
        if plan_error(plan):
            return HOP_PLAN_OFF, 0, 0
        number = request["channel"] & 0xFF
        return HOP_OK, channel_code(plan_index, number), synth_word(plan, number)
    if kind == "uc" or kind == "bc" or (kind == "tx" and source == SRC_BROADCAST):
        if kind == "uc":
            plan_index = config["uc_plan"]
            hash_value = unicast_hash(request["uc_slot"], config["own_eui"])
        else:
            plan_index = config["bc_plan"]
            hash_value = broadcast_hash(request["bc_slot"], config["bsi"])
    else:
        record = state["records"][request["neighbor"]]
        if not record["valid"] or record["dwell"] == 0:
            return HOP_INVALID, 0, 0
        lead = config["tx_lead"] if kind == "tx" else 0
        slot = neighbor_slot(request["now"], lead, record)
        plan_index = record["plan"]
        hash_value = unicast_hash(slot, record["eui"])
    plan = plans[plan_index]
    if plan_error(plan):
        return HOP_PLAN_OFF, 0, 0
    number = channel_number(hash_value, plan, state["mask"], state["list"])
    return HOP_OK, channel_code(plan_index, number), synth_word(plan, number)


def sweep_beats(state, now):
    """Beats of a sweep report: results then the trailer, as (data, last)."""
    beats = []
    for index in range(512):
        record = state["records"][index]
        if not record["valid"]:
            continue
        status, channel, _ = resolve(state, {"kind": "sweep", "neighbor": index, "now": now})
        data = index | (channel << 16)
        if status != HOP_OK:
            data = index | (1 << 31)
        beats.append((data, 0))
    beats.append((len(beats), 1))
    return beats


# Record packing

def record_words(record):
    """The five bank words of a neighbor record."""
    eui = record["eui"]
    bank4 = record["plan"] | (record.get("spare", 0) << 2) | (record["valid"] << 7)
    bank4 |= ((record["ts"] >> 32) & 0xFF) << 8
    bank4 |= record["slot_at_ts"] << 16
    return [
        eui >> 32,
        eui & MASK32,
        record["ts"] & MASK32,
        record["phase"] | (record["dwell"] << 24),
        bank4,
    ]


def empty_record():
    return {"eui": 0, "ts": 0, "phase": 0, "dwell": 0, "plan": 0,
            "valid": 0, "slot_at_ts": 0, "spare": 0}


def make_plan(index, enable, count, allowed, list_base, synth_base, synth_step):
    return {"index": index, "enable": enable, "count": count, "allowed": allowed,
            "recip_count": plan_recip(count), "recip_allowed": plan_recip(allowed),
            "list_base": list_base, "synth_base": synth_base, "synth_step": synth_step}


# Self-test

class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, got, expected):
        if got == expected:
            self.passed += 1
        else:
            self.failed += 1
            print("FAIL %s: got %r, expected %r" % (name, got, expected))


def extreme_values(n, top):
    values = {0, 1, 2, top - 1, top - 2, top >> 1, (top >> 1) - 1}
    quotient = (top - 1) // n
    for q in (1, 2, quotient - 1, quotient):
        for delta in (-1, 0, 1):
            v = q * n + delta
            if 0 <= v < top:
                values.add(v)
    return values


def self_test():
    checker = Checker()
    rng = random.Random(1)

    # Check the plan reductions for every count
    print("reductions: counts 1 to 511, random and extreme hashes")
    for n in range(1, 512):
        recip = plan_recip(n)
        values = extreme_values(n, 1 << 32)
        values.update(rng.getrandbits(32) for _ in range(200))
        bad = [v for v in values if reduce(v, n, recip) != v % n]
        checker.check("reduce n=%d" % n, bad[:3], [])
    print("  %d passed, %d failed so far" % (checker.passed, checker.failed))

    # Check the slot quotient for every dwell
    print("slot quotient: dwell 1 to 255, random and extreme times")
    t_top = (1 << 40) + (1 << 24) - 1
    for dwell in range(1, 256):
        values = extreme_values(1000 * dwell, t_top)
        values.update(rng.randrange(t_top) for _ in range(200))
        bad = [t for t in values
               if slot_quotient(t, dwell) != (t // (1000 * dwell)) & MASK16]
        checker.check("slot dwell=%d" % dwell, bad[:3], [])
    print("  %d passed, %d failed so far" % (checker.passed, checker.failed))

    # Check that one correction is needed and enough
    print("correction step is exercised")
    hits = 0
    for n in range(1, 257):
        recip = plan_recip(n)
        for v in extreme_values(n, 1 << 32):
            if v - ((v * recip) >> 32) * n >= n:
                hits += 1
    checker.check("reduce corrections seen", hits > 0, True)

    # Check DH1CF figures computed earlier by this model
    print("DH1CF regression figures (values from this model)")
    figures = [
        (0, 0x0000000000000000, 0x1B68E557),
        (1, 0x0011223344556677, 0xF1ED9D73),
        (0xFFFF, 0xFFFFFFFFFFFFFFFF, 0x8C7FC4B2),
        (0x1234, 0x0123456789ABCDEF, 0xF1B1E283),
    ]
    for slot, eui, expected in figures:
        checker.check("dh1cf slot=%d" % slot, unicast_hash(slot, eui), expected)
    checker.check("broadcast hash", broadcast_hash(7, 0xBEEF), 0x88F3AEE5)

    # Check the neighbor slot against exact division
    print("neighbor slot against exact division")
    for _ in range(2000):
        record = {"ts": rng.getrandbits(40), "phase": rng.getrandbits(24),
                  "dwell": rng.randrange(1, 256), "slot_at_ts": rng.getrandbits(16)}
        now = rng.getrandbits(40)
        lead = rng.getrandbits(16)
        checker.check("neighbor slot", neighbor_slot(now, lead, record),
                      neighbor_slot_exact(now, lead, record))

    # Check the error cases and the exclusion list
    print("error cases and exclusion list")
    plans = [make_plan(0, 1, 4, 3, 10, 0x1000, 3),
             make_plan(1, 0, 4, 0, 0, 0, 1),
             make_plan(2, 1, 0, 0, 0, 0, 1),
             make_plan(3, 1, 256, 0, 0, 0xFFF0, 0x11)]
    mask = [0] * 16
    mask[0] = 0b0101
    channel_list = [0] * 64
    channel_list[1] = (3 << 16) | (1 << 24) | (3 << 32)
    record = empty_record()
    record.update({"eui": 0x0011223344556677, "dwell": 20, "valid": 1})
    records = [record, dict(record, valid=0), dict(record, dwell=0),
               dict(record, plan=1), dict(record, plan=2)]
    config = {"own_eui": 0x0011223344556677, "bsi": 0xBEEF, "uc_plan": 0,
              "bc_plan": 3, "tx_lead": 0}
    state = {"plans": plans, "mask": mask, "list": channel_list,
             "records": records + [empty_record()] * 507, "config": config}
    for neighbor, status in ((1, HOP_INVALID), (2, HOP_INVALID), (3, HOP_PLAN_OFF),
                             (4, HOP_PLAN_OFF)):
        result = resolve(state, {"kind": "tx", "source": SRC_UNICAST,
                                 "neighbor": neighbor, "now": 5})
        checker.check("error neighbor %d" % neighbor, result, (status, 0, 0))
    for slot in range(64):
        status, channel, word = resolve(state, {"kind": "uc", "uc_slot": slot})
        number = channel & 0xFF
        checker.check("exclusion slot %d" % slot, number in (1, 3), True)
        checker.check("synth slot %d" % slot, word, 0x1000 + 3 * number)
    result = resolve(state, {"kind": "tx", "source": SRC_EXPLICIT, "channel": 0x3FF})
    checker.check("explicit wrap", result, (HOP_OK, 0x3FF, (0xFFF0 + 255 * 0x11) & MASK16))

    # Check the sweep beats
    print("sweep beats")
    beats = sweep_beats(state, 1000)
    checker.check("sweep beat count", len(beats), 5)
    checker.check("sweep trailer", beats[-1], (4, 1))
    checker.check("sweep dwell error", beats[1][0], 2 | (1 << 31))

    # Check the record packing
    words = record_words(dict(record, ts=0xAB12345678, slot_at_ts=0x4321, plan=2))
    checker.check("record bank 4", words[4], 0x4321AB82)

    print("%d passed, %d failed" % (checker.passed, checker.failed))
    return checker.failed == 0


def main(argv):
    if "--self-test" in argv:
        return 0 if self_test() else 1
    print("usage: hop_model.py --self-test")
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
