# =============================================================================
# test_model.py : reference model and vector checks
# =============================================================================
import random
from collections import Counter
from dataclasses import replace
from pathlib import Path

import pytest

import gen_cases
from pcl_model.constants import (BUCKETS, CHILD_LEAF, CHILD_NODE, CHILD_RESERVED, LEVELS, NODES, PARTS, TGT_DEFAULT,
                                 TGT_ROOT, TGT_RULE)
from pcl_model.lookup import linear_search, lookup, walk
from pcl_model.rules import Key, Rule
from pcl_model.stimulus import Stimulus
from pcl_model.tables import (Encoding, TableImage, Write, child_fields, child_word, leaf_pointer, node_fields,
                              node_word, node_write, root_data, root_fields, root_write, rule_write, table_writes)
from pcl_model.tree import (BuildError, Leaf, PartitionSpace, Subset, build_rule_set, build_trees, grow,
                            partition_rebuild_fits, rebuild_fits)
from pcl_model.vectors import expect_fields, expect_word, lookup_fields, lookup_word, read_hex, read_writes

MODEL = Path(__file__).resolve().parents[1]
CASES = MODEL.parent / "tests" / "cases"


def random_build(seed, lanes, count=120):
    """Random rule set that builds, from the first of a run of seeds that gives one.

    Three broad rules that share a key cannot be held by buckets of two, so
    small lane counts get fewer broad rules, and seeds that still fail are passed over.
    """
    profiles = ("src", "dst", "ports", "other", "mixed") if lanes >= 5 else ("src", "dst", "mixed")
    for attempt in range(50):
        rng = random.Random(seed + 1000 * attempt)
        stimulus = Stimulus(rng)
        rules = [stimulus.rule(number, rng.choice(profiles)) for number in rng.sample(range(1, 8192), count)]
        capacities = [rng.randint(2, lanes) for _ in range(8)]
        guards = [rng.choice((0, 1, 3)) for _ in range(8)]
        try:
            return rng, stimulus, rules, build_rule_set(rules, lanes, rng, capacities, guards)
        except BuildError:
            continue
    raise AssertionError(f"no rule set built for seed {seed}")


def keys_for(rng, stimulus, rules, count):
    keys = []
    for _ in range(count):
        draw = rng.random()
        if draw < 0.5:
            keys.append(stimulus.key_for(rng.choice(rules)))
        elif draw < 0.8:
            keys.append(stimulus.key_near(rng.choice(rules)))
        else:
            keys.append(stimulus.key_random())
    return keys


# -----------------------------------------------------------------------------
# Formats
# -----------------------------------------------------------------------------
def test_rule_word_round_trip():
    rng = random.Random(1)
    stimulus = Stimulus(rng)
    for number in range(1, 300):
        rule = stimulus.rule(number)
        rule = replace(rule, spare=rng.random() < 0.5, src_len=rng.randrange(256))
        word = rule.encode()
        assert word < 1 << 384
        assert Rule.decode(word) == rule

    word = Rule(0x1ABC, sport_lo=0x1234, dport_hi=0xBEEF, proto=6, proto_any=False, zone=9, zone_any=False,
                flags_value=0x12, flags_mask=0x3F, spare=True).encode()
    bank2 = word >> 256
    assert bank2 >> 114 & 0x1FFF == 0x1ABC
    assert bank2 >> 16 & 0xFFFF == 0x1234
    assert bank2 >> 64 & 0xFFFF == 0xBEEF
    assert bank2 >> 80 & 0x1FF == 6
    assert bank2 >> 89 & 0x1FF == 9
    assert bank2 >> 98 & 0xFFFF == 0x3F12
    assert bank2 >> 127 == 1


