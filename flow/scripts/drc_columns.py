#!/usr/bin/env python3
# ============================================================================
# drc_columns.py : where a detailed-route violation report's markers lie
# ============================================================================
"""drc_columns.py REPORT [--band YMIN YMAX] [--step UM]

Counts the markers of a detailed router's violation report (-output_drc)
by type, by layer, and inside the band YMIN..YMAX (the receive buffer's
logic band between the macro rows is 38 to 102 um) by columns of STEP um
of x, by each marker's centre. Prints the tables of the run records.
Exits 1 on a line that it cannot read, or on a marker without its type,
box or layer, so that no count stands on a report half read.
"""

import re
import sys
from collections import Counter

BOX = re.compile(r"^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)\s*$")


def read(path):
    markers = []
    kind = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip():
                continue
            if line.startswith("violation type:"):
                if kind is not None:
                    raise ValueError(f"{path}:{number}: marker without a box")
                kind = line.split(":", 1)[1].strip()
                if not kind:
                    raise ValueError(f"{path}:{number}: marker without a type")
            elif line.lstrip().startswith("srcs:") or line.lstrip().startswith("congestion"):
                continue
            else:
                found = BOX.match(line)
                if not found or kind is None:
                    raise ValueError(f"{path}:{number}: not read: {line.rstrip()}")
                x1, y1, x2, y2 = (float(v) for v in found.groups()[:4])
                markers.append((kind, found.group(5), (x1 + x2) / 2, (y1 + y2) / 2))
                kind = None
    if kind is not None:
        raise ValueError(f"{path}: last marker without a box")
    return markers


def main(argv):
    if not argv or argv[0].startswith("-"):
        print(__doc__, file=sys.stderr)
        return 1
    band = (38.0, 102.0)
    step = 20.0
    args = argv[1:]
    while args:
        if args[0] == "--band" and len(args) >= 3:
            band = (float(args[1]), float(args[2]))
            args = args[3:]
        elif args[0] == "--step" and len(args) >= 2:
            step = float(args[1])
            args = args[2:]
        else:
            print(f"drc_columns: unknown argument {args[0]}", file=sys.stderr)
            return 1
    try:
        markers = read(argv[0])
    except (OSError, ValueError) as error:
        print(f"drc_columns: {error}", file=sys.stderr)
        return 1
    print(f"markers {len(markers)}")
    for name, counts in (("type", Counter(m[0] for m in markers)), ("layer", Counter(m[1] for m in markers))):
        for key, count in counts.most_common():
            print(f"{name} {key} {count}")
    inside = [m for m in markers if band[0] <= m[3] <= band[1]]
    print(f"band {band[0]:g} to {band[1]:g} um: {len(inside)}")
    columns = Counter(int(m[2] // step) for m in inside)
    for column in sorted(columns):
        print(f"x {column * step:g} to {(column + 1) * step:g} um: {columns[column]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
