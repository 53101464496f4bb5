#!/usr/bin/env python3
# =============================================================================
# scan_chains.py : trace scan chains through a placed DEF
# =============================================================================
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import defread  # noqa: E402
import pending  # noqa: E402

SCAN_FLOP = "SDFH"
PARTITION = "pcl_search"
MAX_DEPTH = 40
PASS_THROUGH = {"BUF": ("A", "Y"), "INV": ("A", "Y"), "HB": ("A", "Y"), "DLL": ("D", "Q")}


def through(master):
    for prefix, pins in PASS_THROUGH.items():
        if master.startswith(prefix):
            return pins
    return None


def terminals(design, nets_of, net, out_prefix, depth=0):
    # A top chain crosses four partitions, each with repeaters between them.
    found = []
    if depth > MAX_DEPTH:
        return found
    for inst, pin in design["nets"][net]:
        if inst == "PIN":
            if defread.unescape(pin).startswith(out_prefix):
                found.append(("PORT", defread.unescape(pin)))
            continue
        master = design["components"][inst]["master"]
        if master.startswith(SCAN_FLOP) and pin == "SI":
            found.append(("FLOP", inst))
            continue
        if master == PARTITION and pin.startswith("scan_in"):
            onward = nets_of.get((inst, pin.replace("scan_in", "scan_out")))
            if onward is not None:
                found += terminals(design, nets_of, onward, out_prefix, depth + 1)
            continue
        pins = through(master)
        if pins and pin == pins[0]:
            onward = nets_of.get((inst, pins[1]))
            if onward is not None:
                found += terminals(design, nets_of, onward, out_prefix, depth + 1)
    return found


def trace(design, start_port, out_prefix):
    nets_of = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            nets_of.setdefault((inst, pin), net)
    net = nets_of.get(("PIN", start_port))
    if net is None:
        return None, f"{start_port} drives no net"
    flops = []
    seen = set()
    while True:
        found = terminals(design, nets_of, net, out_prefix)
        if len(found) != 1:
            return flops, f"net {net} reaches {len(found)} scan inputs or outputs"
        kind, name = found[0]
        if kind == "PORT":
            return flops, name
        if name in seen:
            return flops, f"loop at {name}"
        seen.add(name)
        flops.append(name)
        net = nets_of.get((name, "QN"))
        if net is None:
            return flops, f"{name}/QN drives no net"


def rank_correlation(values):
    count = len(values)
    if count < 3:
        return 1.0
    order = sorted(range(count), key=lambda i: values[i])
    ranks = [0] * count
    for rank, index in enumerate(order):
        ranks[index] = rank
    mean = (count - 1) / 2
    numerator = sum((i - mean) * (r - mean) for i, r in enumerate(ranks))
    denominator = sum((i - mean) ** 2 for i in range(count))
    return numerator / denominator


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--plain", action="append", default=[], help="instance name part of allowed non-scan flops")
    parser.add_argument("--unordered", type=int, action="append", default=[], help="chain kept within one region")
    arguments = parser.parse_args()

    waived = pending.project_keys(arguments.pending)
    key = f"{arguments.level}_scan_chains"
    if not os.path.exists(arguments.def_file):
        print(f"FAIL    {key}: {arguments.def_file} is missing")
        return 1
    design = defread.read_def(arguments.def_file, with_nets=True)
    scan_flops = {n for n, c in design["components"].items() if c["master"].startswith(SCAN_FLOP)}
    plain_flops = {n for n, c in design["components"].items() if c["master"].startswith(("DFFH", "DFFL", "DFFASR"))
                   and not any(part in n for part in arguments.plain)}

    problems = []
    chained = set()
    for index in range(arguments.chains):
        flops, end = trace(design, f"scan_in[{index}]", "scan_out")
        if flops is None:
            problems.append(end)
            continue
        if end != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {end}")
        xs = [design["components"][f]["x"] for f in flops]
        correlation = rank_correlation(xs)
        if correlation < 0.8 and index not in arguments.unordered:
            problems.append(f"chain {index} not ordered west to east (rank correlation {correlation:.2f})")
        chained.update(flops)
        print(f"chain {index:2d}: {len(flops)} flops, ends at {end}, west-to-east rank correlation {correlation:.2f}")

    missing = scan_flops - chained
    if missing:
        problems.append(f"{len(missing)} scan flops in no chain")
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops without scan (synchronizer wrappers aside, none may remain)")
    verdict = "PASS" if not problems else ("PENDING" if key in waived else "FAIL")
    print(f"{verdict:8s}{key:40s}{len(scan_flops)} scan flops in {arguments.chains} chains; {'; '.join(problems[:5])}")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
