import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    lines = handle.readlines()

start = next((index for index, line in enumerate(lines) if re.match(r"COMPONENTS\s+\d+\s*;", line)), None)
end = next((index for index, line in enumerate(lines) if line.strip() == "END COMPONENTS"), None)
if start is None or end is None or end < start:
    sys.exit(f"check_strip_fill: no COMPONENTS section in {source}")

kept = []
removed = 0
for line in lines[start + 1:end]:
    fields = line.split()
    if len(fields) >= 3 and fields[0] == "-" and fields[2].startswith("FILLER") and line.rstrip().endswith(";"):
        removed += 1
    else:
        kept.append(line)
declared = int(lines[start].split()[1])
if declared - removed != sum(1 for line in kept if line.split()[:1] == ["-"]):
    sys.exit(f"check_strip_fill: component count of {source} does not add up")

with open(target, "w") as handle:
    handle.writelines(lines[:start])
    handle.write(f"COMPONENTS {declared - removed} ;\n")
    handle.writelines(kept)
    handle.writelines(lines[end:])
print(f"check_strip_fill: {removed} fill cells left out of {target}")
