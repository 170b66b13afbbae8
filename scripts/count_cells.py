import gzip
import re
import sys
from collections import Counter

netlist, libs = sys.argv[1], sys.argv[2:]

area = {}
for path in libs:
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{\s*area\s*:\s*([\d.eE+-]+)", text):
        area.setdefault(match.group(1), float(match.group(2)))

masters = Counter()
with open(netlist) as handle:
    for line in handle:
        match = re.match(r"\s*([A-Za-z_][\w]*)\s+(\\\S+|[\w$.\[\]]+)\s*\(", line)
        if match and match.group(1) in area:
            masters[match.group(1)] += 1

if not masters:
    sys.exit("no library cells found in " + netlist)


def total(names):
    return sum(masters[name] for name in names), sum(masters[name] * area[name] for name in names)


every = list(masters)
macros = [name for name in every if name.startswith("fakeram")]
cells = [name for name in every if name not in macros]
buffers = [name for name in cells if re.match(r"(BUF|HB)", name)]
ties = [name for name in cells if name.startswith("TIE")]
flops = [name for name in cells if re.match(r"(DFF|SDF)", name)]
gates = [name for name in cells if name.startswith("ICG")]
slvt = [name for name in cells if name.endswith("_SL")]

rows = [
    ("cells", total(cells)),
    ("cells without buffers and ties", total([n for n in cells if n not in buffers and n not in ties])),
    ("buffers", total(buffers)),
    ("flip-flops", total(flops)),
    ("clock gates", total(gates)),
    ("SLVT cells", total(slvt)),
    ("macros", total(macros)),
]
for label, (count, cell_area) in rows:
    print(f"{label:32s} {count:8d} {cell_area:12.1f} um2")
share = total(slvt)[0] / max(total(cells)[0], 1)
print(f"{'SLVT share':32s} {100 * share:7.1f} %")
