"""Layer RC scaled for the rc-check failure case"""

import re
import sys

source, factor, target = sys.argv[1], float(sys.argv[2]), sys.argv[3]
value = re.compile(r"(-resistance|-capacitance)\s+(\S+)")

# Scale every wire and via value
scaled = 0
lines = [f"# Layer RC of {source} scaled by {factor}\n"]
with open(source) as script:
    for line in script:
        if line.startswith(("set_layer_rc", "set_wire_rc")):
            line = value.sub(lambda match: f"{match.group(1)} {float(match.group(2)) * factor:.5E}", line)
            scaled += 1
        lines.append(line)
if scaled == 0:
    sys.exit(f"case: no RC line in {source}")
with open(target, "w") as script:
    script.writelines(lines)
print(f"case: {scaled} RC lines of {source} scaled by {factor} into {target}")
