import math
import re


class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.kind = ""
        self.pins = {}

    @property
    def signal_pins(self):
        return [pin for pin, (use, _) in self.pins.items() if use not in ("POWER", "GROUND")]

    def direction(self, pin):
        return self.pins.get(pin, ("SIGNAL", "INPUT"))[1]


class Layer:
    def __init__(self, name):
        self.name = name
        self.direction = ""
        self.pitch = 0.0
        self.width = 0.0
        self.spacing = 0.0


def read_lefs(paths):
    masters = {}
    layers = {}
    for path in paths:
        master = None
        layer = None
        pin = None
        use = "SIGNAL"
        direction = "INPUT"
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif key == "LAYER" and master is None and len(words) == 2 and layer is None:
                    layer = Layer(words[1])
                    layers[layer.name] = layer
                elif key == "END" and layer is not None and len(words) == 2 and words[1] == layer.name:
                    layer = None
                elif layer is not None:
                    if key == "DIRECTION":
                        layer.direction = words[1]
                    elif key == "PITCH":
                        layer.pitch = float(words[1])
                    elif key == "WIDTH" and len(words) == 3:
                        layer.width = float(words[1])
                    elif key == "SPACING" and len(words) == 3:
                        layer.spacing = float(words[1])
                elif master is not None:
                    if key == "SIZE":
                        master.width = float(words[1])
                        master.height = float(words[3])
                    elif key == "CLASS" and pin is None:
                        master.kind = " ".join(word for word in words[1:] if word != ";")
                    elif key == "PIN":
                        pin = words[1]
                        use = "SIGNAL"
                        direction = "INPUT"
                    elif key == "USE" and pin is not None:
                        use = words[1]
                    elif key == "DIRECTION" and pin is not None:
                        direction = words[1]
                    elif key == "END" and pin is not None and len(words) == 2 and words[1] == pin:
                        master.pins[pin] = (use, direction)
                        pin = None
                    elif key == "END" and len(words) == 2 and words[1] == master.name:
                        master = None
    return masters, layers


class Component:
    def __init__(self, name, master, x, y, orient, status):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient
        self.status = status


class Design:
    def __init__(self):
        self.units = 1000
        self.die = (0.0, 0.0, 0.0, 0.0)
        self.rows = []
        self.tracks = {}
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.special_shapes = []
        self.vias = {}
        self.nets = {}


def _statements(text):
    """DEF statements of a section, each from '-' to ';'."""
    return [part.strip() for part in re.split(r";\s*\n", text) if part.strip().startswith("-")]


