#!/usr/bin/env python3
"""Run a build stage again only when the content of its inputs has changed."""

import argparse
import hashlib
import os
import subprocess
import sys


def digest(inputs, values):
    summary = hashlib.sha256()
    for path in inputs:
        if not os.path.isfile(path):
            sys.exit(f"stage: input {path} is missing")
        summary.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                summary.update(block)
    for value in values:
        summary.update(b"value\0" + value.encode() + b"\0")
    return summary.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name")
    parser.add_argument("stamp")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--value", action="append", default=[])
    parser.add_argument("--log")
    if "--" not in sys.argv:
        parser.error("give the command after --")
    split = sys.argv.index("--")
    options = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]

    wanted = digest(options.inputs, options.value + [" ".join(command)])
    outputs_there = all(os.path.exists(path) for path in options.outputs)
    if outputs_there and os.path.isfile(options.stamp):
        with open(options.stamp) as handle:
            if handle.read().strip() == wanted:
                print(f"{options.name}: up to date")
                return 0

    print(f"{options.name}: running", flush=True)
    os.makedirs(os.path.dirname(options.stamp) or ".", exist_ok=True)
    if os.path.exists(options.stamp):
        os.remove(options.stamp)
    shell = " ".join(command)
    if options.log:
        os.makedirs(os.path.dirname(options.log) or ".", exist_ok=True)
        shell = f"set -o pipefail; ( {shell} ) 2>&1 | tee {options.log} > /dev/null"
    result = subprocess.run(["bash", "-c", shell])
    if result.returncode:
        print(f"{options.name}: failed with exit code {result.returncode}"
              + (f", see {options.log}" if options.log else ""))
        return result.returncode
    missing = [path for path in options.outputs if not os.path.exists(path)]
    if missing:
        print(f"{options.name}: ran but did not write {' '.join(missing)}")
        return 1
    with open(options.stamp, "w") as handle:
        handle.write(wanted + "\n")
    print(f"{options.name}: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
