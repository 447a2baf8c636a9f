#!/usr/bin/env python3
# Reference model self-test

import random
import re
import sys
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import pag_model as pm  # noqa: E402

CASES = ROOT / "tests" / "cases"


def read_case(name):
    lines = (CASES / name).read_text().splitlines()
    return [int(line, 16) for line in lines if line and not line.startswith("//")]


def spec_sbox():
    text = (ROOT / "doc" / "spec.rst").read_text()
    match = re.search(r"``S = ([0-9A-F ]+)``", text)
    table = [int(nibble, 16) for nibble in match.group(1).split()]
    assert sorted(table) == list(range(16)), "the S-box in the specification is not a permutation"
    return table


# Hash written out from the specification's text, bit slices as strings
def reference_hash(key, seed, sbox):
    def bits(value, width):
        return format(value, f"0{width}b")

    def part(value, width, high, low):
        return bits(value, width)[width - 1 - high:width - low]

    def substitute(x):
        return sum(sbox[(x >> (4 * j)) & 0xF] << (4 * j) for j in range(24))

    def rotl(x, n):
        text = bits(x, 96)
        return int(text[n:] + text[:n], 2)

    def mix(y):
        return y ^ rotl(y, 19) ^ rotl(y, 58)

    k1 = int(part(seed, 128, 31, 0) + part(seed, 128, 127, 64), 2)
    k2 = int(part(seed, 128, 63, 0) + part(seed, 128, 127, 96), 2)
    x0 = key ^ int(part(seed, 128, 95, 0), 2)
    x3 = substitute(mix(substitute(mix(substitute(x0)) ^ k1)) ^ k2)
    return int(part(x3, 96, 47, 0), 2) ^ int(part(x3, 96, 95, 48), 2)


def test_hash():
    sbox = spec_sbox()
    rng = random.Random(1)
    vectors = [(0, pm.DEFAULT_SEED), (pm.MASK96, pm.DEFAULT_SEED), (0, 0)]
    vectors += [(rng.getrandbits(96), rng.getrandbits(128)) for _ in range(300)]
    for key, seed in vectors:
        assert pm.hash48(key, seed) == reference_hash(key, seed, sbox), f"hash of {key:024x}"


def test_hash_vectors_file():
    vectors = read_case("hash_vectors.hex")
    assert len(vectors) == 256
    for value in vectors:
        seed, key, h = value >> 144, (value >> 48) & pm.MASK96, value & pm.MASK48
        assert pm.hash48(key, seed) == h, f"vector {value:068x}"


def test_fields_and_places():
    h = 0xABC_D_4_33_22_11_00 | (0b0110 << 32)
    f = pm.fields(h, 2)
    assert f.index == [0x00, 0x11, 0x22, 0x33] and f.rotation == 2 and f.home == 1
    assert f.set == 0x4D and pm.fields(h, 1).set == 0xCD and pm.fields(h, 4).set == 0x0D
    assert [pm.bank_of_row(3, i) for i in range(4)] == [3, 0, 1, 2]
    assert pm.counter_place(f, 3) == (1, 3, 0, 0x33)
    assert pm.counter_place(pm.fields(0xFF), 0)[2:] == (1, 0x7F)
    assert pm.exact_place(0b1011_0101, 0, 1) == (1, 0b011010, 1)
    assert [pm.exact_place(0b100_1101, v, 2) for v in (0, 1)] == [(1, 0b1101, 0), (1, 0b1101, 1)]
    assert [pm.exact_place(0b10_1101, v, 4) for v in range(4)] == [
        (0, 0b101101, 0), (0, 0b101101, 1), (1, 0b101101, 0), (1, 0b101101, 1)]


