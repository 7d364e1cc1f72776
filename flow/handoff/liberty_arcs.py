#!/usr/bin/env python3
# ==============================================================================
# liberty_arcs.py: timing arcs and supply pins of a timing model
# ==============================================================================
"""Usage: liberty_arcs.py LIB PATTERN...
       liberty_arcs.py --supplies LEF LIB...

The first form fails unless each glob PATTERN matches at least one pin of the
one cell in LIB, and every matching pin holds at least one timing group.

The second form fails unless every supply pin (USE POWER or GROUND) of the
one macro in LEF is a pg_pin group of the one cell in each LIB, of the
matching pg_type, with a voltage_map at the library's nom_voltage (power) or
0 (ground), and no pin, bus, bundle or timing arc of the cell names it.
"""

import collections
import fnmatch
import re
import sys

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{};]|[^\s{};"]+', re.S)
HEADER = re.compile(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)")
SIMPLE = re.compile(r"(\w+)\s*:\s*(.*)")

Group = collections.namedtuple("Group", "kind name statements groups")


def parse(path):
    """Root group of LIB, holding its top-level groups."""
    with open(path) as handle:
        text = handle.read()
    root = Group("", "", [], [])
    stack = [root]
    words = []
    for token in TOKEN.findall(text):
        if token.startswith("/*"):
            continue
        if token == "{":
            group = HEADER.match(" ".join(words))
            kind, name = (group.group(1), group.group(2).strip()) if group else (" ".join(words), "")
            stack[-1].groups.append(Group(kind, name, [], []))
            stack.append(stack[-1].groups[-1])
            words = []
        elif token == "}":
            if len(stack) == 1:
                sys.exit(f"liberty_arcs: {path} closes a group it never opened")
            stack.pop()
            words = []
        elif token == ";":
            if words:
                stack[-1].statements.append(" ".join(words))
            words = []
        else:
            words.append(token)
    if len(stack) > 1:
        sys.exit(f"liberty_arcs: {path} ends inside a group")
    return root


def attribute(group, key):
    """Value of the simple attribute KEY of GROUP, unquoted, or None."""
    for statement in group.statements:
        match = SIMPLE.fullmatch(statement)
        if match and match.group(1) == key:
            return match.group(2).strip().strip('"')
    return None


def walk(group):
    yield group
    for child in group.groups:
        yield from walk(child)


def only_cell(path, root):
    cells = [group for group in walk(root) if group.kind == "cell"]
    if len(cells) != 1:
        sys.exit(f"liberty_arcs: {path} holds {len(cells)} cells")
    return cells[0]


# ------------------------------------------------------------------------------
# Arcs at chosen pins
# ------------------------------------------------------------------------------

def pin_arcs(path):
    """{pin: number of timing groups} over the pin groups of the cell."""
    arcs = {}
    for group in walk(only_cell(path, parse(path))):
        if group.kind == "pin":
            arcs[group.name] = arcs.get(group.name, 0) + sum(child.kind == "timing" for child in group.groups)
    if not arcs:
        sys.exit(f"liberty_arcs: {path} holds no pins")
    return arcs


def check_arcs(path, patterns):
    arcs = pin_arcs(path)
    failed = []
    for pattern in patterns:
        pins = [pin for pin in arcs if fnmatch.fnmatchcase(pin, pattern)]
        bare = [pin for pin in pins if not arcs[pin]]
        print(f"liberty_arcs: {path}: {pattern}: {len(pins)} pins, "
              f"{sum(arcs[pin] for pin in pins)} timing groups, {len(bare)} pins without")
        if not pins:
            failed.append(f"{pattern} matches no pin")
        elif bare:
            failed.append(f"no arc at {', '.join(bare[:8])}")
    if failed:
        print(f"liberty_arcs: {path}: " + "; ".join(failed))
        return 1
    return 0


# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------

PG_TYPE = {"POWER": "primary_power", "GROUND": "primary_ground"}


def lef_supplies(path):
    """{pin: POWER or GROUND} over the supply pins of the one macro in LEF."""
    supplies = {}
    macros = 0
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"]:
                macros += 1
            elif words[:1] == ["PIN"] and len(words) > 1:
                pin = words[1]
            elif words[:1] == ["END"] and words[1:2] == [pin]:
                pin = None
            elif words[:1] == ["USE"] and pin and words[1:2] in (["POWER"], ["GROUND"]):
                supplies[pin] = words[1]
    if macros != 1 or not supplies:
        sys.exit(f"liberty_arcs: {path} holds {macros} macros and {len(supplies)} supply pins")
    return supplies


def supply_faults(path, supplies):
    root = parse(path)
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        return [f"{len(libraries)} library groups"]
    library = libraries[0]
    cell = only_cell(path, root)
    faults = []

    # Library voltages
    voltages = {}
    for statement in library.statements:
        match = re.fullmatch(r"voltage_map\s*\(\s*(\w+)\s*,\s*([-+0-9.eE]+)\s*\)", statement)
        if match:
            voltages[match.group(1)] = float(match.group(2))
    nominal = attribute(library, "nom_voltage")
    if nominal is None:
        faults.append("no nom_voltage")

    # pg_pin groups
    pg_pins = {group.name: group for group in cell.groups if group.kind == "pg_pin"}
    for name, use in supplies.items():
        if name not in pg_pins:
            faults.append(f"no pg_pin ({name})")
            continue
        pg_type = attribute(pg_pins[name], "pg_type")
        voltage_name = attribute(pg_pins[name], "voltage_name")
        volts = 0.0 if use == "GROUND" else float(nominal or "nan")
        if pg_type != PG_TYPE[use]:
            faults.append(f"pg_pin ({name}) has pg_type {pg_type}, not {PG_TYPE[use]}")
        if voltage_name not in voltages:
            faults.append(f"pg_pin ({name}) has voltage_name {voltage_name} without a voltage_map")
        elif abs(voltages[voltage_name] - volts) > 1e-6:
            faults.append(f"voltage_map ({voltage_name}) is {voltages[voltage_name]} V, not {volts} V")
    faults += [f"pg_pin ({name}) is no supply pin of the abstract" for name in pg_pins if name not in supplies]

    # Supplies among the signals
    for group in walk(cell):
        if group.kind in ("pin", "bus", "bundle") and group.name in supplies:
            faults.append(f"{group.kind} ({group.name}) is a signal")
        for key in ("related_pin", "related_bus_pins", "members"):
            for statement in group.statements:
                match = re.fullmatch(rf"{key}\s*(?::|\()\s*(.*?)\)?", statement)
                names = re.split(r"[\s,\"]+", match.group(1)) if match else []
                faults += [f"{group.kind} ({group.name}) names {name} in {key}" for name in names if name in supplies]
        for key in ("related_power_pin", "related_ground_pin"):
            name = attribute(group, key)
            if name is not None and name not in pg_pins:
                faults.append(f"{group.kind} ({group.name}) has {key} {name}, not a pg_pin")
    return faults


def check_supplies(lef, paths):
    supplies = lef_supplies(lef)
    failed = 0
    for path in paths:
        faults = supply_faults(path, supplies)
        if faults:
            print(f"liberty_arcs: {path}: FAIL: " + "; ".join(faults[:8])
                  + (f"; {len(faults) - 8} more" if len(faults) > 8 else ""))
            failed = 1
        else:
            print(f"liberty_arcs: {path}: supplies {', '.join(supplies)} are pg_pin groups only")
    return failed


def main(argv):
    if len(argv) >= 4 and argv[1] == "--supplies":
        return check_supplies(argv[2], argv[3:])
    if len(argv) < 3 or argv[1].startswith("-"):
        sys.exit(__doc__)
    return check_arcs(argv[1], argv[2:])


if __name__ == "__main__":
    sys.exit(main(sys.argv))
