"""Cycle-exact model of the fit engine and the pose transmitter for one frame."""

import argparse

from model.field import field_rows
from model.fixed import field, sat, unsigned, wrap
from model.solver import mac, solve

SLOTS = 4
LANES = SLOTS - 1
ITERATIONS = 3
PARAMS = 6
YAW = 3
TERMS = 27
TILE = 12
WINDOW = 6
POSE_BITS = 24

# gatherer: pass start to the first read, read to sensor_valid
WINDOW_LEAD = 2
GATHER_LATENCY = 15
PASS_SETUP = WINDOW_LEAD + GATHER_LATENCY

# latencies of the other units, compared with their RTL by the engine testbench
FM_LATENCY = {5: 46, 6: 44, 7: 51, 8: 51, 9: 44}
SOLVE_CYCLES = 340
ACC_READ_LATENCY = 1

POSE_RECORD_BYTES = 20
END_RECORD_BYTES = 4
QUEUE_BYTES = 84
POSE_DIVIDE = 4
POSE_LOAD_PHASE = 2


def row_cycles(columns):
    return (TERMS + columns - 1) // columns


def sensor_period(columns):
    return 3 * row_cycles(columns)


def mac_latency(columns):
    return row_cycles(columns) + 3


def clear_offset(columns):
    """Pass start to the MAC clear, one cycle before the pass's first row."""
    return PASS_SETUP + FM_LATENCY[columns] - 1


def last_row_offset(columns):
    """Pass start to the pass's last row_valid."""
    period = sensor_period(columns)
    return PASS_SETUP + (WINDOW * WINDOW - 1) * period + FM_LATENCY[columns] + 2 * row_cycles(columns)


def pass_order(enabled):
    return [(slot, iteration) for iteration in range(ITERATIONS) for slot in range(SLOTS) if enabled[slot]]


def schedule(enabled, columns):
    """Event cycles of one frame, counted from the frame_start cycle (cycle 0).

    Returns a list of passes, each a dict with slot, iteration, start, clear, last_row, handoff,
    solve_start, done and commit.
    """
    passes = [dict(slot=slot, iteration=iteration) for slot, iteration in pass_order(enabled)]
    handoff_wait = mac_latency(columns)
    clear = clear_offset(columns)
    length = last_row_offset(columns)

    next_pass = 0
    active = None
    waiting = None
    solving = None
    held = None
    last_handoff = None
    committed = [-1] * SLOTS
    cycle = 1
    while any("commit" not in item for item in passes):
        if solving is not None and passes[solving]["done"] == cycle:
            held = solving
            solving = None
        pass_busy = active is not None and cycle <= passes[active]["last_row"]
        if active is not None and not pass_busy:
            waiting = active
            active = None

        # commit at once, or at the end of the pass in progress
        commit_now = held is not None and not pass_busy
        if commit_now:
            item = passes[held]
            item["commit"] = cycle
            committed[item["slot"]] = item["iteration"]
            held = None
        solver_free = not commit_now and held is None and solving is None

        # hand-off when the accumulators are final and the solver is free
        handoff_now = (waiting is not None and solver_free
                       and cycle >= passes[waiting]["last_row"] + handoff_wait)
        if handoff_now:
            item = passes[waiting]
            item["handoff"] = cycle
            item["solve_start"] = cycle + TERMS + ACC_READ_LATENCY
            item["done"] = item["solve_start"] + SOLVE_CYCLES
            last_handoff = cycle
            solving = waiting
            waiting = None

        # The next pass may start before the hand-off only when nothing can delay the hand-off,
        # so that its MAC clear still comes after the last accumulator read.
        if waiting is None:
            cleared = last_handoff is None or cycle + clear >= last_handoff + TERMS
        else:
            cleared = solver_free and cycle + clear >= passes[waiting]["last_row"] + handoff_wait + TERMS
        if not pass_busy and not commit_now and held is None and cleared and next_pass < len(passes):
            item = passes[next_pass]
            if item["iteration"] == 0 or committed[item["slot"]] >= item["iteration"] - 1:
                item["start"] = cycle
                item["clear"] = cycle + clear
                item["last_row"] = cycle + length
                active = next_pass
                next_pass += 1

        cycle += 1
    return passes


def corrected(raw, offset, gain):
    return sat(((raw - offset) * gain) >> 14, 16)


