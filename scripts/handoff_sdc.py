#!/usr/bin/env python3
# =============================================================================
# handoff_sdc.py  One mode's constraints as a single file
# =============================================================================

import re
import sys

SOURCE = re.compile(r'^\s*source\s+(constraints/\S+)\s*$')


def inline(path, out, seen):
    if path in seen:
        sys.exit(f"handoff sdc: {path} sources itself")
    seen = seen | {path}
    with open(path) as text:
        for line in text:
            match = SOURCE.match(line)
            if not match:
                out.append(line)
                continue
            # Project files are read in place, because the integrator's
            # working folder has no constraints/ of ours.
            included = match.group(1)
            out.append(f"# ---- {included}\n")
            inline(included, out, seen)
            out.append(f"# ---- end of {included}\n")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: handoff_sdc.py MODE_SDC OUT")
    mode, target = sys.argv[1:]
    lines = []
    inline(mode, lines, set())
    with open(target, 'w') as out:
        out.writelines(lines)
    print(f"handoff sdc: {mode} into {target}, {len(lines)} lines")


if __name__ == '__main__':
    main()
