#!/usr/bin/env python3
"""Hold or splice the nets of an ECO in a DEF.

eco_hold.py hold MAP.def NETS.txt TECH.lef OUT.def LAYER...
    every clock net, and every net with wires or vias on one of the layers given, becomes a special
    net whose wires are special wires, so that the router keeps them as they are; the other nets
    stay regular, and the router may move them below those layers while it routes the named nets
eco_hold.py splice MAP.def ROUTED.def NETS.txt OUT.def
    every regular net of ROUTED.def, the named nets among them, takes its wiring from there, and
    new via definitions come along
"""
import re
import sys

from def_wiring import fail, read, section, entries, entry_name, via_layers, wires


def layer_widths(lef_text, def_text):
    widths = {}
    for name, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1", lef_text, re.M | re.S):
        found = re.search(r"^\s*WIDTH ([\d.]+)", body, re.M)
        if found and re.search(r"TYPE ROUTING", body):
            widths[name] = float(found.group(1))
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", def_text, re.M).group(1))
    widths = {name: round(width * units) for name, width in widths.items()}
    rules = {}
    found = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", def_text, re.M | re.S)
    if found:
        for rule in entries(found.group(1)):
            name = entry_name(rule)
            rules[name] = {layer: int(width) for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", rule)}
    return widths, rules


def special_wiring(entry, widths, rules, vias):
    """The entry's wiring as special wires, each segment as wide as its rule and extended by half that."""
    head, routed, wiring = entry.partition("+ ROUTED")
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
    rule_widths = rules.get(rule.group(1), {}) if rule else {}
    head = re.sub(r"\+ NONDEFAULTRULE \S+", "", head).rstrip().rstrip(";").rstrip()
    if not wiring:
        return head + " ;\n"
    name = entry_name(entry)
    out = []
    for layer, _, steps, rest in wires(routed + wiring.rstrip().rstrip(";"), vias, name):
        if rest:
            fail(f"unread token {rest[0]} in {name}")
        width = max(widths.get(layer, 0), rule_widths.get(layer, 0))
        width += width % 2
        half = width // 2
        point = None
        path = []

        def flush():
            if len(path) > 1:
                out.append(f"{layer} {width} " + " ".join(f"( {x} {y} {half} )" for x, y in path))
            path.clear()

        for index, (kind, value) in enumerate(steps):
            if kind == "point":
                point = value
                path.append(point)
            elif kind == "rect":
                x1, y1, x2, y2 = (int(number) for number in value)
                x, y = int(point[0]), int(point[1])
                # the router takes only even widths, so an odd side grows by one unit
                if x2 - x1 >= y2 - y1:
                    size, middle = y2 - y1 + (y2 - y1) % 2, y + (y1 + y2) // 2
                    out.append(f"{layer} {size} ( {x + x1} {middle} 0 ) ( {x + x2} {middle} 0 )")
                else:
                    size, middle = x2 - x1 + (x2 - x1) % 2, x + (x1 + x2) // 2
                    out.append(f"{layer} {size} ( {middle} {y + y1} 0 ) ( {middle} {y + y2} 0 )")
            elif kind == "virtual":
                flush()
                point = value
                path.append(point)
            else:
                flush()
                out.append(f"{layer} {width} ( {point[0]} {point[1]} ) {value}")
                if index + 1 < len(steps):
                    fail(f"wiring goes on after via {value} in {name}")
        flush()
    if not out:
        return head + " ;\n"
    return head + "\n      + ROUTED " + "\n      NEW ".join(out) + " ;\n"


def layers_of(entry, vias):
    layers = set()
    for layer, _, steps, _ in wires(entry, vias, entry_name(entry)):
        layers.add(layer)
        for kind, value in steps:
            if kind == "via":
                layers.update(vias[value])
    return layers


def hold(map_path, nets_path, lef_path, out_path, kept):
    text = read(map_path)
    touched = set(read(nets_path).split())
    lef_text = read(lef_path)
    widths, rules = layer_widths(lef_text, text)
    vias = via_layers(lef_text, text)
    nets = section(text, "NETS")
    specials = section(text, "SPECIALNETS")
    movable, held = [], []
    for entry in entries(nets.group(2)):
        if entry_name(entry) not in touched and ("+ USE CLOCK" in entry or layers_of(entry, vias) & kept):
            held.append(special_wiring(entry, widths, rules, vias))
        else:
            movable.append(entry)
    missing = touched - {entry_name(entry) for entry in movable}
    if missing:
        sys.exit(f"eco_hold: nets not in the DEF: {' '.join(sorted(missing))}")
    special_body = specials.group(2) + "".join(held)
    special_count = int(specials.group(1)) + len(held)
    text = text.replace(nets.group(0), f"NETS {len(movable)} ;\n" + "".join(movable) + "END NETS\n")
    text = text.replace(specials.group(0), f"SPECIALNETS {special_count} ;\n{special_body}END SPECIALNETS\n")
    with open(out_path, "w") as stream:
        stream.write(text)
    print(f"{len(held)} nets held as special wires, {len(movable)} regular nets, {len(touched)} of them to route")


def splice(map_path, routed_path, nets_path, out_path):
    text = read(map_path)
    routed_text = read(routed_path)
    touched = set(read(nets_path).split())
    routed = {entry_name(entry): entry for entry in entries(section(routed_text, "NETS").group(2))}
    missing = touched - set(routed)
    if missing:
        sys.exit(f"eco_hold: nets not routed: {' '.join(sorted(missing))}")
    unrouted = sorted(name for name in touched if "+ ROUTED" not in routed[name])
    if unrouted:
        sys.exit(f"eco_hold: nets without wires: {' '.join(unrouted)}")
    nets = section(text, "NETS")
    merged = [routed.get(entry_name(entry), entry) for entry in entries(nets.group(2))]
    moved = sum(1 for entry in entries(nets.group(2))
                if entry_name(entry) in routed and entry_name(entry) not in touched and routed[entry_name(entry)] != entry)
    text = text.replace(nets.group(0), f"NETS {len(merged)} ;\n" + "".join(merged) + "END NETS\n")
    vias = section(text, "VIAS")
    known = {entry_name(entry) for entry in entries(vias.group(2))}
    added = [entry for entry in entries(section(routed_text, "VIAS").group(2)) if entry_name(entry) not in known]
    text = text.replace(vias.group(0), f"VIAS {int(vias.group(1)) + len(added)} ;\n{vias.group(2)}{''.join(added)}END VIAS\n")
    with open(out_path, "w") as stream:
        stream.write(text)
    print(f"{len(touched)} nets routed and {moved} neighbours moved by the router spliced, {len(added)} via definitions added")


if len(sys.argv) > 6 and sys.argv[1] == "hold":
    hold(*sys.argv[2:6], set(sys.argv[6:]))
elif len(sys.argv) == 6 and sys.argv[1] == "splice":
    splice(*sys.argv[2:])
else:
    sys.exit(__doc__)