def gather_pass(frame, tables, poses, enabled, primary, reach):
    """The 36 sensors of one pass, with the status flags they raise."""
    x = wrap(poses[primary][0], POSE_BITS)
    y = wrap(poses[primary][1], POSE_BITS)
    first_column = (x >> 16) - 2
    first_row = (y >> 16) - 2
    reach_square = reach * reach
    sensors = []
    flags = dict(spacing=False, tie=False, clipped=False)
    for window_row in range(WINDOW):
        for window_column in range(WINDOW):
            row = first_row + window_row
            column = first_column + window_column
            if not (0 <= row < TILE and 0 <= column < TILE):
                flags["clipped"] = True
                sensors.append(dict(dx=0, dy=0, meas=[0, 0, 0], zero=True, others=[None] * LANES))
                continue
            index = TILE * row + column
            word = frame[index]
            meas = []
            for axis in range(3):
                low = 32 - 16 * axis
                raw = field(word, low, 16)
                offset = field(tables["offset"][index], low, 16)
                gain = field(tables["gain"][index], low, 16)
                meas.append(corrected(raw, offset, gain))
            trim_dx = field(tables["trim"][index], 16, 16)
            trim_dy = field(tables["trim"][index], 0, 16)
            position_x = column * 4096 + trim_dx
            position_y = row * 4096 + trim_dy
            dx = sat(position_x - (x >> 4), 16)
            dy = sat(position_y - (y >> 4), 16)

            # every other mover in reach, in the lane of its slot, and the nearest two for the status
            others = [None] * LANES
            best = None
            second = None
            for slot in range(SLOTS):
                if slot == primary or not enabled[slot]:
                    continue
                other_x = position_x - (wrap(poses[slot][0], POSE_BITS) >> 4)
                other_y = position_y - (wrap(poses[slot][1], POSE_BITS) >> 4)
                distance = min(abs(other_x), 0xFFFF) ** 2 + min(abs(other_y), 0xFFFF) ** 2
                if distance >= reach_square:
                    continue
                others[lane_of(slot, primary)] = dict(slot=slot, dx=sat(other_x, 16), dy=sat(other_y, 16))
                candidate = (distance, slot)
                if best is None or distance < best[0]:
                    second = best
                    best = candidate
                elif second is None or distance < second[0]:
                    second = candidate
            if second is not None:
                flags["spacing"] = True
                if second[0] == best[0]:
                    flags["tie"] = True
            sensors.append(dict(dx=dx, dy=dy, meas=meas, zero=False, others=others))
    return sensors, flags


def lane_of(slot, primary):
    """Lane of another slot in a pass: the slots but the primary, in slot order."""
    return slot - 1 if slot > primary else slot


def lane_slot(lane, primary):
    return lane + 1 if lane >= primary else lane


def coefficient_words(tables, mover):
    return [tables["coef"][4 * mover + k] for k in range(4)]


def commit(pose, delta):
    updated = []
    for component in range(PARAMS):
        total = wrap(pose[component], POSE_BITS) + wrap(delta[component], POSE_BITS)
        if component == YAW:
            updated.append(unsigned(total, POSE_BITS))
        else:
            updated.append(unsigned(sat(total, POSE_BITS), POSE_BITS))
    return updated


def status_byte(flags):
    return flags["singular"] | flags["spacing"] << 1 | flags["tie"] << 2 | flags["clipped"] << 3


def pose_record(slot, status, pose):
    record = [0x80 + slot, status]
    for component in pose:
        value = unsigned(component, POSE_BITS)
        record += [(value >> 16) & 0xFF, (value >> 8) & 0xFF, value & 0xFF]
    return record


