import re
import sys

source, target, pin, factor = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
text = open(source).read()

# the pin's group, up to its closing brace
match = re.search(r'pin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{', text)
if match is None:
    sys.exit(f"alter liberty: no pin {pin} in {source}")
depth = 0
for end in range(match.end() - 1, len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0:
        break
group = text[match.start():end + 1]


def scale(values):
    return re.sub(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?",
                  lambda number: f"{float(number.group()) * factor:.6g}", values.group())


altered, count = re.subn(r"values\s*\([^)]*\)", scale, group)
if count == 0:
    sys.exit(f"alter liberty: {pin} has no timing table")
open(target, "w").write(text[:match.start()] + altered + text[end + 1:])
print(f"alter liberty: {count} tables of {pin} scaled by {factor}")
