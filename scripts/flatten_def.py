#!/usr/bin/env python3
import argparse
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES", "REGIONS",
            "GROUPS", "FILLS", "SCANCHAINS", "PROPERTYDEFINITIONS", "STYLES", "SLOTS", "PINPROPERTIES",
            "COMPONENTMASKSHIFT")
MERGED_SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")

# Instances may only be mirrored, never rotated, so every orientation is a
# pair of flips (x, y) and two orientations compose by XOR.
FLIPS = {"N": (False, False), "FN": (True, False), "FS": (False, True), "S": (True, True)}
ORIENTATION = {flips: name for name, flips in FLIPS.items()}
ROTATED = {"E", "W", "FE", "FW"}

SPECIAL_WIRE_OPTIONS = {"SHAPE", "STYLE", "MASK"}
SHORTHAND = re.compile(r"^\d+'[bB]([01])$")


class Failure(Exception):
    pass


def integer(text, where):
    try:
        return int(text)
    except ValueError:
        raise Failure(f"{where}: expected an integer, read '{text}'") from None


def compose(first, second):
    return (first[0] != second[0], first[1] != second[1])


def flips_of(name, where):
    if name in ROTATED:
        raise Failure(f"{where}: rotated orientation {name} is not handled, only N, S, FN and FS")
    if name not in FLIPS:
        raise Failure(f"{where}: unknown orientation '{name}'")
    return FLIPS[name]


# LEF
# Macro sizes place the block's cells, and the fixed vias' shapes tell
# whether a mirrored via needs a mirrored copy.
class Library:
    def __init__(self):
        self.sizes = {}
        self.vias = {}


def read_lef(path, library, dbu):
    if not Path(path).is_file():
        raise Failure(f"missing LEF {path}")
    macro = None
    via = None
    layer = None
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            where = f"{path}:{number}"
            if words[0] == "MACRO" and len(words) >= 2:
                macro = words[1]
            elif words[0] == "VIA" and len(words) >= 2 and macro is None and via is None:
                via = words[1]
                library.vias[via] = []
            elif words[0] == "END" and len(words) >= 2 and words[1] == macro:
                macro = None
            elif words[0] == "END" and len(words) >= 2 and words[1] == via:
                via = None
                layer = None
            elif macro and words[0] == "SIZE":
                if len(words) < 5 or words[2] != "BY":
                    raise Failure(f"{where}: cannot read '{line.strip()}'")
                library.sizes[macro] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
            elif via and words[0] == "LAYER":
                layer = words[1]
            elif via and words[0] == "RECT":
                if layer is None or len(words) < 6:
                    raise Failure(f"{where}: cannot read '{line.strip()}'")
                x1, y1, x2, y2 = (round(float(value) * dbu) for value in words[1:5])
                library.vias[via].append((layer, x1, y1, x2, y2))
            elif via and words[0] == "POLYGON":
                raise Failure(f"{where}: via {via} has a polygon, which is not handled")


# DEF
class Design:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.trailer = []
        self.sections = {}
        self.order = []
        self.dbu = None
        self.die = None
        self.name = None


def statements(path, handle, section, first):
    """Token lists of one section's statements, each without its ';'."""
    tokens = []
    for number, line in handle:
        stripped = line.strip()
        if stripped == f"END {section}":
            if tokens:
                raise Failure(f"{path}:{number}: statement without ';' before END {section}")
            return
        if '"' in stripped and section in MERGED_SECTIONS:
            raise Failure(f"{path}:{number}: quoted text in {section} is not handled")
        for word in stripped.split():
            if word == ";":
                yield tokens
                tokens = []
            elif word.endswith(";"):
                tokens.append(word[:-1])
                yield tokens
                tokens = []
            else:
                tokens.append(word)
    raise Failure(f"{path}: {section} from line {first} has no END")


def read_def(path):
    if not Path(path).is_file():
        raise Failure(f"missing DEF {path}")
    design = Design(path)
    with open(path, errors="replace") as stream:
        handle = enumerate(stream, 1)
        for number, line in handle:
            words = line.split()
            if words and words[0] in SECTIONS and len(words) >= 2 and words[-1] == ";":
                section = words[0]
                if section in MERGED_SECTIONS:
                    design.sections[section] = list(statements(path, handle, section, number))
                else:
                    design.sections[section] = [line] + raw_section(path, handle, section, number)
                design.order.append(section)
                continue
            if words[:2] == ["END", "DESIGN"]:
                design.trailer.append(line)
                continue
            if design.trailer and words:
                raise Failure(f"{path}:{number}: text after END DESIGN")
            design.header.append(line)
            if words[:1] == ["UNITS"]:
                design.dbu = integer(words[3], f"{path}:{number}")
            elif words[:1] == ["DESIGN"]:
                design.name = words[1]
            elif words[:1] == ["DIEAREA"]:
                values = [integer(word, f"{path}:{number}") for word in words[1:] if word not in "();"]
                if len(values) != 4:
                    raise Failure(f"{path}:{number}: only a rectangular DIEAREA is handled")
                design.die = tuple(values)
    if design.dbu is None or design.die is None or not design.trailer:
        raise Failure(f"{path}: no UNITS, DIEAREA or END DESIGN")
    for section in ("COMPONENTS", "NETS"):
        if section not in design.sections:
            raise Failure(f"{path}: no {section} section")
    return design


def raw_section(path, handle, section, first):
    lines = []
    for number, line in handle:
        lines.append(line)
        if line.split() == ["END", section]:
            return lines
    raise Failure(f"{path}: {section} from line {first} has no END")


