#!/usr/bin/env python3
# Polybasite-PAG reference model

import argparse
import pathlib
import random
import re
import sys
from collections import Counter, namedtuple
from dataclasses import dataclass


def package_ways():
    # Take the ways from the RTL's package, so the model and the cases follow it
    package = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "pag_pkg.sv"
    found = re.search(r"localparam int EXACT_WAYS = (\d+);", package.read_text())
    if not found:
        raise SystemExit(f"EXACT_WAYS not found in {package}")
    return int(found[1])


# package constants
EXACT_WAYS = package_ways()
SET_BITS = {1: 8, 2: 7, 4: 6}
DEFAULT_SEED = 0x03707344_13198A2E_85A308D3_243F6A88
DEFAULT_THRESHOLD = 0x00_0010_0000

MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1
MASK64 = (1 << 64) - 1
MASK96 = (1 << 96) - 1
MASK160 = (1 << 160) - 1
BYTE_MAX = (1 << 40) - 1
PACKET_MAX = (1 << 23) - 1
SUM_MAX = (1 << 40) - 1
COUNT_MAX = (1 << 24) - 1

ABSENT = 0
HIT = 1
FULL = 2

FLAG_EPOCH = 1 << 0
FLAG_DRAINED = 1 << 1
FLAG_MARKER = 1 << 2
FLAG_HEAVY = 1 << 3
FLAG_INSERT = 1 << 4
FLAG_INSERT_DROPPED = 1 << 5
FLAG_SET_FULL = 1 << 6
FLAG_SATURATED = 1 << 7

SBOX = (0xC, 0x5, 0x6, 0xB, 0x9, 0x0, 0xA, 0xD, 0x3, 0xE, 0xF, 0x8, 0x4, 0x7, 0x1, 0x2)


# Hash

# Substitute both nibbles of a byte at once, so a layer is one bytes.translate call.
_BYTE_SBOX = bytes((SBOX[b >> 4] << 4) | SBOX[b & 0xF] for b in range(256))


def substitute(x):
    return int.from_bytes(x.to_bytes(12, "little").translate(_BYTE_SBOX), "little")


def rotl(x, n):
    return ((x << n) | (x >> (96 - n))) & MASK96


def mix(y):
    return y ^ rotl(y, 19) ^ rotl(y, 58)


def round_keys(seed):
    k1 = ((seed & MASK32) << 64) | (seed >> 64)
    k2 = ((seed & MASK64) << 32) | (seed >> 96)
    return k1, k2


def hash48(key, seed=DEFAULT_SEED):
    k1, k2 = round_keys(seed)
    x = key ^ (seed & MASK96)
    x = mix(substitute(x)) ^ k1
    x = mix(substitute(x)) ^ k2
    x = substitute(x)
    return (x ^ (x >> 48)) & MASK48


Fields = namedtuple("Fields", "index rotation home set")


def fields(h, exact_ways=EXACT_WAYS):
    index = [(h >> (8 * i)) & 0xFF for i in range(4)]
    set_mask = (1 << SET_BITS[exact_ways]) - 1
    return Fields(index, (h >> 32) & 3, (h >> 34) & 3, (h >> 36) & set_mask)


def bank_of_row(rotation, i):
    return (rotation + i) % 4


def counter_place(f, i):
    """Bank, row, sub-bank and word of row i's counter."""
    return bank_of_row(f.rotation, i), i, f.index[i] >> 7, f.index[i] & 0x7F


def counter_id(f, i):
    return i, f.rotation, f.index[i]


def exact_place(set_, way, exact_ways=EXACT_WAYS):
    """Key macro, word and half of one way; SUM and COUNT sit at {word, half} of that macro."""
    if exact_ways == 1:
        assert way == 0
        return set_ >> 7, (set_ >> 1) & 0x3F, set_ & 1
    if exact_ways == 2:
        return set_ >> 6, set_ & 0x3F, way
    return way >> 1, set_ & 0x3F, way & 1


def key_macros(set_, exact_ways=EXACT_WAYS):
    if exact_ways == 4:
        return {0, 1}
    return {exact_place(set_, 0, exact_ways)[0]}


# Record and egress words

