# The pad-path report must fail on each of these inputs; run as: python3 pad_paths_faults.py FOLDER
# The design comes from the same variables as the report's own (PAD_NETLIST and PAD_SPEF, or PAD_DB).
import os
import shutil
import subprocess
import sys
from pathlib import Path

FLOW_DIR = Path(__file__).resolve().parent
PROJECT_ROOT = FLOW_DIR.parent


# The board's sensor window moved past the clock period
def late_sensor_inputs(folder):
    constraints = folder / "late_sensor_inputs"
    shutil.copytree(PROJECT_ROOT / "constraints", constraints, dirs_exist_ok=True)
    ports = constraints / "functional_ports.sdc"
    old = "set_input_delay {*}$sensor_clock -max 9.0 $sensor_inputs"
    text = ports.read_text()
    if text.count(old) != 1:
        raise RuntimeError("the sensor input delay is not in the constraints")
    ports.write_text(text.replace(old, old.replace("9.0", "25.0")))
    return {"PAD_SDC_DIR": str(constraints)}


def missing_design(folder):
    if "PAD_DB" in os.environ:
        return {"PAD_DB": str(folder / "missing.odb")}
    return {"PAD_SPEF": str(folder / "missing.spef")}


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)

    # name, change to the inputs, what the report must say
    faults = [
        ("late_sensor_inputs", late_sensor_inputs(folder), "FAIL sensor_inputs setup"),
        ("missing_design", missing_design(folder), "no file"),
    ]
    missed = 0
    for name, change, expected in faults:
        environment = dict(os.environ, PAD_MODE="func", PAD_CORNER="slow", **change)
        result = subprocess.run(["openroad", "-no_init", "-exit", str(FLOW_DIR / "pad_paths.tcl")],
                                capture_output=True, text=True, timeout=3600, env=environment)
        caught = result.returncode == 1 and "PAD PATHS FAILED" in result.stdout and expected in result.stdout
        print(f"{'caught' if caught else 'MISSED'} {name}")
        if not caught:
            missed += 1
            print(result.stdout[-3000:], result.stderr[-2000:])
    print(f"the pad-path report caught {len(faults) - missed} of {len(faults)} faulty inputs")
    sys.exit(1 if missed else 0)


main()
