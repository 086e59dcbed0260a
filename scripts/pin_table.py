#!/usr/bin/env python3
"""usage: pin_table.py --run RUN [DEF [OUT]]   (default build/flow/6_final.def doc/pins.rst)"""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SHORTEST_RUN = 3
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "feedthrough"}
EDGE_ORDER = ["west", "north", "east", "south"]
EDGE_AXIS = {"west": "y", "east": "y", "north": "x", "south": "x"}

# pin shape orientation, as (x, y) -> (a*x + b*y, c*x + d*y)
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}


def fail(message):
    print(f"pin_table: FAIL {message}")
    sys.exit(1)


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = ""
        self.use = "SIGNAL"
        self.special = False
        self.ports = []


def parse_pin(statement):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        fail(f"unparsed pin statement: {statement[:80]!r}")
    pin = Pin(tokens[1])
    port = {"shapes": [], "origin": None, "orientation": "N"}
    index = 2

    def point(at):
        if tokens[at] != "(" or tokens[at + 3] != ")":
            fail(f"{pin.name}: point expected near {' '.join(tokens[at:at + 4])}")
        return int(tokens[at + 1]), int(tokens[at + 2])

    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            index += 1
            continue
        if token == "PORT":
            if port["shapes"] or port["origin"] is not None:
                pin.ports.append(port)
            port = {"shapes": [], "origin": None, "orientation": "N"}
            index += 1
        elif token == "SPECIAL":
            pin.special = True
            index += 1
        elif token == "DIRECTION":
            pin.direction = tokens[index + 1]
            index += 2
        elif token == "USE":
            pin.use = tokens[index + 1]
            index += 2
        elif token == "LAYER":
            layer = tokens[index + 1]
            index += 2
            while tokens[index] != "(":
                index += 2 if tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH") else 1
            first = point(index)
            second = point(index + 4)
            port["shapes"].append((layer, first, second))
            index += 8
        elif token in ("PLACED", "FIXED", "COVER"):
            port["origin"] = point(index + 1)
            port["orientation"] = tokens[index + 5]
            if port["orientation"] not in ORIENTATIONS:
                fail(f"{pin.name}: unknown orientation {port['orientation']}")
            index += 6
        elif token in ("POLYGON", "VIA"):
            fail(f"{pin.name}: {token} pin shapes are not handled")
        else:
            index += 1
    if port["shapes"] or port["origin"] is not None:
        pin.ports.append(port)
    return pin


def read_def(path):
    units = None
    die = None
    pins = []
    in_pins = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not in_pins:
                match = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", stripped)
                if match:
                    units = int(match.group(1))
                match = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", stripped)
                if match:
                    die = tuple(int(value) for value in match.groups())
                if re.match(r"PINS\s+\d+\s*;", stripped):
                    in_pins = True
                continue
            if stripped.startswith("END PINS"):
                break
            statement += " " + stripped
            if stripped.endswith(";"):
                pins.append(parse_pin(statement.strip().rstrip(";")))
                statement = ""
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA")
    if not pins:
        fail(f"{path} has no PINS section")
    return units, die, pins


def placed_shapes(pin):
    shapes = []
    for port in pin.ports:
        if port["origin"] is None:
            fail(f"{pin.name} has a port without a placement")
        a, b, c, d = ORIENTATIONS[port["orientation"]]
        origin_x, origin_y = port["origin"]
        for layer, first, second in port["shapes"]:
            corners = [(origin_x + a * x + b * y, origin_y + c * x + d * y) for x, y in (first, second)]
            xs = sorted(x for x, _ in corners)
            ys = sorted(y for _, y in corners)
            shapes.append((layer, xs[0], ys[0], xs[1], ys[1]))
    if not shapes:
        fail(f"{pin.name} has no shape")
    return shapes


def edge_of(shapes, die):
    x0, y0, x1, y1 = die
    edges = set()
    for _, left, bottom, right, top in shapes:
        if left == x0:
            edges.add("west")
        if right == x1:
            edges.add("east")
        if bottom == y0:
            edges.add("south")
        if top == y1:
            edges.add("north")
    return edges


