#!/usr/bin/env python3
# =============================================================================
# gen_cases.py : testbench vectors from the reference model
# =============================================================================
import argparse
import random
import sys
from collections import Counter
from dataclasses import replace
from pathlib import Path

from pcl_model.constants import LANES, LEVELS, PARTS
from pcl_model.lookup import linear_search, lookup, walk
from pcl_model.rules import ADDRESS_BITS, FLAG_ACK, FLAG_RST, PROTO_TCP, Key, Rule
from pcl_model.stimulus import Stimulus, unique_tags
from pcl_model.tables import Encoding, TableImage, TreeWriter, table_writes, action_write
from pcl_model.tree import (Leaf, Subset, build_trees, group_rules, grow, partition_rebuild_fits,
                            place_groups, split_regions, walk_shape)
from pcl_model.vectors import Case, write_case

REPO = Path(__file__).resolve().parents[1]
SEEDS = {"random": 101, "workload_r1": 202, "workload_r2": 303, "dr02": 404,
         "dr03": 505, "dr01": 606, "dr04": 707, "edges": 808, "spare": 909}


# -----------------------------------------------------------------------------
# Shared steps
# -----------------------------------------------------------------------------
class Tables:
    """A build written out, its image, and the rule set it must agree with."""

    def __init__(self, build, rng, encoding=None, extra=(), extra_actions=()):
        self.build = build
        self.rules = build.rules
        self.actions = {rule.number: rng.getrandbits(39) for rule in list(self.rules) + list(extra_actions)}
        self.default_action = rng.getrandbits(39) | 1
        self.writes = table_writes(build, self.actions, self.default_action, encoding, extra)
        self.image = TableImage().apply_all(self.writes)

    def check(self, key, revision=1, image=None, rules=None):
        """Model lookup, held against a linear search of the rule set."""
        image = image or self.image
        rules = self.rules if rules is None else rules
        result = lookup(image, key, self.build.lanes, revision)
        hit, rule, action = linear_search(rules, self.actions, image.default_action, key, revision)
        if (result.hit, result.rule, result.action) != (hit, rule, action):
            raise AssertionError(f"walk gives {result.hit, result.rule} and linear search {hit, rule} "
                                 f"for key {key.value:078x}")
        return result


def command(name, seed):
    return f"model/gen_cases.py --case {name} --seed {seed}"


def numbers(rng, count, low=1, high=8191):
    return rng.sample(range(low, high + 1), count)


def collect(count, make, accept, limit=200):
    """`count` keys from make() that accept() takes, in at most limit * count tries."""
    keys = []
    for _ in range(limit * count):
        key = make()
        if accept(key):
            keys.append(key)
            if len(keys) == count:
                return keys
    raise RuntimeError(f"only {len(keys)} of {count} keys found")


def banded_subsets(stimulus, rng, band_counts, bands, capacities):
    """Tree t of every partition gets rules numbered in bands[t], grouped by field."""
    subsets = []
    for tree, (count, band) in enumerate(zip(band_counts, bands)):
        rules = [stimulus.rule(number) for number in numbers(rng, count, *band)]
        for part, group in enumerate(sorted(group_rules(rules, 4), key=lambda group: group[0].number)):
            subsets.append(Subset(group, part, tree, capacities[tree]))
    return subsets


# -----------------------------------------------------------------------------
# random
# -----------------------------------------------------------------------------
def case_random(seed):
    rng = random.Random(seed)
    stimulus = Stimulus(rng)
    rules = [stimulus.rule(number) for number in numbers(rng, 100)]
    groups = group_rules(rules)
    capacities = [rng.choice((2, 3, 4, 8)) for _ in groups]
    guards = [rng.choice((0, 1, 2, 3)) for _ in groups]
    build = build_trees(place_groups(groups, capacities, guards), LANES, rng)
    tables = Tables(build, rng, Encoding(rng, lane_order="shuffle"))

    keys = []
    for _ in range(400):
        draw = rng.random()
        if draw < 0.55:
            keys.append(stimulus.key_for(rng.choice(rules)))
        elif draw < 0.75:
            keys.append(stimulus.key_near(rng.choice(rules)))
        else:
            keys.append(stimulus.key_random())
    results = [tables.check(key) for key in keys]
    return Case("random", command("random", seed), tables.writes, keys, unique_tags(rng, len(keys)), results)


