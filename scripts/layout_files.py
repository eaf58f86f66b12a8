import gzip
import os
import re
from dataclasses import dataclass, field


@dataclass
class Component:
    name: str
    master: str
    x: float
    y: float
    orient: str
    status: str


@dataclass
class Pin:
    name: str
    net: str
    use: str
    layers: list = field(default_factory=list)
    boxes: list = field(default_factory=list)
    direction: str = ""


@dataclass
class Design:
    die: list
    rows: list
    components: dict
    pins: dict
    special_shapes: list
    net_pins: dict
    routed_layers: set


def _section(text, name):
    start = re.search(r"^%s\b.*?;" % name, text, re.M)
    if not start:
        return ""
    end = text.index("END " + name, start.end())
    return text[start.end():end]


def _unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = 1.0 / units

    area = re.search(r"DIEAREA(.*?);", text, re.S).group(1)
    corners = [(float(x) * scale, float(y) * scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area)]
    if len(corners) == 2:
        (x0, y0), (x1, y1) = corners
        corners = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((site, float(x) * scale, float(y) * scale, int(count_x), int(count_y), float(step_x) * scale, float(step_y) * scale))

    components = {}
    for entry in _section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        name = _unescape(match.group(1))
        if place:
            status, x, y, orient = place.groups()
            components[name] = Component(name, match.group(2), float(x) * scale, float(y) * scale, orient, status)
        else:
            components[name] = Component(name, match.group(2), 0.0, 0.0, "N", "UNPLACED")

    pins = {}
    for entry in _section(text, "PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        pin = Pin(_unescape(match.group(1)), _unescape(match.group(2)), use.group(1) if use else "SIGNAL")
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
        pin.direction = direction.group(1) if direction else ""
        ports = re.split(r"\+\s+PORT", entry)
        for port in ports:
            places = re.findall(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            shapes = re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+SPACING\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if not places:
                continue
            px, py, orient = places[0]
            for layer, x0, y0, x1, y1 in shapes:
                if orient not in ("N", "FN", "S", "FS"):
                    x0, y0, x1, y1 = y0, x0, y1, x1
                box = (
                    (int(px) + min(int(x0), int(x1))) * scale,
                    (int(py) + min(int(y0), int(y1))) * scale,
                    (int(px) + max(int(x0), int(x1))) * scale,
                    (int(py) + max(int(y0), int(y1))) * scale,
                )
                pin.layers.append(layer)
                pin.boxes.append(box)
        pins[pin.name] = pin

    special_shapes = []
    for entry in _section(text, "SPECIALNETS").split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        net = _unescape(match.group(1))
        for piece in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|SHIELD)|\bNEW\b", entry)[1:]:
            special_shapes.extend(_wire_boxes(net, piece, scale))

    net_pins = {}
    routed_layers = set()
    for entry in _section(text, "NETS").split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        net = _unescape(match.group(1))
        head = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)", entry)[0]
        net_pins[net] = [(_unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                         if not re.match(r"-?\d", inst)]
        for piece in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW\b", entry)[1:]:
            layer = re.match(r"\s*(\S+)", piece)
            if layer:
                routed_layers.add(layer.group(1))
            special_shapes.extend(_wire_boxes(net, piece, scale, signal=True))
    return Design(corners, rows, components, pins, special_shapes, net_pins, routed_layers)


def _wire_boxes(net, piece, scale, signal=False):
    """Boxes of one wire piece (a path of points, a via at a point, or a rectangle)."""
    layer = re.match(r"\s*(\S+)", piece)
    if not layer:
        return []
    layer = layer.group(1)
    boxes = []
    rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", piece)
    points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", piece)
    x = y = None
    previous = None
    for px, py in points:
        x = x if px == "*" else int(px)
        y = y if py == "*" else int(py)
        if previous is None:
            boxes.append((net, layer, x * scale, y * scale, x * scale, y * scale, signal))
        else:
            boxes.append((net, layer, min(previous[0], x) * scale, min(previous[1], y) * scale,
                          max(previous[0], x) * scale, max(previous[1], y) * scale, signal))
        previous = (x, y)
    if rect and previous:
        x0, y0, x1, y1 = (int(value) for value in rect.groups())
        boxes.append((net, layer, (previous[0] + x0) * scale, (previous[1] + y0) * scale,
                      (previous[0] + x1) * scale, (previous[1] + y1) * scale, signal))
    return boxes


def read_lef_sizes(paths):
    """Size and class of every macro in the LEF files."""
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([^;]+);", body)
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1).strip() if kind else "")
    return sizes


def platform_dir():
    if "PLATFORM_DIR" in os.environ:
        return os.environ["PLATFORM_DIR"]
    return os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


def platform_lefs():
    lef = os.path.join(platform_dir(), "lef")
    names = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram_256x64.lef"]
    return [os.path.join(lef, name) for name in names]


def read_liberty_leakage(paths):
    """Leakage of each cell in pW: its unconditional value, else the mean of its states."""
    leakage = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"?1(\w+)"?', text)
        factor = {"pW": 1.0, "nW": 1e3, "uW": 1e6, "mW": 1e9}[unit.group(1)] if unit else 1.0
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            direct = re.search(r"cell_leakage_power\s*:\s*([\d.eE+-]+)", body)
            if direct:
                leakage[match.group(1)] = float(direct.group(1)) * factor
                continue
            plain = []
            states = {}
            for group in re.finditer(r"leakage_power\s*\(\s*\)\s*\{(.*?)\}", body, re.S):
                value = float(re.search(r"value\s*:\s*([\d.eE+-]+)", group.group(1)).group(1))
                when = re.search(r'when\s*:\s*"([^"]*)"', group.group(1))
                if when:
                    states[when.group(1)] = states.get(when.group(1), 0.0) + value
                else:
                    plain.append(value)
            if plain:
                leakage[match.group(1)] = sum(plain) * factor
            elif states:
                leakage[match.group(1)] = sum(states.values()) / len(states) * factor
    return leakage
