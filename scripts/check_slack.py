#!/usr/bin/env python3
# =============================================================================
# check_slack.py  Placed and routed slack against the pending list
# =============================================================================
# A negative setup or hold slack of a level fails unless signoff/pending lists
# it under STAGE_setup_LEVEL or STAGE_hold_LEVEL, and so does any violation
# left by the router (routed_drc_LEVEL). A report that is missing or has a line
# that cannot be read fails too.

import re
import sys
from pathlib import Path

PENDING = Path("signoff/pending")
FIGURES = {
    "worst slack max": "setup",
    "worst slack min": "hold",
}
REPORTS = {
    "placed": "place_wns.rpt",
    "routed": "final_wns.rpt",
}


def pending_keys():
    keys = set()
    if PENDING.exists():
        for line in PENDING.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def read_report(level, stage):
    path = Path("build") / level / "reports" / REPORTS[stage]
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


def router_violations(level):
    path = Path("build") / level / "reports" / "route_drc.rpt"
    if not path.exists():
        raise ValueError(f"{path} is missing")
    return sum(1 for line in path.read_text().splitlines() if line.startswith("violation type"))


def judge(key, value, good, keys, unit):
    if good:
        state = "PASS"
    elif key in keys:
        state = "OPEN"
    else:
        state = "FAIL"
    print(f"{state:5} {key:28} {value:9.1f} {unit}")
    return state == "FAIL"


def main(stage, levels):
    keys = pending_keys()
    failures = 0
    for level in levels:
        try:
            figures = read_report(level, stage)
            violations = router_violations(level) if stage == "routed" else None
        except ValueError as error:
            print(f"FAIL  {level}: {error}")
            failures += 1
            continue
        for name, kind in FIGURES.items():
            slack = figures[name]
            failures += judge(f"{stage}_{kind}_{level}", slack, slack >= 0, keys, "ps")
        if violations is not None:
            failures += judge(f"routed_drc_{level}", violations, violations == 0, keys, "markers")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) < 3 or sys.argv[1] not in REPORTS:
        print("usage: check_slack.py placed|routed LEVEL [LEVEL ...]")
        sys.exit(2)
    sys.exit(main(sys.argv[1], sys.argv[2:]))
