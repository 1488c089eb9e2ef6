#!/usr/bin/env python3

import argparse
import re
import shlex
import subprocess
import sys

PHASES = ["power-up", "main reset", "both resets"]
READY_LINE = re.compile(r"READY (.+): ([\d.]+) ns after the main release, (-?[\d.]+) ns after the ring release$")
OWN_WORDS = ("READY", "RESET", "FAIL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="command and files ahead of the design")
    parser.add_argument("--log", required=True)
    parser.add_argument("--name", required=True, help="what the design files are, for the messages")
    parser.add_argument("design", nargs="+", help="netlist, or the rtl files")
    args = parser.parse_args()

    command = shlex.split(args.simulator) + args.design
    with open(args.log, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode

    failures = []
    ready = {}
    result = None
    for line in open(args.log):
        line = line.strip()
        # the simulator puts its own prefix ahead of an $error
        line = re.sub(r"^ERROR: \S+: ", "", line)
        if not line.startswith(OWN_WORDS):
            continue
        if match := READY_LINE.match(line):
            ready[match.group(1)] = float(match.group(2))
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
    if result != "PASS":
        failures.append(f"the simulation gave {result or 'no result'}")
    for phase in PHASES:
        if phase not in ready:
            failures.append(f"the readies never rose after the {phase}")

    for failure in failures:
        print(failure)
    design = args.name
    if failures:
        sys.exit(f"reset check failed on {design}, see {args.log}")
    print(f"reset check passed on {design}: no unknown control output, readies back in "
          + ", ".join(f"{ready[phase]:.1f} ns ({phase})" for phase in PHASES))


if __name__ == "__main__":
    main()
