#!/usr/bin/env python3
# =============================================================================
# pin_table.py : macro outline and pin tables from a LEF abstract
# =============================================================================

import argparse
import re
import sys

EDGE_TOLERANCE = 0.0005


def parse_lef(text):
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    macro = re.search(r"^MACRO\s+(\S+)", text, re.M)
    if not size or not macro:
        raise ValueError("no MACRO with a SIZE")
    width, height = float(size[1]), float(size[2])

    pins = []
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                shapes.append((layer, x0, y0, x1, y1))
        pins.append({
            "name": name,
            "direction": direction[1].lower() if direction else "?",
            "use": use[1].lower() if use else "signal",
            "shapes": shapes,
        })

    obstructions = {}
    block = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", text, re.M | re.S)
    if block:
        layer = None
        for line in block[1].splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                obstructions[layer] = obstructions.get(layer, 0.0) + (x1 - x0) * (y1 - y0)
    return macro[1], width, height, pins, obstructions


# Edge of a shape that touches the outline, and its centre along that edge,
# counted from the south-west corner
def edge_of(shape, width, height):
    _, x0, y0, x1, y1 = shape
    if abs(x0) < EDGE_TOLERANCE:
        return "west", (y0 + y1) / 2
    if abs(x1 - width) < EDGE_TOLERANCE:
        return "east", (y0 + y1) / 2
    if abs(y0) < EDGE_TOLERANCE:
        return "south", (x0 + x1) / 2
    if abs(y1 - height) < EDGE_TOLERANCE:
        return "north", (x0 + x1) / 2
    return None, None


def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match[1], int(match[2])) if match else (name, None)


def table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description="Outline, pin and obstruction tables of a LEF macro")
    parser.add_argument("lef")
    parser.add_argument("--bits", action="store_true", help="add a table with one row for every pin")
    arguments = parser.parse_args()

    with open(arguments.lef) as stream:
        name, width, height, pins, obstructions = parse_lef(stream.read())

    # Signal pins, each on the outline
    faults = []
    signals = []
    supplies = []
    for pin in pins:
        if pin["use"] in ("power", "ground"):
            supplies.append(pin)
            continue
        if not pin["shapes"]:
            faults.append(f"{pin['name']}: no shape")
            continue
        edge, offset = edge_of(pin["shapes"][0], width, height)
        if edge is None:
            faults.append(f"{pin['name']}: not on the outline")
            continue
        base, bit = split_bit(pin["name"])
        signals.append(dict(pin, edge=edge, offset=offset, layer=pin["shapes"][0][0], base=base, bit=bit))
    if not signals:
        faults.append("no signal pins")
    if not supplies:
        faults.append("no supply pins")
    if not obstructions:
        faults.append("no obstructions")
    if faults:
        for fault in faults:
            print(f"pin_table: {arguments.lef}: {fault}", file=sys.stderr)
        sys.exit(1)

    print(f"Macro ``{name}``, {number(width)} x {number(height)} um. Offsets are pin centres in um,")
    print("along the west and east edges from the south edge, and along the south and")
    print("north edges from the west edge.")
    print()

    # Buses in the order of the LEF, bit 0 first
    buses = {}
    for pin in signals:
        buses.setdefault(pin["base"], []).append(pin)
    rows = []
    for base, members in buses.items():
        members.sort(key=lambda pin: pin["bit"] if pin["bit"] is not None else 0)
        edges = sorted({pin["edge"] for pin in members})
        layers = sorted({pin["layer"] for pin in members})
        directions = sorted({pin["direction"] for pin in members})
        offsets = [pin["offset"] for pin in members]
        if len(members) == 1:
            label, place, pitch = f"``{base}``", number(offsets[0]), ""
        else:
            label = f"``{base}[{members[-1]['bit']}:{members[0]['bit']}]``"
            place = f"{number(offsets[0])} to {number(offsets[-1])}"
            steps = {round(abs(later - earlier), 3) for earlier, later in zip(offsets, offsets[1:])}
            pitch = number(steps.pop()) if len(steps) == 1 else f"{number(min(steps))} min"
        rows.append([label, "/".join(directions), str(len(members)), "/".join(layers), "/".join(edges), place, pitch])
    print(table(["Pin", "Direction", "Bits", "Layer", "Edge", "Offset, bit 0 first", "Step"], rows))
    print()

    # Supply straps
    rows = []
    for pin in supplies:
        for layer in sorted({shape[0] for shape in pin["shapes"]}):
            shapes = [shape for shape in pin["shapes"] if shape[0] == layer]
            vertical = all(shape[4] - shape[2] > shape[3] - shape[1] for shape in shapes)
            starts = sorted(shape[1] if vertical else shape[2] for shape in shapes)
            widths = sorted({round((shape[3] - shape[1]) if vertical else (shape[4] - shape[2]), 3) for shape in shapes})
            steps = {round(later - earlier, 3) for earlier, later in zip(starts, starts[1:])}
            pitch = number(steps.pop()) if len(steps) == 1 else ("" if not steps else "varies")
            first = f"{'x' if vertical else 'y'} = {number(starts[0])}"
            low = min(shape[2] if vertical else shape[1] for shape in shapes)
            high = max(shape[4] if vertical else shape[3] for shape in shapes)
            extent = f"{'y' if vertical else 'x'} = {number(low)} to {number(high)}"
            rows.append([f"``{pin['name']}``", pin["use"], layer, "vertical" if vertical else "horizontal",
                         str(len(shapes)), "/".join(number(value) for value in widths), pitch, first, extent])
    print(table(["Pin", "Use", "Layer", "Straps", "Count", "Width", "Pitch", "First edge", "Extent"], rows))
    print()

    # Obstructions, as a share of the outline
    rows = []
    for layer, area in obstructions.items():
        rows.append([layer, f"{100.0 * area / (width * height):.1f}%"])
    print(table(["Layer", "Obstructed"], rows))

    if arguments.bits:
        print()
        rows = []
        for pin in signals:
            rows.append([pin["name"], pin["direction"], pin["layer"], pin["edge"], number(pin["offset"])])
        print(table(["Pin", "Direction", "Layer", "Edge", "Offset"], rows))


if __name__ == "__main__":
    main()
