#!/usr/bin/env python3
# =============================================================================
# channel_overflow.py : global-route overflow in the macro channels
# =============================================================================
import argparse
import bisect
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import defread  # noqa: E402
import pending  # noqa: E402


# -----------------------------------------------------------------------------
# Channels between macros
# -----------------------------------------------------------------------------
def macro_boxes(design, lef):
    units = design["units"]
    boxes = []
    for name, component in design["components"].items():
        master = component["master"]
        if master not in lef:
            raise defread.ParseError(f"no LEF for master {master}")
        if not (lef[master]["class"] or "").startswith("BLOCK"):
            continue
        if component["x"] is None:
            raise defread.ParseError(f"macro {name} is not placed")
        width, height = lef[master]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = component["x"] / units
        y = component["y"] / units
        boxes.append((x, y, x + width, y + height))
    if not boxes:
        raise defread.ParseError("no placed macros")
    return boxes


def cuts_into(rect, box):
    return rect[0] < box[2] and box[0] < rect[2] and rect[1] < box[3] and box[1] < rect[3]


def channels(design, lef, max_gap):
    boxes = macro_boxes(design, lef)
    stacks = {}
    for box in boxes:
        stacks.setdefault((round(box[0], 3), round(box[2], 3)), []).append(box)
    columns = []
    for members in stacks.values():
        members.sort(key=lambda box: box[1])
        columns.append((members[0][0], members[0][1], members[0][2], max(box[3] for box in members), members))
    columns.sort()

    found = []
    for west in columns:
        for east in columns:
            gap = east[0] - west[2]
            low = max(west[1], east[1])
            high = min(west[3], east[3])
            if gap <= 0 or gap > max_gap or high <= low:
                continue
            rect = (west[2], low, east[0], high)
            if not any(cuts_into(rect, box) for box in boxes):
                found.append(("column gap", rect))
    for column in columns:
        members = column[4]
        for lower, upper in zip(members, members[1:]):
            rect = (column[0], lower[3], column[2], upper[1])
            if upper[1] > lower[3] and not any(cuts_into(rect, box) for box in boxes):
                found.append(("stack gap", rect))
    return found


# -----------------------------------------------------------------------------
# Router reports
# -----------------------------------------------------------------------------
def read_usage(path):
    header = {}
    cells = {}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "end":
                ended = True
                break
            if words[0] in ("units", "die", "layers", "grid_x", "grid_y", "columns"):
                header[words[0]] = words[1:]
                continue
            if "layers" not in header:
                raise defread.ParseError(f"{path}:{number}: gcell line before the header")
            if len(words) != 2 + 2 * len(header["layers"]):
                raise defread.ParseError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            values = [float(word) for word in words[2:]]
            cells[(int(words[0]), int(words[1]))] = values
    missing = {"units", "die", "layers", "grid_x", "grid_y"} - set(header)
    if missing:
        raise defread.ParseError(f"{path}: no {' '.join(sorted(missing))} line")
    if not ended:
        raise defread.ParseError(f"{path}: cut short, no end line")
    units = float(header["units"][0])
    die = [int(value) / units for value in header["die"]]
    xs = [int(value) / units for value in header["grid_x"]] + [die[2]]
    ys = [int(value) / units for value in header["grid_y"]] + [die[3]]
    expected = (len(xs) - 1) * (len(ys) - 1)
    if len(cells) != expected:
        raise defread.ParseError(f"{path}: {len(cells)} gcells, grid has {expected}")
    return {"layers": header["layers"], "xs": xs, "ys": ys, "cells": cells}


