# The floorplan check must fail on each of these damaged copies; run as: openroad -python check_floorplan_faults.py DB FOLDER [--jobs N]
import argparse
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import odb

FLOW_DIR = Path(__file__).resolve().parent
SETTINGS = FLOW_DIR / "settings.tcl"


def find_macro(block, name):
    pattern = re.compile(rf"(^|[./]){name}([./]|$)")
    found = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and pattern.search(inst.getName())]
    if len(found) != 1:
        raise RuntimeError(f"{len(found)} macros match {name}")
    return found[0]


def find_pad(block, name):
    inst = block.findInst(name)
    if inst is None:
        raise RuntimeError(f"no pad {name}")
    return inst


def keepout_centre(block):
    core = block.getCoreArea()
    return core.xMin() + 100 * block.getDbUnitsPerMicron(), core.yMin() + 100 * block.getDbUnitsPerMicron()


def cell_in_keepout(db, block):
    inst = next(inst for inst in block.getInsts() if inst.getMaster().isCore() and not inst.isFixed())
    inst.setLocation(*keepout_centre(block))


def strap_in_keepout(db, block):
    x, y = keepout_centre(block)
    swire = odb.dbSWire_create(block.findNet("VDD"), "ROUTED")
    odb.dbSBox_create(swire, db.getTech().findLayer("Metal4"), x, y, x + 2000, y + 50000, "STRIPE")


def obstruction_removed(db, block):
    obstruction = next(item for item in block.getObstructions() if item.getBBox().getTechLayer().getName() == "Metal3")
    odb.dbObstruction_destroy(obstruction)


# Fixed instances refuse to move, so each is set placed for the edit and fixed again.
def move(inst, location, orientation):
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    inst.setOrient(orientation)
    inst.setLocation(*location)
    inst.setPlacementStatus(status)


def macro_flipped(db, block):
    inst = find_macro(block, "u_decay")
    move(inst, inst.getLocation(), "R0")


def macro_moved(db, block):
    inst = find_macro(block, "u_fb1")
    x, y = inst.getLocation()
    move(inst, (x + 10 * block.getDbUnitsPerMicron(), y), inst.getOrient())


# u_trim stands over u_coef, facing it across one channel
def channel_shared(db, block):
    coef = find_macro(block, "u_coef")
    trim = find_macro(block, "u_trim")
    move(trim, (coef.getBBox().xMin(), coef.getBBox().yMax() + 60 * block.getDbUnitsPerMicron()), "R0")


def supply_via_removed(db, block):
    inst = find_macro(block, "u_fb0")
    bar = next(rect for iterm in inst.getITerms() if iterm.getMTerm().getName() == "VSS!"
               for layer, rect in iterm.getGeometries() if layer.getName() == "Metal4")
    for swire in block.findNet("VSS").getSWires():
        for shape in list(swire.getWires()):
            if shape.isVia() and shape.xMin() < bar.xMax() and bar.xMin() < shape.xMax() \
                    and shape.yMin() < bar.yMax() and bar.yMin() < shape.yMax():
                odb.dbSBox_destroy(shape)