# -----------------------------------------------------------------------------
# workload_r1, workload_r2
# -----------------------------------------------------------------------------
def case_workload_r1(seed):
    rng = random.Random(seed)
    stimulus = Stimulus(rng)
    subsets = banded_subsets(stimulus, rng, (32, 16), ((1, 4095), (4096, 8191)), (2, 3))
    tables = Tables(build_trees(subsets, LANES, rng), rng, Encoding(rng, lane_order="shuffle"))

    # Every key hits a tree-0 rule, which is below every tree-1 tag
    low_rules = [rule for subset in subsets if subset.tree == 0 for rule in subset.rules]
    keys = [stimulus.key_for(rng.choice(low_rules)) for _ in range(2000)]
    results = [tables.check(key) for key in keys]
    assert all(result.rounds == 1 for result in results)
    return Case("workload_r1", command("workload_r1", seed), tables.writes, keys,
                unique_tags(rng, len(keys)), results)


def case_workload_r2(seed):
    rng = random.Random(seed)
    stimulus = Stimulus(rng)
    rules = [stimulus.rule(number) for number in numbers(rng, 64)]
    groups = group_rules(rules)
    capacities = [rng.choice((2, 3, 4)) for _ in groups]
    build = build_trees(place_groups(groups, capacities), LANES, rng)
    tables = Tables(build, rng, Encoding(rng, lane_order="shuffle"))

    def make():
        draw = rng.random()
        if draw < 0.6:
            return stimulus.key_for(rng.choice(rules))
        if draw < 0.8:
            return stimulus.key_near(rng.choice(rules))
        return stimulus.key_random()

    keys = collect(720, make, lambda key: tables.check(key).rounds == 2)
    results = [tables.check(key) for key in keys]
    return Case("workload_r2", command("workload_r2", seed), tables.writes, keys,
                unique_tags(rng, len(keys)), results)


# -----------------------------------------------------------------------------
# dr02: round-one best in partition 3, round two finds only worse rules
# -----------------------------------------------------------------------------
def case_dr02(seed):
    rng = random.Random(seed)
    stimulus = Stimulus(rng)

    def narrow(number):
        return Rule(number, src=stimulus.address(stimulus.src_blocks, 128), src_len=rng.choice((96, 112, 128)),
                    dst=stimulus.address(stimulus.dst_blocks, 128), dst_len=rng.choice((64, 96, 128)),
                    proto=6, proto_any=False)

    def broad(number):
        return Rule(number, src=rng.choice(stimulus.src_blocks), src_len=rng.choice((0, 1, 2, 4)),
                    dst=rng.choice(stimulus.dst_blocks), dst_len=rng.choice((0, 0, 2)))

    subsets = []
    for part in range(3):
        low = [narrow(number) for number in numbers(rng, 6, 1 + 100 * part, 99 + 100 * part)]
        tagged = [narrow(number) for number in numbers(rng, 1, 400 + 100 * part, 499 + 100 * part)]
        high = [broad(number) for number in numbers(rng, 6, 3000 + 300 * part, 3299 + 300 * part)]
        subsets.append(Subset(low, part, 0))
        subsets.append(Subset(tagged + high, part, 1))
    best_rules = [stimulus.rule(number, rng.choice(("src", "dst", "ports")))
                  for number in numbers(rng, 14, 1000, 1999)]
    subsets.append(Subset(best_rules, 3, 0, 3))
    subsets.append(Subset([narrow(number) for number in numbers(rng, 4, 2500, 2999)], 3, 1))
    tables = Tables(build_trees(subsets, LANES, rng), rng, Encoding(rng, lane_order="shuffle"))

    def accept(key):
        result = tables.check(key)
        if result.rounds != 2 or result.best_partition != 3:
            return False
        later = [item.rule for item in result.round_two if item.hit]
        return bool(later) and min(later) > result.rule

    keys = collect(150, lambda: stimulus.key_for(rng.choice(best_rules)), accept)
    results = [tables.check(key) for key in keys]
    return Case("dr02", command("dr02", seed), tables.writes, keys, unique_tags(rng, len(keys)), results)


