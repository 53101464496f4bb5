#!/usr/bin/env python3
# =============================================================================
# equivalence_job.py : netlist copy and job file for eqcheck
# =============================================================================
import argparse
import os
import re
import shutil
import sys


# -----------------------------------------------------------------------------
# Netlist copy
# -----------------------------------------------------------------------------
def remove_port(text, top, name):
    start = re.search(r"^\s*module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        raise ValueError(f"no module {top}")
    end = text.find("endmodule", start.start())
    header_end = text.index(");", start.start())
    header, body = text[start.start():header_end], text[header_end:end]
    header, count = re.subn(r",\s*\b%s\b(?=\s*[,)]|\s*$)" % re.escape(name), "", header)
    if count == 0:
        header, count = re.subn(r"\(\s*\b%s\b\s*,\s*" % re.escape(name), "(", header)
    if count != 1:
        raise ValueError(f"port {name} not found once in the header of {top}")
    body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(name),
                          r"\1wire\2%s;" % name, body, count=1, flags=re.M)
    if count != 1:
        raise ValueError(f"no output declaration of {name} in {top}")
    return text[:start.start()] + header + body + text[end:]


# A black box input that the RTL ties low is tied low in the copy as well.
def tie_box_input(text, module, pin, width):
    instance = re.compile(r"^(\s*%s\s+\S+\s*\()(.*?)(\);)" % re.escape(module), re.M | re.S)
    connection = re.compile(r"\.%s\s*\((?:[^()]|\{[^}]*\})*\)" % re.escape(pin))
    tied = 0

    def replace(match):
        nonlocal tied
        pins, count = connection.subn(f".{pin}({width}'b0)", match.group(2))
        if count != 1:
            raise ValueError(f"an instance of {module} has no single {pin} connection")
        tied += 1
        return match.group(1) + pins + match.group(3)

    text = instance.sub(replace, text)
    if tied == 0:
        raise ValueError(f"no instance of {module}")
    return text, tied


