#!/usr/bin/env python3
# Comparison of two LEF abstracts of a block

import argparse
import re
import sys
from collections import Counter, defaultdict
from decimal import Decimal, InvalidOperation
from pathlib import Path

TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;"]+')

# Header blocks that end with END and their own name
NAMED_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS"}

# Rows of the outline, each of which must be equal
OUTLINE = ["CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE"]


class AbstractError(Exception):
    pass


class Tokens:
    def __init__(self, path):
        self.path = path
        text = Path(path).read_text()
        self.items = [token for token in TOKEN.findall(text) if not token.startswith("#")]
        self.position = 0

    def next(self):
        if self.position >= len(self.items):
            raise AbstractError(f"{self.path} ends inside a statement or block")
        token = self.items[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def statement(self):
        """The tokens up to the next semicolon, which is consumed"""
        words = []
        while (token := self.next()) != ";":
            words.append(token)
        return words

    def end(self, name):
        found = self.next()
        if found != name:
            raise AbstractError(f"{self.path}: END {found} where END {name} was expected")


def number(word, path):
    # Normalize, so that 4 and 4.0 compare and sort alike
    try:
        return Decimal(word).normalize()
    except InvalidOperation:
        raise AbstractError(f"{path}: {word!r} is not a number") from None


def read_geometry(tokens):
    """Shapes of a PORT or OBS block up to its END, each as (layer, kind, mask, coordinates), and other statements"""
    shapes, others = [], []
    layer = None
    while (token := tokens.next()) != "END":
        words = tokens.statement()
        if token == "LAYER":
            if not words:
                raise AbstractError(f"{tokens.path}: LAYER without a name")
            layer = words[0]
            if len(words) > 1:
                others.append(("LAYER", layer, *words[1:]))
            continue
        mask = None
        if words[:1] == ["MASK"]:
            mask, words = words[1], words[2:]
        if token in ("RECT", "POLYGON", "PATH") and words[:1] != ["ITERATE"]:
            if layer is None:
                raise AbstractError(f"{tokens.path}: {token} before any LAYER")
            values = [number(word, tokens.path) for word in words]
            if token == "RECT":
                if len(values) != 4:
                    raise AbstractError(f"{tokens.path}: RECT with {len(values)} coordinates")
                x0, y0, x1, y1 = values
                values = [min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)]
            shapes.append((layer, token, mask, tuple(values)))
        elif token == "VIA" and words[:1] != ["ITERATE"]:
            if len(words) != 3:
                raise AbstractError(f"{tokens.path}: VIA statement {' '.join(words)!r}")
            shapes.append((f"via {words[2]}", token, mask, (number(words[0], tokens.path),
                                                             number(words[1], tokens.path))))
        elif token in ("RECT", "POLYGON", "PATH", "VIA"):
            shapes.append((layer, token, mask, tuple(words)))
        else:
            others.append((token, *words))
    return shapes, others


def read_pin(tokens, name):
    pin = {"direction": None, "use": None, "ports": [], "others": []}
    while (token := tokens.next()) != "END":
        if token == "PORT":
            shapes, others = read_geometry(tokens)
            pin["ports"].append(tuple(sorted(shapes, key=repr)))
            pin["others"].extend(("PORT", *other) for other in others)
            continue
        words = tokens.statement()
        if token == "DIRECTION":
            pin["direction"] = " ".join(words)
        elif token == "USE":
            pin["use"] = " ".join(words)
        else:
            pin["others"].append((token, *words))
    tokens.end(name)
    return pin