# -----------------------------------------------------------------------------
# dr03: a full bucket with matches, then a short bucket that misses
# -----------------------------------------------------------------------------
def case_dr03(seed):
    rng = random.Random(seed)
    stimulus = Stimulus(rng)
    full_base = stimulus.src_blocks[0]
    short_base = full_base ^ 1 << 127

    # Nested prefixes, all matching the same keys, lowest number last in the bucket
    full = [Rule(number, src=full_base, src_len=length)
            for number, length in zip(range(10, 10 + LANES), (8, 12, 16, 20, 24, 28, 32, 40))]
    short = [Rule(number, src=short_base, src_len=24, dport_lo=port, dport_hi=port, proto=6, proto_any=False)
             for number, port in zip((30, 31, 32), (22, 443, 8080))]
    wide_dst = stimulus.dst_blocks[1]
    subsets = [Subset(full + short, 0, 0)]
    subsets.append(Subset([stimulus.rule(number, "src") for number in numbers(rng, 6, 100, 199)], 1, 0))
    subsets.append(Subset([Rule(number, dst=wide_dst, dst_len=8, dport_lo=low, dport_hi=low + 999)
                           for number, low in zip(numbers(rng, 4, 800, 899), (1000, 3000, 5000, 7000))], 1, 1))
    subsets.append(Subset([stimulus.rule(number, "dst") for number in numbers(rng, 6, 200, 299)], 2, 0))
    subsets.append(Subset([stimulus.rule(number, "ports") for number in numbers(rng, 6, 300, 399)], 2, 1))
    build = build_trees(subsets, LANES, rng)
    encoding = Encoding(rng, lane_order="descending", junk_lanes=1.0, junk_number=1)
    tables = Tables(build, rng, encoding)

    counts = sorted(len(item.rules) for item in walk_shape(build.trees[0, 0].top) if isinstance(item, Leaf))
    assert counts == [3, LANES], counts

    def partition_zero(key):
        events = Counter()
        hit, rule = walk(tables.image, 0, 0, key, LANES, events=events)
        return events, hit, rule

    def key_full():
        key = stimulus.key_for(full[-1] if rng.random() < 0.6 else rng.choice(full))
        events, hit, rule = partition_zero(key)
        assert events["bucket_full"] and hit
        return key

    def key_short():
        return Key(src=short_base ^ rng.getrandbits(104), dst=wide_dst ^ rng.getrandbits(120),
                   sport=rng.randrange(0x10000), dport=rng.randrange(9000), proto=rng.choice((6, 17)),
                   zone=rng.randrange(8), flags=rng.getrandbits(8))

    def short_miss(key):
        events, hit, _ = partition_zero(key)
        result = tables.check(key)
        return events["bucket_short"] and not hit and (not result.hit or result.rule > full[0].number)

    keys = []
    for _ in range(100):
        keys.append(key_full())
        keys.append(collect(1, key_short, short_miss)[0])
    results = [tables.check(key) for key in keys]
    return Case("dr03", command("dr03", seed), tables.writes, keys, unique_tags(rng, len(keys)), results)


# -----------------------------------------------------------------------------
# dr01: one write between the two rounds of a lookup
# -----------------------------------------------------------------------------
def case_dr01(seed):
    rng = random.Random(seed)
    stimulus = Stimulus(rng)
    rules = [stimulus.rule(number) for number in numbers(rng, 48)]
    build = build_trees(place_groups(group_rules(rules), [2] * 8), LANES, rng)

    # Rebuild the later-searched tree of partition 1 without one rule and with a new one
    roots = {tree: build.trees[1, tree] for tree in (0, 1)}
    replaced = max(roots.values(), key=lambda tree: tree.tag)
    removed = rng.choice([rule for rule in replaced.rules if rule.number != replaced.tag])
    used = {rule.number for rule in rules}
    added = stimulus.rule(rng.choice([number for number in range(replaced.tag + 1, replaced.tag + 400)
                                      if number not in used]), "src")
    new_rules = [rule for rule in replaced.rules if rule is not removed] + [added]
    new_top = grow(new_rules, 2)
    assert partition_rebuild_fits(build.trees[1, 0], build.trees[1, 1])
    build.spaces[1].allocate(new_top, rng)
    new_tag = min(rule.number for rule in new_rules)

    encoding = Encoding(rng, lane_order="shuffle")
    tables = Tables(build, rng, encoding, extra=[(1, replaced.tree, new_top, new_tag)], extra_actions=[added])
    writer = TreeWriter(LANES, encoding)
    _, _, root = writer.tree_writes(1, replaced.tree, new_top, new_tag, build.spaces[1].buckets)
    after_image = tables.image.copy()
    after_image.apply(root)
    after_rules = [rule for rule in rules if rule is not removed] + [added]

    def make():
        target = rng.choice((removed, added, rng.choice(new_rules), rng.choice(rules)))
        return stimulus.key_for(target) if rng.random() < 0.8 else stimulus.key_near(target)

    def accept(key):
        return tables.check(key).rounds == 2

    keys = collect(200, make, accept)
    before = [tables.check(key) for key in keys]
    after = [tables.check(key, image=after_image, rules=after_rules) for key in keys]
    for key, first, last in zip(keys, before, after):
        mixed = lookup(tables.image, key, LANES, second=after_image)
        assert (mixed.hit, mixed.rule, mixed.action) in {(first.hit, first.rule, first.action),
                                                         (last.hit, last.rule, last.action)}
    return Case("dr01", command("dr01", seed), tables.writes, keys, unique_tags(rng, len(keys)), before,
                between=[root], expect_after=after)


