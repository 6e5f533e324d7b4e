#!/usr/bin/env python3
"""Vector files for the MAC array and solver testbenches, from model.solver."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.environ.get("MODEL_ROOT", os.getcwd()))

from model import solver  # noqa: E402

ROWS = 108


def hex_word(value, bits):
    return format(value & ((1 << bits) - 1), "0{}x".format((bits + 3) // 4))


def random_row(generator, scale, residual):
    jac = [generator.randint(-scale, scale) for _ in range(solver.PARAMS)]
    return jac, generator.randint(-residual, residual)


def mac_passes(generator):
    passes = []
    for scale, residual in [(3000, 300), (32767, 32767), (200, 20), (12000, 4000)]:
        passes.append([random_row(generator, scale, residual) for _ in range(ROWS)])
    passes.append([([-32768] * 6, -32768)] * ROWS)
    passes.append([([0] * 6, 0)] * ROWS)
    mixed = [([-32768, 32767, -32768, 32767, 1, -1], 32767)] * (ROWS // 2)
    mixed += [random_row(generator, 32768, 32768) for _ in range(ROWS - ROWS // 2)]
    passes.append([([max(-32768, min(32767, v)) for v in j], max(-32768, min(32767, r))) for j, r in mixed])
    return passes


def write_mac(directory, generator):
    passes = mac_passes(generator)
    rows = []
    expect = []
    for rows_of_pass in passes:
        for jac, res in rows_of_pass:
            gap = generator.choice([0, 0, 0, 1, 3])
            fields = "".join(hex_word(v, 16) for v in jac) + hex_word(res, 16)
            rows.append(hex_word(gap, 8) + fields)
        expect.extend(hex_word(v, 40) for v in solver.mac(rows_of_pass, 6))
    with open(os.path.join(directory, "mac_rows.hex"), "w") as handle:
        handle.write("\n".join(rows) + "\n")
    with open(os.path.join(directory, "mac_expect.hex"), "w") as handle:
        handle.write("\n".join(expect) + "\n")
    return len(passes)


def jacobian_system(generator, scale, residual, dependent=None, noise=0):
    rows = []
    for _ in range(ROWS):
        jac, res = random_row(generator, scale, residual)
        if dependent is not None:
            source, target = dependent
            jac[target] = max(-32768, min(32767, jac[source] + generator.randint(-noise, noise)))
        rows.append((jac, res))
    return solver.mac(rows, 6)


def conditioned_system(generator, condition):
    """A = Q diag(s) Q^T with the spread of s set by condition, g random, scaled to 40 bits."""
    import numpy as np
    state = np.random.default_rng(generator.randint(0, 1 << 30))
    q, _ = np.linalg.qr(state.normal(size=(6, 6)))
    spread = np.exp(np.linspace(0.0, np.log(condition), 6))
    matrix = q @ np.diag(spread) @ q.T
    magnitude = 2.0 ** generator.randint(18, 37) / matrix.diagonal().max()
    solution = state.normal(size=6) * generator.choice([0.001, 0.03, 0.5])
    gradient = matrix @ solution
    acc = [0] * solver.TERMS
    for i in range(6):
        for j in range(i, 6):
            acc[solver.matrix_index(i, j)] = int(round(matrix[i, j] * magnitude))
        acc[solver.gradient_index(i)] = int(round(gradient[i] * magnitude))
    return acc


def diagonal_system(values, gradient):
    acc = [0] * solver.TERMS
    for i, value in enumerate(values):
        acc[solver.matrix_index(i, i)] = value
        acc[solver.gradient_index(i)] = gradient[i]
    return acc


def solver_cases(generator):
    cases = []

    # random well-conditioned systems
    for _ in range(40):
        cases.append((conditioned_system(generator, generator.choice([2, 10, 100, 1000])), 0x100, 0x10))

    # normal equations of random Jacobians
    for scale, residual in [(3000, 200), (30000, 30000), (100, 5), (1000, 3000), (8000, 50)]:
        for _ in range(4):
            cases.append((jacobian_system(generator, scale, residual), 0x100, 0x10))

    # singular and near-singular
    for noise in [0, 0, 1, 4, 16, 64, 256]:
        source, target = generator.sample(range(6), 2)
        acc = jacobian_system(generator, 3000, 300, (source, target), noise)
        cases.append((acc, 0x100, 0x10))
        cases.append((acc, 0, 0x10))
        cases.append((acc, 0, 0))
    zero_column = jacobian_system(generator, 3000, 300)
    for j in range(6):
        zero_column[solver.matrix_index(2, j)] = 0
    zero_column[solver.gradient_index(2)] = 0
    cases.append((zero_column, 0, 0))
    cases.append((zero_column, 1, 0))

    # damping and threshold edges on a zero matrix, where every pivot is the damping
    empty = [0] * solver.TERMS
    gradient = list(empty)
    for i in range(6):
        gradient[solver.gradient_index(i)] = generator.randint(-5000, 5000)
    for damping, threshold in [(0, 0), (0x10, 0x10), (0x11, 0x10), (0xFFFF, 0xFFFF), (0xFFFF, 0xFFFE),
                               (1, 0), (0x100, 0x10)]:
        cases.append((empty, damping, threshold))
        cases.append((gradient, damping, threshold))

    # threshold edge on a diagonal system: pivot 5 is exactly 0x40 << 8 after scaling
    diagonal = diagonal_system([1 << 30] * 5 + [1 << 15], [1 << 20] * 6)
    for threshold in [0x3F, 0x40, 0x41]:
        cases.append((diagonal, 0, threshold))
    for damping in [0, 1, 0xFFFF]:
        cases.append((jacobian_system(generator, 3000, 300), damping, 0))
        cases.append((conditioned_system(generator, 100), damping, 0xFFFF))

    # large updates near the ends of the delta range, where the yaw conversion shows every bit
    for _ in range(8):
        cases.append((diagonal_system([1 << 30] * 6, [generator.randint(1 << 33, 3 << 34) * generator.choice([-1, 1])
                                                      for _ in range(6)]), 0, 0x10))

    # saturation and arbitrary words
    cases.append(([(1 << 39) - 1] * solver.TERMS, 0x100, 0x10))
    cases.append(([-(1 << 39)] * solver.TERMS, 0x100, 0x10))
    cases.append((diagonal_system([1] * 6, [(1 << 39) - 1] * 6), 0, 0))
    cases.append((diagonal_system([4] * 6, [-(1 << 39)] * 6), 0, 0))
    for _ in range(10):
        cases.append(([generator.randint(-(1 << 39), (1 << 39) - 1) for _ in range(solver.TERMS)],
                      generator.randint(0, 0xFFFF), generator.randint(0, 0xFF)))
    return cases


def write_solver(directory, generator):
    cases = solver_cases(generator)
    loads = []
    expect = []
    singular_count = 0
    for number, (acc, damping, threshold) in enumerate(cases):
        order = list(range(solver.TERMS))
        if number % 5 == 4:
            generator.shuffle(order)
        for index in order:
            loads.append(hex_word(index, 8) + hex_word(acc[index], 40))
        loads.append(hex_word(damping, 16) + hex_word(threshold, 16))
        delta, singular = solver.solve(acc, damping, threshold)
        singular_count += singular
        expect.append("".join(hex_word(v, 24) for v in delta) + hex_word(int(singular), 4))
    with open(os.path.join(directory, "solver_loads.hex"), "w") as handle:
        handle.write("\n".join(loads) + "\n")
    with open(os.path.join(directory, "solver_expect.hex"), "w") as handle:
        handle.write("\n".join(expect) + "\n")
    return len(cases), singular_count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    generator = random.Random(args.seed)
    passes = write_mac(args.out, generator)
    cases, singular = write_solver(args.out, generator)
    print("{} MAC passes, {} solver cases ({} singular)".format(passes, cases, singular))


if __name__ == "__main__":
    main()
