"""Read back the supply pins of the top's Liberty views, as flow/scripts/liberty_supplies.py writes them.

usage: python3 flow/scripts/check_liberty_supplies.py FILE.lib [...]
"""

import sys

from liberty_supplies import SUPPLIES, ParseError, port_groups, read_liberty

POWER_TYPES = {"primary_power", "backup_power", "internal_power"}
GROUND_TYPES = {"primary_ground", "backup_ground", "internal_ground"}
WELL_TYPES = {"nwell", "pwell", "deepnwell", "deeppwell"}
LISTED = 10


def listing(names):
    shown = " ".join(names[:LISTED])
    return shown + (f" and {len(names) - LISTED} more" if len(names) > LISTED else "")


def check(path):
    problems = []
    try:
        _, library = read_liberty(path)
    except (OSError, UnicodeDecodeError) as error:
        return [f"cannot be read: {error}"], None
    except ParseError as error:
        return [f"cannot be parsed: {error}"], None

    # voltage map
    voltages = {}
    for attribute in library.attributes("voltage_map"):
        try:
            name, value = attribute.args or ()
            voltages[name] = float(value)
        except ValueError:
            problems.append(f"voltage_map ({', '.join(attribute.args or [])}) is not a name and a voltage")
    for name in SUPPLIES:
        if name not in voltages:
            problems.append(f"no voltage_map for {name}")

    cells = library.groups("cell")
    if len(cells) != 1:
        return problems + [f"expected one cell, found {len(cells)}"], None
    cell = cells[0]

    # pg pins
    kinds = {}
    for group in cell.groups("pg_pin"):
        name = group.label
        kind = group.value("pg_type")
        voltage_name = group.value("voltage_name")
        kinds[name] = kind
        if kind not in POWER_TYPES | GROUND_TYPES | WELL_TYPES:
            problems.append(f"pg_pin {name} has pg_type {kind}")
        if voltage_name is None:
            problems.append(f"pg_pin {name} has no voltage_name")
        elif voltage_name not in voltages:
            problems.append(f"pg_pin {name} has voltage_name {voltage_name}, which no voltage_map gives")
        elif kind in POWER_TYPES and voltages[voltage_name] <= 0:
            problems.append(f"power pg_pin {name} is at {voltages[voltage_name]} V")
        elif kind in GROUND_TYPES and voltages[voltage_name] != 0:
            problems.append(f"ground pg_pin {name} is at {voltages[voltage_name]} V")
    for name, kind in SUPPLIES.items():
        if name not in kinds:
            problems.append(f"no pg_pin {name}")
        elif kinds[name] != kind:
            problems.append(f"pg_pin {name} has pg_type {kinds[name]}, not {kind}")
    if cell.groups("bundle"):
        problems.append("bundle groups are not checked")

    # signal pins
    # Bus bits must carry their own related pins, as OpenSTA does not take them from the bus group.
    signals = 0
    pairs = set()
    missing = {"related_power_pin": [], "related_ground_pin": []}
    wrong = []
    plain = []
    for bus in cell.groups("bus"):
        if not bus.groups("pin"):
            problems.append(f"bus {bus.label} lists no bits, so they cannot be checked")
    for group, _ in port_groups(cell) + [(bus, None) for bus in cell.groups("bus")]:
        names = group.args if group.name == "pin" else [group.label]
        supplies = [name for name in names if name in kinds or name in SUPPLIES]
        if supplies:
            plain += supplies
            continue
        power = group.value("related_power_pin")
        ground = group.value("related_ground_pin")
        if group.name == "pin":
            signals += len(names)
        for attribute, value, allowed in (("related_power_pin", power, POWER_TYPES),
                                          ("related_ground_pin", ground, GROUND_TYPES)):
            if value is None:
                if group.name == "pin":
                    missing[attribute] += names
            elif kinds.get(value) not in allowed:
                wrong += [f"{name} ({attribute} {value})" for name in names]
        if group.name == "pin" and power is not None and ground is not None:
            pairs.add(f"{power}/{ground}")
    if plain:
        problems.append(f"supplies left as plain pins: {listing(plain)}")
    for attribute, names in missing.items():
        if names:
            problems.append(f"{len(names)} signal pin{'s' if len(names) > 1 else ''} without {attribute}: "
                            f"{listing(names)}")
    if wrong:
        problems.append(f"{len(wrong)} pins related to no pg_pin of that kind: {listing(wrong)}")
    if signals == 0:
        problems.append(f"cell {cell.label} has no signal pins")

    order = [name for name in SUPPLIES if name in kinds] + [name for name in kinds if name not in SUPPLIES]
    summary = f"{signals} signal pins, pg_pins {' '.join(order)}, related {' '.join(sorted(pairs))}"
    return problems, summary


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: check_liberty_supplies.py FILE.lib [...]")
    failed = 0
    for path in sys.argv[1:]:
        problems, summary = check(path)
        for problem in problems:
            print(f"liberty: FAIL {path}: {problem}")
        if problems:
            failed += 1
        else:
            print(f"liberty: {path}: {summary}")
    if failed:
        print(f"liberty: FAIL, {failed} of {len(sys.argv) - 1} files")
        sys.exit(1)
    print("liberty: PASS")


if __name__ == "__main__":
    main()
