# =============================================================================
# lookup.py : tree walk, two-round lookup and linear search
# =============================================================================
from collections import Counter
from dataclasses import dataclass, field

from .constants import CHILD_LEAF, CHILD_NODE, LANES, LEVELS, PARTS
from .rules import Rule
from .tables import child_fields, node_fields


@dataclass
class PartitionField:
    hit: bool = False
    rule: int = 0
    tree: int = 0
    other_tag: int = 0
    other_valid: bool = False


@dataclass
class Result:
    hit: bool
    rule: int
    action: int
    rounds: int
    round_one: list
    need: int = 0
    round_two: list = None
    events: Counter = field(default_factory=Counter)

    @property
    def best_partition(self):
        """Partition holding the round-one best, or None on a round-one miss."""
        hits = [(item.rule, part) for part, item in enumerate(self.round_one) if item.hit]
        return min(hits)[1] if hits else None


# -----------------------------------------------------------------------------
# Tree walk
# -----------------------------------------------------------------------------
def walk(image, partition, tree, key, lanes=LANES, revision=1, events=None):
    """(hit, rule) of one tree, reading the image as the partition does."""
    events = Counter() if events is None else events
    root = image.roots[partition][tree]
    if not root.valid:
        events["walk_invalid_root"] += 1
        return False, 0

    kind, pointer = child_fields(root.child)
    level = 0
    while kind == CHILD_NODE:
        if level == LEVELS:
            events["empty_deep_node"] += 1
            return False, 0
        threshold, slice_field, left, right = node_fields(image.node(partition, level, pointer & 0x7F))
        events[f"slice_field_{slice_field}"] += 1
        if pointer >> 7:
            events["node_pointer_noise"] += 1
        kind, pointer = child_fields(left if key.slice(slice_field) < threshold else right)
        level += 1

    if kind != CHILD_LEAF:
        events["empty_reserved" if kind else "empty_kind0"] += 1
        return False, 0

    events["leaf_at_root" if level == 0 else "leaf_above_7" if level < LEVELS else "leaf_at_7"] += 1
    bucket, count = pointer & 0xFF, pointer >> 8
    if count == 0:
        events["empty_count0"] += 1
        return False, 0
    if count > lanes:
        events["count_over_lanes"] += 1
    if count >= lanes:
        events["bucket_full"] += 1
    else:
        events["bucket_short"] += 1

    best = None
    for lane in range(min(count, lanes)):
        rule = Rule.decode(image.rule(partition, bucket, lane))
        matched = rule.matches(key, revision)
        events[f"rule_{rule.number}_{'match' if matched else 'miss'}"] += 1
        if matched and (best is None or rule.number < best[0]):
            best = (rule.number, lane)
    if best is None:
        events["bucket_miss"] += 1
        return False, 0
    events[f"best_lane_{best[1]}"] += 1
    return True, best[0]


# -----------------------------------------------------------------------------
# Two-round lookup
# -----------------------------------------------------------------------------
def round_one(image, key, lanes=LANES, revision=1, events=None):
    events = Counter() if events is None else events
    fields = []
    for part in range(PARTS):
        tree_0, tree_1 = image.roots[part]
        if tree_0.valid and tree_1.valid:
            chosen = 0 if tree_0.tag <= tree_1.tag else 1
            if tree_0.tag == tree_1.tag:
                events["equal_tags"] += 1
            other = image.roots[part][1 - chosen]
            item = PartitionField(tree=chosen, other_tag=other.tag, other_valid=True)
        elif tree_0.valid or tree_1.valid:
            item = PartitionField(tree=0 if tree_0.valid else 1)
            events[f"single_tree_{item.tree}"] += 1
        else:
            fields.append(PartitionField())
            continue
        item.hit, item.rule = walk(image, part, item.tree, key, lanes, revision, events)
        fields.append(item)
    return fields


def best_of(fields):
    hits = [item.rule for item in fields if item.hit]
    return (True, min(hits)) if hits else (False, 0)


def lookup(image, key, lanes=LANES, revision=1, second=None):
    """Lookup as the block runs it, with round two read from `second` if given.

    `second` is the image after a table write that lands between the two
    rounds. The action of a two-round lookup is read after round two, so it
    also comes from that image.
    """
    second = second or image
    events = Counter()
    first = round_one(image, key, lanes, revision, events)
    best_hit, best_rule = best_of(first)

    need = 0
    for part, item in enumerate(first):
        if item.other_valid and (not best_hit or item.other_tag < best_rule):
            need |= 1 << part
    if not need:
        action = image.action(best_rule) if best_hit else image.default_action
        return Result(best_hit, best_rule, action, 1, first, 0, None, events)

    events[f"mask_{need:04b}"] += 1
    second_fields = []
    for part in range(PARTS):
        if need >> part & 1:
            tree = 1 - first[part].tree
            hit, rule = walk(second, part, tree, key, lanes, revision, events)
            second_fields.append(PartitionField(hit, rule, tree))
        else:
            second_fields.append(PartitionField())
    hit, rule = best_of([PartitionField(best_hit, best_rule)] + second_fields)
    action = second.action(rule) if hit else second.default_action
    return Result(hit, rule, action, 2, first, need, second_fields, events)


# -----------------------------------------------------------------------------
# Linear search
# -----------------------------------------------------------------------------
def linear_search(rules, actions, default_action, key, revision=1):
    """(hit, rule, action) of the lowest-numbered matching rule."""
    numbers = [rule.number for rule in rules if rule.matches(key, revision)]
    if not numbers:
        return False, 0, default_action
    return True, min(numbers), actions[min(numbers)]
