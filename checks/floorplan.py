#!/usr/bin/env python3
# =============================================================================
# floorplan.py : placed design against floorplan and scan targets
# =============================================================================
import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import defread  # noqa: E402
import pending  # noqa: E402

RULE_BANK = "fakeram_256x128"
NODE_BANK = "fakeram7_128x64"
ACTION_BANK = "fakeram7_2048x39"
PARTITION = "pcl_search"

SKIP_MASTERS = ("FILLER", "DECAP", "TAPCELL")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


# -----------------------------------------------------------------------------
# Result collection
# -----------------------------------------------------------------------------
class Report:
    def __init__(self, level, waived):
        self.level = level
        self.waived = waived
        self.failed = 0

    def item(self, name, ok, detail):
        key = f"{self.level}_{name}"
        if ok:
            verdict = "PASS"
        elif key in self.waived:
            verdict = "PENDING"
        else:
            verdict = "FAIL"
            self.failed += 1
        print(f"{verdict:8s}{key:40s}{detail}")


def um(design, value):
    return value / design["units"]


def macro_box(design, lef, name):
    component = design["components"][name]
    width, height = lef[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = um(design, component["x"])
    y = um(design, component["y"])
    return (x, y, x + width, y + height)


def pin_side(design, pin):
    xmin, ymin, xmax, ymax = (um(design, v) for v in design["die"])
    x = um(design, pin["x"])
    y = um(design, pin["y"])
    distances = {"west": abs(x - xmin), "east": abs(xmax - x), "south": abs(y - ymin), "north": abs(ymax - y)}
    return min(distances, key=distances.get), x, y


def core_area(design):
    if not design["rows"]:
        raise defread.ParseError("no ROW statements: the core area is unknown")
    xs = []
    ys = []
    for row in design["rows"]:
        x = int(row[3])
        y = int(row[4])
        count_x = int(row[7])
        step_x = int(row[11])
        xs += [x, x + count_x * step_x]
        ys += [y]
    row_height = sorted(set(ys))
    pitch = row_height[1] - row_height[0] if len(row_height) > 1 else 270
    width = um(design, max(xs) - min(xs))
    height = um(design, max(ys) + pitch - min(ys))
    return width * height


# -----------------------------------------------------------------------------
# Common items
# -----------------------------------------------------------------------------
def check_cells(report, design, lef, max_slvt_pct, util_range):
    std_area = 0.0
    macro_area = 0.0
    cells = 0
    slvt = 0
    unplaced = 0
    for name, component in design["components"].items():
        master = component["master"]
        if master not in lef:
            raise defread.ParseError(f"no LEF for master {master}")
        if component["status"] is None:
            unplaced += 1
        width, height = lef[master]["size"]
        if lef[master]["class"] and lef[master]["class"].startswith("BLOCK"):
            macro_area += width * height
            continue
        if master.startswith(("FILLER", "DECAP")):
            continue
        std_area += width * height
        if master.startswith("TAPCELL"):
            continue
        cells += 1
        if master.endswith("_SL"):
            slvt += 1
    report.item("placed", unplaced == 0, f"{unplaced} unplaced instances")
    share = 100.0 * slvt / cells if cells else 100.0
    report.item("slvt_share", share <= max_slvt_pct, f"{share:.1f}% SLVT of {cells} cells (limit {max_slvt_pct}%)")
    if util_range:
        core = core_area(design)
        utilization = 100.0 * (std_area + macro_area) / core
        low, high = util_range
        report.item("utilization", low <= utilization <= high,
                    f"{utilization:.1f}% (cells {std_area:.0f} + macros {macro_area:.0f} um2 over core {core:.0f} um2;"
                    f" target {low}..{high}%)")


def check_pin_layers(report, design, top_layer):
    limit = LAYER_ORDER.index(top_layer)
    above = [name for name, pin in design["pins"].items()
             if pin["use"] not in ("POWER", "GROUND") and pin["layer"] in LAYER_ORDER
             and LAYER_ORDER.index(pin["layer"]) > limit]
    missing = [name for name, pin in design["pins"].items() if pin["x"] is None]
    report.item("pin_layers", not above, f"{len(above)} signal pins above {top_layer}")
    report.item("pins_placed", not missing, f"{len(missing)} pins without a place {missing[:3]}")


def check_settings(report, settings, key, expected):
    found = None
    for path in settings:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*(?:export\s+)?(?:set\s+(?:::)?)?" + key + r"\s*(?:\?|:)?=?\s*(\S+)", line)
                if match:
                    found = match.group(1).strip('"')
    report.item(f"setting_{key.lower()}", found == expected, f"{key} = {found} (expected {expected})")


# -----------------------------------------------------------------------------
# Partition
# -----------------------------------------------------------------------------
def check_partition(report, design, lef):
    rule = sorted((macro_box(design, lef, n), design["components"][n]["orient"], n)
                  for n, c in design["components"].items() if c["master"] == RULE_BANK)
    node = sorted((macro_box(design, lef, n), design["components"][n]["orient"], n)
                  for n, c in design["components"].items() if c["master"] == NODE_BANK)
    report.item("rule_banks", len(rule) == 24, f"{len(rule)} rule banks (24 at eight lanes)")
    report.item("node_banks", len(node) == 8, f"{len(node)} node banks")

    columns = {}
    for box, orient, name in rule + node:
        columns.setdefault(round(box[0], 2), []).append((box, orient, name))
    order = sorted(columns)
    kinds = []
    for x in order:
        members = columns[x]
        masters = {design["components"][m[2]]["master"] for m in members}
        orients = {m[1] for m in members}
        kinds.append(("node" if NODE_BANK in masters else "rule", orients, members))
    layout = " ".join(f"{k[0]}:{'/'.join(sorted(k[1]))}" for k in kinds)
    expected = ["rule", "rule", "rule", "rule", "node", "rule", "rule", "rule", "rule"]
    report.item("macro_columns", [k[0] for k in kinds] == expected, layout)

    want = ["FN", "N", "FN", "N", "FN", "FN", "N", "FN", "N"]
    got = ["/".join(sorted(k[1])) for k in kinds]
    report.item("macro_orientation", got == want, f"columns west to east {got}, expected {want}")

    stacked = all(len(k[2]) == (8 if k[0] == "node" else 3) for k in kinds)
    report.item("column_stacks", stacked, "three rule banks per lane column, eight node banks in the tree column")

    gaps = []
    for left, right in zip(kinds, kinds[1:]):
        gaps.append(round(right[2][0][0][0] - left[2][0][0][2], 2))
    expected_gaps = [20.0, 2.0, 20.0, 2.0, 30.0, 20.0, 2.0, 20.0]
    close = len(gaps) == len(expected_gaps) and all(abs(g - e) <= 0.5 for g, e in zip(gaps, expected_gaps))
    report.item("channel_widths", close, f"gaps west to east {gaps} um, plan {expected_gaps}")

    keepout = []
    back_to_back = [(left[2][0][0][2], right[2][0][0][0]) for left, right in zip(kinds, kinds[1:])
                    if right[2][0][0][0] - left[2][0][0][2] < 5.0]
    for name, component in design["components"].items():
        master = component["master"]
        if master.startswith(SKIP_MASTERS) or lef[master]["class"].startswith("BLOCK"):
            continue
        if component["x"] is None:
            continue
        x = um(design, component["x"])
        for low, high in back_to_back:
            if low <= x < high:
                keepout.append(name)
    report.item("keepouts", not keepout, f"{len(keepout)} cells in back-to-back macro gaps")

    sides = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or pin["x"] is None:
            continue
        sides[defread.unescape(name)] = pin_side(design, pin)
    wrong = [n for n, s in sides.items() if n.startswith("west_") and s[0] != "west"]
    wrong += [n for n, s in sides.items() if n.startswith("east_") and s[0] != "east"]
    report.item("pin_sides", not wrong, f"{len(wrong)} bus pins off their edge {wrong[:3]}")

    xmin, _, xmax, _ = (um(design, v) for v in design["die"])
    clock = sides.get("core_clk")
    clock_ok = clock is not None and clock[0] == "south" and abs(clock[1] - (xmin + xmax) / 2) <= 10.0
    report.item("clock_pin", clock_ok, f"core_clk at {clock}")

    misaligned = []
    for name, side in sides.items():
        if not name.startswith("west_"):
            continue
        partner = "east_" + name[len("west_"):]
        if partner in sides and abs(sides[partner][2] - side[2]) > 0.05:
            misaligned.append(name)
    report.item("pin_heights", not misaligned, f"{len(misaligned)} west pins not level with their east partner {misaligned[:3]}")


# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------
def check_top(report, design, lef):
    xmin, ymin, xmax, ymax = (um(design, v) for v in design["die"])
    ratio = (xmax - xmin) / (ymax - ymin)
    report.item("outline_ratio", 4.75 <= ratio <= 5.25, f"{xmax - xmin:.1f} x {ymax - ymin:.1f} um, ratio {ratio:.2f} (5:1)")

    parts = sorted((macro_box(design, lef, n), c["orient"], n)
                   for n, c in design["components"].items() if c["master"] == PARTITION)
    report.item("partitions", len(parts) == 4, f"{len(parts)} partitions")
    one_row = len({round(p[0][1], 2) for p in parts}) == 1
    report.item("partition_row", one_row, "partitions share one row")
    report.item("partition_orientation", all(p[1] == "N" for p in parts), f"{[p[1] for p in parts]}")
    channels = [round(b[0][0] - a[0][2], 2) for a, b in zip(parts, parts[1:])]
    report.item("partition_channels", bool(channels) and all(0 < c <= 10.0 for c in channels), f"{channels} um (at most 10)")

    actions = sorted((macro_box(design, lef, n), c["orient"], n)
                     for n, c in design["components"].items() if c["master"] == ACTION_BANK)
    east_edge = parts[-1][0][2] if parts else xmax
    east = all(a[0][0] >= east_edge for a in actions)
    report.item("action_banks", len(actions) == 4 and east, f"{len(actions)} action banks east of the partitions")
    report.item("action_orientation", [a[1] for a in actions] == ["FN", "N", "FN", "N"], f"{[a[1] for a in actions]}")

    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or pin["x"] is None:
            continue
        plain = defread.unescape(name)
        side, x, y = pin_side(design, pin)
        if plain.startswith("key_") and side != "west":
            wrong.append(plain)
        elif plain.startswith("res_") and side != "east":
            wrong.append(plain)
        elif plain.startswith(("ahb_", "scan_in", "scan_en", "test_mode", "fabric_clk", "core_rst_n", "fabric_rst_n")):
            if side != "south" or x - xmin > 100.0:
                wrong.append(plain)
        elif plain == "scan_out[16]" and (side != "south" or x - xmin > 100.0):
            wrong.append(plain)
        elif plain.startswith("scan_out") and plain != "scan_out[16]" and (side != "south" or xmax - x > 110.0):
            wrong.append(plain)
        elif plain == "core_clk" and (side != "south" or abs(x - (xmin + xmax) / 2) > 10.0):
            wrong.append(plain)
    report.item("pin_sides", not wrong, f"{len(wrong)} pins off their place {wrong[:3]}")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["pcl_search", "anshan_pcl"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--settings", action="append", default=[])
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    lef_files = []
    for pattern in arguments.lef:
        found = glob.glob(os.path.expandvars(pattern))
        if not found:
            print(f"FAIL    {arguments.level}_inputs: no LEF matches {pattern}")
            return 1
        lef_files += found
    if not os.path.exists(arguments.def_file):
        print(f"FAIL    {arguments.level}_inputs: {arguments.def_file} is missing")
        return 1

    report = Report(arguments.level, pending.project_keys(arguments.pending))
    try:
        lef = defread.read_lef(lef_files)
        design = defread.read_def(arguments.def_file)
        if arguments.level == "pcl_search":
            check_cells(report, design, lef, 28.0, (60.0, 64.0))
            check_pin_layers(report, design, "M6")
            check_partition(report, design, lef)
            for path in arguments.settings:
                check_settings(report, [path], "MAX_ROUTING_LAYER", "M6")
        else:
            check_cells(report, design, lef, 28.0, None)
            check_pin_layers(report, design, "M7")
            check_top(report, design, lef)
            for path in arguments.settings:
                check_settings(report, [path], "MAX_ROUTING_LAYER", "M7")
    except (defread.ParseError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL    {arguments.level}_parse: {error}")
        return 1

    print(f"{arguments.level}: {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