def read_macro(tokens, name):
    macro = {"name": name, "outline": {key: None for key in OUTLINE}, "pins": {}, "obstructions": [], "others": []}
    sites = []
    while (token := tokens.next()) != "END":
        if token == "PIN":
            pin_name = tokens.next()
            if pin_name in macro["pins"]:
                raise AbstractError(f"{tokens.path}: pin {pin_name} is defined twice")
            macro["pins"][pin_name] = read_pin(tokens, pin_name)
            continue
        if token == "OBS":
            shapes, others = read_geometry(tokens)
            macro["obstructions"].extend(shapes)
            macro["others"].extend(("OBS", *other) for other in others)
            continue
        if token == "DENSITY":
            density = []
            while (word := tokens.next()) != "END":
                density.append((word, *tokens.statement()))
            macro["others"].append(("DENSITY", *map(repr, density)))
            continue
        words = tokens.statement()
        if token == "SIZE":
            if len(words) != 3 or words[1] != "BY":
                raise AbstractError(f"{tokens.path}: SIZE {' '.join(words)}")
            macro["outline"]["SIZE"] = (number(words[0], tokens.path), number(words[2], tokens.path))
        elif token == "ORIGIN":
            if len(words) != 2:
                raise AbstractError(f"{tokens.path}: ORIGIN {' '.join(words)}")
            macro["outline"]["ORIGIN"] = (number(words[0], tokens.path), number(words[1], tokens.path))
        elif token == "CLASS":
            macro["outline"]["CLASS"] = " ".join(words)
        elif token == "SYMMETRY":
            macro["outline"]["SYMMETRY"] = " ".join(sorted(words))
        elif token == "SITE":
            sites.append(" ".join(words))
        else:
            macro["others"].append((token, *words))
    tokens.end(name)
    if sites:
        macro["outline"]["SITE"] = ", ".join(sorted(sites))
    return macro


def read_abstract(path, cell):
    """The macro of the given cell, and the file's other statements"""
    tokens = Tokens(path)
    macros, header = {}, []
    while (token := tokens.peek()) is not None:
        tokens.next()
        if token == "MACRO":
            name = tokens.next()
            macros[name] = read_macro(tokens, name)
        elif token == "END" and tokens.peek() == "LIBRARY":
            tokens.next()
            break
        elif token in NAMED_BLOCKS:
            block = []
            while (word := tokens.next()) != "END":
                block.append((word, *tokens.statement()))
            tokens.end(token)
            header.append((token, *map(repr, block)))
        else:
            header.append((token, *tokens.statement()))
    if tokens.peek() is not None:
        raise AbstractError(f"{path} goes on after END LIBRARY")
    if cell not in macros:
        raise AbstractError(f"{path} holds no macro {cell} (found: {', '.join(sorted(macros)) or 'none'})")
    macro = macros.pop(cell)
    macro["others"].extend(("MACRO", name) for name in sorted(macros))
    macro["header"] = header
    return macro


def show(value):
    if value is None:
        return "none"
    if isinstance(value, tuple) and all(isinstance(item, Decimal) for item in value):
        return " x ".join(f"{item:f}" for item in value)
    if isinstance(value, tuple):
        return ", ".join(value) or "none"
    return str(value)


def pin_layers(pin):
    return tuple(sorted({shape[0] for port in pin["ports"] for shape in port}))


def pin_shapes(pin):
    return tuple(sorted(pin["ports"], key=repr))


def counted(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def pins_differ(count):
    return f"FAIL, {counted(count, 'pin')} {'differs' if count == 1 else 'differ'}"


def shape_text(shape):
    layer, kind, mask, values = shape
    masked = f" MASK {mask}" if mask else ""
    coordinates = " ".join(f"{value:f}" if isinstance(value, Decimal) else value for value in values)
    return f"{layer} {kind}{masked} {coordinates}"


def tally(pins, key):
    counts = Counter()
    for pin in pins.values():
        value = key(pin)
        for item in value if isinstance(value, tuple) else (value,):
            counts[str(item)] += 1
    return ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))


def obstruction_layers(macro):
    """Per layer: count of rectangles, their summed area in um2, and the count of other shapes"""
    layers = defaultdict(lambda: [0, Decimal(0), 0])
    for layer, kind, mask, values in macro["obstructions"]:
        if kind == "RECT" and len(values) == 4 and all(isinstance(value, Decimal) for value in values):
            layers[layer][0] += 1
            layers[layer][1] += (values[2] - values[0]) * (values[3] - values[1])
        else:
            layers[layer][2] += 1
    return dict(layers)


