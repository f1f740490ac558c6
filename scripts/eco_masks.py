#!/usr/bin/env python3
"""List, layer by layer, how the wiring of an ECO'd DEF differs from its base: the masks it changes.

usage: eco_masks.py BASE.def ECO.def TECH.lef
Fails if a file cannot be read or parsed; whether a layer may change is sign-off's frozen check.
"""
import sys

from def_wiring import read, section, entries, entry_name, via_layers, wires


def shapes(def_text, vias):
    """Every wire, rectangle and via of the NETS and SPECIALNETS sections, by layer."""
    by_layer = {}
    for name in ("SPECIALNETS", "NETS"):
        for entry in entries(section(def_text, name).group(2)):
            net = entry_name(entry)
            for layer, width, steps, _ in wires(entry, vias, net, special=name == "SPECIALNETS"):
                key = layer if width is None else f"{layer}/{width}"
                point = None
                for kind, value in steps:
                    if kind == "point":
                        if point is not None:
                            by_layer.setdefault(layer, set()).add((net, key, point, value))
                        point = value
                    elif kind == "via":
                        for via_layer in vias[value]:
                            by_layer.setdefault(via_layer, set()).add((net, value, point))
                    else:
                        by_layer.setdefault(layer, set()).add((net, kind, point, value))
                        if kind == "virtual":
                            point = value
    return by_layer


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    base_path, eco_path, lef_path = sys.argv[1:4]
    base_text, eco_text, lef_text = (read(path) for path in (base_path, eco_path, lef_path))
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