def gcell_overflow(values):
    return sum(max(0.0, values[2 * k + 1] - values[2 * k]) for k in range(len(values) // 2))


MARKER_BOX = re.compile(r"bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\)\s*-\s*"
                        r"\(\s*(-?[\d.]+),\s*(-?[\d.]+)\)\s*on Layer (\S+)")


def read_markers(path):
    markers = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if text.startswith("violation type:"):
                markers.append({"type": text.split(":", 1)[1].strip(), "box": None, "comment": ""})
                continue
            if not markers:
                raise defread.ParseError(f"{path}:{number}: unparsed line: {text[:80]}")
            if text.startswith("srcs:"):
                continue
            if text.startswith("comment:"):
                markers[-1]["comment"] = text.split(":", 1)[1].strip()
                continue
            match = MARKER_BOX.match(text)
            if not match:
                raise defread.ParseError(f"{path}:{number}: unparsed line: {text[:80]}")
            box = tuple(float(match.group(k)) for k in range(1, 5))
            markers[-1]["box"] = box
            markers[-1]["layer"] = match.group(5)
    for marker in markers:
        if marker["box"] is None:
            raise defread.ParseError(f"{path}: a marker of type {marker['type']} has no bbox")
    return markers


def log_total_overflow(path):
    total = None
    in_table = False
    with open(path) as handle:
        for line in handle:
            if "Final congestion report" in line:
                in_table = True
                total = None
                continue
            if in_table and line.startswith("Total"):
                match = re.search(r"(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$", line)
                if not match:
                    raise defread.ParseError(f"{path}: unparsed total line: {line.strip()}")
                total = int(match.group(3))
                in_table = False
    if total is None:
        raise defread.ParseError(f"{path}: no final congestion report with a Total line")
    return total


# -----------------------------------------------------------------------------
# Usage inside each channel
# -----------------------------------------------------------------------------
def box_centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def centred_in(rect, x, y):
    return rect[0] < x < rect[2] and rect[1] < y < rect[3]


def index_range(edges, low, high):
    centres = [(a + b) / 2 for a, b in zip(edges, edges[1:])]
    return range(bisect.bisect_right(centres, low), bisect.bisect_left(centres, high))


def channel_usage(usage, rect):
    xs, ys = usage["xs"], usage["ys"]
    result = {"gcells": 0, "overflow": 0.0, "peak": None, "capacity": 0.0, "used": 0.0}
    for ix in index_range(xs, rect[0], rect[2]):
        for iy in index_range(ys, rect[1], rect[3]):
            values = usage["cells"][(ix, iy)]
            capacity = sum(values[0::2])
            used = sum(values[1::2])
            result["gcells"] += 1
            result["overflow"] += gcell_overflow(values)
            result["capacity"] += capacity
            result["used"] += used
            share = used / capacity if capacity > 0 else float("inf")
            if result["peak"] is None or share > result["peak"][0]:
                result["peak"] = (share, ((xs[ix] + xs[ix + 1]) / 2, (ys[iy] + ys[iy + 1]) / 2))
    return result


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF for the macro boxes")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--usage", required=True, help="gcell usage from flow/common/gcell_usage.tcl")
    parser.add_argument("--markers", required=True, help="congestion markers of the same route")
    parser.add_argument("--log", required=True, help="log of the same route, with the final congestion report")
    parser.add_argument("--max-gap", type=float, default=40.0, help="widest gap taken as a channel, um")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    key = f"{arguments.level}_channel_overflow"
    try:
        lef_files = []
        for pattern in arguments.lef:
            found = glob.glob(os.path.expandvars(pattern))
            if not found:
                raise defread.ParseError(f"no LEF matches {pattern}")
            lef_files += found
        for path in (arguments.def_file, arguments.usage, arguments.markers, arguments.log):
            if not os.path.exists(path):
                raise defread.ParseError(f"{path} is missing")
        lef = defread.read_lef(lef_files)
        design = defread.read_def(arguments.def_file)
        found = channels(design, lef, arguments.max_gap)
        if not found:
            raise defread.ParseError("no channels between the macros")
        usage = read_usage(arguments.usage)
        markers = read_markers(arguments.markers)
        log_total = log_total_overflow(arguments.log)
    except (OSError, ValueError, KeyError, IndexError, defread.ParseError) as error:
        print(f"{'FAIL':8s}{key + '_inputs':40s}{error}")
        return 1

    # The gcell usage must come from the route of the log. Markers are judged
    # even where the log shows no overflow, since they can come from a stale
    # report.
    die_total = sum(gcell_overflow(values) for values in usage["cells"].values())
    if round(die_total) != log_total:
        print(f"{'FAIL':8s}{key + '_inputs':40s}gcell overflow {die_total:.0f} against {log_total} in the log")
        return 1
    if log_total > 0 and not markers:
        print(f"{'FAIL':8s}{key + '_inputs':40s}no markers for a total overflow of {log_total} in the log")
        return 1

    rows = []
    channel_overflow = 0.0
    channel_markers = []
    for kind, rect in found:
        result = channel_usage(usage, rect)
        inside = [marker for marker in markers if centred_in(rect, *box_centre(marker["box"]))]
        channel_overflow += result["overflow"]
        channel_markers += inside
        rows.append((kind, rect, result, len(inside)))

    ok = channel_overflow == 0 and not channel_markers
    verdict = "PASS" if ok else ("PENDING" if key in pending.project_keys(arguments.pending) else "FAIL")
    print(f"{verdict:8s}{key:40s}{channel_overflow:.0f} tracks of overflow and {len(channel_markers)} markers in"
          f" {len(found)} channels; {log_total} tracks over the whole route")
    # Usage counts the tracks taken by supply straps and obstructions too, so
    # a single layer often reads full; the share is over all routing layers.
    print(f"        {'channel':10s}  {'x (um)':>18s}  {'y (um)':>18s}  {'gcells':>6s}  {'mean':>5s}  {'peak':>5s}"
          f"  {'peak at':>20s}  {'overflow':>8s}  {'markers':>7s}")
    for kind, rect, result, count in rows:
        share, centre = result["peak"] if result["peak"] else (0.0, (0.0, 0.0))
        mean = result["used"] / result["capacity"] if result["capacity"] > 0 else 0.0
        print(f"        {kind:10s}  {rect[0]:8.2f}..{rect[2]:8.2f}  {rect[1]:8.2f}..{rect[3]:8.2f}"
              f"  {result['gcells']:6d}  {100 * mean:4.0f}%  {100 * share:4.0f}%  ({centre[0]:8.2f}, {centre[1]:8.2f})"
              f"  {result['overflow']:8.0f}  {count:7d}")
    for marker in channel_markers[:20]:
        box = marker["box"]
        print(f"        marker {marker['type']} ({box[0]:.2f}, {box[1]:.2f}) - ({box[2]:.2f}, {box[3]:.2f})"
              f" {marker['comment']}")
    return 0 if verdict != "FAIL" else 1


if __name__ == "__main__":
    sys.exit(main())
