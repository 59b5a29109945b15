#!/usr/bin/env python3
# Cells barred from the spare-type synthesis

import argparse
import gzip
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--keep", required=True, help="combinational cell types that stay usable, without suffix")
parser.add_argument("--vt", required=True, help="threshold flavour of the kept types (R, L or SL)")
parser.add_argument("libs", nargs="+")
args = parser.parse_args()

keep = set(args.keep.split())
barred = []
found = set()
for path in args.libs:
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        text = file.read()
    names = re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)
    if not names:
        sys.exit(f"FAIL: {path} holds no cell")

    # A register of the patch can only be a spare flop, which the ECO finds by the flop's scan twin.
    if "fakeram" in path:
        continue
    sequential = "_SEQ_" in path
    for name in names:
        match = re.match(r"^(\w+?)_ASAP7_75t_(\w+)$", name)
        if not match:
            sys.exit(f"FAIL: {path}: cell {name} is not a kit cell name")
        base, vt = match.groups()
        if sequential and base == "DFFHQNx1" and vt == args.vt:
            continue
        if base in keep and vt == args.vt:
            found.add(base)
            continue
        barred.append(name)

missing = keep - found - {"TIEHIx1", "TIELOx1"}
if missing:
    sys.exit(f"FAIL: no library has {' '.join(sorted(missing))} at {args.vt}")
print(" ".join(sorted(barred)))
