#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_eco_design.py   ECO design file against the release's
# ------------------------------------------------------------------

import argparse
import json
import os
import sys


# ------------------------------------------------------------------
# Expected file
# ------------------------------------------------------------------

def moved(design, prefix):
    expected = json.loads(json.dumps(design))
    expected["files"] = [prefix + name for name in design["files"]]
    expected["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
    expected["bench"]["inc"] = [prefix + name for name in design["bench"]["inc"]]
    expected["model"] = prefix + design["model"]
    return expected


def differences(expected, seen, path=""):
    if isinstance(expected, dict) and isinstance(seen, dict):
        for key in sorted(set(expected) | set(seen)):
            where = f"{path}.{key}" if path else key
            if key not in seen:
                yield f"{where}: missing"
            elif key not in expected:
                yield f"{where}: not in the release's design file"
            else:
                yield from differences(expected[key], seen[key], where)
    elif expected != seen:
        yield f"{path}: {json.dumps(seen)}, expected {json.dumps(expected)}"


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="ECO design file against the release's")
    parser.add_argument("--release", default="design.json")
    parser.add_argument("--eco", default="tests/eco/design.json")
    parser.add_argument("--prefix", default="build/tmu_eco/src/")
    parser.add_argument("--src", help="the patched copy, if it lies elsewhere than the prefix")
    args = parser.parse_args()

    with open(args.release) as handle:
        release = json.load(handle)
    with open(args.eco) as handle:
        eco = json.load(handle)

    faults = list(differences(moved(release, args.prefix), eco))

    # Files are looked for in the patched copy, wherever it was written.
    src = args.src.rstrip("/") + "/" if args.src else args.prefix
    names = eco.get("files", []) + eco.get("bench", {}).get("files", []) + [eco.get("model") or ""]
    for name in dict.fromkeys(names):
        if not name.startswith(args.prefix):
            continue
        local = src + name[len(args.prefix):]
        if not os.path.isfile(local):
            faults.append(f"{name}: no file {local}")

    for fault in faults:
        print(f"check_eco_design: {fault}")
    if faults:
        print(f"check_eco_design: FAIL, {len(faults)} differences in {args.eco}")
        return 1
    print(f"check_eco_design: PASS, {args.eco} is {args.release} on the patched copy")
    return 0


if __name__ == "__main__":
    sys.exit(main())
