#!/usr/bin/env python3
"""Make the patched copy of a functional ECO's design: copy the 1.0 RTL, testbench and
design.json into OUT/src, apply every patch of the ECO's folder there (patch -p1, in name
order), and write OUT/design.json with paths from the project's root, for sign-off.

The 1.0 files are never touched. A patch that does not apply cleanly stops the build.
Files are rewritten only when their content changes, so later stages see equal inputs."""

import argparse
import filecmp
import json
import os
import shutil
import subprocess
import sys
import tempfile

COPIED = ["rtl", "tb", "design.json"]


def sync_tree(source, target):
    """Make target equal to source, writing only the files whose content differs."""
    wanted = set()
    for folder, _, files in os.walk(source):
        relative = os.path.relpath(folder, source)
        os.makedirs(os.path.join(target, relative), exist_ok=True)
        for name in files:
            path = os.path.normpath(os.path.join(relative, name))
            wanted.add(path)
            new = os.path.join(source, path)
            old = os.path.join(target, path)
            if not os.path.isfile(old) or not filecmp.cmp(new, old, shallow=False):
                shutil.copyfile(new, old)
    for folder, _, files in os.walk(target):
        for name in files:
            path = os.path.normpath(os.path.join(os.path.relpath(folder, target), name))
            if path not in wanted:
                os.remove(os.path.join(target, path))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--eco", required=True, help="folder of the ECO's patches, e.g. eco/id_register")
    parser.add_argument("--out", required=True, help="build folder of the ECO, e.g. build/eco")
    options = parser.parse_args()

    patches = sorted(os.path.join(options.eco, name) for name in os.listdir(options.eco)
                     if name.endswith(".patch"))
    if not patches:
        sys.exit(f"eco_src: no patch in {options.eco}")

    os.makedirs(options.out, exist_ok=True)
    with tempfile.TemporaryDirectory(dir=options.out) as work:
        for name in COPIED:
            if os.path.isdir(name):
                shutil.copytree(name, os.path.join(work, name))
            else:
                shutil.copyfile(name, os.path.join(work, name))
        for patch in patches:
            result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch",
                                     "-i", os.path.abspath(patch)], cwd=work, capture_output=True, text=True)
            print(result.stdout, end="")
            if result.returncode != 0 or "rej" in result.stdout or "offset" in result.stdout.lower() \
                    or "fuzz" in result.stdout.lower():
                print(result.stderr, end="", file=sys.stderr)
                sys.exit(f"eco_src: {patch} does not apply cleanly to the 1.0 files")
        sync_tree(work, os.path.join(options.out, "src"))

    # sign-off reads design.json's paths from the project's root
    src = os.path.join(options.out, "src")
    with open(os.path.join(src, "design.json")) as handle:
        design = json.load(handle)
    design["files"] = [os.path.join(src, path) for path in design["files"]]
    design["bench"]["files"] = [os.path.join(src, path) for path in design["bench"]["files"]]
    text = json.dumps(design, indent=2) + "\n"
    target = os.path.join(options.out, "design.json")
    if not os.path.isfile(target) or open(target).read() != text:
        with open(target, "w") as handle:
            handle.write(text)
    print(f"eco_src: {len(patches)} patches applied in {src}; design {target}")


if __name__ == "__main__":
    main()
