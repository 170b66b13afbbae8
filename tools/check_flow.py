#!/usr/bin/env python3
import argparse
import fnmatch
import pathlib
import re
import sys

LATE_STAGES = ["3_place", "4_cts", "5_grt", "6_route"]
DROPPED = re.compile(r"STA-3294|\bis dropped\b|\bnot found\b|matches nothing")
SLACK = r"^FLOW {}: setup WNS (-?[\d.]+) ps, TNS (-?[\d.]+) ps, hold WNS (-?[\d.]+) ps"
UNROUTED = r"^FLOW {}: unrouted nets (\d+)"
ECO_COPY = "nothing to repair"
ROUTED_AT = r"^FLOW {}: routing as (\w+) left it"
ROUTER_VIOLATIONS = re.compile(r"Number of violations = (\d+)")
GRID_CONNECTED = re.compile(r"PSM-0040\] All shapes on net (\w+) are connected")


def pending_keys(path):
    keys = []
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def listed(keys, key):
    return any(fnmatch.fnmatch(key, pattern) or fnmatch.fnmatch(pattern, key + "*") for pattern in keys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/chest")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--design", default="chest")
    parser.add_argument("--stage", default="6_route")
    parser.add_argument("--earlier", nargs="*", default=LATE_STAGES,
                        help="earlier stages whose logs are read for dropped constraints (none for an ECO's own folder)")
    args = parser.parse_args()
    build = pathlib.Path(args.build)
    keys = pending_keys(pathlib.Path(args.pending))
    failures = []

    def need(path):
        if not path.exists():
            failures.append(f"missing {path}")
            return ""
        return path.read_text(errors="replace")

    # An ECO stage with nothing to repair copies the routed database, which is then judged.
    stage = args.stage
    if stage != "6_route" and ECO_COPY in need(build / "logs" / f"{stage}.log"):
        stage = "6_route"
    flow_slack = re.compile(SLACK.format(stage))
    flow_unrouted = re.compile(UNROUTED.format(stage))

    # CONSTRAINTS THAT MATCH NOTHING
    for late in args.earlier + ([stage] if stage not in args.earlier else []):
        for line in need(build / "logs" / f"{late}.log").splitlines():
            if DROPPED.search(line):
                failures.append(f"{late}: constraint matches nothing: {line[:160]}")
                break

    # UNCONSTRAINED ENDPOINTS
    setup_report = need(build / "reports" / stage / "check_setup.rpt")
    for line in setup_report.splitlines():
        if line.startswith("Warning"):
            failures.append(f"timing setup: {line.strip()}")

    # ROUTING, GRID AND SLACK
    route_log = need(build / "logs" / f"{stage}.log")
    violations = [int(count) for count in ROUTER_VIOLATIONS.findall(route_log)]
    # A stage that swaps masters of equal footprint keeps the wires of the stage it names, and its router count.
    routed_at = re.search(ROUTED_AT.format(stage), route_log, re.M)
    if not violations and routed_at:
        earlier = routed_at.group(1)
        earlier_log = need(build / "logs" / f"{earlier}.log")
        if ECO_COPY in earlier_log:
            earlier_log = need(build / "logs" / "6_route.log")
        violations = [int(count) for count in ROUTER_VIOLATIONS.findall(earlier_log)]
    slack = unrouted = None
    for line in route_log.splitlines():
        if flow_slack.match(line):
            slack = [float(value) for value in flow_slack.match(line).groups()]
        if flow_unrouted.match(line):
            unrouted = int(flow_unrouted.match(line).group(1))
    connected = set(GRID_CONNECTED.findall(route_log))

    if not violations:
        failures.append("router: no violation count in the log")
    elif violations[-1] and not listed(keys, f"{args.design}:routing"):
        failures.append(f"router: {violations[-1]} violations")
    if unrouted is None:
        failures.append("routing: no unrouted-net count in the log")
    elif unrouted:
        failures.append(f"routing: {unrouted} unrouted nets")
    for net in ("VDD", "VSS"):
        if net not in connected:
            failures.append(f"grid: {net} not reported as one connected net")
    if slack is None:
        failures.append("slack: no slack line in the log")
    else:
        setup_wns, setup_tns, hold_wns = slack
        if setup_wns < 0 and not listed(keys, f"{args.design}:slack"):
            failures.append(f"slack: setup WNS {setup_wns} ps, TNS {setup_tns} ps")
        if hold_wns < 0 and not listed(keys, f"{args.design}:slack"):
            failures.append(f"slack: hold WNS {hold_wns} ps")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS routed flow at {stage}: setup WNS {slack[0]} ps, hold WNS {slack[2]} ps, "
          f"{violations[-1]} router violations, {unrouted} unrouted nets, grid connected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
