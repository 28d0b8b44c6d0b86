#!/usr/bin/env python3
# ============================================================================
#  check_route.py   Routed level against its own reports
# ============================================================================
"""Routed level against its own reports.

Reads the level's routed DEF, the route log and the final slack report that
the flow wrote, and fails on a net with two or more pins and no wires, on
overflow left by the global route that detailed routing starts from (a row
LEVEL:overflow lists it), on a violation left by the router, or on negative
setup or hold slack that the pending list does not name (a row LEVEL:slack
or LEVEL:slack:ITEM).

A level made by an ECO stage on another level's routed database has no
route log of its own: --route-log and --congestion then name the ECO
stage's log, whose incremental global and detailed routes are judged, and
its global route's congestion report.
"""

import argparse
import re
import sys
from pathlib import Path


def unrouted_nets(definition):
    text = definition.read_text()
    section = text[text.index("\nNETS"):text.index("END NETS")]
    missing = []
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section, re.M | re.S):
        name, body = match.groups()
        pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", body.split("+")[0]))
        if pins >= 2 and "ROUTED" not in body:
            missing.append(name)
    return missing


def router_violations(log):
    counts = re.findall(r"Number of violations = (\d+)", log.read_text())
    if not counts:
        raise ValueError(f"{log}: no violation count from the router")
    return int(counts[-1])


# The last global route of the route log, which detailed routing starts
# from: the total of its final congestion table, and the congestion markers
# that it wrote, which include edges without any capacity that the table
# leaves out.
def global_route_overflow(log, markers):
    text = log.read_text()
    tables = text.split("Final congestion report:")
    if len(tables) < 2:
        raise ValueError(f"{log}: no final congestion report of the global route")
    total = re.search(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", tables[-1], re.M)
    if not total:
        raise ValueError(f"{log}: no total row in the final congestion report")
    count = len(re.findall(r"^violation type:", markers.read_text(), re.M)) if markers.exists() else 0
    return int(total.group(3)), count


def worst_slacks(report):
    slacks = {}
    for line in report.read_text().splitlines():
        match = re.match(r"worst slack (max|min) (\S+)", line)
        if match:
            slacks["setup" if match.group(1) == "max" else "hold"] = float(match.group(2))
    if set(slacks) != {"setup", "hold"}:
        raise ValueError(f"{report}: no setup and hold slack")
    return slacks


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#"):
            keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level")
    parser.add_argument("results", type=Path, help="the level's results folder")
    parser.add_argument("pending", help="the pending list")
    parser.add_argument("--route-log", default="logs/5_route.log",
                        help="log of the global and detailed route, in the results folder")
    parser.add_argument("--congestion", default="reports/congestion.rpt",
                        help="congestion markers of that global route, in the results folder")
    options = parser.parse_args()
    level, results, pending = options.level, options.results, options.pending
    route_log = results / options.route_log
    failures = []

    missing = unrouted_nets(results / "final.def")
    if missing:
        failures.append(f"{len(missing)} nets have no wires, first {' '.join(missing[:5])}")

    keys = pending_keys(pending)
    table, markers = global_route_overflow(route_log, results / options.congestion)
    print(f"{level}: global route overflow {table + markers} ({table} in the table, {markers} markers)")
    if table + markers and f"{level}:overflow" not in keys:
        failures.append(f"global route overflow {table + markers}, not listed as pending")

    # The ECO stage routes again only where it repaired, and then its count
    # is the last word.
    violations = router_violations(route_log)
    eco_log = results / "logs" / "6_eco.log"
    if not eco_log.exists():
        raise ValueError(f"{eco_log}: missing")
    if eco_log != route_log and "Number of violations" in eco_log.read_text():
        violations = router_violations(eco_log)
    if violations:
        failures.append(f"the router left {violations} violations")

    listed = f"{level}:slack" in keys or any(key.startswith(f"{level}:slack:") for key in keys)
    for kind, slack in worst_slacks(results / "reports" / "final_wns.txt").items():
        state = "listed as pending" if listed else "not listed as pending"
        print(f"{level}: worst {kind} slack {slack:+.2f} ps")
        if slack < 0 and not listed:
            failures.append(f"{kind} slack {slack:+.2f} ps, {state}")

    for failure in failures:
        print(f"FAIL {level}: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS {level}: every net routed, no overflow or router violation, slack met or pending")


if __name__ == "__main__":
    main()
