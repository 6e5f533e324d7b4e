# The clock report must fail on each of these inputs; run as: openroad -python clock_report_faults.py DB FOLDER
import os
import subprocess
import sys
from pathlib import Path

import odb

FLOW_DIR = Path(__file__).resolve().parent
DELAY_CELL = "sg13g2_dlygate4sd3_1"
DELAY_STAGES = 6


# A chain of delay cells in front of u_fb0's A_CLK, placed on the pin, so the macro is
# clocked well after its read registers.
def late_macro_clock(db, block):
    macro = next(inst for inst in block.getInsts() if inst.getName().endswith("u_fb0.macro"))
    clock_pin = macro.findITerm("A_CLK")
    x, y = macro.getLocation()
    net = clock_pin.getNet()
    clock_pin.disconnect()
    master = db.findMaster(DELAY_CELL)
    for stage in range(DELAY_STAGES):
        cell = odb.dbInst_create(block, master, f"fault_clock_delay_{stage}")
        cell.setLocation(x, y)
        cell.setPlacementStatus("PLACED")
        cell.findITerm("A").connect(net)
        net = odb.dbNet_create(block, f"fault_clock_delay_{stage}")
        cell.findITerm("X").connect(net)
    clock_pin.connect(net)


# The damaged copy no longer matches an extracted SPEF, so its parasitics are estimated.
def run_report(database):
    environment = dict(os.environ, CLOCK_DB=database)
    environment.pop("CLOCK_SPEF", None)
    return subprocess.run(["openroad", "-no_init", "-exit", str(FLOW_DIR / "clock_report.tcl")],
                          capture_output=True, text=True, timeout=3600, env=environment)


def main():
    database, folder = sys.argv[1], Path(sys.argv[2])
    folder.mkdir(parents=True, exist_ok=True)

    db = odb.read_db(odb.dbDatabase.create(), database)
    late_macro_clock(db, db.getChip().getBlock())
    damaged = folder / "late_macro_clock.odb"
    odb.write_db(db, str(damaged))

    # name, input, what the report must say
    faults = [
        ("late_macro_clock", str(damaged), "u_fb0.macro/A_CLK is clocked"),
        ("missing_database", str(folder / "missing.odb"), "no database"),
    ]
    missed = 0
    for name, path, expected in faults:
        result = run_report(path)
        caught = result.returncode == 1 and "CLOCK REPORT FAILED" in result.stdout and expected in result.stdout
        print(f"{'caught' if caught else 'MISSED'} {name}")
        if not caught:
            missed += 1
            print(result.stdout[-3000:], result.stderr[-2000:])
    damaged.unlink()
    print(f"the clock report caught {len(faults) - missed} of {len(faults)} faulty inputs")
    sys.exit(1 if missed else 0)


main()
