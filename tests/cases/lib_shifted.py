"""Timing model with shifted arcs or a missing pin, for the views-compare failure cases"""

import argparse
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--hold-shift", type=float, default=0.0, help="ps added to every hold constraint")
parser.add_argument("--delay-shift", type=float, default=0.0, help="ps added to every clock-to-output delay")
parser.add_argument("--drop-pin", help="pin group to delete")
arguments = parser.parse_args()

with open(arguments.source) as handle:
    text = handle.read()


def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise SystemExit(f"case: unbalanced braces in {arguments.source}")


def shift_arcs(text, types, tables, shift):
    """Add the shift to the tables of every timing group of these types."""
    def shift_values(match):
        numbers = [f"{float(value) + shift:.5f}" for value in match.group(2).split(",")]
        return f'{match.group(1)}values("{",".join(numbers)}")'

    shifted, parts, position = 0, [], 0
    for match in re.finditer(r"\btiming\(\)\s*\{", text):
        if match.start() < position:
            continue
        end = group_end(text, match.start())
        group = text[match.start():end]
        if re.search(r"timing_type\s*:\s*(%s)\s*;" % types, group):
            pattern = r'(\b(?:%s)\([^)]*\)\s*\{[^{}]*?)values\("([^"]*)"\)' % tables
            group, count = re.subn(pattern, shift_values, group)
            shifted += 1 if count else 0
        parts.append(text[position:match.start()])
        parts.append(group)
        position = end
    parts.append(text[position:])
    return "".join(parts), shifted


# Shift the hold arcs
if arguments.hold_shift:
    text, shifted = shift_arcs(text, "hold_rising|hold_falling", "rise_constraint|fall_constraint",
                               arguments.hold_shift)
    if not shifted:
        raise SystemExit(f"case: no hold arc in {arguments.source}")
    print(f"case: {shifted} hold arcs of {arguments.source} moved by {arguments.hold_shift:+.2f} ps")

# Shift the clock-to-output arcs, their delays only
if arguments.delay_shift:
    text, shifted = shift_arcs(text, "rising_edge|falling_edge", "cell_rise|cell_fall", arguments.delay_shift)
    if not shifted:
        raise SystemExit(f"case: no clock-to-output arc in {arguments.source}")
    print(f"case: {shifted} clock-to-output arcs of {arguments.source} moved by {arguments.delay_shift:+.2f} ps")

# Delete one pin
if arguments.drop_pin:
    match = re.search(r'\n\s*pin\("%s"\)\s*\{' % re.escape(arguments.drop_pin), text)
    if not match:
        raise SystemExit(f"case: no pin {arguments.drop_pin} in {arguments.source}")
    text = text[:match.start()] + text[group_end(text, match.start()):]
    print(f"case: pin {arguments.drop_pin} deleted from {arguments.source}")

with open(arguments.target, "w") as handle:
    handle.write(text)
print(f"case: wrote {arguments.target}")
