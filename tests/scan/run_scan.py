#!/usr/bin/env python3
import argparse
import collections
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
HISTORY = 32
MARGIN = 96


def fail(message):
    print("FAIL %s" % message)
    sys.exit(1)


def run(command, log, timeout):
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail("%s timed out after %d s, see %s" % (command[0], timeout, log))
        except FileNotFoundError:
            fail("%s not found" % command[0])
    if result.returncode != 0:
        with open(log) as handle:
            sys.stdout.write("".join(handle.readlines()[-20:]))
        fail("%s exited with %d, see %s" % (command[0], result.returncode, log))
    return time.time() - start


def read_chains(path):
    chains = collections.defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 4 or not words[0].isdigit() or not words[1].isdigit():
                fail("%s:%d: unparsed line %r" % (path, number, line.rstrip()))
            chain, index = int(words[0]), int(words[1])
            if index != len(chains[chain]):
                fail("%s:%d: chain %d position %d out of sequence" % (path, number, chain, index))
            chains[chain].append(words[3].replace("\\", ""))
    if sorted(chains) != list(range(16)):
        fail("%s: chains %s, expected 0 to 15" % (path, sorted(chains)))
    return chains


def copy_netlist(source, target):
    """Run-time copy of the netlist for the simulator, and the scan flops' names in it.

    The scan enable tree names each buffer like the net that it drives, which
    Verilog forbids and Verilator refuses, so those instances get a suffix.
    Verilator shortens long instance paths with a hash in %m, so every scan
    flop is renamed by number and the names are kept here."""
    nets = set()
    with open(source) as handle:
        for line in handle:
            match = re.match(r"\s*wire\s+(?:\[[^]]*\]\s*)?(\S+)\s*;", line)
            if match:
                nets.add(match.group(1))
    renamed = 0
    flops = {}
    with open(source) as handle, open(target, "w") as output:
        for line in handle:
            match = re.match(r"(\s*(\w+)\s+)(\S+)(\s+\(.*)$", line, re.S)
            if match and re.match(r"SDF[HL]x\d+_", match.group(2)):
                number = "scan_flop_%d" % len(flops)
                flops[number] = match.group(3).lstrip("\\")
                line = match.group(1) + number + match.group(4)
            elif match and match.group(3) in nets and match.group(2) not in ("wire", "input", "output", "assign"):
                line = match.group(1) + match.group(3) + "_cell" + match.group(4)
                renamed += 1
            output.write(line)
    print("netlist: %d scan flops, %d instances renamed that share a net's name" % (len(flops), renamed))
    return flops


def build(args, build_dir):
    netlist = os.path.join(build_dir, "netlist.v")
    flops = copy_netlist(args.netlist, netlist)
    cells = os.path.join(build_dir, "cells.v")
    script = "".join("read_liberty -ignore_miss_func %s; " % lib for lib in args.libs)
    run(["yosys", "-q", "-p", script + "write_verilog -noattr " + cells], os.path.join(build_dir, "cells.log"), 600)

    sources = [cells, os.path.join(HERE, "clock_gate.v"), args.macro_model, netlist, os.path.join(HERE, "scan_tb.sv")]
    binary = os.path.join(build_dir, "obj", "scan_sim")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--top-module", "scan_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-fno-dfg",
               "--output-split", "20000", "--output-split-cfuncs", "2000", "--threads", "1",
               "-j", str(args.jobs), "-CFLAGS", "-O0", "--Mdir", os.path.join(build_dir, "obj"), "-o", "scan_sim"] + sources

    digest = hashlib.sha256(" ".join(command).encode())
    for path in sources:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    stamp = os.path.join(build_dir, "build.sha256")
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read().strip() == digest.hexdigest():
        print("simulator build: inputs unchanged")
        return binary, flops

    # a half-finished build must not pass for a current one
    if os.path.exists(stamp):
        os.remove(stamp)
    shutil.rmtree(os.path.join(build_dir, "obj"), ignore_errors=True)
    seconds = run(command, os.path.join(build_dir, "build.log"), args.build_timeout)
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest() + "\n")
    print("simulator build: %d s with %d jobs" % (seconds, args.jobs))
    return binary, flops