# PLACEMENT OF A BLOCK COPY
class Placement:
    def __init__(self, instance, origin, orientation, die, where):
        self.instance = instance
        self.prefix = instance + "/"
        self.x, self.y = origin
        self.flips = flips_of(orientation, where)
        self.die = die

    def point(self, x, y):
        left, bottom, right, top = self.die
        return (self.x + (right - x if self.flips[0] else x - left),
                self.y + (top - y if self.flips[1] else y - bottom))

    def offsets(self, x1, y1, x2, y2):
        if self.flips[0]:
            x1, x2 = -x2, -x1
        if self.flips[1]:
            y1, y2 = -y2, -y1
        return x1, y1, x2, y2

    def box(self, x1, y1, x2, y2):
        a = self.point(x1, y1)
        b = self.point(x2, y2)
        return min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1])


# VIAS
# A mirrored via keeps its name where its shapes are symmetric under the
# mirror. Otherwise a mirrored copy is defined under a new name.
class Vias:
    def __init__(self, library):
        self.library = library
        self.defined = {}
        self.order = []
        self.renamed = {}
        self.variants = {}

    def add(self, tokens, owner):
        name = tokens[1]
        body = tokens[2:]
        if name in self.defined and self.defined[name] != body:
            renamed = f"{owner}_{name}"
            self.renamed[(owner, name)] = renamed
            name = renamed
        if name not in self.defined:
            self.defined[name] = body
            self.order.append(name)

    def known(self, owner, name):
        name = self.renamed.get((owner, name), name)
        return name in self.defined or name in self.library.vias

    def shapes(self, name, where):
        if name in self.library.vias:
            if not self.library.vias[name]:
                raise Failure(f"{where}: via {name} has no shapes in the LEF to mirror")
            return self.library.vias[name]
        body = self.defined[name]
        if body and body[0] == "+" and body[1] == "VIARULE":
            for keyword in ("ORIGIN", "OFFSET", "PATTERN"):
                if keyword in body:
                    raise Failure(f"{where}: via {name} has {keyword} and would need a mirrored copy, "
                                  f"which is not handled")
            return None
        shapes = []
        at = 0
        while at < len(body):
            if body[at:at + 2] == ["+", "RECT"]:
                layer = body[at + 2]
                values = [integer(word, where) for word in body[at + 3:at + 11] if word not in "()"]
                shapes.append((layer, *values))
                at += 11
            elif body[at:at + 2] == ["+", "POLYGON"]:
                raise Failure(f"{where}: via {name} has a polygon, which is not handled")
            else:
                at += 1
        return shapes

    def mirrored(self, owner, name, flips, where):
        name = self.renamed.get((owner, name), name)
        if flips == (False, False):
            return name
        key = (name, flips)
        if key in self.variants:
            return self.variants[key]
        shapes = self.shapes(name, where)
        result = name
        if shapes is not None:
            moved = []
            for layer, x1, y1, x2, y2 in shapes:
                if flips[0]:
                    x1, x2 = -x2, -x1
                if flips[1]:
                    y1, y2 = -y2, -y1
                moved.append((layer, x1, y1, x2, y2))
            if sorted(moved) != sorted(shapes):
                result = f"{name}_{ORIENTATION[flips]}"
                body = []
                for layer, x1, y1, x2, y2 in moved:
                    body += ["+", "RECT", layer, "(", str(x1), str(y1), ")", "(", str(x2), str(y2), ")"]
                self.defined[result] = body
                self.order.append(result)
        self.variants[key] = result
        return result


# ROUTING
def move_wiring(tokens, placement, vias, owner, special, where, taper=None):
    """A wiring clause (after ROUTED, FIXED or COVER) moved into the top.

    taper, when given, is put after each path's layer that has no TAPER or
    TAPERRULE of its own, so that the path keeps its own net's rule.
    """
    out = []
    at = 0
    count = len(tokens)
    previous = None
    point_at = None
    start = True
    while at < count:
        word = tokens[at]
        if start or word == "NEW":
            if word == "NEW":
                out.append("NEW")
                at += 1
            if at >= count:
                raise Failure(f"{where}: wiring ends after NEW")
            out.append(tokens[at])
            at += 1
            if special:
                out.append(tokens[at])
                at += 1
            elif taper and (at >= count or tokens[at] not in ("TAPER", "TAPERRULE")):
                out += taper
            previous = None
            start = False
        elif word == "(":
            close = at + 3 if at + 3 < count and tokens[at + 3] == ")" else at + 4
            if close >= count or tokens[close] != ")":
                raise Failure(f"{where}: cannot read point at '{' '.join(tokens[at:at + 5])}'")
            values = tokens[at + 1:close]
            if previous is None and "*" in values[:2]:
                raise Failure(f"{where}: '*' in the first point of a path")
            x = previous[0] if values[0] == "*" else integer(values[0], where)
            y = previous[1] if values[1] == "*" else integer(values[1], where)
            previous = (x, y)
            gx, gy = placement.point(x, y)
            point_at = len(out)
            out += ["(", str(gx), str(gy)] + values[2:] + [")"]
            at = close + 1
        elif word == "RECT" and not special:
            values = [integer(value, where) for value in tokens[at + 2:at + 6]]
            if tokens[at + 1] != "(" or tokens[at + 6] != ")":
                raise Failure(f"{where}: cannot read RECT")
            out += ["RECT", "("] + [str(value) for value in placement.offsets(*values)] + [")"]
            at += 7
        elif word == "VIRTUAL":
            out.append(word)
            previous = None
            at += 1
        elif word in ("TAPER",):
            out.append(word)
            at += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            out += tokens[at:at + 2]
            at += 2
        elif special and word == "+" and at + 1 < count and tokens[at + 1] in SPECIAL_WIRE_OPTIONS:
            out += tokens[at:at + 3]
            at += 3
        elif word == "DO" and special:
            # Via array: DO nx BY ny STEP dx dy. A mirror makes the array
            # start from its far end.
            if at + 6 >= count or tokens[at + 2] != "BY" or tokens[at + 4] != "STEP" or point_at is None:
                raise Failure(f"{where}: cannot read via array")
            columns, rows = integer(tokens[at + 1], where), integer(tokens[at + 3], where)
            step_x, step_y = integer(tokens[at + 5], where), integer(tokens[at + 6], where)
            x, y = int(out[point_at + 1]), int(out[point_at + 2])
            if placement.flips[0]:
                x -= (columns - 1) * step_x
            if placement.flips[1]:
                y -= (rows - 1) * step_y
            out[point_at + 1], out[point_at + 2] = str(x), str(y)
            out += tokens[at:at + 7]
            at += 7
        elif vias.known(owner, word):
            flips = placement.flips
            if at + 1 < count and tokens[at + 1] in FLIPS.keys() | ROTATED:
                flips = compose(flips, flips_of(tokens[at + 1], where))
                at += 1
            out.append(vias.mirrored(owner, word, flips, where))
            at += 1
        else:
            raise Failure(f"{where}: cannot read '{word}' in the wiring")
    return out


