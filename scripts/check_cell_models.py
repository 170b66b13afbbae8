import re
import sys

# The kit's cell models carry the RVT names: write each module once for every flavor in the layout, and the
# shared primitives once.
target = sys.argv[1]
sources = sys.argv[2:]
flavors = ["L", "SL"]


# Zero-delay models: the timing checks go, and with them the delayed copies of the inputs that only they
# would drive, so each copy is read as its input.
def untimed(module):
    module = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", module, flags=re.S | re.M)
    inputs = set(re.findall(r"\w+", " ".join(re.findall(r"^\s*input\s+([^;]*);", module, re.M))))
    declared = re.search(r"^\s*wire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;\n", module, re.M)
    if declared:
        names = [name.strip()[len("delayed_"):] for name in declared.group(1).split(",")]
        if any(name not in inputs for name in names):
            sys.exit(f"check_cell_models: delayed inputs of {module.split()[1]} not understood")
        module = module[:declared.start()] + module[declared.end():]
        module = re.sub(r"\bdelayed_(" + "|".join(names) + r")\b", r"\1", module)
    if re.search(r"\bdelayed_(" + "|".join(inputs) + r")\b", module):
        sys.exit(f"check_cell_models: {module.split()[1]} reads an undeclared delayed input")
    return module


modules = []
primitives = {}
for path in sources:
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive\b", text, re.S | re.M):
        primitives.setdefault(match.group(1), match.group(0))
    found = re.findall(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule\b", text, re.S | re.M)
    if not found:
        sys.exit(f"check_cell_models: no cell in {path}")
    modules += [untimed(module) for module in found]

with open(target, "w") as handle:
    handle.write("`timescale 1ns/1ps\n")
    handle.write("`celldefine\n")
    for primitive in primitives.values():
        handle.write(primitive + "\n\n")
    for flavor in flavors:
        for module in modules:
            handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", module) + "\n\n")
    handle.write("`endcelldefine\n")
print(f"check_cell_models: {len(modules)} cells in {len(flavors)} flavors, {len(primitives)} primitives")
