#!/usr/bin/env python3
"""Compare model.solver.solve() with a floating-point solution of (A + lambda I) x = g.

Every component must be within 2^-11 + kappa * 2^-16 * max|x| of the reference, in raw solution
units (1/16 of the pose unit), where kappa is the condition number of the damped matrix.
"""

import os
import random
import sys

import numpy as np

sys.path.insert(0, os.environ.get("MODEL_ROOT", os.getcwd()))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from model import solver  # noqa: E402
import gen_vectors  # noqa: E402


def damped_matrix(acc, damping):
    position = solver.block_exponent(acc)
    matrix = np.array([[float(solver.wrap(acc[solver.matrix_index(i, j)], 40)) for j in range(6)]
                       for i in range(6)])
    return matrix + damping * 2.0 ** (position - solver.DAMPING_POINT) * np.eye(6)


def main():
    generator = random.Random(11)
    scale = np.array([2.0 ** 12] * 6)
    scale[solver.YAW] = 2.0 ** 20 / (2 * np.pi)
    systems = []
    for condition in [2, 10, 100, 1000, 10000]:
        systems += [gen_vectors.conditioned_system(generator, condition) for _ in range(100)]
    for size, residual in [(3000, 200), (30000, 30000), (100, 5), (1000, 3000), (8000, 50)]:
        systems += [gen_vectors.jacobian_system(generator, size, residual) for _ in range(20)]

    failures = 0
    worst = 0.0
    for acc in systems:
        damping = 0x100
        delta, singular = solver.solve(acc, damping, 0x10)
        if singular:
            continue
        reference = solver.reference_solve(acc, damping) / scale
        kappa = np.linalg.cond(damped_matrix(acc, damping))
        bound = 2.0 ** -11 + kappa * 2.0 ** -16 * np.max(np.abs(reference))
        error = np.max(np.abs(np.array(delta) / scale - reference))
        worst = max(worst, error / bound)
        if error > bound:
            failures += 1
            print("FAIL kappa {:.0f}: error {:.3g} above bound {:.3g}".format(kappa, error, bound))

    print("{} systems, worst error {:.2f} of the bound".format(len(systems), worst))
    if failures:
        print("FAIL check_accuracy: {} systems outside the bound".format(failures))
        sys.exit(1)
    print("PASS check_accuracy")


if __name__ == "__main__":
    main()
