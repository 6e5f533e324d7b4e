"""Stimulus and expected rows for the olv_field_model unit testbench.

Every line carries the cycle at which the bench applies or expects it, so the
bench checks the latency and the row spacing as well as every value.
python3 -m tests.unit.field.gen_vectors OUT MAC_COLUMNS SEED [default|random]
"""

import random
import sys

from model import field as fm
from model.engine import LANES, lane_slot
from model.gen_decay_table import table as default_decay

MOVERS = 64
SENSORS_PER_PASS = 36


def signed16(rng):
    return rng.randint(-32768, 32767)


def coefficient_words(rng, mover):
    extreme = mover % 8 == 7
    if extreme:
        frequency = rng.choice((0, 1, 65535, 32768))
        first = [rng.choice((-32768, 32767, signed16(rng))) for _ in range(3)]
        third = [rng.choice((-32768, 32767, signed16(rng))) for _ in range(3)]
    else:
        frequency = int(16384 * rng.uniform(0.9, 1.1))
        first = [rng.choice((-1, 1)) * rng.randint(2000, 16000) for _ in range(3)]
        third = [rng.choice((-1, 1)) * rng.randint(0, 2000) for _ in range(3)]
    word0 = sum((a & 0xFFFF) << (16 * i) for i, a in enumerate(first)) | (frequency << 48)
    word1 = sum((a & 0xFFFF) << (16 * i) for i, a in enumerate(third))
    word2 = rng.randrange(1 << 16) | (rng.randrange(1 << 16) << 16)
    return [word0, word1, word2, 0]


def random_decay(rng):
    words = []
    for _ in range(256):
        value = rng.choice((32767, -32768, rng.randint(0, 32767), signed16(rng)))
        slope = rng.choice((32767, -32768, rng.randint(-2000, 0), signed16(rng)))
        words.append(((value & 0xFFFF) << 16) | (slope & 0xFFFF))
    return words


def random_pose(rng, extreme):
    word = lambda value: value & 0xFFFFFF
    if extreme:
        z = rng.choice((-(1 << 23), -1, 0, 1 << 17, (1 << 17) - 1, (1 << 23) - 1, rng.randrange(1 << 24)))
        yaw = rng.choice((0, 1 << 22, 2 << 22, 3 << 22, (1 << 24) - 1, 127, 128, rng.randrange(1 << 24)))
        roll = rng.choice((-(1 << 23), (1 << 23) - 1, 1 << 15, -(1 << 15), rng.randrange(1 << 24)))
        pitch = rng.choice((-(1 << 23), (1 << 23) - 1, (1 << 15) - 1, -(1 << 15) - 1, rng.randrange(1 << 24)))
    else:
        z = int(rng.uniform(0.2, 1.5) * 65536)
        yaw = rng.randrange(1 << 24)
        roll = int(rng.uniform(-0.05, 0.05) * 65536)
        pitch = int(rng.uniform(-0.05, 0.05) * 65536)
    x = rng.randrange(1 << 24)
    y = rng.randrange(1 << 24)
    return [word(x), word(y), word(z), word(yaw), word(roll), word(pitch)]


def random_offset(rng, extreme):
    if extreme and rng.random() < 0.3:
        return rng.choice((-32768, 32767, 0, -1))
    return rng.randint(-4 * 4096, 4 * 4096)


class Run:
    def __init__(self, mac_columns, seed, decay_kind):
        self.rng = random.Random(seed)
        self.timing = fm.timing(mac_columns)
        self.lines = []
        self.expected = []
        self.cycle = 10
        self.coef = [coefficient_words(self.rng, mover) for mover in range(MOVERS)]
        self.decay = default_decay() if decay_kind == "default" else random_decay(self.rng)
        for address in range(256):
            self.lines.append(f"D {address} {self.decay[address]:08x}")
            word = self.coef[address // 4][address % 4]
            self.lines.append(f"C {address} {word:016x}")

    def run_pass(self, extreme, clear_at=None):
        rng = self.rng
        primary_slot = rng.randrange(4)
        mover = rng.randrange(MOVERS)
        pose = random_pose(rng, extreme)
        slot_movers = [rng.randrange(MOVERS) for _ in range(4)]
        slot_poses = [random_pose(rng, extreme and rng.random() < 0.5) for _ in range(4)]
        fields = [primary_slot, mover, pose[2], pose[3], pose[4], pose[5]] + slot_movers
        for slot_pose in slot_poses:
            fields += slot_pose
        self.lines.append(f"P {self.cycle} " + " ".join(str(value) for value in fields))
        primary = dict(coef=self.coef[mover], pose=pose)
        cycle = self.cycle + self.timing["setup"] + rng.choice((0, 0, 0, 1, 5))
        last = cycle
        for _ in range(SENSORS_PER_PASS):
            if clear_at is not None and cycle >= clear_at - 1:
                break
            dx = random_offset(rng, extreme)
            dy = random_offset(rng, extreme)
            meas = [signed16(rng) if extreme else rng.randint(-3000, 3000) for _ in range(3)]
            zero = rng.random() < 0.08
            sensor = dict(dx=dx, dy=dy, meas=meas, zero=zero)
            values = [dx, dy] + meas + [int(zero)]
            others = []
            for lane in range(LANES):
                other_valid = rng.random() < 0.5
                other_dx = random_offset(rng, extreme)
                other_dy = random_offset(rng, extreme)
                values += [int(other_valid), other_dx, other_dy]
                slot = lane_slot(lane, primary_slot)
                others.append(dict(coef=self.coef[slot_movers[slot]], pose=slot_poses[slot], dx=other_dx, dy=other_dy)
                              if other_valid else None)
            rows = fm.field_rows(primary, sensor, others, self.decay)
            self.lines.append(f"S {cycle} " + " ".join(str(value) for value in values))
            first = cycle + self.timing["latency"]
            for axis, (jacobian, residual) in enumerate(rows):
                row_cycle = first + axis * self.timing["row_cycles"]
                if clear_at is None or row_cycle <= clear_at:
                    self.expected.append((row_cycle, jacobian, residual))
            last = cycle
            cycle += self.timing["period"]
        if clear_at is not None:
            self.lines.append(f"X {clear_at}")
            self.cycle = clear_at + 4
        else:
            self.cycle = last + self.timing["latency"] + 2 * self.timing["row_cycles"] + rng.randint(1, 4)

    def write(self, path):
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")
            handle.write(f"F {self.cycle + 20}\n")
        with open(path + ".rows", "w") as handle:
            for cycle, jacobian, residual in sorted(self.expected):
                handle.write(f"{cycle} " + " ".join(str(value) for value in jacobian) + f" {residual}\n")


def main():
    path, mac_columns, seed = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
    decay_kind = sys.argv[4] if len(sys.argv) > 4 else "default"
    run = Run(mac_columns, seed, decay_kind)
    for index in range(6):
        run.run_pass(extreme=index % 3 == 2)

    # soft clear with sensors in flight, then clean passes
    timing = run.timing
    run.run_pass(extreme=False, clear_at=run.cycle + timing["setup"] + 5 * timing["period"] + timing["latency"] // 2)
    run.run_pass(extreme=False)
    run.run_pass(extreme=True)
    run.write(path)
    print(f"{len(run.expected)} rows, latency {timing['latency']}, last cycle {run.cycle}")


if __name__ == "__main__":
    main()
