import hashlib

P = (1 << 31) - 1
WIDTH = 16
RATE = 8
ROUNDS = 7
CONSTANTS = 2 * WIDTH * ROUNDS
ALPHA = 5
INV_EXPONENT = 0x66666665
MDS_ROW = [1, 1, 51, 1, 11, 17, 2, 1, 101, 63, 15, 2, 67, 22, 13, 3]
PADDING = [1, 0, 0, 0, 0, 0, 0, 0]
SEED = b"Rescue-XLIX(2147483647,16,8,128)"
CONSTANT_BYTES = 5
MAX_K = 8
CONSTANT_BEATS = CONSTANTS // RATE

TYPE_TREE = 0
TYPE_CONSTANTS = 1

STATUS_OK = 0
STATUS_BAD_HEADER = 1
STATUS_TRUNCATED = 2
STATUS_NO_CONSTANTS = 3

LANE_MASK = (1 << 32) - 1
HEADER_BIT = 1 << 255


# arithmetic

def round_constants():
    stream = hashlib.shake_256(SEED).digest(CONSTANT_BYTES * CONSTANTS)
    return [int.from_bytes(stream[CONSTANT_BYTES * n:CONSTANT_BYTES * (n + 1)], "little") % P
            for n in range(CONSTANTS)]


def mds(state):
    return [sum(MDS_ROW[(j - i) % WIDTH] * state[j] for j in range(WIDTH)) % P
            for i in range(WIDTH)]


def permute(state, constants):
    state = [x % P for x in state]
    for r in range(ROUNDS):
        state = [pow(x, ALPHA, P) for x in state]
        state = [(x + constants[32 * r + e]) % P for e, x in enumerate(mds(state))]
        state = [pow(x, INV_EXPONENT, P) for x in state]
        state = [(x + constants[32 * r + 16 + e]) % P for e, x in enumerate(mds(state))]
    return state


def hash_leaf(lanes8, constants):
    return permute([x % P for x in lanes8] + PADDING, constants)[:RATE]


def hash_node(left8, right8, constants):
    return permute(list(left8) + list(right8), constants)[:RATE]