def test_key_slices():
    key = Key(src=0x0123456789ABCDEF_0011223344556677, dst=0x8899AABBCCDDEEFF_F0E1D2C3B4A59687,
              sport=0x1F2E, dport=0x3D4C, proto=0x06, zone=0xA5, flags=0x14)
    assert Key.from_value(key.value) == key
    assert key.value >> 184 == key.src
    assert key.slice(0) == 0x01234567
    assert key.slice(3) == 0x44556677
    assert key.slice(4) == 0x8899AABB
    assert key.slice(7) == 0xB4A59687
    assert key.slice(8) == 0x1F2E3D4C
    assert key.slice(9) == 0x06A514
    assert all(key.slice(field) == key.slice(9) for field in range(10, 16))


def test_table_words_round_trip():
    rng = random.Random(2)
    for _ in range(500):
        kind, pointer = rng.randrange(4), rng.getrandbits(12)
        assert child_fields(child_word(kind, pointer)) == (kind, pointer)
        fields = (rng.getrandbits(32), rng.getrandbits(4), rng.getrandbits(14), rng.getrandbits(14))
        assert node_fields(node_word(*fields)) == fields
        root = (rng.random() < 0.5, rng.getrandbits(14), rng.getrandbits(13))
        assert root_fields(root_data(*root)) == root
        write = Write(rng.randrange(5), rng.randrange(4), rng.getrandbits(13), rng.getrandbits(384))
        assert Write.from_line(write.line()) == write

    assert node_word(0xDEADBEEF, 9, 0x2001, 0x1002) == 0xDEADBEEF | 9 << 32 | 0x2001 << 36 | 0x1002 << 50
    assert leaf_pointer(0xAB, 5) == 0x5AB
    assert root_data(True, child_word(CHILD_LEAF, 0x3C7), 0x1001) == 1 | (0x2000 | 0x3C7) << 1 | 0x1001 << 15
    assert node_write(2, 5, 100, 0).register == 0 | 2 << 4 | (5 << 7 | 100) << 16
    assert rule_write(3, 200, 6, 0).register == 1 | 3 << 4 | (200 << 3 | 6) << 16
    assert root_write(1, 1, True, 0, 0).register == 2 | 1 << 4 | 1 << 16


def test_vector_words_round_trip(tmp_path):
    rng = random.Random(3)
    stimulus = Stimulus(rng)
    for _ in range(200):
        key, tag = stimulus.key_random(), rng.getrandbits(16)
        assert lookup_fields(lookup_word(key, tag)) == (key, tag)
    result = lookup(TableImage(default_action=0x5A5A5A5A5A), Key())
    assert expect_word(0xBEEF, result) == 0xBEEF << 56 | 0x5A5A5A5A5A
    result.hit, result.rule = True, 0x1ABC
    assert expect_word(0xBEEF, result) == 0xBEEF << 56 | 1 << 52 | 0x1ABC << 39 | 0x5A5A5A5A5A
    assert expect_fields(expect_word(0xBEEF, result)) == (0xBEEF, True, 0x1ABC, 0x5A5A5A5A5A)
    assert lookup_word(Key(src=1 << 127, flags=3), 0x1234) == 1 << 311 + 16 | 3 << 16 | 0x1234

    writes = [Write(rng.randrange(5), rng.randrange(4), rng.getrandbits(13), rng.getrandbits(384)) for _ in range(20)]
    (tmp_path / "w.hex").write_text("// header\n" + "".join(write.line() + "\n" for write in writes))
    assert read_writes(tmp_path / "w.hex") == writes


# -----------------------------------------------------------------------------
# Walk against linear search
# -----------------------------------------------------------------------------
@pytest.mark.parametrize("lanes", [2, 3, 5, 8])
@pytest.mark.parametrize("seed", [11, 12, 13])
def test_walk_equals_linear_search(seed, lanes):
    rng, stimulus, rules, build = random_build(seed * 10 + lanes, lanes)
    encoding = Encoding(rng, empty_styles=("empty", "reserved", "zero_leaf", "deep_node"), full_counts=True,
                        slice9_fields=tuple(range(9, 16)), junk_lanes=0.5, lane_order="shuffle",
                        pointer_noise=True)
    actions = {rule.number: rng.getrandbits(39) for rule in rules}
    image = TableImage().apply_all(table_writes(build, actions, 77, encoding))

    events = Counter()
    for key in keys_for(rng, stimulus, rules, 400):
        result = lookup(image, key, lanes)
        assert (result.hit, result.rule, result.action) == linear_search(rules, actions, 77, key)
        events.update(result.events)
    assert events["bucket_short"] and events["leaf_above_7"]


