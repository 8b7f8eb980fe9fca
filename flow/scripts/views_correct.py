"""Timing model corrected by the block's own port timing"""

import argparse
import os
import re
import sys

from views_compare import EDGES, Unreadable, compare, output_checks, read_frame

NAME = re.compile(r"[A-Za-z_][\w.\-\[\]]*")
SPACE = re.compile(r"(?:\s|\\\n)+")
NUMBER = re.compile(r"-?\d+(?:\.(\d+))?(?:[eE][-+]?\d+)?")


class Broken(Exception):
    pass


class Group:
    def __init__(self, kind, arguments, start):
        self.kind = kind
        self.name = arguments.strip().strip('"')
        self.start = start
        self.simple = {}
        self.complex = []
        self.groups = []

    def attribute(self, name):
        return self.simple.get(name, "").strip().strip('"')

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(text):
    """Liberty groups of the text, each with its attributes and the span of every complex attribute's arguments."""
    position = 0

    def skip():
        nonlocal position
        while True:
            match = SPACE.match(text, position)
            if match:
                position = match.end()
            if text.startswith("/*", position):
                end = text.find("*/", position)
                if end < 0:
                    raise Broken(f"comment at {line(position)} never closes")
                position = end + 2
            else:
                return

    def line(at):
        return f"line {text.count(chr(10), 0, at) + 1}"

    def enclosed(opening, closing):
        """Index past the closing character, skipping quoted text."""
        depth, index, quoted = 0, position, False
        while index < len(text):
            character = text[index]
            if character == '"':
                quoted = not quoted
            elif not quoted and character == opening:
                depth += 1
            elif not quoted and character == closing:
                depth -= 1
                if depth == 0:
                    return index + 1
            index += 1
        raise Broken(f"'{opening}' at {line(position)} never closes")

    def statements(group):
        nonlocal position
        while True:
            skip()
            if position >= len(text):
                if group.kind != "":
                    raise Broken(f"group {group.kind}({group.name}) at {line(group.start)} never closes")
                return
            if text[position] == "}":
                if group.kind == "":
                    raise Broken(f"stray '}}' at {line(position)}")
                position += 1
                return
            match = NAME.match(text, position)
            if not match:
                raise Broken(f"no statement at {line(position)}: '{text[position:position + 40]}'")
            name, start = match.group(), position
            position = match.end()
            skip()
            if text.startswith(":", position):
                end = position + 1
                quoted = False
                while end < len(text) and (quoted or text[end] not in ";\n"):
                    quoted ^= text[end] == '"'
                    end += 1
                if end >= len(text) or text[end] != ";":
                    raise Broken(f"attribute {name} at {line(start)} has no semicolon")
                group.simple[name] = text[position + 1:end].strip()
                position = end + 1
            elif text.startswith("(", position):
                end = enclosed("(", ")")
                arguments = (position + 1, end - 1)
                position = end
                skip()
                if text.startswith("{", position):
                    child = Group(name, text[arguments[0]:arguments[1]], start)
                    position += 1
                    statements(child)
                    group.groups.append(child)
                elif text.startswith(";", position):
                    group.complex.append((name, arguments))
                    position += 1
                else:
                    raise Broken(f"{name}(...) at {line(start)} is neither a group nor a complex attribute")
            else:
                raise Broken(f"{name} at {line(start)} is followed by neither ':' nor '('")

    root = Group("", "", 0)
    statements(root)
    return root


def model_pins(root, top):
    """Pin groups of the cell by name, bus bits among them."""
    libraries = root.children("library")
    if len(libraries) != 1:
        raise Broken(f"{len(libraries)} library groups")
    cells = [cell for cell in libraries[0].children("cell") if cell.name == top]
    if len(cells) != 1:
        raise Broken(f"{len(cells)} cells named {top}")
    pins = {}
    for parent in [cells[0]] + cells[0].children("bus"):
        for pin in parent.children("pin"):
            if pin.name in pins:
                raise Broken(f"pin {pin.name} is given twice")
            pin.direction = pin.attribute("direction") or parent.attribute("direction")
            pins[pin.name] = pin
    return pins


def table_values(timing, kind):
    """Span of the values of the one table of this kind in the timing group."""
    tables = timing.children(kind)
    if len(tables) != 1:
        raise Broken(f"{len(tables)} {kind} tables")
    spans = [span for name, span in tables[0].complex if name == "values"]
    if len(spans) != 1:
        raise Broken(f"{kind} has {len(spans)} values attributes")
    return spans[0]