def pack_record(key, length, metadata=0):
    return (metadata << 112) | (length << 96) | key


def unpack_record(data):
    return data & MASK96, (data >> 96) & 0xFFFF, data >> 112


def interval_flags(number):
    return ((number & 0xFF) << 8) | (number & 1)


def drained_word(key, sum_, count, number):
    flags = interval_flags(number) | FLAG_DRAINED
    if sum_ == SUM_MAX or count == COUNT_MAX:
        flags |= FLAG_SATURATED
    return (flags << 160) | (sum_ << 120) | (count << 96) | key


def marker_word(number):
    return ((interval_flags(number) | FLAG_MARKER) << 160) | (number & MASK32)


def dispatch_together(first, second, exact_ways=EXACT_WAYS):
    """Whether two heads (fields, key) leave dispatch in one cycle instead of stalling one lane."""
    (f0, key0), (f1, key1) = first, second
    if f0.rotation == f1.rotation:
        for i in range(4):
            if f0.index[i] != f1.index[i] and f0.index[i] >> 7 == f1.index[i] >> 7:
                return False
    if f0.home == f1.home and key0 != key1:
        if key_macros(f0.set, exact_ways) & key_macros(f1.set, exact_ways):
            return False
    return True


# Transaction-level tables

@dataclass
class Outcome:
    lane: int
    record: int
    interval: int
    estimate: int
    answer: int
    heavy: bool
    insert: bool = False
    insert_dropped: bool = False

    @property
    def absorbed(self):
        return self.answer == HIT

    @property
    def saturated(self):
        return self.estimate == BYTE_MAX

    def flags(self):
        flags = interval_flags(self.interval)
        for bit, on in ((FLAG_HEAVY, self.heavy), (FLAG_INSERT, self.insert),
                        (FLAG_INSERT_DROPPED, self.insert_dropped),
                        (FLAG_SET_FULL, self.answer == FULL), (FLAG_SATURATED, self.saturated)):
            if on:
                flags |= bit
        return flags

    def word(self):
        return (self.flags() << 160) | self.record


Drained = namedtuple("Drained", "key sum count saturated bank macro word half")