def test_rounds_against_tree_rule_lists():
    """Round count from the tree rule lists alone, with no table words."""
    for seed in range(5):
        rng, stimulus, rules, build = random_build(100 + seed, 8, 80)
        actions = {rule.number: 0 for rule in rules}
        image = TableImage().apply_all(table_writes(build, actions, 0))
        rounds = Counter()
        for key in keys_for(rng, stimulus, rules, 300):
            first, others = [], []
            for part in range(PARTS):
                trees = sorted((tree.tag, tree.tree, tree) for (p, _), tree in build.trees.items() if p == part)
                if trees:
                    first += [rule.number for rule in trees[0][2].rules if rule.matches(key)]
                    others += [tree.tag for _, _, tree in trees[1:]]
            best = min(first, default=None)
            expected = 2 if any(best is None or tag < best for tag in others) else 1
            assert lookup(image, key).rounds == expected
            rounds[expected] += 1
        assert rounds[1] and rounds[2]


def test_round_one_decides_below_every_other_tag():
    rng = random.Random(5)
    stimulus = Stimulus(rng)
    low = [stimulus.rule(number, "src") for number in range(1, 41)]
    high = [stimulus.rule(number, "dst") for number in range(5000, 5040)]
    subsets = [Subset(low[part::4], part, 0) for part in range(4)] + \
              [Subset(high[part::4], part, 1) for part in range(4)]
    build = build_trees(subsets, 8, rng)
    image = TableImage().apply_all(table_writes(build, {rule.number: 1 for rule in low + high}, 0))
    for rule in low:
        assert lookup(image, stimulus.key_for(rule)).rounds == 1
    miss = lookup(image, Key(src=1, dst=1, proto=255, zone=255))
    assert not miss.hit and miss.rounds == 2 and miss.need == 0b1111

    image.apply(root_write(0, 1, False, 0, 0))
    assert lookup(image, Key(src=1, dst=1, proto=255, zone=255)).need == 0b1110


def test_equal_tags():
    """Tree 0 goes first, and the other tree's equal tag is not below the best."""
    first = Rule(7, src=0xA << 124, src_len=4)
    second = Rule(7, dst=0xB << 124, dst_len=4)
    build = build_trees([Subset([first], 0, 0), Subset([second], 0, 1)], 8)
    image = TableImage().apply_all(table_writes(build, {7: 70}, 0))
    both = lookup(image, Key(src=0xA << 124, dst=0xB << 124))
    assert (both.hit, both.rule, both.rounds, both.round_one[0].tree) == (True, 7, 1, 0)
    second_only = lookup(image, Key(dst=0xB << 124))
    assert (second_only.hit, second_only.rule, second_only.rounds, second_only.need) == (True, 7, 2, 1)


# -----------------------------------------------------------------------------
# Hand-made tables
# -----------------------------------------------------------------------------
def catch_all(number):
    return Rule(number).encode()


def single_path_image(last_child, lanes_written=8, slice_field=9):
    """Partition 0 tree 0 walks levels 0 to 7 through node 0, then takes last_child."""
    image = TableImage()
    for level in range(LEVELS):
        below = child_word(CHILD_NODE, 0) if level < LEVELS - 1 else last_child
        image.apply(node_write(0, level, 0, node_word(0xFFFFFFFF, slice_field, below, 0)))
    for lane in range(lanes_written):
        image.apply(rule_write(0, 7, lane, catch_all(100 + lane)))
    image.apply(root_write(0, 0, True, child_word(CHILD_NODE, 0), 100))
    image.actions.update({100 + lane: lane for lane in range(8)})
    return image


