#!/usr/bin/env python3

import argparse
import csv
import re
import sys

BINS = [-1e9, 0.0, 0.1, 0.2, 0.3, 0.5, 0.75, 1.0]
BIN_NAMES = ["< 0", "0-0.1", "0.1-0.2", "0.2-0.3", "0.3-0.5", "0.5-0.75", "0.75-1.0"]


def unit(name):
    if "/" not in name and "." not in name:
        return "ports"
    match = re.match(r"(g_lane\[\d+\]\.u_lane|u_\w+)", name)
    return match.group(1) if match else "top"


def cause(row):
    start = row["startpoint"]
    end = row["endpoint"]
    start_unit = unit(start)
    end_unit = unit(end)
    if row["start_clock"] and row["end_clock"] and row["start_clock"] != row["end_clock"]:
        return "crossings"
    if start_unit == "ports" or end_unit == "ports":
        return "ports"
    if row["start_cell"].startswith("RM_IHPSG13"):
        return "macro capture"
    if end.endswith("/RESET_B") or "rst_sync" in start:
        return "reset fanout"
    if start_unit == "u_bcast" and end_unit.startswith("g_lane"):
        return "broadcast fanout"
    if start_unit.startswith("g_lane") and end_unit.startswith("g_lane"):
        return "lane arithmetic"
    if start_unit == "u_kin" and end_unit == "u_kin":
        return "kinematics phases"
    return "other"


def main():
    parser = argparse.ArgumentParser(description="endpoints grouped by unit and cause, with slack histograms")
    parser.add_argument("tables", nargs="+", help="LABEL=FILE, from endpoint_slack.tcl")
    args = parser.parse_args()

    for table in args.tables:
        label, path = table.split("=", 1)
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        if not rows and open(path).readline().strip() == "":
            sys.exit(f"{path} has no header line")
        groups = {}
        for row in rows:
            row["slack"] = float(row["slack_ns"])
            key = (cause(row), unit(row["endpoint"]))
            groups.setdefault(key, []).append(row)

        failing = sum(1 for row in rows if row["slack"] < 0)
        print(f"{label}: {len(rows)} endpoints below the bound, {failing} below zero")
        print("| cause | endpoint unit | worst (ns) | " + " | ".join(BIN_NAMES) + " |")
        print("|---|---|---|" + "---|" * len(BIN_NAMES))
        for key in sorted(groups, key=lambda key: min(row["slack"] for row in groups[key])):
            members = groups[key]
            counts = [0] * len(BIN_NAMES)
            for row in members:
                for index in range(len(BIN_NAMES)):
                    if BINS[index] <= row["slack"] < BINS[index + 1]:
                        counts[index] += 1
            worst = min(members, key=lambda row: row["slack"])
            print(f"| {key[0]} | {key[1]} | {worst['slack']:.3f} | " + " | ".join(str(c) for c in counts) + " |")
            print(f"|   worst | {worst['startpoint']} -> {worst['endpoint']} | | |")
        print()


if __name__ == "__main__":
    main()
