# =============================================================================
# tables.py : table words, write sequence and table image
# =============================================================================
from dataclasses import dataclass, field

from .constants import (ACTION_W, BUCKETS, CHILD_EMPTY, CHILD_LEAF, CHILD_NODE, CHILD_RESERVED,
                        LANES_MAX, LEVELS, NODES, PARTS, RULE_WORD_W, SLICES, TGT_ACTION,
                        TGT_DEFAULT, TGT_NODE, TGT_ROOT, TGT_RULE)
from .rules import MASK32, Rule
from .tree import Leaf, Split, TREES, walk_shape

ACTION_MASK = (1 << ACTION_W) - 1
RULE_MASK = (1 << RULE_WORD_W) - 1
NODE_MASK = (1 << 64) - 1
COUNT_MAX = 15


# -----------------------------------------------------------------------------
# Child, node and root words
# -----------------------------------------------------------------------------
def child_word(kind, pointer):
    return (kind & 3) << 12 | pointer & 0xFFF


def child_fields(word):
    return word >> 12 & 3, word & 0xFFF


def leaf_pointer(bucket, count):
    return (count & 0xF) << 8 | bucket & 0xFF


def node_word(threshold, slice_field, left, right):
    return threshold & MASK32 | (slice_field & 0xF) << 32 | (left & 0x3FFF) << 36 | (right & 0x3FFF) << 50


def node_fields(word):
    """(threshold, slice field, left child, right child)"""
    return word & MASK32, word >> 32 & 0xF, word >> 36 & 0x3FFF, word >> 50 & 0x3FFF


def root_data(valid, child, tag):
    return int(valid) | (child & 0x3FFF) << 1 | (tag & 0x1FFF) << 15


def root_fields(data):
    """(valid, child, tag)"""
    return bool(data & 1), data >> 1 & 0x3FFF, data >> 15 & 0x1FFF


# -----------------------------------------------------------------------------
# Table write
# -----------------------------------------------------------------------------
@dataclass(frozen=True)
class Write:
    target: int
    partition: int
    index: int
    data: int

    @property
    def register(self):
        """Value of the TARGET register."""
        return self.target & 7 | (self.partition & 3) << 4 | (self.index & 0x1FFF) << 16

    def line(self):
        return f"{self.register:08x}{self.data:096x}"

    @classmethod
    def from_register(cls, register, data):
        return cls(register & 7, register >> 4 & 3, register >> 16 & 0x1FFF, data)

    @classmethod
    def from_line(cls, text):
        value = int(text, 16)
        return cls.from_register(value >> RULE_WORD_W, value & RULE_MASK)


def node_write(partition, level, index, word):
    return Write(TGT_NODE, partition, level << 7 | index, word)


def rule_write(partition, bucket, lane, word):
    return Write(TGT_RULE, partition, bucket << 3 | lane, word)


def root_write(partition, tree, valid, child, tag):
    return Write(TGT_ROOT, partition, tree, root_data(valid, child, tag))


def action_write(number, action):
    return Write(TGT_ACTION, 0, number, action)


def default_write(action):
    return Write(TGT_DEFAULT, 0, 0, action)


# -----------------------------------------------------------------------------
# Encoding choices
# -----------------------------------------------------------------------------
@dataclass
class Encoding:
    """Equivalent encodings that the hardware must treat alike.

    empty_styles is drawn from for every empty child: "empty" (kind 0),
    "reserved" (kind 3), "zero_leaf" (a leaf of count 0 aimed at a bucket in
    use) and "deep_node" (a node child below level 7, used there only).
    """
    rng: object = None
    empty_styles: tuple = ("empty",)
    full_counts: bool = False
    slice9_fields: tuple = (SLICES - 1,)
    junk_lanes: float = 0.0
    junk_number: int = 0
    lane_order: str = "ascending"
    pointer_noise: bool = False

    def __post_init__(self):
        self.turns = {}

    def choose(self, options):
        return options[0] if self.rng is None else self.rng.choice(options)

    def rotate(self, name, options):
        """Next of `options` in turn, so that every choice appears."""
        turn = self.turns.get(name, 0)
        self.turns[name] = turn + 1
        return options[turn % len(options)]

    def noise(self, bits):
        return self.rng.getrandbits(bits) if self.pointer_noise and self.rng else 0


def junk_rule(number):
    """Catch-all word for lanes past the count, which must never be compared."""
    return Rule(number)


