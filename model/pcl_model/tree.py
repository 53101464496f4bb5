# =============================================================================
# tree.py : rule subsets, tree building and entry allocation
# =============================================================================
from bisect import bisect_left
from collections import Counter
from dataclasses import dataclass, field

from .constants import BUCKETS, LANES, LANES_MAX, LANES_MIN, LEVELS, NODES, PARTS, SLICES
from .rules import ADDRESS_BITS, slice_limit

TREES = 2
FULL_REGION = tuple((0, slice_limit(index)) for index in range(SLICES))


class BuildError(Exception):
    pass


# -----------------------------------------------------------------------------
# Tree shapes
# -----------------------------------------------------------------------------
class Empty:
    pass


EMPTY = Empty()


@dataclass(eq=False)
class Leaf:
    rules: list
    bucket: int = None


@dataclass(eq=False)
class Split:
    level: int
    slice: int
    threshold: int
    left: object
    right: object
    index: int = None


def walk_shape(top):
    """Every Split and Leaf below `top`, parents first."""
    pending = [top]
    while pending:
        item = pending.pop()
        if isinstance(item, Split):
            yield item
            pending.append(item.right)
            pending.append(item.left)
        elif isinstance(item, Leaf):
            yield item


def split_regions(top, region=FULL_REGION):
    """(split, parent, side, region) for every Split, where region bounds the keys reaching it."""
    pending = [(top, None, None, region)]
    while pending:
        item, parent, side, bounds = pending.pop()
        if not isinstance(item, Split):
            continue
        yield item, parent, side, bounds
        low, high = bounds[item.slice]
        left = _narrow(bounds, item.slice, low, item.threshold - 1)
        right = _narrow(bounds, item.slice, item.threshold, high)
        pending.append((item.right, item, "right", right))
        pending.append((item.left, item, "left", left))


def _narrow(region, index, low, high):
    bounds = list(region)
    bounds[index] = (low, high)
    return tuple(bounds)


# -----------------------------------------------------------------------------
# Tree growth
# -----------------------------------------------------------------------------
def grow(rules, capacity, guards=0, level=0, region=FULL_REGION):
    """Shape of a tree whose first node would sit at `level`."""
    if len(rules) <= capacity:
        return _guarded_leaf(rules, guards, level, region)
    if level >= LEVELS:
        raise BuildError(f"{len(rules)} rules still share a leaf below level {LEVELS - 1}")

    choice = best_split(rules, region)
    if choice is None:
        numbers = sorted(rule.number for rule in rules)
        raise BuildError(f"{len(rules)} rules overlap on every slice (rules {numbers[:10]})")
    index, threshold = choice

    low, high = region[index]
    left = [rule for rule in rules if rule.bounds[index][0] < threshold]
    right = [rule for rule in rules if rule.bounds[index][1] >= threshold]
    return Split(level, index, threshold,
                 grow(left, capacity, guards, level + 1, _narrow(region, index, low, threshold - 1)),
                 grow(right, capacity, guards, level + 1, _narrow(region, index, threshold, high)))


def best_split(rules, region):
    """Slice and threshold that leave the smaller larger side, then the least copying."""
    count = len(rules)
    best = None
    for index in range(SLICES):
        low, high = region[index]
        starts = sorted(rule.bounds[index][0] for rule in rules)
        ends = sorted(rule.bounds[index][1] for rule in rules)
        candidates = {value for value in starts if low < value <= high}
        candidates |= {value + 1 for value in ends if low < value + 1 <= high}
        for threshold in candidates:
            left = bisect_left(starts, threshold)
            right = count - bisect_left(ends, threshold)
            if left == count or right == count:
                continue
            score = (max(left, right), left + right, index, threshold)
            if best is None or score < best:
                best = score
    return None if best is None else best[2:]