# -----------------------------------------------------------------------------
# dr04: a subtree replaced by one parent-node write
# -----------------------------------------------------------------------------
def case_dr04(seed):
    rng = random.Random(seed)
    stimulus = Stimulus(rng)
    rules = [stimulus.rule(number) for number in numbers(rng, 56)]
    groups = group_rules(rules)
    capacities = [2 if position == 2 else None for position in range(len(groups))]
    build = build_trees(place_groups(groups, capacities), LANES, rng)
    tree = build.trees[2, 0]

    # Subtree below level 0 whose rules all stay inside it
    def inside_rules(split):
        below = {id(rule) for item in walk_shape(split) if isinstance(item, Leaf) for rule in item.rules}
        outside = set()
        for item in walk_shape(tree.top):
            if isinstance(item, Leaf) and not any(item is leaf for leaf in walk_shape(split)):
                outside |= {id(rule) for rule in item.rules}
        return [rule for rule in tree.rules if id(rule) in below and id(rule) not in outside]

    choices = [(split, parent, side, region) for split, parent, side, region in split_regions(tree.top)
               if parent is not None and len(inside_rules(split)) >= 2 and split.level <= 3]
    split, parent, side, region = choices[0]
    below = list({id(rule): rule for item in walk_shape(split) if isinstance(item, Leaf)
                  for rule in item.rules}.values())
    removed = rng.choice([rule for rule in inside_rules(split) if rule.number != tree.tag])

    # New rule from a key that reaches the subtree, kept inside its region
    def inside(rule):
        return all(low <= bound[0] and bound[1] <= high for bound, (low, high) in zip(rule.bounds, region))

    used = {rule.number for rule in rules}
    for _ in range(1000):
        key = stimulus.key_for(rng.choice([rule for rule in below if rule is not removed]))
        number = rng.choice([n for n in range(tree.tag + 1, min(8191, tree.tag + 300)) if n not in used])
        added = Rule(number, src=key.src, src_len=rng.choice((112, 120, 128)), dst=key.dst, dst_len=128,
                     sport_lo=key.sport, sport_hi=key.sport, dport_lo=key.dport, dport_hi=key.dport,
                     proto=key.proto, proto_any=False, zone=key.zone, zone_any=False,
                     flags_value=key.flags, flags_mask=rng.choice((0x12, 0xFF)))
        if inside(added):
            break
    else:
        raise RuntimeError("no rule fits inside the subtree")

    new_below = [rule for rule in below if rule is not removed] + [added]
    new_split = grow(new_below, 2, 0, split.level, region)
    build.spaces[2].allocate(new_split, rng)

    encoding = Encoding(rng, lane_order="shuffle")
    tables = Tables(build, rng, encoding, extra_actions=[added])
    writer = TreeWriter(LANES, encoding)
    nodes, buckets, _ = writer.tree_writes(2, 0, new_split, tree.tag, build.spaces[2].buckets)
    setattr(parent, side, new_split)
    parent_write = writer.node(2, parent, build.spaces[2].buckets)
    between = nodes + buckets + [action_write(added.number, tables.actions[added.number]), parent_write]
    after_rules = [rule for rule in rules if rule is not removed] + [added]

    def make():
        target = rng.choice((removed, added, rng.choice(new_below), rng.choice(below), rng.choice(rules)))
        draw = rng.random()
        if draw < 0.7:
            return stimulus.key_for(target)
        return stimulus.key_near(target) if draw < 0.9 else stimulus.key_random()

    keys = [make() for _ in range(200)]
    before = [tables.check(key) for key in keys]
    images = [tables.image.copy()]
    for write in between:
        images.append(images[-1].copy())
        images[-1].apply(write)
    for image in images[1:-1]:
        assert [tables.check(key, image=image) for key in keys] == before
    after = [tables.check(key, image=images[-1], rules=after_rules) for key in keys]
    for key, first, last in zip(keys, before, after):
        mixed = lookup(images[-2], key, LANES, second=images[-1])
        assert (mixed.hit, mixed.rule, mixed.action) in {(first.hit, first.rule, first.action),
                                                         (last.hit, last.rule, last.action)}
    assert sum(first.rule != last.rule or first.hit != last.hit for first, last in zip(before, after)) >= 10
    return Case("dr04", command("dr04", seed), tables.writes, keys, unique_tags(rng, len(keys)), before,
                between=between, expect_after=after)


