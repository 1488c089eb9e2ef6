#!/usr/bin/env python3

import argparse
import math
import re
import shlex
import subprocess
import sys

CHAIN_LINE = re.compile(r"chain (\d+): (\d+) flops, ends at (\S+)$")
RESULT_LINE = re.compile(r"CHAIN (\d+): (\d+) flops on (clk|ring_clk), passed$")
MACRO_LINE = re.compile(r"MACRO (\S+): (\d+) edges, (\d+) enabled$")
SUMMARY_LINE = re.compile(r"SCAN (PASS|FAIL): .*$")
PERIODS_LINE = re.compile(r"PERIODS shift ([\d.e+-]+) ns, clk ([\d.e+-]+) ns, ring_clk ([\d.e+-]+) ns$")
OWN_WORDS = ("CHAIN", "MACRO", "SCAN", "FAIL", "PERIODS", "chain")


def stitched_chains(path, count):
    chains = {}
    for line in open(path):
        match = CHAIN_LINE.match(line.strip())
        if match:
            chains[int(match.group(1))] = int(match.group(2))
    if sorted(chains) != list(range(count)):
        sys.exit(f"{path} lists chains {sorted(chains)}, not 0 to {count - 1}")
    return chains


def macro_ports(netlist):
    ports = 0
    for kind in re.findall(r"^\s*RM_IHPSG13_(1P|2P)_\S+\s", open(netlist).read(), re.M):
        ports += 1 if kind == "1P" else 2
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="command and files ahead of the netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chain-list", required=True, help="log of the scan stitching")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--ring-chains", type=int, required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--period-ns", type=float, required=True, help="clk period of the mission mode")
    args = parser.parse_args()

    lengths = stitched_chains(args.chain_list, args.chains)
    ports = macro_ports(args.netlist)
    if ports == 0:
        sys.exit(f"no macros in {args.netlist}")

    plusargs = [f"+ring_chains={args.ring_chains}", f"+period_ns={args.period_ns:g}"]
    plusargs += [f"+length{chain}={length}" for chain, length in sorted(lengths.items())]
    command = shlex.split(args.simulator) + [args.netlist] + plusargs
    with open(args.log, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode

    failures = []
    passed = {}
    macros = {}
    summary = None
    period = None
    for line in open(args.log):
        line = line.strip()
        if not line.startswith(OWN_WORDS):
            continue
        if match := RESULT_LINE.match(line):
            passed[int(match.group(1))] = (int(match.group(2)), match.group(3))
        elif match := MACRO_LINE.match(line):
            macros[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        elif match := SUMMARY_LINE.match(line):
            summary = match.group(1)
        elif match := PERIODS_LINE.match(line):
            period = float(match.group(2))
        elif line.startswith("FAIL"):
            failures.append(line)
        elif not re.match(r"chain \d+: one out after \d+ shifts$", line):
            failures.append(f"unparsed line: {line}")

    if status != 0:
        failures.append(f"the simulation ended with status {status}")
    if summary != "PASS":
        failures.append(f"the simulation gave {summary or 'no result'}")
    if period is None:
        failures.append("the bench did not report its clk period")
    elif not math.isclose(period, args.period_ns, rel_tol=1e-5):
        failures.append(f"the bench took clk at {period:g} ns, not {args.period_ns:g} ns")
    for chain, length in sorted(lengths.items()):
        clock = "ring_clk" if chain >= args.chains - args.ring_chains else "clk"
        if passed.get(chain) != (length, clock):
            failures.append(f"chain {chain} of {length} flops on {clock} did not pass")
    if len(macros) != ports:
        failures.append(f"{len(macros)} macro ports were watched, not {ports}")
    for name, (edges, enabled) in sorted(macros.items()):
        if edges == 0 or enabled:
            failures.append(f"macro port {name} saw {edges} clock edges, {enabled} of them enabled")

    for failure in failures:
        print(failure)
    design = f"{args.netlist} for clk {args.period_ns:g} ns"
    if failures:
        sys.exit(f"scan shift failed on {design}, see {args.log}")
    print(f"scan shift passed on {design}: {len(lengths)} chains of {min(lengths.values())} to "
          f"{max(lengths.values())} flops, {sum(lengths.values())} in all, {ports} macro ports held off")


if __name__ == "__main__":
    main()
