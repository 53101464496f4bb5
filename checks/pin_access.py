#!/usr/bin/env python3
# =============================================================================
# pin_access.py : macro pins reached by routed metal
# =============================================================================
import argparse
import glob
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import defread  # noqa: E402
import pending  # noqa: E402

ParseError = defread.ParseError


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------
# FW and FE follow the layout database: a mirror about the x or the y axis,
# then a quarter turn to the left.
def place_point(x, y, orient, width, height):
    if orient == "N":
        return x, y
    if orient == "S":
        return width - x, height - y
    if orient == "FN":
        return width - x, y
    if orient == "FS":
        return x, height - y
    if orient == "W":
        return height - y, x
    if orient == "E":
        return y, width - x
    if orient == "FW":
        return y, x
    if orient == "FE":
        return height - y, width - x
    raise ParseError(f"unknown orientation {orient}")


def place_rect(rect, orient, size, at):
    x0, y0 = place_point(rect[0], rect[1], orient, *size)
    x1, y1 = place_point(rect[2], rect[3], orient, *size)
    return (min(x0, x1) + at[0], min(y0, y1) + at[1], max(x0, x1) + at[0], max(y0, y1) + at[1])


# Metal that abuts a pin along an edge reaches it; a shared corner does not.
def touches(a, b):
    overlap_x = min(a[2], b[2]) - max(a[0], b[0])
    overlap_y = min(a[3], b[3]) - max(a[1], b[1])
    return overlap_x >= 0 and overlap_y >= 0 and (overlap_x > 0 or overlap_y > 0)


def self_test():
    # A 4 x 2 macro at (10, 20) with a pin at its lower left corner.
    size = (4.0, 2.0)
    pin = (0.0, 0.0, 1.0, 0.5)
    expected = {
        "N":  (10.0, 20.0, 11.0, 20.5),
        "S":  (13.0, 21.5, 14.0, 22.0),
        "FN": (13.0, 20.0, 14.0, 20.5),
        "FS": (10.0, 21.5, 11.0, 22.0),
        "W":  (11.5, 20.0, 12.0, 21.0),
        "E":  (10.0, 23.0, 10.5, 24.0),
        "FW": (10.0, 20.0, 10.5, 21.0),
        "FE": (11.5, 23.0, 12.0, 24.0),
    }
    failed = 0
    for orient, want in expected.items():
        got = place_rect(pin, orient, size, (10.0, 20.0))
        outline = place_rect((0.0, 0.0) + size, orient, size, (10.0, 20.0))
        turned = orient in ("W", "E", "FW", "FE")
        want_outline = (10.0, 20.0, 12.0, 24.0) if turned else (10.0, 20.0, 14.0, 22.0)
        ok = got == want and outline == want_outline
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL':8s}{'pin_access_transform_' + orient:40s}pin {got}, outline {outline}")
    return 1 if failed else 0


