#!/usr/bin/env python3
import pathlib
import random
import re
import sys

root = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(root / "model"))

import giewont_model as model

P = model.P
WIDTH = model.WIDTH
RATE = model.RATE
ELEMENT_BITS = 31


def package():
    text = (root / "rtl" / "giewont_pkg.sv").read_text()
    return {name: int(value) for name, value in re.findall(r"localparam int (\w+) = (\d+);", text)}


class Program:
    def __init__(self, cycles):
        self.slots = [dict() for _ in range(cycles)]

    def mul(self, cycle, a, b, dest):
        slot = self.slots[cycle]
        assert "mul" not in slot, f"two multiplies in cycle {cycle}"
        slot["mul"] = (a, b, dest)

    def gather(self, cycle, addr):
        self.slots[cycle]["gather"] = addr

    def row(self, cycle, index, constant, write=True, digest=False, passing=False):
        self.slots[cycle]["row"] = (index, passing, write, digest, constant)

    def load(self, cycle, half, elements):
        self.slots[cycle]["load"] = (half, elements)


def inverse_chain(program, start, e, depth):
    acc = WIDTH + e
    cube = 2 * WIDTH + e
    ops = []
    d = model.INV_EXPONENT
    if e < depth - 2 * WIDTH:
        ops += [(e, e, acc), (acc, e, cube)]
        running = cube
        b = 28
        while b >= 0:
            if b >= 1 and (d >> b) & 1 and (d >> (b - 1)) & 1:
                ops += [(running, running, acc), (acc, acc, acc), (acc, cube, acc)]
                b -= 2
            else:
                ops.append((running, running, acc))
                if (d >> b) & 1:
                    ops.append((acc, e, acc))
                b -= 1
            running = acc
        assert len(ops) == 39
    else:
        running = e
        for b in range(29, -1, -1):
            ops.append((running, running, acc))
            running = acc
            if (d >> b) & 1:
                ops.append((acc, e, acc))
        assert len(ops) == 45
    for k, (a, b, dest) in enumerate(ops):
        program.mul(start + 16 * k, a, b, dest)


def batch_program(state, constants, tile, latency):
    ml = latency["MUL_LATENCY"]
    gl = latency["GATHER_LATENCY"]
    rl = latency["ROW_LATENCY"]
    ll = latency["LOAD_LATENCY"]
    program = Program(6000)

    for half in range(2):
        program.load(2 * tile + half, half, state[RATE * half:RATE * (half + 1)])

    injection = 15 + ll
    for i in range(WIDTH):
        program.row(injection + i, i, 0, passing=True)

    a0 = injection + rl
    for r in range(model.ROUNDS):
        for e in range(WIDTH):
            program.mul(a0 + e, e, e, WIDTH + e)
            program.mul(a0 + 16 + e, WIDTH + e, WIDTH + e, WIDTH + e)
            program.mul(a0 + 32 + e, WIDTH + e, e, WIDTH + e)
        for e in range(WIDTH):
            program.gather(a0 + 32 + e + ml, WIDTH + e)
        for i in range(WIDTH):
            program.row(a0 + 47 + ml + gl + i, i, constants[32 * r + i])
        b0 = a0 + 47 + ml + gl + rl
        for e in range(WIDTH):
            inverse_chain(program, b0 + e, e, latency["RF_DEPTH"])
        for e in range(WIDTH):
            program.gather(b0 + 704 + e + ml, WIDTH + e)
        for i in range(WIDTH):
            cycle = b0 + 719 + ml + gl + i
            if r < model.ROUNDS - 1:
                program.row(cycle, i, constants[32 * r + 16 + i])
            elif i < RATE:
                program.row(cycle, i, constants[32 * r + 16 + i], write=False, digest=True)
        last = b0 + 719 + ml + gl + RATE - 1
        a0 = b0 + 719 + ml + gl + rl
    return program.slots[:last + 1]


# one line a cycle: load_valid, load_half, uop_valid, uop_code, uop_const, load_data
def encode(slot, rng):
    mul_en, mul_a, mul_b, mul_dest = 0, 0, 0, 0
    if "mul" in slot:
        mul_en = 1
        mul_a, mul_b, mul_dest = slot["mul"]
    gather_en, gather_addr = (1, slot["gather"]) if "gather" in slot else (0, 0)
    row_en, row_index, row_pass, row_write, row_digest, constant = 0, 0, 0, 0, 0, 0
    if "row" in slot:
        row_en = 1
        row_index, row_pass, row_write, row_digest, constant = slot["row"]
    fields = [(mul_en, 1), (mul_a, 6), (mul_b, 6), (mul_dest, 6), (gather_en, 1), (gather_addr, 6),
              (row_en, 1), (row_index, 4), (row_pass, 1), (row_write, 1), (row_digest, 1)]
    code = 0
    for value, bits in fields:
        code = code << bits | value
    uop_valid = int(mul_en or gather_en or row_en)
    load_valid, load_half = 0, rng.randrange(2)
    data = rng.getrandbits(RATE * ELEMENT_BITS)
    if "load" in slot:
        load_valid = 1
        load_half, elements = slot["load"]
        data = sum(x << (ELEMENT_BITS * i) for i, x in enumerate(elements))
    word = load_valid
    for value, bits in [(load_half, 1), (uop_valid, 1), (code, 34), (constant, ELEMENT_BITS),
                        (data, RATE * ELEMENT_BITS)]:
        word = word << bits | value
    return f"{word:080x}\n"


def main():
    out = pathlib.Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(1)
    latency = package()
    for setting in sys.argv[2:]:
        name, value = setting.split("=")
        latency[name] = int(value)

    # set 0 is the specification's, set 1 is random with the end values in it
    spec = model.round_constants()
    other = [rng.randrange(P) for _ in range(model.CONSTANTS)]
    other[:4] = [0, P - 1, 1, P - 1]
    constant_sets = [spec, other]

    leaf = [rng.randrange(P) for _ in range(RATE)] + model.PADDING
    states = [
        leaf,
        [rng.randrange(P) for _ in range(WIDTH)],
        [P - 1] * WIDTH,
        [0] * WIDTH,
        [rng.choice([0, 1, 2, P - 2, P - 1, 1 << 30]) for _ in range(WIDTH)],
        [rng.randrange(P) for _ in range(WIDTH)],
    ]

    lines = []
    lengths = []
    digests = []
    for batch, state in enumerate(states):
        constants = constant_sets[batch % 2]
        slots = batch_program(state, constants, batch % latency["TILES"], latency)
        lines += [encode(slot, rng) for slot in slots]
        lengths.append(len(slots))
        digests += model.permute(state, constants)[:RATE]

    (out / "program.hex").write_text("".join(lines))
    (out / "batches.txt").write_text(" ".join(str(n) for n in [len(states)] + lengths) + "\n")
    (out / "digests.hex").write_text("".join(f"{x:08x}\n" for x in digests))


if __name__ == "__main__":
    main()