class TreeWriter:
    """Turns placed tree shapes of one build into node, bucket and root writes."""

    def __init__(self, lanes, encoding=None):
        self.lanes = lanes
        self.encoding = encoding or Encoding()

    def child(self, item, parent_level, used_buckets):
        """Child word for a shape below a node at parent_level (-1 for the root)."""
        encoding = self.encoding
        if isinstance(item, Split):
            return child_word(CHILD_NODE, encoding.noise(5) << 7 | item.index)
        if isinstance(item, Leaf):
            count = len(item.rules)
            if count == self.lanes and encoding.full_counts:
                count = encoding.choose(list(range(self.lanes, COUNT_MAX + 1)))
            return child_word(CHILD_LEAF, leaf_pointer(item.bucket, count))

        bottom = parent_level == LEVELS - 1
        styles = [style for style in encoding.empty_styles if style != "deep_node"]
        if bottom and "deep_node" in encoding.empty_styles:
            styles.insert(0, "deep_node")
        style = encoding.rotate(f"empty_{bottom}", styles or ["empty"])
        if style == "reserved":
            return child_word(CHILD_RESERVED, encoding.noise(12))
        if style == "zero_leaf":
            bucket = encoding.choose(sorted(used_buckets)) if used_buckets else 0
            return child_word(CHILD_LEAF, leaf_pointer(bucket, 0))
        if style == "deep_node":
            return child_word(CHILD_NODE, encoding.noise(12))
        return child_word(CHILD_EMPTY, encoding.noise(12))

    def tree_writes(self, partition, tree, top, tag, used_buckets):
        """(node writes, bucket writes, root write) for one tree."""
        nodes = []
        buckets = []
        for item in walk_shape(top):
            if isinstance(item, Split):
                nodes.append(self.node(partition, item, used_buckets))
            else:
                buckets.extend(self.bucket(partition, item))
        root = root_write(partition, tree, True, self.child(top, -1, used_buckets), tag)
        return nodes, buckets, root

    def node(self, partition, split, used_buckets):
        field = split.slice
        if field == SLICES - 1:
            field = self.encoding.rotate("slice9", list(self.encoding.slice9_fields))
        word = node_word(split.threshold, field,
                         self.child(split.left, split.level, used_buckets),
                         self.child(split.right, split.level, used_buckets))
        return node_write(partition, split.level, split.index, word)

    def bucket(self, partition, leaf):
        encoding = self.encoding
        rules = sorted(leaf.rules, key=lambda rule: rule.number)
        if encoding.lane_order == "descending":
            rules.reverse()
        elif encoding.lane_order == "shuffle" and encoding.rng:
            encoding.rng.shuffle(rules)
        writes = [rule_write(partition, leaf.bucket, lane, rule.encode()) for lane, rule in enumerate(rules)]
        if encoding.junk_lanes and len(rules) < self.lanes and encoding.rng.random() < encoding.junk_lanes:
            for lane in range(len(rules), self.lanes):
                writes.append(rule_write(partition, leaf.bucket, lane, junk_rule(encoding.junk_number).encode()))
        return writes


def table_writes(build, actions, default_action, encoding=None, extra=()):
    """Ordered writes: nodes, buckets, actions, default action, then roots.

    `extra` holds (partition, tree, top, tag) shapes whose nodes and buckets go
    in too while their root is left out, as for a rebuilt tree whose root is
    written later.
    """
    writer = TreeWriter(build.lanes, encoding)
    nodes, buckets, roots = [], [], []
    for place in sorted(build.trees):
        tree = build.trees[place]
        used = build.spaces[tree.partition].buckets
        tree_nodes, tree_buckets, root = writer.tree_writes(tree.partition, tree.tree, tree.top, tree.tag, used)
        nodes += tree_nodes
        buckets += tree_buckets
        roots.append(root)
    for partition, tree, top, tag in extra:
        tree_nodes, tree_buckets, _ = writer.tree_writes(partition, tree, top, tag,
                                                         build.spaces[partition].buckets)
        nodes += tree_nodes
        buckets += tree_buckets

    nodes.sort(key=lambda write: (write.partition, write.index))
    buckets.sort(key=lambda write: (write.partition, write.index))
    action_list = [action_write(number, actions[number]) for number in sorted(actions)]
    return nodes + buckets + action_list + [default_write(default_action)] + roots


# -----------------------------------------------------------------------------
# Table image
# -----------------------------------------------------------------------------
@dataclass
class RootRegister:
    valid: bool = False
    child: int = 0
    tag: int = 0


@dataclass
class TableImage:
    """Memory and register contents as the write sequence leaves them (None where unwritten)."""
    nodes: list = field(default_factory=lambda: [[{} for _ in range(LEVELS)] for _ in range(PARTS)])
    rules: list = field(default_factory=lambda: [{} for _ in range(PARTS)])
    roots: list = field(default_factory=lambda: [[RootRegister() for _ in range(TREES)] for _ in range(PARTS)])
    actions: dict = field(default_factory=dict)
    default_action: int = 0

    def apply(self, write):
        index = write.index
        if write.target == TGT_NODE:
            level, node = index >> 7 & 7, index & 0x7F
            assert node < NODES
            self.nodes[write.partition][level][node] = write.data & NODE_MASK
        elif write.target == TGT_RULE:
            bucket, lane = index >> 3 & 0xFF, index & 7
            assert bucket < BUCKETS and lane < LANES_MAX
            self.rules[write.partition].setdefault(bucket, {})[lane] = write.data & RULE_MASK
        elif write.target == TGT_ROOT:
            self.roots[write.partition][index & 1] = RootRegister(*root_fields(write.data))
        elif write.target == TGT_ACTION:
            self.actions[index & 0x1FFF] = write.data & ACTION_MASK
        elif write.target == TGT_DEFAULT:
            self.default_action = write.data & ACTION_MASK
        else:
            raise ValueError(f"write target {write.target} does not exist")

    def apply_all(self, writes):
        for write in writes:
            self.apply(write)
        return self

    def copy(self):
        return TableImage([[dict(level) for level in part] for part in self.nodes],
                          [{bucket: dict(lanes) for bucket, lanes in part.items()} for part in self.rules],
                          [[RootRegister(root.valid, root.child, root.tag) for root in part] for part in self.roots],
                          dict(self.actions), self.default_action)

    def node(self, partition, level, index):
        word = self.nodes[partition][level].get(index)
        if word is None:
            raise LookupError(f"partition {partition} level {level} node {index} read before written")
        return word

    def rule(self, partition, bucket, lane):
        word = self.rules[partition].get(bucket, {}).get(lane)
        if word is None:
            raise LookupError(f"partition {partition} bucket {bucket} lane {lane} read before written")
        return word

    def action(self, number):
        if number not in self.actions:
            raise LookupError(f"action {number} read before written")
        return self.actions[number]