def tree(leaves, constants):
    size = len(leaves)
    if size == 0 or size & (size - 1):
        raise ValueError(f"tree of {size} leaves is not a power of two")
    levels = [[hash_leaf(leaf, constants) for leaf in leaves]]
    while len(levels[-1]) > 1:
        below = levels[-1]
        levels.append([hash_node(below[2 * i], below[2 * i + 1], constants)
                       for i in range(len(below) // 2)])
    return levels


def permutations(k):
    return (1 << (k + 1)) - 1


def reduce_lane(x):
    if x < 0 or x > LANE_MASK:
        raise ValueError(f"lane {x:#x} is not a 32-bit value")
    # 2^32 - 2 and 2^32 - 1 are at or above 2p, so one subtraction of p leaves them non-canonical
    return x % P, x >= P


# beats

def beat_from_lanes(lanes8):
    beat = 0
    for n, lane in enumerate(lanes8):
        if lane < 0 or lane > LANE_MASK:
            raise ValueError(f"lane {n} value {lane:#x} is not a 32-bit value")
        beat |= lane << (32 * n)
    return beat


def lanes_from_beat(beat):
    return [(beat >> (32 * n)) & LANE_MASK for n in range(RATE)]


def header(type, k, all_digests, tag, reserved=0):
    fields = HEADER_BIT | (type & 7) << 252 | (k & 15) << 248 | (all_digests & 1) << 247 | (tag & 0xFFFF)
    reserved_mask = ((1 << 247) - 1) & ~0xFFFF
    return fields | (reserved & reserved_mask)


def status_beat(type, k, all_digests, code, count, tag):
    return (HEADER_BIT | (type & 7) << 252 | (k & 15) << 248 | (all_digests & 1) << 247
            | (code & 15) << 240 | (count & 0xFFFF) << 32 | (tag & 0xFFFF))


def header_fields(beat):
    return {
        "type": (beat >> 252) & 7,
        "k": (beat >> 248) & 15,
        "all_digests": (beat >> 247) & 1,
        "tag": beat & 0xFFFF,
    }


def status_fields(beat):
    fields = header_fields(beat)
    fields["code"] = (beat >> 240) & 15
    fields["count"] = (beat >> 32) & 0xFFFF
    return fields


def is_header(beat):
    return bool(beat & HEADER_BIT)


# input stream

class Packet:
    def __init__(self, fields, length):
        self.type = fields["type"]
        self.k = fields["k"]
        self.all_digests = fields["all_digests"]
        self.tag = fields["tag"]
        self.length = length
        self.rows = []
        self.count = 0


class StreamModel:
    def __init__(self, constants=None, constants_valid=False):
        if constants is None:
            constants = round_constants() if constants_valid else [0] * CONSTANTS
        if len(constants) != CONSTANTS:
            raise ValueError(f"{len(constants)} constants given, {CONSTANTS} needed")
        self.constants = list(constants)
        self.constants_valid = constants_valid
        self.packet = None
        self.outputs = []

    def reset(self):
        self.constants_valid = False
        self.packet = None

    def feed(self, beat):
        if is_header(beat):
            self.take_header(beat)
        elif self.packet is not None:
            self.take_data(beat)

    def feed_all(self, beats):
        for beat in beats:
            self.feed(beat)
        return self.outputs

    def status(self, fields, code, count):
        self.outputs.append(status_beat(fields["type"], fields["k"], fields["all_digests"],
                                        code, count, fields["tag"]))

    def take_header(self, beat):
        if self.packet is not None:
            packet = self.packet
            self.packet = None
            self.outputs.append(status_beat(packet.type, packet.k, packet.all_digests,
                                            STATUS_TRUNCATED, packet.count, packet.tag))

        fields = header_fields(beat)
        if fields["type"] == TYPE_CONSTANTS:
            self.packet = Packet(fields, CONSTANT_BEATS)
        elif fields["type"] != TYPE_TREE or fields["k"] > MAX_K:
            self.status(fields, STATUS_BAD_HEADER, 0)
        elif not self.constants_valid:
            self.status(fields, STATUS_NO_CONSTANTS, 0)
        else:
            self.packet = Packet(fields, 1 << fields["k"])

    def take_data(self, beat):
        packet = self.packet
        row = []
        for lane in lanes_from_beat(beat):
            value, reduced = reduce_lane(lane)
            row.append(value)
            packet.count += reduced

        if packet.type == TYPE_CONSTANTS:
            index = len(packet.rows)
            if index == 0:
                self.constants_valid = False
            self.constants[RATE * index:RATE * (index + 1)] = row
            if index == CONSTANT_BEATS - 1:
                self.constants_valid = True
        packet.rows.append(row)

        if len(packet.rows) == packet.length:
            self.packet = None
            if packet.type == TYPE_TREE:
                levels = tree(packet.rows, self.constants)
                emitted = levels if packet.all_digests else levels[-1:]
                for level in emitted:
                    self.outputs.extend(beat_from_lanes(digest) for digest in level)
            self.outputs.append(status_beat(packet.type, packet.k, packet.all_digests,
                                            STATUS_OK, packet.count, packet.tag))


def stream(beats, constants_valid=False, constants=None):
    model = StreamModel(constants, constants_valid)
    model.feed_all(beats)
    return model.outputs, model.constants


# packet builders

def tree_packet(leaves, all_digests=1, tag=0):
    k = len(leaves).bit_length() - 1
    return [header(TYPE_TREE, k, all_digests, tag)] + [beat_from_lanes(leaf) for leaf in leaves]


def constant_packet(constants, tag=0):
    return [header(TYPE_CONSTANTS, 0, 0, tag)] + [beat_from_lanes(constants[RATE * b:RATE * (b + 1)])
                                                  for b in range(CONSTANT_BEATS)]
