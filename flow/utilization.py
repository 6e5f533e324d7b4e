# Utilization of a database; run as: openroad -python utilization.py DB [--settings FILE]
import argparse
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import FLOW_DIR, UTILIZATION_BAND, areas, keepout_box, read_settings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--settings", type=Path, default=FLOW_DIR / "settings.tcl")
    arguments = parser.parse_args()

    if not Path(arguments.database).is_file():
        print(f"UTILIZATION CHECK FAILED: no database {arguments.database}")
        sys.exit(1)
    db = odb.read_db(odb.dbDatabase.create(), arguments.database)
    if db is None or db.getChip() is None:
        print(f"UTILIZATION CHECK FAILED: cannot read {arguments.database}")
        sys.exit(1)
    block = db.getChip().getBlock()
    settings = read_settings(arguments.settings)

    # The outline is held at the settings' utilization, and placement, the clock tree
    # and repair may add up to the floorplan check's allowance above it.
    limit = settings["utilization"] + UTILIZATION_BAND[1]
    cell_area, macro_area, free_area = areas(block, keepout_box(block, settings))
    utilization = (cell_area + macro_area) / free_area
    square_micron = block.getDbUnitsPerMicron() ** 2
    print(f"database {arguments.database}")
    print(f"cells {cell_area / square_micron:,.0f} um2, macros {macro_area / square_micron:,.0f} um2, "
          f"core less keep-out {free_area / square_micron:,.0f} um2")
    print(f"utilization {100 * utilization:.1f}%, limit {100 * limit:.0f}%, "
          f"outline held at {100 * settings['utilization']:.0f}%")
    if utilization > limit:
        print(f"UTILIZATION CHECK FAILED: {100 * utilization:.1f}% is above {100 * limit:.0f}%")
        sys.exit(1)
    print("UTILIZATION CHECK PASSED")


main()
