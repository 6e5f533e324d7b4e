"""Frames for the fit engine testbench, and the check of its trace against model/engine.py.

python3 -m tests.unit.engine.engine_cases write DIR COLUMNS
python3 -m tests.unit.engine.engine_cases check DIR COLUMNS
"""

import math
import os
import random
import sys

from model import engine
from model.field import field_float
from model.fixed import unsigned

PITCH = 1 << 16
REACH = 0x3000


def nominal_coef(rng):
    first = [rng.randint(6000, 9000), rng.randint(6000, 9000), rng.randint(8000, 12000)]
    third = [rng.randint(200, 800) for _ in range(3)]
    word0 = sum(a << (16 * i) for i, a in enumerate(first)) | (16384 << 48)
    word1 = sum(a << (16 * i) for i, a in enumerate(third))
    word2 = rng.randrange(1 << 16) | rng.randrange(1 << 16) << 16
    return [word0, word1, word2, 0]


def pose_words(x, y, z=0.5, yaw=0.0, roll=0.0, pitch=0.0):
    return [unsigned(round(x * PITCH), 24), unsigned(round(y * PITCH), 24), unsigned(round(z * PITCH), 24),
            unsigned(round(yaw / (2 * math.pi) * (1 << 24)), 24), unsigned(round(roll * PITCH), 24),
            unsigned(round(pitch * PITCH), 24)]


# name: (slot positions (None for a disabled slot), zero trims, soft clear cycle, threshold)
CASES = {
    "centre": ([(5.5, 5.5), None, None, None], False, 0, 0x10),
    "edge": ([(0.5, 5.2), None, None, None], False, 0, 0x10),
    "corner": ([None, None, None, (11.3, 0.4)], False, 0, 0x10),
    "two": ([(3.2, 4.1), None, (8.7, 7.3), None], False, 0, 0x10),
    "four": ([(2.5, 2.5), (8.5, 2.5), (2.5, 8.5), (8.5, 8.5)], False, 0, 0x10),
    "spacing": ([(5.0, 5.0), (7.0, 5.0), (5.0, 7.0), None], True, 0, 0x10),
    "singular": ([None, (30.0, -20.0), None, None], False, 0, 0xFFFF),
    "none": ([None, None, None, None], False, 0, 0x10),
    "cleared": ([(4.5, 6.5), (9.0, 3.0), None, None], False, 900, 0x10),
    "crowded": ([(4.5, 4.5), (7.5, 4.5), (4.5, 7.5), (7.5, 7.5)], False, 0, 0x10),
}


def build(name, seed):
    rng = random.Random(seed)
    positions, zero_trims, clear_cycle, threshold = CASES[name]
    movers = [rng.randrange(64) for _ in range(4)]
    coef = [0] * 256
    for mover in range(64):
        coef[4 * mover:4 * mover + 4] = nominal_coef(rng)
    decay = []
    with open("tests/cases/decay_default.hex") as handle:
        for line in handle:
            if not line.startswith("//") and line.strip():
                decay.append(int(line, 16))
    offset = []
    gain = []
    trim = []
    for _ in range(256):
        offset.append(sum(unsigned(rng.randint(-300, 300), 16) << (16 * a) for a in range(3)))
        gain.append(sum(rng.randint(15500, 17300) << (16 * a) for a in range(3)))
        if zero_trims:
            trim.append(0)
        else:
            trim.append(unsigned(rng.randint(-200, 200), 16) << 16 | unsigned(rng.randint(-200, 200), 16))

    # the frame: the field of the true poses, a little away from the predictions
    slots = []
    truths = []
    for slot, position in enumerate(positions):
        if position is None:
            slots.append(dict(enable=0, mover=movers[slot], pose=[0] * 6))
            continue
        x, y = position
        yaw = rng.uniform(-0.3, 0.3)
        slots.append(dict(enable=1, mover=movers[slot], pose=pose_words(x, y, 0.55, yaw)))
        truths.append((movers[slot], (x + rng.uniform(-0.05, 0.05), y + rng.uniform(-0.05, 0.05), 0.5,
                                       yaw + rng.uniform(-0.02, 0.02), 0.0, 0.0)))
    frame = []
    for index in range(144):
        row, column = divmod(index, 12)
        word = 0
        field = [0.0, 0.0, 0.0]
        for mover, pose in truths:
            b = field_float(coef[4 * mover:4 * mover + 4], pose, column, row)
            field = [f + v for f, v in zip(field, b)]
        for axis in range(3):
            low = 32 - 16 * axis
            off = (offset[index] >> low) & 0xFFFF
            off = off - 65536 if off >= 32768 else off
            scale = (gain[index] >> low) & 0xFFFF
            raw = round(field[axis] * 16384 / scale) + off + rng.randint(-3, 3)
            raw = max(-32768, min(32767, raw))
            word |= unsigned(raw, 16) << low
        frame.append(word)
    frame += [0] * (256 - 144)

    settings = dict(reach=REACH, damping=0x100, threshold=threshold, frame_number=rng.randrange(256),
                    rx_status=rng.randrange(256))
    tables = dict(offset=offset, gain=gain, trim=trim, coef=coef, decay=decay)
    lead = rng.randrange(4, 12)
    return frame, tables, slots, settings, lead, clear_cycle


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def write(directory, columns):
    for number, name in enumerate(CASES):
        frame, tables, slots, settings, lead, clear_cycle = build(name, 1000 + number)
        case = os.path.join(directory, name)
        os.makedirs(case, exist_ok=True)
        write_hex(os.path.join(case, "frame.hex"), frame, 12)
        write_hex(os.path.join(case, "offset.hex"), tables["offset"], 12)
        write_hex(os.path.join(case, "gain.hex"), tables["gain"], 12)
        write_hex(os.path.join(case, "trim.hex"), tables["trim"], 8)
        write_hex(os.path.join(case, "coef.hex"), tables["coef"], 16)
        write_hex(os.path.join(case, "decay.hex"), tables["decay"], 8)
        load = sum(1 << s for s in range(4))
        enable = sum(slot["enable"] << s for s, slot in enumerate(slots))
        words = [settings["reach"], settings["damping"], settings["threshold"], settings["frame_number"],
                 settings["rx_status"], load, enable, lead, clear_cycle]
        words += [slot["mover"] for slot in slots]
        for slot in slots:
            words += slot["pose"]
        write_hex(os.path.join(case, "settings.hex"), words, 8)


