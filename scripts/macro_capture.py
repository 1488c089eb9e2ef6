#!/usr/bin/env python3

import argparse
import re
import sys

MACRO_MASTER = re.compile(r"^RM_IHPSG13_(1P|2P)_\d+x(\d+)_")
READ_PIN = re.compile(r"^([AB])_DOUT\[(\d+)\]$")
FLOP_MASTER = re.compile(r"^sg13g2_s?dfrbp")


class ParseError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def statements(lines, section):
    """words of each statement of one section, up to its closing semicolon"""
    words = []
    for line in lines:
        tokens = line.split()
        if tokens[:2] == ["END", section]:
            if words:
                raise ParseError(f"{section} ends inside a statement")
            return
        for token in tokens:
            if token == ";":
                yield words
                words = []
            else:
                words.append(token)
    raise ParseError(f"no END {section}")


def net_pins(words):
    """the ( INST PIN ) pairs ahead of the first option"""
    pins = []
    index = 2
    while index < len(words) and words[index] != "+":
        if words[index] != "(":
            raise ParseError(f"net {words[1]}: {words[index]} where a pin should start")
        close = words.index(")", index)
        if close < index + 3:
            raise ParseError(f"net {words[1]}: short pin")
        pins.append((unescape(words[index + 1]), unescape(words[index + 2])))
        index = close + 1
    return pins


def read_def(path):
    components = {}
    nets = {}
    declared = {}
    with open(path) as lines:
        for line in lines:
            tokens = line.split()
            if len(tokens) != 3 or tokens[0] not in ("COMPONENTS", "NETS") or tokens[2] != ";":
                continue
            section = tokens[0]
            if not tokens[1].isdigit():
                raise ParseError(f"{section} count {tokens[1]}")
            declared[section] = int(tokens[1])
            for words in statements(lines, section):
                if len(words) < 2 or words[0] != "-":
                    raise ParseError(f"{section}: statement {' '.join(words[:4])}")
                name = unescape(words[1])
                if section == "COMPONENTS":
                    if len(words) < 3 or words[2] == "+":
                        raise ParseError(f"component {name} has no master")
                    components[name] = words[2]
                else:
                    nets[name] = net_pins(words)
    for section, found in (("COMPONENTS", components), ("NETS", nets)):
        if section not in declared:
            raise ParseError(f"no {section} section")
        if declared[section] != len(found):
            raise ParseError(f"{section} declares {declared[section]} and holds {len(found)}")
    return components, nets


def read_pins(master):
    """every read-data pin that the macro's name implies"""
    match = MACRO_MASTER.match(master)
    if match is None:
        raise ParseError(f"cannot tell the read-data pins of {master}")
    ports = "A" if match.group(1) == "1P" else "AB"
    return {f"{port}_DOUT[{bit}]" for port in ports for bit in range(int(match.group(2)))}


def pin_order(row):
    port, bit = READ_PIN.match(row[1]).groups()
    return row[0], port, int(bit)


def stranger(components, inst, pin):
    if inst == "PIN":
        return f"port {pin}"
    master = components.get(inst)
    if master is None:
        return f"{inst} not in COMPONENTS"
    if FLOP_MASTER.match(master):
        return f"{inst} {master} pin {pin}"
    return f"{inst} {master}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", metavar="DEF")
    parser.add_argument("--report", metavar="FILE", help="writes every read-data pin with its net and loads")
    args = parser.parse_args()

    try:
        components, nets = read_def(args.design)
        macros = {name: master for name, master in components.items() if master.startswith("RM_IHPSG13_")}
        expected = {(name, pin) for name, master in macros.items() for pin in read_pins(master)}
    except (OSError, ParseError, UnicodeDecodeError) as error:
        print(f"FAIL macro-capture: cannot read {args.design}: {error}")
        sys.exit(1)
    if not macros:
        print(f"FAIL macro-capture: no RM_IHPSG13_ macro in {args.design}")
        sys.exit(1)

    # each read-data net and its other pins
    loaded = []
    failing = []
    alone = []
    seen = set()
    rows = []
    for net, pins in nets.items():
        drivers = [(inst, pin) for inst, pin in pins if inst in macros and READ_PIN.match(pin)]
        if not drivers:
            continue
        seen.update(drivers)
        others = [(inst, pin) for inst, pin in pins if (inst, pin) not in drivers]
        if not others:
            alone.append(net)
            rows.extend((inst, pin, f"{net} unused -") for inst, pin in drivers)
            continue
        loaded.append(net)
        strangers = [stranger(components, inst, pin) for inst, pin in others
                     if pin != "D" or not FLOP_MASTER.match(components.get(inst, ""))]
        if len(drivers) > 1:
            strangers.extend(f"{inst} {macros[inst]} pin {pin}" for inst, pin in drivers[1:])
        if strangers:
            failing.append((net, strangers))
        state = "fail" if strangers else "pass"
        loads = ",".join(f"{inst}/{pin}" for inst, pin in others)
        rows.extend((inst, pin, f"{net} {state} {loads}") for inst, pin in drivers)
    open_pins = sorted(expected - seen)
    rows.extend((inst, pin, "- unused -") for inst, pin in open_pins)

    if args.report:
        with open(args.report, "w") as report:
            report.write("macro pin net state loads\n")
            for inst, pin, rest in sorted(rows, key=pin_order):
                report.write(f"{inst} {pin} {rest}\n")

    # summary
    unused = (f"{len(alone) + len(open_pins)} read-data pins unused "
              f"({len(alone)} on a net of their own, {len(open_pins)} on none)")
    if not loaded:
        print(f"FAIL macro-capture: {len(macros)} macros but no read-data net with a load; {unused}")
        sys.exit(1)
    if failing:
        listed = ", ".join(f"{net} ({strangers[0]}{f' and {len(strangers) - 1} more' if len(strangers) > 1 else ''})"
                           for net, strangers in failing[:10])
        more = f", and {len(failing) - 10} more nets" if len(failing) > 10 else ""
        print(f"FAIL macro-capture: {len(failing)} of {len(loaded)} read-data nets pass another cell: "
              f"{listed}{more}; {unused}")
        sys.exit(1)
    print(f"macro-capture: {len(loaded)} read-data nets of {len(macros)} macros, each to flop D pins only; {unused}")


if __name__ == "__main__":
    main()
