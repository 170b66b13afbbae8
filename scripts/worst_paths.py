import argparse
import csv
import json
import re
import sys
from pathlib import Path

SESSIONS = [("func", "SS", "setup"), ("func", "FF", "hold"), ("shift", "SS", "setup"), ("shift", "FF", "hold")]

# Classes named by unit; the first list wins over the second, and the endpoint over the startpoint.
NAMED = [
    ("butterfly", r"u_xf\.gen_chain\[\d+\]\.u_(lower|upper)\."),
    ("noise floor", r"u_denoise\.u_noise_floor\."),
    ("interpolator", r"u_out\.gen_chain\[\d+\]\.u_interp\."),
    ("Doppler", r"u_doppler\."),
]
OTHER = [
    ("ingress", r"u_ingress\."),
    ("denoiser", r"u_denoise\."),
    ("egress", r"u_out\.u_egress\."),
    ("output pass", r"u_out\."),
    ("transform control", r"u_xf\."),
    ("memory read registers", r"(gen_chain\[\d+\]\.)?u_(xf|hist|prof|wien)_ram"),
    ("registers", r"u_regs\."),
    ("sequencer", r"u_seq\."),
    ("register bridge", r"u_cfg_bridge\."),
    ("resets", r"u_(core|cfg)_reset_sync\."),
    ("clock gates", r"clockgate"),
    ("scan", r"scan_"),
]

POINT = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[\^v] )?\s*(\S.*?)\s*$")
TOTAL = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time|slack \((?:MET|VIOLATED)\))\s*$")
PIN = re.compile(r"^(\S+)/(\S+) \((\S+)\)$")
PORT = re.compile(r"^(\S+) \((in|out)\)$")
EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")


class TimedPath:
    def __init__(self, text):
        self.text = text
        header = " ".join(line.strip() for line in text.splitlines() if not POINT.match(line) and not TOTAL.match(line))
        match = re.search(r"Startpoint: (\S+) \(([^)]*)\)", header)
        if not match:
            raise ValueError("no startpoint")
        self.start, start_kind = match.groups()
        match = re.search(r"Endpoint: (\S+) \(([^)]*)\)", header)
        if not match:
            raise ValueError("no endpoint")
        self.end_name, end_kind = match.groups()
        self.group = re.search(r"Path Group: (.*?) Path Type", header).group(1)
        self.start_port = start_kind.startswith("input port")
        self.end_port = end_kind.startswith("output port")
        self.launch_clock = clocked(start_kind)
        self.capture_clock = clocked(end_kind)

        arrival, required, self.slack = sections(text)
        self.start_cell = self.end_cell = "port"
        self.end = None
        self.cells = self.wires = self.external = self.check = self.uncertainty = self.crpr = 0.0
        self.bound = None

        # LAUNCH CLOCK AND DATA PATH
        edge = None
        clock_time = None
        self.launch = None
        in_data = False
        previous = None
        for delay, time, description in arrival:
            if EDGE.match(description):
                edge = time
                continue
            if description == "clock source latency":
                clock_time = time
                continue
            if description == "input external delay":
                self.external += delay
                self.launch = latency(clock_time, edge)
                in_data = True
                continue
            pin = PIN.match(description)
            port = PORT.match(description)
            if not in_data:
                if pin and pin.group(1) == self.start:
                    self.launch = latency(time, edge)
                    self.start_cell = pin.group(3)
                    in_data = True
                    previous = pin.group(1)
                elif pin or port:
                    clock_time = time
                continue
            if port:
                if port.group(2) == "in":
                    self.cells += delay
                else:
                    self.wires += delay
                    self.end = port.group(1)
                previous = port.group(1)
            elif pin:
                if pin.group(1) == previous:
                    self.cells += delay
                else:
                    self.wires += delay
                previous = pin.group(1)
                self.end = f"{pin.group(1)}/{pin.group(2)}"
                self.end_cell = pin.group(3)
            else:
                raise ValueError(f"unknown arrival line '{description}'")
        if self.end is None:
            raise ValueError(f"no data path to {self.end_name}")

        # CAPTURE CLOCK AND CHECK
        edge = None
        clock_time = None
        for delay, time, description in required:
            if EDGE.match(description):
                edge = time
            elif description == "clock source latency":
                clock_time = time
            elif PIN.match(description) or PORT.match(description):
                clock_time = time
            elif description == "clock uncertainty":
                self.uncertainty += delay
            elif description == "clock reconvergence pessimism":
                self.crpr += delay
            elif description.startswith(("library ", "clock gating ")) or description == "time borrowed from endpoint":
                self.check += delay
            elif description == "output external delay":
                self.external += abs(delay)
            elif description in ("max_delay", "min_delay"):
                self.bound = delay
            else:
                raise ValueError(f"unknown required line '{description}'")
        self.capture = latency(clock_time, edge)
        if self.end_port:
            self.end_cell = "port"

    @property
    def skew(self):
        if self.launch is None or self.capture is None:
            return None
        return self.capture - self.launch

    @property
    def estimate(self):
        return self.start_cell.startswith("fakeram") or self.end_cell.startswith("fakeram")

    # In setup, the delays and a capture clock that arrives early take slack. In hold, a capture clock that arrives
    # late takes it, and is named where it eats more than half of the path's own delay.
    def dominant(self, check):
        skew = self.skew or 0.0
        if check == "hold" and skew > (self.cells + self.wires) / 2:
            return "clock"
        parts = {"cells": self.cells, "wires": self.wires, "clock": -skew if check == "setup" else 0.0}
        return max(parts, key=parts.get)

    @property
    def path_class(self):
        if self.start_port or self.end_port or self.start in ("core_rst_n", "cfg_rst_n"):
            return "ports"
        if self.launch_clock != self.capture_clock or self.group == "path delay":
            return "crossings"
        if self.start_cell.startswith("fakeram"):
            return "SRAM read"
        if self.end_cell.startswith("fakeram"):
            return "SRAM write"
        for name in (self.end, self.start + "/"):
            for label, pattern in NAMED:
                if re.match(pattern, name):
                    return label
        for label, pattern in OTHER:
            if re.match(pattern, self.end):
                return label
        return "other"