def fit_frame(frame_words, tables, slots, settings, mac_columns, field_function=field_rows):
    """Fit one frame.

    slots: four dicts (enable, mover, pose[6] as 24-bit words), the slot table after the LOAD rule.
    settings: dict(reach, damping, threshold, frame_number, rx_status).
    Returns records (bytes in queue order), queue_cycles (cycle of each queued byte), the pass
    schedule, passes (with their sensors and deltas), final poses and status.
    """
    enabled = [bool(slot["enable"]) for slot in slots]
    poses = [[unsigned(value, POSE_BITS) for value in slot["pose"]] for slot in slots]
    movers = [slot["mover"] & 0x3F for slot in slots]
    status = [dict(singular=0, spacing=0, tie=0, clipped=0) for _ in range(SLOTS)]
    passes = schedule(enabled, mac_columns)

    # the work in cycle order, so that each pass reads the poses committed before it
    events = []
    for number, item in enumerate(passes):
        events.append((item["start"], 1, number))
        events.append((item["commit"], 0, number))
    events.sort()

    records = []
    queue_cycles = []
    deltas = {}
    for cycle, kind, number in events:
        item = passes[number]
        slot = item["slot"]
        if kind == 1:
            sensors, flags = gather_pass(frame_words, tables, poses, enabled, slot, settings["reach"])
            for name, value in flags.items():
                status[slot][name] |= int(value)
            primary = dict(coef=coefficient_words(tables, movers[slot]), pose=poses[slot])
            rows = []
            for sensor in sensors:
                others = []
                for other in sensor["others"]:
                    if other is not None:
                        other = dict(coef=coefficient_words(tables, movers[other["slot"]]), pose=poses[other["slot"]],
                                     dx=other["dx"], dy=other["dy"])
                    others.append(other)
                rows += field_function(primary, sensor, others, tables["decay"])
            delta, singular = solve(mac(rows, mac_columns), settings["damping"], settings["threshold"])
            deltas[number] = (delta, singular)
            item["sensors"] = sensors
            item["rows"] = rows
        else:
            delta, singular = deltas[number]
            item["delta"] = delta
            item["singular"] = singular
            if singular:
                status[slot]["singular"] = 1
            else:
                poses[slot] = commit(poses[slot], delta)
            item["pose"] = list(poses[slot])
            if item["iteration"] == ITERATIONS - 1:
                record = pose_record(slot, status_byte(status[slot]), poses[slot])
                records += record
                queue_cycles += [cycle + 1 + k for k in range(POSE_RECORD_BYTES)]

    last = max([item["commit"] for item in passes], default=0)
    end_first = last + 1 + (POSE_RECORD_BYTES if passes else 0)
    mask = sum(1 << slot for slot in range(SLOTS) if enabled[slot])
    records += [0xE0, settings["frame_number"] & 0xFF, settings["rx_status"] & 0xFF, mask]
    queue_cycles += [end_first + k for k in range(END_RECORD_BYTES)]
    return dict(records=records, queue_cycles=queue_cycles, schedule=[item["start"] for item in passes],
                passes=passes, poses=poses, status=[status_byte(flags) for flags in status],
                idle_cycle=queue_cycles[-1] + 1)


def pose_byte_cycles(queue_cycles, divider_phase):
    """Cycle in which each queued byte appears on pose_data.

    divider_phase is the pose clock counter in the frame_start cycle. The output registers load at
    the end of a cycle in which the counter is POSE_LOAD_PHASE, from a queue entry written before
    that cycle, so the byte shows from the next cycle on.
    """
    cycles = []
    load = 0
    while (divider_phase + load) % POSE_DIVIDE != POSE_LOAD_PHASE:
        load += 1
    for written in queue_cycles:
        while load <= written:
            load += POSE_DIVIDE
        cycles.append(load + 1)
        load += POSE_DIVIDE
    return cycles


def latency_table(columns_list=(5, 6, 7, 8, 9), slots=4):
    """Cycles from frame_start to the last pose byte on the pins, worst divider phase."""
    rows = []
    for columns in columns_list:
        enabled = [slot < slots for slot in range(SLOTS)]
        passes = schedule(enabled, columns)
        last = max(item["commit"] for item in passes)
        queue = [last + 1 + k for k in range(POSE_RECORD_BYTES + END_RECORD_BYTES)]
        worst = max(pose_byte_cycles(queue, phase)[-1] for phase in range(POSE_DIVIDE))
        spacing = passes[1]["start"] - passes[0]["start"] if len(passes) > 1 else 0
        rows.append(dict(columns=columns, pass_length=last_row_offset(columns) + 1,
                         first_commit=passes[0]["commit"], period=spacing, last_commit=last,
                         last_byte=worst))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Fit schedule of one frame")
    parser.add_argument("--slots", type=int, default=4)
    arguments = parser.parse_args()
    print("columns pass_length period last_commit last_byte")
    for row in latency_table(slots=arguments.slots):
        print(f"{row['columns']:7d} {row['pass_length']:11d} {row['period']:6d} "
              f"{row['last_commit']:11d} {row['last_byte']:9d}")


if __name__ == "__main__":
    main()
