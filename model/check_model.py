#!/usr/bin/env python3
import random
import sys

import giewont_model as model

P = model.P
failures = []


def expect(condition, message):
    print(f"{'ok  ' if condition else 'FAIL'} {message}")
    if not condition:
        failures.append(message)


def leaf_rows(count, seed):
    generator = random.Random(seed)
    return [[generator.randrange(P) for _ in range(model.RATE)] for _ in range(count)]


def statuses(outputs):
    return [model.status_fields(beat) for beat in outputs if model.is_header(beat)]


def digests(levels, all_digests=1):
    emitted = levels if all_digests else levels[-1:]
    return [model.beat_from_lanes(digest) for level in emitted for digest in level]


set_a = model.round_constants()
generator = random.Random(7)
set_b = [generator.randrange(P) for _ in range(model.CONSTANTS)]

# arithmetic
generator = random.Random(1)
elements = [0, 1, 2, P - 2, P - 1] + [generator.randrange(P) for _ in range(2000)]
expect(all(pow(pow(x, 5, P), model.INV_EXPONENT, P) == x for x in elements),
       "x^5 then x^d is the identity on 2005 elements")
expect(5 * model.INV_EXPONENT % (P - 1) == 1, "d is the inverse of 5 mod p - 1")

expect(sum(model.MDS_ROW) == 371, "MDS row sum is 371")
expect(sum(model.MDS_ROW) * (P - 1) < 1 << 40, "MDS row result is below 2^40 before reduction")
expect(all(model.mds([int(j == column) for j in range(model.WIDTH)])[i] == model.MDS_ROW[(column - i) % model.WIDTH]
           for column in range(model.WIDTH) for i in range(model.WIDTH)),
       "MDS matrix is the circulant of its first row")

expect(len(set_a) == model.CONSTANTS, "224 round constants")
expect(all(0 <= c < P for c in set_a), "every round constant is canonical")

state = list(range(100, 116))
first = model.permute(state, set_a)
expect(first == model.permute(state, set_a), "permute gives the same result twice")
expect(first != state and all(0 <= x < P for x in first), "permute output is canonical and differs from its input")
expect(model.permute([0] * model.WIDTH, [0] * model.CONSTANTS) == [0] * model.WIDTH,
       "zero state with zero constants stays zero")

row = leaf_rows(1, 2)[0]
expect(model.hash_leaf(row, set_a) == model.permute(row + [1, 0, 0, 0, 0, 0, 0, 0], set_a)[:8],
       "leaf hash pads with (1, 0, ..., 0)")
expect(model.hash_leaf([x + P for x in row], set_a) == model.hash_leaf(row, set_a), "leaf lanes are reduced mod p")

# lane reduction
cases = {0: (0, False), P - 1: (P - 1, False), P: (0, True), 1 << 31: (1, True),
         (1 << 32) - 2: (0, True), (1 << 32) - 1: (1, True)}
expect(all(model.reduce_lane(x) == result for x, result in cases.items()), "lane reduction at the edges")

# beats
lanes = [0x11111111 * (n + 1) & 0x7FFFFFFF for n in range(8)]
expect(model.lanes_from_beat(model.beat_from_lanes(lanes)) == lanes, "lanes survive a beat round trip")
expect(model.header(0, 3, 1, 0xBEEF) >> 247 == (1 << 8) | (0 << 5) | (3 << 1) | 1, "header fields in place")
expect(model.status_fields(model.status_beat(1, 5, 0, 2, 300, 0x1234))
       == {"type": 1, "k": 5, "all_digests": 0, "tag": 0x1234, "code": 2, "count": 300}, "status fields in place")

# normal tree
leaves = leaf_rows(8, 3)
outputs, _ = model.stream(model.constant_packet(set_a, 1) + model.tree_packet(leaves, 1, 2))
levels = model.tree(leaves, set_a)
expect(outputs[1:-1] == digests(levels) and len(outputs) == 2 + 15, "8-leaf tree gives 15 digests in level order")
expect([s["code"] for s in statuses(outputs)] == [0, 0] and [s["tag"] for s in statuses(outputs)] == [1, 2],
       "constant packet and tree end with OK status")
outputs, _ = model.stream(model.tree_packet(leaves, 0, 3), constants_valid=True)
expect(outputs[:-1] == digests(levels, 0), "root only gives the root alone")
outputs, _ = model.stream(model.tree_packet(leaves[:1], 1, 4), constants_valid=True)
expect(len(outputs) == 2 and outputs[0] == model.beat_from_lanes(model.hash_leaf(leaves[0], set_a)),
       "one-leaf tree gives one digest beat")