def obstruction_text(entry):
    if entry is None:
        return "none"
    rects, area, others = entry
    text = f"{counted(rects, 'rect')}, {area:,.3f} um2"
    return text + (f", {counted(others, 'other shape')}" if others else "")


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def compare(first, second, details):
    """Table rows, the failing items and the reported ones"""
    rows, failing, reported = [], [], []

    # Outline
    for key in OUTLINE:
        a, b = first["outline"][key], second["outline"][key]
        rows.append((key, show(a), show(b), "same" if a == b else "FAIL"))
        if a != b:
            failing.append(key)

    # Pin list
    names_a, names_b = set(first["pins"]), set(second["pins"])
    missing, added = sorted(names_a - names_b), sorted(names_b - names_a)
    result = "same" if not missing and not added else f"FAIL, {len(missing)} missing, {len(added)} added"
    rows.append(("Pins", len(names_a), len(names_b), result))
    if missing or added:
        failing.append("pin list")
        details += [f"pin {name} is missing from the second abstract" for name in missing]
        details += [f"pin {name} is only in the second abstract" for name in added]

    # Direction, use, layers and shapes of every pin that both hold
    common = sorted(names_a & names_b)
    attributes = [("Pin directions", "direction", lambda pin: pin["direction"]),
                  ("Pin uses", "use", lambda pin: pin["use"]),
                  ("Pins by layer", "layers", pin_layers)]
    for label, word, key in attributes:
        differing = [name for name in common if key(first["pins"][name]) != key(second["pins"][name])]
        rows.append((label, tally(first["pins"], key), tally(second["pins"], key),
                     "same" if not differing else pins_differ(len(differing))))
        if differing:
            failing.append(f"pin {word}")
            details += [f"pin {name}: {word} {show(key(first['pins'][name]))} against "
                        f"{show(key(second['pins'][name]))}" for name in differing]
    differing = [name for name in common if pin_shapes(first["pins"][name]) != pin_shapes(second["pins"][name])]
    count_a = sum(len(port) for pin in first["pins"].values() for port in pin["ports"])
    count_b = sum(len(port) for pin in second["pins"].values() for port in pin["ports"])
    rows.append(("Pin shapes", count_a, count_b, "same" if not differing else pins_differ(len(differing))))
    if differing:
        failing.append("pin shapes")
        for name in differing:
            shapes_a = Counter(shape for port in first["pins"][name]["ports"] for shape in port)
            shapes_b = Counter(shape for port in second["pins"][name]["ports"] for shape in port)
            only_a = sorted((shapes_a - shapes_b).elements(), key=repr)
            only_b = sorted((shapes_b - shapes_a).elements(), key=repr)
            if not only_a and not only_b:
                details.append(f"pin {name}: the same shapes in other ports")
                continue
            details.append(f"pin {name}: shapes {'; '.join(map(shape_text, only_a)) or 'none'} against "
                           f"{'; '.join(map(shape_text, only_b)) or 'none'}")

    # Other statements of the pins, reported only
    differing = [name for name in common
                 if sorted(first["pins"][name]["others"]) != sorted(second["pins"][name]["others"])]
    count_a = sum(len(pin["others"]) for pin in first["pins"].values())
    count_b = sum(len(pin["others"]) for pin in second["pins"].values())
    rows.append(("Other pin statements", count_a, count_b,
                 "same" if not differing else f"differs on {counted(len(differing), 'pin')}"))
    if differing:
        reported.append("other pin statements")
        details += [f"pin {name}: other statements differ (reported)" for name in differing]

    # Obstructions by layer, reported only
    layers_a, layers_b = obstruction_layers(first), obstruction_layers(second)
    layers = sorted(set(layers_a) | set(layers_b))
    differing = [layer for layer in layers if layers_a.get(layer) != layers_b.get(layer)]
    rows.append(("Obstructions", f"{counted(len(layers_a), 'layer')}, {counted(len(first['obstructions']), 'shape')}",
                 f"{counted(len(layers_b), 'layer')}, {counted(len(second['obstructions']), 'shape')}",
                 "same" if not differing else f"differs on {counted(len(differing), 'layer')}"))
    for layer in differing:
        rows.append((f"Obstructions, {layer}", obstruction_text(layers_a.get(layer)),
                     obstruction_text(layers_b.get(layer)), "differs"))
    if differing:
        reported.append("obstructions")

    # Everything else, reported only
    others_a = sorted(first["others"] + first["header"])
    others_b = sorted(second["others"] + second["header"])
    rows.append(("Other statements", len(others_a), len(others_b), "same" if others_a == others_b else "differs"))
    if others_a != others_b:
        reported.append("other statements")
        only_a = sorted((Counter(others_a) - Counter(others_b)).elements())
        only_b = sorted((Counter(others_b) - Counter(others_a)).elements())
        details += [f"only in the first: {' '.join(statement)} (reported)" for statement in only_a]
        details += [f"only in the second: {' '.join(statement)} (reported)" for statement in only_b]
    return rows, failing, reported