# NETS
class Net:
    def __init__(self, name, connections, options, wiring):
        self.name = name
        self.connections = connections
        self.options = options
        self.wiring = wiring


def read_net(tokens, special, where):
    if len(tokens) < 2 or tokens[0] != "-":
        raise Failure(f"{where}: cannot read net '{' '.join(tokens[:4])}'")
    name = tokens[1]
    connections = []
    at = 2
    while at < len(tokens) and tokens[at] == "(":
        close = tokens.index(")", at)
        if close - at < 3:
            raise Failure(f"{where}: net {name}: cannot read its connection list")
        connections.append(tokens[at + 1:close])
        at = close + 1
    options = []
    wiring = []
    while at < len(tokens):
        if tokens[at] != "+" or at + 1 >= len(tokens):
            raise Failure(f"{where}: net {name}: cannot read '{tokens[at]}'")
        keyword = tokens[at + 1]
        end = at + 2
        while end < len(tokens):
            if tokens[end] == "+" and not (special and end + 1 < len(tokens)
                                           and tokens[end + 1] in SPECIAL_WIRE_OPTIONS
                                           and keyword in ("ROUTED", "FIXED", "COVER", "SHIELD")):
                break
            end += 1
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            wiring.append((keyword, tokens[at + 2:end]))
        elif keyword == "SHIELD" and special:
            wiring.append((keyword, tokens[at + 2:end]))
        else:
            options.append(tokens[at + 1:end])
        at = end
    return Net(name, connections, options, wiring)


def rule_of(net):
    for option in net.options:
        if option[0] == "NONDEFAULTRULE":
            return option[1]
    return None


def net_text(name, connections, options, wiring):
    parts = [f"    - {name}"]
    for number, connection in enumerate(connections):
        if number and number % 8 == 0:
            parts.append("\n     ")
        parts.append(" ( " + " ".join(connection) + " )")
    for option in options:
        parts.append(" + " + " ".join(option))
    for keyword, tokens in wiring:
        parts.append(f"\n      + {keyword} " + wiring_text(tokens))
    return "".join(parts) + " ;\n"


def wiring_text(tokens):
    text = " ".join(tokens)
    return text.replace(" NEW ", "\n      NEW ")