def clocked(kind):
    match = re.search(r"clocked by (\S+)", kind)
    return match.group(1) if match else None


def latency(time, edge):
    if time is None or edge is None:
        return None
    return time - edge


def sections(text):
    arrival, required = [], []
    target = arrival
    slack = None
    for line in text.splitlines():
        total = TOTAL.match(line)
        if total:
            if total.group(2) == "data arrival time" and target is arrival:
                target = required
            elif total.group(2) == "data required time":
                target = None
            elif total.group(2).startswith("slack"):
                slack = float(total.group(1))
            continue
        point = POINT.match(line)
        if point and target is not None:
            target.append((float(point.group(1)), float(point.group(2)), point.group(3)))
    if slack is None or not arrival or not required:
        raise ValueError("path without arrival, required time or slack")
    return arrival, required, slack


def read_paths(path):
    text = path.read_text()
    blocks = re.split(r"(?m)^(?=Startpoint: )", text)
    paths = {}
    for block in blocks[1:]:
        try:
            parsed = TimedPath(block)
        except (ValueError, AttributeError) as error:
            sys.exit(f"worst_paths: {path}: {error} in\n{block[:400]}")
        # A pin that ends paths of several groups has one report for each.
        if parsed.end not in paths or parsed.slack < paths[parsed.end].slack:
            paths[parsed.end] = parsed
    if not paths:
        sys.exit(f"worst_paths: no paths in {path}")
    return paths


def read_endpoints(path):
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"worst_paths: no endpoints in {path}")
    seen = {}
    for row in rows:
        seen.setdefault(row["endpoint"], float(row["slack"]))
    return seen


def ps(value):
    return "" if value is None else f"{value:.1f}"


def table(title, header, rows):
    def line(cells):
        return ", ".join('"' + cell.replace('"', '""') + '"' for cell in cells)

    lines = [f".. csv-table:: {title}", f"   :header: {line(header)}", ""]
    lines += [f"   {line(row)}" for row in rows]
    return "\n".join(lines) + "\n"


