#!/usr/bin/env python3
"""Holds a routed level to no router violation, no negative slack and the SLVT share, unless signoff/pending lists it."""
import argparse
import re
import sys
from pathlib import Path


def pending_keys(path):
    if not path.is_file():
        return set()
    return {line.split()[0] for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--repaired", action="store_true",
                        help="the level repairs its routed database before fillers, and that route's markers count too")
    args = parser.parse_args()

    reports = Path(args.build) / args.level / "reports"
    listed = pending_keys(Path(args.pending))
    failures = []

    # Router violations, after the detailed route and after the repair of the routed database
    drc_reports = [reports / "5_route_drc.rpt"]
    if args.repaired:
        drc_reports.append(reports / "5_3_repair_drc.rpt")
    for drc in drc_reports:
        if not drc.is_file():
            failures.append(f"{drc} is missing")
            continue
        count = len(re.findall(r"^violation type:", drc.read_text(), re.M))
        print(f"router violations in {drc.name}: {count}")
        if count and f"{args.level}_router_violations" not in listed:
            failures.append(f"{count} router violations in {drc.name}")

    # Slack after extraction
    final = reports / "6_final.rpt"
    if not final.is_file():
        failures.append(f"{final} is missing")
    else:
        text = final.read_text()
        for kind in ("max", "min"):
            found = re.search(rf"^worst slack {kind} (-?[\d.]+)", text, re.M)
            if not found:
                failures.append(f"no 'worst slack {kind}' line in {final}")
                continue
            slack = float(found[1])
            print(f"worst slack {kind}: {slack} ps")
            if slack < 0 and f"{args.level}_route_slack_{kind}" not in listed:
                failures.append(f"negative {kind} slack {slack} ps")

    # SLVT share of the routed cells
    slvt_limit = 28.0
    if final.is_file():
        found = re.search(r"^standard cells (\d+), SLVT (\d+) \(([\d.]+)%\)", final.read_text(), re.M)
        if not found:
            failures.append(f"no SLVT line in {final}")
        else:
            share = 100.0 * int(found[2]) / max(int(found[1]), 1)
            print(f"SLVT share: {share:.1f}% of {found[1]} cells")
            if share > slvt_limit and f"{args.level}_slvt_share" not in listed:
                failures.append(f"SLVT share {share:.1f}% over {slvt_limit}%")

    for failure in failures:
        print(f"FAIL {args.level}: {failure}")
    print(f"{args.level}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
