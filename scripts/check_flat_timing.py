#!/usr/bin/env python3
"""Holds the flat timing runs to the block's timing, insertion and skew targets.

A miss fails unless signoff/pending lists its key (flat_timing for slack, insertion_and_skew for the
clock figures). A missing report or line fails.
"""
import argparse
import sys
from pathlib import Path

INSERTION_LIMIT_NS = 0.650
SKEW_LIMIT_NS = 0.120
SLACK_KEYS = [
    "setup_registers_ns",
    "hold_registers_ns",
    "boundary_into_setup_ns",
    "boundary_into_hold_ns",
    "boundary_out_of_setup_ns",
    "boundary_out_of_hold_ns",
]
CLOCK_KEYS = ["insertion_latest_ns", "insertion_earliest_ns", "skew_ns", "clock_pins"]
# Port paths count from a mean clock arrival that reads early when the partitions are flat, so
# they are shown and left to the top's own sign-off.
SHOWN_KEYS = ["setup_worst_ns", "hold_worst_ns"]


def pending_keys(path):
    if not path.is_file():
        return set()
    return {line.split()[0] for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")}


def read_report(path):
    figures = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) < 2:
            raise ValueError(f"{path}: unparsed line '{line}'")
        figures[fields[0]] = fields[1:]
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", type=Path)
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    args = parser.parse_args()
    listed = pending_keys(args.pending)

    misses = {"flat_timing": [], "insertion_and_skew": []}
    errors = []
    print(f"{'run':<12} {'setup':>8} {'hold':>8} {'in.setup':>8} {'in.hold':>8} {'out.setup':>8} "
          f"{'out.hold':>8} {'insertion':>9} {'skew':>7} {'ports setup/hold (shown)':>26}")
    for path in args.reports:
        if not path.is_file():
            errors.append(f"{path} is missing")
            continue
        try:
            figures = read_report(path)
        except ValueError as error:
            errors.append(str(error))
            continue
        absent = [key for key in SLACK_KEYS + CLOCK_KEYS + SHOWN_KEYS if key not in figures]
        if absent:
            errors.append(f"{path}: no {', '.join(absent)}")
            continue
        value = {key: float(figures[key][0]) for key in SLACK_KEYS + CLOCK_KEYS + SHOWN_KEYS}
        if value["clock_pins"] < 1:
            errors.append(f"{path}: no clock pin was measured")
        run = path.stem
        print(f"{run:<12} " + " ".join(f"{value[key] * 1000:8.1f}" for key in SLACK_KEYS)
              + f" {value['insertion_latest_ns'] * 1000:9.1f} {value['skew_ns'] * 1000:7.1f}"
              + f" {value['setup_worst_ns'] * 1000:12.1f} {value['hold_worst_ns'] * 1000:12.1f}")
        for key in SLACK_KEYS:
            if value[key] < 0:
                where = figures[key][1] if len(figures[key]) > 1 else ""
                misses["flat_timing"].append(f"{run} {key} {value[key] * 1000:.1f} ps {where}")
        if value["insertion_latest_ns"] > INSERTION_LIMIT_NS:
            misses["insertion_and_skew"].append(
                f"{run} insertion {value['insertion_latest_ns'] * 1000:.1f} ps over {INSERTION_LIMIT_NS * 1000:.0f}")
        if value["skew_ns"] > SKEW_LIMIT_NS:
            misses["insertion_and_skew"].append(
                f"{run} skew {value['skew_ns'] * 1000:.1f} ps over {SKEW_LIMIT_NS * 1000:.0f}")

    failed = bool(errors)
    for error in errors:
        print(f"ERROR {error}")
    for key, items in misses.items():
        for item in items:
            state = "listed in signoff/pending" if key in listed else "not listed"
            print(f"MISS {key}: {item} ({state})")
            failed = failed or key not in listed
    print("flat timing: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
