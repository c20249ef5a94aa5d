#!/usr/bin/env python3
"""STATUS.BUSY and INVALIDATE with a response held at the east port, at kloof_tl1's ports"""

import argparse
import json
import os
import subprocess
import sys

BENCH = "tests/unit/kloof_tl1_east_tb.sv"
TOP = "kloof_tl1_east_tb"


def log(text):
    print(f"east_hold: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    parser.add_argument("--rtl-root", default=".", help="folder that holds the design's files, for a changed copy")
    options = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    work = os.path.abspath(options.work)
    os.makedirs(work, exist_ok=True)

    # List the design, its models and the bench
    with open(os.path.join(root, "design.json")) as handle:
        sources = json.load(handle)["files"]
    files = [os.path.abspath(os.path.join(options.rtl_root, path)) for path in sources]
    models = os.path.join(root, "rtl", "models")
    files += sorted(os.path.join(models, name) for name in os.listdir(models) if name.endswith(".v"))
    files.append(os.path.join(root, BENCH))
    missing = [path for path in files if not os.path.exists(path)]
    if missing:
        log(f"FAIL: missing {' '.join(missing)}")
        return 1
    with open(os.path.join(work, "files.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")

    log(f"simulating the RTL in {os.path.relpath(options.rtl_root)}")
    sim_log = os.path.join(work, "sim.log")
    status = subprocess.run([os.path.join(root, "tools", "simulate.sh"), TOP,
                             os.path.join(work, "files.f"), sim_log], cwd=work).returncode
    if not os.path.exists(sim_log):
        log(f"FAIL: the simulation wrote no log (status {status})")
        return 1
    with open(sim_log, errors="replace") as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if TOP in line:
            print(f"  {line}")
    verdicts = [line for line in lines if line.endswith(f"{TOP}: PASS") or line.endswith(f"{TOP}: FAIL")]
    if status != 0 or verdicts != [f"{TOP}: PASS"] or any(f"{TOP}: ERROR" in line for line in lines):
        log(f"FAIL: the bench found an error or did not finish (status {status}, see {sim_log})")
        return 1
    log("PASS: BUSY reads 1 and INVALIDATE waits while the response is held")
    return 0


if __name__ == "__main__":
    sys.exit(main())