class Aggregator:
    """Count-min rows and exact table of the four banks, record by record.

    An insert is written insert_delay records after the record that asked for
    it, because the RTL takes it only when that record leaves the block. Its
    bank's insert register stays busy until then. Inserts dropped because an
    interval is ending are not modelled.
    """

    def __init__(self, seed=DEFAULT_SEED, threshold=DEFAULT_THRESHOLD,
                 exact_ways=EXACT_WAYS, insert_delay=0):
        self.seed = seed
        self.threshold = threshold
        self.exact_ways = exact_ways
        self.insert_delay = insert_delay
        self.interval = 0
        self.counters = {}
        self.table = {}
        self.pending = {}
        self.records_done = 0
        self.accepted = ([], [])
        self.egress = ([], [])
        self.drain_lane = 0
        self._hashes = {}

    @property
    def epoch(self):
        return self.interval & 1

    def fields_of(self, key):
        h = self._hashes.get(key)
        if h is None:
            h = self._hashes[key] = hash48(key, self.seed)
        return fields(h, self.exact_ways)

    def lookup(self, f, key):
        ways = self.table.get((f.home, f.set), [None] * self.exact_ways)
        if any(slot and slot[0] == key for slot in ways):
            return HIT
        return ABSENT if None in ways else FULL

    def write_insert(self, home):
        _, set_, key = self.pending.pop(home)
        ways = self.table.setdefault((home, set_), [None] * self.exact_ways)
        if any(slot and slot[0] == key for slot in ways) or None not in ways:
            return
        ways[ways.index(None)] = [key, 0, 0]

    def accept(self, *records):
        """Dispatch one cycle: one record, or one from each lane. A record is (lane, key, length[, metadata])."""
        heads = [(lane, key, length, self.fields_of(key), pack_record(key, length, *meta))
                 for lane, key, length, *meta in records]
        if len(heads) == 2:
            assert heads[0][0] != heads[1][0], "one record per lane and cycle"
            if not dispatch_together((heads[0][3], heads[0][1]), (heads[1][3], heads[1][1]), self.exact_ways):
                raise ValueError("these records stall at dispatch and cannot share a cycle")

        # write inserts whose records have left
        for home in [home for home, (due, _, _) in self.pending.items() if due <= self.records_done]:
            self.write_insert(home)

        # update every counter once, merged lanes adding together
        added_packets, added_bytes = Counter(), Counter()
        for _, _, length, f, _ in heads:
            for i in range(4):
                added_packets[counter_id(f, i)] += 1
                added_bytes[counter_id(f, i)] += length
        for counter in added_packets:
            epoch, packets, total = self.counters.get(counter, (0, 0, 0))
            if epoch != self.epoch:
                packets = total = 0
            packets = min(packets + added_packets[counter], PACKET_MAX)
            total = min(total + added_bytes[counter], BYTE_MAX)
            self.counters[counter] = (self.epoch, packets, total)

        # look every set up before any hit changes it
        answers = [self.lookup(f, key) for _, key, _, f, _ in heads]

        outcomes = []
        for (lane, key, length, f, data), answer in zip(heads, answers):
            estimate = min(self.counters[counter_id(f, i)][2] for i in range(4))
            outcome = Outcome(lane, data, self.interval, estimate, answer, estimate >= self.threshold)

            # add a hit into its slot
            if answer == HIT:
                slot = next(s for s in self.table[(f.home, f.set)] if s and s[0] == key)
                slot[1] = min(slot[1] + length, SUM_MAX)
                slot[2] = min(slot[2] + 1, COUNT_MAX)

            # pass an insert to a free register, else drop it
            elif answer == ABSENT and outcome.heavy:
                if f.home in self.pending:
                    outcome.insert_dropped = True
                else:
                    outcome.insert = True
                    due = self.records_done + len(heads) + self.insert_delay
                    self.pending[f.home] = (due, f.set, key)

            self.accepted[lane].append((self.interval, data))
            if not outcome.absorbed:
                self.egress[lane].append(outcome.word())
            outcomes.append(outcome)

        self.records_done += len(heads)
        return outcomes

    def dispatch(self, lanes):
        """Run two lane queues through dispatch with alternating stall priority."""
        queues = [list(lanes[0]), list(lanes[1])]
        priority = 0
        outcomes = []
        while queues[0] or queues[1]:
            if not (queues[0] and queues[1]):
                lane = 0 if queues[0] else 1
                outcomes += self.accept((lane, *queues[lane].pop(0)))
                continue
            first = (self.fields_of(queues[0][0][0]), queues[0][0][0])
            second = (self.fields_of(queues[1][0][0]), queues[1][0][0])
            if dispatch_together(first, second, self.exact_ways):
                outcomes += self.accept((0, *queues[0].pop(0)), (1, *queues[1].pop(0)))
            else:
                outcomes += self.accept((priority, *queues[priority].pop(0)))
                priority ^= 1
        return outcomes

    def end_interval(self, threshold=None, seed=None):
        """Drain and clear the table, flip the epoch and write both markers."""
        for home in list(self.pending):
            self.write_insert(home)

        # drain in bank, key macro, word and half order
        places = []
        for (home, set_), ways in self.table.items():
            for way, slot in enumerate(ways):
                if slot:
                    places.append(((home, *exact_place(set_, way, self.exact_ways)), slot))
        drained = []
        for place, (key, sum_, count) in sorted(places):
            drained.append(Drained(key, sum_, count, sum_ == SUM_MAX or count == COUNT_MAX, *place))
            self.egress[self.drain_lane].append(drained_word(key, sum_, count, self.interval))
            self.drain_lane ^= 1
        self.table.clear()

        # let the scrubber rewrite every stale word with the current epoch
        for counter, (epoch, _, _) in self.counters.items():
            if epoch != self.epoch:
                self.counters[counter] = (self.epoch, 0, 0)

        for lane in (0, 1):
            self.egress[lane].append(marker_word(self.interval))
        self.interval += 1
        if threshold is not None:
            self.threshold = threshold
        if seed is not None:
            self.seed = seed
            self._hashes.clear()
        return drained

    def check(self):
        return check_trace(self.accepted, self.egress, self.threshold, self.seed, self.exact_ways)


# Trace checker

