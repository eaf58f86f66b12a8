#!/usr/bin/env python3
"""Write the manifest of the two-lane tap's hand-off folder."""
import argparse
import hashlib
import os
import sys

MANIFEST = "manifest.txt"

# file, content, corner or mode, command
ENTRIES = (
    ("sutlej_mdr.gds", "layout of the tap with both lane blocks merged in, block cells checked as drawn",
     "all", "make tap-gds, then make tap-gds-check"),
    ("sutlej_mdr.lef", "abstract of the L: OVERLAP and obstructions on the L only, every pin",
     "all", "make tap-views (flow/abstract.tcl), then make tap-abstract-notch"),
    ("sutlej_mdr_ss.lib", "timing model of the tap with both blocks inside",
     "func, SS", "make tap-views (flow/views.tcl), then make tap-views-check"),
    ("sutlej_mdr_ff.lib", "timing model of the tap with both blocks inside",
     "func, FF", "make tap-views (flow/views.tcl), then make tap-views-check"),
    ("sutlej_mdr_shift_ss.lib", "timing model of the tap with both blocks inside, scan_en arcs",
     "shift, SS", "make tap-views (flow/views.tcl), then make tap-views-check"),
    ("sutlej_mdr_shift_ff.lib", "timing model of the tap with both blocks inside, scan_en arcs",
     "shift, FF", "make tap-views (flow/views.tcl), then make tap-views-check"),
    ("sutlej_mdr.v", "final netlist of the top without fill and tap cells, blocks as instances of mdr_lane_back",
     "all", "make tap-views (flow/views.tcl)"),
    ("sutlej_mdr.spef", "parasitics of the top's final database",
     "all (one extraction)", "make tap-views (flow/views.tcl)"),
    ("sutlej_mdr_func.sdc", "the top's constraints as timed behind the built tree",
     "func", "make tap-views (flow/mode_sdc.tcl)"),
    ("sutlej_mdr_shift.sdc", "the top's constraints as timed behind the built tree",
     "shift", "make tap-views (flow/mode_sdc.tcl)"),
    ("mdr_lane_back.v", "final netlist of the lane block without fill and tap cells",
     "all", "make lane-views (flow/lane/views.tcl)"),
    ("mdr_lane_back.spef", "parasitics of the lane block's final database",
     "all (one extraction)", "make lane-views (flow/lane/views.tcl)"),
    ("mdr_lane_back_func.sdc", "the block's constraints as timed behind its built tree",
     "func", "make tap-handoff (flow/mode_sdc.tcl on the block)"),
    ("mdr_lane_back_shift.sdc", "the block's constraints as timed behind its built tree",
     "shift", "make tap-handoff (flow/mode_sdc.tcl on the block)"),
    ("sutlej_mdr_scan.txt", "scan chains across both levels: ports, flops in shift order, polarities",
     "shift", "make tap-scan-chains (scripts/hier_scan.py)"),
    ("sutlej_mdr_vt_leakage.rpt", "cells and Liberty leakage at TT by threshold class, top and both blocks",
     "TT", "make tap-handoff (scripts/hier_vt_mix.py)"),
)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    args = parser.parse_args()
    listed = [entry[0] for entry in ENTRIES]
    present = sorted(name for name in os.listdir(args.folder) if name != MANIFEST and not name.startswith("."))
    failures = ["%s is missing or empty" % name for name in listed
                if not os.path.isfile(os.path.join(args.folder, name)) or not os.path.getsize(os.path.join(args.folder, name))]
    failures += ["%s is not listed" % name for name in present if name not in listed]
    if failures:
        for failure in failures:
            print("FAIL  %s" % failure, file=sys.stderr)
        return 1
    rows = [("file", "content", "corner or mode", "made by", "bytes", "sha256")]
    for name, content, corner, command in ENTRIES:
        path = os.path.join(args.folder, name)
        rows.append((name, content, corner, command, str(os.path.getsize(path)), digest(path)))
    for row in rows:
        print("\t".join(row))
    return 0


if __name__ == "__main__":
    sys.exit(main())