def _section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = Design()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        design.units = int(match.group(1))
    unit = float(design.units)
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design.die = tuple(int(value) / unit for value in match.groups())

    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, orient, count, _, step, _ = match.groups()
        design.rows.append((int(x) / unit, int(y) / unit, int(count), int(step) / unit))

    for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        axis, start, count, step, layer = match.groups()
        design.tracks.setdefault((layer, axis), []).append((int(start), int(count), int(step)))

    for statement in _statements(_section(text, "COMPONENTS")):
        words = statement.replace("(", " ").replace(")", " ").split()
        name, master = words[1].replace("\\", ""), words[2]
        status, x, y, orient = "UNPLACED", 0.0, 0.0, "N"
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                status = word
                x = int(words[index + 1]) / unit
                y = int(words[index + 2]) / unit
                orient = words[index + 3]
        design.components[name] = Component(name, master, x, y, orient, status)

    for statement in _statements(_section(text, "PINS")):
        words = statement.replace("(", " ").replace(")", " ").split()
        pin = {"name": words[1], "layer": None, "x": None, "y": None, "use": "SIGNAL", "box": None}
        shape = None
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layer"] = words[index + 1]
                shape = [int(value) / unit for value in words[index + 2:index + 6]]
            elif word in ("PLACED", "FIXED", "FIRM") and pin["x"] is None:
                pin["x"] = int(words[index + 1]) / unit
                pin["y"] = int(words[index + 2]) / unit
                if words[index + 3] != "N":
                    raise ValueError("pin %s: orientation %s is not read" % (pin["name"], words[index + 3]))
            elif word == "USE":
                pin["use"] = words[index + 1]
        if shape is not None and pin["x"] is not None:
            pin["box"] = (pin["x"] + shape[0], pin["y"] + shape[1], pin["x"] + shape[2], pin["y"] + shape[3])
        design.pins[pin["name"]] = pin

    for statement in _statements(_section(text, "BLOCKAGES")):
        match = re.search(r"LAYER (\S+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement, re.S)
        if match:
            layer = match.group(1)
            box = tuple(int(value) / unit for value in match.groups()[1:])
            design.blockages.append((layer, box))

    for statement in _statements(_section(text, "VIAS")):
        words = statement.split()
        name = words[1]
        rects = []
        for match in re.finditer(r"RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            rects.append((match.group(1), tuple(int(value) / unit for value in match.groups()[1:])))
        rule = re.search(r"CUTSIZE (\d+) (\d+).*?LAYERS (\S+) (\S+) (\S+).*?CUTSPACING (\d+) (\d+).*?ENCLOSURE (\d+) (\d+) (\d+) (\d+)", statement, re.S)
        if rule:
            cut_x, cut_y = int(rule.group(1)), int(rule.group(2))
            bottom, cut, top = rule.group(3), rule.group(4), rule.group(5)
            space_x, space_y = int(rule.group(6)), int(rule.group(7))
            enclosure = [int(value) for value in rule.groups()[7:11]]
            rowcol = re.search(r"ROWCOL (\d+) (\d+)", statement)
            rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            rects.append((cut, (-width / 2 / unit, -height / 2 / unit, width / 2 / unit, height / 2 / unit)))
            for layer, (ex, ey) in ((bottom, enclosure[0:2]), (top, enclosure[2:4])):
                rects.append((layer, ((-width / 2 - ex) / unit, (-height / 2 - ey) / unit,
                                      (width / 2 + ex) / unit, (height / 2 + ey) / unit)))
        design.vias[name] = rects

    for statement in _statements(_section(text, "SPECIALNETS")):
        net = statement.split()[1]
        for segment in re.split(r"\+ ROUTED|\bNEW\b|\+ FIXED", statement)[1:]:
            words = segment.replace("(", " ( ").replace(")", " ) ").split()
            if len(words) < 2:
                continue
            layer, width = words[0], int(words[1]) / unit
            points = []
            via = None
            index = 2
            while index < len(words):
                if words[index] == "(":
                    x = words[index + 1]
                    y = words[index + 2]
                    last = points[-1] if points else (0.0, 0.0)
                    points.append((last[0] if x == "*" else int(x) / unit, last[1] if y == "*" else int(y) / unit))
                    index += 4
                    continue
                if words[index] in design.vias or re.match(r"^(via|VIA)", words[index]):
                    via = words[index]
                index += 1
            if via is not None and points:
                design.special_shapes.append((net, "via", via, points[-1]))
            if len(points) >= 2:
                (x0, y0), (x1, y1) = points[0], points[1]
                half = width / 2
                if y0 == y1:
                    box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                else:
                    box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                design.special_shapes.append((net, "wire", layer, box))

    for statement in _statements(_section(text, "NETS")):
        words = statement.split()
        name = words[1]
        connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        design.nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in connections]
    return design


def special_boxes(design, layer_name):
    """Supply shapes on one layer: wires and the metal of vias."""
    boxes = []
    for net, kind, what, where in design.special_shapes:
        if kind == "wire" and what == layer_name:
            boxes.append(where)
        elif kind == "via":
            for layer, (x0, y0, x1, y1) in design.vias.get(what, []):
                if layer == layer_name:
                    boxes.append((where[0] + x0, where[1] + y0, where[0] + x1, where[1] + y1))
    return boxes


def read_settings(paths):
    """Plain 'set name value' lines of the flow's settings files."""
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*set (\S+) (.+?)\s*$", line)
                if match:
                    value = match.group(2)
                    if value.startswith("{") and value.endswith("}"):
                        settings[match.group(1)] = value[1:-1].split()
                        continue
                    try:
                        settings[match.group(1)] = float(value)
                    except ValueError:
                        settings[match.group(1)] = value
    return settings


def box_of(component, masters):
    master = masters[component.master]
    width, height = master.width, master.height
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def macro_names(design, masters, master_name):
    """Map names such as n7 and s3 to the macro instances of the design."""
    found = {}
    for component in design.components.values():
        if component.master != master_name:
            continue
        match = re.search(r"(?:^|[./\\])u_([ns]\d+)(?:[./\\]|$)", component.name)
        if match:
            found.setdefault(match.group(1), []).append(component)
    return found


def is_physical(master):
    return master.kind.startswith("CORE WELLTAP") or master.kind.startswith("CORE SPACER") \
        or master.kind.startswith("ENDCAP") or master.name.startswith(("TAPCELL", "FILLER", "DECAP"))


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def near(value, target, tolerance=1e-3):
    return math.isclose(value, target, abs_tol=tolerance)
