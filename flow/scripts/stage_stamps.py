#!/usr/bin/env python3
# ============================================================================
# stage_stamps.py : restart flow stages by input content
# ============================================================================
"""stage_stamps.py check|record LEVEL [STAGE]

check: walk the stages in order. A stage whose inputs hash as when it was
built has its results touched in order, so that the flow's own date checks
pass on a fresh checkout. The first stage whose inputs changed loses its
results and those of every later stage.
record: store the hash of STAGE's inputs once the flow has built it.
"""

import hashlib
import json
import os
import sys
import time
from pathlib import Path

STAGES = ["synth", "floorplan", "place"]
PREFIX = {"synth": "1_", "floorplan": "2_", "place": "3_"}

# Hooks of each stage, beside the level's own files
SHARED = {
    "synth": ["flow/flow.mk", "flow/scripts/design_files.py"],
    "floorplan": ["flow/scripts/pins.tcl", "flow/scripts/scan_swap.tcl", "flow/scripts/partition_pdn.tcl",
                  "flow/scripts/check_grid.tcl"],
    "place": ["flow/scripts/scan_stitch.tcl", "flow/scripts/supplies.tcl", "flow/scripts/clock_root.tcl"],
}
OWN = {
    "synth": ["config.mk", "blackboxes.tcl"],
    "floorplan": ["pins.tcl", "macros.tcl", "pdn.tcl"],
    "place": ["post_place.tcl", "spares.tcl"],
}


def inputs(level, stage):
    files = list(SHARED[stage]) + [f"flow/{level}/{name}" for name in OWN[stage]]
    if stage == "synth":
        design = json.loads(Path(f"designs/{level}.json").read_text())
        files += design["files"] + [f"constraints/{level}.sdc"]
    if stage == "floorplan" and level == "kamenz_rxp":
        for part in ("flit_engine", "rx_buffer"):
            files += [str(path) for path in outputs(part, "place") if path.suffix in (".lef", ".lib")]
    return [name for name in files if Path(name).is_file()]


def digest(level, stage, previous):
    hash_ = hashlib.sha256(previous.encode())
    for name in inputs(level, stage):
        hash_.update(name.encode() + b"\0" + Path(name).read_bytes())
    return hash_.hexdigest()


def results(level):
    return Path(f"build/flow/{level}/results/asap7/{level}/base")


def outputs(level, stage):
    folder = results(level)
    found = sorted(folder.glob(PREFIX[stage] + "*")) if folder.is_dir() else []
    if stage == "place":
        found += sorted(p for p in folder.glob(f"{level}*") if p.suffix in (".lef", ".lib"))
    return found


def main():
    action, level = sys.argv[1], sys.argv[2]
    stamps = Path(f"build/flow/{level}/stamps")
    previous = ""
    moment = time.time() - 1.0
    for stage in STAGES:
        current = digest(level, stage, previous)
        stamp = stamps / stage
        if action == "record":
            if stage == sys.argv[3]:
                stamps.mkdir(parents=True, exist_ok=True)
                stamp.write_text(current + "\n")
                return
        elif stamp.is_file() and stamp.read_text().strip() == current and outputs(level, stage):
            for path in outputs(level, stage):
                moment += 0.001
                os.utime(path, (moment, moment))
        else:
            for later in STAGES[STAGES.index(stage):]:
                for path in outputs(level, later):
                    path.unlink()
                (stamps / later).unlink(missing_ok=True)
            print(f"flow: {level} starts at {stage}")
            return
        previous = current


if __name__ == "__main__":
    main()