def read_register_moved(db, block):
    inst = block.findInst("u_core.u_mem_system.u_mbist.fb0_word\\[0\\]$_DFF_P_")
    if inst is None:
        raise RuntimeError("no read register fb0_word[0]")
    core = block.getCoreArea()
    inst.setLocation((core.xMin() + core.xMax()) // 2, (core.yMin() + core.yMax()) // 2)


def swap_locations(first, second):
    first_place = (first.getLocation(), first.getOrient())
    move(first, second.getLocation(), second.getOrient())
    move(second, *first_place)


def pad_on_wrong_side(db, block):
    swap_locations(find_pad(block, "u_pad_w_sensor_conv"), find_pad(block, "u_pad_e_pose_irq"))


def reserved_pad_moved(db, block):
    swap_locations(find_pad(block, "u_pad_w_reserved_0"), find_pad(block, "u_pad_w_vdd_0"))


def clock_pad_moved(db, block):
    swap_locations(find_pad(block, "u_pad_n_clk"), find_pad(block, "u_pad_n_vdd_0"))


def sensor_clock_pad_moved(db, block):
    swap_locations(find_pad(block, "u_pad_w_sensor_clk"), find_pad(block, "u_pad_w_sensor_data_3"))


def plain_flop(db, block):
    inst = odb.dbInst_create(block, db.findMaster("sg13g2_dfrbpq_1"), "fault_plain_flop")
    core = block.getCoreArea()
    inst.setLocation(core.xMax() - 50000, core.yMax() - 50000)
    inst.setPlacementStatus("PLACED")


def pad_pin(block, port, pin):
    for iterm in block.findBTerm(port).getNet().getITerms():
        found = iterm.getInst().findITerm(pin)
        if iterm.getInst().getMaster().isPad() and found is not None:
            return found
    raise RuntimeError(f"no pad pin {pin} on {port}")


# Scan data pins of a chain's flops and lockup latches in order, and its tail gate's input
def chain_of(block, number):
    gate = next(iterm.getInst() for iterm in pad_pin(block, f"scan_out_o[{number}]", "c2p").getNet().getITerms()
                if iterm.isOutputSignal())
    net = pad_pin(block, f"scan_in_i[{number}]", "p2c").getNet()
    pins = []
    while True:
        loads = [iterm for iterm in net.getITerms()
                 if iterm.getMTerm().getName() == "SCD"
                 or (iterm.getMTerm().getName() == "D" and iterm.getInst().getMaster().getName() == "sg13g2_dllrq_1")]
        tail = [iterm for iterm in net.getITerms() if iterm.getInst() == gate and iterm.isInputSignal()]
        if tail and not loads:
            return pins, tail[0]
        if len(loads) != 1:
            raise RuntimeError(f"chain {number} is not a plain chain at {net.getName()}")
        pins.append(loads[0])
        net = loads[0].getInst().findITerm("Q").getNet()


def flop_off_chain(db, block):
    pins, _ = chain_of(block, 2)
    taken, following = pins[100], pins[101]
    net = taken.getNet()
    following.connect(net)
    taken.disconnect()


def unbalanced(db, block):
    first, first_gate = chain_of(block, 3)
    second, second_gate = chain_of(block, 2)
    middle = len(first) // 2
    while first[middle].getInst().getMaster().getName() == "sg13g2_dllrq_1" or \
            first[middle + 1].getInst().getMaster().getName() == "sg13g2_dllrq_1":
        middle += 1
    first_end = first_gate.getNet()
    second_end = second_gate.getNet()
    # the second half of chain 3 moves behind the tail of chain 2
    first_gate.connect(first[middle].getNet())
    first[middle + 1].connect(second_end)
    second_gate.connect(first_end)


def lockup_removed(db, block):
    latch = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "sg13g2_dllrq_1")
    data = latch.findITerm("D").getNet()
    for iterm in list(latch.findITerm("Q").getNet().getITerms()):
        if not iterm.isOutputSignal():
            iterm.connect(data)
    odb.dbInst_destroy(latch)


def tail_on_first_stage(db, block):
    pins, _ = chain_of(block, 1)
    if not pins[-1].getInst().rename("fault_sync.first_stage"):
        raise RuntimeError("cannot rename the tail flop")


def head_open(db, block):
    pad_pin(block, "scan_in_i[3]", "p2c").disconnect()


def tail_off_pad(db, block):
    pad_pin(block, "scan_out_o[0]", "c2p").disconnect()


def enable_off(db, block):
    pins, _ = chain_of(block, 0)
    flop = next(iterm.getInst() for iterm in reversed(pins) if iterm.getMTerm().getName() == "SCD")
    flop.findITerm("SCE").disconnect()


def rail_on_own_net(db, block):
    net = odb.dbNet_create(block, "fault_vdd_RING")
    net.setSpecial()
    net.setSigType("POWER")
    find_pad(block, "u_pad_w_sensor_clk").findITerm("vdd").connect(net)


def pad_strap_removed(db, block):
    pad = find_pad(block, "u_pad_n_vdd_2")
    box = pad.getBBox()
    for swire in block.findNet("VDD").getSWires():
        shapes = [shape for shape in swire.getWires() if not shape.isVia()]
        if any(shape.xMin() < box.xMax() and shape.xMax() > box.xMin() and shape.yMin() < box.yMax()
               and shape.yMax() > box.yMin() for shape in shapes):
            odb.dbSWire_destroy(swire)
            return
    raise RuntimeError("no VDD strap on u_pad_n_vdd_2")