def _guarded_leaf(rules, guards, level, region):
    """Leaf, behind up to `guards` nodes that send keys outside its rules to an empty child.

    A miss that ends on an empty child reads no bucket, which saves the power of a
    rule-bank read, so spare levels above a leaf can be spent this way.
    """
    leaf = Leaf(sorted(rules, key=lambda rule: rule.number))
    if guards <= 0 or level >= LEVELS or not rules:
        return leaf

    best = None
    for index in range(SLICES):
        low, high = region[index]
        start = min(max(rule.bounds[index][0], low) for rule in rules)
        end = max(min(rule.bounds[index][1], high) for rule in rules)
        span = high - low + 1
        for gap, side in ((start - low, "low"), (high - end, "high")):
            if gap > 0 and (best is None or gap / span > best[0]):
                best = (gap / span, index, side, start, end)
    if best is None:
        return leaf

    _, index, side, start, end = best
    low, high = region[index]
    if side == "low":
        inner = _guarded_leaf(rules, guards - 1, level + 1, _narrow(region, index, start, high))
        return Split(level, index, start, EMPTY, inner)
    inner = _guarded_leaf(rules, guards - 1, level + 1, _narrow(region, index, low, end))
    return Split(level, index, end + 1, inner, EMPTY)


# -----------------------------------------------------------------------------
# Entry allocation
# -----------------------------------------------------------------------------
class PartitionSpace:
    """Node and bucket entries in use in one partition."""

    def __init__(self, partition):
        self.partition = partition
        self.nodes = [set() for _ in range(LEVELS)]
        self.buckets = set()

    def allocate(self, top, rng=None):
        """Give free entries to every Split and Leaf of `top` that has none."""
        wanted = Counter()
        leaves = 0
        for item in walk_shape(top):
            if isinstance(item, Split) and item.index is None:
                wanted[item.level] += 1
            elif isinstance(item, Leaf) and item.bucket is None:
                leaves += 1

        node_free = {}
        for level, count in wanted.items():
            node_free[level] = self._take(self.nodes[level], NODES, count, rng,
                                          f"level {level} needs {count} more nodes")
        bucket_free = self._take(self.buckets, BUCKETS, leaves, rng, f"needs {leaves} more buckets")

        for item in walk_shape(top):
            if isinstance(item, Split) and item.index is None:
                item.index = node_free[item.level].pop(0)
                self.nodes[item.level].add(item.index)
            elif isinstance(item, Leaf) and item.bucket is None:
                item.bucket = bucket_free.pop(0)
                self.buckets.add(item.bucket)

    def release(self, top):
        for item in walk_shape(top):
            if isinstance(item, Split):
                self.nodes[item.level].discard(item.index)
            else:
                self.buckets.discard(item.bucket)

    def _take(self, used, size, count, rng, message):
        free = [entry for entry in range(size) if entry not in used]
        if len(free) < count:
            raise BuildError(f"partition {self.partition} {message}, {len(free)} free")
        return rng.sample(free, count) if rng else free[:count]


# -----------------------------------------------------------------------------
# Rule set build
# -----------------------------------------------------------------------------
@dataclass
class Subset:
    rules: list
    partition: int
    tree: int
    capacity: int = None
    guards: int = 0


@dataclass
class TreeBuild:
    partition: int
    tree: int
    rules: list
    top: object
    tag: int

    def usage(self):
        """Buckets and nodes per level held by this tree."""
        levels = [0] * LEVELS
        buckets = 0
        for item in walk_shape(self.top):
            if isinstance(item, Split):
                levels[item.level] += 1
            else:
                buckets += 1
        return buckets, levels

    def depth(self):
        return max((item.level + 1 for item in walk_shape(self.top) if isinstance(item, Split)), default=0)


@dataclass
class Build:
    lanes: int
    trees: dict = field(default_factory=dict)
    spaces: list = field(default_factory=lambda: [PartitionSpace(part) for part in range(PARTS)])

    @property
    def rules(self):
        return [rule for tree in self.trees.values() for rule in tree.rules]


def build_trees(subsets, lanes=LANES, rng=None):
    """Grow and place each subset as one tree, or raise BuildError."""
    if not LANES_MIN <= lanes <= LANES_MAX:
        raise BuildError(f"LANES {lanes} outside {LANES_MIN} to {LANES_MAX}")
    if len(subsets) > PARTS * TREES:
        raise BuildError(f"{len(subsets)} subsets for {PARTS * TREES} trees")

    build = Build(lanes)
    for subset in subsets:
        place = (subset.partition, subset.tree)
        if place in build.trees:
            raise BuildError(f"partition {place[0]} tree {place[1]} given twice")
        if not subset.rules:
            continue
        capacity = subset.capacity or lanes
        if capacity > lanes:
            raise BuildError(f"leaf capacity {capacity} above LANES {lanes}")
        try:
            top = grow(list(subset.rules), capacity, subset.guards)
        except BuildError as error:
            raise BuildError(f"partition {place[0]} tree {place[1]}: {error}") from None
        tag = min(rule.number for rule in subset.rules)
        build.trees[place] = TreeBuild(*place, list(subset.rules), top, tag)

    for place in sorted(build.trees):
        build.spaces[place[0]].allocate(build.trees[place].top, rng)
    return build


