# =============================================================================
# rules.py : keys, rule words and field matching
# =============================================================================
from dataclasses import dataclass
from functools import cached_property

from .constants import BANK_W, KEY_W, SLICES

MASK32 = (1 << 32) - 1
MASK128 = (1 << 128) - 1
ADDRESS_BITS = 128
FLAG_ACK = 1 << 4
FLAG_RST = 1 << 2
PROTO_TCP = 6


def slice_limit(index):
    """Largest value of key slice `index` (slice 9 has eight zero bits on top)."""
    return (1 << 24) - 1 if index >= SLICES - 1 else MASK32


# -----------------------------------------------------------------------------
# Key
# -----------------------------------------------------------------------------
@dataclass(frozen=True)
class Key:
    src: int = 0
    dst: int = 0
    sport: int = 0
    dport: int = 0
    proto: int = 0
    zone: int = 0
    flags: int = 0

    @property
    def value(self):
        return (self.src << 184 | self.dst << 56 | self.sport << 40 | self.dport << 24
                | self.proto << 16 | self.zone << 8 | self.flags)

    @classmethod
    def from_value(cls, value):
        assert 0 <= value < 1 << KEY_W
        return cls(src=value >> 184 & MASK128, dst=value >> 56 & MASK128,
                   sport=value >> 40 & 0xFFFF, dport=value >> 24 & 0xFFFF,
                   proto=value >> 16 & 0xFF, zone=value >> 8 & 0xFF, flags=value & 0xFF)

    def slice(self, field):
        """Key slice selected by a node's 4-bit slice field."""
        if field >= SLICES - 1:
            return self.value & slice_limit(SLICES - 1)
        return self.value >> (KEY_W - 32 - 32 * field) & MASK32


# -----------------------------------------------------------------------------
# Rule
# -----------------------------------------------------------------------------
@dataclass(frozen=True)
class Rule:
    number: int
    src: int = 0
    src_len: int = 0
    dst: int = 0
    dst_len: int = 0
    sport_lo: int = 0
    sport_hi: int = 0xFFFF
    dport_lo: int = 0
    dport_hi: int = 0xFFFF
    proto: int = 0
    proto_any: bool = True
    zone: int = 0
    zone_any: bool = True
    flags_value: int = 0
    flags_mask: int = 0
    spare: bool = False

    # Word layout
    def encode(self):
        bank2 = (self.src_len | self.dst_len << 8
                 | self.sport_lo << 16 | self.sport_hi << 32
                 | self.dport_lo << 48 | self.dport_hi << 64
                 | self.proto << 80 | int(self.proto_any) << 88
                 | self.zone << 89 | int(self.zone_any) << 97
                 | self.flags_value << 98 | self.flags_mask << 106
                 | self.number << 114 | int(self.spare) << 127)
        return bank2 << 2 * BANK_W | self.dst << BANK_W | self.src

    @classmethod
    def decode(cls, word):
        bank2 = word >> 2 * BANK_W & MASK128
        return cls(number=bank2 >> 114 & 0x1FFF,
                   src=word & MASK128, src_len=bank2 & 0xFF,
                   dst=word >> BANK_W & MASK128, dst_len=bank2 >> 8 & 0xFF,
                   sport_lo=bank2 >> 16 & 0xFFFF, sport_hi=bank2 >> 32 & 0xFFFF,
                   dport_lo=bank2 >> 48 & 0xFFFF, dport_hi=bank2 >> 64 & 0xFFFF,
                   proto=bank2 >> 80 & 0xFF, proto_any=bool(bank2 >> 88 & 1),
                   zone=bank2 >> 89 & 0xFF, zone_any=bool(bank2 >> 97 & 1),
                   flags_value=bank2 >> 98 & 0xFF, flags_mask=bank2 >> 106 & 0xFF,
                   spare=bool(bank2 >> 127 & 1))

    # Field compares
    def matches(self, key, revision=1):
        if not prefix_match(key.src, self.src, self.src_len):
            return False
        if not prefix_match(key.dst, self.dst, self.dst_len):
            return False
        if not self.sport_lo <= key.sport <= self.sport_hi:
            return False
        if not self.dport_lo <= key.dport <= self.dport_hi:
            return False
        if not self.proto_any and key.proto != self.proto:
            return False
        if not self.zone_any and key.zone != self.zone:
            return False
        if key.flags & self.flags_mask != self.flags_value & self.flags_mask:
            return False
        if revision >= 2 and self.spare and self.is_tcp and not key.flags & (FLAG_ACK | FLAG_RST):
            return False
        return True

    @property
    def is_tcp(self):
        return not self.proto_any and self.proto == PROTO_TCP

    @property
    def can_match(self):
        return (self.src_len <= ADDRESS_BITS and self.dst_len <= ADDRESS_BITS
                and self.sport_lo <= self.sport_hi and self.dport_lo <= self.dport_hi)

    # Placement bounds
    @cached_property
    def bounds(self):
        """Smallest interval of each key slice that holds every matching key.

        A rule that can never match still needs a place in a bucket, so a length
        above 128 is placed as 128 and an empty port range as its low end.
        """
        result = []
        for index in range(4):
            result.append(_prefix_bounds(self.src, self.src_len, index))
        for index in range(4):
            result.append(_prefix_bounds(self.dst, self.dst_len, index))
        sport_hi = max(self.sport_lo, self.sport_hi)
        dport_hi = max(self.dport_lo, self.dport_hi)
        result.append((self.sport_lo << 16 | self.dport_lo, sport_hi << 16 | dport_hi))
        proto = (0, 0xFF) if self.proto_any else (self.proto, self.proto)
        zone = (0, 0xFF) if self.zone_any else (self.zone, self.zone)
        flags_lo = self.flags_value & self.flags_mask
        flags_hi = flags_lo | ~self.flags_mask & 0xFF
        result.append((proto[0] << 16 | zone[0] << 8 | flags_lo,
                       proto[1] << 16 | zone[1] << 8 | flags_hi))
        return tuple(result)


def prefix_match(key_address, rule_address, length):
    if length > ADDRESS_BITS:
        return False
    shift = ADDRESS_BITS - length
    return key_address >> shift == rule_address >> shift


def _prefix_bounds(address, length, index):
    fixed_bits = min(max(min(length, ADDRESS_BITS) - 32 * index, 0), 32)
    word = address >> (96 - 32 * index) & MASK32
    free_bits = 32 - fixed_bits
    low = word >> free_bits << free_bits
    return low, low | (1 << free_bits) - 1
