#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_models import write_models  # noqa: E402

TOP = "kloof_tl1"
PERIOD_NS = 10
PATTERN_BITS = 256
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)
PASS_THROUGH = re.compile(r"^(BUF|HB|CKBUF)")
INVERTING = re.compile(r"^(INV|CKINV)")


def log(text):
    print(f"scan_shift: {text}", flush=True)


def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_netlist(path):
    """Ports of the top, and the loads of each net that a scan path can pass: SI pins and
    the inputs of buffers and inverters."""
    with open(path) as handle:
        text = handle.read()
    module = text.find(f"module {TOP}")
    if module < 0:
        raise SystemExit(f"scan_shift: no module {TOP} in {path}")
    text = text[module:]
    ports = [(direction, name, int(msb) if msb else None, int(lsb) if lsb else None)
             for direction, msb, lsb, name in PORT.findall(text[:text.find("\n  wire ") if "\n  wire " in text else 400000])]
    loads = {}
    drivers = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        if "SI" in pins:
            loads.setdefault(pins["SI"], []).append(("SI", cell, net_name(name), pins.get("QN")))
        elif (PASS_THROUGH.match(cell) or INVERTING.match(cell)) and "A" in pins and "Y" in pins:
            kind = "INV" if INVERTING.match(cell) else "BUF"
            loads.setdefault(pins["A"], []).append((kind, cell, net_name(name), pins["Y"]))
    return ports, loads


def trace_chain(loads, chain, limit=100000):
    """Follow scan_in[chain] to scan_out[chain] and count flops and inversions.

    Returns (flops, inverted, reached). Inverted counts every flop too, because the
    scan flops give only QN.
    """
    start = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    flops = 0
    inversions = 0
    net = start
    while flops < limit:
        # Search buffers and inverters from this net for the next SI or the scan output
        queue = [(net, 0)]
        seen = {net}
        following = None
        while queue:
            current, parity = queue.pop(0)
            if current == end:
                return flops, (inversions + parity) % 2, True
            for kind, _cell, _name, output in loads.get(current, []):
                if kind == "SI":
                    if following is None:
                        following = (output, parity)
                elif output not in seen:
                    seen.add(output)
                    queue.append((output, parity ^ (kind == "INV")))
        if following is None or following[0] is None:
            return flops, (inversions % 2), False
        net, parity = following
        flops += 1
        inversions += parity + 1
    return flops, inversions % 2, False


def read_chain_file(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0].isdigit():
                lengths[int(words[0])] = int(words[2])
    return lengths