def path_row(path, check):
    return [
        f"``{path.end}``",
        f"``{path.start}``",
        path.path_class,
        f"{path.slack:.1f}",
        f"{path.cells:.1f}",
        f"{path.wires:.1f}",
        ps(path.skew),
        f"{path.external:.1f}" if path.external else "",
        path.dominant(check),
        "estimate" if path.estimate else "",
    ]


COLUMNS = ["endpoint", "startpoint", "class", "slack (ps)", "cells (ps)", "wires (ps)", "clock (ps)", "port (ps)",
           "dominant", "SRAM timing"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", type=Path, required=True)
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, help="report.json of the sign-off run that made the parasitics")
    parser.add_argument("--record", type=Path, help="run record whose marked table block is replaced")
    arguments = parser.parse_args()

    parts = []
    worst = {}
    for mode, corner, check in SESSIONS:
        stem = arguments.dir / f"{mode}_{corner}"
        for suffix in (".tsv", ".rpt"):
            if not stem.with_suffix(suffix).is_file():
                sys.exit(f"worst_paths: missing {stem.with_suffix(suffix)}")
        endpoints = read_endpoints(stem.with_suffix(".tsv"))
        paths = read_paths(stem.with_suffix(".rpt"))
        ranked = sorted(endpoints, key=endpoints.get)
        worst[(mode, check)] = endpoints[ranked[0]]

        rows = []
        for endpoint in ranked[: arguments.count]:
            if endpoint not in paths:
                sys.exit(f"worst_paths: {endpoint} is among the worst in {stem}.tsv but has no path in {stem}.rpt")
            path = paths[endpoint]
            if abs(path.slack - endpoints[endpoint]) > 0.01:
                sys.exit(f"worst_paths: {endpoint}: slack {path.slack} in the report, {endpoints[endpoint]} in the list")
            rows.append(path_row(path, check))
        parts.append(table(f"{arguments.count} worst {check} endpoints, {mode} mode, {corner}", COLUMNS, rows))

        classes = {}
        for path in sorted(paths.values(), key=lambda item: item.slack):
            classes.setdefault(path.path_class, path)
        rows = [path_row(path, check) for path in classes.values()]
        parts.append(table(f"Worst {check} endpoint of each class, {mode} mode, {corner}", COLUMNS, rows))

    if arguments.signoff:
        if not arguments.signoff.is_file():
            sys.exit(f"worst_paths: missing {arguments.signoff}")
        figures = json.loads(arguments.signoff.read_text())["figures"]
        rows = []
        for (mode, check), slack in worst.items():
            corner = "SS" if check == "setup" else "FF"
            key = f"{check}_slack_{mode}_{corner}_ns"
            if key not in figures:
                sys.exit(f"worst_paths: {arguments.signoff} has no figure {key}")
            theirs = 1000 * figures[key]
            difference = round(slack - theirs, 2) + 0.0
            rows.append([f"{check}, {mode}, {corner}", f"{slack:.2f}", f"{theirs:.2f}", f"{difference:+.2f}"])
        parts.insert(0, table("Worst slack against the sign-off", ["check", "this script (ps)", "sign-off (ps)",
                                                                   "difference (ps)"], rows))
        # Tables timed with another clock or parasitics than the sign-off's are worthless, so a gap over the
        # record's tolerance (2% of the period) stops here.
        tolerance = 0.02 * 1000 * figures["period_ns"]
        apart = [row[0] for row in rows if abs(float(row[3])) > tolerance]
        if apart:
            arguments.out.write_text("\n".join(parts))
            sys.exit(f"worst_paths: {', '.join(apart)} differ from the sign-off by more than {tolerance:.1f} ps")

    text = "\n".join(parts)
    arguments.out.write_text(text)
    print(f"worst_paths: tables in {arguments.out}")

    if arguments.record:
        record = arguments.record.read_text()
        begin, end = ".. worst-paths tables begin\n", ".. worst-paths tables end\n"
        if record.count(begin) != 1 or record.count(end) != 1:
            sys.exit(f"worst_paths: {arguments.record} lacks one pair of table markers")
        head, rest = record.split(begin)
        _, tail = rest.split(end)
        arguments.record.write_text(head + begin + "\n" + text + "\n" + end + tail)
        print(f"worst_paths: tables copied into {arguments.record}")


if __name__ == "__main__":
    main()