def check_trace(accepted, egress, threshold=None, seed=DEFAULT_SEED, exact_ways=EXACT_WAYS,
                first_interval=0, open_interval=False):
    """Check an egress trace against the accepted records and return a list of errors.

    accepted[lane] holds 160-bit records in acceptance order, either bare or as
    (interval, record). Bare records must differ within a lane, because their
    intervals are found by matching them to the forwarded words. Every record
    must belong to an interval whose markers are in the trace, unless
    open_interval allows records after the last one. The heavy and saturated
    bounds need one threshold and seed for the whole trace.
    """
    errors = []
    forwarded = ([], [])
    drained = {}
    markers = [0, 0]

    # split each lane at its markers and check every word's flags
    for lane in (0, 1):
        after_drain = False
        for position, word in enumerate(egress[lane]):
            payload, flags = word & MASK160, word >> 160
            segment = markers[lane]
            number = first_interval + segment
            where = f"lane {lane} word {position}"
            if flags & 0xFF01 != interval_flags(number):
                errors.append(f"{where}: flags {flags:04x} do not carry interval {number}")
            kind = flags & (FLAG_DRAINED | FLAG_MARKER)
            if kind == FLAG_MARKER:
                if payload != number & MASK32 or flags & 0xFA:
                    errors.append(f"{where}: bad marker {word:044x} for interval {number}")
                markers[lane] += 1
                after_drain = False
            elif kind == FLAG_DRAINED:
                key, count, sum_ = payload & MASK96, (payload >> 96) & COUNT_MAX, payload >> 120
                if flags & 0x78 or bool(flags & FLAG_SATURATED) != (sum_ == SUM_MAX or count == COUNT_MAX):
                    errors.append(f"{where}: bad flags {flags:04x} on a drained slot")
                drained.setdefault(segment, []).append((key, count, sum_, flags & FLAG_SATURATED))
                after_drain = True
            elif kind == 0:
                if after_drain:
                    errors.append(f"{where}: record after a drained slot of its interval")
                heavy, insert, dropped, full, saturated = (
                    bool(flags & bit) for bit in (FLAG_HEAVY, FLAG_INSERT, FLAG_INSERT_DROPPED,
                                                  FLAG_SET_FULL, FLAG_SATURATED))
                if (insert and dropped) or (insert or dropped) != (heavy and not full) or (saturated and not heavy):
                    errors.append(f"{where}: inconsistent record flags {flags:04x}")
                forwarded[lane].append((segment, payload, flags, position))
            else:
                errors.append(f"{where}: both drained and marker")
    complete = min(markers)

    # check drained keys against the inserts of their interval
    for segment in range(complete):
        keys = Counter(key for key, *_ in drained.get(segment, ()))
        inserted = {unpack_record(payload)[0] for lane in (0, 1)
                    for seg, payload, flags, _ in forwarded[lane] if seg == segment and flags & FLAG_INSERT}
        place = {key: fields(hash48(key, seed), exact_ways)[2:] for key in keys.keys() | inserted}
        sets = Counter(place[key] for key in keys)
        number = segment + first_interval
        for key, seen in keys.items():
            if seen > 1 or key not in inserted:
                errors.append(f"interval {number}: key {key:024x} drained {seen} times, "
                              f"{'with' if key in inserted else 'without'} an insert")
        if sets and max(sets.values()) > exact_ways:
            errors.append(f"interval {number}: more slots in one set than ways")

        # An insert that the bank refused leaves its set full until the drain.
        for key in inserted - keys.keys():
            if sets[place[key]] != exact_ways:
                errors.append(f"interval {number}: key {key:024x} was inserted but not drained")

    # match forwarded words to accepted records, in lane order
    spans = ([], [])
    sent = ([], [])
    for lane in (0, 1):
        items = [(tag if tag is None else tag - first_interval, data) for tag, data in accepted_items(accepted[lane])]
        tagged = all(tag is not None for tag, _ in items)
        if not tagged and len({data for _, data in items}) != len(items):
            errors.append(f"lane {lane}: repeated records, so their intervals need tags")
            return errors
        matches = [None] * len(items)
        position = 0
        for segment, payload, flags, where in forwarded[lane]:
            while position < len(items) and (items[position][1] != payload or
                                              items[position][0] not in (None, segment)):
                position += 1
            if position == len(items):
                errors.append(f"lane {lane} word {where}: record never accepted on this lane, or out of order")
                return errors
            matches[position] = (segment, flags)
            position += 1

        # bound each absorbed record's interval by its matched neighbours
        lo = 0
        for position, (tag, data) in enumerate(items):
            if matches[position]:
                lo = matches[position][0]
                spans[lane].append((lo, lo))
            elif tag is not None:
                spans[lane].append((tag, tag))
            else:
                later = (m[0] for m in matches[position:] if m)
                spans[lane].append((lo, next(later, markers[lane])))
        for position, (tag, data) in enumerate(items):
            if matches[position]:
                continue
            key = unpack_record(data)[0]
            low, high = spans[lane][position]
            options = [s for s in range(low, high + 1) if (open_interval and s >= complete) or
                       key in {k for k, *_ in drained.get(s, ())}]
            if not options:
                errors.append(f"lane {lane} record {position}: never left, and its key was not drained")
            else:
                spans[lane][position] = (options[0], options[-1])
        sent[lane].extend(matches)

    # join intervals whose boundary is unsure, then check conservation
    joined = set()
    for lane in (0, 1):
        for low, high in spans[lane]:
            joined.update(range(low, high))
    group_of = []
    for segment in range(max([*markers, *(high for lane in (0, 1) for _, high in spans[lane])]) + 1):
        group_of.append(group_of[-1] if segment and segment - 1 in joined else segment)
    totals = {}
    for lane in (0, 1):
        for (low, _), (_, data), match in zip(spans[lane], accepted_items(accepted[lane]), sent[lane]):
            entry = totals.setdefault(group_of[low], [0, 0, 0, 0, 0, 0, False])
            length = unpack_record(data)[1]
            entry[0] += 1
            entry[1] += length
            if match:
                entry[2] += 1
                entry[3] += length
    for segment, slots in drained.items():
        entry = totals.setdefault(group_of[segment], [0, 0, 0, 0, 0, 0, False])
        for _, count, sum_, saturated in slots:
            entry[4] += count
            entry[5] += sum_
            entry[6] = entry[6] or bool(saturated)
    for group, (records, total, sent_records, sent_bytes, count, sum_, saturated) in sorted(totals.items()):
        last = max(s for s in range(len(group_of)) if group_of[s] == group)
        if last >= complete or saturated:
            continue
        if records != sent_records + count or total != sent_bytes + sum_:
            errors.append(f"intervals {group + first_interval} to {last + first_interval}: accepted "
                          f"{records} records and {total} bytes, forwarded {sent_records} and {sent_bytes}, "
                          f"drained {count} and {sum_}")

    if threshold is not None:
        errors += check_heavy(accepted, spans, sent, threshold, seed, exact_ways)
    return errors


