"""Bit-exact model of the MAC array and the LDL^T solver."""

import math

from model.fixed import sat, wrap, asr

PARAMS = 6
NORMAL_TERMS = 21
TERMS = 27
ACC_BITS = 40

WORD_BITS = 40
L_BITS = 24
L_FRACTION = 16
TERM_BITS = 42
DELTA_BITS = 24

MATRIX_POINT = 29
RAW_POINT = 22
DAMPING_POINT = 21
DAMPING_SHIFT = 8
RECIPROCAL_BITS = 23
RECIPROCAL_DIVIDEND = (1 << 45) - 1
LOWER_SHIFT = 29
SOLUTION_SHIFT = 25
OUTPUT_SHIFT = 24
YAW = 3
OUTPUT_SCALE = [1 << 16, 1 << 16, 1 << 16, round((1 << 24) / (2 * math.pi)), 1 << 16, 1 << 16]


# product order shared by the MAC array and the solver
def product_factors(k):
    """Factor indices of product k, where index 6 is the residual r."""
    if k >= NORMAL_TERMS:
        return k - NORMAL_TERMS, PARAMS
    for i in range(PARAMS):
        row = PARAMS - i
        if k < row:
            return i, i + k
        k -= row
    raise ValueError(k)


def matrix_index(i, j):
    """Accumulator index of A[i][j], either order."""
    if i > j:
        i, j = j, i
    return i * PARAMS - i * (i - 1) // 2 + (j - i)


def gradient_index(i):
    return NORMAL_TERMS + i


def mac(rows, columns):
    """Accumulate Jacobian rows, given as (J[6], r) tuples, as olv_mac_array does.

    The column count only changes the schedule, so the sums do not depend on it.
    """
    if not 5 <= columns <= 9:
        raise ValueError("MAC_COLUMNS must be 5 to 9")
    acc = [0] * TERMS
    for jac, res in rows:
        factors = [wrap(v, 16) for v in jac] + [wrap(res, 16)]
        for k in range(TERMS):
            left, right = product_factors(k)
            acc[k] = wrap(acc[k] + factors[left] * factors[right], ACC_BITS)
    return acc


def _term(a, b, shift):
    return sat(asr(a * b, shift), TERM_BITS)


def leading_one(value):
    """Bit position of the leading one of a positive value."""
    return value.bit_length() - 1


def reciprocal(pivot):
    """Mantissa and exponent of 1/pivot: 1/pivot ~ quotient * 2^-(45 + exponent)."""
    if pivot <= 0:
        mantissa = 1 << (RECIPROCAL_BITS - 1)
        exponent = 0
    else:
        exponent = leading_one(pivot) - (RECIPROCAL_BITS - 1)
        mantissa = pivot >> exponent if exponent >= 0 else pivot << -exponent
    return RECIPROCAL_DIVIDEND // mantissa, exponent


def block_exponent(acc27):
    """Leading-one position of the largest non-negative diagonal term, at least 7."""
    merged = 0
    for i in range(PARAMS):
        value = wrap(acc27[matrix_index(i, i)], ACC_BITS)
        if value > 0:
            merged |= value
    return max(leading_one(merged) if merged else 0, MATRIX_POINT - RAW_POINT)


def scaled(word, position):
    """A raw accumulator in internal units: the largest diagonal term lands in [2^29, 2^30)."""
    return _term(wrap(word, ACC_BITS), 1 << RAW_POINT, position + RAW_POINT - MATRIX_POINT)


def scaled_inputs(acc27, damping):
    """Damped matrix and gradient in the solver's internal units, before the final saturation."""
    position = block_exponent(acc27)
    matrix = {}
    for i in range(PARAMS):
        for j in range(i, PARAMS):
            matrix[i, j] = scaled(acc27[matrix_index(i, j)], position)
            if i == j:
                matrix[i, j] += (damping & 0xFFFF) << DAMPING_SHIFT
    gradient = [scaled(acc27[gradient_index(i)], position) for i in range(PARAMS)]
    return matrix, gradient, position


def solve(acc27, damping, threshold):
    """Return (delta[6], singular) exactly as olv_solver does."""
    matrix, gradient, position = scaled_inputs(acc27, damping)
    limit = (threshold & 0xFFFF) << DAMPING_SHIFT
    unscaled = {}
    lower = {}
    pivots = [0] * PARAMS
    forward = [0] * PARAMS
    solution = [0] * PARAMS
    singular = False

    # factorization and forward substitution, column by column
    for j in range(PARAMS):
        total = matrix[j, j]
        for k in range(j):
            total -= _term(unscaled[j, k], lower[j, k], L_FRACTION)
        pivots[j] = sat(total, WORD_BITS)
        if pivots[j] <= limit:
            singular = True

        total = gradient[j]
        for k in range(j):
            total -= _term(forward[k], lower[j, k], L_FRACTION)
        forward[j] = sat(total, WORD_BITS)

        for i in range(j + 1, PARAMS):
            total = matrix[j, i]
            for k in range(j):
                total -= _term(unscaled[j, k], lower[i, k], L_FRACTION)
            unscaled[i, j] = sat(total, WORD_BITS)

        quotient, exponent = reciprocal(pivots[j])
        for i in range(j + 1, PARAMS):
            lower[i, j] = sat(_term(unscaled[i, j], quotient, LOWER_SHIFT + exponent), L_BITS)
        solution[j] = sat(_term(forward[j], quotient, SOLUTION_SHIFT + exponent), WORD_BITS)

    # back substitution
    for i in range(PARAMS - 2, -1, -1):
        total = _term(solution[i], 1 << RAW_POINT, RAW_POINT)
        for k in range(i + 1, PARAMS):
            total -= _term(solution[k], lower[k, i], L_FRACTION)
        solution[i] = sat(total, WORD_BITS)

    delta = []
    for i in range(PARAMS):
        value = sat(_term(solution[i], OUTPUT_SCALE[i], OUTPUT_SHIFT), DELTA_BITS)
        delta.append(0 if singular else value)

    return delta, singular


def reference_solve(acc27, damping):
    """Floating-point solution of (A + lambda I) x = g, in pose units (yaw in turns of 2^24)."""
    import numpy as np
    position = block_exponent(acc27)
    matrix = np.zeros((PARAMS, PARAMS))
    for i in range(PARAMS):
        for j in range(PARAMS):
            matrix[i, j] = wrap(acc27[matrix_index(i, j)], ACC_BITS)
    damping_raw = (damping & 0xFFFF) * 2.0 ** (position - DAMPING_POINT)
    matrix += damping_raw * np.eye(PARAMS)
    gradient = np.array([float(wrap(acc27[gradient_index(i)], ACC_BITS)) for i in range(PARAMS)])
    raw = np.linalg.solve(matrix, gradient)
    scale = np.array([2.0 ** 12] * PARAMS)
    scale[YAW] = 2.0 ** 20 / (2 * math.pi)
    return raw * scale