def write_bench(folder, ports, chains, cycles):
    inputs = [port for port in ports if port[0] == "input"]
    outputs = [port for port in ports if port[0] == "output"]
    drive = {"scan_en": "1'b1", "scan_mode": "1'b1", "rst_core_n": "1'b1", "rst_reg_n": "1'b1"}
    lines = ["`timescale 1ns/1ps", "", "module kloof_scan_shift_tb;", ""]
    lines.append("  reg clk = 1'b0;")
    lines.append(f"  reg [{chains - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("  integer cycle;")
    lines.append("  integer samples;")
    for _direction, name, msb, lsb in inputs:
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        if name in ("clk_core", "clk_reg"):
            continue
        lines.append(f"  reg {width}{name};")
    for _direction, name, msb, lsb in outputs:
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        lines.append(f"  wire {width}{name};")
    lines.append("")
    lines.append(f"  always #{PERIOD_NS / 2} clk = ~clk;")
    lines.append("")
    connections = ",\n".join(f"    .{name}({'clk' if name in ('clk_core', 'clk_reg') else name})"
                             for _direction, name, _msb, _lsb in ports)
    lines.append(f"  {TOP} dut (\n{connections}\n  );")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    $readmemb(\"pattern.mem\", pattern);")
    lines.append("    samples = $fopen(\"samples.txt\", \"w\");")
    for _direction, name, _msb, _lsb in inputs:
        if name in ("clk_core", "clk_reg", "scan_in"):
            continue
        lines.append(f"    {name} = {drive.get(name, '0')};")
    lines.append("    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles)
    lines.append("      scan_in = pattern[cycle];")
    lines.append("      @(negedge clk);")
    lines.append("      $fwrite(samples, \"%b\\n\", scan_out);")
    lines.append("    end")
    lines.append("    $fclose(samples);")
    lines.append("    $display(\"kloof_scan_shift_tb: %0d cycles shifted\", cycle);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(os.path.join(folder, "kloof_scan_shift_tb.sv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list written by placement")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    work = os.path.abspath(options.work)
    os.makedirs(work, exist_ok=True)

    # Trace every chain in the netlist
    log(f"reading {options.netlist}")
    ports, loads = read_netlist(options.netlist)
    lengths = read_chain_file(options.chains)
    widths = {name: msb - lsb + 1 for _direction, name, msb, lsb in ports if msb is not None}
    chains = widths.get("scan_in", 0)
    if not chains or widths.get("scan_out") != chains or sorted(lengths) != list(range(chains)):
        log(f"FAIL: {chains} scan inputs, {widths.get('scan_out')} scan outputs, chains {sorted(lengths)} in the chain list")
        return 1
    failed = 0
    polarity = {}
    for chain in range(chains):
        flops, inverted, reached = trace_chain(loads, chain)
        polarity[chain] = inverted
        ok = reached and flops == lengths[chain]
        log(f"chain {chain}: netlist has {flops} flops to {'scan_out' if reached else 'a dead end'}, "
            f"chain list {lengths[chain]}, {'inverting' if inverted else 'not inverting'}")
        if not ok:
            failed += 1
            # Expect the chain list's length and the flops' own inversion, and let the simulation show the break
            polarity[chain] = lengths[chain] % 2

    # Write the patterns, the testbench and the file list
    longest = max(lengths.values())
    cycles = longest + PATTERN_BITS
    generator = random.Random(options.seed)
    pattern = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(chains)]
    with open(os.path.join(work, "pattern.mem"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(pattern[chain][cycle]) for chain in reversed(range(chains))) + "\n")
    write_bench(work, ports, chains, cycles)
    files = write_models(os.path.join(work, "models"), root)
    files += [os.path.abspath(options.netlist), os.path.join(work, "kloof_scan_shift_tb.sv")]
    with open(os.path.join(work, "files.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")

    # Simulate the shift
    log(f"simulating {cycles} shift cycles at {PERIOD_NS} ns on both clocks")
    samples_path = os.path.join(work, "samples.txt")
    if os.path.exists(samples_path):
        os.remove(samples_path)
    status = subprocess.run([os.path.join(root, "tools", "simulate.sh"), "kloof_scan_shift_tb",
                             os.path.join(work, "files.f"), os.path.join(work, "sim.log")], cwd=work).returncode
    if status != 0 or not os.path.exists(samples_path):
        log(f"FAIL: the simulation ended with status {status}, see {work}/sim.log")
        return 1
    with open(samples_path) as handle:
        samples = [line.strip() for line in handle if line.strip()]
    if len(samples) != cycles:
        log(f"FAIL: {len(samples)} samples, {cycles} expected")
        return 1

    # Compare each scan output with its input, delayed by the chain and inverted as traced
    for chain in range(chains):
        column = [sample[chains - 1 - chain] for sample in samples]
        delay = lengths[chain] - 1
        expected = [str(pattern[chain][cycle - delay] ^ polarity[chain]) for cycle in range(delay, cycles)]
        seen = column[delay:]
        wrong = sum(1 for want, got in zip(expected, seen) if want != got)
        unknown = sum(1 for got in seen if got not in "01")
        if wrong:
            failed += 1
            log(f"chain {chain}: FAIL {wrong} of {len(seen)} bits wrong at scan_out ({unknown} unknown), "
                f"first at cycle {delay + next(index for index, (want, got) in enumerate(zip(expected, seen)) if want != got)}")
        else:
            log(f"chain {chain}: {len(seen)} bits out after {lengths[chain]} shifts, as shifted in")

    if failed:
        log(f"FAIL: {failed} chain faults in {options.netlist}")
        return 1
    log(f"PASS: {chains} chains shift through {sum(lengths.values())} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
