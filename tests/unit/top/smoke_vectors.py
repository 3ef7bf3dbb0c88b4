#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import giewont_model as model


def random_leaf(rng):
    lanes = [rng.randrange(model.P) for _ in range(model.RATE)]
    # lanes at or above p in lanes 0 to 6, the top two values included
    if rng.random() < 0.3:
        lanes[rng.randrange(7)] = rng.choice([model.P, model.P + 1, (1 << 32) - 2, (1 << 32) - 1])
    return lanes


def tree(rng, k, all_digests, tag):
    return model.tree_packet([random_leaf(rng) for _ in range(1 << k)], all_digests, tag)


def build(case, count, rng):
    constants = model.round_constants()
    beats = []
    trees = []
    if case == "smoke":
        beats += tree(rng, 2, 1, 0x100)
        beats += model.constant_packet(constants, 0x200)
        for tag, (k, all_digests) in enumerate([(0, 1), (2, 1), (8, 1), (2, 0), (0, 0)]):
            beats += tree(rng, k, all_digests, tag)
            trees.append(k)
    elif case == "errors":
        rng_leaf = lambda: model.beat_from_lanes(random_leaf(rng))
        beats += [model.header(5, 0, 1, 0x300)] + [rng_leaf() for _ in range(3)]
        beats += [model.header(model.TYPE_TREE, 9, 1, 0x301)] + [rng_leaf() for _ in range(4)]
        beats += model.constant_packet(constants, 0x302)[:10]
        beats += tree(rng, 1, 1, 0x303)
        beats += model.constant_packet(constants, 0x304)
        beats += tree(rng, 2, 1, 0x305)[:3]
        beats += tree(rng, 3, 0, 0x306)
        trees.append(3)
        beats += model.constant_packet(constants, 0x307)[:5]
        beats += [model.header(model.TYPE_TREE, 0, 1, 0x308), rng_leaf()]
        beats += model.constant_packet(constants, 0x309)
        beats += tree(rng, 1, 1, 0x30a)
        trees.append(1)
    else:
        k = {"stream256": 8, "stream4": 2, "stream1": 0}[case]
        beats += model.constant_packet(constants, 0x200)
        for tag in range(count):
            beats += tree(rng, k, 1, tag)
            trees.append(k)
    outputs, _ = model.stream(beats)
    permutations = sum(model.permutations(k) for k in trees)
    return beats, outputs, permutations


def main():
    parser = argparse.ArgumentParser(description="Input and expected output beats for the top smoke bench.")
    parser.add_argument("case", choices=["smoke", "errors", "stream256", "stream4", "stream1"])
    parser.add_argument("out", type=Path, help="folder for input.hex, expected.hex and counts.txt")
    parser.add_argument("--trees", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    beats, outputs, permutations = build(arguments.case, arguments.trees, random.Random(arguments.seed))
    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "input.hex").write_text("".join(f"{beat:064x}\n" for beat in beats))
    (arguments.out / "expected.hex").write_text("".join(f"{beat:064x}\n" for beat in outputs))
    (arguments.out / "counts.txt").write_text(f"+beats={len(beats)} +outputs={len(outputs)} +permutations={permutations}\n")
    print(f"{arguments.case}: {len(beats)} input beats, {len(outputs)} output beats, {permutations} permutations")


if __name__ == "__main__":
    main()
