# =============================================================================
# constants.py : sizes and codes read from the RTL package
# =============================================================================
import re
from pathlib import Path

PACKAGE = Path(__file__).resolve().parents[2] / "rtl" / "pcl_pkg.sv"

# The RTL package is the one source of sizes and codes, so the model parses it
# rather than keeping a second copy that could drift.
_PATTERN = re.compile(r"localparam\s+(?:int|logic\s*\[[^\]]*\])\s+(\w+)\s*=\s*([^;]+);")


def _number(text):
    text = text.strip().replace("_", "")
    if "'" not in text:
        return int(text)
    radix = {"d": 10, "h": 16, "b": 2, "o": 8}[text.split("'")[1][0].lower()]
    return int(text.split("'")[1][1:], radix)


def _read_package(path=PACKAGE):
    values = {}
    for name, value in _PATTERN.findall(path.read_text()):
        values[name] = _number(value)
    return values


_VALUES = _read_package()

PARTS = _VALUES["PARTS"]
KEY_W = _VALUES["KEY_W"]
TAG_W = _VALUES["TAG_W"]
RULE_W = _VALUES["RULE_W"]
NODE_W = _VALUES["NODE_W"]
BANK_W = _VALUES["BANK_W"]
RULE_WORD_W = _VALUES["RULE_WORD_W"]
ACTION_W = _VALUES["ACTION_W"]
LEVELS = _VALUES["LEVELS"]
NODES = 1 << _VALUES["NODE_AW"]
BUCKETS = 1 << _VALUES["BUCKET_AW"]
CHILD_W = _VALUES["CHILD_W"]
SLICES = _VALUES["SLICES"]
R = _VALUES["R"]
WRITE_GAP = _VALUES["WRITE_GAP"]

TGT_NODE = _VALUES["TGT_NODE"]
TGT_RULE = _VALUES["TGT_RULE"]
TGT_ROOT = _VALUES["TGT_ROOT"]
TGT_ACTION = _VALUES["TGT_ACTION"]
TGT_DEFAULT = _VALUES["TGT_DEFAULT"]

CHILD_EMPTY = _VALUES["CHILD_EMPTY"]
CHILD_NODE = _VALUES["CHILD_NODE"]
CHILD_LEAF = _VALUES["CHILD_LEAF"]
CHILD_RESERVED = 3

# Lane count is a module parameter, not a package constant
LANES = 8
LANES_MIN = 2
LANES_MAX = 8