def test_node_child_below_level_7_misses():
    assert lookup(single_path_image(child_word(CHILD_LEAF, leaf_pointer(7, 3))), Key()).rule == 100
    events = Counter()
    assert walk(single_path_image(child_word(CHILD_NODE, 0)), 0, 0, Key(), events=events) == (False, 0)
    assert events["empty_deep_node"] == 1


def test_leaf_counts():
    assert not lookup(single_path_image(child_word(CHILD_LEAF, leaf_pointer(7, 0))), Key()).hit

    image = single_path_image(child_word(CHILD_LEAF, leaf_pointer(7, 15)))
    for lane in range(7):
        image.apply(rule_write(0, 7, lane, Rule(50 + lane, src_len=129).encode()))
    assert lookup(image, Key(), lanes=8).rule == 107
    assert not lookup(image, Key(), lanes=4).hit

    image = single_path_image(child_word(CHILD_LEAF, leaf_pointer(7, 2)), lanes_written=2)
    assert lookup(image, Key(), lanes=8).rule == 100
    with pytest.raises(LookupError):
        lookup(single_path_image(child_word(CHILD_LEAF, leaf_pointer(7, 3)), lanes_written=2), Key())


def test_empty_kinds_and_slice_fields():
    for kind in (0, CHILD_RESERVED):
        assert not lookup(single_path_image(child_word(kind, leaf_pointer(7, 3))), Key()).hit
    for field in range(9, 16):
        image = single_path_image(child_word(CHILD_LEAF, leaf_pointer(7, 1)), slice_field=field)
        image.apply(node_write(0, 3, 0, node_word(0x060000, field, child_word(CHILD_NODE, 0), 0)))
        assert lookup(image, Key(proto=5)).hit
        assert not lookup(image, Key(proto=6)).hit


def test_field_edges():
    address = 0x80000000_00000000_00000000_00000001
    assert Rule(1, src=address, src_len=0).matches(Key(src=0))
    assert Rule(1, src=address, src_len=1).matches(Key(src=address ^ 0x7FFF))
    assert not Rule(1, src=address, src_len=1).matches(Key(src=0))
    assert Rule(1, src=address, src_len=127).matches(Key(src=address ^ 1))
    assert not Rule(1, src=address, src_len=127).matches(Key(src=address ^ 2))
    assert not Rule(1, src=address, src_len=128).matches(Key(src=address ^ 1))
    assert not Rule(1, src=address, src_len=129).matches(Key(src=address))
    assert Rule(1, dport_lo=80, dport_hi=80).matches(Key(dport=80))
    assert not Rule(1, dport_lo=80, dport_hi=80).matches(Key(dport=81))
    assert not Rule(1, sport_lo=9, sport_hi=8).matches(Key(sport=8))
    assert Rule(1, flags_value=0x12, flags_mask=0x10).matches(Key(flags=0x10))
    assert not Rule(1, flags_value=0x12, flags_mask=0x12).matches(Key(flags=0x10))
    tcp = Rule(1, proto=6, proto_any=False, spare=True)
    assert tcp.matches(Key(proto=6), revision=1)
    assert not tcp.matches(Key(proto=6), revision=2)
    assert tcp.matches(Key(proto=6, flags=0x04), revision=2)
    assert tcp.matches(Key(proto=6, flags=0x10), revision=2)
    assert Rule(1, spare=True).matches(Key(proto=6), revision=2)


# -----------------------------------------------------------------------------
# Revision 2
# -----------------------------------------------------------------------------
SPARE_RULES = {
    "tcp": Rule(1, proto=6, proto_any=False, spare=True),
    "tcp_clear": Rule(2, proto=6, proto_any=False),
    "any_6": Rule(3, proto=6, proto_any=True, spare=True),
    "any_17": Rule(4, proto=17, proto_any=True, spare=True),
    "udp": Rule(5, proto=17, proto_any=False, spare=True),
}


