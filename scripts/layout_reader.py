import glob
import os
import re


class ReadError(Exception):
    pass


def kit_lef_files():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    folder = os.path.join(flow_home, "platforms", "asap7", "lef")
    files = sorted(glob.glob(os.path.join(folder, "*.lef")))
    if not files:
        raise ReadError(f"no LEF files in {folder}")
    return files


def open_text(path):
    if not os.path.isfile(path):
        raise ReadError(f"missing file {path}")
    return open(path, encoding="utf-8", errors="replace")


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}
        self.pin_rects = {}


class Library:
    def __init__(self):
        self.macros = {}
        self.vias = {}
        self.layers = []
        self.sites = {}

    def macro(self, name):
        if name not in self.macros:
            raise ReadError(f"cell {name} is in no LEF that was read")
        return self.macros[name]


def read_lef(paths, library=None):
    library = library or Library()
    for path in paths:
        with open_text(path) as handle:
            macro = None
            pin = None
            via = None
            layer = None
            block = None
            site = None
            direction = ""
            use = ""
            for line in handle:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                key = words[0]
                if key == "MACRO":
                    macro = Macro(words[1])
                    library.macros[macro.name] = macro
                elif macro and key == "CLASS" and pin is None:
                    macro.kind = " ".join(word for word in words[1:] if word != ";")
                elif macro and key == "SIZE":
                    macro.width = float(words[1])
                    macro.height = float(words[3])
                elif macro and key == "PIN":
                    pin = words[1]
                    direction = ""
                    use = "SIGNAL"
                elif pin and key == "DIRECTION":
                    direction = words[1]
                elif pin and key == "USE":
                    use = words[1]
                elif pin and key == "RECT":
                    values = [float(word) for word in words[1:5]]
                    macro.pin_rects.setdefault(pin, []).append(values)
                elif pin and key == "END" and len(words) > 1 and words[1] == pin:
                    macro.pins[pin] = (direction, use)
                    pin = None
                elif macro and key == "END" and len(words) > 1 and words[1] == macro.name:
                    macro = None
                elif macro is None and key == "SITE":
                    site = words[1]
                    block = "site"
                elif block == "site" and key == "SIZE":
                    library.sites[site] = (float(words[1]), float(words[3]))
                elif block == "site" and key == "END":
                    block = None
                elif macro is None and key == "VIA":
                    via = words[1]
                    library.vias[via] = set()
                elif via and key == "LAYER":
                    library.vias[via].add(words[1])
                elif via and key == "END" and len(words) > 1 and words[1] == via:
                    via = None
                elif macro is None and via is None and key == "LAYER" and len(words) == 2 and block is None:
                    layer = words[1]
                    block = "layer"
                elif block == "layer" and key == "TYPE" and words[1] == "ROUTING" and layer not in library.layers:
                    library.layers.append(layer)
                elif block == "layer" and key == "END" and len(words) > 1 and words[1] == layer:
                    block = None
    return library


class Component:
    __slots__ = ("name", "cell", "status", "x", "y", "orient", "halo")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.status = "UNPLACED"
        self.x = 0.0
        self.y = 0.0
        self.orient = "N"
        self.halo = None


class Port:
    __slots__ = ("name", "net", "direction", "use", "layers", "x", "y", "status")

    def __init__(self, name):
        self.name = name
        self.net = name
        self.direction = ""
        self.use = "SIGNAL"
        self.layers = set()
        self.x = None
        self.y = None
        self.status = "UNPLACED"


class Design:
    def __init__(self):
        self.name = ""
        self.scale = None
        self.die = None
        self.rows = []
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.net_use = {}
        self.net_layers = {}
        self.net_vias = {}
        self.special_layers = {}
        self.vias = {}
        self.placement_blockages = []
        self.sections = set()


