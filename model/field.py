"""Bit-exact model of olv_field_model, and the same physics in floating point."""

import math

from model.fixed import asr, field, sat, wrap
from model.gen_decay_table import decay
from model.gen_field_layer import PASS_SETUP_CYCLES, schedule
from model.gen_sine_table import sine

HARMONICS = (1, 3)
AXES = 3
TWO_PI_SCALED = 25736
MEAS_BITS = 16


def decode_coef(words):
    amplitude = []
    for word in words[:2]:
        amplitude.append([field(word, 16 * axis, 16) for axis in range(AXES)])
    return dict(
        frequency=field(words[0], 48, 16, signed=False),
        amplitude=amplitude,
        phase_u=field(words[2], 0, 16, signed=False),
        phase_v=field(words[2], 16, 16, signed=False),
    )


def yaw_phase(yaw):
    return ((yaw + 128) >> 8) & 0xFFFF


def pass_constants(coef_words, pose):
    """Per-pass values: coefficients, sin and cos of yaw, limited tilts."""
    constants = decode_coef(coef_words)
    phase = yaw_phase(pose[3])
    constants["cos"] = sine(phase + 0x4000)
    constants["sin"] = sine(phase)
    constants["z"] = wrap(pose[2], 24)
    constants["roll"] = sat(wrap(pose[4], 24), 16)
    constants["pitch"] = sat(wrap(pose[5], 24), 16)
    constants["scale"] = (constants["frequency"] * TWO_PI_SCALED + (1 << 16)) >> 17
    return constants


def _multiply(pairs, shift, bits):
    return [sat(asr(a * b, shift), bits) for a, b in pairs]


def _decay(table, harmonic, height):
    if height < 0:
        index, frac = 0, 0
    elif height >= 1 << 19:
        index, frac = 127, 63
    else:
        index, frac = (height >> 12) & 127, (height >> 6) & 63
    entry = table[(0 if harmonic == 1 else 128) + index]
    value = field(entry, 16, 16)
    slope = field(entry, 0, 16)
    return value + asr(slope * frac, 6), slope


def _phase16(phase18):
    return (((phase18 & 0x3FFFF) + 2) >> 2) & 0xFFFF


class _Mover:
    """Mover-frame part shared by the primary and the other movers in reach."""

    def __init__(self, constants, dx, dy):
        self.k = constants
        self.dx = dx
        self.dy = dy

    def frame(self):
        c, s = self.k["cos"], self.k["sin"]
        r = _multiply([(c, self.dx), (s, self.dy), (s, self.dx), (c, self.dy)], 13, 18)
        self.u = sat(r[0] + r[1], 18)
        self.v = sat(r[3] - r[2], 18)

    def phases(self, table):
        k = self.k
        r = _multiply(
            [(k["roll"], self.v), (k["pitch"], self.u), (k["frequency"], self.u), (k["frequency"], self.v)], 11, 24
        )
        self.height = (k["z"] << 2) - r[0] + r[1]
        sum1 = wrap(r[2] + r[3] + ((k["phase_u"] + k["phase_v"]) << 2), 18)
        difference1 = wrap(r[2] - r[3] + ((k["phase_u"] - k["phase_v"]) << 2), 18)
        self.products = []
        self.decay = []
        for harmonic in HARMONICS:
            total = _phase16(sum1 * harmonic)
            difference = _phase16(difference1 * harmonic)
            sin_sum, cos_sum = sine(total), sine(total + 0x4000)
            sin_difference, cos_difference = sine(difference), sine(difference + 0x4000)
            self.products.append(
                dict(
                    sc=sin_sum + sin_difference,
                    cs=sin_sum - sin_difference,
                    cc=cos_difference + cos_sum,
                    ss=cos_difference - cos_sum,
                )
            )
            self.decay.append(_decay(table, harmonic, self.height))

    def amplitudes(self, with_slope):
        pairs = []
        for h in range(2):
            pairs += [(self.k["amplitude"][h][axis], self.decay[h][0]) for axis in range(AXES)]
        if with_slope:
            for h in range(2):
                pairs += [(self.k["amplitude"][h][axis], self.decay[h][1] * 8) for axis in range(AXES)]
        r = _multiply(pairs, 12, 20)
        self.a = [r[0:3], r[3:6]]
        if with_slope:
            self.a_slope = [r[6:9], r[9:12]]

    def field_terms(self):
        pairs = []
        for h in range(2):
            a, p = self.a[h], self.products[h]
            pairs += [(a[0], p["sc"]), (a[1], p["cs"]), (a[2], p["cc"])]
        r = _multiply(pairs, 15, 20)
        self.b = [sat(r[axis] + r[3 + axis], 20) for axis in range(AXES)]


