#!/usr/bin/env python3
# =============================================================================
# clock_tree.py : clock latency and skew reports against a limit
# =============================================================================
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pending  # noqa: E402

HEADER_FIELDS = ("level", "mode", "corner", "database", "parasitics", "clock_tree")
SINK_KINDS = ("registers", "macros", "clock_gates", "partitions")
NUMBER = r"[-+]?\d+(?:\.\d+)?"

CLOCK_LINE = re.compile(rf"clock (\S+) period ({NUMBER}) source_fanout (\d+)$")
SINK_LINE = re.compile(rf"sinks (\S+) (\w+) count (\d+)(?: min ({NUMBER}) mean ({NUMBER}) max ({NUMBER}) skew ({NUMBER}))?$")
PORT_LINE = re.compile(
    rf"port_registers (\S+) count (\d+)(?: mean ({NUMBER}) earliest ({NUMBER}) latest ({NUMBER}) worst (\S+))?$")


class ReportError(Exception):
    pass


# -----------------------------------------------------------------------------
# Report reader
# -----------------------------------------------------------------------------
def read_report(path):
    header = {}
    clocks = {}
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
            words = line.split(None, 1)
            if words[0] in HEADER_FIELDS and len(words) == 2:
                header[words[0]] = words[1]
                continue
            match = CLOCK_LINE.match(line)
            if match:
                clocks[match.group(1)] = {"period": float(match.group(2)), "fanout": int(match.group(3)),
                                          "sinks": {}, "ports": None}
                continue
            match = SINK_LINE.match(line)
            if match and match.group(1) in clocks and match.group(2) in SINK_KINDS:
                figures = None
                if match.group(4) is not None:
                    figures = {name: float(match.group(index))
                               for index, name in ((4, "min"), (5, "mean"), (6, "max"), (7, "skew"))}
                clocks[match.group(1)]["sinks"][match.group(2)] = (int(match.group(3)), figures)
                continue
            match = PORT_LINE.match(line)
            if match and match.group(1) in clocks:
                ports = {"count": int(match.group(2))}
                if match.group(3) is not None:
                    ports.update(mean=float(match.group(3)), earliest=float(match.group(4)),
                                 latest=float(match.group(5)), worst=match.group(6))
                clocks[match.group(1)]["ports"] = ports
                continue
            raise ReportError(f"{path}:{number}: line not understood: {line}")
    missing = [field for field in HEADER_FIELDS if field not in header]
    if missing:
        raise ReportError(f"{path}: no {', '.join(missing)} line")
    if not ended:
        raise ReportError(f"{path}: no end line, the report is cut short")
    if not clocks:
        raise ReportError(f"{path}: no clock")
    return header, clocks


def spread(figures):
    return f"{figures['min']:.1f} / {figures['mean']:.1f} / {figures['max']:.1f} ps"


# -----------------------------------------------------------------------------
# Judgement
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", action="append", required=True, help="one report per mode and corner")
    parser.add_argument("--max-skew-ps", type=float, required=True, help="largest register skew of a clock")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    waived = pending.project_keys(arguments.pending)
    failed = 0

    def item(name, ok, detail):
        nonlocal failed
        key = f"{arguments.level}_{name}"
        verdict = "PASS" if ok else ("PENDING" if key in waived else "FAIL")
        if verdict == "FAIL":
            failed += 1
        print(f"{verdict:8s}{key:40s}{detail}")

    for path in arguments.report:
        try:
            header, clocks = read_report(path)
        except (OSError, ReportError) as error:
            item("clock_insertion", False, str(error))
            continue
        if header["level"] != arguments.level:
            item("clock_insertion", False, f"{path}: report of {header['level']}")
            continue
        scene = f"{header['mode']} {header['corner']}"
        if header["parasitics"].startswith("estimated"):
            scene += " (estimated parasitics)"
        if header["clock_tree"] != "yes":
            item("clock_insertion", False, f"{scene}: no clock tree in {header['database']}")
            continue

        for clock, data in sorted(clocks.items()):
            count, registers = data["sinks"].get("registers", (0, None))
            if registers is None:
                item("clock_insertion", False, f"{scene} {clock}: reaches no register")
                continue
            detail = f"{scene} {clock} registers {count}: {spread(registers)}"
            for kind in ("macros", "partitions"):
                kind_count, figures = data["sinks"].get(kind, (0, None))
                if figures is not None:
                    detail += f", {kind} {kind_count}: {spread(figures)}"
            item("clock_insertion", True, detail)

            limit = arguments.max_skew_ps
            item("clock_skew", registers["skew"] <= limit,
                 f"{scene} {clock} register skew {registers['skew']:.1f} ps, limit {limit:.1f} ps")
            ports = data["ports"]
            if ports is None:
                item("clock_skew", False, f"{scene} {clock}: no port_registers line")
            elif ports["count"] == 0:
                item("clock_skew", True, f"{scene} {clock} no register on a port path")
            else:
                item("clock_skew", True,
                     f"{scene} {clock} port registers {ports['count']}: {ports['earliest']:+.1f} to "
                     f"{ports['latest']:+.1f} ps from the mean {ports['mean']:.1f} ps (figures only)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