def statements(path):
    section = None
    tokens = []
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if not tokens and words[0] == "END" and len(words) == 2:
                yield section, ["END", words[1]]
                section = None
                continue
            for word in words:
                if word.endswith(";"):
                    if word != ";":
                        tokens.append(word[:-1])
                    if section is None and tokens and tokens[0] in SECTIONS:
                        section = tokens[0]
                        yield None, tokens
                    else:
                        yield section, tokens
                    tokens = []
                else:
                    tokens.append(word)
    if tokens:
        raise ReadError(f"{path}: statement without ';' at end of file")


SECTIONS = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES", "PROPERTYDEFINITIONS",
            "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS", "STYLES", "SCANCHAINS", "PINPROPERTIES"}


def points(tokens, start):
    values = []
    index = start
    while index < len(tokens) and tokens[index] == "(":
        values.append(tokens[index + 1:index + 3])
        index += 4
    return values, index


def read_def(path, want_nets=True):
    design = Design()
    for section, tokens in statements(path):
        if not tokens:
            continue
        head = tokens[0]
        if section is None:
            if head in SECTIONS:
                design.sections.add(head)
            elif head == "DESIGN":
                design.name = tokens[1]
            elif head == "UNITS":
                design.scale = float(tokens[3])
            elif head == "DIEAREA":
                corners, _ = points(tokens, 1)
                xs = [float(corner[0]) for corner in corners]
                ys = [float(corner[1]) for corner in corners]
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif head == "ROW":
                design.rows.append((tokens[2], float(tokens[3]), float(tokens[4]), tokens[5],
                                    int(tokens[7]), int(tokens[9]), float(tokens[11]), float(tokens[12])))
        elif head == "END":
            continue
        elif section == "COMPONENTS":
            read_component(design, tokens)
        elif section == "PINS":
            read_pin(design, tokens)
        elif section == "NETS" and want_nets:
            read_net(design, tokens, special=False)
        elif section == "SPECIALNETS" and want_nets:
            read_net(design, tokens, special=True)
        elif section == "VIAS":
            read_via(design, tokens)
        elif section == "BLOCKAGES" and "PLACEMENT" in tokens:
            corners, _ = points(tokens, tokens.index("RECT") + 1)
            design.placement_blockages.append([float(value) for corner in corners for value in corner])
    if design.scale is None or design.die is None:
        raise ReadError(f"{path}: no UNITS or DIEAREA")
    scale = design.scale
    design.die = tuple(value / scale for value in design.die)
    design.rows = [(site, x / scale, y / scale, orient, count_x, count_y, step_x / scale, step_y / scale)
                   for site, x, y, orient, count_x, count_y, step_x, step_y in design.rows]
    for component in design.components.values():
        component.x /= scale
        component.y /= scale
        if component.halo:
            component.halo = tuple(value / scale for value in component.halo)
    for port in design.ports.values():
        if port.x is not None:
            port.x /= scale
            port.y /= scale
    design.placement_blockages = [tuple(value / scale for value in box) for box in design.placement_blockages]
    return design


def read_component(design, tokens):
    if tokens[0] != "-":
        raise ReadError(f"unparsed component statement {' '.join(tokens[:6])}")
    component = Component(tokens[1], tokens[2])
    index = 3
    while index < len(tokens):
        word = tokens[index]
        if word in ("PLACED", "FIXED", "COVER"):
            component.status = word
            component.x = float(tokens[index + 2])
            component.y = float(tokens[index + 3])
            component.orient = tokens[index + 5]
            index += 6
        elif word == "HALO":
            values = tokens[index + 1:index + 6]
            if values[0] == "SOFT":
                values = values[1:]
            component.halo = tuple(float(value) for value in values[:4])
            index += 5
        else:
            index += 1
    design.components[component.name] = component


