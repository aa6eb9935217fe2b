#!/usr/bin/env python3
"""Holds an ECO layout to its patch, its cell budget, unmoved cells elsewhere, even scan chains, no router violation and no negative slack."""
import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path


def bare(name):
    # The database escapes brackets in names (a\[0\]), a netlist writes \a[0] , and JSON doubles
    # backslashes: names are compared without any of that.
    return name.strip().replace("\\", "")


def components(path, fillers):
    """Cells of a DEF by name: master, placement status, x, y and orientation."""
    cells = {}
    statement = []
    inside = False
    with open(path) as source:
        for line in source:
            if not inside:
                inside = line.startswith("COMPONENTS")
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement.extend(line.split())
            if not statement or statement[-1] != ";":
                continue
            tokens, statement = statement, []
            if tokens[0] != "-":
                continue
            name, master = bare(tokens[1]), tokens[2]
            if any(fnmatch.fnmatchcase(master, pattern) for pattern in fillers):
                continue
            place = (None, None, None, None)
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "FIRM", "COVER") and tokens[index + 1] == "(":
                    place = (token, int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
                    break
            cells[name] = (master, *place)
    if not inside:
        raise SystemExit(f"{path}: no COMPONENTS section")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF of the routed top before the ECO")
    parser.add_argument("--def", dest="eco", required=True, help="DEF after the ECO")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--reports", required=True, help="the ECO's reports folder")
    parser.add_argument("--budget", type=int, default=200, help="cells that may be added, resized or moved")
    parser.add_argument("--filler", action="append", default=[], help="masters left out of the comparison")
    parser.add_argument("--chains", help="output of tests/scan_chains.py on the ECO's netlist")
    args = parser.parse_args()

    failures = []
    patch = json.loads(Path(args.patch).read_text())
    base = components(args.base, args.filler)
    eco = components(args.eco, args.filler)

    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    kept = set(base) & set(eco)
    resized = sorted(name for name in kept if base[name][0] != eco[name][0])
    moved = sorted(name for name in kept if base[name][1:] != eco[name][1:])

    # Against the patch
    new = {bare(cell["name"]) for cell in patch.get("cells_to_add", []) + patch.get("new_flops", [])}
    gone = {bare(name) for name in patch.get("cells_to_remove", [])}
    for name in sorted(new - set(eco)):
        failures.append(f"patch cell {name} is missing")
    for name in sorted(gone & set(eco)):
        failures.append(f"cell {name} is still there, though the patch removes it")
    for name in sorted(set(removed) - gone):
        failures.append(f"cell {name} was removed, though the patch keeps it")

    # Cells that neither the patch nor the repair changed stay where they were
    still = [name for name in moved if name not in resized]
    for name in still[:20]:
        failures.append(f"cell {name} moved from {base[name][1:]} to {eco[name][1:]}")
    if len(still) > 20:
        failures.append(f"{len(still) - 20} more cells moved")
    changed = set(added) | set(resized) | set(moved)
    if len(changed) > args.budget:
        failures.append(f"{len(changed)} cells added, resized or moved, over the budget of {args.budget}")

    print(f"cells in the base {len(base)}, after the ECO {len(eco)} (fillers aside)")
    print(f"added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}")
    for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        for name in names[:50]:
            print(f"  {kind} {name} {base.get(name, eco.get(name))[0]} -> {eco.get(name, ('-',))[0]}")

    # Scan chains, traced in the netlist, stay within one flop of each other
    if args.chains:
        text = Path(args.chains).read_text() if Path(args.chains).is_file() else ""
        lengths = [int(found) for found in re.findall(r"^chain \d+: (\d+) flops", text, re.M)]
        for line in re.findall(r"^error: .*", text, re.M):
            failures.append(f"scan chains: {line[len('error: '):]}")
        if not lengths:
            failures.append(f"no chain lengths in {args.chains}")
        else:
            print(f"scan chain lengths: {' '.join(map(str, lengths))}")
            if max(lengths) - min(lengths) > 1:
                failures.append(f"scan chains differ by {max(lengths) - min(lengths)} flops")

    # Router violations, at the end of the route and in a check of the filled layout
    reports = Path(args.reports)
    for drc in (reports / "5_route_drc.rpt", reports / "eco_drc.rpt"):
        if not drc.is_file():
            failures.append(f"{drc} is missing")
            continue
        count = len(re.findall(r"^violation type:", drc.read_text(), re.M))
        print(f"router violations in {drc.name}: {count}")
        if count:
            failures.append(f"{count} router violations in {drc.name}")

    # Slack after extraction, from the flow's final report
    final = reports / "6_final.rpt"
    if not final.is_file():
        failures.append(f"{final} is missing")
    else:
        text = final.read_text()
        for kind, label in (("max", "setup"), ("min", "hold")):
            found = re.search(rf"^worst slack {kind} (-?[\d.]+)", text, re.M)
            if not found:
                failures.append(f"no 'worst slack {kind}' line in {final}")
                continue
            print(f"{label} worst slack: {float(found[1])} ps")
            if float(found[1]) < 0:
                failures.append(f"negative {label} slack {found[1]} ps")

    # Antennas and run time, from the layout step's own report
    summary = reports / "eco.rpt"
    if not summary.is_file():
        failures.append(f"{summary} is missing")
    else:
        text = summary.read_text()
        found = re.search(r"^antenna violations: (\d+)", text, re.M)
        if not found:
            failures.append(f"no antenna line in {summary}")
        else:
            print(f"antenna violations: {found[1]}")
            if int(found[1]):
                failures.append(f"{found[1]} antenna violations")
        for line in re.findall(r"^(?:layout|total) time: .*", text, re.M):
            print(line)

    for failure in failures:
        print(f"FAIL {failure}")
    print("ECO layout: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
