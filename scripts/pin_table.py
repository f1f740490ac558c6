import re
import sys
from collections import defaultdict

EDGE_ORDER = ["west", "south", "east", "north"]


def fail(message):
    sys.exit(f"pin_table: {message}")


def read_abstract(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    size = None
    pins = {}
    obstructions = defaultdict(list)
    owner = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            owner = words[1]
            pins[owner] = {"direction": None, "use": None, "shapes": []}
        elif words[0] == "OBS":
            owner = "OBS"
        elif words[0] == "DIRECTION" and owner in pins:
            pins[owner]["direction"] = words[1].lower()
        elif words[0] == "USE" and owner in pins:
            pins[owner]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if owner is None or layer is None:
                fail(f"line {number} of {path} has a shape outside a pin or obstruction")
            box = tuple(float(value) for value in words[1:5])
            if owner == "OBS":
                obstructions[layer].append(box)
            else:
                pins[owner]["shapes"].append((layer, box))
        elif words[0] == "END" and len(words) > 1 and words[1] == owner:
            owner = None
            layer = None
        elif words[0] in ("POLYGON", "VIA"):
            fail(f"line {number} of {path}: {words[0]} is not expected in the abstract")
    if size is None:
        fail(f"{path} has no SIZE")
    if not pins:
        fail(f"{path} has no pins")
    return size, pins, obstructions


def edge_of(box, size):
    width, height = size
    x0, y0, x1, y1 = box
    if abs(y0) < 1e-6:
        return "south", x0, x1
    if abs(y1 - height) < 1e-6:
        return "north", x0, x1
    if abs(x0) < 1e-6:
        return "west", y0, y1
    if abs(x1 - width) < 1e-6:
        return "east", y0, y1
    return None


def signal_groups(size, pins):
    groups = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            fail(f"pin {name} has no shape")
        base = re.sub(r"\[\d+\]$", "", name)
        for layer, box in pin["shapes"]:
            found = edge_of(box, size)
            if found is None:
                fail(f"pin {name} does not touch the outline")
            edge, start, end = found
            key = (edge, base)
            group = groups.setdefault(key, {"direction": pin["direction"], "layers": set(), "bits": set(),
                                            "start": start, "end": end})
            group["layers"].add(layer)
            group["bits"].add(name)
            group["start"] = min(group["start"], start)
            group["end"] = max(group["end"], end)
    return groups


def bus_label(base, bits):
    indices = sorted(int(re.search(r"\[(\d+)\]$", bit).group(1)) for bit in bits if bit != base)
    if not indices:
        return base
    return f"{base}[{indices[-1]}:{indices[0]}]"


def print_table(header, rows):
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in [header] + rows:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")
    print()


def main():
    if len(sys.argv) != 2:
        fail("usage: pin_table.py ABSTRACT.lef")
    size, pins, obstructions = read_abstract(sys.argv[1])
    groups = signal_groups(size, pins)

    # signal pins by edge, west to east along the south and north edges and south to north along the others
    rows = []
    for (edge, base), group in sorted(groups.items(), key=lambda item: (EDGE_ORDER.index(item[0][0]),
                                                                       item[1]["start"], item[0][1])):
        rows.append([edge.capitalize(), f"``{bus_label(base, group['bits'])}``", group["direction"],
                     ", ".join(sorted(group["layers"])), f"{group['start']:.3f}", f"{group['end']:.3f}"])
    print_table(["Edge", "Pins", "Direction", "Layers", "From (um)", "To (um)"], rows)

    # supply straps
    rows = []
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for layer in sorted({layer for layer, _ in pin["shapes"]}):
            boxes = sorted(box for shape_layer, box in pin["shapes"] if shape_layer == layer)
            widths = sorted({round(box[2] - box[0], 3) for box in boxes})
            pitches = sorted({round(b[0] - a[0], 3) for a, b in zip(boxes, boxes[1:])})
            rows.append([f"``{name}``", layer, str(len(boxes)), ", ".join(f"{width:.3f}" for width in widths),
                         ", ".join(f"{pitch:.3f}" for pitch in pitches),
                         f"{boxes[0][0]:.3f} to {boxes[-1][2]:.3f}",
                         f"{min(box[1] for box in boxes):.3f} to {max(box[3] for box in boxes):.3f}"])
    if not rows:
        fail("the abstract has no supply pins")
    print_table(["Supply", "Layer", "Straps", "Width (um)", "Pitch (um)", "x (um)", "y (um)"], rows)

    # obstructions, layers of the same extent in one row
    extents = defaultdict(list)
    for layer, boxes in obstructions.items():
        extent = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                  max(box[2] for box in boxes), max(box[3] for box in boxes), len(boxes))
        extents[extent].append(layer)
    if not extents:
        fail("the abstract has no obstruction")
    rows = [[", ".join(layers), str(extent[4]), f"({extent[0]:.3f}, {extent[1]:.3f}) to ({extent[2]:.3f}, {extent[3]:.3f})"]
            for extent, layers in extents.items()]
    print_table(["Obstruction layers", "Rectangles a layer", "Extent (um)"], rows)


if __name__ == "__main__":
    main()