def test_count_min():
    pairs = read_case("keys_same_counter.hex")
    key_a, key_b = pairs[0] & pm.MASK96, pairs[1] & pm.MASK96

    # accumulate one key
    model = pm.Aggregator()
    assert [model.accept((0, key_a, 100))[0].estimate for _ in range(3)] == [100, 200, 300]

    # merge two lanes on shared counters
    model = pm.Aggregator()
    both = model.accept((0, key_a, 10), (1, key_b, 32))
    assert [o.estimate for o in both] == [42, 42]
    assert model.accept((1, key_a, 1))[0].estimate == 43

    # read a stale word as zero
    model = pm.Aggregator()
    f = model.fields_of(key_a)
    for i in range(4):
        model.counters[pm.counter_id(f, i)] = (1, 5, 999_999)
    assert model.accept((0, key_a, 7))[0].estimate == 7

    # saturate bytes and packets
    model = pm.Aggregator()
    for i in range(4):
        model.counters[pm.counter_id(f, i)] = (0, pm.PACKET_MAX, pm.BYTE_MAX - 5)
    outcome = model.accept((0, key_a, 9))[0]
    assert outcome.estimate == pm.BYTE_MAX and outcome.saturated and outcome.heavy
    assert model.counters[pm.counter_id(f, 0)][1] == pm.PACKET_MAX
    assert outcome.flags() & (pm.FLAG_SATURATED | pm.FLAG_HEAVY) == pm.FLAG_SATURATED | pm.FLAG_HEAVY


def test_dispatch_rules():
    rows = read_case("keys_same_rotation_subbank.hex")
    keys = [value & pm.MASK96 for value in rows]
    model = pm.Aggregator()
    first, second = [(model.fields_of(k), k) for k in keys[:2]]
    assert not pm.dispatch_together(first, second)
    try:
        model.accept((0, keys[0], 1), (1, keys[1], 1))
        raise AssertionError("a sub-bank clash was dispatched in one cycle")
    except ValueError:
        pass
    pairs = read_case("keys_same_counter.hex")
    a, b = [(model.fields_of(v & pm.MASK96), v & pm.MASK96) for v in pairs[:2]]
    lookup_clash = a[0].home == b[0].home and pm.key_macros(a[0].set) & pm.key_macros(b[0].set)
    assert pm.dispatch_together(a, b) == (not lookup_clash)


def test_exact_table():
    rows = read_case("keys_full_set.hex")
    keys = [value & pm.MASK96 for value in rows]
    expected1 = [value >> 168 for value in rows]
    expected2 = [(value >> 164) & 0xF for value in rows]
    model = pm.Aggregator(threshold=0)
    ways = pm.EXACT_WAYS
    assert [model.accept((0, k, 50))[0].answer for k in keys] == expected1 == [0] * ways + [2] * (6 - ways)
    second = [model.accept((0, k, 60))[0] for k in keys]
    assert [o.answer for o in second] == expected2 == [1] * ways + [2] * (6 - ways)
    assert not any(o.absorbed for o in second[ways:]) and all(o.flags() & pm.FLAG_SET_FULL for o in second[ways:])

    # drain and clear
    drained = model.end_interval()
    assert [(d.key, d.sum, d.count) for d in drained] == [(key, 60, 1) for key in keys[:ways]]
    assert model.table == {} and model.accept((0, keys[0], 1))[0].answer == pm.ABSENT
    assert not model.check(), model.check()

    # drop an insert while the register is busy
    model = pm.Aggregator(threshold=0, insert_delay=3)
    outcomes = [model.accept((0, keys[0], 5))[0] for _ in range(6)]
    assert [(o.answer, o.insert, o.insert_dropped) for o in outcomes] == \
        [(0, True, False)] + [(0, False, True)] * 3 + [(1, False, False)] * 2