@pytest.mark.parametrize("name", sorted(SPARE_RULES))
def test_spare_bit_every_flag_value(name):
    """Only a TCP rule with the spare bit set needs ACK or RST, and only in revision 2."""
    rule = SPARE_RULES[name]
    for proto in (6, 17):
        for flags in range(256):
            key = Key(proto=proto, flags=flags)
            base = rule.proto_any or proto == rule.proto
            assert rule.matches(key) == rule.matches(key, revision=1) == base
            needs_flag = name == "tcp" and not flags & 0x14
            assert rule.matches(key, revision=2) == (base and not needs_flag), (proto, flags)


def test_spare_bit_with_flag_masks():
    ack_clear = Rule(1, proto=6, proto_any=False, flags_value=0x00, flags_mask=0x10, spare=True)
    both_clear = Rule(2, proto=6, proto_any=False, flags_value=0x00, flags_mask=0x14, spare=True)
    rst_set = Rule(3, proto=6, proto_any=False, flags_value=0x04, flags_mask=0x04, spare=True)
    for flags in range(256):
        key = Key(proto=6, flags=flags)
        assert ack_clear.matches(key, revision=2) == (flags & 0x14 == 0x04)
        assert ack_clear.matches(key, revision=1) == (flags & 0x10 == 0)
        assert not both_clear.matches(key, revision=2)
        assert both_clear.matches(key, revision=1) == (flags & 0x14 == 0)
        assert rst_set.matches(key, revision=2) == rst_set.matches(key, revision=1) == bool(flags & 0x04)


def test_spare_bit_is_rule_word_bit_383():
    rng = random.Random(21)
    stimulus = Stimulus(rng)
    assert Rule.decode(1 << 383) == Rule(0, sport_hi=0, dport_hi=0, proto_any=False, zone_any=False, spare=True)
    for number in range(1, 100):
        rule = replace(stimulus.rule(number), spare=False)
        word = rule.encode()
        assert word >> 383 == 0
        assert Rule.decode(word | 1 << 383) == replace(rule, spare=True)


def spare_build(seed, count=120):
    """Random rule set, mostly TCP, with the spare bit set on about half of the rules."""
    rng, stimulus, rules, _ = random_build(seed, 8, count)
    tcp = {"proto": 6, "proto_any": False}
    rules = [replace(rule, spare=rng.random() < 0.5, **(tcp if rng.random() < 0.6 else {})) for rule in rules]
    build = build_rule_set(rules, 8, rng, [8] * 8)
    actions = {rule.number: rng.getrandbits(39) for rule in rules}
    writes = table_writes(build, actions, 55, Encoding(rng, lane_order="shuffle"))
    return rng, stimulus, rules, actions, writes


def spare_keys(rng, stimulus, rules, count):
    return [replace(key, flags=key.flags & ~0x14 | rng.choice((0, 0x04, 0x10, 0x14)))
            for key in keys_for(rng, stimulus, rules, count)]


@pytest.mark.parametrize("seed", [31, 32, 33])
def test_revision_2_walk_equals_linear_search(seed):
    rng, stimulus, rules, actions, writes = spare_build(seed)
    image = TableImage().apply_all(writes)
    changed = 0
    for key in spare_keys(rng, stimulus, rules, 400):
        second = lookup(image, key, revision=2)
        assert (second.hit, second.rule, second.action) == linear_search(rules, actions, 55, key, revision=2)
        first = lookup(image, key, revision=1)
        changed += (first.hit, first.rule) != (second.hit, second.rule)
        if key.flags & 0x14 or key.proto != 6:
            assert (first.hit, first.rule, first.rounds) == (second.hit, second.rule, second.rounds)
    assert changed >= 10