# -----------------------------------------------------------------------------
# edges
# -----------------------------------------------------------------------------
EDGE_LENGTHS = (0, 1, 127, 128, 129)


def edge_keys(stimulus, rule):
    """Keys on and just past each edge of a rule."""
    rng = stimulus.rng
    if not rule.can_match:
        placed = replace(rule, src_len=min(rule.src_len, ADDRESS_BITS), dst_len=min(rule.dst_len, ADDRESS_BITS),
                         sport_hi=max(rule.sport_lo, rule.sport_hi), dport_hi=max(rule.dport_lo, rule.dport_hi))
        return [stimulus.key_for(placed) for _ in range(3)]

    base = stimulus.key_for(rule)
    keys = [base, stimulus.key_for(rule)]
    for name in ("src", "dst"):
        length = getattr(rule, f"{name}_len")
        for bit in sorted({0, 1, ADDRESS_BITS - 1, ADDRESS_BITS - length, ADDRESS_BITS - length - 1}):
            if 0 <= bit < ADDRESS_BITS:
                keys.append(replace(base, **{name: getattr(base, name) ^ 1 << bit}))
    for name in ("sport", "dport"):
        low, high = getattr(rule, f"{name}_lo"), getattr(rule, f"{name}_hi")
        for port in (low - 1, low, high, high + 1):
            if 0 <= port <= 0xFFFF:
                keys.append(replace(base, **{name: port}))
    for bit in range(8):
        keys.append(replace(base, flags=base.flags ^ 1 << bit))
    if not rule.proto_any:
        keys.append(replace(base, proto=base.proto ^ 0x80))
    if not rule.zone_any:
        keys.append(replace(base, zone=base.zone ^ 1))
    if rule.is_tcp:
        for flags in (0, FLAG_ACK, FLAG_RST, FLAG_ACK | FLAG_RST):
            keys.append(replace(base, flags=flags))
    rng.shuffle(keys)
    return keys