def accepted_items(lane_records):
    return [x if isinstance(x, tuple) else (None, x) for x in lane_records]


def check_heavy(accepted, spans, sent, threshold, seed, exact_ways):
    """Bound each forwarded record's estimate by its own lane's earlier records and all of the other lane."""
    errors = []
    rows = {}
    possible = ({}, {})
    for lane in (0, 1):
        for (low, high), (_, data) in zip(spans[lane], accepted_items(accepted[lane])):
            key, length, _ = unpack_record(data)
            if key not in rows:
                f = fields(hash48(key, seed), exact_ways)
                rows[key] = [counter_id(f, i) for i in range(4)]
            for segment in range(low, high + 1):
                for counter in rows[key]:
                    bucket = possible[lane].setdefault(segment, Counter())
                    bucket[counter] += length
    for lane in (0, 1):
        repeated = Counter(data for _, data in accepted_items(accepted[lane]))
        certain, running = {}, {}
        for position, ((low, high), (_, data), match) in enumerate(
                zip(spans[lane], accepted_items(accepted[lane]), sent[lane])):
            key, length, _ = unpack_record(data)
            for segment in range(low, high + 1):
                for counter in rows[key]:
                    running.setdefault(segment, Counter())[counter] += length
                    if low == high:
                        certain.setdefault(segment, Counter())[counter] += length
            if not match or repeated[data] > 1:
                continue
            segment, flags = match
            other = possible[1 - lane].get(segment, Counter())
            lower = min(BYTE_MAX, min(certain[segment][c] for c in rows[key]))
            upper = min(BYTE_MAX, min(running[segment][c] + other[c] for c in rows[key]))
            heavy, saturated = bool(flags & FLAG_HEAVY), bool(flags & FLAG_SATURATED)
            if (lower >= threshold and not heavy) or (upper < threshold and heavy) or \
               (lower == BYTE_MAX and not saturated) or (upper < BYTE_MAX and saturated):
                errors.append(f"lane {lane} record {position}: flags {flags:04x} disagree with an "
                              f"estimate between {lower} and {upper}")
    return errors


