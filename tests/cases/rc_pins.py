"""Pairs whose pins form no path, for the rc-check failure case"""

import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as table:
    header = table.readline()
    rows = [line.rstrip("\n").split("\t") for line in table]
if len(rows) < 2:
    sys.exit(f"case: fewer than two pairs in {source}")

# Put a pin of another launch's path into the middle of the first pair's path
first = rows[0]
pins = first[5].split()
other = next((row for row in rows if row[1] != first[1] and set(row[5].split()).isdisjoint(pins)), None)
if other is None or len(pins) < 4:
    sys.exit(f"case: no pair of {source} to borrow a pin from")
stranger = other[5].split()[len(other[5].split()) // 2]
pins[len(pins) // 2] = stranger
first[5] = " ".join(pins)
with open(target, "w") as table:
    table.write(header)
    for row in rows:
        table.write("\t".join(row) + "\n")
print(f"case: pair {first[0]} of {target} passes {stranger} from pair {other[0]}")
