# The utilization check must fail on each of these inputs; run as: openroad -python utilization_faults.py DB FOLDER
import subprocess
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import FLOW_DIR, UTILIZATION_BAND, areas, keepout_box, read_settings

SETTINGS = FLOW_DIR / "settings.tcl"
SPARE_MACRO = "RM_IHPSG13_1P_256x64_c2_bm_bist"


# Unplaced copies of the largest SRAM, enough to lift the design half a point over the limit
def spare_macros(db, block):
    settings = read_settings(SETTINGS)
    limit = settings["utilization"] + UTILIZATION_BAND[1]
    cell_area, macro_area, free_area = areas(block, keepout_box(block, settings))
    master = db.findMaster(SPARE_MACRO)
    excess = (limit + 0.005) * free_area - cell_area - macro_area
    count = max(1, int(excess // (master.getWidth() * master.getHeight())) + 1)
    for index in range(count):
        odb.dbInst_create(block, master, f"fault_spare_macro_{index}")


def run_check(database):
    return subprocess.run(
        ["openroad", "-no_init", "-exit", "-python", str(FLOW_DIR / "utilization.py"), database],
        capture_output=True, text=True, timeout=600)


def main():
    database, folder = sys.argv[1], Path(sys.argv[2])
    folder.mkdir(parents=True, exist_ok=True)

    db = odb.read_db(odb.dbDatabase.create(), database)
    spare_macros(db, db.getChip().getBlock())
    damaged = folder / "spare_macros.odb"
    odb.write_db(db, str(damaged))

    # name, input, what the check must say
    faults = [
        ("spare_macros", str(damaged), "is above"),
        ("missing_database", str(folder / "missing.odb"), "no database"),
    ]
    missed = 0
    for name, path, expected in faults:
        result = run_check(path)
        caught = result.returncode == 1 and "UTILIZATION CHECK FAILED" in result.stdout and expected in result.stdout
        print(f"{'caught' if caught else 'MISSED'} {name}")
        if not caught:
            missed += 1
            print(result.stdout[-2000:], result.stderr[-2000:])
    damaged.unlink()
    print(f"the utilization check caught {len(faults) - missed} of {len(faults)} faulty inputs")
    sys.exit(1 if missed else 0)


main()
