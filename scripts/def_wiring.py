import re
import sys
from pathlib import Path

# words after which a wire has nothing more that the ECO scripts read
WIRE_ENDS = {"+", ";", "SHAPE", "STRIPE", "FOLLOWPIN", "COREWIRE", "RING", "BLOCKWIRE", "IOWIRE", "PADRING", "FILLWIRE",
             "DRCFILL", "STYLE", "N", "S", "E", "W", "FN", "FS", "FE", "FW", "USE", "SIGNAL", "POWER", "GROUND", "CLOCK",
             "SOURCE", "TIMING", "NETLIST", "DIST", "WEIGHT", "NONDEFAULTRULE", "PROPERTY"}


def fail(message):
    sys.exit(f"{Path(sys.argv[0]).stem}: {message}")


def read(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        fail(error)


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not match:
        fail(f"no {name} section")
    return match


def entries(body):
    parts = re.split(r"(?m)^(?=\s*- )", body)
    return [part for part in parts if part.strip()]


def entry_name(entry):
    return entry.split()[1]


def via_layers(lef_text, def_text):
    layers = {}
    for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", lef_text, re.M | re.S):
        layers[name] = sorted(set(re.findall(r"^\s*LAYER (\S+)", body, re.M)))
    found = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, re.M | re.S)
    if found:
        for entry in found.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            rule = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", match.group(2))
            if rule:
                layers[match.group(1)] = list(rule.groups())
            else:
                layers[match.group(1)] = sorted(set(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", match.group(2))))
    return layers


def wires(text, vias, net, special=False):
    """Each wire of a net's routing: its layer, its width in a special net, its steps in order, and the words after it.

    A step is ("point", (x, y)), ("rect", (x1, y1, x2, y2)) relative to the last point, ("virtual", (x, y)) or
    ("via", name). Coordinates stay strings, a star taken from the point before.
    """
    found = []
    for element in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", text)[1:]:
        tokens = element.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        width = None
        position = 1
        if special and position < len(tokens) and re.match(r"^\d+$", tokens[position]):
            width = tokens[position]
            position += 1
        steps = []
        point = None
        while position < len(tokens):
            token = tokens[position]
            if token in ("(", "VIRTUAL", "RECT"):
                start = position if token == "(" else position + 1
                end = tokens.index(")", start)
                values = tokens[start + 1:end]
                if token == "RECT":
                    steps.append(("rect", tuple(values)))
                else:
                    x = point[0] if values[0] == "*" and point else values[0]
                    y = point[1] if values[1] == "*" and point else values[1]
                    point = (x, y)
                    steps.append(("point" if token == "(" else "virtual", point))
                position = end + 1
            elif token in vias:
                steps.append(("via", token))
                position += 1
                if position < len(tokens) and tokens[position] == "DO":
                    position = tokens.index("STEP", position) + 3
            elif token == "TAPER":
                position += 1
            elif token in ("TAPERRULE", "MASK"):
                position += 2
            elif token == "+" and position + 1 < len(tokens) and tokens[position + 1] in ("SHAPE", "MASK"):
                position += 3
            elif token in WIRE_ENDS:
                break
            else:
                fail(f"unread token {token} in net {net}")
        if not any(kind == "point" for kind, _ in steps):
            fail(f"no point in a wire of net {net}")
        found.append((layer, width, steps, tokens[position:]))
    return found
