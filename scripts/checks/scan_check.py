#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

CHAINS = 9
MARGIN = 64


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="the flow's list of chains")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="folder for the bench and its log")
    parser.add_argument("--iverilog", required=True, help="compiler command with its options")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--timeout", type=int, default=1800)
    return parser.parse_args()


def read_chains(path):
    """Reads 'chain <i> <length>' lines, or 'chain <i> <clock> <scan in> <scan out> <length>' lines
    each followed by the names of its flops, one a line."""
    lengths = {}
    members = {}
    current = None
    for number, line in enumerate(open(path), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        short = re.fullmatch(r"chain\s+(\d+)\s+(\d+)", text)
        full = re.fullmatch(r"chain\s+(\d+)\s+(\w+)\s+(\S+)\s+(\S+)\s+(\d+)", text)
        if short or full:
            chain = int((short or full).group(1))
            length = int(short.group(2) if short else full.group(5))
            if chain in lengths:
                raise ValueError("%s:%d: chain %d listed twice" % (path, number, chain))
            if chain >= CHAINS or length < 1:
                raise ValueError("%s:%d: chain %d of length %d" % (path, number, chain, length))
            if full:
                expected = ("link_clk" if chain == 8 else "core_clk", "link_data[%d]" % chain, "head_data[%d]" % chain)
                if full.groups()[1:4] != expected:
                    raise ValueError("%s:%d: chain %d runs on %s from %s to %s, the specification says %s from %s to %s"
                                     % ((path, number, chain) + full.groups()[1:4] + expected))
                members[chain] = 0
            lengths[chain] = length
            current = chain if full else None
        elif current is not None and re.fullmatch(r"\S+", text):
            members[current] += 1
        else:
            raise ValueError("%s:%d: cannot read '%s'" % (path, number, line.strip()))
    missing = [chain for chain in range(CHAINS) if chain not in lengths]
    if missing:
        raise ValueError("%s: chains %s missing" % (path, " ".join(str(chain) for chain in missing)))
    for chain, count in members.items():
        if count != lengths[chain]:
            raise ValueError("%s: chain %d gives length %d and names %d flops" % (path, chain, lengths[chain], count))
    return lengths


def delays(sent, seen):
    """Every delay at which the known output bits repeat the input, over at least 32 bits."""
    result = []
    for delay in range(len(seen) - 32):
        compared = [(seen[cycle], sent[cycle - delay]) for cycle in range(delay, len(seen)) if seen[cycle] != "x"]
        if len(compared) >= 32 and all(out == into for out, into in compared):
            result.append(delay)
    return result


def main():
    options = arguments()
    if not os.path.isfile(options.chains):
        print("FAIL scan: chain list %s missing; the flow writes it when it stitches the chains" % options.chains)
        return 1
    if not os.path.isfile(options.netlist):
        print("FAIL scan: netlist %s missing" % options.netlist)
        return 1
    try:
        lengths = read_chains(options.chains)
    except ValueError as error:
        print("FAIL scan: %s" % error)
        return 1

    cycles = max(lengths.values()) + MARGIN
    os.makedirs(options.out, exist_ok=True)
    binary = os.path.join(options.out, "scan.vvp")
    log_path = os.path.join(options.out, "scan.log")
    build = "%s -s scan_tb -o %s scripts/checks/scan_tb.v %s %s" % (options.iverilog, binary, options.netlist,
                                                                     " ".join(options.models))
    run = "vvp -n %s +cycles=%d" % (binary, cycles)
    with open(log_path, "w") as log:
        for command in (build, run):
            try:
                result = subprocess.run(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                        text=True, errors="replace", timeout=options.timeout)
            except subprocess.TimeoutExpired:
                print("FAIL scan: time-out after %d s in '%s' (log %s)" % (options.timeout, command.split()[0], log_path))
                return 1
            log.write(result.stdout)
            if result.returncode != 0:
                print("FAIL scan: '%s' exit %d (log %s)" % (command.split()[0], result.returncode, log_path))
                return 1
    output = open(log_path).read()

    streams = {}
    for chain, direction, bits in re.findall(r"^chain (\d+) (in|out) ([01x]*)$", output, re.M):
        streams[(int(chain), direction)] = bits
    failed = False
    for chain in range(CHAINS):
        sent = streams.get((chain, "in"))
        seen = streams.get((chain, "out"))
        if sent is None or seen is None or len(sent) != cycles or len(seen) != cycles:
            print("FAIL scan chain %d: the bench gave no full stream (log %s)" % (chain, log_path))
            failed = True
            continue
        length = lengths[chain]
        window = range(length, cycles)
        misses = sum(1 for cycle in window if seen[cycle] != sent[cycle - length])
        if misses == 0:
            print("PASS scan chain %d: link_data[%d] to head_data[%d] through %d flops, %d bits compared" % (
                chain, chain, chain, length, len(window)))
            continue
        failed = True
        found = delays(sent, seen)
        inverted = delays(sent.translate(str.maketrans("01", "10")), seen)
        if found:
            detail = "the output repeats the input %s cycles later" % " or ".join(str(delay) for delay in found)
        elif inverted:
            detail = "the output repeats the inverted input %s cycles later" % " or ".join(str(delay) for delay in inverted)
        elif seen[length:].count("x"):
            detail = "%d unknown bits" % seen[length:].count("x")
        else:
            detail = "the output follows the input at no delay"
        print("FAIL scan chain %d: %d of %d bits differ after %d cycles; %s" % (chain, misses, len(window), length,
                                                                               detail))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
