#!/usr/bin/env python3
import argparse
import re
from collections import Counter
from datetime import datetime, timezone
from pathlib import Path

from check_common import Failure, main_guard, need

# REPORT
# One entry for each gcell edge over capacity, as the router writes it after
# the repair's incremental route.
TYPE = re.compile(r"^violation type: (Horizontal|Vertical) congestion$")
SOURCES = re.compile(r"^srcs:(.*)$")
COMMENT = re.compile(r"^comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$")
BOX = re.compile(r"^bbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\) on Layer (\S+)$")

# LOG OF THE GLOBAL ROUTE
# The flow echoes each command, and each script that it sources, and ends
# the stage with its elapsed time. The route after the repair is either
# echoed itself or run by a sourced script that names the report.
ROUTE_COMMAND = re.compile(r"^global_route\s.*-end_incremental\b.*-congestion_report_file\s+(\S+)")
SOURCED = re.compile(r"^source\s+(\S+)$")
SCRIPT_REPORT = re.compile(r"-end_incremental\b.*-congestion_report_file\s+\S*?([\w.-]+)\s*$", re.M)
ELAPSED = re.compile(r"^Elapsed time: (?:(\d+):)?(\d+):(\d+(?:\.\d+)?)\[h:\]min:sec\.")
STOPPED = re.compile(r"^Command exited with non-zero status (\d+)")

# A report that the run wrote is newer than the run's start. The margin can
# only take an older report for the run's own, which fails safe.
START_MARGIN_S = 60


class Edge:
    def __init__(self, direction, nets, capacity, usage, overflow, box, layer):
        self.direction = direction
        self.nets = nets
        self.capacity = capacity
        self.usage = usage
        self.overflow = overflow
        self.box = box
        self.layer = layer


def read_report(path):
    edges = []
    lines = path.read_text(errors="replace").splitlines()
    number = 0

    def take(pattern, what):
        nonlocal number
        while number < len(lines) and not lines[number].strip():
            number += 1
        if number >= len(lines):
            raise Failure(f"{path}: ends inside an entry, {what} expected")
        text = lines[number].strip()
        match = pattern.match(text)
        if not match:
            raise Failure(f"{path}:{number + 1}: cannot read '{text[:80]}' ({what} expected)")
        number += 1
        return match

    while True:
        while number < len(lines) and not lines[number].strip():
            number += 1
        if number >= len(lines):
            return edges
        direction = take(TYPE, "violation type").group(1)
        nets = []
        for source in take(SOURCES, "srcs").group(1).split():
            kind, _, name = source.partition(":")
            if kind != "net" or not name:
                raise Failure(f"{path}:{number}: cannot read the source '{source}'")
            nets.append(name)
        capacity, usage, overflow = (int(value) for value in take(COMMENT, "capacity and usage").groups())
        box = take(BOX, "bbox")
        edges.append(Edge(direction, nets, capacity, usage, overflow,
                          tuple(float(value) for value in box.groups()[:4]), box.group(5)))


def read_log(log, report):
    """The start and end of the route that names the report, from its log."""
    text = need(log, "log of the global route").read_text(errors="replace")
    named = False
    elapsed = None
    for line in text.splitlines():
        line = line.strip()
        command = ROUTE_COMMAND.match(line)
        if command and Path(command.group(1)).resolve() == report.resolve():
            named = True
        script = SOURCED.match(line)
        if script and Path(script.group(1)).is_file():
            written = SCRIPT_REPORT.findall(Path(script.group(1)).read_text(errors="replace"))
            named = named or report.name in written
        stopped = STOPPED.match(line)
        if stopped:
            raise Failure(f"{log}: the route stopped with status {stopped.group(1)}")
        match = ELAPSED.match(line)
        if match:
            hours, minutes, seconds = match.groups()
            elapsed = int(hours or 0) * 3600 + int(minutes) * 60 + float(seconds)
    if not named:
        raise Failure(f"{log}: no incremental route after the repair that writes {report.name}")
    if elapsed is None:
        raise Failure(f"{log}: no elapsed time, so the route did not end")
    end = log.stat().st_mtime
    return end - elapsed, end


def stamp(seconds):
    return datetime.fromtimestamp(seconds, timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC")


def show_edges(edges, count):
    worst = sorted(edges, key=lambda edge: (-edge.overflow, edge.box))[:count]
    for edge in worst:
        x1, y1, x2, y2 = edge.box
        nets = " ".join(edge.nets[:8])
        more = f" and {len(edge.nets) - 8} more" if len(edge.nets) > 8 else ""
        print(f"  {edge.direction.lower()} edge at ({x1:.2f}, {y1:.2f}) - ({x2:.2f}, {y2:.2f}) um: "
              f"usage {edge.usage} of {edge.capacity}, {edge.overflow} over; "
              f"{len(edge.nets)} {'net' if len(edge.nets) == 1 else 'nets'}: {nets}{more}")
    if len(edges) > count:
        print(f"  and {len(edges) - count} more edges")

    crossings = Counter(net for edge in edges for net in edge.nets)
    common = [f"{net} ({times})" for net, times in crossings.most_common(15) if times > 1]
    if common:
        print(f"  nets on the most of these edges: {', '.join(common)}")


def body(results):
    parser = argparse.ArgumentParser(
        description="Fail when the global route after the repair leaves any gcell edge over capacity.")
    parser.add_argument("--route", nargs=3, action="append", required=True, metavar=("LEVEL", "REPORT", "LOG"),
                        help="the level, its congestion report after the repair and the log of its global route")
    parser.add_argument("--show", type=int, default=10, help="worst edges listed for each level")
    args = parser.parse_args()

    for level, report_name, log_name in args.route:
        report = Path(report_name)
        start, end = read_log(Path(log_name), report)

        # The router writes no report when every edge is within capacity.
        if not report.is_file():
            results.figure(f"overflow_edges_{level}", 0)
            results.check(True, f"{level}: no gcell edge over capacity (the route of {stamp(end)} "
                                f"wrote no {report.name})")
            continue
        written = report.stat().st_mtime
        if written < start - START_MARGIN_S:
            results.note(f"{report} of {stamp(written)} is older than the route of {stamp(start)} "
                         f"to {stamp(end)}, which wrote none")
            results.figure(f"overflow_edges_{level}", 0)
            results.check(True, f"{level}: no gcell edge over capacity (the route of {stamp(end)} "
                                f"wrote no {report.name})")
            continue
        if written > end + START_MARGIN_S:
            raise Failure(f"{report} of {stamp(written)} is newer than its route's log {log_name} "
                          f"({stamp(end)}), so the run that wrote it left no log")

        edges = read_report(report)
        results.figure(f"overflow_edges_{level}", len(edges))
        results.figure(f"overflow_tracks_{level}", sum(edge.overflow for edge in edges))
        if results.check(not edges, f"{level}: {len(edges)} gcell edges over capacity after the repair's "
                                    f"global route ({report})"):
            continue
        directions = Counter(edge.direction.lower() for edge in edges)
        print(f"  {', '.join(f'{count} {name}' for name, count in sorted(directions.items()))}, "
              f"{sum(edge.overflow for edge in edges)} tracks over in all")
        show_edges(edges, args.show)


if __name__ == "__main__":
    main_guard("check_overflow", body)
