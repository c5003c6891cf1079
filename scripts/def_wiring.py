#!/usr/bin/env python3
"""DEF reading for the metal-only ECO: technology layers and vias, and the shapes of nets."""


HEADER_STATEMENTS = {"UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID"}
IGNORED_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "HISTORY", "TECHNOLOGY",
                      "NAMESCASESENSITIVE"}
SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "BLOCKAGES", "GROUPS", "PROPERTYDEFINITIONS", "COMPONENTS",
            "PINS", "SPECIALNETS", "NETS", "SCANCHAINS", "FILLS", "SLOTS", "STYLES", "PINPROPERTIES"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_IGNORED = {"SOURCE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP", "FREQUENCY", "FIXEDBUMP",
               "USE", "SHIELDNET", "VOLTAGE", "XTALK"}
LEF_BLOCKS = {"LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class LayoutError(Exception):
    pass


def tokens_of(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


# Technology
class Technology:
    def __init__(self):
        self.order = []
        self.widths = {}
        self.routing = set()
        self.via_layers = {}

    def read_lef(self, path):
        try:
            handle = open(path)
        except OSError as error:
            raise LayoutError(f"cannot read {path}: {error.strerror}")
        block = None
        name = None
        quoted = False
        with handle:
            for line in handle:
                # Skip the quoted text of properties, whose rules repeat the keywords
                inside = quoted
                quoted = (line.count('"') % 2 == 1) != quoted
                words = line.split('"')[0].split() if not inside else []
                if not words:
                    continue
                if block is None and words[0] in LEF_BLOCKS and len(words) >= 2:
                    block, name = words[0], words[1]
                elif block is None and words[0] in ("UNITS", "PROPERTYDEFINITIONS"):
                    block, name = words[0], words[0]
                    continue
                if block in ("LAYER", "VIA") and words[0] == block and len(words) >= 2 and words[1] == name:
                    if block == "LAYER" and name not in self.order:
                        self.order.append(name)
                    if block == "VIA":
                        self.via_layers[name] = set()
                elif block is not None and words[:2] == ["END", name]:
                    block = None
                elif block == "LAYER" and words[:2] == ["TYPE", "ROUTING"]:
                    self.routing.add(name)
                elif block == "LAYER" and words[0] == "WIDTH" and name not in self.widths:
                    self.widths[name] = float(words[1])
                elif block == "VIA" and words[0] == "LAYER":
                    self.via_layers[name].add(words[1])


# Layout
class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.header = {}
        self.sections = {}
        self.via_layers = {}
        self.rules = {}
        self.components = {}
        self.pins = {}
        self.special = {}
        self.nets = {}


def read_layout(path, technology):
    layout = Layout(path)
    section = None
    statement = []
    ended = False
    try:
        handle = open(path)
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            try:
                if not statement:
                    words = text.split()
                    if section is None and words == ["END", "DESIGN"]:
                        ended = True
                        break
                    if section is not None and words == ["END", section]:
                        section = None
                        continue
                    if section is None and words[0] in SECTIONS:
                        section = words[0]
                        layout.sections.setdefault(section, [])
                        continue
                statement.append(text)
                if not text.endswith(";"):
                    continue
                tokens = tokens_of(" ".join(statement))[:-1]
                statement = []
                read_statement(layout, technology, section, tokens)
            except (LayoutError, ValueError, IndexError, KeyError) as error:
                raise LayoutError(f"{path}:{number}: {error}: {text[:100]}")
    if not ended or statement or section is not None:
        raise LayoutError(f"{path} ends before END DESIGN")
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if name not in layout.sections:
            raise LayoutError(f"{path} has no {name} section")
    return layout


def read_statement(layout, technology, section, tokens):
    if section is None:
        if tokens[0] in HEADER_STATEMENTS:
            if tokens[0] in ("UNITS", "DIEAREA"):
                key = tokens[0]
            elif tokens[0] == "ROW":
                key = " ".join(tokens[:2])
            else:
                key = " ".join(tokens)
            layout.header[key] = " ".join(tokens)
            if tokens[0] == "UNITS":
                layout.units = int(tokens[3])
        elif tokens[0] not in IGNORED_STATEMENTS:
            raise LayoutError(f"statement {tokens[0]} not understood")
        return
    if tokens[0] != "-":
        raise LayoutError(f"line in {section} not understood")
    name = tokens[1]
    if section == "COMPONENTS":
        layout.components[name] = component_place(tokens)
    elif section == "PINS":
        layout.pins[name] = " ".join(tokens)
    elif section == "NETS":
        layout.nets[name] = read_net(layout, technology, tokens, False)
    elif section == "SPECIALNETS":
        layout.special[name] = read_net(layout, technology, tokens, True)
    else:
        layout.sections[section].append(" ".join(tokens))
        if section == "VIAS":
            layers = set()
            for position, token in enumerate(tokens):
                if token == "LAYERS" and tokens[position - 1] == "+":
                    layers.update(tokens[position + 1:position + 4])
                elif token in ("RECT", "POLYGON") and tokens[position - 1] == "+":
                    layers.add(tokens[position + 1])
            layout.via_layers[name] = layers
        elif section == "NONDEFAULTRULES":
            widths = {}
            for position, token in enumerate(tokens):
                if token == "LAYER" and tokens[position - 1] == "+" and tokens[position + 2] == "WIDTH":
                    widths[tokens[position + 1]] = int(tokens[position + 3])
            layout.rules[name] = widths


def component_place(tokens):
    master = tokens[2]
    position = 3
    place = ("UNPLACED", None, None, None)
    while position < len(tokens):
        if tokens[position] == "+" and tokens[position + 1] in ("PLACED", "FIXED", "COVER"):
            words = tokens[position + 2:position + 6]
            if words[0] != "(" or words[3] != ")":
                raise LayoutError(f"component {tokens[1]}: placement not understood")
            place = (tokens[position + 1], int(words[1]), int(words[2]), tokens[position + 6])
            position += 7
        else:
            position += 1
    return master, place


def read_net(layout, technology, tokens, special):
    """Connections and shapes of one net; a shape is ('R', layer, x1, y1, x2, y2) or ('V', via, x, y, orient)."""
    name = tokens[1]
    position = 2
    connections = []
    while position < len(tokens) and tokens[position] == "(":
        close = tokens.index(")", position)
        connections.append(" ".join(tokens[position + 1:close]))
        position = close + 1
    rule = None
    shapes = []
    groups = []
    keyword = None
    words = []
    rest = tokens[position:]
    index = 0
    while index < len(rest):
        token = rest[index]
        if token == "+" and index + 1 < len(rest):
            following = rest[index + 1]
            if keyword in WIRING and following in ("SHAPE", "MASK", "STYLE"):
                words.extend([token, following])
                index += 2
                continue
            if keyword is not None:
                groups.append((keyword, words))
            keyword, words = following, []
            index += 2
            continue
        if keyword is None:
            raise LayoutError(f"net {name}: word {token} not understood")
        words.append(token)
        index += 1
    if keyword is not None:
        groups.append((keyword, words))
    for keyword, words in groups:
        if keyword == "NONDEFAULTRULE":
            rule = words[0]
    for keyword, words in groups:
        if keyword in WIRING:
            path = []
            for word in words + ["NEW"]:
                if word == "NEW":
                    if path:
                        shapes.extend(path_shapes(layout, technology, path, special, rule, name))
                    path = []
                else:
                    path.append(word)
        elif special and keyword == "RECT":
            layer = words[0]
            x1, y1, x2, y2 = int(words[2]), int(words[3]), int(words[6]), int(words[7])
            shapes.append(("R", layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif special and keyword == "VIA":
            via, orient = words[0], "N"
            points = words[1:]
            if points and points[0] != "(":
                orient, points = points[0], points[1:]
            for start in range(0, len(points), 4):
                shapes.append(("V", via, int(points[start + 1]), int(points[start + 2]), orient))
        elif keyword not in NET_IGNORED and keyword != "NONDEFAULTRULE":
            raise LayoutError(f"net {name}: attribute {keyword} not understood")
    return sorted(connections), shapes


def path_shapes(layout, technology, words, special, rule, net):
    """Shapes of one wiring path. Regular wires end half their width past each point, special ones at it."""
    layer = words[0]
    index = 1
    width = None
    taper_rule = None
    if special:
        width = int(words[1])
        index = 2
    while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "+", "SHAPE", "MASK", "STYLE"):
        if words[index] == "TAPER":
            taper_rule = ""
            index += 1
        elif words[index] == "TAPERRULE":
            taper_rule = words[index + 1]
            index += 2
        elif words[index] == "+":
            index += 3
        else:
            index += 2

    def layer_width(name):
        if special:
            return width
        if taper_rule:
            return layout.rules[taper_rule].get(name, round(technology.widths[name] * layout.units))
        if rule is not None and taper_rule is None and name in layout.rules.get(rule, {}):
            return layout.rules[rule][name]
        return round(technology.widths[name] * layout.units)

    shapes = []
    last = None
    virtual = False
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            index = close + 1
            x = last[0] if values[0] == "*" and last else int(values[0])
            y = last[1] if values[1] == "*" and last else int(values[1])
            wide = layer_width(layer)
            half = wide / 2 if wide % 2 else wide // 2
            extension = int(values[2]) if len(values) > 2 else (0 if special else half)
            point = (x, y, extension)
            if last is not None and not virtual:
                shapes.append(segment(layer, last, point, half))
            last = point
            virtual = False
        elif word == "VIRTUAL":
            virtual = True
            index += 1
        elif word == "RECT":
            values = [int(value) for value in words[index + 2:index + 6]]
            shapes.append(("R", layer, last[0] + values[0], last[1] + values[1], last[0] + values[2],
                           last[1] + values[3]))
            index += 7
        elif word == "MASK":
            index += 2
        else:
            index += 1
            orient = "N"
            if index < len(words) and words[index] in ORIENTS:
                orient = words[index]
                index += 1
            shapes.append(("V", word, last[0], last[1], orient))
            layers = via_routing_layers(layout, technology, word)
            if layer in layers and len(layers) == 2:
                layer = [name for name in layers if name != layer][0]
    return shapes


def via_layers(layout, technology, via):
    layers = layout.via_layers.get(via) or technology.via_layers.get(via)
    if layers is None:
        raise LayoutError(f"via {via} is defined neither in the layout nor in the LEF")
    return layers


def via_routing_layers(layout, technology, via):
    return [name for name in via_layers(layout, technology, via) if name in technology.routing]


def segment(layer, start, end, half):
    (x1, y1, e1), (x2, y2, e2) = start, end
    if y1 == y2 and x1 != x2:
        if x1 > x2:
            (x1, e1), (x2, e2) = (x2, e2), (x1, e1)
        return ("R", layer, x1 - e1, y1 - half, x2 + e2, y1 + half)
    if x1 == x2 and y1 != y2:
        if y1 > y2:
            (y1, e1), (y2, e2) = (y2, e2), (y1, e1)
        return ("R", layer, x1 - half, y1 - e1, x1 + half, y2 + e2)
    if x1 == x2 and y1 == y2:
        return ("R", layer, x1 - max(e1, half), y1 - max(e1, half), x1 + max(e1, half), y1 + max(e1, half))
    raise LayoutError(f"diagonal wire on {layer}")


# Geometry
