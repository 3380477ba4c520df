#!/usr/bin/env python3
# ============================================================================
# stage_stamps.py : restart flow stages by input content
# ============================================================================
"""stage_stamps.py check|record|current|forget LEVEL [STAGE]

check: walk the stages in order. A stage whose inputs hash as when it was
built has its results touched in order, so that the flow's own date checks
pass on a fresh checkout. The first stage whose inputs changed loses its
results and those of every later stage.
record: store the hash of STAGE's inputs once the flow has built it.
current: exit 0 when STAGE and every stage before it are as built.
forget: drop STAGE's stamp, so that its results count as those of the
stage before (placed views written over routed ones).
"""

import hashlib
import json
import os
import re
import sys
import time
from pathlib import Path

STAGES = ["synth", "floorplan", "place", "cts", "grt", "route", "eco", "views"]
# The clock period file is made from the constraints ahead of synthesis,
# so it is dated first
RESULTS = {
    "synth": ["clock_period.txt", "1_*"],
    "floorplan": ["2_*"],
    "place": ["3_*"],
    "cts": ["4_*"],
    "grt": ["5_1_*", "route.guide"],
    "route": ["5_2_*", "5_3_*", "5_route*", "6_*"],
    "eco": ["6_eco*"],
    "views": [],
}

# Hooks of each stage, beside the level's own files
SHARED = {
    "synth": ["flow/flow.mk", "flow/scripts/design_files.py"],
    "floorplan": ["flow/scripts/pins.tcl", "flow/scripts/scan_swap.tcl", "flow/scripts/partition_pdn.tcl",
                  "flow/scripts/check_grid.tcl"],
    "place": ["flow/scripts/scan_stitch.tcl", "flow/scripts/supplies.tcl", "flow/scripts/clock_root.tcl"],
    "cts": ["flow/scripts/clock_tree.tcl", "flow/scripts/post_cts.tcl", "flow/scripts/scan_restitch.tcl"],
    "grt": [],
    "route": [],
    "eco": [],
    "views": ["flow/scripts/write_views.tcl"],
}
OWN = {
    "synth": ["config.mk", "blackboxes.tcl"],
    "floorplan": ["pins.tcl", "macros.tcl", "pdn.tcl", "post_pdn.tcl"],
    "place": ["post_place.tcl", "spares.tcl", "column_padding.tcl"],
    "cts": ["route.mk", "clock_tree.tcl", "post_cts.tcl", "buffer_aside.tcl", "buffer_restore.tcl"],
    "grt": ["global_route.tcl", "global_route_repair.tcl", "column_gaps.tcl", "buffer_aside.tcl", "buffer_restore.tcl"],
    "route": ["detail_route.mk", "final_report.tcl"],
    "eco": ["eco.tcl", "eco2.tcl", "eco_skew.tcl", "eco_timing.tcl"],
    "views": [],
}


def inputs(level, stage):
    files = list(SHARED[stage]) + [f"flow/{level}/{name}" for name in OWN[stage]]
    if stage == "synth":
        design = json.loads(Path(f"designs/{level}.json").read_text())
        files += design["files"] + [f"constraints/{level}.sdc"]
    if stage == "views":
        files += [f"constraints/{level}.views.sdc"]
    if stage == "floorplan" and level == "kamenz_rxp":
        for part in ("flit_engine", "rx_buffer"):
            files += [str(path) for path in views(part)]
    return [name for name in files if Path(name).is_file()]


# Only the settings of flow.mk count, so that a change to a later stage's
# recipe does not send every level back to synthesis
def settings(text):
    lines = []
    inside = False
    for line in text.replace("\\\n", " ").splitlines():
        if line.startswith("define "):
            inside = True
        elif line.startswith("endef"):
            inside = False
        elif not inside and re.match(r"^[A-Za-z_]+\s*[:?+]?=", line):
            lines.append(line)
    return "\n".join(lines).encode()


def digest(level, stage, previous):
    hash_ = hashlib.sha256(previous.encode())
    for name in inputs(level, stage):
        content = Path(name).read_bytes()
        if name == "flow/flow.mk":
            content = settings(content.decode())
        hash_.update(name.encode() + b"\0" + content)
    return hash_.hexdigest()


def results(level):
    return Path(f"build/flow/{level}/results/asap7/{level}/base")


def views(level):
    folder = results(level)
    return sorted(p for p in folder.glob(f"{level}*") if p.suffix in (".lef", ".lib"))


# LEF and Liberty belong to the views stage once it is stamped, and to the
# placement while they are the placed abstract
def outputs(level, stage):
    folder = results(level)
    found = []
    if folder.is_dir():
        for pattern in RESULTS[stage]:
            found += sorted(folder.glob(pattern))
    routed = Path(f"build/flow/{level}/stamps/views").is_file()
    if stage == ("views" if routed else "place"):
        found += views(level)
    return found


# Only a level with an ECO script of its own has the ECO stage
def stages(level):
    return [stage for stage in STAGES if stage != "eco" or Path(f"flow/{level}/eco.tcl").is_file()]


def main():
    action, level = sys.argv[1], sys.argv[2]
    stamps = Path(f"build/flow/{level}/stamps")
    if action == "forget":
        (stamps / sys.argv[3]).unlink(missing_ok=True)
        return
    previous = ""
    moment = time.time() - 1.0
    for stage in stages(level):
        current = digest(level, stage, previous)
        stamp = stamps / stage
        if action == "record":
            if stage == sys.argv[3]:
                stamps.mkdir(parents=True, exist_ok=True)
                stamp.write_text(current + "\n")
                return
        elif action == "current":
            if not (stamp.is_file() and stamp.read_text().strip() == current and outputs(level, stage)):
                sys.exit(1)
            if stage == sys.argv[3]:
                return
        elif stamp.is_file() and stamp.read_text().strip() == current and outputs(level, stage):
            for path in outputs(level, stage):
                moment += 0.001
                os.utime(path, (moment, moment))
        else:
            for later in stages(level)[stages(level).index(stage):]:
                for path in outputs(level, later):
                    path.unlink()
                (stamps / later).unlink(missing_ok=True)
            print(f"flow: {level} starts at {stage}")
            return
        previous = current


if __name__ == "__main__":
    main()
