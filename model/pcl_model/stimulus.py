# =============================================================================
# stimulus.py : random rules and keys
# =============================================================================
from .rules import ADDRESS_BITS, MASK128, Key, Rule

COMMON_PROTOCOLS = (1, 6, 17, 47, 50)
COMMON_PORTS = (22, 53, 80, 123, 443, 8080)


class Stimulus:
    """Rules drawn around a few address blocks, so that rules overlap, and keys aimed at them."""

    def __init__(self, rng, blocks=6):
        self.rng = rng
        self.src_blocks = [rng.getrandbits(ADDRESS_BITS) for _ in range(blocks)]
        self.dst_blocks = [rng.getrandbits(ADDRESS_BITS) for _ in range(blocks)]

    # Rules
    def address(self, blocks, length, block_bits=32):
        """Address inside one block, with random bits below the prefix that the compare must ignore."""
        base = self.rng.choice(blocks)
        keep = min(block_bits, length)
        free = ADDRESS_BITS - keep
        return base >> free << free | self.rng.getrandbits(free) if free else base

    def port_range(self, style):
        rng = self.rng
        if style == "any":
            return 0, 0xFFFF
        if style == "exact":
            port = rng.choice(COMMON_PORTS) if rng.random() < 0.6 else rng.randrange(0x10000)
            return port, port
        low = rng.randrange(0x10000)
        return low, min(0xFFFF, low + rng.choice((1, 15, 255, 1023, 4095)))

    def rule(self, number, profile=None):
        rng = self.rng
        profile = profile or rng.choice(("src", "dst", "ports", "other", "mixed"))
        short = lambda: rng.choice((0, 0, 4, 8, 12, 16))
        long = lambda: rng.choice((20, 24, 32, 40, 48, 56, 64, 96, 112, 120, 128))
        src_len = long() if profile in ("src", "mixed") else short()
        dst_len = long() if profile in ("dst", "mixed") else short()
        if profile == "ports":
            sport = self.port_range(rng.choice(("any", "range")))
            dport = self.port_range(rng.choice(("exact", "range")))
        else:
            sport = self.port_range(rng.choice(("any", "any", "range")))
            dport = self.port_range(rng.choice(("any", "exact", "range")))
        proto_any = rng.random() < (0.2 if profile == "other" else 0.5)
        zone_any = rng.random() < (0.3 if profile == "other" else 0.8)
        flags_mask = rng.choice((0, 0, 0x12, 0x02, 0x3F)) if profile in ("other", "mixed") else 0
        return Rule(number,
                    src=self.address(self.src_blocks, src_len), src_len=src_len,
                    dst=self.address(self.dst_blocks, dst_len), dst_len=dst_len,
                    sport_lo=sport[0], sport_hi=sport[1], dport_lo=dport[0], dport_hi=dport[1],
                    proto=rng.choice(COMMON_PROTOCOLS), proto_any=proto_any,
                    zone=rng.randrange(8), zone_any=zone_any,
                    flags_value=rng.getrandbits(8), flags_mask=flags_mask)

    # Keys
    def key_for(self, rule):
        """Random key that matches `rule`."""
        rng = self.rng
        assert rule.can_match
        key = Key(src=_inside(rng, rule.src, rule.src_len), dst=_inside(rng, rule.dst, rule.dst_len),
                  sport=rng.randint(rule.sport_lo, rule.sport_hi),
                  dport=rng.randint(rule.dport_lo, rule.dport_hi),
                  proto=rng.choice(COMMON_PROTOCOLS) if rule.proto_any else rule.proto,
                  zone=rng.randrange(8) if rule.zone_any else rule.zone,
                  flags=rule.flags_value & rule.flags_mask | rng.getrandbits(8) & ~rule.flags_mask & 0xFF)
        assert rule.matches(key)
        return key

    def key_near(self, rule):
        """Key aimed at `rule` with one field moved, often just past an edge."""
        rng = self.rng
        key = self.key_for(rule)
        fields = key.__dict__.copy()
        choice = rng.choice(("src", "dst", "sport", "dport", "proto", "zone", "flags"))
        if choice in ("src", "dst"):
            length = getattr(rule, f"{choice}_len")
            if length:
                fields[choice] ^= 1 << ADDRESS_BITS - rng.randint(1, length)
        elif choice in ("sport", "dport"):
            low, high = getattr(rule, f"{choice}_lo"), getattr(rule, f"{choice}_hi")
            edges = [port for port in (low - 1, high + 1) if 0 <= port <= 0xFFFF]
            if edges:
                fields[choice] = rng.choice(edges)
        elif choice == "proto":
            fields["proto"] = (fields["proto"] + rng.randint(1, 255)) & 0xFF
        elif choice == "zone":
            fields["zone"] = (fields["zone"] + rng.randint(1, 255)) & 0xFF
        elif rule.flags_mask:
            fields["flags"] ^= 1 << rng.choice([bit for bit in range(8) if rule.flags_mask >> bit & 1])
        return Key(**fields)

    def key_random(self):
        rng = self.rng
        near = rng.random() < 0.5
        return Key(src=self.address(self.src_blocks, 24) if near else rng.getrandbits(ADDRESS_BITS),
                   dst=self.address(self.dst_blocks, 24) if near else rng.getrandbits(ADDRESS_BITS),
                   sport=rng.randrange(0x10000),
                   dport=rng.choice(COMMON_PORTS) if near else rng.randrange(0x10000),
                   proto=rng.choice(COMMON_PROTOCOLS) if near else rng.randrange(0x100),
                   zone=rng.randrange(8) if near else rng.randrange(0x100),
                   flags=rng.getrandbits(8))


def _inside(rng, address, length):
    length = min(length, ADDRESS_BITS)
    free = ADDRESS_BITS - length
    return (address >> free << free | rng.getrandbits(free)) & MASK128 if free else address


def unique_tags(rng, count):
    """Distinct 16-bit key tags, so that results can be paired with keys in any order."""
    base = rng.getrandbits(16)
    step = rng.getrandbits(15) << 1 | 1
    return [(base + step * index) & 0xFFFF for index in range(count)]