def bus_bit(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def microns(value, units):
    places = len(str(units)) - 1
    return f"{value / units:.{places}f}"


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def heading(text):
    return [text, "~" * len(text), ""]


# consecutive bits of a bus on consecutive positions at one pitch make one row
def edge_rows(entries, units):
    rows = []
    index = 0
    while index < len(entries):
        run = [entries[index]]
        bus, bit = bus_bit(run[0]["name"])
        while bit is not None and index + len(run) < len(entries):
            following = entries[index + len(run)]
            next_bus, next_bit = bus_bit(following["name"])
            last_bit = bus_bit(run[-1]["name"])[1]
            step = next_bit - last_bit if next_bus == bus and next_bit is not None else 0
            pitch = following["position"] - run[-1]["position"]
            if abs(step) != 1 or following["layer"] != run[0]["layer"] or following["direction"] != run[0]["direction"]:
                break
            if len(run) > 1:
                first_step = bus_bit(run[1]["name"])[1] - bus_bit(run[0]["name"])[1]
                first_pitch = run[1]["position"] - run[0]["position"]
                if step != first_step or pitch != first_pitch:
                    break
            run.append(following)
        if len(run) >= SHORTEST_RUN:
            first_bit = bus_bit(run[0]["name"])[1]
            last_bit = bus_bit(run[-1]["name"])[1]
            pitch = run[1]["position"] - run[0]["position"]
            position = (f"{microns(run[0]['position'], units)} to {microns(run[-1]['position'], units)}, "
                        f"pitch {microns(pitch, units)}")
            rows.append([position, f"``{bus}[{first_bit}:{last_bit}]``", run[0]["layer"], run[0]["direction"]])
            index += len(run)
        else:
            entry = entries[index]
            rows.append([microns(entry["position"], units), f"``{entry['name']}``", entry["layer"], entry["direction"]])
            index += 1
    return rows


def supply_rows(pin, shapes, units):
    by_layer = defaultdict(list)
    for layer, left, bottom, right, top in shapes:
        by_layer[layer].append((left, bottom, right, top))
    rows = []
    for layer in sorted(by_layer, key=lambda name: (len(name), name), reverse=True):
        boxes = by_layer[layer]
        vertical = all(top - bottom > right - left for left, bottom, right, top in boxes)
        horizontal = all(right - left > top - bottom for left, bottom, right, top in boxes)
        if not vertical and not horizontal:
            fail(f"{pin.name} on {layer} mixes vertical and horizontal straps")
        if vertical:
            centres = sorted((left + right) // 2 for left, _, right, _ in boxes)
            widths = {right - left for left, _, right, _ in boxes}
            spans = {(bottom, top) for _, bottom, _, top in boxes}
            axis, other = "x", "y"
        else:
            centres = sorted((bottom + top) // 2 for _, bottom, _, top in boxes)
            widths = {top - bottom for _, bottom, _, top in boxes}
            spans = {(left, right) for left, _, right, _ in boxes}
            axis, other = "y", "x"
        steps = {second - first for first, second in zip(centres, centres[1:])}
        pitch = microns(steps.pop(), units) if len(steps) == 1 else "varies"
        width = microns(widths.pop(), units) if len(widths) == 1 else "varies"
        if len(spans) == 1:
            low, high = spans.pop()
            extent = f"{other} {microns(low, units)} to {microns(high, units)}"
        else:
            extent = "varies"
        rows.append([
            f"``{pin.name}``", layer, "vertical" if vertical else "horizontal", str(len(boxes)), width,
            f"{axis} {microns(centres[0], units)} to {microns(centres[-1], units)}", pitch, extent,
        ])
    return rows


def main():
    parser = argparse.ArgumentParser(description="Pin tables of the integration notes from a final DEF.")
    parser.add_argument("--run", required=True, help="run that made the DEF, named in the generated header")
    parser.add_argument("def_path", nargs="?", default="build/flow/6_final.def")
    parser.add_argument("out_path", nargs="?", default="doc/pins.rst")
    arguments = parser.parse_args()
    if not arguments.run.strip():
        fail("name the run that made the DEF with --run")
    def_path = Path(arguments.def_path)
    if not def_path.is_file():
        fail(f"missing DEF {def_path}")

    units, die, pins = read_def(def_path)
    by_edge = defaultdict(list)
    supplies = []
    for pin in pins:
        shapes = placed_shapes(pin)
        if pin.special or pin.use in ("POWER", "GROUND"):
            supplies.append((pin, shapes))
            continue
        edges = edge_of(shapes, die)
        if len(edges) != 1:
            fail(f"{pin.name} touches {len(edges)} die edges, expected one")
        edge = edges.pop()
        layers = sorted({shape[0] for shape in shapes})
        centres = [((left + right) // 2, (bottom + top) // 2) for _, left, bottom, right, top in shapes]
        position = centres[0][1] if EDGE_AXIS[edge] == "y" else centres[0][0]
        size = {(right - left, top - bottom) for _, left, bottom, right, top in shapes}
        by_edge[edge].append({
            "name": pin.name, "position": position, "layer": ", ".join(layers),
            "direction": DIRECTIONS.get(pin.direction, pin.direction.lower()), "size": size,
        })

    command = f"python3 scripts/pin_table.py --run {arguments.run} {arguments.def_path} {arguments.out_path}"
    lines = [
        f".. generated by scripts/pin_table.py ({command}) from the final DEF of run {arguments.run}, do not edit",
        "",
    ]

    x0, y0, x1, y1 = die
    edge_coordinate = {"west": f"x = {microns(x0, units)}", "east": f"x = {microns(x1, units)}",
                       "south": f"y = {microns(y0, units)}", "north": f"y = {microns(y1, units)}"}
    summary = []
    for edge in EDGE_ORDER:
        entries = sorted(by_edge.get(edge, []), key=lambda entry: entry["position"])
        if not entries:
            continue
        by_edge[edge] = entries
        positions = [entry["position"] for entry in entries]
        steps = [second - first for first, second in zip(positions, positions[1:])]
        sizes = set().union(*(entry["size"] for entry in entries))
        size = ", ".join(f"{microns(width, units)} x {microns(height, units)}" for width, height in sorted(sizes))
        summary.append([
            edge, edge_coordinate[edge], ", ".join(sorted({entry["layer"] for entry in entries})), str(len(entries)),
            f"{EDGE_AXIS[edge]} {microns(positions[0], units)} to {microns(positions[-1], units)}",
            microns(min(steps), units) if steps else "one pin", size,
        ])
    lines += simple_table(["edge", "at", "layer", "pins", "span (um)", "closest pitch (um)", "pin shape, x by y (um)"], summary)
    lines.append("")

    for edge in EDGE_ORDER:
        if not by_edge.get(edge):
            continue
        lines += heading(f"{edge.capitalize()} edge")
        axis = EDGE_AXIS[edge]
        lines += simple_table([f"{axis} (um)", "pin", "layer", "direction"], edge_rows(by_edge[edge], units))
        lines.append("")

    if supplies:
        lines += heading("Supply pins")
        rows = []
        for pin, shapes in sorted(supplies, key=lambda item: item[0].name):
            rows += supply_rows(pin, shapes, units)
        lines += simple_table(["pin", "layer", "straps", "count", "width (um)", "centres (um)", "pitch (um)",
                               "extent (um)"], rows)
        lines.append("")

    out_path = Path(arguments.out_path)
    out_path.write_text("\n".join(lines))
    signal_count = sum(len(entries) for entries in by_edge.values())
    print(f"pin_table: PASS {signal_count} signal pins, {len(supplies)} supply pins, {def_path} to {out_path}")


if __name__ == "__main__":
    main()