# Command line

def random_run(rng, delay, records=3000, keys=40, intervals=3, threshold=20000, exact_ways=EXACT_WAYS, extra=()):
    model = Aggregator(threshold=threshold, exact_ways=exact_ways, insert_delay=delay)
    pool = [rng.getrandbits(96) for _ in range(keys)] + list(extra)
    for _ in range(intervals):
        lanes = [[(rng.choice(pool), rng.randrange(1, 1500), rng.getrandbits(48)) for _ in range(records // 2)]
                 for _ in range(2)]
        model.dispatch(lanes)
        model.end_interval()
    return model


def read_trace(path):
    accepted, egress = ([], []), ([], [])
    with open(path) as trace:
        for line in trace:
            words = line.split("#")[0].split()
            if not words:
                continue
            direction, lane, value = words[0], int(words[1]), int(words[2], 16)
            if direction == "in":
                accepted[lane].append((int(words[3]), value) if len(words) > 3 else value)
            else:
                egress[lane].append(value)
    return accepted, egress


def main():
    parser = argparse.ArgumentParser(description="Polybasite-PAG reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    hash_command = commands.add_parser("hash", help="print h and its fields for a key")
    hash_command.add_argument("key", type=lambda text: int(text, 16))
    hash_command.add_argument("--seed", type=lambda text: int(text, 16), default=DEFAULT_SEED)
    hash_command.add_argument("--ways", type=int, default=EXACT_WAYS, choices=(1, 2, 4))
    trace_command = commands.add_parser("trace", help="check a trace file of 'in|out LANE HEX [INTERVAL]' lines")
    trace_command.add_argument("path")
    trace_command.add_argument("--threshold", type=lambda text: int(text, 0))
    trace_command.add_argument("--seed", type=lambda text: int(text, 16), default=DEFAULT_SEED)
    trace_command.add_argument("--ways", type=int, default=EXACT_WAYS, choices=(1, 2, 4))
    trace_command.add_argument("--open", action="store_true", help="allow records after the last markers")
    commands.add_parser("selfcheck", help="run random traffic through the model and the checker")
    args = parser.parse_args()

    if args.command == "hash":
        h = hash48(args.key, args.seed)
        f = fields(h, args.ways)
        print(f"h {h:012x} index {' '.join(f'{i:02x}' for i in f.index)} "
              f"rotation {f.rotation} home {f.home} set {f.set:02x}")
        return 0

    if args.command == "trace":
        accepted, egress = read_trace(args.path)
        if not (accepted[0] or accepted[1] or egress[0] or egress[1]):
            print(f"FAIL: {args.path} holds no trace")
            return 1
        errors = check_trace(accepted, egress, args.threshold, args.seed, args.ways, open_interval=args.open)
        for error in errors[:50]:
            print(error)
        print(f"{len(accepted[0]) + len(accepted[1])} records in, "
              f"{len(egress[0]) + len(egress[1])} words out, {len(errors)} errors")
        print("FAIL" if errors else "PASS")
        return 1 if errors else 0

    failed = False
    rng = random.Random(7)
    for delay in (0, 1, 4, 30):
        model = random_run(rng, delay)
        errors = model.check()
        print(f"insert delay {delay}: {len(model.egress[0]) + len(model.egress[1])} words, {len(errors)} errors")
        for error in errors[:10]:
            print("  " + error)
        failed = failed or bool(errors)
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
