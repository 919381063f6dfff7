#!/usr/bin/env python3
# =============================================================================
# check_slack.py  Placed slack against the pending list
# =============================================================================
# A negative setup or hold slack of a placed level fails unless signoff/pending
# lists it under placed_setup_LEVEL or placed_hold_LEVEL. A report that is
# missing or has a line that cannot be read fails too.

import re
import sys
from pathlib import Path

PENDING = Path("signoff/pending")
FIGURES = {
    "worst slack max": "placed_setup",
    "worst slack min": "placed_hold",
}


def pending_keys():
    keys = set()
    if PENDING.exists():
        for line in PENDING.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def read_report(level):
    path = Path("build") / level / "reports" / "place_wns.rpt"
    if not path.exists():
        raise ValueError(f"{path} is missing")
    figures = {}
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        match = re.fullmatch(r"(worst slack max|worst slack min|tns max)\s+(-?[0-9.]+)", line.strip())
        if not match:
            raise ValueError(f"{path}: cannot read '{line.strip()}'")
        figures[match.group(1)] = float(match.group(2))
    for name in FIGURES:
        if name not in figures:
            raise ValueError(f"{path}: no '{name}' line")
    return figures


def main(levels):
    keys = pending_keys()
    failures = 0
    for level in levels:
        try:
            figures = read_report(level)
        except ValueError as error:
            print(f"FAIL  {level}: {error}")
            failures += 1
            continue
        for name, prefix in FIGURES.items():
            key = f"{prefix}_{level}"
            slack = figures[name]
            if slack >= 0:
                state = "PASS"
            elif key in keys:
                state = "OPEN"
            else:
                state = "FAIL"
                failures += 1
            print(f"{state:5} {key:28} {slack:9.1f} ps")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) < 2:
        print("usage: check_slack.py LEVEL [LEVEL ...]")
        sys.exit(2)
    sys.exit(main(sys.argv[1:]))
