"""Give the top's Liberty view real supply pins: a voltage map, pg_pin groups and the related supplies of every
signal pin.

usage: python3 flow/scripts/liberty_supplies.py IN.lib OUT.lib
"""

import re
import sys

SUPPLIES = {"VDD_AON": "primary_power", "VDD_DEC": "primary_power", "VSS": "primary_ground"}
RELATED_POWER = "VDD_AON"
RELATED_GROUND = "VSS"

WORD = re.compile(r"(?:[A-Za-z0-9_.+\-\[\]!$~&|'^<>=@#%?]|\*(?!/)|/(?!\*))+")
ARGUMENT = re.compile(r"(?:[A-Za-z0-9_.+\-\[\]!$~&|'^<>=@#%?:]|\*(?!/)|/(?!\*))+")
STRING = re.compile(r'"(?:[^"\\\n]|\\.|\\\n)*"')


class ParseError(Exception):
    def __init__(self, text, position, message):
        line = text.count("\n", 0, position) + 1
        super().__init__(f"line {line}: {message}")


class Attribute:
    def __init__(self, name, value, args, start, end):
        self.name = name
        self.value = value
        self.args = args
        self.start = start
        self.end = end


class Group:
    def __init__(self, name, args, start):
        self.name = name
        self.args = args
        self.start = start
        self.end = None
        self.body = None
        self.children = []

    @property
    def label(self):
        return self.args[0] if self.args else ""

    def groups(self, name):
        return [child for child in self.children if isinstance(child, Group) and child.name == name]

    def attributes(self, name):
        return [child for child in self.children if isinstance(child, Attribute) and child.name == name]

    def value(self, name):
        found = [child.value for child in self.attributes(name) if child.value is not None]
        return found[-1] if found else None


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


class Parser:
    def __init__(self, text):
        self.text = text
        self.position = 0

    def fail(self, message, position=None):
        raise ParseError(self.text, self.position if position is None else position, message)

    def skip(self, newlines=True):
        text = self.text
        while self.position < len(text):
            char = text[self.position]
            if char in " \t\r\f" or (newlines and char == "\n"):
                self.position += 1
            elif text.startswith("\\\n", self.position):
                self.position += 2
            elif text.startswith("\\\r\n", self.position):
                self.position += 3
            elif text.startswith("/*", self.position):
                close = text.find("*/", self.position + 2)
                if close < 0:
                    self.fail("comment not closed")
                self.position = close + 2
            else:
                break

    def token(self, pattern, what):
        match = pattern.match(self.text, self.position)
        if not match:
            found = self.text[self.position:self.position + 10].split("\n")[0]
            found = found or ("end of file" if self.position >= len(self.text) else "end of line")
            self.fail(f"expected {what}, found '{found}'")
        self.position = match.end()
        return match.group()

    def value_token(self, pattern):
        if self.text.startswith('"', self.position):
            return self.token(STRING, "a closed string")
        return self.token(pattern, "a value")

    def peek(self):
        return self.text[self.position] if self.position < len(self.text) else ""

    def statement(self):
        start = self.position
        name = self.token(WORD, "an attribute or group name")
        self.skip(newlines=False)
        if self.peek() == ":":
            self.position += 1
            self.skip(newlines=False)
            parts = []
            while self.peek() not in ("", ";", "\n", "}"):
                parts.append(unquote(self.value_token(WORD)))
                self.skip(newlines=False)
            if not parts:
                self.fail(f"attribute {name} has no value")
            if self.peek() == ";":
                self.position += 1
            return Attribute(name, " ".join(parts), None, start, self.position)
        self.skip()
        if self.peek() != "(":
            self.fail(f"expected ':' or '(' after {name}")
        self.position += 1
        args = []
        self.skip()
        while self.peek() != ")":
            args.append(unquote(self.value_token(ARGUMENT)))
            self.skip()
            if self.peek() == ",":
                self.position += 1
                self.skip()
            elif self.peek() != ")":
                self.fail(f"expected ',' or ')' in the arguments of {name}")
        self.position += 1
        after = self.position
        self.skip()
        if self.peek() != "{":
            self.position = after
            self.skip(newlines=False)
            if self.peek() == ";":
                self.position += 1
            else:
                self.position = after
            return Attribute(name, None, args, start, self.position)
        self.position += 1
        group = Group(name, args, start)
        group.body = self.position
        while True:
            self.skip()
            if self.peek() == "":
                self.fail(f"group {name} ({', '.join(args)}) not closed", start)
            if self.peek() == "}":
                self.position += 1
                group.end = self.position
                return group
            if self.peek() == ";":
                self.position += 1
                continue
            group.children.append(self.statement())


def parse_liberty(text):
    parser = Parser(text)
    parser.skip()
    library = parser.statement()
    if not isinstance(library, Group) or library.name != "library":
        raise ParseError(text, library.start, "the file does not start with a library group")
    parser.skip()
    if parser.peek() != "":
        parser.fail("text after the library group")
    return library


def read_liberty(path):
    with open(path, encoding="utf-8") as stream:
        text = stream.read()
    return text, parse_liberty(text)


def port_groups(cell):
    pins = [(pin, None) for pin in cell.groups("pin")]
    for bus in cell.groups("bus"):
        pins.extend((pin, bus) for pin in bus.groups("pin"))
    return pins


def indent_of(text, position):
    line_start = text.rfind("\n", 0, position) + 1
    lead = text[line_start:position]
    return lead if lead.strip() == "" else None