def group_rules(rules, count=PARTS * TREES):
    """Split a rule set into subsets by the field each rule is most specific in.

    Rules that wildcard a field copy into both sides of every split on it, so
    each subset keeps rules that are specific in the same field.
    """
    families = {}
    for rule in sorted(rules, key=lambda rule: rule.number):
        families.setdefault(_family(rule), []).append(rule)

    names = sorted(families, key=lambda name: -len(families[name]))[:count]
    for name in sorted(families, key=lambda name: -len(families[name]))[count:]:
        families[names[-1]].extend(families.pop(name))
    shares = {name: 1 for name in names}
    for _ in range(count - len(names)):
        name = max(names, key=lambda name: len(families[name]) / shares[name])
        shares[name] += 1

    groups = []
    for name in names:
        members = sorted(families[name], key=lambda rule: rule.number)
        parts = shares[name]
        for part in range(parts):
            chunk = members[part * len(members) // parts:(part + 1) * len(members) // parts]
            if chunk:
                groups.append(chunk)
    return groups


def _family(rule):
    src = min(rule.src_len, ADDRESS_BITS)
    dst = min(rule.dst_len, ADDRESS_BITS)
    ports = 32 - (max(rule.sport_hi - rule.sport_lo, 0) + 1).bit_length() \
        - (max(rule.dport_hi - rule.dport_lo, 0) + 1).bit_length() + 2
    other = 8 * (not rule.proto_any) + 8 * (not rule.zone_any) + bin(rule.flags_mask).count("1")
    scores = {"src": src, "dst": dst, "ports": ports, "other": other}
    return max(scores, key=lambda name: scores[name])


def place_groups(groups, capacities=None, guards=None):
    """Lowest tags to tree 0 of partitions 0 to 3, the rest to tree 1."""
    ordered = sorted(groups, key=lambda group: min(rule.number for rule in group))
    subsets = []
    for position, group in enumerate(ordered):
        subsets.append(Subset(group, position % PARTS, position // PARTS,
                              capacities[position] if capacities else None,
                              guards[position] if guards else 0))
    return subsets


def build_rule_set(rules, lanes=LANES, rng=None, capacities=None, guards=None):
    return build_trees(place_groups(group_rules(rules), capacities, guards), lanes, rng)


# -----------------------------------------------------------------------------
# Rebuild space
# -----------------------------------------------------------------------------
def rebuild_fits(size_a, size_b, capacity=BUCKETS):
    """True while either of two trees holding size_a and size_b entries can be rebuilt.

    A rebuilt tree is written into free entries while the old tree stays live,
    and the old entries are freed only after the root write. Rebuilding tree A
    at its present size therefore needs size_a free entries beside the
    size_a + size_b in use, that is 2 * size_a + size_b <= capacity. Either tree
    can be rebuilt when size_a + size_b + max(size_a, size_b) <= capacity. For
    buckets the capacity is 256 per partition, which allows 85 + 85 at an even
    split, or 170 of 256 buckets in use. Nodes are counted per level against
    128 entries, and the rule must hold at every level. A rebuilt tree that
    grows needs its new size free instead, and a subtree replaced through its
    parent node needs the new subtree's entries free in the same way.
    """
    return size_a + size_b + max(size_a, size_b) <= capacity


def partition_rebuild_fits(tree_a, tree_b):
    """rebuild_fits for buckets and for the nodes of every level of one partition."""
    buckets_a, levels_a = tree_a.usage() if tree_a else (0, [0] * LEVELS)
    buckets_b, levels_b = tree_b.usage() if tree_b else (0, [0] * LEVELS)
    if not rebuild_fits(buckets_a, buckets_b, BUCKETS):
        return False
    return all(rebuild_fits(a, b, NODES) for a, b in zip(levels_a, levels_b))