def read_pin(design, tokens):
    if tokens[0] != "-":
        raise ReadError(f"unparsed pin statement {' '.join(tokens[:6])}")
    port = Port(tokens[1])
    index = 2
    while index < len(tokens):
        word = tokens[index]
        if word == "NET":
            port.net = tokens[index + 1]
        elif word == "DIRECTION":
            port.direction = tokens[index + 1]
        elif word == "USE":
            port.use = tokens[index + 1]
        elif word == "LAYER":
            port.layers.add(tokens[index + 1])
        elif word in ("PLACED", "FIXED", "COVER") and port.x is None:
            port.status = word
            port.x = float(tokens[index + 2])
            port.y = float(tokens[index + 3])
        index += 1
    design.ports[port.name] = port


ROUTE_KEYS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ROUTE_WORDS = {"(", ")", "+", "NEW", "RECT", "MASK", "VIRTUAL", "*"}


def read_net(design, tokens, special):
    if tokens[0] != "-":
        raise ReadError(f"unparsed net statement {' '.join(tokens[:6])}")
    name = tokens[1]
    connections = []
    layers = set()
    vias = set()
    use = "SIGNAL"
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        connections.append((tokens[index + 1], tokens[index + 2]))
        index = tokens.index(")", index) + 1
    in_route = False
    while index < len(tokens):
        word = tokens[index]
        if word == "+":
            key = tokens[index + 1]
            if key in ROUTE_KEYS or key in ("RECT", "POLYGON"):
                in_route = key in ROUTE_KEYS
                layers.add(tokens[index + 2])
                index += 3
                continue
            if key in ("SHAPE", "MASK", "STYLE"):
                index += 3
                continue
            if key == "USE":
                use = tokens[index + 2]
            in_route = False
            index += 2
            continue
        if in_route and word == "NEW":
            layers.add(tokens[index + 1])
            index += 2
            continue
        if in_route and word == "RECT":
            index = tokens.index(")", index) + 1
            continue
        if in_route and word == "(":
            index = tokens.index(")", index) + 1
            if index < len(tokens):
                follower = tokens[index]
                if follower not in ROUTE_WORDS and not re.fullmatch(r"-?[\d.]+", follower):
                    vias.add(follower)
                    index += 1
            continue
        index += 1
    if special:
        design.special_layers[name] = (use, layers)
        return
    design.nets[name] = connections
    design.net_use[name] = use
    if layers:
        design.net_layers[name] = layers
    if vias:
        design.net_vias[name] = vias


def read_via(design, tokens):
    if tokens[0] != "-":
        return
    layers = set()
    for index, word in enumerate(tokens):
        if word == "LAYERS":
            layers.update(tokens[index + 1:index + 4])
        elif word in ("RECT", "POLYGON") and index + 2 < len(tokens):
            layers.add(tokens[index + 1])
    design.vias[tokens[1]] = layers


def read_netlist(path):
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(#;](.*?)\bendmodule\b", text, flags=re.S):
        cells = []
        for statement in match.group(2).split(";"):
            found = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", statement, flags=re.S)
            if found and found.group(1) not in KEYWORDS:
                cells.append((found.group(1), found.group(3)))
        modules[match.group(1)] = cells
    if not modules:
        raise ReadError(f"{path}: no module found")
    return modules


KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "logic", "parameter",
            "localparam", "genvar", "module", "endmodule", "always", "initial", "function", "task"}


def flat_cell_counts(modules, top):
    if top not in modules:
        raise ReadError(f"top module {top} is not in the netlist")
    counts = {}
    for cell, _ in modules[top]:
        if cell in modules:
            for inner, number in flat_cell_counts(modules, cell).items():
                counts[inner] = counts.get(inner, 0) + number
        else:
            counts[cell] = counts.get(cell, 0) + 1
    return counts


def placed_point(component, macro, x, y):
    width = macro.width
    height = macro.height
    local = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[component.orient]
    return (component.x + local[0], component.y + local[1])


def placed_box(component, macro):
    if component.orient in ("N", "S", "FN", "FS"):
        return (component.x, component.y, component.x + macro.width, component.y + macro.height)
    return (component.x, component.y, component.x + macro.height, component.y + macro.width)
