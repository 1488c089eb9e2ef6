#!/usr/bin/env python3

import argparse
import re
import shlex
import subprocess
import sys

PORTS = (0, 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="command ahead of the files")
    parser.add_argument("--assertions", required=True, help="the rtl file that holds the assertions")
    parser.add_argument("--log", required=True)
    parser.add_argument("--late", action="store_true", help="the design writes late and must fail")
    parser.add_argument("--writes", type=int, choices=(1, 2), required=True,
                        help="write ports in use, one a lane")
    parser.add_argument("files", nargs="+", help="design and bench files, then plusargs")
    args = parser.parse_args()

    # both write ports carry the assertion, in force outside the main reset
    text = open(args.assertions).read()
    failures = []
    if not re.search(r"property p_write_latency\(.*?\$past\(issue_valid, 9\).*?endproperty", text, re.S):
        failures.append(f"{args.assertions} has no ten-cycle property p_write_latency")
    for port in PORTS:
        if not re.search(rf"^\s*a_wr{port}_latency\s*:\s*assert property \(p_write_latency\(wr{port}_valid, "
                         rf"wr{port}_cand\)\)", text, re.M):
            failures.append(f"{args.assertions} does not assert p_write_latency on write {port}")
    if failures:
        sys.exit("\n".join(failures))

    command = shlex.split(args.simulator) + args.files
    with open(args.log, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    lines = [line.strip() for line in open(args.log) if line.strip()]
    fired = {port: sum(f"candidate write {port} is not 10 cycles after its read" in line for line in lines)
             for port in PORTS}

    if args.late:
        if status == 0 or not all(fired[port] for port in PORTS[:args.writes]):
            sys.exit(f"the late design passed the bench (status {status}, assertions fired {fired}), see {args.log}")
        print(f"the late design failed the bench, assertions fired {fired[0]} and {fired[1]} times")
        return

    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if status != 0 or verdicts != ["BENCH PASS"] or any(fired.values()):
        sys.exit(f"the bench failed (status {status}, assertions fired {fired}), see {args.log}")
    print(f"bench passed with the latency assertions in force, {args.log}")


if __name__ == "__main__":
    main()
