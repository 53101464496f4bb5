#!/usr/bin/env python3
# =============================================================================
# flat_timing.py : flat top timing against each level's own
# =============================================================================
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pending  # noqa: E402

KEY = "anshan_pcl_flat_timing"
TEXT_FIELDS = ("view", "mode", "corner", "clocks", "parasitics")
NUMBER_FIELDS = ("cells", "setup_wns", "setup_tns", "hold_wns", "hold_tns")
PATH_LINE = re.compile(r"(setup_path|hold_path)\s+([-+]?\d+(?:\.\d+)?)\s+(\S+) -> (\S+)$")


class ReportError(Exception):
    pass


# -----------------------------------------------------------------------------
# Report reader
# -----------------------------------------------------------------------------
def read_report(path):
    fields = {}
    paths = {"setup_path": [], "hold_path": []}
    ended = False
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            if ended:
                raise ReportError(f"{path}:{number}: text after the end line")
            if line == "end":
                ended = True
                continue
            match = PATH_LINE.match(line)
            if match:
                paths[match.group(1)].append((float(match.group(2)), match.group(3), match.group(4)))
                continue
            words = line.split(None, 1)
            if len(words) == 2 and words[0] in TEXT_FIELDS:
                fields[words[0]] = words[1]
                continue
            if len(words) == 2 and words[0] in NUMBER_FIELDS:
                try:
                    fields[words[0]] = float(words[1])
                except ValueError:
                    raise ReportError(f"{path}:{number}: {words[0]} is no number: {words[1]}")
                continue
            raise ReportError(f"{path}:{number}: line not understood: {line}")
    missing = [name for name in TEXT_FIELDS + NUMBER_FIELDS if name not in fields]
    if missing:
        raise ReportError(f"{path}: no {', '.join(missing)} line")
    if not ended:
        raise ReportError(f"{path}: no end line, the report is cut short")
    if not paths["setup_path"] or not paths["hold_path"]:
        raise ReportError(f"{path}: no worst paths")
    fields["paths"] = paths
    return fields


def read_reports(paths, view):
    found = {}
    for path in paths:
        report = read_report(path)
        if report["view"] != view:
            raise ReportError(f"{path}: a {report['view']} report given as {view}")
        found[(report["mode"], report["corner"])] = report
    return found


# -----------------------------------------------------------------------------
# Judgement
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", action="append", required=True, help="flat report, one per mode and corner")
    parser.add_argument("--partition", action="append", required=True, help="partition's own report")
    parser.add_argument("--top", action="append", required=True, help="top's own report, partition as abstract")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    waived = pending.project_keys(arguments.pending)
    failed = 0

    def item(ok, detail):
        nonlocal failed
        verdict = "PASS" if ok else ("PENDING" if KEY in waived else "FAIL")
        if verdict == "FAIL":
            failed += 1
        print(f"{verdict:8s}{KEY:40s}{detail}")

    try:
        flat = read_reports(arguments.flat, "flat")
        own = {"partition": read_reports(arguments.partition, "partition"),
               "top": read_reports(arguments.top, "top")}
    except (OSError, ReportError) as error:
        item(False, str(error))
        return 1

    # Every view, the levels alone included, is timed on the flow's own
    # extraction of the final layouts; sign-off extracts its own parasitics,
    # so a level's figure here can differ from its sign-off run by a few ps.
    sources = sorted({report["parasitics"] for report in flat.values()})
    print(f"{'NOTE':8s}{KEY:40s}parasitics of every view, levels alone included: the flow's own extraction "
          f"({'; '.join(sources)}), not sign-off's; a level's slack here is not its sign-off slack")

    estimates = set()
    for scene, report in sorted(flat.items()):
        label = " ".join(scene)
        for check in ("setup", "hold"):
            wns = report[f"{check}_wns"]
            detail = f"{label} {check} {wns:+.1f} ps, TNS {report[f'{check}_tns']:.1f} ps"
            for view in ("partition", "top"):
                if scene not in own[view]:
                    item(False, f"{label}: no {view} report to compare with")
                    continue
                level_wns = own[view][scene][f"{check}_wns"]
                detail += f"; {view} alone {level_wns:+.1f}, flat minus {view} {wns - level_wns:+.1f}"
            if wns < 0:
                slack, start, end = report["paths"][f"{check}_path"][0]
                detail += f"; worst {start} -> {end}"
            item(wns >= 0, detail)
        if report["clocks"] != "propagated":
            estimates.add(f"{report['clocks']} clocks")
        if "top none" in report["parasitics"]:
            estimates.add("no top parasitics")

    if estimates:
        item(False, f"estimate only ({', '.join(sorted(estimates))}): the top has no clock tree or SPEF yet")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
