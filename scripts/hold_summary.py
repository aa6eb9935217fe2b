#!/usr/bin/env python3
"""Sums up the hold paths through the hold cells of a level (flow/scripts/hold_analysis.tcl) by
what launches and captures them: hold cells, hold slack, and the clock latency at capture and its
difference from that at launch, in ps."""

import argparse
import csv
import re
import statistics
import sys


def kind(startpoint, endpoint):
    if endpoint.endswith("/SI"):
        captured = "scan input"
    elif "/" in endpoint and re.search(r"(_in\[|_in$|addr|wd_|we_|ce_)", endpoint.split("/")[-1]):
        captured = "SRAM pin"
    elif endpoint.endswith("/D"):
        captured = "register data"
    else:
        captured = "other"
    launched = "port" if "/" not in startpoint else "register"
    return f"{launched} to {captured}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("tables", nargs="+", help="CORNER=FILE.tsv")
    args = parser.parse_args()
    for entry in args.tables:
        corner, _, path = entry.partition("=")
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        if not rows:
            print(f"hold_summary: FAIL, {path} holds no path")
            return 1
        groups = {}
        unmatched = 0
        for row in rows:
            if row["slack"] == "-":
                unmatched += 1
                continue
            groups.setdefault(kind(row["startpoint"], row["endpoint"]), []).append(row)
        print(f"{corner}: {len(rows)} hold cells, {unmatched} on no timed path")
        print(f"  {'launch to capture':28s} {'cells':>6s} {'slack min':>9s} {'median':>7s} "
              f"{'capture latency':>16s} {'skew median':>11s} {'p90':>6s}")
        for name, members in sorted(groups.items(), key=lambda item: -len(item[1])):
            slacks = [float(row["slack"]) for row in members]
            captures = [float(row["capture_latency"]) for row in members]
            skews = sorted(float(row["capture_latency"]) - float(row["launch_latency"])
                           for row in members if row["launch_latency"] not in ("port", "-"))
            skew = f"{statistics.median(skews):11.1f} {skews[int(0.9 * len(skews))]:6.1f}" if skews else f"{'-':>11s} {'-':>6s}"
            print(f"  {name:28s} {len(members):6d} {min(slacks):9.1f} {statistics.median(slacks):7.1f} "
                  f"{min(captures):7.1f}-{max(captures):<8.1f} {skew}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
