#!/usr/bin/env python3
# =============================================================================
# netlist_fault.py : netlist copies with one scan or reset fault
# =============================================================================
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
import scan_shift  # noqa: E402

CUT_NET = "fault_cut_net"
STATEMENT_START = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")


# -----------------------------------------------------------------------------
# Statement editing
# -----------------------------------------------------------------------------
def instance_lines(lines, name):
    """First and last line of the statement that instantiates name."""
    for first, line in enumerate(lines):
        match = STATEMENT_START.match(line)
        if match and netlist.strip_escape(match.group(2)) == name:
            last = first
            while not lines[last].rstrip().endswith(";"):
                last += 1
            return first, last
    raise SystemExit(f"no instance {name}")


def pin_connection(text, pin):
    match = re.search(r"\.%s\(\s*([^()]*?)\s*\)" % re.escape(pin), text)
    if not match:
        raise SystemExit(f"no pin {pin} in: {text[:120]}")
    return match


def reconnect(lines, name, pin, expression):
    first, last = instance_lines(lines, name)
    text = "".join(lines[first:last + 1])
    match = pin_connection(text, pin)
    old = match.group(1)
    text = text[:match.start(1)] + expression + text[match.end(1):]
    lines[first:last + 1] = [text]
    return old


def connection(lines, name, pin):
    first, last = instance_lines(lines, name)
    return pin_connection("".join(lines[first:last + 1]), pin).group(1)


# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------
def swap_scan_inputs(arguments, lines):
    """Swaps the scan inputs of the own flops at the middle position of two chains."""
    modules = netlist.read([block[1] for block in arguments.block] + [arguments.netlist])
    tracer = scan_shift.Tracer(modules, arguments.level)
    for module, _, chains in arguments.block:
        tracer.add_block(scan_shift.Tracer(modules, module), int(chains))
    picked = []
    for chain in arguments.chains:
        flops = [stop[1] for stop in tracer.trace(chain)[3] if stop[0] == "FLOP"]
        if not flops:
            raise SystemExit(f"chain {chain} has no flop of {arguments.level}")
        picked.append(flops)
    position = min(len(flops) for flops in picked) // 2
    first, second = (flops[position] for flops in picked)
    first_input = connection(lines, first, "SI")
    second_input = connection(lines, second, "SI")
    reconnect(lines, first, "SI", second_input)
    reconnect(lines, second, "SI", first_input)
    return f"swapped the scan inputs of {first} (chain {arguments.chains[0]}) and {second} " \
           f"(chain {arguments.chains[1]}), flop {position + 1} of each"


def cut_data(arguments, lines):
    """Ties the data input of one flop to an undriven net."""
    pattern = re.compile(arguments.flop)
    for line in lines:
        match = STATEMENT_START.match(line)
        if match and match.group(1).startswith(("SDF", "DFF")) and pattern.search(netlist.strip_escape(match.group(2))):
            name = netlist.strip_escape(match.group(2))
            break
    else:
        raise SystemExit(f"no flop matches {arguments.flop}")
    first, _ = instance_lines(lines, name)
    old = reconnect(lines, name, "D", CUT_NET)
    lines.insert(first, f" wire {CUT_NET};\n")
    return f"tied D of {name} to the undriven net {CUT_NET} (was {old})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["swap-scan-inputs", "cut-data"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--level", help="module of the netlist, for swap-scan-inputs")
    parser.add_argument("--block", nargs=3, action="append", default=[], metavar=("MODULE", "NETLIST", "CHAINS"))
    parser.add_argument("--chains", type=int, nargs=2, default=[3, 11])
    parser.add_argument("--flop", help="regular expression of the flop name, for cut-data")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        lines = handle.readlines()
    if arguments.fault == "swap-scan-inputs":
        done = swap_scan_inputs(arguments, lines)
    else:
        done = cut_data(arguments, lines)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write(f"// Fault copy written by checks/netlist_fault.py: {done}\n")
        handle.writelines(lines)
    print(done)
    return 0


if __name__ == "__main__":
    sys.exit(main())
