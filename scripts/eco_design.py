#!/usr/bin/env python3
"""Points the file globs of design.json in an ECO's source copy into that copy."""
import argparse
import json
import os
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True, help="the project's root")
    parser.add_argument("--sources", required=True, help="the ECO's copy, with the project's design.json")
    args = parser.parse_args()

    # Sign-off resolves the globs from the project's root, so the copy has to lie below it (the
    # build folder is a link inside the checkout there). Links are kept, not resolved.
    root = os.path.abspath(args.root)
    sources = os.path.abspath(args.sources)
    if os.path.commonpath([root, sources]) != root:
        sys.exit(f"eco_design.py: {sources} is not inside the project {root}; "
                 "give BUILD as a folder or link inside the checkout")
    prefix = os.path.relpath(sources, root)

    path = Path(sources) / "design.json"
    design = json.loads(path.read_text())

    def moved(glob):
        return f"{prefix}/{glob}"

    for key in ("files", "inc", "verilog"):
        if design.get(key) is not None:
            design[key] = [moved(glob) for glob in design[key]]
    for key in ("spec", "model"):
        if design.get(key) is not None:
            design[key] = moved(design[key])
    bench = design.get("bench")
    if bench is not None:
        for key in ("files", "inc", "data"):
            if bench.get(key) is not None:
                bench[key] = [moved(glob) for glob in bench[key]]

    path.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
