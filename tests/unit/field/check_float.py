"""Compare the fixed-point field model with the floating-point physics.

The field is checked directly and the Jacobian against central differences of
field_float.  Errors are relative to the largest magnitude of each quantity over
the run.  Run from the repository root: python3 -m tests.unit.field.check_float
"""

import math
import random
import sys

from model import field as fm
from model.gen_decay_table import table as decay_table

# z, roll and pitch go through the decay slope, which is flat over each table step
LIMITS = dict(field=0.002, x=0.005, y=0.005, z=0.025, yaw=0.005, roll=0.025, pitch=0.025)
STEPS = (1e-4, 1e-4, 1e-4, 1e-4, 1e-4, 1e-4)


def random_coef(rng):
    frequency = int(16384 * rng.uniform(0.95, 1.05))
    first = [rng.choice((-1, 1)) * rng.randint(6000, 14000) for _ in range(3)]
    third = [rng.choice((-1, 1)) * rng.randint(300, 1500) for _ in range(3)]
    word0 = sum((a & 0xFFFF) << (16 * i) for i, a in enumerate(first)) | (frequency << 48)
    word1 = sum((a & 0xFFFF) << (16 * i) for i, a in enumerate(third))
    word2 = rng.randrange(1 << 16) | (rng.randrange(1 << 16) << 16)
    return [word0, word1, word2, 0]


def random_pose(rng):
    return [
        rng.randrange(2 << 16, 9 << 16),
        rng.randrange(2 << 16, 9 << 16),
        rng.randrange(int(0.4 * 65536), int(1.2 * 65536)),
        rng.randrange(1 << 24),
        int(rng.uniform(-0.02, 0.02) * 65536) & 0xFFFFFF,
        int(rng.uniform(-0.02, 0.02) * 65536) & 0xFFFFFF,
    ]


def central_difference(coef, pose, sx, sy, index):
    step = STEPS[index]
    high = list(pose)
    low = list(pose)
    high[index] += step
    low[index] -= step
    plus = fm.field_float(coef, high, sx, sy)
    minus = fm.field_float(coef, low, sx, sy)
    return [(a - b) / (2 * step) for a, b in zip(plus, minus)]


def run(count, seed):
    rng = random.Random(seed)
    table = decay_table()
    field_error = [0.0, 0.0]
    jacobian_error = [[0.0, 0.0] for _ in range(6)]
    for _ in range(count):
        coef = random_coef(rng)
        pose = random_pose(rng)
        dx = rng.randint(-3 * 4096, 3 * 4096)
        dy = rng.randint(-3 * 4096, 3 * 4096)
        sensor = dict(dx=dx, dy=dy, meas=[0, 0, 0], zero=False)
        rows = fm.field_rows(dict(coef=coef, pose=pose), sensor, [None] * 3, table)
        pose_float = list(fm.pose_to_float(pose))
        sx = pose_float[0] + dx / 4096
        sy = pose_float[1] + dy / 4096
        reference = fm.field_float(coef, pose_float, sx, sy)
        for axis in range(3):
            error = abs(-rows[axis][1] - reference[axis])
            field_error[0] = max(field_error[0], error)
            field_error[1] = max(field_error[1], abs(reference[axis]))
        for index in range(6):
            slope = central_difference(coef, pose_float, sx, sy, index)
            for axis in range(3):
                error = abs(rows[axis][0][index] * 16 - slope[axis])
                jacobian_error[index][0] = max(jacobian_error[index][0], error)
                jacobian_error[index][1] = max(jacobian_error[index][1], abs(slope[axis]))
    return field_error, jacobian_error


def main():
    count = int(sys.argv[1]) if len(sys.argv) > 1 else 2000
    field_error, jacobian_error = run(count, 11)
    names = ("x", "y", "z", "yaw", "roll", "pitch")
    failed = False
    relative = field_error[0] / field_error[1]
    print(f"field: max error {field_error[0]:.2f} LSB, full scale {field_error[1]:.0f} LSB, relative {relative:.2e}")
    failed |= relative > LIMITS["field"]
    for name, (error, scale) in zip(names, jacobian_error):
        relative = error / scale
        print(f"J {name:5s}: max error {error:.1f} LSB per unit, full scale {scale:.0f}, relative {relative:.2e}")
        failed |= relative > LIMITS[name]
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
