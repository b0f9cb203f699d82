import re

ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, -1, 1, 0), "W": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0),
}


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not match:
        raise ValueError(f"DEF has no {name} section")
    return match.group(1)


def place(rect, origin, orient):
    a, b, c, d = ORIENTATIONS[orient]
    x1, y1, x2, y2 = rect
    xs = [a * x + b * y + origin[0] for x, y in ((x1, y1), (x2, y2))]
    ys = [c * x + d * y + origin[1] for x, y in ((x1, y1), (x2, y2))]
    return (min(xs), min(ys), max(xs), max(ys))


def die_area(path):
    """The die's area in um2, from the head of a DEF."""
    units = die = None
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                x1, y1, x2, y2 = (int(v) for v in re.findall(r"-?\d+", line))
                die = (x2 - x1) * (y2 - y1)
            if line.startswith("COMPONENTS") or (units and die):
                break
    if not units or not die:
        raise ValueError(f"{path} has no units or die area")
    return die / units ** 2


def read_def(path):
    """Die, DBU per micron, pins {name: {(layer, rect)}}, blockages [(layer, rect)] and tracks."""
    with open(path) as file:
        head = []
        for line in file:
            head.append(line)
            if line.startswith("COMPONENTS"):
                break
        rest = []
        keep = False
        for line in file:
            if line.startswith(("PINS", "BLOCKAGES")):
                keep = True
            if keep:
                rest.append(line)
            if line.startswith(("END PINS", "END BLOCKAGES")):
                keep = False
    head = "".join(head)
    rest = "".join(rest)

    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", head).group(1))
    die = tuple(int(v) for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head).groups())
    tracks = {}
    for axis, start, count, step, layer in re.findall(
            r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", head):
        tracks[(layer, axis)] = (int(start), int(count), int(step))

    pins = {}
    for block in re.split(r"\n\s*- ", "\n" + section(rest, "PINS"))[1:]:
        name = block.split()[0]
        shapes = set()
        for port in re.split(r"\+ PORT", block)[1:] or [block]:
            where = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not where:
                raise ValueError(f"DEF pin {name} has no location")
            origin = (int(where.group(1)), int(where.group(2)))
            for layer, *box in re.findall(
                    r"\+ LAYER (\S+)(?: \+ \w+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                shapes.add((layer, place(tuple(int(v) for v in box), origin, where.group(3))))
        pins[name] = shapes

    blockages = []
    for layer, *box in re.findall(
            r"- LAYER (\S+)[^(]*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section(rest, "BLOCKAGES")):
        blockages.append((layer, tuple(int(v) for v in box)))
    return {"units": units, "die": die, "tracks": tracks, "pins": pins, "blockages": blockages}


def read_tech(path):
    """Routing layers in order, with direction, pitch, width and spacing in microns."""
    with open(path) as file:
        text = file.read()
    layers = []
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
        if not re.search(r"TYPE ROUTING", body):
            continue
        def value(key):
            found = re.search(rf"^\s*{key} ([\d.]+)\s*;", body, re.M)
            return float(found.group(1)) if found else None
        layers.append({
            "name": name,
            "direction": re.search(r"DIRECTION (\w+)", body).group(1),
            "pitch": value("PITCH"), "width": value("WIDTH"), "spacing": value("SPACING"),
        })
    return layers


def tech_lef(list_path):
    """The technology LEF among the LEFs of a list: the one that defines routing layers."""
    with open(list_path) as file:
        paths = [word for line in file for word in line.split("#")[0].split()]
    for path in paths:
        with open(path) as lef:
            if re.search(r"^LAYER \S+\s*\n\s*TYPE ROUTING", lef.read(), re.M):
                return path
    raise ValueError(f"no LEF in {list_path} defines routing layers")


def reserved_tracks(layout, layer):
    """The reserved tracks of a layer, as (centre, half width), from full-height blockages."""
    die = layout["die"]
    found = []
    for name, (x1, y1, x2, y2) in layout["blockages"]:
        if name == layer and y1 <= die[1] and y2 >= die[3]:
            found.append(((x1 + x2) // 2, (x2 - x1) // 2))
    return sorted(found)
