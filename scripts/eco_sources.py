#!/usr/bin/env python3
# =============================================================================
# eco_sources.py  Patched copy of the RTL and benches for an ECO
# =============================================================================

import argparse
import glob
import json
import os
import shutil
import subprocess
import sys

TREES = ["rtl", "tb"]
DESIGNS = ["designs/sova_chan.json", "design.json"]


def moved(path, prefix):
    return f"{prefix}/{path}" if path.split("/")[0] in TREES else path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--eco", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # An ECO made on an earlier one names it in its base file, and the
    # earlier ECO's patches go first.
    chain = [args.eco]
    while os.path.exists(f"eco/{chain[0]}/base"):
        base = open(f"eco/{chain[0]}/base").read().strip()
        if base in chain or not os.path.isdir(f"eco/{base}"):
            sys.exit(f"eco_sources: eco/{chain[0]}/base names {base!r}, which is no earlier ECO")
        chain.insert(0, base)
    patches = []
    for eco in chain:
        own = sorted(glob.glob(f"eco/{eco}/*.patch"))
        if not own:
            sys.exit(f"eco_sources: no patch in eco/{eco}")
        patches += own

    # The copy is made beside the old one and swapped in whole, so that a
    # build that reads the old copy never sees a half-patched tree.
    final = args.out
    args.out = f"{final}.new"
    shutil.rmtree(args.out, ignore_errors=True)
    for tree in TREES:
        shutil.copytree(tree, f"{args.out}/{tree}")
    for design in DESIGNS:
        os.makedirs(os.path.dirname(f"{args.out}/{design}") or args.out, exist_ok=True)
        shutil.copy(design, f"{args.out}/{design}")

    # Each patch must apply whole, with no fuzz, or the copy is not the ECO.
    for patch in patches:
        result = subprocess.run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-d", args.out, "-i", os.path.abspath(patch)],
                                capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="")
            sys.exit(f"eco_sources: {patch} does not apply")

    # The design descriptions name the copy, so that sign-off reads it.
    for design in DESIGNS:
        path = f"{args.out}/{design}"
        data = json.load(open(path))
        data["files"] = [moved(name, final) for name in data["files"]]
        data["inc"] = [moved(name, final) for name in data.get("inc", [])]
        bench = data.get("bench", {})
        for key in ("files", "inc"):
            if key in bench:
                bench[key] = [moved(name, final) for name in bench[key]]
        with open(path, "w") as handle:
            json.dump(data, handle, indent=2)
            handle.write("\n")
    if os.path.exists(final):
        os.rename(final, f"{final}.old")
    os.rename(args.out, final)
    shutil.rmtree(f"{final}.old", ignore_errors=True)
    print(f"eco_sources: {len(patches)} patches applied in {final}")


if __name__ == "__main__":
    main()
