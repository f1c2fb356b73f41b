#!/usr/bin/env python3
"""Nets of a changed netlist whose function equals a net of the start netlist.

Both flat netlists are simulated on the same 16,384 patterns: registers, SRAM
outputs and ports take random values seeded by their names, and the buses
named by --enumerate run through all their values instead, since an address
decode under random patterns would be 0 almost everywhere. Each net of the
changed netlist that a gate drives is written with the start netlist's net
of the same values, where there is one. Each address thus appears 64 times,
so a net that differs at one address alone differs in its values too. Values
with fewer than 256 ones or zeros are left out, since a rare condition looks
the same as any other.
"""
import argparse
import re
import sys
import zlib

WIDTH = 16384
ALL = (1 << WIDTH) - 1
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO"}
RARE = 256


def is_output(pin):
    return pin in OUTPUT_PINS or "_DOUT" in pin


def is_register(master):
    return master.startswith(("sg13g2_df", "sg13g2_sdf", "sg13g2_dl", "RM_")) or "lgcp" in master


def read_functions(liberty):
    text = open(liberty).read()
    functions = {}
    for cell in re.split(r"\n\s*cell\s*\(", text)[1:]:
        name = cell.split(")")[0].strip('"')
        for pin, function in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"', cell, re.S):
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b([A-Z]\w*)\b", lambda match: 'v["%s"]' % match.group(1), expression)
            functions[(name, pin)] = compile(expression, name, "eval")
    return functions


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells = {}
    for match in re.finditer(r"^\s+(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s+\((.*?)\);", body, re.S | re.M):
        master, name, connections = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\((.*?)\)\s*(?:,|$)", connections, re.S):
            pins[pin.group(1)] = pin.group(2).strip().lstrip("\\").strip()
        cells[name.lstrip("\\")] = (master, pins)
    return cells


def leaf_value(name, enumerate_buses):
    for bus in enumerate_buses:
        match = re.fullmatch(re.escape(bus) + r"\[(\d+)\]", name)
        if match:
            bit = int(match.group(1))
            value = 0
            for pattern in range(WIDTH):
                if (pattern >> bit) & 1:
                    value |= 1 << pattern
            return value
    state = zlib.crc32(name.encode())
    value = 0
    for word in range(WIDTH // 32):
        state = (state * 1103515245 + 12345 + word) & 0xFFFFFFFF
        state ^= state >> 13
        state = (state * 2654435761) & 0xFFFFFFFF
        value |= state << (32 * word)
    return value


def simulate(cells, functions, enumerate_buses):
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if is_output(pin):
                driver[net] = (name, pin)
    values = {}

    # A register's or SRAM's output takes its value by the instance's name, which
    # both netlists share. Their output nets may carry synthesis's numbered names,
    # and one number can name another register's output in the other netlist.
    def leaf_name(net, name, pin):
        base = name.split("$")[0]
        return base if pin == "Q" else base + "/" + pin

    def value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            source = driver.get(current)
            if source is None:
                values[current] = leaf_value(current, enumerate_buses)
                stack.pop()
                continue
            name, pin = source
            master, pins = cells[name]
            if is_register(master) or (master, pin) not in functions:
                values[current] = leaf_value(leaf_name(current, name, pin), enumerate_buses)
                stack.pop()
                continue
            if master.startswith("sg13g2_tie"):
                values[current] = ALL if pin == "L_HI" else 0
                stack.pop()
                continue
            inputs = {pin_name: pin_net for pin_name, pin_net in pins.items() if not is_output(pin_name)}
            missing = [pin_net for pin_net in inputs.values() if pin_net not in values]
            if missing:
                stack.extend(missing)
                continue
            v = {pin_name: values[pin_net] for pin_name, pin_net in inputs.items()}
            values[current] = eval(functions[(master, pin)]) & ALL
            stack.pop()
        return values[net]

    return driver, value


def telling(value):
    ones = bin(value).count("1")
    return RARE <= ones <= WIDTH - RARE


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("changed")
    parser.add_argument("start")
    parser.add_argument("liberty")
    parser.add_argument("--enumerate", action="append", default=[])
    arguments = parser.parse_args()

    functions = read_functions(arguments.liberty)
    changed = read_netlist(arguments.changed)
    start = read_netlist(arguments.start)
    if not changed or not start:
        sys.exit("eco-match: a netlist has no cells")
    changed_driver, changed_value = simulate(changed, functions, arguments.enumerate)
    start_driver, start_value = simulate(start, functions, arguments.enumerate)

    start_nets = {}
    for net, (name, pin) in sorted(start_driver.items()):
        master = start[name][0]
        if is_register(master) or master.startswith("sg13g2_tie"):
            continue
        value = start_value(net)
        if telling(value):
            start_nets.setdefault(value, net)

    matched = 0
    for net, (name, pin) in sorted(changed_driver.items()):
        master = changed[name][0]
        if is_register(master) or master.startswith("sg13g2_tie"):
            continue
        twin = start_nets.get(changed_value(net))
        if twin is not None:
            print(net, twin)
            matched += 1
    print(f"eco-match: {matched} of {len(changed_driver)} nets have a start twin", file=sys.stderr)


if __name__ == "__main__":
    main()