def test_revision_1_ignores_spare_bit():
    """Setting or clearing every spare bit leaves every revision 1 result as it was."""
    rng, stimulus, rules, actions, writes = spare_build(34)
    image = TableImage().apply_all(writes)
    variants = []
    for spare in (0, 1):
        variants.append(TableImage().apply_all(
            [replace(write, data=write.data & ~(1 << 383) | spare << 383) if write.target == TGT_RULE else write
             for write in writes]))
    taken = 0
    for key in spare_keys(rng, stimulus, rules, 300):
        first = lookup(image, key, revision=1)
        outcome = (first.hit, first.rule, first.action, first.rounds)
        for result in [lookup(image, key)] + [lookup(variant, key) for variant in variants]:
            assert (result.hit, result.rule, result.action, result.rounds) == outcome
        second = lookup(variants[1], key, revision=2)
        taken += (second.hit, second.rule) != (first.hit, first.rule)
    assert taken >= 10


def test_revision_2_adds_round_two():
    """A spare TCP rule that stops matching can leave round one without a best below the other tag."""
    build = build_trees([Subset([Rule(5, proto=6, proto_any=False, spare=True)], 0, 0),
                         Subset([Rule(10)], 0, 1)], 8)
    image = TableImage().apply_all(table_writes(build, {5: 50, 10: 100}, 7))
    expected = {(0x00, 1): (True, 5, 50, 1), (0x00, 2): (True, 10, 100, 2),
                (0x10, 2): (True, 5, 50, 1), (0x04, 2): (True, 5, 50, 1), (0x14, 2): (True, 5, 50, 1)}
    for (flags, revision), outcome in expected.items():
        result = lookup(image, Key(proto=6, flags=flags), revision=revision)
        assert (result.hit, result.rule, result.action, result.rounds) == outcome
    result = lookup(image, Key(proto=17), revision=2)
    assert (result.hit, result.rule, result.rounds) == (True, 10, 2)


# -----------------------------------------------------------------------------
# Build limits and the rebuild space rule
# -----------------------------------------------------------------------------
def test_build_failures():
    same = [Rule(number, src=5, src_len=128) for number in range(1, 10)]
    with pytest.raises(BuildError, match="overlap"):
        build_trees([Subset(same, 0, 0)], 8)
    assert build_trees([Subset(same[:8], 0, 0)], 8)

    exact = [Rule(number, src=number << 64, src_len=128) for number in range(1, 600)]
    with pytest.raises(BuildError, match="below level 7"):
        build_trees([Subset(exact[:257], 0, 0, 1)], 8)
    with pytest.raises(BuildError, match="partition 1"):
        build_trees([Subset(exact[:200], 1, 0, 1), Subset(exact[200:400], 1, 1, 1)], 8)
    assert build_trees([Subset(exact[:200], 1, 0, 1), Subset(exact[200:400], 2, 0, 1)], 8)
    with pytest.raises(BuildError):
        build_trees([Subset(same[:8], 0, 0)], 9)


def test_rebuild_rule_boundaries():
    assert rebuild_fits(85, 85) and not rebuild_fits(86, 85) and not rebuild_fits(85, 86)
    assert rebuild_fits(128, 0) and not rebuild_fits(129, 0)
    assert rebuild_fits(100, 56) and not rebuild_fits(100, 57) and rebuild_fits(56, 100)
    assert rebuild_fits(42, 43, NODES) and not rebuild_fits(43, 43, NODES)


@pytest.mark.parametrize("size_a, size_b", [(85, 85), (86, 85), (100, 50), (100, 56), (128, 0), (129, 0), (10, 123)])
def test_rebuild_rule_against_allocation(size_a, size_b):
    """Each tree's rebuild is tried in the entries the two live trees leave free."""
    space = PartitionSpace(0)
    tops = []
    for size in (size_a, size_b):
        leaves = [Leaf([]) for _ in range(size)]
        for leaf in leaves:
            space.allocate(leaf)
        tops.append(leaves)
    fits = True
    for size in (size_a, size_b):
        trial = PartitionSpace(0)
        trial.buckets = set(space.buckets)
        try:
            for _ in range(size):
                trial.allocate(Leaf([]))
        except BuildError:
            fits = False
    assert fits == rebuild_fits(size_a, size_b) == (size_a + size_b + max(size_a, size_b) <= BUCKETS)


