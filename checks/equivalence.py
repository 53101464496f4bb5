#!/usr/bin/env python3
# =============================================================================
# equivalence.py : verdict of one level's equivalence proof
# =============================================================================
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pending  # noqa: E402

OUTCOMES = ("equal", "not equal", "no answer")


def read_result(path):
    fields = {}
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if not words:
                continue
            if len(words) != 2:
                raise ValueError(f"{path}: unparsed line '{line.strip()}'")
            fields[words[0]] = words[1].strip()
    for name in ("result", "seconds", "netlist"):
        if name not in fields:
            raise ValueError(f"{path}: no '{name}' line")
    if not fields["result"].startswith(OUTCOMES):
        raise ValueError(f"{path}: unknown result '{fields['result']}'")
    return fields


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--result", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    key = f"{arguments.level}_equivalence"
    try:
        fields = read_result(arguments.result)
    except (OSError, ValueError) as error:
        print(f"{'FAIL':8s}{key:40s}{error}")
        return 1

    detail = f"{fields['result']} in {fields['seconds']} s, {fields['netlist']}"
    if fields.get("detail"):
        detail += f": {fields['detail']}"
    if fields["result"] == "equal":
        verdict = "PASS"
    elif key in pending.project_keys(arguments.pending):
        verdict = "PENDING"
    else:
        verdict = "FAIL"
    print(f"{verdict:8s}{key:40s}{detail}")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