# bad header
beats = [model.header(0, 9, 1, 10)] + [model.beat_from_lanes(row) for row in leaf_rows(4, 4)]
beats += model.constant_packet(set_a, 11) + model.tree_packet(leaves, 1, 12)
outputs, _ = model.stream(beats)
found = statuses(outputs)
expect([(s["code"], s["count"], s["k"], s["tag"]) for s in found] == [(1, 0, 9, 10), (0, 0, 0, 11), (0, 0, 3, 12)],
       "k = 9 gives BAD_HEADER and its beats are discarded")
expect(outputs[2:-1] == digests(levels), "tree after a bad header is exact")
outputs, _ = model.stream([model.header(kind, 0, 0, kind) for kind in range(2, 8)], constants_valid=True)
expect([s["code"] for s in statuses(outputs)] == [1] * 6, "types 2 to 7 give BAD_HEADER")

# truncated tree
cut = [list(row) for row in leaves[:7]]
cut[0][0] = P
cut[3][7] = P
cut[5][2] = (1 << 32) - 1
beats = model.tree_packet(leaves, 1, 20)[:8]
beats[1:] = [model.beat_from_lanes(row) for row in cut]
beats += model.tree_packet(leaves, 1, 21)
outputs, _ = model.stream(beats, constants_valid=True)
found = statuses(outputs)
expect([(s["code"], s["count"], s["tag"]) for s in found] == [(2, 3, 20), (0, 0, 21)],
       "7 of 8 leaves gives TRUNCATED with its reduced lanes counted")
expect(outputs[1:-1] == digests(levels), "tree after a truncated tree is exact")

# tree before constants
beats = model.tree_packet(leaves, 1, 30) + model.constant_packet(set_a, 31) + model.tree_packet(leaves, 1, 32)
outputs, _ = model.stream(beats)
found = statuses(outputs)
expect([(s["code"], s["count"], s["tag"]) for s in found] == [(3, 0, 30), (0, 0, 31), (0, 0, 32)],
       "tree before constants gives NO_CONSTANTS")
expect(outputs[2:-1] == digests(levels), "tree after the constants is exact")

# truncated constant packet
cut_b = model.constant_packet(set_b, 41)[:11]
beats = cut_b + model.tree_packet(leaves, 1, 42) + model.constant_packet(set_b, 43) + model.tree_packet(leaves, 1, 44)
stream_model = model.StreamModel(set_a, constants_valid=True)
stream_model.feed_all(cut_b)
expect(not stream_model.constants_valid and stream_model.constants[:80] == set_b[:80]
       and stream_model.constants[80:] == set_a[80:], "cut-short constant packet leaves a mixed set marked invalid")
outputs, final = model.stream(beats, constants_valid=True, constants=set_a)
found = statuses(outputs)
expect([(s["code"], s["type"], s["tag"]) for s in found] == [(2, 1, 41), (3, 0, 42), (0, 1, 43), (0, 0, 44)],
       "cut-short constants give TRUNCATED, then the tree NO_CONSTANTS")
expect(outputs[3:-1] == digests(model.tree(leaves, set_b)) and final == set_b, "tree after a full reload uses the new set")

outputs, _ = model.stream(model.constant_packet(set_b, 50)[:1] + model.tree_packet(leaves, 1, 51),
                          constants_valid=True, constants=set_a)
expect([s["code"] for s in statuses(outputs)] == [2, 0] and outputs[1:-1] == digests(levels),
       "constant header alone keeps the old set valid")

# lane counting and stray beats
counted = [list(row) for row in leaves]
counted[0][0:4] = [P, 1 << 31, (1 << 32) - 2, (1 << 32) - 1]
counted[6][7] = P
reduced = [[x % P for x in row] for row in counted]
stray = [model.beat_from_lanes(row) for row in leaf_rows(3, 5)]
outputs, _ = model.stream(stray + model.tree_packet(counted, 1, 60) + stray, constants_valid=True)
expect(statuses(outputs)[0]["count"] == 5 and len(outputs) == 16, "lanes at or above p are counted, stray beats ignored")
expect(outputs[:-1] == digests(model.tree(reduced, set_a)), "counted lanes hash as their reduced values")
outputs, _ = model.stream(model.constant_packet([P - 1] * 223 + [0], 70)[:1]
                          + [model.beat_from_lanes([P] * 8)] * 28)
expect(statuses(outputs)[0]["count"] == 224, "constant lanes at p are counted")

print()
if failures:
    print(f"{len(failures)} check(s) failed")
    sys.exit(1)
print("every check passed")