def pin_edge(pin, size):
    """Edge of a pin's shapes, and their place along it, in the outline of the given size"""
    width, height = size
    boxes = [shape[3] for port in pin["ports"] for shape in port if shape[1] == "RECT" and len(shape[3]) == 4]
    if not boxes:
        return None, None
    x0, y0 = min(box[0] for box in boxes), min(box[1] for box in boxes)
    x1, y1 = max(box[2] for box in boxes), max(box[3] for box in boxes)
    gaps = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    edge = min(gaps, key=gaps.get)
    along = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
    return edge, along


def pin_sizes(pin):
    return tuple(sorted((shape[0], shape[3][2] - shape[3][0], shape[3][3] - shape[3][1])
                        for port in pin["ports"] for shape in port if shape[1] == "RECT" and len(shape[3]) == 4))


def compare_derivative(first, second, details):
    """Table rows and the failing items, for an abstract on a smaller outline with the same pins in the same order"""
    rows, failing = [], []

    # Outline: smaller, and otherwise the same
    size_a, size_b = first["outline"]["SIZE"], second["outline"]["SIZE"]
    for key in OUTLINE:
        a, b = first["outline"][key], second["outline"][key]
        if key == "SIZE":
            smaller = a is not None and b is not None and b[0] <= a[0] and b[1] <= a[1] and b != a
            rows.append((key, show(a), show(b), "smaller" if smaller else "FAIL, not smaller"))
            if not smaller:
                failing.append("outline size")
            continue
        rows.append((key, show(a), show(b), "same" if a == b else "FAIL"))
        if a != b:
            failing.append(key)
    if "outline size" in failing:
        return rows, failing

    # Pin list, directions, uses, layers and shape sizes
    names_a, names_b = set(first["pins"]), set(second["pins"])
    missing, added = sorted(names_a - names_b), sorted(names_b - names_a)
    rows.append(("Pins", len(names_a), len(names_b),
                 "same" if not missing and not added else f"FAIL, {len(missing)} missing, {len(added)} added"))
    if missing or added:
        failing.append("pin list")
        details += [f"pin {name} is missing from the second abstract" for name in missing]
        details += [f"pin {name} is only in the second abstract" for name in added]
    common = sorted(names_a & names_b)
    attributes = [("Pin directions", "direction", lambda pin: pin["direction"]),
                  ("Pin uses", "use", lambda pin: pin["use"]),
                  ("Pins by layer", "layers", pin_layers)]
    for label, word, key in attributes:
        differing = [name for name in common if key(first["pins"][name]) != key(second["pins"][name])]
        rows.append((label, tally(first["pins"], key), tally(second["pins"], key),
                     "same" if not differing else pins_differ(len(differing))))
        if differing:
            failing.append(f"pin {word}")
            details += [f"pin {name}: {word} {show(key(first['pins'][name]))} against "
                        f"{show(key(second['pins'][name]))}" for name in differing]

    # Shape sizes of the signal pins; the supply pins follow the mesh of each outline
    signal = [name for name in common if first["pins"][name]["use"] not in ("POWER", "GROUND")]
    differing = [name for name in signal if pin_sizes(first["pins"][name]) != pin_sizes(second["pins"][name])]
    rows.append(("Signal pin shape sizes", sum(len(pin_sizes(first["pins"][name])) for name in signal),
                 sum(len(pin_sizes(second["pins"][name])) for name in signal),
                 "same" if not differing else pins_differ(len(differing))))
    if differing:
        failing.append("pin shape sizes")
        details += [f"pin {name}: shape sizes {pin_sizes(first['pins'][name])} against "
                    f"{pin_sizes(second['pins'][name])}" for name in differing]

    # Edges and the order along each edge, of the signal pins that both hold
    places_a = {name: pin_edge(first["pins"][name], size_a) for name in signal}
    places_b = {name: pin_edge(second["pins"][name], size_b) for name in signal}
    differing = [name for name in signal if places_a[name][0] != places_b[name][0]]
    edges_a = Counter(edge for edge, _ in places_a.values())
    rows.append(("Signal pins by edge", ", ".join(f"{edge} {count}" for edge, count in sorted(edges_a.items())),
                 ", ".join(f"{edge} {count}" for edge, count in sorted(Counter(e for e, _ in places_b.values()).items())),
                 "same" if not differing else pins_differ(len(differing))))
    if differing:
        failing.append("pin edges")
        details += [f"pin {name}: edge {places_a[name][0]} against {places_b[name][0]}" for name in differing]
    for edge in sorted(edges_a):
        order_a = [name for name in sorted(signal, key=lambda name: places_a[name][1]) if places_a[name][0] == edge]
        order_b = [name for name in sorted(signal, key=lambda name: places_b[name][1]) if places_b[name][0] == edge]
        ties = sum(1 for one, two in zip(order_b, order_b[1:]) if places_b[one][1] == places_b[two][1])
        same = order_a == order_b and ties == 0
        rows.append((f"Order along the {edge} edge", len(order_a), len(order_b),
                     "same" if same else "FAIL, differs" if order_a != order_b else f"FAIL, {ties} ties"))
        if not same:
            failing.append(f"order along the {edge} edge")
            first_change = next((index for index, (one, two) in enumerate(zip(order_a, order_b)) if one != two), None)
            if first_change is not None:
                details.append(f"{edge} edge: position {first_change} holds {order_a[first_change]} against "
                               f"{order_b[first_change]}")
    return rows, failing