def test_conservation():
    rng = random.Random(3)
    full_set = [value & pm.MASK96 for value in read_case("keys_full_set.hex")]
    for ways in (1, 2, 4):
        for delay in (0, 1, 4, 30, 1000):
            model = pm.random_run(rng, delay, records=2000, exact_ways=ways, extra=full_set)
            answers = {o.answer for o in model.dispatch([[(k, 0xFFFF, n) for n, k in enumerate(full_set)]] * 2)}
            model.end_interval()
            assert ways != 2 or delay or pm.FULL in answers, "no set-full answer"
            errors = model.check()
            assert not errors, f"ways {ways}, delay {delay}: {errors[:3]}"
            bare = tuple([data for _, data in model.accepted[lane]] for lane in (0, 1))
            errors = pm.check_trace(bare, model.egress, model.threshold, exact_ways=ways)
            assert not errors, f"ways {ways}, delay {delay}, untagged: {errors[:3]}"
        print(f"  ways {ways}: delays 0 to 1000 conserve")


def test_checker_catches_faults():
    model = pm.random_run(random.Random(5), 2, records=1200, intervals=2)
    assert not model.check()

    bare = tuple([data for _, data in model.accepted[lane]] for lane in (0, 1))

    # report a fault only if both the tagged and the bare trace show it
    def corrupt(change):
        egress = (list(model.egress[0]), list(model.egress[1]))
        change(egress)
        return all(pm.check_trace(accepted, egress, model.threshold) for accepted in (model.accepted, bare))

    first = next(n for n, w in enumerate(model.egress[0]) if not (w >> 160) & 0x6)
    drained = next(n for n, w in enumerate(model.egress[0]) if (w >> 160) & pm.FLAG_DRAINED)
    heavy = next(n for n, w in enumerate(model.egress[1]) if (w >> 160) & pm.FLAG_HEAVY)
    faults = {
        "lost record": lambda e: e[0].pop(first),
        "swapped records": lambda e: e[0].__setitem__(slice(first, first + 2), e[0][first:first + 2][::-1]),
        "heavy flag cleared": lambda e: e[1].__setitem__(heavy, e[1][heavy] & ~(pm.FLAG_HEAVY << 160)),
        "SUM changed": lambda e: e[0].__setitem__(drained, e[0][drained] + (1 << 120)),
        "drained slot lost": lambda e: e[0].pop(drained),
        "marker number": lambda e: e[1].__setitem__(-1, e[1][-1] ^ 1),
        "record after drain": lambda e: e[0].insert(drained + 1, e[0].pop(drained - 1)),
    }
    for name, change in faults.items():
        assert corrupt(change), f"the checker missed: {name}"
    print(f"  {len(faults)} faults found in tagged and bare traces")

    # flip heavy against the estimate bounds, keeping the flags consistent
    model = pm.Aggregator(threshold=100, insert_delay=1000)
    outcomes = [model.accept((0, 0x1234, 60, n))[0] for n in range(3)]
    model.end_interval()
    assert [(o.heavy, o.insert, o.insert_dropped) for o in outcomes] == \
        [(False, False, False), (True, True, False), (True, False, True)]
    assert not model.check()
    for word, change in ((0, pm.FLAG_HEAVY | pm.FLAG_INSERT_DROPPED), (2, pm.FLAG_HEAVY | pm.FLAG_INSERT_DROPPED)):
        egress = (list(model.egress[0]), list(model.egress[1]))
        egress[0][word] ^= change << 160
        errors = pm.check_trace(model.accepted, egress, model.threshold)
        assert any("estimate between" in error for error in errors), f"heavy flip on word {word}: {errors}"


TESTS = (test_hash, test_hash_vectors_file, test_fields_and_places, test_count_min, test_dispatch_rules,
         test_exact_table, test_conservation, test_checker_catches_faults)


def main():
    failed = 0
    for test in TESTS:
        print(f"{test.__name__} ...", flush=True)
        try:
            test()
            print("  ok")
        except Exception:
            failed += 1
            print("  FAIL")
            traceback.print_exc(limit=2, file=sys.stdout)
    print(f"{len(TESTS) - failed} of {len(TESTS)} passed")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
