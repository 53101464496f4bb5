#!/usr/bin/env python3
# =============================================================================
# layout_faults.py : bad inputs for the layout checks
# =============================================================================
import argparse
import re
import sys


# -----------------------------------------------------------------------------
# Routed DEF with one macro net unrouted
# -----------------------------------------------------------------------------
def unroute(source, target, instance_pattern):
    pattern = re.compile(instance_pattern)
    section = None
    cut = None
    dropping = False
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            words = line.split()
            if words and words[0] in ("NETS", "END"):
                section = words[0] if words[0] == "NETS" else None
            if section == "NETS" and cut is None and words[:1] == ["-"] and pattern.search(line) \
                    and not line.rstrip().endswith(";"):
                cut = words[1]
                writer.write(line)
                dropping = True
                continue
            if dropping:
                if line.rstrip().endswith(";"):
                    writer.write("      ;\n")
                    dropping = False
                continue
            writer.write(line)
    if cut is None:
        sys.exit(f"{source}: no routed net on a macro pin")
    print(f"removed the wiring of net {cut}")


# -----------------------------------------------------------------------------
# Stage DEF with extra hold cells
# -----------------------------------------------------------------------------
def add_hold_cells(source, target, count, master):
    added = False
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            writer.write(line)
            if not added and line.startswith("COMPONENTS "):
                for index in range(count):
                    writer.write(f"    - hold{900000 + index} {master} + PLACED ( 0 0 ) N ;\n")
                added = True
    if not added:
        sys.exit(f"{source}: no COMPONENTS section")
    print(f"added {count} {master} cells")


# -----------------------------------------------------------------------------
# Congestion report with one marker more
# -----------------------------------------------------------------------------
def add_marker(source, target, x, y):
    with open(source) as reader, open(target, "w") as writer:
        writer.write(reader.read())
        writer.write("violation type: Horizontal congestion\n")
        writer.write("\tsrcs: net:injected\n")
        writer.write("\tcomment: capacity:10 usage:11 congestion:1\n")
        writer.write(f"\tbbox = ({x:.4f}, {y:.4f}) - ({x + 0.57:.4f}, {y + 0.57:.4f}) on Layer -\n")
    print(f"added a marker at ({x}, {y})")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("unroute")
    command.add_argument("source")
    command.add_argument("target")
    command.add_argument("--instance", default=r"u_macro ")
    command = commands.add_parser("hold")
    command.add_argument("source")
    command.add_argument("target")
    command.add_argument("--count", type=int, required=True)
    command.add_argument("--master", default="HB1xp67_ASAP7_75t_R")
    command = commands.add_parser("marker")
    command.add_argument("source")
    command.add_argument("target")
    command.add_argument("x", type=float)
    command.add_argument("y", type=float)
    arguments = parser.parse_args()

    if arguments.command == "unroute":
        unroute(arguments.source, arguments.target, arguments.instance)
    elif arguments.command == "hold":
        add_hold_cells(arguments.source, arguments.target, arguments.count, arguments.master)
    else:
        add_marker(arguments.source, arguments.target, arguments.x, arguments.y)
    return 0


if __name__ == "__main__":
    sys.exit(main())