def case_edges(seed):
    rng = random.Random(seed)
    stimulus = Stimulus(rng)
    drawn = numbers(rng, 60, 2, 8191)
    lowest = min(drawn)
    drawn.remove(lowest)
    pool = iter(drawn)

    def address():
        return rng.getrandbits(ADDRESS_BITS)

    # Prefix lengths and port edges, deep behind guard nodes
    prefixes = []
    for src_len in EDGE_LENGTHS:
        dst_len = rng.choice(EDGE_LENGTHS[:4])
        number = lowest if src_len == 128 else next(pool)
        prefixes.append(Rule(number, src=address(), src_len=src_len, dst=address(), dst_len=dst_len,
                             dport_lo=443, dport_hi=443))
    for dst_len in EDGE_LENGTHS:
        prefixes.append(Rule(next(pool), src=stimulus.address(stimulus.src_blocks, 24), src_len=24,
                             dst=address(), dst_len=dst_len, sport_lo=0, sport_hi=0))
    prefixes.append(Rule(next(pool), src=address(), src_len=64, sport_lo=5000, sport_hi=4999))
    prefixes.append(Rule(next(pool), src=address(), src_len=32, dport_lo=0xFFFF, dport_hi=0xFFFF))

    # Same lowest number in both trees of partition 0, and exact rules deep behind guard nodes
    twins = [Rule(lowest, dst=address(), dst_len=48, proto=17, proto_any=False)]
    twins += [Rule(next(pool), dst=address(), dst_len=rng.choice((16, 64)), zone=3, zone_any=False)
              for _ in range(2)]
    cluster = address()
    for _ in range(5):
        key = Key(src=cluster ^ rng.getrandbits(8), dst=address(), sport=rng.randrange(0x10000),
                  dport=rng.choice((53, 443)), proto=6, zone=rng.randrange(4), flags=rng.getrandbits(8))
        twins.append(Rule(next(pool), src=key.src, src_len=128, dst=key.dst, dst_len=128, sport_lo=key.sport,
                          sport_hi=key.sport, dport_lo=key.dport, dport_hi=key.dport, proto=6, proto_any=False,
                          zone=key.zone, zone_any=False, flags_value=key.flags, flags_mask=0x3F))

    # Protocol, zone and flags only, split on slice 9
    others = []
    for proto, zone, mask, spare in ((6, None, 0x12, True), (6, 2, 0x04, True), (17, None, 0, False),
                                     (None, 5, 0xFF, False), (1, 1, 0x01, True), (47, 7, 0, False),
                                     (6, 9, 0x02, False), (50, None, 0x80, False), (58, 3, 0, False),
                                     (17, 4, 0x3F, False), (132, None, 0, False), (89, 0, 0xFF, True)):
        others.append(Rule(next(pool), proto=proto or 0, proto_any=proto is None, zone=zone or 0,
                           zone_any=zone is None, flags_value=rng.getrandbits(8), flags_mask=mask, spare=spare))

    # Full root leaf, and a lone tree 1
    full = [stimulus.rule(next(pool), "ports") for _ in range(LANES)]
    ports = [Rule(next(pool), sport_lo=low, sport_hi=high, dport_lo=dlow, dport_hi=dhigh, spare=True)
             for low, high, dlow, dhigh in ((0, 0, 0, 0xFFFF), (0xFFFF, 0xFFFF, 80, 80), (1024, 2047, 0, 1023),
                                            (7, 7, 53, 53), (10, 9, 0, 0xFFFF), (0, 0xFFFF, 8080, 8081))]
    ports[0] = replace(ports[0], flags_mask=0x01, flags_value=0)

    subsets = [Subset(prefixes, 0, 0, 3, guards=LEVELS), Subset(twins, 0, 1, 2, guards=LEVELS),
               Subset(others, 1, 0, 3, guards=2), Subset(full, 1, 1),
               Subset(ports, 2, 1, 2, guards=2)]
    build = build_trees(subsets, LANES, rng)
    encoding = Encoding(rng, empty_styles=("empty", "reserved", "zero_leaf", "deep_node"), full_counts=True,
                        slice9_fields=tuple(range(10, 16)) + (9,), junk_lanes=0.5, junk_number=0,
                        lane_order="shuffle", pointer_noise=True)
    tables = Tables(build, rng, encoding)

    keys = []
    spare_keys = []
    for rule in build.rules:
        candidates = edge_keys(stimulus, rule)
        keys += candidates[:8]
        spare_keys += candidates[8:]
    keys += [stimulus.key_near(rng.choice([rule for rule in build.rules if rule.can_match])) for _ in range(40)]
    keys += [stimulus.key_random() for _ in range(40)]

    # Every edge must be reached by some lookup, so add spare keys until each is
    wanted = ["leaf_at_root", "leaf_above_7", "leaf_at_7", "empty_kind0", "empty_reserved", "empty_count0",
              "empty_deep_node", "count_over_lanes", "bucket_short", "bucket_full", "node_pointer_noise",
              "equal_tags", "single_tree_1"] + [f"slice_field_{field}" for field in range(9, 16)]
    for rule in build.rules:
        wanted.append(f"rule_{rule.number}_miss")
        if rule.can_match:
            wanted.append(f"rule_{rule.number}_match")
    events = Counter()
    for key in keys:
        events.update(tables.check(key).events)
    for key in spare_keys:
        found = tables.check(key).events
        if any(found[name] and not events[name] for name in wanted):
            keys.append(key)
            events.update(found)
    missing = [name for name in wanted if not events[name]]
    assert not missing, missing

    results = [tables.check(key) for key in keys]
    results_r2 = [tables.check(key, revision=2) for key in keys]
    assert any((a.hit, a.rule) != (b.hit, b.rule) for a, b in zip(results, results_r2))
    return Case("edges", command("edges", seed), tables.writes, keys, unique_tags(rng, len(keys)), results,
                expect_r2=results_r2)


# -----------------------------------------------------------------------------
# spare: the spare bit of revision 2
# -----------------------------------------------------------------------------
FLAG_COMBINATIONS = (0, FLAG_ACK, FLAG_RST, FLAG_ACK | FLAG_RST)
SPARE_KINDS = ("tcp_spare", "other_spare", "tcp", "flag_mask")
OTHER_PROTOCOLS = ((PROTO_TCP, True), (17, True), (17, False), (1, False), (47, False))
FLAG_MASKED = ((True, 0x10, 0x00), (True, 0x04, 0x00), (True, 0x14, 0x00), (True, 0x04, 0x04),
               (True, 0x10, 0x10), (False, 0x12, 0x10))


