#!/usr/bin/env python3
# ============================================================================
# ir_path.py : static drop from a cell to the M6 straps
# ============================================================================
"""ir_path.py SPICE CURRENTS LAYER X Y

Walks from the grid node nearest (X, Y) on LAYER along the branch that
carries the most current, never back to a node already passed, and stops
on the first M6 node. Along a path that follows the flow, the sum of current
times resistance is the voltage between its ends, so the steps split the
drop at the cell by layer and via. SPICE and CURRENTS are the resistor list
and branch currents that ir_estimate.tcl writes with IR_CURRENTS set.
"""

import collections
import sys


def node(text):
    layer, x, y = text.split("_")[-3:]
    return layer, int(x), int(y)


def main():
    spice, currents, layer, x, y = sys.argv[1:6]
    resistance = {}
    with open(spice) as lines:
        for line in lines:
            if line.startswith("R"):
                fields = line.split()
                one, two = node(fields[1]), node(fields[2])
                ohms = float(fields[3].split("=")[1])
                resistance[one, two] = resistance[two, one] = ohms

    # The sign of a branch current does not follow one rule on both nets,
    # so only its size is used
    branches = collections.defaultdict(list)
    with open(currents) as lines:
        next(lines)
        for line in lines:
            fields = line.rstrip().split(",")
            one = (fields[0], round(float(fields[1]) * 1000), round(float(fields[2]) * 1000))
            two = (fields[3], round(float(fields[4]) * 1000), round(float(fields[5]) * 1000))
            amps = abs(float(fields[6]))
            branches[one].append((two, amps))
            branches[two].append((one, amps))

    target = (round(float(x) * 1000), round(float(y) * 1000))
    here = min((n for n in branches if n[0] == layer),
               key=lambda n: (n[1] - target[0]) ** 2 + (n[2] - target[1]) ** 2)
    seen = {here}
    total = 0.0
    parts = collections.defaultdict(float)
    print(f"start {here[0]} ({here[1] / 1000:.3f}, {here[2] / 1000:.3f})")
    while here[0] != "M6":
        steps = [(amps, there) for there, amps in branches[here] if there not in seen]
        if not steps or (here, max(steps)[1]) not in resistance:
            print("no further step")
            break
        amps, there = max(steps)
        volts = amps * resistance[here, there]
        total += volts
        part = here[0] if here[0] == there[0] else "-".join(sorted((here[0], there[0])))
        parts[part] += volts
        print(f"  {there[0]} ({there[1] / 1000:.3f}, {there[2] / 1000:.3f})  "
              f"{amps * 1e6:7.1f} uA  {resistance[here, there]:6.2f} ohm  {volts * 1e3:.3f} mV  sum {total * 1e3:.3f} mV")
        seen.add(there)
        here = there
    for part, volts in sorted(parts.items(), key=lambda item: -item[1]):
        print(f"{part:8s} {volts * 1e3:.3f} mV")


if __name__ == "__main__":
    main()