def _primary_terms(mover):
    pairs = []
    for h in range(2):
        a, g, p = mover.a[h], mover.a_slope[h], mover.products[h]
        pairs += [
            (a[0], p["sc"]), (a[1], p["cs"]), (a[2], p["cc"]),
            (a[0], p["cc"]), (a[0], p["ss"]),
            (a[1], p["ss"]), (a[1], p["cc"]),
            (a[2], p["sc"]), (a[2], p["cs"]),
            (g[0], p["sc"]), (g[1], p["cs"]), (g[2], p["cc"]),
        ]
    r = _multiply(pairs, 15, 20)
    first, third = r[0:12], r[12:24]
    mover.b = [sat(first[axis] + third[axis], 20) for axis in range(AXES)]
    signs = [1, -1, -1, 1, -1, -1]
    mover.gradient = [sat(sign * (first[3 + i] + 3 * third[3 + i]), 20) for i, sign in enumerate(signs)]
    mover.height_slope = [sat(first[9 + axis] + third[9 + axis], 20) for axis in range(AXES)]


def other_field(other, decay_table):
    """Field (x, y, z) of a mover in reach, in LSB x 8, at its own pose and with no derivatives."""
    o = _Mover(pass_constants(other["coef"], other["pose"]), other["dx"], other["dy"])
    o.frame()
    o.phases(decay_table)
    o.amplitudes(with_slope=False)
    o.field_terms()
    c, s = o.k["cos"], o.k["sin"]
    r = _multiply([(c, o.b[0]), (s, o.b[1]), (s, o.b[0]), (c, o.b[1])], 14, 20)
    return [sat(r[0] - r[1], 20), sat(r[2] + r[3], 20), o.b[2]]


def field_rows(primary, sensor, others, decay_table):
    """Three rows (J[6], r) for one sensor, exactly as olv_field_model gives them.

    others: one entry per lane, None or dict(coef, pose, dx, dy) of the lane's slot when it is in reach.
    """
    if sensor.get("zero"):
        return [([0] * 6, 0) for _ in range(AXES)]
    p_constants = pass_constants(primary["coef"], primary["pose"])
    p = _Mover(p_constants, sensor["dx"], sensor["dy"])
    p.frame()
    p.phases(decay_table)
    p.amplitudes(with_slope=True)
    _primary_terms(p)
    c, s = p_constants["cos"], p_constants["sin"]

    # slope rotation, field rotation and the height column
    scale = p_constants["scale"]
    pairs = [(scale, g) for g in p.gradient]
    pairs += [(c, p.b[0]), (s, p.b[1]), (s, p.b[0]), (c, p.b[1])]
    pairs += [(c, p.height_slope[0]), (s, p.height_slope[1]), (s, p.height_slope[0]), (c, p.height_slope[1])]
    r = _multiply(pairs, 14, 20)
    slope_u = [r[0], r[2], r[4]]
    slope_v = [r[1], r[3], r[5]]
    field_p = [sat(r[6] - r[7], 20), sat(r[8] + r[9], 20), p.b[2]]
    column_w = [sat(r[10] - r[11], 20), sat(r[12] + r[13], 20), p.height_slope[2]]
    jacobian_z = [sat(asr(value, 4), 16) for value in column_w]

    # The sum of the primary and up to three others needs 22 bits and is never saturated.
    total = list(field_p)
    for other in others:
        if other is not None:
            total = [a + b for a, b in zip(total, other_field(other, decay_table))]
    residual = [sat(sensor["meas"][axis] - asr(total[axis] + 4, 3), MEAS_BITS) for axis in range(AXES)]

    # tilt terms, roll and pitch columns
    pitch13 = asr(p_constants["pitch"], 3)
    roll13 = asr(p_constants["roll"], 3)
    pairs = [(pitch13, m) for m in p.height_slope] + [(roll13, m) for m in p.height_slope]
    pairs += [(p.v, n) for n in column_w] + [(p.u, n) for n in column_w]
    r = _multiply(pairs, 13, 20)
    tilted_u = [sat(slope_u[axis] + r[axis], 20) for axis in range(AXES)]
    tilted_v = [sat(slope_v[axis] - r[3 + axis], 20) for axis in range(AXES)]
    jacobian_roll = [sat(asr(-r[6 + axis], 4), 16) for axis in range(AXES)]
    jacobian_pitch = [sat(asr(r[9 + axis], 4), 16) for axis in range(AXES)]

    # rotate the slope block on both sides
    pairs = []
    for axis in range(AXES):
        pairs += [(c, tilted_u[axis]), (s, tilted_v[axis]), (s, tilted_u[axis]), (c, tilted_v[axis])]
    r = _multiply(pairs, 14, 20)
    half = [[sat(r[4 * i] - r[4 * i + 1], 20), sat(r[4 * i + 2] + r[4 * i + 3], 20)] for i in range(AXES)]
    pairs = []
    for column in range(2):
        pairs += [(c, half[0][column]), (s, half[1][column]), (s, half[0][column]), (c, half[1][column])]
    r = _multiply(pairs, 14, 20)
    gradient = [[0, 0], [0, 0], half[2][:]]
    for column in range(2):
        gradient[0][column] = sat(r[4 * column] - r[4 * column + 1], 20)
        gradient[1][column] = sat(r[4 * column + 2] + r[4 * column + 3], 20)
    jacobian_x = [sat(asr(-gradient[axis][0], 4), 16) for axis in range(AXES)]
    jacobian_y = [sat(asr(-gradient[axis][1], 4), 16) for axis in range(AXES)]

    # yaw column
    pairs = []
    for axis in range(AXES):
        pairs += [(sensor["dy"], gradient[axis][0]), (sensor["dx"], gradient[axis][1])]
    r = _multiply(pairs, 12, 20)
    turn = [r[2 * axis] - r[2 * axis + 1] for axis in range(AXES)]
    jacobian_yaw = [
        sat(asr(turn[0] - asr(field_p[1], 3), 4), 16),
        sat(asr(turn[1] + asr(field_p[0], 3), 4), 16),
        sat(asr(turn[2], 4), 16),
    ]

    rows = []
    for axis in range(AXES):
        j = [jacobian_x[axis], jacobian_y[axis], jacobian_z[axis], jacobian_yaw[axis],
             jacobian_roll[axis], jacobian_pitch[axis]]
        rows.append((j, residual[axis]))
    return rows