def spare_rule(stimulus, number, source, kind, turn):
    """Rule exact in the top 32 source bits, with protocol, spare bit and flags set by kind."""
    rng = stimulus.rng
    src_len = rng.choice((32, 48, 64, 96, 128))
    dst_len = rng.choice((0, 0, 8, 16))
    sport = stimulus.port_range(rng.choice(("any", "any", "range")))
    dport = stimulus.port_range(rng.choice(("any", "exact", "range")))
    proto, proto_any = PROTO_TCP, False
    if kind == "tcp_spare":
        spare = True
        mask, value = rng.choice(((0, 0), (0, 0), (0x02, 0x02), (0x01, 0), (0x22, 0x20)))
    elif kind == "other_spare":
        proto, proto_any = OTHER_PROTOCOLS[turn % len(OTHER_PROTOCOLS)]
        spare, mask, value = True, 0, 0
    elif kind == "tcp":
        spare = False
        mask, value = rng.choice(((0, 0), (0, 0), (0x02, 0), (0x01, 0x01)))
    else:
        spare, mask, value = rng.choice(FLAG_MASKED)
    return Rule(number, src=source << 96 | rng.getrandbits(96), src_len=src_len,
                dst=rng.getrandbits(ADDRESS_BITS), dst_len=dst_len,
                sport_lo=sport[0], sport_hi=sport[1], dport_lo=dport[0], dport_hi=dport[1],
                proto=proto, proto_any=proto_any, zone=rng.randrange(8), zone_any=rng.random() < 0.8,
                flags_value=value | rng.getrandbits(8) & ~mask, flags_mask=mask, spare=spare)


def spare_kind(rule):
    if not rule.spare:
        return "tcp" if rule.is_tcp else "plain"
    return "tcp_spare" if rule.is_tcp else "other_spare"


def case_spare(seed):
    rng = random.Random(seed)
    stimulus = Stimulus(rng)

    # Both trees of every partition hold 16 rules, each alone in its top 32
    # source bits but for the pairs made below, so that each tree splits once
    # into two full leaves. Lanes follow rule number, and every lane of every
    # partition holds each kind once. The lower half of the rule numbers goes
    # to the tree searched first, so a hit there decides in round one and a
    # miss needs round two.
    sources = sorted(rng.sample(range(1 << 32), 32 * PARTS))
    drawn = sorted(numbers(rng, 32 * PARTS))
    low, high = drawn[:16 * PARTS], drawn[16 * PARTS:]
    rng.shuffle(low)
    rng.shuffle(high)
    subsets = []
    planned = {}
    turn = 0
    for part in range(PARTS):
        kinds = [rng.sample(SPARE_KINDS, len(SPARE_KINDS)) for _ in range(LANES)]
        first_tree = 0 if part < 2 else 1
        for tree in range(2):
            pool = low if tree == first_tree else high
            rules = []
            for leaf in range(2):
                slot = 2 * tree + leaf
                start = 32 * part + 8 * slot
                leaf_sources = rng.sample(sources[start:start + LANES], LANES)
                leaf_rules = []
                for lane, number in enumerate(sorted(pool.pop() for _ in range(LANES))):
                    leaf_rules.append(spare_rule(stimulus, number, leaf_sources[lane], kinds[lane][slot], turn))
                    planned[number] = (part, lane)
                    turn += 1

                # A plain TCP rule in a later lane takes every key of a spare
                # TCP rule, so that revision 2 finds a match behind it
                lanes = [spare_kind(rule) for rule in leaf_rules]
                gated = lanes.index("tcp_spare") if "tcp_spare" in lanes else LANES
                behind = max((lane for lane, kind in enumerate(lanes) if kind == "tcp"), default=-1)
                if gated < behind:
                    leaf_rules[behind] = replace(leaf_rules[behind], src=leaf_rules[gated].src, src_len=32,
                                                 dst_len=0, sport_lo=0, sport_hi=0xFFFF, dport_lo=0,
                                                 dport_hi=0xFFFF, zone_any=True, flags_mask=0)
                rules += leaf_rules
            subsets.append(Subset(rules, part, tree))
    build = build_trees(subsets, LANES, rng)
    tables = Tables(build, rng, Encoding(rng, lane_order="ascending"))

    # Lane of every rule as written
    placed = {}
    for part in range(PARTS):
        for lanes in tables.image.rules[part].values():
            for lane, word in lanes.items():
                number = Rule.decode(word).number
                assert number not in placed, f"rule {number} written twice"
                placed[number] = (part, lane)
    assert placed == planned

    def aimed(rule, flags):
        key = stimulus.key_for(rule)
        proto = PROTO_TCP if rule.proto_any and rng.random() < 0.7 else key.proto
        return replace(key, proto=proto, flags=key.flags & ~(FLAG_ACK | FLAG_RST) | flags)

    keys = []
    for rule in build.rules:
        kind = spare_kind(rule)
        if kind == "tcp_spare":
            keys += [aimed(rule, flags) for flags in FLAG_COMBINATIONS + (0, 0)]
        elif kind == "other_spare":
            keys += [aimed(rule, 0), aimed(rule, 0), aimed(rule, rng.choice(FLAG_COMBINATIONS))]
        else:
            keys += [aimed(rule, 0), aimed(rule, rng.choice(FLAG_COMBINATIONS))]
    spare_tcp = [rule for rule in build.rules if spare_kind(rule) == "tcp_spare"]
    for _ in range(300):
        rule = rng.choice(spare_tcp if rng.random() < 0.5 else build.rules)
        flags = 0 if rng.random() < 0.5 else rng.choice(FLAG_COMBINATIONS)
        keys.append(aimed(rule, flags) if rng.random() < 0.7 else stimulus.key_near(rule))
    keys += [stimulus.key_random() for _ in range(60)]
    rng.shuffle(keys)

    # Every lane must show the spare bit taking effect, each flag that lifts
    # it, and the rules that it must leave alone. An entry is the kind, the
    # ACK and RST bits, the revision, the partition and the lane of the rule
    # that decides a result.
    wanted = set()
    for part in range(PARTS):
        for lane in range(LANES):
            wanted.add(("tcp_spare", 0, 1, part, lane))
            wanted |= {("tcp_spare", flags, 2, part, lane) for flags in FLAG_COMBINATIONS[1:]}
            wanted.add(("other_spare", 0, 2, part, lane))
            wanted.add(("tcp", 0, 2, part, lane))
    rules = {rule.number: rule for rule in build.rules}
    results = [tables.check(key) for key in keys]
    results_r2 = [tables.check(key, revision=2) for key in keys]
    seen = set()
    for key, first, second in zip(keys, results, results_r2):
        for revision, result in ((1, first), (2, second)):
            if result.hit:
                seen.add((spare_kind(rules[result.rule]), key.flags & (FLAG_ACK | FLAG_RST), revision)
                         + placed[result.rule])
    missing = sorted(wanted - seen)
    assert not missing, missing

    changed = sum((a.hit, a.rule) != (b.hit, b.rule) for a, b in zip(results, results_r2))
    assert 5 * changed >= len(keys), changed
    assert any(a.hit and b.hit and a.rule != b.rule for a, b in zip(results, results_r2))
    assert any(a.rounds != b.rounds for a, b in zip(results, results_r2))
    return Case("spare", command("spare", seed), tables.writes, keys, unique_tags(rng, len(keys)), results,
                expect_r2=results_r2)

