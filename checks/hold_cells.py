#!/usr/bin/env python3
# =============================================================================
# hold_cells.py : hold-repair cells per stage against the plan
# =============================================================================
import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import defread  # noqa: E402
import pending  # noqa: E402

PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP", "BLOCK", "PAD", "COVER")


def stage_cells(path, lef, name_pattern, master_pattern):
    design = defread.read_def(path)
    cells = 0
    hold = set()
    named = 0
    delay = 0
    for name, component in design["components"].items():
        master = component["master"]
        if master not in lef:
            raise defread.ParseError(f"{path}: no LEF for master {master}")
        if (lef[master]["class"] or "").startswith(PHYSICAL_CLASSES):
            continue
        cells += 1
        by_name = name_pattern.match(defread.unescape(name)) is not None
        by_master = master_pattern.match(master) is not None
        named += by_name
        delay += by_master
        if by_name or by_master:
            hold.add(name)
    if cells == 0:
        raise defread.ParseError(f"{path}: no standard cells")
    return {"cells": cells, "hold": hold, "named": named, "delay": delay}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--before", help="DEF before the clock tree; its matching cells are not counted")
    parser.add_argument("--def", dest="def_files", action="append", required=True, help="stage DEF, in flow order")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--limit", type=float, default=10.0, help="hold cells as percent of the cells")
    parser.add_argument("--name-pattern", default=r"hold\d+$", help="instance names that hold repair gives")
    parser.add_argument("--master-pattern", default=r"HB\d", help="delay cells, counted under any name")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    key = f"{arguments.level}_hold_cells"
    name_pattern = re.compile(arguments.name_pattern)
    master_pattern = re.compile(arguments.master_pattern)
    try:
        lef_files = []
        for pattern in arguments.lef:
            found = glob.glob(os.path.expandvars(pattern))
            if not found:
                raise defread.ParseError(f"no LEF matches {pattern}")
            lef_files += found
        lef = defread.read_lef(lef_files)
        baseline = set()
        if arguments.before:
            baseline = stage_cells(arguments.before, lef, name_pattern, master_pattern)["hold"]
        stages = []
        for path in arguments.def_files:
            stage = os.path.basename(path).rsplit(".", 1)[0]
            stages.append((stage, stage_cells(path, lef, name_pattern, master_pattern)))
    except (OSError, ValueError, defread.ParseError) as error:
        print(f"{'FAIL':8s}{key + '_inputs':40s}{error}")
        return 1

    rows = []
    worst = None
    previous = baseline
    for stage, result in stages:
        added = result["hold"] - baseline
        share = 100.0 * len(added) / result["cells"]
        rows.append((stage, result, len(added), len(result["hold"] - previous), share))
        previous = result["hold"]
        if worst is None or share > worst[1]:
            worst = (stage, share, len(added), result["cells"])

    ok = worst[1] <= arguments.limit
    verdict = "PASS" if ok else ("PENDING" if key in pending.project_keys(arguments.pending) else "FAIL")
    print(f"{verdict:8s}{key:40s}at most {worst[2]} hold cells, {worst[1]:.1f}% of {worst[3]} cells"
          f" ({worst[0]}); planned at most {arguments.limit:g}%")
    print(f"        {'stage':18s}  {'cells':>6s}  {'hold':>5s}  {'new':>5s}  {'named':>5s}  {'delay':>5s}"
          f"  {'share':>6s}")
    for stage, result, count, new, share in rows:
        print(f"        {stage:18s}  {result['cells']:6d}  {count:5d}  {new:5d}  {result['named']:5d}"
              f"  {result['delay']:5d}  {share:5.1f}%")
    return 0 if verdict != "FAIL" else 1


if __name__ == "__main__":
    sys.exit(main())
