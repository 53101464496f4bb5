# =============================================================================
# defread.py : minimal DEF and LEF reader for the project checks
# =============================================================================
import gzip
import re


class ParseError(Exception):
    pass


def _open(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# -----------------------------------------------------------------------------
# LEF: macro sizes, classes and pin sides
# -----------------------------------------------------------------------------
def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        with _open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    name = None
                elif words[0] == "MACRO" and len(words) == 2:
                    name = words[1]
                    macros[name] = {"size": None, "class": None}
                elif name and words[0] == "CLASS":
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return {name: info for name, info in macros.items() if info["size"] is not None}


# -----------------------------------------------------------------------------
# DEF: die, rows, components, pins, blockages, nets
# -----------------------------------------------------------------------------
def read_def(path, with_nets=False):
    design = {"units": None, "die": None, "rows": [], "components": {}, "pins": {},
              "blockages": [], "nets": {}, "tracks": []}
    section = None
    buffer = ""
    with _open(path) as handle:
        for raw in handle:
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            if section is None:
                words = line.split()
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                    design["die"] = tuple(numbers[:4])
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] == "TRACKS":
                    design["tracks"].append(words)
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if line.startswith("END " + section):
                section = None
                buffer = ""
                continue
            if section == "NETS" and not with_nets:
                continue
            if section == "SPECIALNETS":
                continue
            buffer += " " + line
            if not line.endswith(";"):
                continue
            statement = buffer.strip()
            buffer = ""
            if section == "COMPONENTS":
                _component(design, statement)
            elif section == "PINS":
                _pin(design, statement)
            elif section == "BLOCKAGES":
                design["blockages"].append(statement)
            elif section == "NETS":
                _net(design, statement)
    if design["units"] is None or design["die"] is None:
        raise ParseError(f"{path}: no UNITS or DIEAREA")
    return design


def _component(design, statement):
    match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
    if not match:
        raise ParseError(f"unparsed component: {statement[:80]}")
    name, master = match.groups()
    place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
    component = {"master": master, "status": None, "x": None, "y": None, "orient": None}
    if place:
        component["status"] = place.group(1)
        component["x"] = int(place.group(2))
        component["y"] = int(place.group(3))
        component["orient"] = place.group(4)
    design["components"][name] = component


def _pin(design, statement):
    match = re.match(r"-\s+(\S+)", statement)
    if not match:
        raise ParseError(f"unparsed pin: {statement[:80]}")
    name = match.group(1)
    pin = {"layer": None, "x": None, "y": None, "direction": None, "use": None}
    layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
    place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
    direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
    use = re.search(r"\+\s+USE\s+(\S+)", statement)
    if layer:
        pin["layer"] = layer.group(1)
    if place:
        pin["x"] = int(place.group(2))
        pin["y"] = int(place.group(3))
    if direction:
        pin["direction"] = direction.group(1)
    if use:
        pin["use"] = use.group(1)
    design["pins"][name] = pin


def _net(design, statement):
    match = re.match(r"-\s+(\S+)", statement)
    if not match:
        raise ParseError(f"unparsed net: {statement[:80]}")
    name = match.group(1)
    head = statement.split("+")[0]
    terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    design["nets"][name] = terms


def unescape(name):
    return name.replace("\\", "")
