#!/usr/bin/env python3
"""Lay out an eqcheck job: the netlist without its scan outputs, the synthesis stages or a golden netlist, the job file."""

import argparse
import os
import re
import shutil


def strip_port(text, port):
    """Drop an output port of the top from a flat netlist. Its drivers keep an unread wire."""
    declared = re.search(r"^\s*output\s+(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;\s*\n", text, flags=re.M)
    if not declared:
        raise SystemExit(f"eqcheck_job: no output {port} in the netlist")
    width = (declared.group(1) or "").strip()
    text = text[:declared.start()] + f"  wire {width} {port}_unread;\n" + text[declared.end():]
    header = re.search(r"^\s*module\s+\S+\s*\((.*?)\);", text, flags=re.M | re.S)
    if not header:
        raise SystemExit("eqcheck_job: no module header in the netlist")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        raise SystemExit(f"eqcheck_job: {port} is not in the module header")
    ports.remove(port)
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    text = re.sub(r"^\s*assign\s+" + re.escape(port) + r"(\[\d+\])?\s*=[^;]*;\s*\n", "", text, flags=re.M)
    text = re.sub(r"\b" + re.escape(port) + r"(?=\s*[\[)])", port + "_unread", text)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[])
    parser.add_argument("--strip-port", action="append", default=[])
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--budget", type=int, default=1500)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--golden", help="a netlist that stands as the golden design in place of the RTL reference")
    parser.add_argument("--boxes", help="the reference's box file, for a golden netlist")
    options = parser.parse_args()

    inputs = os.path.join(options.dir, "in")
    os.makedirs(inputs, exist_ok=True)
    with open(options.netlist) as handle:
        netlist = handle.read()
    for port in options.strip_port:
        netlist = strip_port(netlist, port)
        if re.search(r"\b" + re.escape(port) + r"\b(?!_unread)", netlist):
            raise SystemExit(f"eqcheck_job: {port} is still in the netlist")
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(netlist)
    print(f"eqcheck_job: netlist without {' '.join(options.strip_port)} in {inputs}/net.v")

    # A golden netlist keeps every register by name, so it is compared register by register
    golden = "in/ref.v"
    if options.golden:
        with open(options.golden) as handle:
            text = handle.read()
        for port in options.strip_port:
            text = strip_port(text, port)
        with open(os.path.join(inputs, "golden.v"), "w") as handle:
            handle.write(text)
        shutil.copyfile(options.boxes, os.path.join(inputs, "ref.v.boxes"))
        golden = "in/golden.v"
        print(f"eqcheck_job: golden netlist in {inputs}/golden.v")

    hints = []
    if options.stages:
        target = os.path.join(inputs, "stages")
        shutil.rmtree(target, ignore_errors=True)
        shutil.copytree(options.stages, target)
        hints.append("in/stages")

    constants = ", ".join(f"{name}: {value}" for name, value in (pair.split("=") for pair in options.hold))
    lines = [
        "input_paths:",
        f"  - ['{golden}', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: {options.top}",
        f"verilog_design2_top: {options.top}",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in options.libs) + "]",
        "mode: replace",
        *(["registers: paired"] if options.golden else []),
        "golden_x: free",
        "coarse_cells: true",
        "clock: [" + ", ".join(options.clocks) + "]",
        "control_rule: off",
        "constants: {" + constants + "}",
        "report_json: report.json",
        "log_file: eqcheck.log",
        f"threads: {options.threads}",
        f"budget_wall_s: {options.budget}",
    ]
    if hints:
        lines.append("hints: [" + ", ".join(f"'{hint}'" for hint in hints) + "]")
    with open(os.path.join(options.dir, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eqcheck_job: job in {options.dir}/job.yaml")


if __name__ == "__main__":
    main()
