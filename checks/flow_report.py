#!/usr/bin/env python3
# =============================================================================
# flow_report.py : flow slack and router markers against pending
# =============================================================================
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pending  # noqa: E402


def worst_slacks(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"worst slack (max|min) (\S+)", line)
            if match:
                found[match.group(1)] = float(match.group(2))
    if set(found) != {"max", "min"}:
        raise ValueError(f"{path}: no 'worst slack max' and 'worst slack min' lines")
    return found


def router_markers(path):
    count = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("violation type:"):
                count += 1
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", required=True, help="name used in the pending key, e.g. route")
    parser.add_argument("--timing", required=True)
    parser.add_argument("--drc")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--judge", default="setup,hold",
                        help="slacks to judge, for a report whose session loaded only their corner")
    arguments = parser.parse_args()
    judged = set(arguments.judge.split(","))
    if not judged or not judged <= {"setup", "hold"}:
        print(f"FAIL    {arguments.level}_{arguments.stage}_report: --judge {arguments.judge} names no slack")
        return 1

    waived = pending.project_keys(arguments.pending)
    failed = 0
    items = []
    try:
        slacks = worst_slacks(arguments.timing)
        if "setup" in judged:
            items.append(("setup", slacks["max"] >= 0.0, f"worst setup slack {slacks['max']:.1f} ps"))
        if "hold" in judged:
            items.append(("hold", slacks["min"] >= 0.0, f"worst hold slack {slacks['min']:.1f} ps"))
        if arguments.drc:
            markers = router_markers(arguments.drc)
            items.append(("router_drc", markers == 0, f"{markers} router markers"))
    except (OSError, ValueError) as error:
        print(f"FAIL    {arguments.level}_{arguments.stage}_report: {error}")
        return 1

    for name, ok, detail in items:
        key = f"{arguments.level}_{arguments.stage}_{name}"
        verdict = "PASS" if ok else ("PENDING" if key in waived else "FAIL")
        if verdict == "FAIL":
            failed += 1
        print(f"{verdict:8s}{key:40s}{detail}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