# name, damage to the database or the settings, what the check must say
FAULTS = [
    ("cell_in_keepout", cell_in_keepout, None, "lies in the keep-out"),
    ("strap_in_keepout", strap_in_keepout, None, "has a Metal4 shape in the keep-out"),
    ("obstruction_removed", obstruction_removed, None, "keep-out has no obstruction on Metal3"),
    ("macro_flipped", macro_flipped, None, "macro u_decay has its pins on the south edge"),
    ("macro_moved", macro_moved, None, "macro u_fb1 stands 30.0 um from the west core edge"),
    ("channel_shared", channel_shared, None, "share a channel"),
    ("supply_via_removed", supply_via_removed, None, "macro u_fb0 has 1 Metal4 supply bars without a via"),
    ("read_register_moved", read_register_moved, None, "of u_fb0 lies outside its band"),
    ("clock_pad_moved", clock_pad_moved, None, "pad u_pad_n_clk does not face the gap between u_offset and u_gain"),
    ("sensor_clock_pad_moved", sensor_clock_pad_moved, None,
     "pad u_pad_w_sensor_clk does not face the gap between u_fb0 and u_fb1"),
    ("pad_on_wrong_side", pad_on_wrong_side, None, "port sensor_conv_o is on the east side"),
    ("reserved_pad_moved", reserved_pad_moved, None, "not the four reserved pads"),
    ("rail_on_own_net", rail_on_own_net, None, "1 pad ring pins that belong on VDD are on fault_vdd_RING"),
    ("pad_strap_removed", pad_strap_removed, None, "supply pad u_pad_n_vdd_2 has no VDD strap on its pin"),
    ("plain_flop", plain_flop, None, "flop fault_plain_flop (sg13g2_dfrbpq_1) is not a scan flop"),
    ("flop_off_chain", flop_off_chain, None, "is on no scan chain"),
    ("unbalanced", unbalanced, None, "scan chains are unbalanced"),
    ("lockup_removed", lockup_removed, None, "no lockup latch from"),
    ("tail_on_first_stage", tail_on_first_stage, None, "chain 1 ends on synchronizer first stage"),
    ("head_open", head_open, None, "scan_in_i[3] starts no chain"),
    ("tail_off_pad", tail_off_pad, None, "scan_out_o[0] is not driven by a gate with the scan enable"),
    ("enable_off", enable_off, None, "has its SCE off the scan enable"),
    ("signals_on_topmetal", None, ("signal_layers", "Metal2-TopMetal1"), "signals end on TopMetal1"),
    ("utilization_target", None, ("utilization", "0.45"), "utilization"),
]


def openroad_python(*arguments):
    return subprocess.run(["openroad", "-no_init", "-exit", "-python", *map(str, arguments)],
                          capture_output=True, text=True, timeout=600)


def write_damaged(database, name, damaged_db):
    damage = next(fault[1] for fault in FAULTS if fault[0] == name)
    db = odb.read_db(odb.dbDatabase.create(), database)
    damage(db, db.getChip().getBlock())
    odb.write_db(db, damaged_db)


# Each copy is damaged in a session of its own, so that copies can be checked side by side.
def run_fault(database, folder, fault):
    name, damage, setting, expected = fault
    damaged_db = database
    settings = SETTINGS
    if damage is not None:
        damaged_db = str(folder / f"{name}.odb")
        made = openroad_python(__file__, database, folder, "--damage", name)
        if made.returncode != 0:
            return False, f"damage {name} failed\n{made.stdout[-2000:]} {made.stderr[-2000:]}"
    if setting is not None:
        key, value = setting
        text, count = re.subn(rf"^set {key} \S+$", f"set {key} {value}", SETTINGS.read_text(), flags=re.M)
        if count != 1:
            raise RuntimeError(f"settings have no single line for {key}")
        settings = folder / f"{name}.tcl"
        settings.write_text(text)
    result = openroad_python(FLOW_DIR / "check_floorplan.py", damaged_db, "--settings", settings)
    caught = result.returncode == 1 and expected in result.stdout and "FLOORPLAN CHECK FAILED" in result.stdout
    if damage is not None:
        Path(damaged_db).unlink()
    return caught, f"{result.stdout[-2000:]} {result.stderr[-2000:]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--damage", metavar="NAME")
    arguments = parser.parse_args()
    arguments.folder.mkdir(parents=True, exist_ok=True)

    if arguments.damage:
        write_damaged(arguments.database, arguments.damage, str(arguments.folder / f"{arguments.damage}.odb"))
        return

    missed = 0
    with ThreadPoolExecutor(arguments.jobs) as pool:
        results = pool.map(lambda fault: run_fault(arguments.database, arguments.folder, fault), FAULTS)
        for (name, _, _, _), (caught, output) in zip(FAULTS, results):
            print(f"{'caught' if caught else 'MISSED'} {name}", flush=True)
            if not caught:
                missed += 1
                print(output)
    print(f"the floorplan check caught {len(FAULTS) - missed} of {len(FAULTS)} damaged copies")
    sys.exit(1 if missed else 0)


main()