# -----------------------------------------------------------------------------
# LEF: layer widths, vias and macro pins
# -----------------------------------------------------------------------------
def lef_statements(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        for line in handle:
            line = line.split("#", 1)[0]
            for part in line.split(";"):
                words = part.split()
                if words:
                    yield words


def read_lef(paths):
    layers = {}
    vias = {}
    macros = {}
    for path in paths:
        block = None
        macro = pin = via = layer = None
        shape_layer = None
        for words in lef_statements(path):
            head = words[0]
            if block is None:
                if head in ("LAYER", "VIA", "MACRO", "VIARULE", "SITE", "NONDEFAULTRULE") and len(words) >= 2:
                    block = (head, words[1])
                    if head == "LAYER":
                        layer = layers.setdefault(words[1], {"type": None, "width": None})
                    elif head == "VIA":
                        via = vias.setdefault(words[1], [])
                        shape_layer = None
                    elif head == "MACRO":
                        macro = macros.setdefault(words[1], {"class": None, "size": None, "origin": (0.0, 0.0),
                                                             "pins": {}})
                        pin = None
                elif head in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                    block = (head, None)
                continue
            kind, name = block
            target = words[1] if head == "END" and len(words) > 1 else None
            if kind == "MACRO" and pin is not None and target == pin["name"]:
                pin = None
                continue
            if target is not None and target == (name or kind):
                block = None
                continue
            if kind == "LAYER":
                if head == "TYPE":
                    layer["type"] = words[1]
                elif head == "WIDTH" and len(words) == 2 and layer["width"] is None:
                    layer["width"] = float(words[1])
            elif kind == "VIA":
                if head == "LAYER":
                    shape_layer = words[1]
                elif head == "RECT":
                    numbers = [float(word) for word in words[1:] if word != "MASK"][-4:]
                    via.append((shape_layer, tuple(numbers)))
                elif head in ("VIARULE", "POLYGON"):
                    raise ParseError(f"{path}: via {name} uses {head}, which this reader does not take")
            elif kind == "MACRO":
                if head == "CLASS":
                    macro["class"] = " ".join(words[1:])
                elif head == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif head == "ORIGIN":
                    macro["origin"] = (float(words[1]), float(words[2]))
                elif head == "PIN":
                    pin = {"name": words[1], "use": "SIGNAL", "shapes": [], "polygons": 0, "section": "pin"}
                    macro["pins"][words[1]] = pin
                elif pin is not None:
                    if head == "USE":
                        pin["use"] = words[1]
                    elif head == "PORT":
                        pin["section"] = "port"
                    elif head == "END" and len(words) == 1:
                        pin["section"] = "pin"
                    elif head == "LAYER" and pin["section"] == "port":
                        shape_layer = words[1]
                    elif head == "RECT" and pin["section"] == "port":
                        numbers = [float(word) for word in words[1:] if word != "MASK"][-4:]
                        pin["shapes"].append((shape_layer, tuple(numbers)))
                    elif head == "POLYGON" and pin["section"] == "port":
                        pin["polygons"] += 1
    return layers, vias, macros


# -----------------------------------------------------------------------------
# DEF: vias, rules and the wiring of macro nets
# -----------------------------------------------------------------------------
def def_statements(path, sections):
    opener = gzip.open if path.endswith(".gz") else open
    section = None
    parts = []
    with opener(path, "rt") as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                words = text.split()
                if words and words[0] in sections:
                    section = words[0]
                continue
            if text.startswith("END " + section):
                section = None
                continue
            parts.append(text)
            if text.endswith(";"):
                yield section, " ".join(parts)
                parts = []


def generated_via(statement, units):
    values = {}
    for part in statement.split("+")[1:]:
        words = part.split()
        if words:
            values[words[0]] = words[1:]
    try:
        cut_x, cut_y = (int(v) for v in values["CUTSIZE"][:2])
        bottom, _, top = values["LAYERS"][:3]
        space_x, space_y = (int(v) for v in values["CUTSPACING"][:2])
        enclosure = [int(v) for v in values["ENCLOSURE"][:4]]
        rows, cols = (int(v) for v in values.get("ROWCOL", ["1", "1"])[:2])
        origin = [int(v) for v in values.get("ORIGIN", ["0", "0"])[:2]]
        offset = [int(v) for v in values.get("OFFSET", ["0", "0", "0", "0"])[:4]]
    except (KeyError, ValueError) as error:
        raise ParseError(f"unparsed via rule: {statement[:80]} ({error})")
    half_x = (cols * cut_x + (cols - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    shapes = []
    for layer, enc_x, enc_y, off_x, off_y in ((bottom, enclosure[0], enclosure[1], offset[0], offset[1]),
                                              (top, enclosure[2], enclosure[3], offset[2], offset[3])):
        dx = origin[0] + off_x
        dy = origin[1] + off_y
        shapes.append((layer, (-half_x - enc_x + dx, -half_y - enc_y + dy, half_x + enc_x + dx, half_y + enc_y + dy)))
    return shapes


VIA_RECT = re.compile(r"RECT\s+(\S+)\s+(?:MASK\s+\d+\s+)?"
                      r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def_wiring(path, macro_instances, units, lef_layers, lef_vias):
    vias = {name: [(layer, tuple(v * units for v in rect)) for layer, rect in shapes]
            for name, shapes in lef_vias.items()}
    widths = {name: info["width"] * units for name, info in lef_layers.items()
              if info["type"] == "ROUTING" and info["width"]}
    rules = {}
    nets = {}
    terms = {}
    for section, statement in def_statements(path, ("VIAS", "NONDEFAULTRULES", "NETS")):
        name_match = re.match(r"-\s+(\S+)", statement)
        if not name_match:
            raise ParseError(f"unparsed {section} statement: {statement[:80]}")
        name = name_match.group(1)
        if section == "VIAS":
            if "VIARULE" in statement:
                vias[name] = generated_via(statement, units)
            else:
                shapes = VIA_RECT.findall(statement)
                if not shapes or "POLYGON" in statement:
                    raise ParseError(f"unparsed via: {statement[:80]}")
                vias[name] = [(s[0], (min(int(s[1]), int(s[3])), min(int(s[2]), int(s[4])),
                                      max(int(s[1]), int(s[3])), max(int(s[2]), int(s[4])))) for s in shapes]
        elif section == "NONDEFAULTRULES":
            widths_found = re.findall(r"LAYER\s+(\S+)\s+WIDTH\s+(\d+)", statement)
            rules[name] = {layer: int(width) for layer, width in widths_found}
        else:
            parts = statement.rstrip(";").split(" + ")
            head_terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", parts[0])
            if not any(term[0] in macro_instances for term in head_terms):
                continue
            for term in head_terms:
                terms[term] = name
            rule = None
            wiring = []
            for part in parts[1:]:
                words = part.split()
                if words and words[0] == "NONDEFAULTRULE":
                    rule = words[1]
                elif words and words[0] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    wiring.append(words[1:])
            net_widths = dict(widths)
            if rule is not None:
                if rule not in rules:
                    raise ParseError(f"net {name} names the unknown rule {rule}")
                net_widths.update(rules[rule])
            shapes = []
            for words in wiring:
                shapes += wire_shapes(words, net_widths, widths, rules, vias, name)
            nets[name] = {"terms": len(head_terms), "shapes": shapes}
    return terms, nets


def wire_shapes(words, net_widths, default_widths, rules, vias, net):
    shapes = []
    position = 0
    layer = None
    width = None
    last = None
    last_ext = None

    def fail(reason):
        raise ParseError(f"net {net}: {reason} near '{' '.join(words[max(0, position - 3):position + 3])}'")

    def read_point():
        nonlocal position
        if words[position] != "(":
            fail("expected a point")
        end = words.index(")", position)
        values = words[position + 1:end]
        position = end + 1
        if len(values) not in (2, 3):
            fail("unparsed point")
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        ext = int(values[2]) if len(values) == 3 else None
        return (x, y), ext

    def new_path():
        nonlocal position, layer, width, last, last_ext
        layer = words[position]
        if layer not in default_widths:
            fail(f"unknown routing layer {layer}")
        width = net_widths[layer]
        last = None
        last_ext = None
        position += 1

    new_path()
    while position < len(words):
        word = words[position]
        if word == "NEW":
            position += 1
            new_path()
        elif word == "TAPER":
            width = default_widths[layer]
            position += 1
        elif word == "TAPERRULE":
            width = rules.get(words[position + 1], {}).get(layer, default_widths[layer])
            position += 2
        elif word == "MASK":
            position += 2
        elif word == "STYLE":
            fail("wire styles are not read")
        elif word == "(":
            point, ext = read_point()
            if last is not None:
                shapes.append(segment(layer, width, last, last_ext, point, ext, fail))
            last, last_ext = point, ext
        elif word == "VIRTUAL":
            position += 1
            last, last_ext = read_point()
        elif word == "RECT":
            if last is None or words[position + 1] != "(" or words[position + 6] != ")":
                fail("unparsed patch")
            dx0, dy0, dx1, dy1 = (int(v) for v in words[position + 2:position + 6])
            shapes.append((layer, (last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1)))
            position += 7
        elif word in vias:
            if last is None:
                fail("via without a point")
            position += 1
            if position < len(words) and words[position] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                fail("turned vias are not read")
            for via_layer, rect in vias[word]:
                shapes.append((via_layer, (last[0] + rect[0], last[1] + rect[1], last[0] + rect[2], last[1] + rect[3])))
        else:
            fail(f"unparsed word {word}")
    return shapes


def segment(layer, width, start, start_ext, end, end_ext, fail):
    half = width / 2
    if start_ext is None:
        start_ext = half
    if end_ext is None:
        end_ext = half
    (x0, y0), (x1, y1) = start, end
    if y0 == y1:
        if x1 < x0:
            (x0, start_ext), (x1, end_ext) = (x1, end_ext), (x0, start_ext)
        return (layer, (x0 - start_ext, y0 - half, x1 + end_ext, y0 + half))
    if x0 == x1:
        if y1 < y0:
            (y0, start_ext), (y1, end_ext) = (y1, end_ext), (y0, start_ext)
        return (layer, (x0 - half, y0 - start_ext, x0 + half, y1 + end_ext))
    fail("diagonal wire")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--list", type=int, default=20, help="unreached pins listed at most")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--self-test", action="store_true", help="check the placement transform alone")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if not arguments.level or not arguments.def_file:
        parser.error("--level and --def are needed")

    key = f"{arguments.level}_macro_pin_access"
    try:
        lef_files = []
        for pattern in arguments.lef:
            found = glob.glob(os.path.expandvars(pattern))
            if not found:
                raise ParseError(f"no LEF matches {pattern}")
            lef_files += found
        if not os.path.exists(arguments.def_file):
            raise ParseError(f"{arguments.def_file} is missing")
        layers, lef_vias, macros = read_lef(lef_files)
        design = defread.read_def(arguments.def_file)
        units = design["units"]
        instances = {}
        for name, component in design["components"].items():
            master = macros.get(component["master"])
            if master is None:
                raise ParseError(f"no LEF for master {component['master']}")
            if (master["class"] or "").startswith("BLOCK"):
                if component["x"] is None:
                    raise ParseError(f"macro {name} is not placed")
                instances[name] = component
        if not instances:
            raise ParseError("no macro instances")
        terms, nets = read_def_wiring(arguments.def_file, instances, units, layers, lef_vias)
    except (OSError, ValueError, IndexError, ParseError) as error:
        print(f"{'FAIL':8s}{key + '_inputs':40s}{error}")
        return 1

    counts = {}
    unreached = []
    for name, component in sorted(instances.items()):
        master = macros[component["master"]]
        count = counts.setdefault(component["master"], {"instances": 0, "pins": 0, "reached": 0, "alone": 0})
        count["instances"] += 1
        size = tuple(v * units for v in master["size"])
        origin = master["origin"]
        for pin_name, pin in master["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            net = terms.get((name, pin_name))
            if net is None or nets[net]["terms"] < 2:
                count["alone"] += 1
                continue
            if pin["polygons"] or not pin["shapes"]:
                print(f"{'FAIL':8s}{key + '_inputs':40s}{component['master']} pin {pin_name} has no rectangles")
                return 1
            count["pins"] += 1
            wires = nets[net]["shapes"]
            reached = False
            for layer, rect in pin["shapes"]:
                shifted = tuple(v * units for v in (rect[0] + origin[0], rect[1] + origin[1],
                                                     rect[2] + origin[0], rect[3] + origin[1]))
                placed = place_rect(shifted, component["orient"], size, (component["x"], component["y"]))
                if any(wire_layer == layer and touches(placed, wire) for wire_layer, wire in wires):
                    reached = True
                    break
            if reached:
                count["reached"] += 1
            else:
                unreached.append((name, pin_name, net, pin["shapes"][0][0]))

    total = sum(count["pins"] for count in counts.values())
    ok = total > 0 and not unreached
    verdict = "PASS" if ok else ("PENDING" if key in pending.project_keys(arguments.pending) else "FAIL")
    summary = "; ".join(f"{master} x{count['instances']} {count['reached']}/{count['pins']}"
                        for master, count in sorted(counts.items()))
    alone = sum(count["alone"] for count in counts.values())
    print(f"{verdict:8s}{key:40s}{total - len(unreached)} of {total} pins reached ({summary});"
          f" {alone} pins without a second terminal")
    for name, pin_name, net, layer in unreached[:arguments.list]:
        print(f"        unreached {defread.unescape(name)} {pin_name} on {layer}, net {defread.unescape(net)}")
    if len(unreached) > arguments.list:
        print(f"        and {len(unreached) - arguments.list} more")
    return 0 if verdict != "FAIL" else 1


if __name__ == "__main__":
    sys.exit(main())