def main():
    parser = argparse.ArgumentParser(description="Compare two LEF abstracts of a block: outline and pins must be "
                                                 "equal, obstructions and other statements are reported")
    parser.add_argument("first", help="the reference abstract")
    parser.add_argument("second", help="the abstract held to it")
    parser.add_argument("--cell", default="bislig_sce", help="the macro to compare")
    parser.add_argument("--details", type=int, default=20, help="most detail lines to print")
    parser.add_argument("--derivative", action="store_true",
                        help="hold the second to a smaller outline with the same pins on the same edges in the same "
                             "order; obstructions and other statements are not compared")
    args = parser.parse_args()

    abstracts = []
    for path in (args.first, args.second):
        print(f"compare_abstracts: reading {path}", flush=True)
        try:
            abstracts.append(read_abstract(path, args.cell))
        except (OSError, UnicodeDecodeError, AbstractError) as error:
            print(f"compare_abstracts: FAIL cannot read {path}: {error}")
            return 2
    first, second = abstracts
    print(f"compare_abstracts: {len(first['pins'])} and {len(second['pins'])} pins")

    details = []
    if args.derivative:
        rows, failing = compare_derivative(first, second, details)
        print()
        print(rst_table(("Item", "First", "Second", "Result"), rows))
        print()
        for line in details[:args.details]:
            print(f"compare_abstracts: {line}")
        if failing:
            print(f"compare_abstracts: FAIL {args.second} differs from {args.first} in {', '.join(failing)}")
            return 1
        print(f"compare_abstracts: PASS smaller outline; {len(first['pins'])} pins with the same names, directions, "
              f"uses and layers, the signal pins with the same shape sizes on the same edges in the same order")
        return 0
    rows, failing, reported = compare(first, second, details)
    print()
    print(rst_table(("Item", "First", "Second", "Result"), rows))
    print()
    for line in details[:args.details]:
        print(f"compare_abstracts: {line}")
    if len(details) > args.details:
        print(f"compare_abstracts: {len(details) - args.details} more differences not shown")

    note = f"; reported: {', '.join(reported)}" if reported else "; obstructions and other statements equal"
    if failing:
        print(f"compare_abstracts: FAIL {args.second} differs from {args.first} in {', '.join(failing)}{note}")
        return 1
    print(f"compare_abstracts: PASS outline and {len(first['pins'])} pins equal{note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