def test_rebuild_rule_on_built_partition():
    """Rebuilding each tree of a built partition in its free entries succeeds exactly when the rule holds."""
    rng = random.Random(9)
    outcomes = Counter()
    for count, guards in ((40, 0), (150, 0), (300, 0), (420, 0), (60, LEVELS), (200, LEVELS)):
        rules = [Rule(number, src=rng.getrandbits(128), src_len=128) for number in range(1, count + 1)]
        build = build_trees([Subset(rules[::2], 0, 0, 2, guards), Subset(rules[1::2], 0, 1, 2, guards)], 8, rng)
        fits = partition_rebuild_fits(build.trees[0, 0], build.trees[0, 1])
        rebuilt = True
        for tree in (0, 1):
            trial = PartitionSpace(0)
            trial.nodes = [set(level) for level in build.spaces[0].nodes]
            trial.buckets = set(build.spaces[0].buckets)
            try:
                trial.allocate(grow(build.trees[0, tree].rules, 2, guards))
            except BuildError:
                rebuilt = False
        assert rebuilt == fits
        buckets_fit = rebuild_fits(build.trees[0, 0].usage()[0], build.trees[0, 1].usage()[0])
        outcomes[fits, buckets_fit] += 1
    assert outcomes[True, True] and outcomes[False, False] and outcomes[False, True]


# -----------------------------------------------------------------------------
# Committed vectors
# -----------------------------------------------------------------------------
@pytest.mark.parametrize("name", sorted(gen_cases.CASES))
def test_committed_case_is_current(name, tmp_path):
    gen_cases.main(["--case", name, "--out", str(tmp_path)])
    fresh = sorted(path.name for path in (tmp_path / name).glob("*.hex"))
    kept = sorted(path.name for path in (CASES / name).glob("*.hex"))
    assert fresh == kept
    for file in fresh:
        assert (tmp_path / name / file).read_text() == (CASES / name / file).read_text(), file


@pytest.mark.parametrize("name", sorted(gen_cases.CASES))
def test_committed_case_replays(name):
    """Replays the files alone: tables from writes.hex, each key through the model."""
    folder = CASES / name
    writes = read_writes(folder / "writes.hex")
    lookups = [lookup_fields(word) for word in read_hex(folder / "lookups.hex")]
    assert read_hex(folder / "meta.hex") == [len(writes), len(lookups)]
    assert len(writes) <= 300 and len(lookups) <= 2000

    targets = [write.target for write in writes]
    roots = targets.index(TGT_ROOT)
    assert set(targets[roots:]) == {TGT_ROOT} and targets[roots - 1] == TGT_DEFAULT
    assert TGT_ROOT not in targets[:roots] and TGT_DEFAULT not in targets[:roots - 1]

    image = TableImage().apply_all(writes)
    phases = [(image, "expect.hex", "rounds.hex", 1)]
    if (folder / "expect_r2.hex").exists():
        phases.append((image, "expect_r2.hex", "rounds_r2.hex", 2))
    if (folder / "writes_between.hex").exists():
        between = read_writes(folder / "writes_between.hex")
        assert read_hex(folder / "meta_between.hex") == [len(between)]
        phases.append((image.copy().apply_all(between), "expect_after.hex", "rounds_after.hex", 1))
    for table, expect_file, rounds_file, revision in phases:
        expected = [expect_fields(word) for word in read_hex(folder / expect_file)]
        rounds = read_hex(folder / rounds_file)
        for (key, tag), (expect_tag, hit, rule, action), count in zip(lookups, expected, rounds, strict=True):
            result = lookup(table, key, revision=revision)
            assert (tag, result.hit, result.rule, result.action, result.rounds) == \
                   (expect_tag, hit, rule, action, count)