# PINS OF THE BLOCK
def read_pins(design):
    """Net and shapes of every signal pin of a block, in the block's frame."""
    pins = {}
    for number, tokens in enumerate(design.sections.get("PINS", [])):
        where = f"{design.path}: pin statement {number + 1}"
        if len(tokens) < 2 or tokens[0] != "-":
            raise Failure(f"{where}: cannot read '{' '.join(tokens[:4])}'")
        name = tokens[1]
        net = None
        special = False
        shapes = []
        port = []
        at = 2
        while at < len(tokens):
            if tokens[at] != "+":
                raise Failure(f"{where}: pin {name}: cannot read '{tokens[at]}'")
            keyword = tokens[at + 1]
            if keyword == "NET":
                net = tokens[at + 2]
                at += 3
            elif keyword == "SPECIAL":
                special = True
                at += 2
            elif keyword in ("DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
                at += 3
            elif keyword == "PORT":
                if port:
                    shapes.append(port)
                port = [[], None]
                at += 2
            elif keyword == "LAYER":
                close = tokens.index(")", tokens.index(")", at) + 1)
                values = [word for word in tokens[at + 3:close] if word not in "()"]
                if "MASK" in values or "SPACING" in values or "DESIGNRULEWIDTH" in values:
                    raise Failure(f"{where}: pin {name}: LAYER options are not handled")
                if not port:
                    port = [[], None]
                port[0].append((tokens[at + 2], *[integer(value, where) for value in values]))
                at = close + 1
            elif keyword in ("PLACED", "FIXED", "COVER"):
                if not port:
                    port = [[], None]
                port[1] = (integer(tokens[at + 3], where), integer(tokens[at + 4], where), tokens[at + 6])
                at += 7
            elif keyword in ("POLYGON", "VIA"):
                raise Failure(f"{where}: pin {name}: {keyword} shapes are not handled")
            else:
                raise Failure(f"{where}: pin {name}: unknown option '+ {keyword}'")
        if port:
            shapes.append(port)
        if special:
            continue
        rects = []
        for layers, location in shapes:
            if location is None:
                raise Failure(f"{where}: pin {name} is not placed")
            x, y, orientation = location
            flips = flips_of(orientation, where)
            for layer, x1, y1, x2, y2 in layers:
                if flips[0]:
                    x1, x2 = -x2, -x1
                if flips[1]:
                    y1, y2 = -y2, -y1
                rects.append((layer, x + x1, y + y1, x + x2, y + y2))
        pins[name] = (net or name, rects)
    return pins


def pin_patches(placement, rects, taper):
    """The block's pin shapes as wiring patches of the top's net, one path each.

    The shapes are metal of the block's layout, and they join the top's wire
    to the block's where the two do not overlap.
    """
    paths = []
    for layer, x1, y1, x2, y2 in rects:
        left, bottom, right, top = placement.box(x1, y1, x2, y2)
        cx, cy = (left + right) // 2, (bottom + top) // 2
        paths.append([layer] + (taper or []) + ["(", str(cx), str(cy), ")", "RECT", "(", str(left - cx),
                                                str(bottom - cy), str(right - cx), str(top - cy), ")"])
    return paths


def touches(tokens, placement, rects):
    """Whether a point of the top's wiring lies on one of the pin's shapes.

    Any layer counts, since a via can land on the pin from the layer above.
    """
    boxes = [placement.box(*rect) for _, *rect in rects]
    previous = None
    at = 0
    while at < len(tokens):
        word = tokens[at]
        if word == "NEW":
            previous = None
        elif word == "(":
            close = at + 3 if tokens[at + 3] == ")" else at + 4
            x = previous[0] if tokens[at + 1] == "*" else int(tokens[at + 1])
            y = previous[1] if tokens[at + 2] == "*" else int(tokens[at + 2])
            previous = (x, y)
            for x1, y1, x2, y2 in boxes:
                if x1 <= x <= x2 and y1 <= y <= y2:
                    return True
            at = close
        at += 1
    return False


# FLATTENING
class Flattener:
    def __init__(self, top, blocks, library):
        self.top = top
        self.blocks = blocks
        self.library = library
        self.vias = Vias(library)
        self.placements = []
        self.stats = defaultdict(int)
        self.net_map = []

    def find_copies(self):
        for tokens in self.top.sections["COMPONENTS"]:
            if len(tokens) >= 3 and tokens[2] in self.blocks:
                where = f"{self.top.path}: component {tokens[1]}"
                if "FIXED" in tokens:
                    at = tokens.index("FIXED")
                elif "PLACED" in tokens:
                    at = tokens.index("PLACED")
                else:
                    raise Failure(f"{where}: block copy is not placed")
                block = self.blocks[tokens[2]]
                if block.dbu != self.top.dbu:
                    raise Failure(f"{block.path}: {block.dbu} units a micron against {self.top.dbu} in the top")
                origin = (integer(tokens[at + 2], where), integer(tokens[at + 3], where))
                placement = Placement(tokens[1], origin, tokens[at + 5], block.die, where)
                placement.master = tokens[2]
                self.placements.append(placement)
        if not self.placements:
            raise Failure(f"{self.top.path}: no instance of {', '.join(sorted(self.blocks))}")

    def merge_definitions(self):
        for tokens in self.top.sections.get("VIAS", []):
            self.vias.add(tokens, self.top.name)
        for name, block in self.blocks.items():
            for tokens in block.sections.get("VIAS", []):
                self.vias.add(tokens, name)
        rules = {}
        self.rules = []
        for design in [self.top] + list(self.blocks.values()):
            for tokens in design.sections.get("NONDEFAULTRULES", []):
                name = tokens[1]
                if name in rules and rules[name] != tokens[2:]:
                    raise Failure(f"{design.path}: rule {name} differs from the top's")
                if name not in rules:
                    rules[name] = tokens[2:]
                    self.rules.append(tokens)

    def components(self):
        copies = {placement.instance for placement in self.placements}
        out = [tokens for tokens in self.top.sections["COMPONENTS"] if tokens[1] not in copies]
        for placement in self.placements:
            block = self.blocks[placement.master]
            for tokens in block.sections["COMPONENTS"]:
                out.append(self.move_component(tokens, placement, block.path))
        return out

    def move_component(self, tokens, placement, path):
        where = f"{path}: component {tokens[1]}"
        out = ["-", placement.prefix + tokens[1], tokens[2]]
        at = 3
        while at < len(tokens):
            if tokens[at] != "+":
                raise Failure(f"{where}: cannot read '{tokens[at]}'")
            keyword = tokens[at + 1]
            if keyword in ("SOURCE", "WEIGHT"):
                out += tokens[at:at + 3]
                at += 3
            elif keyword in ("PLACED", "FIXED", "COVER"):
                if tokens[at + 2] != "(" or tokens[at + 5] != ")":
                    raise Failure(f"{where}: cannot read its location")
                if tokens[2] not in self.library.sizes:
                    raise Failure(f"{where}: no LEF size for {tokens[2]}")
                width, height = self.library.sizes[tokens[2]]
                x, y = integer(tokens[at + 3], where), integer(tokens[at + 4], where)
                left, bottom, _, _ = placement.box(x, y, x + width, y + height)
                flips = compose(placement.flips, flips_of(tokens[at + 6], where))
                out += ["+", keyword, "(", str(left), str(bottom), ")", ORIENTATION[flips]]
                at += 7
            elif keyword == "UNPLACED":
                out += tokens[at:at + 2]
                at += 2
            else:
                raise Failure(f"{where}: option '+ {keyword}' is not handled")
        return out

    def nets(self):
        # Which top net reaches each pin of each copy.
        copies = {placement.instance: placement for placement in self.placements}
        top_nets = [read_net(tokens, False, f"{self.top.path}: net statement {number + 1}")
                    for number, tokens in enumerate(self.top.sections["NETS"])]
        parent = {}

        def find(key):
            parent.setdefault(key, key)
            while parent[key] != key:
                parent[key] = parent[parent[key]]
                key = parent[key]
            return key

        def join(a, b):
            a, b = find(a), find(b)
            if a != b:
                if a[0] is None:
                    parent[b] = a
                else:
                    parent[a] = b

        pins = {name: read_pins(block) for name, block in self.blocks.items()}
        block_nets = {}
        for name, block in self.blocks.items():
            block_nets[name] = [read_net(tokens, False, f"{block.path}: net statement {number + 1}")
                                for number, tokens in enumerate(block.sections["NETS"])]
        for net in top_nets:
            find((None, net.name))
            for connection in net.connections:
                placement = copies.get(connection[0])
                if placement is None:
                    continue
                pin = connection[1]
                if pin not in pins[placement.master]:
                    raise Failure(f"{self.top.path}: net {net.name} reaches {connection[0]}/{pin}, "
                                  f"which the block's DEF does not have")
                block_net = pins[placement.master][pin][0]
                join((None, net.name), (placement.instance, block_net))
                rects = pins[placement.master][pin][1]
                if net.wiring and not any(touches(tokens, placement, rects) for _, tokens in net.wiring):
                    self.stats["top wires that miss their block pin"] += 1
                    if self.stats["top wires that miss their block pin"] <= 5:
                        print(f"flatten_def: net {net.name} has no wire point on {connection[0]}/{pin}",
                              file=sys.stderr)

        misses = self.stats.get("top wires that miss their block pin")
        if misses:
            raise Failure(f"{misses} of the top's wires to block pins miss them, so the copies are not where "
                          f"their pins are")

        # Group members: the top's net first, then each copy's part.
        groups = defaultdict(list)
        for net in top_nets:
            groups[find((None, net.name))].append((None, net))
        for placement in self.placements:
            for net in block_nets[placement.master]:
                key = (placement.instance, net.name)
                groups[find(key)].append((placement, net))

        rename = {}
        out = []
        for members in groups.values():
            top_members = [net for placement, net in members if placement is None]
            if len(top_members) > 1:
                self.stats["top nets joined through a block"] += len(top_members) - 1
            if top_members:
                name = top_members[0].name
                options = top_members[0].options
            else:
                placement, net = members[0]
                name = placement.prefix + net.name
                options = net.options
            rule = next((option[1] for option in options if option[0] == "NONDEFAULTRULE"), None)
            connections = []
            wiring = defaultdict(list)
            parts = []
            for placement, net in members:
                if placement is None:
                    rename[net.name] = name
                    connections += [c for c in net.connections if c[0] not in copies]
                    for keyword, tokens in net.wiring:
                        wiring[keyword].append(tokens)
                    parts.append(net.name)
                    continue
                connections += [[placement.prefix + c[0]] + c[1:] for c in net.connections if c[0] != "PIN"]
                own_rule = rule_of(net)
                taper = None
                if own_rule != rule:
                    taper = ["TAPERRULE", own_rule] if own_rule else ["TAPER"]
                    self.stats["block parts under another rule than their net"] += 1
                for keyword, tokens in net.wiring:
                    where = f"{placement.instance}: net {net.name}"
                    wiring[keyword].append(move_wiring(tokens, placement, self.vias, placement.master, False,
                                                       where, taper))
                for c in net.connections:
                    if c[0] == "PIN" and c[1] in pins[placement.master]:
                        wiring["ROUTED"] += pin_patches(placement, pins[placement.master][c[1]][1], taper)
                parts.append(placement.prefix + net.name)
            if len(parts) > 1:
                self.stats["nets merged across the boundary"] += 1
            self.net_map.append((name, parts))
            joined = []
            for keyword, paths in wiring.items():
                tokens = []
                for path in paths:
                    tokens += (["NEW"] if tokens else []) + path
                joined.append((keyword, tokens))
            out.append(net_text(name, connections, options, joined))
        return out, rename

    def special_nets(self):
        copies = {placement.instance for placement in self.placements}
        top_nets = [read_net(tokens, True, f"{self.top.path}: special net {number + 1}")
                    for number, tokens in enumerate(self.top.sections.get("SPECIALNETS", []))]
        self.supply_connections = defaultdict(list)
        for net in top_nets:
            self.supply_connections[net.name] = net.connections
            net.connections = [c for c in net.connections if c[0] not in copies]
        for placement in self.placements:
            block = self.blocks[placement.master]
            for number, tokens in enumerate(block.sections.get("SPECIALNETS", [])):
                net = read_net(tokens, True, f"{block.path}: special net {number + 1}")
                # A supply that no top net reaches keeps the block's name,
                # shared by every copy.
                target = self.special_target(top_nets, placement, net)
                if target is None:
                    target = next((other for other in top_nets if other.name == net.name), None)
                if target is None:
                    target = Net(net.name, [], net.options, [])
                    top_nets.append(target)
                for connection in net.connections:
                    if connection[0] == "PIN":
                        continue
                    if connection[0] == "*":
                        if connection not in target.connections:
                            target.connections.append(connection)
                    else:
                        target.connections.append([placement.prefix + connection[0]] + connection[1:])
                for keyword, tokens in net.wiring:
                    if keyword == "SHIELD":
                        raise Failure(f"{block.path}: special net {net.name}: shield wiring is not handled")
                    where = f"{placement.instance}: special net {net.name}"
                    target.wiring.append((keyword, move_wiring(tokens, placement, self.vias, placement.master,
                                                               True, where)))
                for option in net.options:
                    if option[0] in ("RECT", "POLYGON", "VIA"):
                        raise Failure(f"{block.path}: special net {net.name}: + {option[0]} is not handled")
        out = []
        for net in top_nets:
            joined = defaultdict(list)
            for keyword, tokens in net.wiring:
                joined[keyword] += (["NEW"] if joined[keyword] else []) + tokens
            out.append(net_text(net.name, net.connections, net.options, list(joined.items())))
        return out

    def special_target(self, top_nets, placement, net):
        """The top's supply net that reaches the copy's supply pin."""
        pins = [c[1] for c in net.connections if c[0] == "PIN"] or [net.name]
        for pin in pins:
            for candidate in top_nets:
                for connection in self.supply_connections[candidate.name]:
                    if connection[0] in (placement.instance, "*") and connection[1] == pin:
                        return candidate
        return None

    def pins(self, rename):
        out = []
        for tokens in self.top.sections.get("PINS", []):
            tokens = list(tokens)
            for at in range(len(tokens) - 2):
                if tokens[at] == "+" and tokens[at + 1] == "NET":
                    tokens[at + 2] = rename.get(tokens[at + 2], tokens[at + 2])
            out.append(tokens)
        return out


def statement_text(tokens):
    return "    " + " ".join(tokens) + " ;\n"


def write_def(flattener, path):
    top = flattener.top
    flattener.find_copies()
    flattener.merge_definitions()
    components = flattener.components()
    nets, rename = flattener.nets()
    special = flattener.special_nets()
    pins = flattener.pins(rename)
    partial = Path(str(path) + ".partial")
    with open(partial, "w") as out:
        for line in top.header:
            if not line.startswith("#"):
                out.write(line)
        order = list(top.order)
        for section in ("VIAS", "NONDEFAULTRULES"):
            if section not in order and (section == "VIAS" and flattener.vias.order or
                                         section == "NONDEFAULTRULES" and flattener.rules):
                order.insert(0, section)
        if special and "SPECIALNETS" not in order:
            order.insert(order.index("NETS"), "SPECIALNETS")
        for section in order:
            if section == "VIAS":
                out.write(f"VIAS {len(flattener.vias.order)} ;\n")
                for name in flattener.vias.order:
                    out.write(statement_text(["-", name] + flattener.vias.defined[name]))
            elif section == "NONDEFAULTRULES":
                out.write(f"NONDEFAULTRULES {len(flattener.rules)} ;\n")
                for tokens in flattener.rules:
                    out.write(statement_text(tokens))
            elif section == "COMPONENTS":
                out.write(f"COMPONENTS {len(components)} ;\n")
                for tokens in components:
                    out.write(statement_text(tokens))
            elif section == "PINS":
                out.write(f"PINS {len(pins)} ;\n")
                for tokens in pins:
                    out.write(statement_text(tokens))
            elif section == "SPECIALNETS":
                out.write(f"SPECIALNETS {len(special)} ;\n")
                out.writelines(special)
            elif section == "NETS":
                out.write(f"NETS {len(nets)} ;\n")
                out.writelines(nets)
            else:
                out.writelines(top.sections[section])
                continue
            out.write(f"END {section}\n")
        out.writelines(top.trailer)
    partial.rename(path)
    return len(components), len(nets)


# VERILOG
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=#]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.declarations = []
        self.ranges = {}
        self.instances = []
        self.assigns = []


def verilog_tokens(path):
    if not Path(path).is_file():
        raise Failure(f"missing netlist {path}")
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    leftover = TOKEN.sub(" ", text).split()
    if leftover:
        raise Failure(f"{path}: cannot read '{leftover[0]}'")
    return tokens


def read_verilog(path):
    try:
        return read_modules(path, verilog_tokens(path))
    except IndexError:
        raise Failure(f"{path}: the netlist ends inside a statement") from None


def read_modules(path, tokens):
    modules = {}
    at = 0

    def expect(word):
        nonlocal at
        if tokens[at] != word:
            raise Failure(f"{path}: expected '{word}' near '{' '.join(tokens[max(0, at - 3):at + 3])}'")
        at += 1

    def expression():
        nonlocal at
        word = tokens[at]
        if word == "{":
            at += 1
            items = []
            while True:
                items.append(expression())
                if tokens[at] == ",":
                    at += 1
                    continue
                expect("}")
                return ("concat", items)
        if word == ")":
            return None
        at += 1
        if SHORTHAND.match(word) or re.match(r"^\d+'", word):
            return ("constant", word)
        if tokens[at] == "[":
            high = int(tokens[at + 1])
            if tokens[at + 2] == ":":
                low = int(tokens[at + 3])
                at += 5
                return ("range", word, high, low)
            at += 3
            return ("bit", word, high)
        return ("name", word)

    while at < len(tokens):
        expect("module")
        module = Module(tokens[at])
        at += 1
        if tokens[at] == "(":
            at += 1
            while tokens[at] != ")":
                if tokens[at] in ("input", "output", "inout", "wire"):
                    raise Failure(f"{path}: module {module.name} declares its ports in its header, "
                                  f"which is not handled")
                if tokens[at] != ",":
                    module.ports.append(tokens[at])
                at += 1
            at += 1
        expect(";")
        while tokens[at] != "endmodule":
            word = tokens[at]
            if word in ("input", "output", "inout", "wire"):
                at += 1
                span = None
                if tokens[at] == "[":
                    span = (int(tokens[at + 1]), int(tokens[at + 3]))
                    at += 5
                names = []
                while tokens[at] != ";":
                    if tokens[at] != ",":
                        names.append(tokens[at])
                    at += 1
                at += 1
                for name in names:
                    module.ranges[name] = span
                module.declarations.append((word, span, names))
            elif word == "assign":
                at += 1
                left = expression()
                expect("=")
                right = expression()
                expect(";")
                module.assigns.append((left, right))
            else:
                cell = word
                at += 1
                if tokens[at] == "#":
                    raise Failure(f"{path}: parameters of {cell} are not handled")
                name = tokens[at]
                at += 1
                expect("(")
                connections = []
                while tokens[at] != ")":
                    if tokens[at] == ",":
                        at += 1
                        continue
                    expect(".")
                    pin = tokens[at]
                    at += 1
                    expect("(")
                    connections.append((pin, expression()))
                    expect(")")
                at += 1
                expect(";")
                module.instances.append((cell, name, connections))
        at += 1
        modules[module.name] = module
    return modules


def bits(expression, module):
    if expression is None:
        return []
    kind = expression[0]
    if kind == "concat":
        return [bit for item in expression[1] for bit in bits(item, module)]
    if kind == "constant":
        match = SHORTHAND.match(expression[1])
        if not match:
            raise Failure(f"constant {expression[1]} is not handled, only 1'b0 and 1'b1")
        return [("constant", expression[1])]
    name = expression[1]
    if kind == "bit":
        return [("net", name, expression[2])]
    span = module.ranges.get(name)
    if kind == "range":
        high, low = expression[2], expression[3]
    elif span is None:
        return [("net", name, None)]
    else:
        high, low = span
    step = -1 if high >= low else 1
    return [("net", name, index) for index in range(high, low + step, step)]


def plain_name(name):
    return name[1:] if name.startswith("\\") else name


def bit_text(bit):
    if bit[0] == "constant":
        return bit[1]
    if bit[0] == "flat":
        return "\\" + bit[1] + " "
    _, name, index = bit
    return name if index is None else f"{name}[{index}]"


def flatten_verilog(top_path, block_paths, top_name, copies, path):
    top_modules = read_verilog(top_path)
    if top_name not in top_modules:
        raise Failure(f"{top_path}: no module {top_name}")
    top = top_modules[top_name]
    blocks = {}
    for block_path in block_paths:
        for name, module in read_verilog(block_path).items():
            blocks[name] = module
    kept = []
    body = []
    extra_wires = []
    assigns = []
    instances = 0
    for cell, name, connections in top.instances:
        if cell not in blocks:
            kept.append((cell, name, connections))
            continue
        if name not in copies:
            raise Failure(f"{top_path}: {name} of {cell} is not placed in the top's DEF")
        block = blocks[cell]
        prefix = plain_name(name) + "/"
        outside = {}
        for pin, expression in connections:
            if pin not in block.ranges:
                raise Failure(f"{top_path}: {name} connects {pin}, which {cell} does not have")
            inner = bits(("name", pin), block)
            outer = bits(expression, top)
            if outer and len(outer) != len(inner):
                raise Failure(f"{top_path}: {name}.{pin} has {len(outer)} bits against {len(inner)}")
            for inner_bit, outer_bit in zip(inner, outer):
                outside[inner_bit[1:]] = outer_bit
        parent = {}

        def find(key):
            parent.setdefault(key, key)
            while parent[key] != key:
                parent[key] = parent[parent[key]]
                key = parent[key]
            return key

        for left, right in block.assigns:
            for a, b in zip(bits(left, block), bits(right, block)):
                a, b = find(a), find(b)
                if a != b:
                    parent[a] = b
        groups = defaultdict(list)
        for key in list(parent):
            groups[find(key)].append(key)

        def own(bit):
            return ("flat", prefix + plain_name(bit[1]) + ("" if bit[2] is None else f"[{bit[2]}]"))

        # Nets tied by an assign take the top's net where a port reaches
        # one, else a constant, else the name of the inner net, as in the
        # block's DEF.
        mapped = {}
        for members in groups.values():
            nets = [member for member in members if member[0] == "net"]
            outer = [outside[member[1:]] for member in nets if member[1:] in outside]
            constants = [member for member in members if member[0] == "constant"]
            inner = [member for member in nets if member[1] not in block.ports] or nets
            if outer:
                target = outer[0]
            elif constants:
                target = constants[0]
            else:
                target = own(inner[0])
            for other in outer[1:] + (constants if outer else []):
                if other != target:
                    assigns.append((other, target))
            for member in nets:
                mapped[member[1:]] = target
        for key, value in outside.items():
            mapped.setdefault(key, value)

        def flat(bit):
            if bit[0] == "constant":
                return bit
            return mapped.get(bit[1:]) or own(bit)

        declared = set()
        for _, _, names in block.declarations:
            for net_name in names:
                for bit in bits(("name", net_name), block):
                    if flat(bit)[0] == "flat":
                        text = flat(bit)[1]
                        if text not in declared:
                            declared.add(text)
                            extra_wires.append(text)
        for inner_cell, inner_name, inner_connections in block.instances:
            if inner_cell in blocks:
                raise Failure(f"{cell}: nested block {inner_name} is not handled")
            moved = []
            for pin, expression in inner_connections:
                pin_bits = [flat(bit) for bit in bits(expression, block)]
                moved.append((pin, pin_bits))
            body.append((inner_cell, "\\" + prefix + plain_name(inner_name) + " ", moved))
            instances += 1

    partial = Path(str(path) + ".partial")
    with open(partial, "w") as out:
        out.write(f"module {identifier(top.name)}(" + ",\n    ".join(identifier(port) for port in top.ports) + ");\n")
        for kind, span, names in top.declarations:
            width = f" [{span[0]}:{span[1]}]" if span else ""
            for name in names:
                out.write(f" {kind}{width} {identifier(name)};\n")
        for text in extra_wires:
            out.write(f" wire \\{text} ;\n")
        for cell, name, connections in kept:
            pins = [f".{pin}({expression_text(expression)})" for pin, expression in connections]
            out.write(f" {cell} {identifier(name)}(" + ",\n    ".join(pins) + ");\n")
        for cell, name, connections in body:
            pins = []
            for pin, pin_bits in connections:
                if len(pin_bits) == 1:
                    pins.append(f".{pin}({bit_text(pin_bits[0])})")
                else:
                    pins.append(f".{pin}({{" + ", ".join(bit_text(bit) for bit in pin_bits) + "})")
            out.write(f" {cell} {name}(" + ",\n    ".join(pins) + ");\n")
        for left, right in top.assigns:
            out.write(f" assign {expression_text(left)} = {expression_text(right)};\n")
        for left, right in assigns:
            out.write(f" assign {bit_text(left)} = {bit_text(right)};\n")
        out.write("endmodule\n")
    partial.rename(path)
    return instances, len(assigns)


def identifier(name):
    return name + " " if name.startswith("\\") else name


def expression_text(expression):
    if expression is None:
        return ""
    kind = expression[0]
    if kind == "concat":
        return "{" + ", ".join(expression_text(item) for item in expression[1]) + "}"
    if kind == "constant":
        return expression[1]
    name = identifier(expression[1])
    if kind == "bit":
        return f"{name}[{expression[2]}]"
    if kind == "range":
        return f"{name}[{expression[2]}:{expression[3]}]"
    return name


def main():
    parser = argparse.ArgumentParser(description="Flat DEF and netlist of a top with its hardened blocks merged in.")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--block-def", action="append", required=True, metavar="MASTER=DEF",
                        help="routed DEF of a block master, once a master")
    parser.add_argument("--lef", action="append", required=True, help="tech, cell and macro LEFs")
    parser.add_argument("--out-def", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--block-netlist", action="append", default=[])
    parser.add_argument("--out-netlist")
    parser.add_argument("--net-map", help="TSV of each flat net and the per-level nets that it joins")
    parser.add_argument("--blocks-only", action="store_true",
                        help="write the block copies in place with nothing of the top but its frame")
    args = parser.parse_args()

    began = time.time()
    top = read_def(args.top_def)
    blocks = {}
    for item in args.block_def:
        master, _, path = item.partition("=")
        if not path:
            raise Failure(f"--block-def '{item}' is not MASTER=DEF")
        blocks[master] = read_def(path)
        if blocks[master].name != master:
            raise Failure(f"{path}: design {blocks[master].name}, not {master}")
    library = Library()
    for path in args.lef:
        read_lef(path, library, top.dbu)

    # The copies alone in the top's frame are extracted as a reference for
    # the block's nets, since the extractor's result for a net depends on
    # where the layout lies against its grid.
    if args.blocks_only:
        top.sections = {"COMPONENTS": [tokens for tokens in top.sections["COMPONENTS"]
                                       if len(tokens) >= 3 and tokens[2] in blocks],
                        "NETS": []}
        top.order = ["COMPONENTS", "NETS"]

    flattener = Flattener(top, blocks, library)
    components, nets = write_def(flattener, args.out_def)
    copies = [placement.instance for placement in flattener.placements]
    print(f"flatten_def: {args.out_def}: {components} components, {nets} nets, copies "
          f"{' '.join(copies)}, {time.time() - began:.0f} s")
    for key, value in sorted(flattener.stats.items()):
        print(f"flatten_def: {key}: {value}")

    if args.net_map:
        with open(args.net_map, "w") as table:
            table.write("flat_net\tparts\n")
            for name, parts in flattener.net_map:
                table.write(f"{name}\t{' '.join(parts)}\n")

    if args.out_netlist and args.blocks_only:
        raise Failure("--out-netlist and --blocks-only do not go together")
    if args.out_netlist:
        if not args.top_netlist or not args.block_netlist:
            raise Failure("--out-netlist needs --top-netlist and --block-netlist")
        instances, assigns = flatten_verilog(args.top_netlist, args.block_netlist, top.name, copies,
                                             args.out_netlist)
        print(f"flatten_def: {args.out_netlist}: {instances} block cells moved in, {assigns} assigns added")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"flatten_def: {error}", file=sys.stderr)
        sys.exit(1)
