#!/usr/bin/env python3

import argparse
import math
import re
import shlex
import subprocess
import sys

PHASES = ["power-up", "main reset", "both resets"]
READY_LINE = re.compile(r"READY (.+): ([\d.]+) ns after the main release, (-?[\d.]+) ns after the ring release$")
PERIODS_LINE = re.compile(r"PERIODS clk ([\d.e+-]+) ns, ring_clk ([\d.e+-]+) ns$")
OWN_WORDS = ("READY", "RESET", "FAIL", "PERIODS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="command and files ahead of the design")
    parser.add_argument("--log", required=True)
    parser.add_argument("--name", required=True, help="what the design files are, for the messages")
    parser.add_argument("--period-ns", type=float, required=True, help="clk period of the bench")
    parser.add_argument("design", nargs="+", help="netlist, or the rtl files")
    args = parser.parse_args()

    command = shlex.split(args.simulator) + args.design + [f"+period_ns={args.period_ns:g}"]
    with open(args.log, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode

    failures = []
    ready = {}
    result = None
    period = None
    for line in open(args.log):
        line = line.strip()
        # the simulator puts its own prefix ahead of an $error
        line = re.sub(r"^ERROR: \S+: ", "", line)
        if not line.startswith(OWN_WORDS):
            continue
        if match := READY_LINE.match(line):
            ready[match.group(1)] = float(match.group(2))
        elif match := PERIODS_LINE.match(line):
            period = float(match.group(1))
        elif line == "RESET PASS":
            result = "PASS"
        elif line.startswith("RESET FAIL"):
            result = "FAIL"
        elif line.startswith("FAIL"):
            failures.append(line)
        else:
            failures.append(f"unparsed line: {line}")

    if status != 0:
        failures.append(f"the simulation ended with status {status}")
    if period is None:
        failures.append("the bench did not report its clk period")
    elif not math.isclose(period, args.period_ns, rel_tol=1e-5):
        failures.append(f"the bench ran clk at {period:g} ns, not {args.period_ns:g} ns")
    if result != "PASS":
        failures.append(f"the simulation gave {result or 'no result'}")
    for phase in PHASES:
        if phase not in ready:
            failures.append(f"the readies never rose after the {phase}")

    for failure in failures:
        print(failure)
    design = f"{args.name} at clk {args.period_ns:g} ns"
    if failures:
        sys.exit(f"reset check failed on {design}, see {args.log}")
    print(f"reset check passed on {design}: no unknown control output, readies back in "
          + ", ".join(f"{ready[phase]:.1f} ns ({phase})" for phase in PHASES))


if __name__ == "__main__":
    main()
