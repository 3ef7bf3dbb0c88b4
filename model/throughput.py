#!/usr/bin/env python3
import argparse
import heapq
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

TILES = 8
WIDTH = 16
RATE = 8
ROUNDS = 7
POWER_SLOTS = 3
CHAIN_SLOTS = 45
LOAD_CYCLES = 16
SLOTS = 32
SLOT_ROWS = 8
JOB_ENTRIES = 16
CONSTANT_BEATS = 28
MAX_K = 8

# collector return stage plus eight serial row writes into one digest buffer
ALLOWANCE = {"load": LOAD_CYCLES, "broadcast": 3, "sram": 2, "digest": 8, "collector": 9}

# cycles until a written leaf or a released block is seen by the scheduler
LEAF_WRITE = 2
RELEASE_DELAY = 2

# a batch with fewer than eight nodes waits this long for leaves still streaming in
HOLD_CYCLES = 32

# a scan of the 16 job entries with its three read stages, and the registered launch
SCAN_CYCLES = 21

# the next batch launches two cycles after the collector writes the last digest row
RESTART_CYCLES = 2

# the trim sweep reaches a job entry within 16 cycles and frees its rows three cycles later
TRIM_CYCLES = 11

# status beats of the trees that finish in one batch leave within a few hundred cycles, and batches
# end about 5,500 cycles apart, so a longer gap between two status beats separates two bursts
BURST_GAP = 2048

STREAMS = [
    ("1 leaf", [0], 320),
    ("2 leaves", [1], 160),
    ("4 leaves", [2], 80),
    ("8 leaves", [3], 48),
    ("16 leaves", [4], 24),
    ("32 leaves", [5], 8),
    ("64 leaves", [6], 6),
    ("128 leaves", [7], 4),
    ("256 leaves", [8], 3),
    ("256 and 4 alternating", [8, 2], 3),
    ("128 and 1 alternating", [7, 0], 4),
]

CASES = [
    ("row reuse with 4-leaf trees", [2], 80, {"reuse_from": 0}),
    ("1-leaf trees with 8 job entries", [0], 320, {"entries": 8}),
    ("256 and 4 alternating, no early release", [8, 2], 3, {"trim": False}),
    ("256 leaves, no hold for leaves", [8], 3, {"hold": False}),
]


# batch length

def read_package(path):
    text = Path(path).read_text()
    values = {name: int(value)
              for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text)}
    needed = ["MUL_LATENCY", "GATHER_LATENCY", "ROW_LATENCY", "LOAD_LATENCY", "RF_DEPTH"]
    missing = [name for name in needed if name not in values]
    if missing:
        raise SystemExit(f"{path}: no localparam {', '.join(missing)}")
    return values


def program_cycles(package):
    mul = package["MUL_LATENCY"]
    gather = package["GATHER_LATENCY"]
    row = package["ROW_LATENCY"]
    load = package["LOAD_LATENCY"]
    depth = package["RF_DEPTH"]
    if not 34 <= depth <= 48:
        raise SystemExit(f"RF_DEPTH {depth} is outside 34 to 48")
    if mul > WIDTH:
        raise SystemExit(f"MUL_LATENCY {mul} is longer than the {WIDTH}-cycle element loop")

    last_load = LOAD_CYCLES - 1
    power_end = POWER_SLOTS * WIDTH - 1
    chain_end = CHAIN_SLOTS * WIDTH - 1
    round_start = last_load + load + row
    for r in range(ROUNDS):
        chain_start = round_start + power_end + mul + gather + row
        second_rows = chain_start + chain_end + mul + gather
        round_start = second_rows + row
    last_digest_row = second_rows + RATE - 1
    return last_digest_row - last_load


# scheduler and memories

class Packet:
    def __init__(self, kind, k=0, all_digests=1):
        self.kind = kind
        self.k = k
        self.all_digests = all_digests
        self.done = None


class Tree(Packet):
    def __init__(self, k, all_digests, base, size):
        super().__init__("tree", k, all_digests)
        self.base = base
        self.size = size
        self.leaves = 0
        self.taken = [0] * (k + 1)
        self.complete = [0] * (k + 1)
        self.available = [0] * (k + 1)
        self.emitted = [0] * (k + 1)
        self.trimmed = False
        levels = range(k + 1) if all_digests else [k]
        self.beats = [(j, i) for j in levels for i in range(self.nodes(j))]
        self.next_beat = 0

    def nodes(self, level):
        return 1 << (self.k - level)

    def hashed(self):
        return self.complete[self.k] == 1