def ends_line(text, position):
    end = text.find("\n", position)
    return text[position:end if end >= 0 else len(text)].strip() == ""


def insert_lines(text, group, lines):
    anchor = group.attributes("direction")
    if anchor:
        position = anchor[-1].end
        indent = indent_of(text, anchor[-1].start)
    else:
        position = group.body
        indent = indent_of(text, group.children[0].start) if group.children else None
        if indent is None:
            indent = (indent_of(text, group.start) or "") + "  "
    if indent is not None and ends_line(text, position):
        return position, position, "".join(f"\n{indent}{line}" for line in lines)
    return position, position, "".join(f" {line}" for line in lines)


def related_names(group):
    names = set()
    for child in group.children:
        if isinstance(child, Group):
            names |= related_names(child)
        elif child.name in ("related_pin", "related_bus_pins") and child.value:
            names.update(child.value.split())
    return names


def convert(text, library, source):
    if library.attributes("voltage_map"):
        raise ValueError("the library already has a voltage_map")
    nominal = library.attributes("nom_voltage")
    if not nominal:
        raise ValueError("the library has no nom_voltage")
    voltage = nominal[-1].value
    try:
        if float(voltage) <= 0:
            raise ValueError
    except ValueError:
        raise ValueError(f"nom_voltage '{voltage}' is not a positive number") from None
    cells = library.groups("cell")
    if len(cells) != 1:
        raise ValueError(f"expected one cell, found {len(cells)}")
    cell = cells[0]
    if cell.groups("pg_pin"):
        raise ValueError(f"cell {cell.label} already has pg_pin groups")
    if cell.groups("bundle"):
        raise ValueError(f"cell {cell.label} has bundle groups, which are not handled")
    edits = []

    # voltage map
    indent = indent_of(text, nominal[-1].start)
    if indent is None or not ends_line(text, nominal[-1].end):
        raise ValueError("nom_voltage does not stand on a line of its own")
    lines = [f"voltage_map ({name}, {'0.0' if kind.endswith('ground') else voltage});"
             for name, kind in SUPPLIES.items()]
    edits.append((nominal[-1].end, nominal[-1].end, "".join(f"\n{indent}{line}" for line in lines)))

    # supply pins
    pins = {}
    for pin, bus in port_groups(cell):
        for name in pin.args:
            pins.setdefault(name, []).append((pin, bus))
    used = related_names(cell) & set(SUPPLIES)
    if used:
        raise ValueError(f"timing arcs are related to the supply {' '.join(sorted(used))}")
    for name, kind in SUPPLIES.items():
        found = pins.get(name, [])
        if not found:
            raise ValueError(f"cell {cell.label} has no pin {name}")
        if len(found) > 1 or found[0][1] is not None or found[0][0].args != [name]:
            raise ValueError(f"supply {name} is not a pin group of its own in cell {cell.label}")
        pin = found[0][0]
        inner_groups = [child.name for child in pin.children if isinstance(child, Group)]
        if inner_groups:
            raise ValueError(f"supply pin {name} holds {inner_groups[0]} groups, so it is no plain supply")
        if pin.value("direction") not in ("input", "inout"):
            raise ValueError(f"supply pin {name} has direction {pin.value('direction')}")
        indent = indent_of(text, pin.start)
        if indent is None:
            raise ValueError(f"supply pin {name} does not start a line")
        inner = indent_of(text, pin.children[0].start) if pin.children else None
        inner = inner if inner is not None else indent + "  "
        edits.append((pin.start, pin.end, f'pg_pin("{name}") {{\n{inner}voltage_name : {name};\n'
                                          f"{inner}pg_type : {kind};\n{indent}}}"))

    # related supplies
    # OpenSTA does not pass a bus group's related pins on to its bits, so every bit gets its own. The bus group
    # gets them too, for readers that take them from there.
    related = [f"related_power_pin : {RELATED_POWER};", f"related_ground_pin : {RELATED_GROUND};"]
    signals = 0
    for bus in cell.groups("bus"):
        if not bus.groups("pin"):
            raise ValueError(f"bus {bus.label} has no pin groups for its bits")
    for group in cell.groups("bus") + [pin for pin, _ in port_groups(cell)]:
        if group.name == "pin" and set(group.args) & set(SUPPLIES):
            continue
        for attribute in ("related_power_pin", "related_ground_pin"):
            if group.attributes(attribute):
                raise ValueError(f"{group.name} {group.label} already has {attribute}")
        edits.append(insert_lines(text, group, related))
        if group.name == "pin":
            signals += len(group.args)

    edits.append((0, 0, f"/* generated by flow/scripts/liberty_supplies.py from {source} */\n"))
    for start, end, replacement in sorted(edits, key=lambda edit: edit[0], reverse=True):
        text = text[:start] + replacement + text[end:]
    return text, cell.label, signals, voltage


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: liberty_supplies.py IN.lib OUT.lib")
    source, target = sys.argv[1:]
    try:
        text, library = read_liberty(source)
        result, cell, signals, voltage = convert(text, library, source)
        parse_liberty(result)
        with open(target, "w", encoding="utf-8") as stream:
            stream.write(result)
    except (OSError, UnicodeDecodeError, ParseError, ValueError) as error:
        raise SystemExit(f"liberty_supplies: {source}: {error}")
    print(f"liberty_supplies: {target}: cell {cell}, pg_pins {' '.join(SUPPLIES)} at {voltage} V, "
          f"{signals} signal pins related to {RELATED_POWER}/{RELATED_GROUND}")


if __name__ == "__main__":
    main()