def field_float(coef_words, pose_float, sx, sy):
    """(Bx, By, Bz) in sensor LSB at sensor position (sx, sy) for a pose (x, y, z, yaw rad, roll, pitch)."""
    k = decode_coef(coef_words)
    x, y, z, yaw, roll, pitch = pose_float
    c, s = math.cos(yaw), math.sin(yaw)
    dx, dy = sx - x, sy - y
    u = c * dx + s * dy
    v = -s * dx + c * dy
    w = z - roll * v + pitch * u
    b = [0.0, 0.0, 0.0]
    for index, harmonic in enumerate(HARMONICS):
        phase_u = 2 * math.pi * harmonic * (k["frequency"] * u + k["phase_u"]) / 65536
        phase_v = 2 * math.pi * harmonic * (k["frequency"] * v + k["phase_v"]) / 65536
        d = decay(harmonic, w)
        a = k["amplitude"][index]
        b[0] += a[0] * d * math.sin(phase_u) * math.cos(phase_v)
        b[1] += a[1] * d * math.cos(phase_u) * math.sin(phase_v)
        b[2] += a[2] * d * math.cos(phase_u) * math.cos(phase_v)
    return (c * b[0] - s * b[1], s * b[0] + c * b[1], b[2])


def pose_to_float(pose):
    """Raw pose words to (x, y, z, yaw rad, roll, pitch)."""
    return (
        wrap(pose[0], 24) / 65536,
        wrap(pose[1], 24) / 65536,
        wrap(pose[2], 24) / 65536,
        (pose[3] & 0xFFFFFF) * 2 * math.pi / (1 << 24),
        wrap(pose[4], 24) / 65536,
        wrap(pose[5], 24) / 65536,
    )


def timing(mac_columns):
    """Cycle figures of olv_field_model for a MAC_COLUMNS value.

    latency: sensor_valid to the first row_valid; setup: pass_start to the
    earliest sensor_valid; units: shared multipliers.
    """
    row_cycles = -(-27 // mac_columns)
    plan = schedule(3 * row_cycles)
    return dict(
        row_cycles=row_cycles,
        period=3 * row_cycles,
        latency=plan.latency,
        setup=PASS_SETUP_CYCLES,
        units=plan.multipliers,
    )
