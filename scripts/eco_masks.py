#!/usr/bin/env python3
"""List, layer by layer, how the wiring of an ECO'd DEF differs from its base: the masks it changes.

usage: eco_masks.py BASE.def ECO.def TECH.lef
Fails if a file cannot be read or parsed; whether a layer may change is sign-off's frozen check.
"""
import re
import sys


def via_layers(lef_text, def_text):
    layers = {}
    for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", lef_text, re.M | re.S):
        layers[name] = sorted(set(re.findall(r"^\s*LAYER (\S+)", body, re.M)))
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", match.group(2))
            if found:
                layers[match.group(1)] = list(found.groups())
            else:
                layers[match.group(1)] = sorted(set(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", match.group(2))))
    return layers


def shapes(def_text, vias):
    """Every wire, rectangle and via of the NETS and SPECIALNETS sections, by layer."""
    by_layer = {}
    for section in ("SPECIALNETS", "NETS"):
        body = re.search(rf"^{section} \d+ ;(.*?)^END {section}", def_text, re.M | re.S)
        if not body:
            sys.exit(f"eco_masks: no {section} section")
        for entry in re.split(r"\n\s*- ", body.group(1))[1:]:
            net = entry.split()[0]
            for element in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", entry)[1:]:
                tokens = element.replace("(", " ( ").replace(")", " ) ").split()
                if not tokens:
                    continue
                layer = tokens[0]
                position = 1
                if section == "SPECIALNETS" and position < len(tokens) and re.match(r"^\d+$", tokens[position]):
                    layer = f"{layer}/{tokens[position]}"
                    position += 1
                point = None
                while position < len(tokens):
                    token = tokens[position]
                    if token == "(":
                        end = tokens.index(")", position)
                        values = tokens[position + 1:end]
                        x = point[0] if values[0] == "*" and point else values[0]
                        y = point[1] if values[1] == "*" and point else values[1]
                        new_point = (x, y)
                        if point is not None:
                            by_layer.setdefault(layer.split("/")[0], set()).add((net, layer, point, new_point))
                        point = new_point
                        position = end + 1
                    elif token in ("RECT", "VIRTUAL"):
                        end = tokens.index(")", position)
                        by_layer.setdefault(layer.split("/")[0], set()).add((net, token, point, tuple(tokens[position + 2:end])))
                        position = end + 1
                    elif token in vias:
                        for via_layer in vias[token]:
                            by_layer.setdefault(via_layer, set()).add((net, token, point))
                        position += 1
                        if position < len(tokens) and tokens[position] == "DO":
                            position = tokens.index("STEP", position) + 3
                    elif token == "TAPER":
                        position += 1
                    elif token == "TAPERRULE":
                        position += 2
                    elif token == "+" and position + 1 < len(tokens) and tokens[position + 1] in ("SHAPE", "MASK"):
                        position += 3
                    elif token in ("+", "SHAPE", "STRIPE", "FOLLOWPIN", "COREWIRE", "RING", "BLOCKWIRE", "IOWIRE",
                                   "PADRING", "FILLWIRE", "DRCFILL", "MASK", "STYLE", "N", "S", "E", "W", "FN", "FS",
                                   "FE", "FW", ";", "USE", "SIGNAL", "POWER", "GROUND", "CLOCK", "SOURCE", "TIMING",
                                   "NETLIST", "DIST", "WEIGHT", "NONDEFAULTRULE", "PROPERTY"):
                        break
                    elif re.match(r"^-?\d+$", token):
                        position += 1
                    else:
                        sys.exit(f"eco_masks: unread token {token} in net {net}")
                if point is None:
                    sys.exit(f"eco_masks: no point in a wire of net {net}")
    return by_layer


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    base_path, eco_path, lef_path = sys.argv[1:4]
    texts = []
    for path in (base_path, eco_path, lef_path):
        try:
            with open(path) as stream:
                texts.append(stream.read())
        except OSError as error:
            sys.exit(f"eco_masks: {error}")
    base_text, eco_text, lef_text = texts
    base = shapes(base_text, via_layers(lef_text, base_text))
    eco = shapes(eco_text, via_layers(lef_text, eco_text))
    changed = []
    for layer in sorted(set(base) | set(eco)):
        added = eco.get(layer, set()) - base.get(layer, set())
        removed = base.get(layer, set()) - eco.get(layer, set())
        state = "changed" if added or removed else "same"
        print(f"{layer:6} {state:8} {len(base.get(layer, ())):9} shapes in the base, {len(added):6} added, {len(removed):6} removed")
        if added or removed:
            changed.append(layer)
    for layer in changed:
        nets = sorted({shape[0] for shape in eco.get(layer, set()) ^ base.get(layer, set())})
        print(f"{layer}: {len(nets)} nets changed, such as {' '.join(nets[:5])}")
    unchanged = sorted(set(base) - set(changed))
    print("masks changed: " + (" ".join(changed) or "none"))
    print("masks unchanged: " + (" ".join(unchanged) or "none"))

if __name__ == "__main__":
    main()