def read_trace(path):
    events = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            events.setdefault(fields[0], []).append([int(v) for v in fields[1:]])
    return events


def compare(label, expected, observed, errors):
    if expected != observed:
        for index, (want, got) in enumerate(zip(expected, observed)):
            if want != got:
                errors.append(f"{label} item {index}: expected {want}, got {got}")
                break
        if len(expected) != len(observed):
            errors.append(f"{label}: expected {len(expected)} items, got {len(observed)}")


def check_case(case, name, columns):
    number = list(CASES).index(name)
    frame, tables, slots, settings, lead, clear_cycle = build(name, 1000 + number)
    trace = read_trace(os.path.join(case, "trace.txt"))
    errors = []
    phase = trace["F"][0][1]
    latencies = [engine.FM_LATENCY[columns]] * 2 + [engine.mac_latency(columns)] * 2
    latencies += [engine.SOLVE_CYCLES, engine.PASS_SETUP]
    compare("unit latencies (field, engine copy, MAC, engine copy, solver, pass setup)", [latencies],
            trace.get("L", []), errors)
    if clear_cycle:
        # only the cut matters here: nothing is queued or sent after the soft clear
        late = [q for q in trace.get("Q", []) if q[0] >= clear_cycle]
        late += [p for p in trace.get("P", []) if p[0] >= clear_cycle]
        if late:
            errors.append(f"activity after the soft clear: {late[:3]}")
        sent = [b for b in trace.get("B", []) if b[0] > clear_cycle + 8 and b[1]]
        if sent:
            errors.append(f"pose_valid after the soft clear: {sent[:3]}")
        idle = [d for d in trace.get("D", []) if d[1] == 1 and d[0] >= 0]
        if not idle or idle[-1][0] != clear_cycle + 1:
            errors.append(f"engine_idle after the soft clear: {idle}")
        return errors

    result = engine.fit_frame(frame[:144], tables, slots, settings, columns)
    passes = result["passes"]
    compare("pass starts", [[p["start"], p["slot"]] for p in passes], trace.get("P", []), errors)
    compare("MAC clears", [[p["clear"]] for p in passes], trace.get("K", []), errors)
    compare("solve starts", [[p["solve_start"]] for p in passes], trace.get("V", []), errors)
    measured = [[done[0] - start[0]] for start, done in zip(trace.get("V", []), trace.get("O", []))]
    compare("solve cycles", [[engine.SOLVE_CYCLES]] * len(passes), measured, errors)
    commits = sorted([[p["commit"], p["slot"], int(p["singular"])] for p in passes])
    compare("commits", commits, trace.get("C", []), errors)

    sensors = []
    period = engine.sensor_period(columns)
    for item in passes:
        for index, sensor in enumerate(item["sensors"]):
            lanes = []
            for other in sensor["others"]:
                lanes += [1, other["dx"], other["dy"]] if other else [0, 0, 0]
            sensors.append([item["start"] + engine.PASS_SETUP + index * period, sensor["dx"], sensor["dy"]]
                           + sensor["meas"] + [int(sensor["zero"])] + lanes)
    observed = [s[:16] for s in trace.get("S", [])]
    compare("sensors", sensors, observed, errors)

    queue = [[cycle, byte, 0] for cycle, byte in zip(result["queue_cycles"], result["records"])]
    queue[-1][2] = 1
    compare("queued bytes", queue, trace.get("Q", []), errors)

    pins = engine.pose_byte_cycles(result["queue_cycles"], phase)
    sent = [[cycle, 1, byte] for cycle, byte in zip(pins, result["records"])]
    observed = [b for b in trace.get("B", []) if b[1] == 1]
    # a byte equal to its predecessor leaves no change to trace
    expected = [s for k, s in enumerate(sent) if k == 0 or s[0] != sent[k - 1][0] + 4 or s[2] != sent[k - 1][2]]
    compare("pose bytes", expected, observed, errors)

    idle = [d for d in trace.get("D", []) if d[1] == 1 and d[0] >= 0]
    compare("engine_idle", [[result["idle_cycle"], 1]], idle, errors)
    status = trace["E"][0][1:]
    compare("slot status", result["status"], status, errors)
    return errors


def check(directory, columns):
    failed = 0
    for name in CASES:
        errors = check_case(os.path.join(directory, name), name, columns)
        if errors:
            failed += 1
            print(f"FAIL {name} C={columns}")
            for error in errors:
                print("  " + error)
        else:
            print(f"ok   {name} C={columns}")
    return failed


def main():
    command, directory, columns = sys.argv[1], sys.argv[2], int(sys.argv[3])
    if command == "write":
        write(directory, columns)
        return 0
    return 1 if check(directory, columns) else 0


if __name__ == "__main__":
    sys.exit(main())
