import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="a sign-off run's output folder")
parser.add_argument("--records", required=True, help="folder with MODE_CORNER.tsv from check_handoff_sdc.tcl")
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--spef", required=True, help="which parasitics the hand-off sessions read, for the report")
args = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def keep(table, key, slack):
    if key not in table or slack < table[key]:
        table[key] = slack


# TOLERANCE
# The record's tolerance on a slack: 2% of the main clock's period, the same in every mode.
with open(os.path.join(args.signoff, "report.json")) as handle:
    report = json.load(handle)
period_ps = report["figures"]["period_ns"] * 1000
tolerance = 0.02 * period_ps
print(f"sign-off {args.signoff}: {report['name']}, verdict {report['verdict']}, "
      f"tolerance {tolerance:.2f} ps (2% of {period_ps:.0f} ps), hand-off sessions on {args.spef}")

for mode in args.modes:
    for corner in args.corners:
        label = f"{mode} {corner.upper()}"
        records = os.path.join(args.records, f"{mode}_{corner}.tsv")
        facts = os.path.join(args.signoff, "timing", mode, corner.upper(), "sta.tsv")
        if not os.path.isfile(records) or not os.path.isfile(facts):
            fail(f"{label}: missing {records if not os.path.isfile(records) else facts}")
            continue

        # Hand-off session: worst paths from each input and to each output.
        handoff, ports = {}, set()
        with open(records) as handle:
            for line in handle:
                side, direction, start, end, slack = line.rstrip("\n").split("\t")
                keep(handoff, (side, start, end), float(slack))
                ports.add(start if direction == "from" else end)
        if not handoff:
            fail(f"{label}: {records} holds no path")
            continue

        # Sign-off: the worst path to every end point, kept where it starts or ends at a port.
        signoff = {}
        with open(facts) as handle:
            for line in handle:
                if not line.startswith("slack\t"):
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 7:
                    fail(f"{facts}: unparsed line {line.strip()}")
                    continue
                _, side, role, at_port, slack, end, start = fields
                if at_port == "1" or start in ports:
                    keep(signoff, (side, start, end), float(slack) * 1000)
        if not signoff:
            fail(f"{label}: {facts} holds no port path")
            continue

        missing = sorted(key for key in signoff if key not in handoff)
        apart = sorted(((abs(handoff[key] - slack), key) for key, slack in signoff.items() if key in handoff),
                       reverse=True)
        over = [(gap, key) for gap, key in apart if gap > tolerance]
        worst = {side: min(((slack, key) for key, slack in signoff.items() if key[0] == side and key in handoff),
                           default=(None, None)) for side in ("max", "min")}
        summary = []
        for side, word in (("max", "setup"), ("min", "hold")):
            slack, key = worst[side]
            if key:
                summary.append(f"worst {word} {slack:.1f} ps against {handoff[key]:.1f} ps ({key[1]} to {key[2]})")
        print(f"{label}: {len(signoff)} port paths of the sign-off, {len(apart)} found, largest difference "
              f"{apart[0][0] if apart else 0:.2f} ps; " + "; ".join(summary))
        for key in missing[:5]:
            fail(f"{label}: no {key[0]} path from {key[1]} to {key[2]} in the hand-off session")
        if len(missing) > 5:
            fail(f"{label}: {len(missing) - 5} more port paths missing")
        for gap, key in over[:5]:
            fail(f"{label}: {key[0]} {key[1]} to {key[2]}: {handoff[key]:.2f} ps against the sign-off's "
                 f"{signoff[key]:.2f} ps ({gap:.2f} ps apart)")
        if len(over) > 5:
            fail(f"{label}: {len(over) - 5} more port paths over the tolerance")

print(f"check_handoff_sdc: {'FAIL, ' + str(len(failures)) + ' problems' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