def shifted(text, offset):
    def add(match):
        decimals = len(match.group(1) or "") or 5
        return f"{float(match.group()) + offset:.{decimals}f}"

    return NUMBER.sub(add, text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--raw", required=True, help="model as written by write_timing_model")
    parser.add_argument("--block", required=True)
    parser.add_argument("--model", required=True, help="port timing of the raw model")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="foglia_ccp")
    parser.add_argument("--output-checks", nargs="+", required=True, metavar="CORNER=CHECK")
    arguments = parser.parse_args()
    corner = arguments.corner
    fitted = output_checks(arguments.output_checks).get(corner)
    if fitted is None:
        raise SystemExit(f"views_correct: FAIL {corner} has no output check in {' '.join(arguments.output_checks)}")

    # Read the raw model and both frames
    try:
        with open(arguments.raw) as handle:
            text = handle.read()
        pins = model_pins(parse(text), arguments.top)
        block = read_frame(arguments.block, "block", corner)
        model = read_frame(arguments.model, "model", corner)
    except (OSError, Broken, Unreadable) as error:
        raise SystemExit(f"views_correct: FAIL {corner} unreadable: {error}")
    print(f"views_correct: {corner} {arguments.raw}, {len(pins)} pins; frames {arguments.block} and {arguments.model}")
    no_limits = dict(setup=(0.0, 0.0), hold=(0.0, 0.0))
    problems, table, _untimed = compare(block, model, no_limits)
    clocks = block[3]

    # Match each row to the one table of its arc
    # Each table takes the difference measured on its row, the sign turned
    # for output hold, where a shorter delay is the pessimistic one. The
    # frame derates the model's own clock-to-output arcs too, so a fitted
    # output row keeps the derate's share of its offset (+0.59 ps at most on
    # route-05's FF model).
    edits, remaining, used = {}, [], set()
    for row in table:
        port, check, edge, clock = row["port"], row["check"], row["edge"], row["clock"]
        where = f"{port} {check} {edge} {clock}"
        pin = pins.get(port)
        if pin is None or pin.direction != row["direction"]:
            problems.append(f"{where}: no {row['direction']} pin {port} in the model")
            continue
        if clock not in clocks:
            problems.append(f"{where}: clock {clock} has no clock port")
            continue
        if row["direction"] == "input":
            types = (f"{check}_rising", f"{check}_falling")
            kind = f"{edge}_constraint"
        else:
            types = ("rising_edge", "falling_edge")
            kind = f"cell_{edge}"
        arcs = [timing for timing in pin.children("timing")
                if timing.attribute("related_pin") == clocks[clock] and timing.attribute("timing_type") in types]
        if len(arcs) != 1:
            problems.append(f"{where}: {len(arcs)} arcs of {port} from {clocks[clock]} of type {' or '.join(types)}")
            continue
        try:
            span = table_values(arcs[0], kind)
        except Broken as error:
            problems.append(f"{where}: {error}")
            continue
        if row["direction"] == "output" and check != fitted:
            remaining.append((row, span))
            continue
        if span in edits:
            problems.append(f"{where}: its {kind} table takes a second row")
            continue
        offset = -row["difference"] if row["direction"] == "output" and check == "hold" else row["difference"]
        edits[span] = (offset, row)
        used.add((port, id(arcs[0]), kind))

    # Check that every table of a compared pin takes its row
    compared = {row["port"] for row in table}
    for port in sorted(compared):
        pin = pins.get(port)
        if pin is None:
            continue
        for timing in pin.children("timing"):
            kind = timing.attribute("timing_type")
            if pin.direction == "input" and not re.fullmatch(r"(setup|hold)_(rising|falling)", kind):
                problems.append(f"{port}: timing group of type {kind} with no rule")
                continue
            if pin.direction == "output" and kind not in ("rising_edge", "falling_edge"):
                problems.append(f"{port}: timing group of type {kind} with no rule")
                continue
            for table_kind in ([f"{edge}_constraint" for edge in EDGES] if pin.direction == "input"
                               else [f"cell_{edge}" for edge in EDGES]):
                if (port, id(timing), table_kind) not in used:
                    problems.append(f"{port}: {table_kind} of the {kind} arc from "
                                    f"{timing.attribute('related_pin')} has no compared row")

    # Work out what the other output check is left with
    # Its difference after the correction is the one measured plus the move
    # of its arc, which has the opposite effect on the other check.
    left = []
    for row, span in remaining:
        if span not in edits:
            problems.append(f"{row['port']} {row['check']} {row['edge']} {row['clock']}: no {fitted} row for its arc")
            continue
        left.append(row["difference"] + edits[span][0] * (1 if row["check"] == "hold" else -1))
    for problem in problems:
        print(f"views_correct: FAIL {corner} {problem}")
    if problems:
        print(f"views_correct: {corner} FAIL, {len(problems)} problems, {arguments.out} not written")
        return 1

    # Write the corrected model, the text between the tables as it was
    parts, position = [], 0
    for (start, end), (offset, _row) in sorted(edits.items()):
        parts.append(text[position:start])
        parts.append(shifted(text[start:end], offset))
        position = end
    parts.append(text[position:])
    corrected = "".join(parts)
    try:
        if len(model_pins(parse(corrected), arguments.top)) != len(pins):
            raise Broken("pins lost")
    except Broken as error:
        raise SystemExit(f"views_correct: FAIL {corner} the corrected model does not read back: {error}")
    with open(arguments.out + ".new", "w") as handle:
        handle.write(corrected)

    # Report the offsets by kind of row
    print(f"views_correct: {corner} {len(edits)} tables changed")
    groups = {}
    for offset, row in edits.values():
        groups.setdefault(f"{row['direction']} {row['check']}", []).append(offset)
    for name, offsets in sorted(groups.items()):
        print(f"views_correct: {corner} {name}: {len(offsets)} tables, offsets {min(offsets):+.2f} to "
              f"{max(offsets):+.2f} ps")
    offsets = [offset for offset, _row in edits.values()]
    print(f"views_correct: {corner} offsets {min(offsets):+.2f} to {max(offsets):+.2f} ps over all tables")

    untouched = sum(len(pin.children("timing")) for name, pin in pins.items() if name not in compared)
    print(f"views_correct: {corner} {untouched} timing groups of pins with no compared row left as written")
    other = "hold" if fitted == "setup" else "setup"
    if left:
        print(f"views_correct: {corner} output {other} left: {len(left)} rows, differences "
              f"{min(left):+.2f} to {max(left):+.2f} ps after the {fitted} fit")
    os.replace(arguments.out + ".new", arguments.out)
    print(f"views_correct: {corner} wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