class Scheduler:
    def __init__(self, batch, entries=JOB_ENTRIES, reuse_from=5, trim=True, hold=True,
                 scan=SCAN_CYCLES, restart=RESTART_CYCLES, trim_delay=TRIM_CYCLES):
        self.batch = batch
        self.hold = hold
        self.scan = scan
        self.restart = restart
        self.trim_delay = trim_delay
        self.entries = entries
        self.reuse_from = reuse_from
        self.trim = trim
        self.slots = [None] * SLOTS
        self.events = []
        self.sequence = 0
        self.in_flight = []
        self.outputs = []
        self.batches = []

    def block_slots(self, k):
        rows = 1 << k if k >= self.reuse_from else 1 << (k + 1)
        return max(1, rows // SLOT_ROWS)

    def allocate(self, size):
        for base in range(0, SLOTS, size):
            if all(owner is None for owner in self.slots[base:base + size]):
                return base
        return None

    def post(self, time, action, *arguments):
        self.sequence += 1
        heapq.heappush(self.events, (time, self.sequence, action, arguments))

    def gated(self, tree, level):
        return (tree.k >= self.reuse_from and tree.all_digests and level >= 2
                and tree.emitted[level - 2] < tree.nodes(level - 2))

    def try_trim(self, tree, t):
        if not self.trim or tree.trimmed or tree.k < 5:
            return
        if tree.complete[5] < tree.nodes(5):
            return
        if tree.all_digests and tree.emitted[4] < tree.nodes(4):
            return
        tree.trimmed = True
        self.post(t + self.trim_delay, "trim", tree)

    def free_trimmed(self, tree):
        for slot in range(tree.base, tree.base + tree.size):
            if (slot - tree.base) % 4 and self.slots[slot] is tree:
                self.slots[slot] = None

    def release(self, packet):
        self.in_flight.remove(packet)
        if packet.kind == "tree":
            for slot in range(packet.base, packet.base + packet.size):
                if self.slots[slot] is packet:
                    self.slots[slot] = None

    def pick(self, commit=True):
        chosen = []
        for tree in self.in_flight:
            if tree.kind != "tree":
                continue
            level = next((j for j in range(tree.k + 1) if tree.taken[j] < tree.nodes(j)), None)
            if level is None:
                continue
            if level == 0:
                limit = tree.leaves
            elif tree.complete[level - 1] < tree.nodes(level - 1) or self.gated(tree, level):
                continue
            else:
                limit = tree.nodes(level)
            taken = tree.taken[level]
            while taken < limit and len(chosen) < TILES:
                taken += 1
                chosen.append((tree, level))
            if commit:
                tree.taken[level] = taken
            if len(chosen) == TILES:
                break
        return chosen

    def run(self, stream):
        packets = []
        for kind, k, all_digests in stream:
            beats = CONSTANT_BEATS if kind == "constants" else 1 << k
            packets.append((kind, k, all_digests, beats))

        t = 0
        source = 0
        beat = 0
        current = None
        batch_end = None
        batch_nodes = []
        statuses = []
        ready_since = None
        first_header = None
        restart_at = 0
        changed = None

        while True:
            moved = False

            while self.events and self.events[0][0] <= t:
                _, _, action, arguments = heapq.heappop(self.events)
                packet = arguments[0]
                if action == "leaf":
                    packet.leaves += 1
                    changed = t
                elif action == "available":
                    packet.available[arguments[1]] += 1
                elif action == "emitted":
                    packet.emitted[arguments[1]] += 1
                    self.try_trim(packet, t)
                elif action == "release":
                    self.release(packet)
                elif action == "trim":
                    self.free_trimmed(packet)

            # batch end
            if batch_end == t:
                for tree, level in batch_nodes:
                    tree.complete[level] += 1
                    self.post(t + 1, "available", tree, level)
                    if level == tree.k:
                        tree.done = t
                for tree in {id(tree): tree for tree, _ in batch_nodes}.values():
                    self.try_trim(tree, t)
                batch_end = None
                restart_at = t + self.restart

            # output path
            if self.outputs:
                packet = self.outputs[0]
                if packet.kind == "tree" and packet.next_beat < len(packet.beats):
                    level, index = packet.beats[packet.next_beat]
                    if packet.available[level] > index:
                        packet.next_beat += 1
                        self.post(t + 1, "emitted", packet, level)
                        moved = True
                elif packet.done is not None and packet.done < t:
                    self.outputs.pop(0)
                    self.post(t + RELEASE_DELAY, "release", packet)
                    if packet.kind == "tree":
                        statuses.append((t + 1, (1 << (packet.k + 1)) - 1))
                    moved = True

            # input stream
            if source < len(packets):
                kind, k, all_digests, beats = packets[source]
                if beat == 0:
                    current = self.accept_header(kind, k, all_digests)
                    if current is not None:
                        if kind == "tree" and first_header is None:
                            first_header = t
                        beat = 1
                        moved = True
                elif kind == "tree" or not any(p.kind == "tree" and not p.hashed() for p in self.in_flight):
                    if kind == "tree":
                        self.post(t + LEAF_WRITE, "leaf", current)
                    elif beat == beats:
                        current.done = t + 1
                    beat += 1
                    moved = True
                if beat > beats:
                    if kind == "tree":
                        changed = t
                    source += 1
                    beat = 0

            # batch start, held while a part-full batch can still gain leaves
            if batch_end is None and t >= restart_at:
                ready = len(self.pick(commit=False))
                if ready == 0:
                    ready_since = None
                else:
                    if ready_since is None:
                        ready_since = t
                    receiving = (self.hold and source < len(packets) and beat > 0
                                 and packets[source][0] == "tree")

                    # a part-full batch starts only on a scan begun after the last leaf write or packet
                    # close, which carries the hold over the cycle between two tree packets
                    settled = not self.hold or changed is None or t - changed >= self.scan
                    if ready == TILES or (settled and (not receiving or t - ready_since >= HOLD_CYCLES)):
                        batch_nodes = self.pick()
                        batch_end = t + self.batch
                        self.batches.append(len(batch_nodes))
                        ready_since = None
                    else:
                        moved = True

            if source == len(packets) and not self.outputs and not self.in_flight:
                break
            if moved:
                t += 1
                continue
            wake = [time for time in (batch_end, self.events[0][0] if self.events else None) if time is not None]
            if batch_end is None and restart_at > t:
                wake.append(restart_at)
            if not wake:
                raise RuntimeError(f"no progress at cycle {t}")
            t = max(t + 1, min(wake))

        cycles, permutations = steady_window(statuses)
        every = sum(permutations for _, permutations in statuses)
        return {
            "cycles": cycles,
            "permutations": permutations,
            "per_permutation": cycles / permutations,
            "whole_run": (statuses[-1][0] - first_header) / every,
            "batches": len(self.batches),
            "nodes_per_batch": sum(self.batches) / len(self.batches),
        }

    def accept_header(self, kind, k, all_digests):
        if len(self.in_flight) >= self.entries:
            return None
        if kind == "tree":
            size = self.block_slots(k)
            base = self.allocate(size)
            if base is None:
                return None
            packet = Tree(k, all_digests, base, size)
            for slot in range(base, base + size):
                self.slots[slot] = packet
        else:
            packet = Packet(kind)
        self.in_flight.append(packet)
        self.outputs.append(packet)
        return packet


# the trees that finish in the first tree's batch were hashed before the window opens, so the window
# opens at the last status beat of that burst and leaves their permutations out
def steady_window(statuses, gap=BURST_GAP):
    if len(statuses) < 2:
        raise SystemExit("a steady-state figure needs at least two trees")
    opening = 0
    while opening + 1 < len(statuses) and statuses[opening + 1][0] - statuses[opening][0] <= gap:
        opening += 1
    if opening + 1 == len(statuses):
        raise SystemExit("every tree finishes in the first burst, so there is no steady-state window")
    cycles = statuses[-1][0] - statuses[opening][0]
    return cycles, sum(permutations for _, permutations in statuses[opening + 1:])


def make_stream(pattern, repeats, all_digests, constants):
    stream = [("constants", 0, 0)] if constants else []
    for _ in range(repeats):
        stream.extend(("tree", k, all_digests) for k in pattern)
    return stream


def parse_stream(text):
    sizes, _, repeats = text.partition("*")
    pattern = []
    for size in sizes.split(","):
        leaves = int(size)
        if leaves < 1 or leaves & (leaves - 1) or leaves > 1 << MAX_K:
            raise argparse.ArgumentTypeError(f"{leaves} leaves is not a power of two up to {1 << MAX_K}")
        pattern.append(leaves.bit_length() - 1)
    return (f"{sizes.replace(',', ' and ')} leaves", pattern, int(repeats or 1))


def measure(batch, pattern, repeats, all_digests=1, constants=True, **policy):
    return Scheduler(batch, **policy).run(make_stream(pattern, repeats, all_digests, constants))


def shortest_run(batch, pattern, limit, longest, constants):
    over = [n for n in range(1, longest + 1)
            if round(measure(batch, pattern, n, 1, constants)["per_permutation"]) > limit]
    if not over:
        return str(len(pattern))
    return "none" if over[-1] == longest else str((over[-1] + 1) * len(pattern))


def read_limit(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    for goal in limits.get("goal", []):
        if goal.get("figure") == "bench_max_cycles_per_permutation":
            return goal["max"]
    raise SystemExit(f"{path}: no goal bench_max_cycles_per_permutation")


def main():
    parser = argparse.ArgumentParser(description="Batch-level throughput of the Giewont-MTB scheduler.")
    parser.add_argument("--package", default=ROOT / "rtl" / "giewont_pkg.sv")
    parser.add_argument("--limits", default=ROOT / "signoff" / "giewont_mtb.limits.toml")
    parser.add_argument("--allowance", type=int, default=sum(ALLOWANCE.values()),
                        help="cycles added to the micro-op program for loads, SRAM reads, broadcast, "
                             f"digest return and collector (default {sum(ALLOWANCE.values())})")
    parser.add_argument("--stream", type=parse_stream, action="append",
                        help="a stream such as 256*3 or 128,1*4 in place of the standard set")
    parser.add_argument("--no-constants", action="store_true",
                        help="start the stream with a tree header instead of a constant packet")
    parser.add_argument("--no-cases", action="store_true", help="leave out the review cases")
    parser.add_argument("--shortest", action="store_true",
                        help="add the fewest trees from which every longer run is within the limit (slow)")
    arguments = parser.parse_args()

    package = read_package(arguments.package)
    program = program_cycles(package)
    batch = program + arguments.allowance
    limit = read_limit(arguments.limits)
    constants = not arguments.no_constants
    latencies = ", ".join(f"{name} {package[name]}" for name in
                          ("MUL_LATENCY", "GATHER_LATENCY", "ROW_LATENCY", "LOAD_LATENCY", "RF_DEPTH"))
    print(f"{latencies}")
    print(f"batch {batch} cycles: program {program} from the last load cycle, allowance {arguments.allowance}")
    print(f"batches start {batch + RESTART_CYCLES} cycles apart, {(batch + RESTART_CYCLES) / TILES:.1f} cycles per "
          "permutation with eight nodes in every batch")
    print()

    over = []
    print(f"{'stream':<24}{'trees':>6}{'perms':>7}{'batches':>9}{'nodes':>7}{'all':>6}{'root':>6}{'whole':>7}"
          + (f"{'shortest':>10}" if arguments.shortest else ""))
    for name, pattern, repeats in arguments.stream or STREAMS:
        every = measure(batch, pattern, repeats, 1, constants)
        root = measure(batch, pattern, repeats, 0, constants)
        figures = [round(every["per_permutation"]), round(root["per_permutation"])]
        print(f"{name:<24}{repeats * len(pattern):>6}{every['permutations']:>7}{every['batches']:>9}"
              f"{every['nodes_per_batch']:>7.2f}{figures[0]:>6}{figures[1]:>6}{round(every['whole_run']):>7}", end="")
        if arguments.shortest:
            print(f"{shortest_run(batch, pattern, limit, 2 * repeats, constants):>10}", end="")
        print()
        over.extend(f"{name} ({'all digests' if n == 0 else 'root only'}) {figure}"
                    for n, figure in enumerate(figures) if figure > limit)

    if not arguments.no_cases and not arguments.stream:
        print()
        print(f"{'case':<44}{'earlier':>8}{'now':>6}")
        for name, pattern, repeats, earlier in CASES:
            before = measure(batch, pattern, repeats, 1, constants, **earlier)
            after = measure(batch, pattern, repeats, 1, constants)
            print(f"{name:<44}{round(before['per_permutation']):>8}{round(after['per_permutation']):>6}")

    print()
    if over:
        print(f"over the specification's {limit} cycles per permutation: " + ", ".join(over))
        return 1
    print(f"every figure is within the specification's {limit} cycles per permutation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
