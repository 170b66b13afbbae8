import argparse
import json
import os
import statistics
import sys


def read_path(folder, index):
    path = os.path.join(folder, f"{index:04d}.json")
    with open(path) as handle:
        text = handle.read()
    start = text.find("{")
    if start < 0:
        raise ValueError(f"{path}: no JSON report")
    checks = json.loads(text[start:])["checks"]
    if len(checks) != 1:
        raise ValueError(f"{path}: {len(checks)} paths, expected 1")
    check = checks[0]
    return {
        "end": check["endpoint"],
        "start": check["startpoint"],
        "slack": check["slack"] * 1e12,
        "data": check["data_arrival_time"] * 1e12,
        "clock": check["target_clock_path"][-1]["arrival"] * 1e12 if check.get("target_clock_path") else 0.0,
        "required": check["required_time"] * 1e12,
    }


def port_input(path):
    return "/" not in path["start"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="NAME=FOLDER, the sign-off side")
    parser.add_argument("--compare", action="append", required=True, help="NAME=FOLDER, timed on the same endpoints")
    parser.add_argument("--show", type=int, default=50)
    parser.add_argument("--max-gap", type=float, help="ps by which the first compared side may exceed the reference")
    parser.add_argument("--max-gap-port", type=float, help="the same for paths that start at an input port")
    args = parser.parse_args()

    reference_name, reference_folder = args.reference.split("=", 1)
    with open(os.path.join(reference_folder, "ends.txt")) as handle:
        ends = [line.strip() for line in handle if line.strip()]
    if not ends:
        sys.exit("hold_gap: no endpoints in the reference")
    sets = [(name, folder) for name, folder in (entry.split("=", 1) for entry in args.compare)]
    table = []
    for index, line in enumerate(ends):
        end, *start = line.split()
        row = {reference_name: read_path(reference_folder, index)}
        for name, folder in sets:
            row[name] = read_path(folder, index)
            for side in (name, reference_name):
                if row[side]["end"] != end or (start and row[side]["start"] != start[0]):
                    sys.exit(f"hold_gap: path {index} is {row[side]['start']} to {row[side]['end']} in {side}, "
                             f"expected {line}")
        table.append(row)
    table.sort(key=lambda row: row[reference_name]["slack"])
    every = table
    table = table[:args.show]

    names = [name for name, _ in sets]
    print(f"Hold at FF on the worst {len(table)} endpoints of {reference_name}, in ps; "
          f"delta = other minus {reference_name}")
    header = f"{'endpoint':64s} {reference_name:>9s}" + "".join(f" {name:>12s}" for name in names)
    header += "   d_data d_clock  d_rest"
    print(header)
    first = names[0]
    for row in table:
        line = f"{row[reference_name]['end'][:64]:64s} {row[reference_name]['slack']:9.1f}"
        line += "".join(f" {row[name]['slack']:12.1f}" for name in names)
        reference, other = row[reference_name], row[first]
        d_required = other["required"] - reference["required"]
        d_clock = other["clock"] - reference["clock"]
        line += f" {other['data'] - reference['data']:8.1f} {d_clock:7.1f} {d_required - d_clock:7.1f}"
        print(line)
    print()
    for name in names:
        gaps = [row[name]["slack"] - row[reference_name]["slack"] for row in table]
        print(f"{name} minus {reference_name}: mean {statistics.mean(gaps):+.1f} ps, "
              f"largest {max(gaps):+.1f} ps, smallest {min(gaps):+.1f} ps, worst slack "
              f"{min(row[name]['slack'] for row in table):.1f} against {table[0][reference_name]['slack']:.1f}")
    for key in ("data", "clock", "required"):
        deltas = [row[first][key] - row[reference_name][key] for row in table]
        print(f"{first} {key}: mean {statistics.mean(deltas):+.1f} ps, range {min(deltas):+.1f} to {max(deltas):+.1f}")
    if args.max_gap is not None:
        # Paths that start at a port are held to the port inputs' own allowance where one is given.
        limits = {"internal": args.max_gap,
                  "port input": args.max_gap if args.max_gap_port is None else args.max_gap_port}
        failed = False
        for kind, limit in limits.items():
            rows = [row for row in every if port_input(row[reference_name]) == (kind == "port input")]
            if not rows:
                print(f"FAIL hold_gap {kind}: no paths to compare")
                failed = True
                continue
            gap = max(row[first]["slack"] - row[reference_name]["slack"] for row in rows)
            end = max(rows, key=lambda row: row[first]["slack"] - row[reference_name]["slack"])[reference_name]["end"]
            if gap > limit:
                print(f"FAIL hold_gap {kind}: {first} reads up to {gap:+.1f} ps more hold slack than {reference_name} "
                      f"({end}, {len(rows)} endpoints), over the {limit} ps that the flow's hold margin allows for")
                failed = True
            else:
                print(f"hold_gap {kind}: largest excess {gap:+.1f} ps within {limit} ps ({end}, {len(rows)} endpoints)")
        if failed:
            sys.exit(1)
        print("hold_gap: PASS, " + ", ".join(f"{kind} within {limit} ps" for kind, limit in limits.items()))

if __name__ == "__main__":
    main()