# laypnr names a copy of a clock gate clone_N_ followed by the original's
# name with its dots and brackets turned into underscores. eqcheck pairs no
# such copy (cloned_gates: allow did not help), so each copy is folded back
# into its original. A copy is folded only when its clock, enable and test
# pins come through buffers and inverters of the same parity from the same
# nets as the original's. Otherwise the copy is refused.
CELL = re.compile(r"^\s*(\S+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
COPY = re.compile(r"^clone_\d+_(.+)$")


def flat_name(name):
    return re.sub(r"[.\[\]]", "_", name.lstrip("\\").strip())


def merge_gate_copies(text, gate_prefix, buffer_prefixes, inverter_prefixes):
    cells = []
    drivers = {}
    for match in CELL.finditer(text):
        kind, name = match.group(1), match.group(2).strip()
        pins = dict(PIN.findall(match.group(3)))
        cells.append((kind, name, pins, match.group(0)))
        if kind.startswith(buffer_prefixes) or kind.startswith(inverter_prefixes):
            drivers[pins.get("Y")] = (kind.startswith(inverter_prefixes), pins.get("A"))

    def source(net):
        inverted, seen = False, set()
        while net in drivers and net not in seen:
            seen.add(net)
            flip, net = drivers[net]
            inverted ^= flip
        return net, inverted

    originals = {flat_name(name): pins for kind, name, pins, _ in cells
                 if kind.startswith(gate_prefix) and not COPY.match(name)}
    renamed = {}
    for kind, name, pins, source_text in cells:
        match = COPY.match(name)
        if not kind.startswith(gate_prefix) or not match:
            continue
        original = originals.get(match.group(1))
        if original is None:
            raise ValueError(f"{name}: no original clock gate")
        for pin in ("CLK", "ENA", "SE"):
            if source(pins[pin]) != source(original[pin]):
                raise ValueError(f"{name}: pin {pin} is not driven like its original's")
        if not re.fullmatch(r"[A-Za-z_]\w*", pins["GCLK"]):
            raise ValueError(f"{name}: output net {pins['GCLK']} is not a plain name")
        renamed[pins["GCLK"]] = original["GCLK"]
        text = text.replace(source_text, "", 1)

    def reconnect(match):
        return f".{match.group(1)}({renamed.get(match.group(2), match.group(2))})"

    text = re.sub(r"\.(\w+)\(([A-Za-z_]\w*)\)", reconnect, text)
    return text, len(renamed)


# laypnr writes the path of a kept module with slashes (u_west_reset/count[0])
# where the reference has dots, and eqcheck then pairs none of its registers.
def dotted_paths(text):
    names = set(re.findall(r"\\(\S+)", text))
    for name in names:
        if "/" in name and name.replace("/", ".") in names:
            raise ValueError(f"{name}: the dotted name is taken")
    return re.sub(r"\\(\S+)", lambda match: "\\" + match.group(1).replace("/", "."), text)


def copy_netlist(arguments):
    with open(arguments.netlist) as handle:
        text = handle.read()
    for name in arguments.remove_port:
        text = remove_port(text, arguments.top, name)
    text = dotted_paths(text)
    if arguments.merge_gate_copies:
        text, count = merge_gate_copies(text, arguments.merge_gate_copies, ("BUF", "HB"), ("INV",))
        print(f"{count} clock gate copies folded into their originals")
    for item in arguments.tie_low:
        module, pin, width = item.split(":")
        text, count = tie_box_input(text, module, pin, int(width))
        print(f"{module}.{pin}: tied low at {count} instances")
    with open(arguments.out, "w") as handle:
        handle.write(text)


# -----------------------------------------------------------------------------
# Stage hints
# -----------------------------------------------------------------------------
# Synthesis of a level with a hardened block writes its stages with instances
# of the block but no module for it, and eqcheck then reads none of them
# ("defined nowhere"). Each stage netlist of the copy gets the black-box
# modules of the reference appended, so that the stages and both designs see
# the same boxes.
MODULE = re.compile(r"^\s*(?:\(\*[^)]*\*\)\s*)?module\b.*?^\s*endmodule\b", re.M | re.S)


def copy_stages(arguments):
    with open(arguments.boxes) as handle:
        boxes = "\n".join(match.group(0).strip() for match in MODULE.finditer(handle.read()))
    shutil.copytree(arguments.stages, arguments.out)
    count = 0
    for folder, _, files in os.walk(arguments.out):
        for name in files:
            path = os.path.join(folder, name)
            if boxes and name.endswith(".v"):
                with open(path, "a") as handle:
                    handle.write("\n" + boxes + "\n")
                count += 1
            elif boxes and name.endswith(".gz"):
                raise ValueError(f"{path}: packed stage, the black boxes cannot be added")
    print(f"{count} stage netlists given the black-box modules")


# -----------------------------------------------------------------------------
# Fault case
# -----------------------------------------------------------------------------
# The first AND gate of the given kind whose output reaches a macro pin
# through buffers alone becomes the OR gate of the same size. A fault on a
# register's data input can end as no answer, because the search for each
# register's polarity then fails, while a macro pin is compared directly.
# With --ports an output port of the top counts as such a pin, since the top
# has no AND gate in front of its boxes.
def change_gate(arguments):
    with open(arguments.netlist) as handle:
        text = handle.read()
    cells = [(match.group(1), match.group(2).strip(), dict(PIN.findall(match.group(3))), match.start(1))
             for match in CELL.finditer(text)]
    macro_nets = set()
    if arguments.ports:
        for match in re.finditer(r"^\s*output\s+(\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text, re.M):
            if match.group(1):
                low, high = sorted((int(match.group(2)), int(match.group(3))))
                macro_nets.update(f"{match.group(4)}[{bit}]" for bit in range(low, high + 1))
            else:
                macro_nets.add(match.group(4))
    loads = {}
    for kind, name, pins, _ in cells:
        if kind.startswith(arguments.macro_prefix):
            for net in pins.values():
                macro_nets.update(part for part in re.split(r"[{},\s]+", net) if part)
        elif kind.startswith(("BUF", "HB")):
            loads.setdefault(pins.get("A"), []).append(pins.get("Y"))

    def reaches_macro(net):
        front = [net]
        while front:
            net = front.pop()
            if net in macro_nets:
                return True
            front.extend(loads.get(net, []))
        return False

    gate = "AND" + arguments.inputs + "x"
    for kind, name, pins, start in cells:
        if kind.startswith(gate) and reaches_macro(pins.get("Y")):
            changed = "OR" + kind[len("AND"):]
            text = text[:start] + changed + text[start + len(kind):]
            with open(arguments.out, "w") as handle:
                handle.write(text)
            print(f"{name}: {kind} changed to {changed}")
            return
    raise ValueError(f"no {gate} gate drives a macro pin{' or port' if arguments.ports else ''}")


# -----------------------------------------------------------------------------
# Job file
# -----------------------------------------------------------------------------
def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


# The kit's flops keep the complement of D as their state, so paired
# registers may have either polarity, which eqcheck allows only with plain
# controls. The control rule is off because every scan flop reads its
# neighbour on SI, a reader that the RTL lacks, and because the top has two
# clocks. Crossings are left to the sign-off run.
#
# Registers are paired one to one (mode strict) unless --free is given. Then
# the job asks for mode replace, which claims that every power-up state of the
# netlist acts as some power-up state of the RTL under all inputs, resets
# included. The top takes this because in strict mode it gave no answer, with
# some 26,000 registers unpaired, also with its resets held off. Strict mode
# pairs them by random runs there, and those stay inside the top's reset
# stretch.
def write_job(arguments):
    constants = ", ".join(item.replace("=", ": ") for item in arguments.constant)
    lines = [
        "input_paths:",
        f"  - ['{arguments.reference}', '{arguments.reference}.boxes']",
        f"  - ['{arguments.netlist}', '{arguments.reference}.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(arguments.liberty)}",
        f"clock: {quoted(arguments.clock)}",
        "golden_x: free",
        "coarse_cells: true",
        "mode: replace" if arguments.free else "polarity: either",
        "controls: plain",
        "control_rule: off",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
        "report_json: 'report.json'",
        "log_file: 'detail.log'",
    ]
    if constants:
        lines.append(f"constants: {{{constants}}}")
    if arguments.hints:
        lines.append(f"hints: {quoted(arguments.hints)}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    netlist = commands.add_parser("netlist")
    netlist.add_argument("--top", required=True)
    netlist.add_argument("--netlist", required=True)
    netlist.add_argument("--out", required=True)
    netlist.add_argument("--remove-port", action="append", default=[])
    netlist.add_argument("--tie-low", action="append", default=[], help="MODULE:PIN:WIDTH")
    netlist.add_argument("--merge-gate-copies", metavar="CELL_PREFIX")

    fault = commands.add_parser("fault")
    fault.add_argument("--netlist", required=True)
    fault.add_argument("--out", required=True)
    fault.add_argument("--inputs", default="3", help="inputs of the AND gate")
    fault.add_argument("--macro-prefix", default="fakeram")
    fault.add_argument("--ports", action="store_true", help="output ports count as macro pins")

    stages = commands.add_parser("stages")
    stages.add_argument("--stages", required=True)
    stages.add_argument("--boxes", required=True)
    stages.add_argument("--out", required=True)

    job = commands.add_parser("job")
    job.add_argument("--top", required=True)
    job.add_argument("--reference", required=True)
    job.add_argument("--netlist", required=True)
    job.add_argument("--liberty", action="append", required=True)
    job.add_argument("--clock", action="append", required=True)
    job.add_argument("--constant", action="append", default=[], help="PORT=VALUE")
    job.add_argument("--hints", action="append", default=[])
    job.add_argument("--free", action="store_true", help="registers free, mode replace")
    job.add_argument("--threads", type=int, default=3)
    job.add_argument("--wall", type=int, default=600)
    job.add_argument("--out", required=True)

    arguments = parser.parse_args()
    try:
        if arguments.command == "netlist":
            copy_netlist(arguments)
        elif arguments.command == "fault":
            change_gate(arguments)
        elif arguments.command == "stages":
            copy_stages(arguments)
        else:
            write_job(arguments)
    except (OSError, ValueError) as error:
        print(f"equivalence_job.py: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
