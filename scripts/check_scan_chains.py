import re
import sys

# Every chained flop passes its QN on, so a chain inverts when it holds an odd number of flops. The lockup
# latch and the output buffer keep the polarity.
report, target, count = sys.argv[1], sys.argv[2], int(sys.argv[3])
lengths = {}
try:
    with open(report) as handle:
        for number, line in enumerate(handle, 1):
            flop = re.fullmatch(r"(\d+) flop (\S+) (core_clk|cfg_clk) -?[\d.]+ -?[\d.]+", line.strip())
            lockup = re.fullmatch(r"(\d+) lockup (\S+) (core_clk|cfg_clk)", line.strip())
            if flop:
                chain = int(flop.group(1))
                lengths[chain] = lengths.get(chain, 0) + 1
            elif not lockup:
                sys.exit(f"check_scan_chains: {report}:{number}: unparsed line: {line.strip()}")
except OSError as error:
    sys.exit(f"check_scan_chains: {error}")

if sorted(lengths) != list(range(count)):
    sys.exit(f"check_scan_chains: chains {sorted(lengths)} in {report}, expected 0 to {count - 1}")
with open(target, "w") as handle:
    for chain in range(count):
        handle.write(f"{chain} {lengths[chain]} {lengths[chain] % 2}\n")
print("check_scan_chains: lengths " + " ".join(str(lengths[chain]) for chain in range(count)))
