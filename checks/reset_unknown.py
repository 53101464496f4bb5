#!/usr/bin/env python3
# =============================================================================
# reset_unknown.py : four-state reset simulation of the control outputs
# =============================================================================
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
import pending  # noqa: E402

WATCH = re.compile(r"reset unknown output (\S+) from (\d+) samples (\d+) unknown (\d+) last_unknown (-?\d+) "
                   r"four_state (\d)")
DONE = re.compile(r"reset unknown done held_ns ([\d.]+) run_cycles (\d+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--key", help="key name when it is not LEVEL_reset_unknown")
    parser.add_argument("--netlist", action="append", default=[], help="gate-level netlist, blocks first")
    parser.add_argument("--design", help="design file whose RTL is simulated instead of a netlist")
    parser.add_argument("--source", action="append", default=[], help="model or package, read before the design")
    parser.add_argument("--harness", action="append", default=[], help="harness file, read after the design")
    parser.add_argument("--outputs", required=True, help="comma-separated control outputs that must be watched")
    parser.add_argument("--simulate", required=True, help="simulator command, followed by the file list")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    waived = pending.project_keys(arguments.pending)
    key = arguments.key or f"{arguments.level}_reset_unknown"

    def verdict(ok, detail):
        word = "PASS" if ok else ("PENDING" if key in waived else "FAIL")
        print(f"{word:8s}{key:40s}{detail}")
        return 1 if word == "FAIL" else 0

    # Inputs
    design_files = []
    if arguments.design:
        try:
            with open(arguments.design) as handle:
                design_files = json.load(handle)["files"]
        except (OSError, ValueError, KeyError) as error:
            return verdict(False, f"design file not read: {error}")
    if bool(design_files) == bool(arguments.netlist):
        return verdict(False, "give either netlists or a design file")
    missing = [path for path in arguments.netlist + design_files + arguments.source + arguments.harness
               if not os.path.exists(path)]
    if missing:
        return verdict(False, f"missing input {', '.join(missing)}")

    os.makedirs(arguments.work, exist_ok=True)
    copies = []
    for path in arguments.netlist:
        copy = os.path.join(arguments.work, os.path.basename(os.path.dirname(os.path.abspath(path))) + "_"
                            + os.path.basename(path))
        netlist.simulation_copy(path, copy)
        copies.append(copy)
    file_list = os.path.join(arguments.work, "reset_unknown.f")
    with open(file_list, "w") as handle:
        handle.write(f"// Written by checks/reset_unknown.py for {key}\n")
        for path in arguments.source + design_files + copies + arguments.harness:
            handle.write(os.path.abspath(path) + "\n")

    # Simulation
    log_path = os.path.join(arguments.work, "reset_unknown.log")
    status, seconds = netlist.run_simulation(arguments.simulate, file_list, log_path, arguments.timeout)
    watched = {}
    done = None
    with open(log_path) as handle:
        for line in handle:
            match = WATCH.search(line)
            if match:
                watched[match.group(1)] = [int(value) for value in match.groups()[1:]]
            match = DONE.search(line)
            if match:
                done = (float(match.group(1)), int(match.group(2)))

    # Report
    problems = []
    for name in arguments.outputs.split(","):
        if name not in watched:
            problems.append(f"{name} not watched")
            print(f"{name}: no result")
            continue
        check_from, samples, unknowns, last_unknown, four_state = watched[name]
        known = "never unknown" if last_unknown < 0 else f"last unknown in cycle {last_unknown}"
        print(f"{name}: {known} after reset assertion, {unknowns} of {samples} samples unknown from cycle {check_from}")
        if not four_state:
            problems.append(f"{name} watched in a two-state run")
        elif samples == 0:
            problems.append(f"{name} never sampled")
        elif unknowns:
            problems.append(f"{name} unknown in {unknowns} samples from cycle {check_from}, "
                            f"last in cycle {last_unknown}")
    if done is None:
        problems.insert(0, "simulation did not finish")
    if status != 0:
        problems.insert(0, f"simulator exit {status}, see {log_path}")
    print(f"ran in {seconds:.0f} s; log {log_path}")
    source = "RTL" if design_files else "netlist"
    detail = f"{source}, {len(watched)} outputs"
    if done:
        detail += f", reset held {done[0]:.2f} ns, then {done[1]} core cycles"
    if problems:
        detail += "; " + "; ".join(problems[:4])
    return verdict(not problems, detail)


if __name__ == "__main__":
    sys.exit(main())