CASES = {"random": case_random, "workload_r1": case_workload_r1, "workload_r2": case_workload_r2,
         "dr02": case_dr02, "dr03": case_dr03, "dr01": case_dr01, "dr04": case_dr04, "edges": case_edges,
         "spare": case_spare}


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------
def summary(case):
    rounds = Counter(result.rounds for result in case.expect)
    hits = sum(result.hit for result in case.expect)
    line = (f"{case.name:12} writes {len(case.writes):4}  lookups {len(case.keys):5}  "
            f"round one {rounds[1]:5}  round two {rounds[2]:5}  hits {hits:5}")
    if case.expect_after is not None:
        changed = sum((a.hit, a.rule, a.action) != (b.hit, b.rule, b.action)
                      for a, b in zip(case.expect, case.expect_after))
        line += f"  between {len(case.between)}  changed {changed}"
    if case.expect_r2 is not None:
        changed = sum((a.hit, a.rule, a.action) != (b.hit, b.rule, b.action)
                      for a, b in zip(case.expect, case.expect_r2))
        line += f"  revision 2 changed {changed}"
    return line


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write testbench vectors from the reference model.")
    parser.add_argument("--case", action="append", choices=sorted(CASES), help="case to write (default all)")
    parser.add_argument("--seed", type=int, help="seed in place of the case's own")
    parser.add_argument("--out", type=Path, default=REPO / "tests" / "cases")
    args = parser.parse_args(argv)

    for name in args.case or list(CASES):
        seed = SEEDS[name] if args.seed is None else args.seed
        case = CASES[name](seed)
        write_case(args.out / name, case)
        print(summary(case))
    return 0


if __name__ == "__main__":
    sys.exit(main())
