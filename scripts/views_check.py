#!/usr/bin/env python3

import argparse
import os
import re
import sys

# commands that would make the constraints read or run something outside them
OUTSIDE_COMMANDS = re.compile(r"(?:^|[\[;])\s*(source|read_\w+|open|exec|load|glob|file|info script|package require)\b")
PATH = re.compile(r"(?:^|[\s{\"\[=])((?:/|\.\.?/|~/)[^\s}\]\"]*)")
FILE_NAME = re.compile(r"\b[\w.-]+\.(?:sdc|tcl|lib|lef|spef|odb|gds|lyt|map)\b")
VARIABLE = re.compile(r"(?:^|[\s\[\"])(\$[\w:({]+)")


def liberty_header(path):
    fields = {}
    with open(path, errors="replace") as channel:
        for number, line in enumerate(channel):
            if number > 400 or re.match(r"\s*cell\s*\(", line):
                break
            match = re.match(r"\s*library\s*\(\s*\"?([\w.]+)", line)
            if match:
                fields["library"] = match.group(1)
            match = re.match(r"\s*(nom_process|nom_temperature|nom_voltage)\s*:\s*(-?[\d.]+)", line)
            if match:
                fields[match.group(1)] = float(match.group(2))
            match = re.match(r"\s*voltage_map\s*\(\s*\"?(\w+)\"?\s*,\s*(-?[\d.]+)", line)
            if match:
                fields[f"voltage_map {match.group(1)}"] = float(match.group(2))
    return fields


def library_names(paths):
    names = set()
    for path in paths:
        names.add(os.path.splitext(os.path.basename(path))[0])
        with open(path, errors="replace") as channel:
            for line in channel:
                match = re.match(r"\s*(?:library|operating_conditions)\s*\(\s*\"?([\w.]+)", line)
                if match:
                    names.add(match.group(1))
                if re.match(r"\s*cell\s*\(", line):
                    break
    return names


def check_liberty(path, top, corner, corner_lib):
    faults = []
    view = liberty_header(path)
    kit = liberty_header(corner_lib)
    if f"_{corner}_" not in os.path.basename(corner_lib):
        faults.append(f"{os.path.basename(corner_lib)} is not a Liberty file of the {corner} corner")
    if view.get("library") != f"{top}_{corner}":
        faults.append(f"library {view.get('library')} is not {top}_{corner}")
    for field in ("nom_process", "nom_temperature", "nom_voltage"):
        if field not in kit:
            faults.append(f"{corner_lib} gives no {field}")
        elif view.get(field) != kit[field]:
            faults.append(f"{field} {view.get(field)} is not the {corner} corner's {kit[field]:g}")
    if "nom_voltage" in kit and view.get("voltage_map VDD") != kit["nom_voltage"]:
        faults.append(f"VDD is {view.get('voltage_map VDD')} V, not the {corner} corner's {kit['nom_voltage']:g}")
    with open(path, errors="replace") as channel:
        cells = re.findall(r"^\s*cell\s*\(\s*\"?([\w.]+)", channel.read(), re.M)
    if cells != [top]:
        faults.append(f"holds the cells {' '.join(cells) or 'none'}, not {top} alone")
    return faults


def check_constraints(path, kit_libs):
    faults = []
    names = library_names(kit_libs)
    with open(path, errors="replace") as channel:
        lines = channel.read().splitlines()
    for number, line in enumerate(lines, 1):
        where = f"line {number}"
        for match in OUTSIDE_COMMANDS.finditer(line):
            faults.append(f"{where} runs {match.group(1)}")
        for match in PATH.finditer(line):
            faults.append(f"{where} names the path {match.group(1)}")
        for match in FILE_NAME.finditer(line):
            faults.append(f"{where} names the file {match.group(0)}")
        for match in VARIABLE.finditer(line):
            faults.append(f"{where} reads the variable {match.group(1)}")
        if re.search(r"-library\b", line):
            faults.append(f"{where} names a library by -library")
        for word in set(re.findall(r"[\w.]+", line)) & names:
            faults.append(f"{where} names the library {word}")
    return faults


def check_supplies(path, supplies):
    with open(path, errors="replace") as channel:
        text = channel.read()
    faults = []
    for supply in supplies:
        if not re.search(rf"^\s*inout {supply};", text, re.M):
            faults.append(f"has no supply port {supply}")
    instances = re.findall(r"^ (\S+) +(\S+) +\((.*?)\);$", text, re.M | re.S)
    if not instances:
        faults.append("has no instances")
    for master, name, connections in instances:
        missing = [supply for supply in supplies if f"({supply})" not in connections]
        if missing:
            faults.append(f"instance {name} ({master}) is off {' and '.join(missing)}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--corner", help="corner of a Liberty view")
    parser.add_argument("--corner-lib", help="the kit's cell Liberty of that corner")
    parser.add_argument("--kit-libs", nargs="*", default=[], help="Liberty files whose names constraints must not carry")
    parser.add_argument("--supplies", nargs="*", default=[], help="nets that every instance of a netlist must reach")
    arguments = parser.parse_args()

    failed = False
    for path in arguments.files:
        if not os.path.isfile(path):
            faults = ["is missing"]
        elif os.path.getsize(path) == 0:
            faults = ["is empty"]
        elif path.endswith(".lib"):
            if not (arguments.corner and arguments.corner_lib):
                sys.exit("views_check: a Liberty view needs --corner and --corner-lib")
            faults = check_liberty(path, arguments.top, arguments.corner, arguments.corner_lib)
        elif path.endswith(".sdc"):
            if not arguments.kit_libs:
                sys.exit("views_check: constraints need --kit-libs")
            faults = check_constraints(path, arguments.kit_libs)
        elif arguments.supplies:
            faults = check_supplies(path, arguments.supplies)
        else:
            faults = []
        for fault in faults[:20]:
            print(f"views_check: {path}: {fault}")
        if len(faults) > 20:
            print(f"views_check: {path}: and {len(faults) - 20} faults more")
        failed |= bool(faults)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
