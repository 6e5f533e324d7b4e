#!/usr/bin/env python3
# The current density check must pass the sample tables and fail on each damaged copy,
# with and without the sample's drawn geometry.
# Run as: current_density_faults.py TECH_LEF SAMPLE_FOLDER WORK_FOLDER

import json
import shutil
import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).with_name("current_density.py")


def scale_currents(folder, factor):
    path = folder / "VDD.current.csv"
    lines = path.read_text().splitlines()
    scaled = [lines[0]]
    for line in lines[1:]:
        fields = line.split(",")
        fields[-1] = repr(float(fields[-1]) * factor)
        scaled.append(",".join(fields))
    path.write_text("\n".join(scaled) + "\n")


def edit_line(folder, name, number, text):
    path = folder / name
    lines = path.read_text().splitlines()
    lines[number] = text
    path.write_text("\n".join(lines) + "\n")


def narrow_strap(folder, lef):
    path = folder / "geometry.json"
    data = json.loads(path.read_text())
    for wire in data["nets"]["VDD"]["wires"]:
        if wire[0] == "TopMetal2" and wire[1] <= 407.0 <= wire[3] and wire[4] - wire[2] > 50.0:
            wire[1], wire[3] = 406.85, 407.15
    path.write_text(json.dumps(data))


def table_limit(folder, lef):
    text = lef.read_text().replace("DCCURRENTDENSITY AVERAGE 16 ;",
                                   "DCCURRENTDENSITY AVERAGE\n    WIDTH 2 10 ;\n    TABLEENTRIES 16 12 ;", 1)
    (folder / "tech.lef").write_text(text)


# name, damage, message that the check must print
FAULTS = [
    ("scaled", lambda folder, lef: scale_currents(folder, 40.0), "OVER TopMetal2"),
    ("missing", lambda folder, lef: (folder / "VSS.current.csv").unlink(), "VSS.current.csv is missing"),
    ("unparsed", lambda folder, lef: edit_line(folder, "VDD.current.csv", 3,
                                               "TopMetal1,341.38,341.38,TopMetal1,341.38,1200.0,n/a"),
     "is not a number"),
    ("short_line", lambda folder, lef: edit_line(folder, "VSS.current.csv", 2, "TopMetal1,534.0,2368.22,0.0049"),
     "fields, header has"),
    ("header", lambda folder, lef: edit_line(folder, "VDD.current.csv", 0,
                                             "layer,x0_um,y0_um,x1_um,y1_um,width_um,cuts,current_a"),
     "unknown header"),
    ("unknown_layer", lambda folder, lef: edit_line(folder, "VDD.current.csv", 1,
                                                    "TopMetal3,407.0,2380.22,TopMetal3,407.0,2432.0,0.0052"),
     "is not in the supply stack"),
    ("skipped_layer", lambda folder, lef: edit_line(folder, "VSS.current.csv", 2,
                                                    "TopMetal2,534.0,2368.22,Metal5,534.0,2368.22,0.0049"),
     "are not adjacent"),
    ("no_source_strap", lambda folder, lef: edit_line(folder, "VSS.current.csv", 7,
                                                      "TopMetal2,600.0,1915.0,TopMetal2,653.38,1915.0,0.0044"),
     "carries source"),
    ("table_limit", table_limit, "unsupported current limit"),
]

# The same, judged by the drawn geometry. The sample's VDD pad strap at x = 407 um carries
# 5.2 mA, so at 0.3 um it is over the TopMetal2 limit of 16 mA/um.
GEOMETRY_FAULTS = [
    ("narrow_strap", narrow_strap, "drawn 0.3 um"),
    ("missing_geometry", lambda folder, lef: (folder / "geometry.json").unlink(), "geometry.json is missing"),
    ("unparsed_geometry", lambda folder, lef: (folder / "geometry.json").write_text('{"nets": {"VDD": '),
     "is not readable JSON"),
    ("no_net_geometry", lambda folder, lef: (folder / "geometry.json").write_text('{"via_masters": {}, "nets": {}}'),
     "no readable geometry of VDD"),
]


def run(lef, folder, geometry=False):
    command = [sys.executable, str(CHECK), str(lef), str(folder), str(folder / "sources.toml")]
    if geometry:
        command += ["--geometry", str(folder / "geometry.json")]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: current_density_faults.py TECH_LEF SAMPLE_FOLDER WORK_FOLDER")
    lef, sample, work = (Path(argument) for argument in sys.argv[1:])
    shutil.rmtree(work, ignore_errors=True)

    failures = 0
    for geometry, faults in ((False, FAULTS), (True, GEOMETRY_FAULTS)):
        prefix = "drawn_" if geometry else ""
        clean = work / f"{prefix}clean"
        shutil.copytree(sample, clean)
        code, output = run(lef, clean, geometry)
        if code != 0 or "CURRENT DENSITY PASSED" not in output:
            print(f"the sample tables do not pass:\n{output}")
            failures += 1
        else:
            print(f"{prefix}clean: passes")

        for name, damage, message in faults:
            folder = work / name
            shutil.copytree(sample, folder)
            damage(folder, lef)
            code, output = run(folder / "tech.lef" if (folder / "tech.lef").exists() else lef, folder, geometry)
            if code == 0 or "CURRENT DENSITY FAILED" not in output or message not in output:
                print(f"{name}: not caught (exit {code}, expected '{message}'):\n{output}")
                failures += 1
            else:
                print(f"{name}: fails as expected")

    if failures:
        print(f"CURRENT DENSITY FAULTS: {failures} not caught")
        return 1
    print(f"CURRENT DENSITY FAULTS: all {len(FAULTS) + len(GEOMETRY_FAULTS)} caught")
    return 0


sys.exit(main())
