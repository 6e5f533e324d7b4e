"""Static schedule of the field model evaluator, and the package that hands it to the RTL.

Run as ``python3 -m model.gen_field_layer`` to rewrite rtl/olv_field_layer.sv.
``python3 -m model.gen_field_layer --report`` prints the schedule of every period.
"""

import functools
import math
import random
import sys
from dataclasses import dataclass, field

PERIODS = (9, 12, 15, 18)
ROW_CYCLES = {period: period // 3 for period in PERIODS}
MULTIPLIERS = {9: 19, 12: 14, 15: 12, 18: 10}
SINE_PAIRS = {9: 2, 12: 2, 15: 2, 18: 1}
PASS_SETUP_CYCLES = 14
FIELD_BITS = 10
MASK_BITS = 128

# other movers in reach of a sensor, one lane for each slot but the primary, in slot order
LANES = 3

# cycles from issue to the combine that takes the result
LATENCY = dict(mul=3, sine=6, decay=3, none=0)

# shift and saturation of each multiply mode
MODES = dict(
    frame=(13, 18),
    phase=(11, 24),
    amplitude=(12, 20),
    term=(15, 20),
    turn=(14, 20),
    tilt=(13, 20),
    yaw=(12, 20),
)

# pass constants, the first operand sources: the primary's, then those of each lane's slot
LANE_CONSTANTS = ("cos", "sin", "frequency", "roll", "pitch") + tuple(f"amplitude{i}" for i in range(6))
CONSTANTS = (
    "cos_p", "sin_p", "scale_p", "frequency_p", "roll_p", "pitch_p", "roll13_p", "pitch13_p",
    "amplitude_p0", "amplitude_p1", "amplitude_p2", "amplitude_p3", "amplitude_p4", "amplitude_p5",
) + tuple(f"{name}_o{lane}" for lane in range(LANES) for name in LANE_CONSTANTS)


@dataclass
class Op:
    name: str
    kind: str
    a: tuple = None
    b: tuple = None
    mode: str = ""
    harmonic: int = 1
    cosine: bool = False


@dataclass
class Task:
    name: str
    kind: str
    ops: list
    writes: list
    reads: list = field(default_factory=list)
    row_axis: int = None


VALUES = {}
TASKS = []


def value(name, width):
    VALUES[name] = width
    return name


def const(name):
    assert name in CONSTANTS, name
    return ("const", name)


def var(name):
    assert name in VALUES, name
    return ("value", name)


def mul(name, a, b, mode):
    return Op(name, "mul", a, b, mode)


def task(name, kind, ops, writes, reads=()):
    for written in writes:
        assert written in VALUES, written
    TASKS.append(Task(name, kind, ops, list(writes), list(reads)))


def turn(name, cos, sin, x, y, writes, minus):
    """c x - s y (minus) or s x + c y, on two multipliers in the turn mode."""
    first = (cos, x) if minus else (sin, x)
    second = (sin, y) if minus else (cos, y)
    ops = [mul(f"{name}_0", first[0], var(first[1]), "turn"), mul(f"{name}_1", second[0], var(second[1]), "turn")]
    task(name, "mul", ops, writes)


def lane_graph(lane):
    """Field of the slot in one lane, without derivatives, since its pose is held in this pass."""
    t = f"o{lane}"

    def k(name):
        return const(f"{name}_{t}")

    for n in ("u", "v"):
        value(f"{n}_{t}", 18)
    task(f"u_{t}", "mul", [mul(f"frame_cos_dx_{t}", k("cos"), var(f"dx_{t}"), "frame"),
                           mul(f"frame_sin_dy_{t}", k("sin"), var(f"dy_{t}"), "frame")], [f"u_{t}"])
    task(f"v_{t}", "mul", [mul(f"frame_cos_dy_{t}", k("cos"), var(f"dy_{t}"), "frame"),
                           mul(f"frame_sin_dx_{t}", k("sin"), var(f"dx_{t}"), "frame")], [f"v_{t}"])

    value(f"height_{t}", 13)
    for n in ("sum", "difference"):
        value(f"{n}_{t}", 18)
    task(f"height_{t}", "mul", [mul(f"phase_roll_v_{t}", k("roll"), var(f"v_{t}"), "phase"),
                                mul(f"phase_pitch_u_{t}", k("pitch"), var(f"u_{t}"), "phase")], [f"height_{t}"])
    task(f"phase_{t}", "mul", [mul(f"phase_frequency_u_{t}", k("frequency"), var(f"u_{t}"), "phase"),
                               mul(f"phase_frequency_v_{t}", k("frequency"), var(f"v_{t}"), "phase")],
         [f"sum_{t}", f"difference_{t}"])

    for h in (1, 3):
        value(f"decay{h}_{t}", 17)
        task(f"decay{h}_{t}", "decay", [Op(f"read_decay{h}_{t}", "decay", var(f"height_{t}"), harmonic=h)],
             [f"decay{h}_{t}"])

    for h in (1, 3):
        for cosine in (False, True):
            kind = "cos" if cosine else "sin"
            ops = [
                Op(f"{kind}_sum{h}_{t}", "sine", var(f"sum_{t}"), harmonic=h, cosine=cosine),
                Op(f"{kind}_difference{h}_{t}", "sine", var(f"difference_{t}"), harmonic=h, cosine=cosine),
            ]
            if cosine:
                writes = [value(f"cc{h}_{t}", 17)]
            else:
                writes = [value(f"sc{h}_{t}", 17), value(f"cs{h}_{t}", 17)]
            task(f"{kind}{h}_{t}", "sine", ops, writes)

    for h_index, h in enumerate((1, 3)):
        for axis in range(3):
            i = 3 * h_index + axis
            task(f"amplitude{i}_{t}", "mul",
                 [mul(f"amplitude{i}_{t}", k(f"amplitude{i}"), var(f"decay{h}_{t}"), "amplitude")],
                 [value(f"scaled{i}_{t}", 20)])

    angular = ("sc", "cs", "cc")
    for axis in range(3):
        ops = [mul(f"term{axis}_{h}_{t}", var(f"{angular[axis]}{h}_{t}"), var(f"scaled{3 * j + axis}_{t}"), "term")
               for j, h in enumerate((1, 3))]
        writes = [value(f"field_z_{t}", 20)] if axis == 2 else [value(f"b{axis}_{t}", 20)]
        task(f"b{axis}_{t}", "mul", ops, writes)

    turn(f"field_x_{t}", k("cos"), k("sin"), f"b0_{t}", f"b1_{t}", [value(f"field_x_{t}", 20)], True)
    turn(f"field_y_{t}", k("cos"), k("sin"), f"b0_{t}", f"b1_{t}", [value(f"field_y_{t}", 20)], False)


def build_graph():
    VALUES.clear()
    TASKS.clear()
    axes = range(3)

    # sensor inputs, then each lane's separation and reach flag
    inputs = [value(n, 16) for n in ("dx", "dy", "meas0", "meas1", "meas2")]
    inputs.append(value("zero", 1))
    for lane in range(LANES):
        inputs += [value(f"dx_o{lane}", 16), value(f"dy_o{lane}", 16), value(f"valid_o{lane}", 1)]
    task("input", "none", [], inputs)

    # rotation into the mover frame
    for n in ("u", "v"):
        value(n, 18)
    task("u", "mul", [mul("frame_cos_dx", const("cos_p"), var("dx"), "frame"),
                      mul("frame_sin_dy", const("sin_p"), var("dy"), "frame")], ["u"])
    task("v", "mul", [mul("frame_cos_dy", const("cos_p"), var("dy"), "frame"),
                      mul("frame_sin_dx", const("sin_p"), var("dx"), "frame")], ["v"])

    # height and phases
    value("height_p", 13)
    for n in ("sum_p", "difference_p"):
        value(n, 18)
    task("height_p", "mul", [mul("phase_roll_v", const("roll_p"), var("v"), "phase"),
                             mul("phase_pitch_u", const("pitch_p"), var("u"), "phase")], ["height_p"])
    task("phase_p", "mul", [mul("phase_frequency_u", const("frequency_p"), var("u"), "phase"),
                            mul("phase_frequency_v", const("frequency_p"), var("v"), "phase")],
         ["sum_p", "difference_p"])

    # decay table
    for h in (1, 3):
        value(f"decay_p{h}", 17)
        writes = [f"decay_p{h}", value(f"decay_slope_p{h}", 19)]
        task(f"decay_p{h}", "decay", [Op(f"read_decay_p{h}", "decay", var("height_p"), harmonic=h)], writes)

    # sines of the sum and difference phases
    for h in (1, 3):
        for cosine in (False, True):
            kind = "cos" if cosine else "sin"
            ops = [
                Op(f"{kind}_sum_p{h}", "sine", var("sum_p"), harmonic=h, cosine=cosine),
                Op(f"{kind}_difference_p{h}", "sine", var("difference_p"), harmonic=h, cosine=cosine),
            ]
            if cosine:
                writes = [value(f"cc_p{h}", 17), value(f"ss_p{h}", 17)]
            else:
                writes = [value(f"sc_p{h}", 17), value(f"cs_p{h}", 17)]
            task(f"{kind}_p{h}", "sine", ops, writes)

    # amplitudes times decay
    for h_index, h in enumerate((1, 3)):
        for axis in axes:
            i = 3 * h_index + axis
            amplitude = const(f"amplitude_p{i}")
            task(f"amplitude_p{i}", "mul", [mul(f"amplitude_p{i}", amplitude, var(f"decay_p{h}"), "amplitude")],
                 [value(f"amplitude_p{i}", 20)])
            task(f"slope_p{i}", "mul", [mul(f"slope_p{i}", amplitude, var(f"decay_slope_p{h}"), "amplitude")],
                 [value(f"slope_p{i}", 20)])

    # field and slope terms, first and third harmonic together
    angular = ("sc", "cs", "cc")
    for axis in axes:
        ops = [mul(f"term_b{axis}_{h}", var(f"{angular[axis]}_p{h}"), var(f"amplitude_p{3 * k + axis}"), "term")
               for k, h in enumerate((1, 3))]
        writes = [value(f"field_z_p", 20)] if axis == 2 else [value(f"b{axis}", 20)]
        task(f"b{axis}", "mul", ops, writes)
    slope_pairs = ((0, "cc"), (0, "ss"), (1, "ss"), (1, "cc"), (2, "sc"), (2, "cs"))
    for i, (axis, product) in enumerate(slope_pairs):
        ops = [mul(f"term_gradient{i}_{h}", var(f"{product}_p{h}"), var(f"amplitude_p{3 * k + axis}"), "term")
               for k, h in enumerate((1, 3))]
        task(f"gradient{i}", "mul", ops, [value(f"gradient{i}", 20)])
    for axis in axes:
        ops = [mul(f"term_height{axis}_{h}", var(f"{angular[axis]}_p{h}"), var(f"slope_p{3 * k + axis}"), "term")
               for k, h in enumerate((1, 3))]
        writes = [value(f"height_slope{axis}", 20)]
        if axis == 2:
            writes.append(value("jacobian_z2", 16))
        task(f"height_slope{axis}", "mul", ops, writes)

    # field and height column turned by yaw
    turn("field_x_p", const("cos_p"), const("sin_p"), "b0", "b1", [value("field_x_p", 20)], True)
    turn("field_y_p", const("cos_p"), const("sin_p"), "b0", "b1", [value("field_y_p", 20)], False)
    turn("column_w0", const("cos_p"), const("sin_p"), "height_slope0", "height_slope1",
         [value("column_w0", 20), value("jacobian_z0", 16)], True)
    turn("column_w1", const("cos_p"), const("sin_p"), "height_slope0", "height_slope1",
         [value("column_w1", 20), value("jacobian_z1", 16)], False)

    # tilt terms, roll and pitch columns
    columns = ("column_w0", "column_w1", "height_slope2")
    for axis in axes:
        task(f"tilted_u{axis}", "mul", [
            mul(f"tilt_scale_u{axis}", const("scale_p"), var(f"gradient{2 * axis}"), "turn"),
            mul(f"tilt_pitch{axis}", const("pitch13_p"), var(f"height_slope{axis}"), "tilt"),
        ], [value(f"tilted_u{axis}", 20)])
        task(f"tilted_v{axis}", "mul", [
            mul(f"tilt_scale_v{axis}", const("scale_p"), var(f"gradient{2 * axis + 1}"), "turn"),
            mul(f"tilt_roll{axis}", const("roll13_p"), var(f"height_slope{axis}"), "tilt"),
        ], [value(f"tilted_v{axis}", 20)])
        task(f"jacobian_roll{axis}", "mul", [mul(f"tilt_v{axis}", var("v"), var(columns[axis]), "tilt")],
             [value(f"jacobian_roll{axis}", 16)])
        task(f"jacobian_pitch{axis}", "mul", [mul(f"tilt_u{axis}", var("u"), var(columns[axis]), "tilt")],
             [value(f"jacobian_pitch{axis}", 16)])

    # slope block times the transposed rotation
    for axis in axes:
        tilted = (f"tilted_u{axis}", f"tilted_v{axis}")
        writes = [value(f"half_x{axis}", 20)]
        if axis == 2:
            writes.append(value("jacobian_x2", 16))
        turn(f"half_x{axis}", const("cos_p"), const("sin_p"), *tilted, writes, True)
        writes = [value(f"half_y{axis}", 20)]
        if axis == 2:
            writes.append(value("jacobian_y2", 16))
        turn(f"half_y{axis}", const("cos_p"), const("sin_p"), *tilted, writes, False)

    # rotation into the sensor frame
    for column in ("x", "y"):
        halves = (f"half_{column}0", f"half_{column}1")
        turn(f"gradient_{column}0", const("cos_p"), const("sin_p"), *halves,
             [value(f"gradient_{column}0", 20), value(f"jacobian_{column}0", 16)], True)
        turn(f"gradient_{column}1", const("cos_p"), const("sin_p"), *halves,
             [value(f"gradient_{column}1", 20), value(f"jacobian_{column}1", 16)], False)

    # yaw column
    gradient_x = ("gradient_x0", "gradient_x1", "half_x2")
    gradient_y = ("gradient_y0", "gradient_y1", "half_y2")
    for axis in axes:
        reads = [("field_y_p", "field_x_p", None)[axis]] if axis < 2 else []
        task(f"jacobian_yaw{axis}", "mul", [
            mul(f"yaw_dy{axis}", var("dy"), var(gradient_x[axis]), "yaw"),
            mul(f"yaw_dx{axis}", var("dx"), var(gradient_y[axis]), "yaw"),
        ], [value(f"jacobian_yaw{axis}", 16)], reads=reads)

    # the other movers, one lane after the other so that each lane's operations and values keep one stride
    for lane in range(LANES):
        lane_graph(lane)

    # Residual of the primary less every lane in reach. The RTL zeroes a lane's fields out of reach
    # as they are combined, but the reach flags stay listed here, which holds them until the residual.
    fields = ("field_x", "field_y", "field_z")
    for axis in axes:
        reads = [f"meas{axis}", f"{fields[axis]}_p"]
        for lane in range(LANES):
            reads += [f"{fields[axis]}_o{lane}", f"valid_o{lane}"]
        task(f"residual{axis}", "none", [], [value(f"residual{axis}", 16)], reads=reads)


def row_values(axis):
    return [f"jacobian_x{axis}", f"jacobian_y{axis}", f"jacobian_z{axis}", f"jacobian_yaw{axis}",
            f"jacobian_roll{axis}", f"jacobian_pitch{axis}", f"residual{axis}", "zero"]


@dataclass
class Schedule:
    period: int
    multipliers: int
    issue: dict
    write: dict
    unit: dict
    reads: dict
    copies: dict
    latency: int
    rows: list
    span: int


def _producers():
    producer = {}
    for t in TASKS:
        for w in t.writes:
            producer[w] = t
    return producer


def _operand_values(op):
    names = []
    for operand in (op.a, op.b):
        if operand and operand[0] == "value":
            names.append(operand[1])
    return names


def _priority(row_cycles):
    """Longest path from each task's issue to the last row, in cycles."""
    consumers = {name: [] for name in VALUES}
    for t in TASKS:
        for op in t.ops:
            for name in _operand_values(op):
                consumers[name].append((t, 0))
        for name in t.reads:
            consumers[name].append((t, LATENCY[t.kind]))
    tail = {}
    for axis in range(3):
        for name in row_values(axis):
            tail[name] = max(tail.get(name, -99), -axis * row_cycles)
    height = {}

    def task_height(t):
        if t.name in height:
            return height[t.name]
        best = 0
        for w in t.writes:
            best = max(best, value_height(w))
        height[t.name] = LATENCY[t.kind] + 1 + best
        return height[t.name]

    def value_height(name):
        best = tail.get(name, -99)
        for t, offset in consumers[name]:
            best = max(best, task_height(t) - offset)
        return best

    for t in TASKS:
        task_height(t)
    return height


def _share_units(plan):
    """Swap operations between units within their cycle so that units share sources and modes."""
    period, multipliers, issue, unit, write = plan.period, plan.multipliers, plan.issue, plan.unit, plan.write
    ops = [op for t in TASKS for op in t.ops if op.kind == "mul"]

    def key(op, side):
        operand = getattr(op, side)
        if operand[0] == "const":
            return operand
        return (operand[1], (issue[op.name] - write[operand[1]] - 1) // period)

    keys = {op.name: (key(op, "a"), key(op, "b"), op.mode) for op in ops}
    counts = [[{}, {}, {}] for _ in range(multipliers)]

    def change(index, op, step):
        for part, weight in zip(keys[op.name], (0, 1, 2)):
            table = counts[index][weight]
            table[part] = table.get(part, 0) + step
            if table[part] == 0:
                del table[part]

    def cost(index):
        a, b, modes = counts[index]
        return len(a) + len(b) + 3 * len(modes)

    for op in ops:
        change(unit[op.name], op, 1)
    by_slot = {}
    for op in ops:
        by_slot[(issue[op.name] % period, unit[op.name])] = op

    # annealing over moves and swaps within a cycle, from a fixed seed
    rng = random.Random(period)
    steps = 60000
    for step in range(steps):
        temperature = 2.0 * (1 - step / steps) + 0.01
        op = rng.choice(ops)
        residue = issue[op.name] % period
        here = unit[op.name]
        there = rng.randrange(multipliers)
        if there == here:
            continue
        other = by_slot.get((residue, there))
        before = cost(here) + cost(there)
        change(here, op, -1)
        change(there, op, 1)
        if other is not None:
            change(there, other, -1)
            change(here, other, 1)
        delta = cost(here) + cost(there) - before
        if delta <= 0 or rng.random() < math.exp(-delta / temperature):
            unit[op.name] = there
            by_slot[(residue, there)] = op
            if other is not None:
                unit[other.name] = here
                by_slot[(residue, here)] = other
            else:
                del by_slot[(residue, here)]
            continue
        change(there, op, -1)
        change(here, op, 1)
        if other is not None:
            change(here, other, -1)
            change(there, other, 1)


def _delay_tasks(period, rows, scheduled, issue, unit, write, busy):
    """Move tasks later, within free unit cycles and their readers' needs, where that saves stored bits."""
    readers = {name: [] for name in VALUES}
    for t in TASKS:
        for op in t.ops:
            for name in _operand_values(op):
                readers[name].append((t, 1, 0))
        for name in t.reads:
            readers[name].append((t, 1, LATENCY[t.kind]))
    for axis in range(3):
        for name in row_values(axis):
            readers[name].append((None, 1, rows[axis]))

    def last_read(name):
        return max(rows_or_task(entry) for entry in readers[name])

    def rows_or_task(entry):
        t, _, offset = entry
        return offset if t is None else scheduled[t.name] + offset

    def bits(name):
        return VALUES[name] * -(-(last_read(name) - write[name]) // period)

    def touched(t):
        names = set(t.writes) | set(t.reads)
        for op in t.ops:
            names |= set(_operand_values(op))
        return names

    def free_units(t, time):
        kind = t.kind
        if kind == "none":
            return []
        own = {unit[op.name] for op in t.ops} if scheduled[t.name] % period == time % period else set()
        free = [index for index in range(len(busy[kind])) if time % period not in busy[kind][index] or index in own]
        if kind == "sine":
            pairs = [pair for pair in range(len(busy[kind]) // 2) if 2 * pair in free and 2 * pair + 1 in free]
            return [2 * pairs[0], 2 * pairs[0] + 1] if pairs else None
        if len(free) < len(t.ops):
            return None
        return free[:len(t.ops)]

    for _ in range(3):
        moved = False
        for t in sorted(TASKS, key=lambda t: -scheduled[t.name]):
            if t.name == "input":
                continue
            latest = min(rows_or_task(entry) - gap for name in t.writes for entry in readers[name]
                         for gap in [entry[1]]) - LATENCY[t.kind]
            start = scheduled[t.name]
            if latest <= start:
                continue
            names = touched(t)
            before = sum(bits(name) for name in names)
            best = None
            for time in range(start + 1, latest + 1):
                units = free_units(t, time)
                if units is None:
                    continue
                scheduled[t.name] = time
                for name in t.writes:
                    write[name] = time + LATENCY[t.kind]
                after = sum(bits(name) for name in names)
                if after < before and (best is None or after < best[0]):
                    best = (after, time, units)
            scheduled[t.name] = start
            for name in t.writes:
                write[name] = start + LATENCY[t.kind]
            if best is None:
                continue
            _, time, units = best
            for op in t.ops:
                busy[t.kind][unit[op.name]].discard(start % period)
            for index, op in zip(units, t.ops):
                busy[t.kind][index].add(time % period)
                unit[op.name] = index
                issue[op.name] = time
            scheduled[t.name] = time
            for name in t.writes:
                write[name] = time + LATENCY[t.kind]
            moved = True
        if not moved:
            break


TRIALS = 40


@functools.lru_cache(maxsize=None)
def schedule(period, multipliers=None):
    """Best of a few list schedules whose priorities are shaken from fixed seeds: lowest latency, then fewest flops."""
    best = None
    for seed in range(TRIALS):
        try:
            plan = _list_schedule(period, multipliers or MULTIPLIERS[period], seed)
        except RuntimeError:
            continue
        figure = (plan.latency, sum(VALUES[name] * plan.copies[name] for name in VALUES))
        if best is None or figure < best[0]:
            best = (figure, seed)
    if best is None:
        raise RuntimeError(f"no schedule at period {period}")
    plan = _list_schedule(period, multipliers or MULTIPLIERS[period], best[1])
    _share_units(plan)
    return plan


def _list_schedule(period, multipliers, seed):
    """Modulo list schedule of every task: a unit takes one operation per cycle, and sensors come one period apart."""
    build_graph()
    row_cycles = period // 3
    rng = random.Random(seed)
    priority = {name: value + (rng.random() * 3 if seed else 0) for name, value in _priority(row_cycles).items()}
    producer = _producers()
    write = {}
    issue = {}
    unit = {}
    counts = {"mul": multipliers, "sine": 2 * SINE_PAIRS[period], "decay": 1}
    busy = {kind: [set() for _ in range(count)] for kind, count in counts.items()}
    sources = [set() for _ in range(multipliers)]
    modes = [set() for _ in range(multipliers)]
    pending = [t for t in TASKS]
    scheduled = {}
    def ready(t):
        time = 0
        # Every operand comes from the store, a cycle after its combine, because a combine
        # feeding the operand select directly was the unit's longest path.
        for op in t.ops:
            for name in _operand_values(op):
                if producer[name].name not in scheduled:
                    return None
                time = max(time, write[name] + 1)
        for name in t.reads:
            if producer[name].name not in scheduled:
                return None
            time = max(time, write[name] + 1 - LATENCY[t.kind])
        return time

    def usable(kind, index, time):
        return time % period not in busy[kind][index]

    def commit(t, time):
        scheduled[t.name] = time
        for w in t.writes:
            write[w] = time + LATENCY[t.kind]

    def place(t, time):
        if t.kind == "none":
            commit(t, time)
            return True
        if t.kind == "sine":
            # the sum and difference phases go to the two units of a pair, in the same cycle
            free = [pair for pair in range(SINE_PAIRS[period]) if usable("sine", 2 * pair, time)]
            if not free:
                return False
            choice = [(2 * free[0] + index, op) for index, op in enumerate(t.ops)]
        elif t.kind == "decay":
            if not usable(t.kind, 0, time):
                return False
            choice = [(0, t.ops[0])]
        else:
            taken = set()
            choice = []
            for op in t.ops:
                best = None
                for index in range(multipliers):
                    if index in taken or not usable("mul", index, time):
                        continue
                    shared = (op.a in sources[index]) + (op.b in sources[index]) + 3 * (op.mode in modes[index])
                    key = (-shared, len(busy["mul"][index]), index)
                    if best is None or key < best[0]:
                        best = (key, index)
                if best is None:
                    return False
                taken.add(best[1])
                choice.append((best[1], op))
        commit(t, time)
        for index, op in choice:
            kind = t.kind
            busy[kind][index].add(time % period)
            issue[op.name] = time
            unit[op.name] = index
            if kind == "mul":
                sources[index].add(op.a)
                sources[index].add(op.b)
                modes[index].add(op.mode)
        return True

    time = 0
    while pending:
        candidates = []
        for t in pending:
            r = ready(t)
            if r is not None and r <= time:
                candidates.append(t)
        candidates.sort(key=lambda t: (-priority[t.name], t.name))
        for t in candidates:
            if place(t, time):
                pending.remove(t)
        time += 1
        if time > 400:
            raise RuntimeError(f"no schedule at period {period}")

    # rows leave one ROW_CYCLES apart, the first as soon as its values are in
    first = max(max(write[name] for name in row_values(axis)) + 1 - axis * row_cycles for axis in range(3))
    rows = [first + axis * row_cycles for axis in range(3)]

    _delay_tasks(period, rows, scheduled, issue, unit, write, busy)

    reads = {name: [] for name in VALUES}
    for t in TASKS:
        for op in t.ops:
            for name in _operand_values(op):
                reads[name].append(issue[op.name])
        for name in t.reads:
            reads[name].append(write[t.writes[0]])
    for axis in range(3):
        for name in row_values(axis):
            reads[name].append(rows[axis])
    copies = {}
    for name in VALUES:
        last = max(reads[name])
        assert min(reads[name]) > write[name], name
        copies[name] = -(-(last - write[name]) // period)
    span = max(max(write[name] + max(copies[name] - 1, 0) * period for name in VALUES) + 1, rows[2] + 1)
    return Schedule(period, multipliers, issue, write, unit, reads, copies, first + 1, rows, span)


def all_ops():
    return [op for t in TASKS for op in t.ops]


def slot_of(s, name, time):
    """Store slot of a value's copy that is valid at a cycle."""
    copy = (time - s.write[name] - 1) // s.period
    assert 0 <= copy < s.copies[name], (name, time)
    return copy


def report(s):
    flops = sum(VALUES[name] * s.copies[name] for name in VALUES)
    used = sum(1 for op in all_ops() if op.kind == "mul")
    build_graph()
    ops = [op for op in all_ops() if op.kind == "mul"]
    def key(op, side):
        operand = getattr(op, side)
        if operand[0] == "const":
            return operand
        return (operand[1], slot_of(s, operand[1], s.issue[op.name]))

    ports = len({(key(op, side), side, s.unit[op.name]) for op in ops for side in "ab"})
    modes = len({(op.mode, s.unit[op.name]) for op in ops})
    print(f"period {s.period}: {s.multipliers} multipliers ({used} products, {ports} ports, {modes} unit modes, "
          f"{100 * used / (s.multipliers * s.period):.0f}% busy), latency {s.latency}, "
          f"rows at {s.rows}, store {flops} flops, timeline {s.span}")


def _pack(entries, bits):
    return "{" + ", ".join(f"{bits}'d{e}" for e in reversed(entries)) + "}"


def write_package(path):
    schedules = {period: schedule(period) for period in PERIODS}
    build_graph()
    ops = all_ops()
    names = list(VALUES)
    lines = [
        "// Generated by model/gen_field_layer.py, do not edit.",
        "package olv_field_layer;",
        "",
    ]
    lines.append("  // operations")
    kinds = {}
    for op in ops:
        kinds.setdefault(op.kind, []).append(op)
    for kind in ("mul", "sine", "decay"):
        for index, op in enumerate(kinds[kind]):
            lines.append(f"  localparam int {op.name.upper()} = {index};")
        lines.append(f"  localparam int {kind.upper()}_OPS = {len(kinds[kind])};")
        lines.append("")
    lines.append("  // values")
    for index, name in enumerate(names):
        lines.append(f"  localparam int V_{name.upper()} = {index};")
    lines.append(f"  localparam int VALUES = {len(names)};")
    lines.append("")
    lines.append("  // operand sources: pass constants, then the value store")
    for index, name in enumerate(CONSTANTS):
        lines.append(f"  localparam int S_{name.upper()} = {index};")
    lines.append(f"  localparam int FIXED_SOURCES = {len(CONSTANTS)};")
    lines.append("")

    # The RTL reaches lane k's operations, values and constants as lane 0's plus k strides.
    lines.append("  // lanes, each a stride after the one before")
    lines.append(f"  localparam int LANES = {LANES};")
    groups = dict(
        LANE_MUL_OPS=[op.name for op in kinds["mul"]],
        LANE_SINE_OPS=[op.name for op in kinds["sine"]],
        LANE_DECAY_OPS=[op.name for op in kinds["decay"]],
        LANE_INPUTS=[name for name in names if name in TASKS[0].writes],
        LANE_VALUES=[name for name in names if name not in TASKS[0].writes],
        LANE_CONSTANTS=list(CONSTANTS),
    )
    for label, members in groups.items():
        first = [name for name in members if name.endswith("_o0")]
        stride = members.index(first[0].replace("_o0", "_o1")) - members.index(first[0])
        for name in first:
            for lane in range(1, LANES):
                assert members.index(name[:-3] + f"_o{lane}") == members.index(name) + lane * stride, name
        lines.append(f"  localparam int {label} = {stride};")
    lines.append("")
    mode_names = list(MODES)
    lines.append("  // multiply modes")
    for index, mode in enumerate(mode_names):
        lines.append(f"  localparam int M_{mode.upper()} = {index};")
    lines.append(f"  localparam int MODES = {len(mode_names)};")
    lines.append("")

    def function(name, argument, body):
        table = name.upper()
        count = None
        for period in PERIODS:
            entries = [int(v) for _, v in body(schedules[period])]
            count = len(entries)
            assert max(entries) < 1 << FIELD_BITS
            packed = ", ".join(f"{FIELD_BITS}'d{e}" for e in reversed(entries))
            lines.append(f"  localparam logic [{count * FIELD_BITS - 1}:0] {table}_{period} = {{{packed}}};")
        lines.append(f"  function automatic int {name}(input int period, input int {argument});")
        lines.append("    case (period)")
        for period in PERIODS:
            label = "default" if period == PERIODS[-1] else str(period)
            lines.append(f"      {label}: return int'({table}_{period}[{argument}*{FIELD_BITS} +: {FIELD_BITS}]);")
        lines.append("    endcase")
        lines.append("  endfunction")
        lines.append("")

    def scalar(name, getter):
        lines.append(f"  function automatic int {name}(input int period);")
        lines.append("    case (period)")
        for period in PERIODS:
            label = "default" if period == PERIODS[-1] else str(period)
            lines.append(f"      {label}: return {getter(schedules[period])};")
        lines.append("    endcase")
        lines.append("  endfunction")
        lines.append("")

    lines.append(f"  localparam int PASS_SETUP_CYCLES = {PASS_SETUP_CYCLES};")
    lines.append("")
    lines.append("  // per period: units, latency, rows, store")
    scalar("multipliers", lambda s: s.multipliers)
    scalar("sine_pairs", lambda s: SINE_PAIRS[s.period])
    scalar("latency", lambda s: s.latency)
    scalar("first_row", lambda s: s.rows[0])
    scalar("span", lambda s: s.span)
    scalar("slots", lambda s: sum(s.copies.values()))

    def base(s):
        offsets = {}
        total = 0
        for name in names:
            offsets[name] = total
            total += s.copies[name]
        return offsets

    def source(s, operand, time):
        kind, name = operand
        if kind == "const":
            return CONSTANTS.index(name)
        return len(CONSTANTS) + base(s)[name] + slot_of(s, name, time)

    function("mul_unit", "op", lambda s: [(i, s.unit[op.name]) for i, op in enumerate(kinds["mul"])])
    for kind in ("sine", "decay"):
        group = kinds[kind]
        function(f"{kind}_issue", "op", lambda s, g=group: [(i, s.issue[op.name]) for i, op in enumerate(g)])
        if kind == "sine":
            function("sine_unit", "op", lambda s, g=group: [(i, s.unit[op.name]) for i, op in enumerate(g)])
        function(f"{kind}_source", "op",
                 lambda s, g=group: [(i, source(s, op.a, s.issue[op.name])) for i, op in enumerate(g)])

    def ports(s):
        """Multiplier input ports: one per unit, side and distinct source, with the cycles that select it."""
        found = []
        for index in range(s.multipliers):
            for side in ("a", "b"):
                group = {}
                for op in kinds["mul"]:
                    if s.unit[op.name] != index:
                        continue
                    key = source(s, getattr(op, side), s.issue[op.name])
                    group.setdefault(key, []).append(s.issue[op.name])
                for key in sorted(group):
                    found.append((index, side, key, group[key]))
        return found

    def mask_function(name, body):
        table = name.upper()
        for period in PERIODS:
            masks = body(schedules[period])
            words = []
            for cycles in reversed(masks):
                bits = 0
                for cycle in cycles:
                    assert cycle < MASK_BITS
                    bits |= 1 << cycle
                words.append(f"{MASK_BITS}'h{bits:x}")
            lines.append(f"  localparam logic [{len(masks) * MASK_BITS - 1}:0] {table}_{period} = {{{', '.join(words)}}};")
        lines.append(f"  function automatic logic [{MASK_BITS - 1}:0] {name}(input int period, input int index);")
        lines.append("    case (period)")
        for period in PERIODS:
            label = "default" if period == PERIODS[-1] else str(period)
            lines.append(f"      {label}: return {table}_{period}[index*{MASK_BITS} +: {MASK_BITS}];")
        lines.append("    endcase")
        lines.append("  endfunction")
        lines.append("")

    def port_first(s):
        found = ports(s)
        first = []
        for index in range(s.multipliers):
            for side in ("a", "b"):
                first.append(next(i for i, port in enumerate(found) if port[:2] == (index, side)))
        first.append(len(found))
        return list(enumerate(first))

    lines.append("  // multiplier input ports, in order of unit and side (a, b)")
    scalar("ports", lambda s: len(ports(s)))
    function("port_first", "index", port_first)
    function("port_source", "port", lambda s: [(i, port[2]) for i, port in enumerate(ports(s))])
    mask_function("port_cycles", lambda s: [port[3] for port in ports(s)])
    lines.append("  // cycles in which each unit's result stage works in each mode")
    mode_names_local = list(MODES)
    mask_function("mode_cycles", lambda s: [
        [s.issue[op.name] + 2 for op in kinds["mul"] if s.unit[op.name] == index and op.mode == mode]
        for index in range(s.multipliers) for mode in mode_names_local])

    lines.append("  // operation constants")
    for kind, attribute in (("sine", "harmonic"), ("sine", "cosine"), ("decay", "harmonic")):
        lines.append(f"  function automatic int {kind}_{attribute}_of(input int op);")
        lines.append("    case (op)")
        for op in kinds[kind]:
            lines.append(f"      {op.name.upper()}: return {int(getattr(op, attribute))};")
        lines.append("      default: return 0;")
        lines.append("    endcase")
        lines.append("  endfunction")
        lines.append("")
    lines.append("  function automatic int mode_shift(input int mode);")
    lines.append("    case (mode)")
    for mode in mode_names:
        lines.append(f"      M_{mode.upper()}: return {MODES[mode][0]};")
    lines.append("      default: return 0;")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  function automatic int mode_width(input int mode);")
    lines.append("    case (mode)")
    for mode in mode_names:
        lines.append(f"      M_{mode.upper()}: return {MODES[mode][1]};")
    lines.append("      default: return 0;")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  function automatic int value_width(input int v);")
    lines.append("    case (v)")
    for name in names:
        lines.append(f"      V_{name.upper()}: return {VALUES[name]};")
    lines.append("      default: return 0;")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  // value store: write cycle, copies and first slot of every value")
    function("value_write", "v", lambda s: [(n, s.write[n]) for n in names])
    function("value_copies", "v", lambda s: [(n, s.copies[n]) for n in names])
    function("value_base", "v", lambda s: [(n, base(s)[n]) for n in names])
    lines.append("  // values of each row: J over x, y, z, yaw, roll, pitch, then the residual and the zero flag")
    lines.append("  function automatic int row_source(input int axis, input int column);")
    lines.append("    case (axis * 8 + column)")
    for axis in range(3):
        for column, name in enumerate(row_values(axis)):
            lines.append(f"      {axis * 8 + column}: return V_{name.upper()};")
    lines.append("      default: return 0;")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")
    lines += [
        "  // slot of a value's copy that holds it in a cycle",
        "  function automatic int slot(input int period, input int v, input int cycle);",
        "    return value_base(period, v) + (cycle - value_write(period, v) - 1) / period;",
        "  endfunction",
        "",
        "endpackage",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    if "--report" in sys.argv:
        for period in PERIODS:
            s = schedule(period)
            report(s)
            if "-v" in sys.argv:
                for t in TASKS:
                    if t.ops:
                        print(f"  {t.name:20s} {s.issue[t.ops[0].name]:3d} -> {s.write[t.writes[0]]:3d}  "
                              + " ".join(f"{op.name}@u{s.unit.get(op.name, 0)}" for op in t.ops))
                    else:
                        print(f"  {t.name:20s}     -> {s.write[t.writes[0]]:3d}")
                for name in VALUES:
                    if s.copies[name] > 1:
                        print(f"  copies {name} x{s.copies[name]} ({VALUES[name]} bits)")
        return
    path = sys.argv[1] if len(sys.argv) > 1 else "rtl/olv_field_layer.sv"
    write_package(path)


if __name__ == "__main__":
    main()
