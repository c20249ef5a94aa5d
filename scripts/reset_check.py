#!/usr/bin/env python3
"""Four-state reset check of the control outputs"""

import argparse
import json
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_models import write_models  # noqa: E402

BENCH = "tests/unit/kloof_tl1_reset_tb.sv"


def log(text):
    print(f"reset_check: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    parser.add_argument("--rtl-root", default=".", help="folder that holds the design's files, for a changed copy")
    parser.add_argument("--netlist", help="simulate this netlist instead of the RTL")
    options = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    work = os.path.abspath(options.work)
    os.makedirs(work, exist_ok=True)

    # List the design, its models and the testbench
    if options.netlist:
        files = write_models(os.path.join(work, "models"), root) + [os.path.abspath(options.netlist)]
        design = os.path.relpath(options.netlist)
    else:
        with open(os.path.join(root, "design.json")) as handle:
            sources = json.load(handle)["files"]
        files = [os.path.abspath(os.path.join(options.rtl_root, path)) for path in sources]
        models = os.path.join(root, "rtl", "models")
        files += sorted(os.path.join(models, name) for name in os.listdir(models) if name.endswith(".v"))
        design = f"the RTL in {os.path.relpath(options.rtl_root)}"
    missing = [path for path in files if not os.path.exists(path)]
    if missing:
        log(f"FAIL: missing {' '.join(missing)}")
        return 1
    files.append(os.path.join(root, BENCH))
    with open(os.path.join(work, "files.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")

    # Simulate from an unknown start
    log(f"simulating both resets on {design}")
    sim_log = os.path.join(work, "sim.log")
    status = subprocess.run([os.path.join(root, "tools", "simulate.sh"), "kloof_tl1_reset_tb",
                             os.path.join(work, "files.f"), sim_log], cwd=work).returncode
    with open(sim_log, errors="replace") as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if "kloof_tl1_reset_tb" in line:
            print(f"  {line}")
    passed = status == 0 and any(line.endswith("kloof_tl1_reset_tb: PASS") for line in lines)
    if not passed:
        log(f"FAIL: a control output is X or Z after reset, or the simulation failed (status {status}, see {sim_log})")
        return 1
    log("PASS: no control output is X or Z in or after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