def read_log(path, flops):
    shifted = collections.defaultdict(lambda: [0, 0])
    histories = {}
    cycles = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "shift" and len(words) == 4:
                cycle, scan_in, scan_out = int(words[1]), int(words[2], 16), int(words[3], 16)
                for chain in range(16):
                    shifted[chain][0] |= ((scan_in >> chain) & 1) << cycle
                    shifted[chain][1] |= ((scan_out >> chain) & 1) << cycle
            elif words[0] == "flop" and len(words) == 3:
                number = re.sub(r"^scan_tb\.dut\.|\.probe$", "", words[1])
                if number not in flops:
                    fail("%s: unknown scan flop %s" % (path, number))
                histories[flops[number]] = int(words[2], 16)
            elif words[0] == "cycles" and len(words) == 2:
                cycles = int(words[1])
    if cycles is None:
        fail("%s: the simulation did not finish" % path)
    return shifted, histories, cycles


def shift_length(scan_in, scan_out, cycles):
    """Delay and inversion from scan_in to scan_out, over at least MARGIN cycles."""
    for delay in range(cycles - MARGIN + 1):
        width = cycles - delay
        mask = (1 << width) - 1
        sent = scan_in & mask
        seen = (scan_out >> delay) & mask
        if seen == sent:
            return delay + 1, 0
        if seen == sent ^ mask:
            return delay + 1, 1
    return None, None


def expected_history(scan_in, position, cycles):
    """QN of the flop at a chain position after the last HISTORY rising edges, newest in bit 0.

    The flop at position k holds scan_in from k edges earlier, inverted once
    for every QN stage ahead of it, and shows the complement on QN."""
    word = 0
    for bit in range(HISTORY):
        value = (scan_in >> (cycles - 1 - bit - position)) & 1
        word |= (value ^ (position & 1) ^ 1) << bit
    return word


def check(chains, shifted, histories, cycles):
    failed = 0
    listed = set()
    for chain in range(16):
        members = chains[chain]
        listed.update(members)
        scan_in, scan_out = shifted[chain]
        problems = []

        length, inverted = shift_length(scan_in, scan_out, cycles)
        if length is None:
            problems.append("scan_out follows scan_in at no delay")
        elif length != len(members):
            problems.append("shift length %d, listed %d" % (length, len(members)))
        elif inverted != len(members) % 2:
            problems.append("scan_out %s, %d QN stages listed" % ("inverted" if inverted else "not inverted", len(members)))

        where = collections.defaultdict(list)
        for position in range(cycles - HISTORY + 1):
            where[expected_history(scan_in, position, cycles)].append(position)
        misplaced = []
        for position, name in enumerate(members):
            if name not in histories:
                misplaced.append("%s not in the netlist" % name)
            elif histories[name] != expected_history(scan_in, position, cycles):
                found = where.get(histories[name])
                misplaced.append("%s listed at %d, %s" % (name, position, "found at %s" % found[0] if found else "holds no shifted data"))
        if misplaced:
            problems.append("%d flops out of order: %s" % (len(misplaced), "; ".join(misplaced[:4])))

        if problems:
            failed += 1
            print("FAIL chain %d: %s" % (chain, ", ".join(problems)))
        else:
            print("pass chain %d: %d flops, shift length %d, scan_out %s" % (
                chain, len(members), length, "inverted" if inverted else "not inverted"))

    unlisted = [name for name in histories if name not in listed]
    if unlisted:
        print("FAIL %d scan flops in no chain: %s" % (len(unlisted), " ".join(unlisted[:4])))
    listed_count = sum(len(members) for members in chains.values())
    print("scan shift: %d of 16 chains pass, %d flops listed, %d scan flops in the netlist, %d cycles" % (
        16 - failed, listed_count, len(histories), cycles))
    return failed == 0 and not unlisted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty files of the standard cells")
    parser.add_argument("--macro-model", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--build-timeout", type=int, default=7200)
    parser.add_argument("--run-timeout", type=int, default=1800)
    args = parser.parse_args()

    for path in [args.netlist, args.chains, args.macro_model] + args.libs:
        if not os.path.isfile(path):
            fail("%s missing" % path)
    os.makedirs(args.build, exist_ok=True)
    chains = read_chains(args.chains)
    binary, flops = build(args, args.build)

    cycles = max(len(members) for members in chains.values()) + MARGIN
    log = os.path.join(args.build, "sim.log")
    seconds = run([binary, "+cycles=%d" % cycles], log, args.run_timeout)
    print("simulation: %d cycles in %.1f s" % (cycles, seconds))

    shifted, histories, logged = read_log(log, flops)
    if logged != cycles:
        fail("%s: %d cycles logged, %d asked" % (log, logged, cycles))
    return 0 if check(chains, shifted, histories, cycles) else 1


if __name__ == "__main__":
    sys.exit(main())
