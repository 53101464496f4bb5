#!/usr/bin/env python3
# =============================================================================
# scan_shift.py : shift simulation through every scan chain
# =============================================================================
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
import pending  # noqa: E402

SCAN_FLOP = "SDFH"
PASS_THROUGH = {"ASSIGN": ("A", "Y", 0), "BUF": ("A", "Y", 0), "HB": ("A", "Y", 0), "INV": ("A", "Y", 1),
                "DLL": ("D", "Q", 0), "DHL": ("D", "Q", 0)}
SUMMARY = re.compile(r"scan shift chain (\d+) length (\d+) invert (\d+) checked (\d+) mismatches (\d+) "
                     r"unknown (\d+) first_bad (-?\d+)")
DONE = re.compile(r"scan shift done cycles (\d+) chains (\d+) failed (\d+)")


# -----------------------------------------------------------------------------
# Chain tracing
# -----------------------------------------------------------------------------
class Segment:
    """Flops, inverters and latches between a scan input and the next stop."""

    def __init__(self):
        self.flops = 0
        self.inverters = 0
        self.latches = 0


def pass_through(master):
    for prefix, pins in PASS_THROUGH.items():
        if master.startswith(prefix):
            return pins
    return None


class Tracer:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        self.connectivity = netlist.Connectivity(modules[top], modules)
        self.blocks = {}

    def add_block(self, tracer, chains):
        self.blocks[tracer.top] = {index: tracer.trace(index) for index in range(chains)}

    def stops(self, net, depth=0):
        """Scan inputs, block scan inputs and output ports that a net reaches."""
        found = []
        if depth > 64:
            return found
        for inst, pin in self.connectivity.loads.get(net, []):
            if inst == "PORT":
                if pin.startswith("scan_out["):
                    found.append(("PORT", pin, 0, 0))
                continue
            master = self.connectivity.masters[inst]
            if master.startswith(SCAN_FLOP):
                if pin == "SI":
                    found.append(("FLOP", inst, 0, 0))
                continue
            if master in self.blocks:
                match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                if match:
                    found.append(("BLOCK", (inst, int(match.group(1))), 0, 0))
                continue
            pins = pass_through(master)
            if pins and pin == pins[0]:
                onward = self.connectivity.pin_net.get((inst, pins[1]))
                if onward is not None:
                    for kind, name, inverters, latches in self.stops(onward, depth + 1):
                        found.append((kind, name, inverters + pins[2],
                                      latches + (1 if master.startswith(("DLL", "DHL")) else 0)))
        return found

    def trace(self, index):
        """Walk chain index from scan_in to scan_out; returns (segment, end, problem, path)."""
        segment = Segment()
        path = []
        net = f"scan_in[{index}]"
        seen = set()
        while True:
            found = self.stops(net)
            if len(found) != 1:
                return segment, None, f"net {net} reaches {len(found)} scan inputs or outputs", path
            kind, name, inverters, latches = found[0]
            segment.inverters += inverters
            segment.latches += latches
            if kind == "PORT":
                return segment, name, None, path
            if name in seen:
                return segment, None, f"loop at {name}", path
            seen.add(name)
            if kind == "FLOP":
                segment.flops += 1
                path.append(("FLOP", name))
                net = self.connectivity.pin_net.get((name, "QN"))
                if net is None:
                    return segment, None, f"{name}/QN drives no net", path
                continue
            inst, chain = name
            master = self.connectivity.masters[inst]
            inner, end, problem, _ = self.blocks[master][chain]
            if problem or end != f"scan_out[{chain}]":
                return segment, None, f"{inst} chain {chain} is broken inside", path
            segment.flops += inner.flops
            segment.inverters += inner.inverters
            segment.latches += inner.latches
            path.append(("BLOCK", inst, chain))
            net = self.connectivity.pin_net.get((inst, f"scan_out[{chain}]"))
            if net is None:
                return segment, None, f"{inst}/scan_out[{chain}] drives no net", path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", nargs=3, action="append", default=[], metavar=("MODULE", "NETLIST", "CHAINS"),
                        help="hardened block instantiated by the level")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--source", action="append", default=[], help="model or package, read before the netlists")
    parser.add_argument("--harness", action="append", default=[], help="harness file, read after the netlists")
    parser.add_argument("--simulate", required=True, help="simulator command, followed by the file list")
    parser.add_argument("--work", required=True)
    parser.add_argument("--margin", type=int, default=512, help="checked cycles after the longest chain fills")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    waived = pending.project_keys(arguments.pending)
    key = f"{arguments.level}_scan_shift"

    def verdict(ok, detail):
        word = "PASS" if ok else ("PENDING" if key in waived else "FAIL")
        print(f"{word:8s}{key:40s}{detail}")
        return 1 if word == "FAIL" else 0

    # Netlists
    inputs = [arguments.netlist] + [block[1] for block in arguments.block] + arguments.source + arguments.harness
    missing = [path for path in inputs if not os.path.exists(path)]
    if missing:
        return verdict(False, f"missing input {', '.join(missing)}")
    try:
        modules = netlist.read([block[1] for block in arguments.block] + [arguments.netlist])
        if arguments.level not in modules:
            return verdict(False, f"{arguments.netlist} has no module {arguments.level}")
        tracer = Tracer(modules, arguments.level)
        for module, _, chains in arguments.block:
            if module not in modules:
                return verdict(False, f"no module {module} in the block netlists")
            tracer.add_block(Tracer(modules, module), int(chains))
    except (netlist.ParseError, ValueError, IndexError) as error:
        return verdict(False, f"netlist not read: {error}")

    # Chains
    chains = [tracer.trace(index) for index in range(arguments.chains)]
    scan_flops = {name for name, (master, _) in modules[arguments.level].instances.items()
                  if master.startswith(SCAN_FLOP)}
    stops = [stop for _, _, _, path in chains for stop in path]
    chained = {stop[1] for stop in stops if stop[0] == "FLOP"}
    block_chains = {stop[1:] for stop in stops if stop[0] == "BLOCK"}
    expected_block_chains = {(name, index) for name, (master, _) in modules[arguments.level].instances.items()
                             for module, _, count in arguments.block if master == module for index in range(int(count))}
    longest = max(segment.flops for segment, _, _, _ in chains)
    cycles = longest + arguments.margin

    os.makedirs(arguments.work, exist_ok=True)
    netlists = []
    for path in [block[1] for block in arguments.block] + [arguments.netlist]:
        copy = os.path.join(arguments.work, os.path.basename(os.path.dirname(os.path.abspath(path))) + "_"
                            + os.path.basename(path))
        netlist.simulation_copy(path, copy)
        netlists.append(copy)
    file_list = os.path.join(arguments.work, "scan_shift.f")
    with open(file_list, "w") as handle:
        handle.write(f"// Written by checks/scan_shift.py for {arguments.level}\n")
        for path in arguments.source + netlists + arguments.harness:
            handle.write(os.path.abspath(path) + "\n")
        handle.write(f"+cycles={cycles}\n+seed={arguments.seed}\n")
        for index, (segment, _, _, _) in enumerate(chains):
            handle.write(f"+length_{index}={segment.flops} +invert_{index}={(segment.flops + segment.inverters) % 2}\n")

    # Simulation
    log_path = os.path.join(arguments.work, "scan_shift.log")
    status, seconds = netlist.run_simulation(arguments.simulate, file_list, log_path, arguments.timeout)
    results = {}
    done = None
    with open(log_path) as handle:
        for line in handle:
            match = SUMMARY.search(line)
            if match:
                results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
            match = DONE.search(line)
            if match:
                done = [int(value) for value in match.groups()]

    # Report
    problems = []
    for index, (segment, end, problem, _) in enumerate(chains):
        expected_end = f"scan_out[{index}]"
        notes = []
        if problem:
            notes.append(f"trace: {problem}")
        elif end != expected_end:
            notes.append(f"trace ends at {end}")
        result = results.get(index)
        if result is None:
            notes.append("no simulation result")
        else:
            _, _, checked, mismatches, unknowns, first_bad = result
            if checked == 0:
                notes.append("no cycle checked")
            if mismatches or unknowns:
                notes.append(f"{mismatches} mismatches and {unknowns} unknown of {checked} checked, first at "
                             f"cycle {first_bad}")
        inversion = "inverted" if (segment.flops + segment.inverters) % 2 else "true"
        checked_text = f"{result[2]} cycles checked" if result else "not simulated"
        print(f"chain {index:2d}: {segment.flops} flops, {segment.inverters} inverters, {segment.latches} latches, "
              f"{inversion}, {checked_text}: {'; '.join(notes) if notes else 'matches'}")
        if notes:
            problems.append(f"chain {index} " + "; ".join(notes))
    if scan_flops - chained:
        problems.insert(0, f"{len(scan_flops - chained)} scan flops in no chain")
    if len(chained) != sum(1 for stop in stops if stop[0] == "FLOP"):
        problems.insert(0, "a scan flop sits in two chains")
    if block_chains != expected_block_chains:
        problems.insert(0, f"{len(expected_block_chains - block_chains)} block chains left out")
    if status != 0:
        problems.insert(0, f"simulator exit {status}, see {log_path}")
    if done is None:
        problems.insert(0, "simulation did not finish")
    print(f"ran {cycles} shift cycles in {seconds:.0f} s; log {log_path}")
    detail = f"{len(chains)} chains, {min(s.flops for s, _, _, _ in chains)} to {longest} flops, {cycles} cycles"
    if problems:
        detail += "; " + "; ".join(problems[:4])
    return verdict(not problems, detail)


if __name__ == "__main__":
    sys.exit(main())
