#!/usr/bin/env python3
import argparse
import collections
import math
import re
import sys

ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")

# A pin on M1 reaches M6 through a via on every layer between. Each via of
# the stack may stand one track off the one below it, and the nearest free M6
# or M7 track can be two tracks away because every fourth is reserved, which
# sums to about 0.3 um. Wire and vias off M6 and M7 within 0.5 um of a pin of
# the same net are taken as pin access.
PIN_ACCESS = 0.5


class AuditError(Exception):
    pass


class Layer:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.direction = ""
        self.pitch = 0.0
        self.width = 0.0
        self.spacing = None


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.origin = (0.0, 0.0)
        self.pins = {}
        self.shapes = collections.defaultdict(list)
        self.obstructions = collections.defaultdict(list)

    def signal_pins(self):
        return [name for name, (use, _) in self.pins.items() if use not in ("POWER", "GROUND")]

    def inputs(self):
        return [name for name, (use, direction) in self.pins.items()
                if use not in ("POWER", "GROUND") and direction == "INPUT"]

    def outputs(self):
        return [name for name, (use, direction) in self.pins.items()
                if use not in ("POWER", "GROUND") and direction == "OUTPUT"]


def rect_of(words, start):
    """Four numbers after RECT, skipping a MASK clause."""
    index = start
    if words[index] == "MASK":
        index += 2
    values = [float(word) for word in words[index:index + 4]]
    return (min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]), max(values[1], values[3]))


def polygon_box(words, start):
    values = [float(word) for word in words[start:] if word != ";" and re.match(r"^-?[\d.]+$", word)]
    xs, ys = values[0::2], values[1::2]
    return (min(xs), min(ys), max(xs), max(ys))


def read_lefs(paths):
    layers = collections.OrderedDict()
    vias = {}
    masters = {}
    for path in paths:
        with open(path) as handle:
            lines = handle.read().split("\n")
        layer = via = master = None
        pin = None
        obstruction = False
        shape_layer = None
        quoted = False
        properties = False
        for line in lines:
            if quoted or line.count('"') % 2:
                quoted = quoted != (line.count('"') % 2 == 1)
                continue
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if properties or key == "PROPERTYDEFINITIONS":
                properties = not (key == "END" and len(words) >= 2 and words[1] == "PROPERTYDEFINITIONS")
                continue
            if master is not None:
                if key == "END" and len(words) >= 2 and words[1] == master.name and pin is None:
                    master = None
                    obstruction = False
                elif key == "CLASS" and pin is None and not obstruction:
                    master.kind = " ".join(word for word in words[1:] if word != ";")
                elif key == "SIZE":
                    master.width, master.height = float(words[1]), float(words[3])
                elif key == "ORIGIN" and pin is None:
                    master.origin = (float(words[1]), float(words[2]))
                elif key == "PIN":
                    pin = words[1]
                    master.pins[pin] = ("SIGNAL", "INPUT")
                elif pin is not None and key == "END" and len(words) >= 2 and words[1] == pin:
                    pin = None
                elif pin is not None and key == "USE":
                    master.pins[pin] = (words[1], master.pins[pin][1])
                elif pin is not None and key == "DIRECTION":
                    master.pins[pin] = (master.pins[pin][0], words[1])
                elif key == "OBS":
                    obstruction = True
                elif key == "LAYER" and (pin is not None or obstruction):
                    shape_layer = words[1]
                elif key in ("RECT", "POLYGON") and (pin is not None or obstruction):
                    box = rect_of(words, 1) if key == "RECT" else polygon_box(words, 1)
                    if pin is not None:
                        master.shapes[pin].append((shape_layer, box))
                    else:
                        master.obstructions[shape_layer].append(box)
                elif key == "END" and obstruction and len(words) == 1:
                    obstruction = False
                continue
            if via is not None:
                if key == "END" and len(words) >= 2 and words[1] == via:
                    via = None
                elif key == "LAYER":
                    shape_layer = words[1]
                elif key == "RECT":
                    vias[via].append((shape_layer, rect_of(words, 1)))
                continue
            if layer is not None:
                if key == "END" and len(words) >= 2 and words[1] == layer.name:
                    layer = None
                elif key == "TYPE":
                    layer.kind = words[1]
                elif key == "DIRECTION":
                    layer.direction = words[1]
                elif key == "PITCH":
                    layer.pitch = float(words[1])
                elif key == "WIDTH" and words[1:] and words[-1] == ";" and len(words) == 3:
                    layer.width = float(words[1])
                elif key == "SPACING" and len(words) == 3 and words[-1] == ";" and layer.spacing is None:
                    layer.spacing = float(words[1])
                continue
            if key == "LAYER" and len(words) == 2:
                layer = layers.setdefault(words[1], Layer(words[1], ""))
            elif key == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif key == "MACRO":
                master = Master(words[1])
                masters[master.name] = master
    routing = [name for name, layer in layers.items() if layer.kind == "ROUTING"]
    if not routing or not masters:
        raise AuditError("no routing layers or no cells in %s" % " ".join(paths))
    return layers, vias, masters


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*set (\S+) (.+?)\s*$", line)
                if match:
                    value = match.group(2)
                    settings[match.group(1)] = value[1:-1].split() if value.startswith("{") else value
    return settings


def read_padding(path):
    """Sites of padding left and right, and the signal pin count that earns it."""
    with open(path) as handle:
        text = handle.read()
    sides = re.search(r"set_placement_padding\b.*?-left\s+(\d+)\s+-right\s+(\d+)", text)
    threshold = re.search(r"\$signal_pins\s*>=\s*(\d+)", text)
    if not sides or not threshold:
        raise AuditError("%s: padding or pin threshold not found" % path)
    return int(sides.group(1)), int(sides.group(2)), int(threshold.group(1))


def read_clock_ports(path):
    ports = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*create_clock\b.*\[get_ports\s+\{?([^\]}]+)\}?\]", line)
            if match:
                ports.extend(match.group(1).split())
    if not ports:
        raise AuditError("%s: no create_clock on a port" % path)
    return ports


def place(orient, x, y, width, height):
    """A point of a master or a pin, turned by a DEF orientation about its own box."""
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def place_box(orient, box, width, height, at):
    x0, y0 = place(orient, box[0], box[1], width, height)
    x1, y1 = place(orient, box[2], box[3], width, height)
    return (at[0] + min(x0, x1), at[1] + min(y0, y1), at[0] + max(x0, x1), at[1] + max(y0, y1))


class Statements:
    """DEF statements of one file, each as a list of words, with its section."""

    def __init__(self, path, start=0):
        self.path = path
        self.start = start

    def __iter__(self):
        section = None
        words = []
        offset = self.start
        begin = offset
        with open(self.path, "rb") as handle:
            handle.seek(self.start)
            for raw in handle:
                line = raw.decode("utf-8", "replace")
                here = offset
                offset += len(raw)
                parts = line.split()
                if not parts:
                    continue
                if not words:
                    begin = here
                    if parts[0] == "END" and len(parts) == 2 and parts[1] == section:
                        section = None
                        continue
                    if section is None and parts == ["END", "DESIGN"]:
                        return
                    if section is None and parts == ["PROPERTYDEFINITIONS"]:
                        section = parts[0]
                        continue
                    if section is None and len(parts) >= 2 and parts[0] in (
                            "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES", "FILLS",
                            "NONDEFAULTRULES", "REGIONS", "GROUPS", "PINPROPERTIES", "PROPERTYDEFINITIONS",
                            "SCANCHAINS", "STYLES", "SLOTS") and parts[-1] == ";":
                        section = parts[0]
                        continue
                    if section == "PROPERTYDEFINITIONS" and parts[0] != "-":
                        continue
                words.extend(parts)
                if words[-1] == ";" or words[-1].endswith(";") and section is None:
                    yield section, words, begin
                    words = []
            if words:
                raise AuditError("%s: statement without its end: %s" % (self.path, " ".join(words[:8])))


class Design:
    def __init__(self):
        self.units = None
        self.die = None
        self.rows = []
        self.tracks = collections.defaultdict(list)
        self.vias = {}
        self.ndr_widths = {}
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_offsets = {}
        self.net_rules = {}
        self.routed = set()


def def_via(words):
    """Metal and cut shapes of a via of the DEF's VIAS section, about its origin."""
    shapes = []
    index = 2
    params = {}
    while index < len(words):
        word = words[index]
        if word == "RECT":
            layer = words[index + 1]
            index += 2
            if words[index] == "+" and words[index + 1] == "MASK":
                index += 3
            values = [int(words[index + 1]), int(words[index + 2]), int(words[index + 5]), int(words[index + 6])]
            shapes.append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                   max(values[0], values[2]), max(values[1], values[3]))))
            index += 8
        elif word == "POLYGON":
            layer = words[index + 1]
            end = index + 2
            while end < len(words) and words[end] not in ("+", ";"):
                end += 1
            numbers = [int(value) for value in words[index + 2:end] if re.match(r"^-?\d+$", value)]
            shapes.append((layer, (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))))
            index = end
        elif word in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET", "PATTERN"):
            count = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2,
                     "ORIGIN": 2, "OFFSET": 4, "PATTERN": 1}[word]
            params[word] = words[index + 1:index + 1 + count]
            index += 1 + count
        else:
            index += 1
    if "LAYERS" in params:
        cut_x, cut_y = (int(value) for value in params["CUTSIZE"])
        space_x, space_y = (int(value) for value in params["CUTSPACING"])
        rows, columns = (int(value) for value in params.get("ROWCOL", ["1", "1"]))
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in params["ENCLOSURE"])
        origin_x, origin_y = (int(value) for value in params.get("ORIGIN", ["0", "0"]))
        shift = [int(value) for value in params.get("OFFSET", ["0", "0", "0", "0"])]
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        half_w, half_h = width // 2, height // 2
        bottom, cut, top = params["LAYERS"]
        shapes.append((cut, (origin_x - half_w, origin_y - half_h, origin_x + half_w, origin_y + half_h)))
        for layer, (ex, ey), (dx, dy) in ((bottom, (bottom_x, bottom_y), shift[0:2]), (top, (top_x, top_y), shift[2:4])):
            shapes.append((layer, (origin_x + dx - half_w - ex, origin_y + dy - half_h - ey,
                                   origin_x + dx + half_w + ex, origin_y + dy + half_h + ey)))
    return shapes


def read_def(path, lefs, visit):
    """Connectivity, placement and vias of a DEF. Every statement of NETS,
    SPECIALNETS and FILLS goes to visit(design, section, name, words) as read."""
    _, _, masters = lefs
    design = Design()
    for section, words, offset in Statements(path):
        if section is None:
            key = words[0]
            if key == "UNITS":
                design.units = int(words[3])
            elif key == "DIEAREA":
                numbers = [int(word) for word in words if re.match(r"^-?\d+$", word)]
                design.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif key == "ROW":
                design.rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif key == "TRACKS":
                pattern = (int(words[2]), int(words[4]), int(words[6]))
                for layer in words[words.index("LAYER") + 1:-1]:
                    design.tracks[(layer, words[1])].append(pattern)
            continue
        if words[0] != "-":
            raise AuditError("%s: unparsed statement in %s: %s" % (path, section, " ".join(words[:8])))
        if design.units is None:
            raise AuditError("%s: no UNITS before %s" % (path, section))
        if section == "VIAS":
            design.vias[words[1]] = def_via(words)
        elif section == "NONDEFAULTRULES":
            widths = {}
            for index, word in enumerate(words):
                if word == "LAYER" and index + 3 < len(words) and words[index + 2] == "WIDTH":
                    widths[words[index + 1]] = int(words[index + 3])
            design.ndr_widths[words[1]] = widths
        elif section == "COMPONENTS":
            name, master = words[1].replace("\\", ""), words[2]
            if master not in masters:
                raise AuditError("%s: component %s of unknown master %s" % (path, name, master))
            status = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    status = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            design.components[name] = (master, status)
        elif section == "PINS":
            pin = {"name": words[1], "net": None, "shapes": [], "at": None, "orient": "N"}
            for index, word in enumerate(words):
                if word == "NET":
                    pin["net"] = words[index + 1].replace("\\", "")
                elif word == "LAYER":
                    pin["shapes"].append((words[index + 1], (int(words[index + 3]), int(words[index + 4]),
                                                             int(words[index + 7]), int(words[index + 8]))))
                elif word in ("PLACED", "FIXED", "COVER") and pin["at"] is None:
                    pin["at"] = (int(words[index + 2]), int(words[index + 3]))
                    pin["orient"] = words[index + 5]
            design.pins[pin["name"]] = pin
        elif section in ("NETS", "SPECIALNETS"):
            name = words[1].replace("\\", "")
            if section == "NETS":
                connections = []
                index = 2
                while index < len(words) and words[index] == "(":
                    connections.append((words[index + 1].replace("\\", ""), words[index + 2]))
                    index += 4
                design.nets[name] = connections
                design.net_offsets[name] = offset
                if "NONDEFAULTRULE" in words:
                    design.net_rules[name] = words[words.index("NONDEFAULTRULE") + 1]
            visit(design, section, name, words)
        elif section == "FILLS":
            visit(design, section, None, words)
    if design.units is None or design.die is None:
        raise AuditError("%s: no UNITS or DIEAREA" % path)
    return design


class Router:
    """Shapes of the routing of one net: wires, via metal and patches."""

    def __init__(self, design, lefs):
        self.design = design
        self.layers, self.lef_vias, _ = lefs
        self.unit = design.units
        self.order = [name for name, layer in self.layers.items() if layer.kind in ("ROUTING", "CUT")]

    def via_shapes(self, name):
        if name in self.design.vias:
            return self.design.vias[name]
        if name in self.lef_vias:
            return [(layer, tuple(round(value * self.unit) for value in box)) for layer, box in self.lef_vias[name]]
        return None

    def via_metals(self, shapes):
        return [layer for layer, _ in shapes if layer in self.layers and self.layers[layer].kind == "ROUTING"]

    def width(self, layer, rule):
        widths = self.design.ndr_widths.get(rule, {}) if rule else {}
        if layer in widths:
            return widths[layer]
        if layer not in self.layers:
            raise AuditError("routing on unknown layer %s" % layer)
        return round(self.layers[layer].width * self.unit)

    def shapes(self, words, special, rule=None):
        """Yields ('wire', layer, box, length), ('via', name, (x, y), metals) and ('patch', layer, box)."""
        index = 0
        count = len(words)
        while index < count:
            word = words[index]
            if word == "+" and index + 1 < count and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
                index += 2
                if words[index - 1] == "SHIELD":
                    index += 1
                index = yield from self.path(words, index, special, rule)
                continue
            if special and word == "+" and index + 1 < count and words[index + 1] in ("RECT", "POLYGON"):
                layer = words[index + 2]
                end = index + 3
                while end < count and words[end] not in ("+", ";"):
                    end += 1
                numbers = [int(value) for value in words[index + 3:end] if re.match(r"^-?\d+$", value)]
                yield ("patch", layer, (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2])))
                index = end
                continue
            if special and word == "+" and index + 1 < count and words[index + 1] == "VIA":
                name = words[index + 2]
                shapes = self.via_shapes(name)
                if shapes is None:
                    raise AuditError("unknown via %s" % name)
                end = index + 3
                while end < count and words[end] not in ("+", ";"):
                    if words[end] == "(":
                        at = (int(words[end + 1]), int(words[end + 2]))
                        yield ("via", name, at, self.via_metals(shapes))
                        for layer, box in shapes:
                            yield ("patch", layer, (at[0] + box[0], at[1] + box[1], at[0] + box[2], at[1] + box[3]))
                        end += 4
                    else:
                        end += 1
                index = end
                continue
            index += 1

    def path(self, words, index, special, rule):
        count = len(words)
        layer = words[index]
        index += 1
        width = None
        if special:
            width = int(words[index])
            index += 1
        else:
            width = self.width(layer, rule)
        previous = None
        previous_ext = None
        while index < count:
            word = words[index]
            if word == ";":
                return index
            if word == "+":
                if special and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                    continue
                return index
            if word == "NEW":
                layer = words[index + 1]
                index += 2
                if special:
                    width = int(words[index])
                    index += 1
                else:
                    width = self.width(layer, rule)
                previous = None
                continue
            if word in ("TAPER",):
                index += 1
                continue
            if word in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
                continue
            if word == "VIRTUAL":
                previous = (int(words[index + 2]), int(words[index + 3]))
                previous_ext = None
                index += 5
                continue
            if word == "RECT":
                if previous is None:
                    raise AuditError("RECT without a point before it")
                values = [int(value) for value in words[index + 2:index + 6]]
                yield ("patch", layer, (previous[0] + values[0], previous[1] + values[1],
                                        previous[0] + values[2], previous[1] + values[3]))
                index += 7
                continue
            if word == "(":
                end = words.index(")", index)
                x = words[index + 1]
                y = words[index + 2]
                point = (previous[0] if x == "*" and previous else int(x), previous[1] if y == "*" and previous else int(y))
                ext = int(words[index + 3]) if end - index == 4 else None
                if previous is not None and point != previous:
                    yield ("wire", layer, self.segment(previous, point, width, previous_ext, ext, special),
                           abs(point[0] - previous[0]) + abs(point[1] - previous[1]))
                previous = point
                previous_ext = ext
                index = end + 1
                continue
            shapes = self.via_shapes(word)
            if shapes is None:
                raise AuditError("unparsed routing word %r" % word)
            if previous is None:
                raise AuditError("via %s without a point" % word)
            repeat = (1, 1, 0, 0)
            index += 1
            if index < count and words[index] in ORIENTS:
                index += 1
            if special and index < count and words[index] == "DO":
                repeat = (int(words[index + 1]), int(words[index + 3]), int(words[index + 5]), int(words[index + 6]))
                index += 7
            metals = self.via_metals(shapes)
            for column in range(repeat[0]):
                for row in range(repeat[1]):
                    at = (previous[0] + column * repeat[2], previous[1] + row * repeat[3])
                    yield ("via", word, at, metals)
                    for via_layer, box in shapes:
                        yield ("patch", via_layer, (at[0] + box[0], at[1] + box[1], at[0] + box[2], at[1] + box[3]))
            others = [metal for metal in metals if metal != layer]
            if len(others) == 1:
                layer = others[0]
                if not special:
                    width = self.width(layer, rule)
        return index

    @staticmethod
    def segment(start, end, width, start_ext, end_ext, special):
        """Box of a wire segment; regular wires extend half their width past each end."""
        half = width // 2
        default = 0 if special else half
        first_ext = default if start_ext is None else start_ext
        second_ext = default if end_ext is None else end_ext
        if start[1] == end[1]:
            low, high = (start, end) if start[0] <= end[0] else (end, start)
            low_ext, high_ext = (first_ext, second_ext) if start[0] <= end[0] else (second_ext, first_ext)
            return (low[0] - low_ext, start[1] - half, high[0] + high_ext, start[1] + half)
        if start[0] == end[0]:
            low, high = (start, end) if start[1] <= end[1] else (end, start)
            low_ext, high_ext = (first_ext, second_ext) if start[1] <= end[1] else (second_ext, first_ext)
            return (start[0] - half, low[1] - low_ext, start[0] + half, high[1] + high_ext)
        return (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                max(start[0], end[0]) + half, max(start[1], end[1]) + half)


class ReservedTracks:
    """Keep-out bands of the reserved M6 and M7 tracks.

    A band is the wire that the track would carry plus the layer's minimum
    spacing on both sides, because a wire on the track must stay legal next to
    whatever the block puts beside it."""

    def __init__(self, design, layers, settings):
        self.bands = {}
        period = int(settings["reserved_period"])
        index = int(settings["reserved_index"])
        unit = design.units
        for name in settings["reserved_layers"]:
            layer = layers.get(name)
            if layer is None or layer.direction not in ("HORIZONTAL", "VERTICAL") or not layer.width or layer.spacing is None:
                raise AuditError("reserved layer %s without direction, width or spacing in the LEF" % name)
            axis = "Y" if layer.direction == "HORIZONTAL" else "X"
            patterns = design.tracks.get((name, axis))
            if not patterns:
                raise AuditError("no %s tracks of %s in the DEF" % (axis, name))
            pitch = round(layer.pitch * unit)
            origin = min(start for start, _, _ in patterns)
            half = round(layer.width * unit) // 2
            spacing = round(layer.spacing * unit)
            self.bands[name] = {
                "axis": 1 if axis == "Y" else 0,
                "first": origin + index * pitch,
                "step": period * pitch,
                "half": half,
                "spacing": spacing,
            }

    def hits(self, layer, box):
        """(in the keep-out, on the track's own wire) for one shape."""
        band = self.bands.get(layer)
        if band is None:
            return False, False
        axis = band["axis"]
        low, high = box[axis], box[axis + 2]
        reach = band["half"] + band["spacing"]
        number = math.floor((low - band["first"] - reach) / band["step"]) + 1
        center = band["first"] + number * band["step"]
        if not (center - reach < high and center + reach > low):
            return False, False
        return True, center - band["half"] < high and center + band["half"] > low


def cell_shape(master, status, box, unit):
    """A box of a master's LEF, in DEF units where the cell stands."""
    shifted = [round((value + master.origin[index % 2]) * unit) for index, value in enumerate(box)]
    return place_box(status[2], shifted, round(master.width * unit), round(master.height * unit), status[:2])


def count_tracks(args, lefs, settings):
    """Pass over the whole DEF: connectivity, and every shape in a reserved keep-out."""
    layers, _, masters = lefs
    state = {}
    hits = collections.Counter()
    examples = []

    def record(design, layer, box, what):
        inside, touching = state["tracks"].hits(layer, box)
        if inside:
            hits[layer] += 1
            hits["own wire"] += touching
            if len(examples) < 5:
                examples.append("%s %s at (%.3f %.3f) (%.3f %.3f)" % (
                    what, layer, box[0] / design.units, box[1] / design.units, box[2] / design.units, box[3] / design.units))

    def visit(design, section, name, words):
        if not state:
            state["tracks"] = ReservedTracks(design, layers, settings)
            state["router"] = Router(design, lefs)
        if section in ("NETS", "SPECIALNETS"):
            routed = False
            for shape in state["router"].shapes(words, section == "SPECIALNETS", design.net_rules.get(name)):
                routed = True
                if shape[0] in ("wire", "patch") and shape[1] in state["tracks"].bands:
                    record(design, shape[1], shape[2], "net %s" % name)
            if routed:
                design.routed.add(name)
        elif section == "FILLS" and "LAYER" in words:
            layer = words[words.index("LAYER") + 1]
            for index, word in enumerate(words):
                if word in ("RECT", "POLYGON"):
                    end = index + 1
                    while end < len(words) and words[end] not in ("RECT", "POLYGON", "+", ";"):
                        end += 1
                    numbers = [int(value) for value in words[index + 1:end] if re.match(r"^-?\d+$", value)]
                    record(design, layer, (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2])), "fill")

    design = read_def(args.def_file, lefs, visit)
    if not state:
        state["tracks"] = ReservedTracks(design, layers, settings)
        state["router"] = Router(design, lefs)
    tracks = state["tracks"]

    # pins and obstructions of the cells and the block's own pins
    for name, (master_name, status) in design.components.items():
        master = masters[master_name]
        if status is None:
            continue
        for layer, box in [shape for shapes in master.shapes.values() for shape in shapes] + \
                [(layer, box) for layer, boxes in master.obstructions.items() for box in boxes]:
            if layer in tracks.bands:
                record(design, layer, cell_shape(master, status, box, design.units), "cell %s" % name)
    for pin in design.pins.values():
        for layer, box in pin["shapes"]:
            if layer in tracks.bands and pin["at"] is not None:
                record(design, layer, place_box(pin["orient"], box, 0, 0, pin["at"]), "pin %s" % pin["name"])
    return design, state["router"], tracks, hits, examples


def clock_tree(design, masters, ports, clock_gate):
    """Clock nets from the ports through buffers, inverters and clock gates.

    A net is non-leaf when it drives at least one cell of the tree, whether
    or not it also reaches registers. Returns {net: register sinks} of the
    non-leaf nets and the set of leaf nets."""
    pins_of = collections.defaultdict(dict)
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst != "PIN":
                pins_of[inst][pin] = net

    def through(inst, pin):
        master = masters[design.components[inst][0]]
        if re.match(clock_gate, master.name):
            if master.pins.get(pin, ("", ""))[0] != "CLOCK":
                return None
        elif master.inputs() != [pin]:
            return None
        outputs = master.outputs()
        return pins_of[inst].get(outputs[0]) if len(outputs) == 1 else None

    pending = []
    for port in ports:
        if port not in design.pins or not design.pins[port]["net"]:
            raise AuditError("clock port %s not in the DEF" % port)
        pending.append(design.pins[port]["net"])
    seen = set(pending)
    trunk = {}
    leaves = set()
    while pending:
        net = pending.pop()
        tree_sinks = 0
        register_sinks = 0
        for inst, pin in design.nets.get(net, []):
            if inst == "PIN" or masters[design.components[inst][0]].pins.get(pin, ("", ""))[1] == "OUTPUT":
                continue
            output = through(inst, pin)
            if output is None:
                register_sinks += 1
                continue
            tree_sinks += 1
            if output not in seen:
                seen.add(output)
                pending.append(output)
        if tree_sinks:
            trunk[net] = register_sinks
        else:
            leaves.add(net)
    return trunk, leaves


def count_trunk(args, design, masters, router, trunk, trunk_layers):
    """Wire segments and vias of non-leaf clock nets off the trunk layers, beyond pin access."""
    unit = design.units
    reach = round(args.pin_access * unit)
    wires = vias = length = 0
    layer_length = collections.Counter()
    access = {"shapes": 0, "length": 0, "farthest": 0}
    examples = []
    for net in sorted(trunk, key=lambda name: design.net_offsets[name]):
        pins = []
        for inst, pin in design.nets[net]:
            if inst == "PIN":
                port = design.pins[pin]
                pins += [place_box(port["orient"], box, 0, 0, port["at"]) for _, box in port["shapes"] if port["at"]]
                continue
            master_name, status = design.components[inst]
            if status is not None:
                pins += [cell_shape(masters[master_name], status, box, unit) for _, box in masters[master_name].shapes.get(pin, [])]

        def distance(box):
            return min((max(x0 - box[0], y0 - box[1], box[2] - x1, box[3] - y1, 0) for x0, y0, x1, y1 in pins), default=math.inf)

        statement = next(iter(Statements(args.def_file, design.net_offsets[net])))[1]
        for shape in router.shapes(statement, False, design.net_rules.get(net)):
            if shape[0] == "wire":
                layer_length[shape[1]] += shape[3]
                if shape[1] in trunk_layers:
                    continue
                box, what = shape[2], "%.3f um on %s" % (shape[3] / unit, shape[1])
            elif shape[0] == "via" and not set(shape[3]) <= trunk_layers:
                box, what = shape[2] + shape[2], shape[1]
            else:
                continue
            gap = distance(box)
            if gap <= reach:
                access["shapes"] += 1
                access["length"] += shape[3] if shape[0] == "wire" else 0
                access["farthest"] = max(access["farthest"], gap)
                continue
            if shape[0] == "wire":
                wires += 1
                length += shape[3]
            else:
                vias += 1
            if len(examples) < 5:
                examples.append("net %s: %s at (%.3f %.3f)" % (net, what, box[0] / unit, box[1] / unit))
    summary = "non-leaf clock wire: %s; pin access %d wires and vias, %.3f um, the farthest %.3f um from its pin" % (
        ", ".join("%s %.1f um" % (layer, layer_length[layer] / unit) for layer in sorted(layer_length)) or "none",
        access["shapes"], access["length"] / unit, access["farthest"] / unit)
    return wires, vias, length / unit, examples, summary


def count_padding(design, masters, left, right, threshold):
    """Padded cells whose neighbours in the row stand closer than the padding.

    Taps are neighbours like any cell. Fill and decap cells are left out,
    because they are put into the free sites after placement."""
    unit = design.units
    if not design.rows:
        raise AuditError("no rows in the DEF")
    site = min(row[3] for row in design.rows)
    rows = collections.defaultdict(list)
    padded_total = 0
    for name, (master_name, status) in design.components.items():
        master = masters[master_name]
        if status is None or not master.kind.startswith("CORE") or master.kind.startswith("CORE SPACER"):
            continue
        if master.name.startswith(("FILLER", "DECAP")) and not master.signal_pins():
            continue
        padded = len(master.signal_pins()) >= threshold
        padded_total += padded
        width = round((master.height if status[2] in ("E", "W", "FE", "FW") else master.width) * unit)
        rows[status[1]].append((status[0], status[0] + width, padded, name))
    short = []
    for cells in rows.values():
        cells.sort()
        for position, (low, high, padded, name) in enumerate(cells):
            if not padded:
                continue
            before = cells[position - 1] if position > 0 else None
            after = cells[position + 1] if position + 1 < len(cells) else None
            gap_before = low - before[1] if before else None
            gap_after = after[0] - high if after else None
            if (before and gap_before < (left + right * before[2]) * site) or (after and gap_after < (right + left * after[2]) * site):
                short.append("%s (%s and %s free sites)" % (
                    name, "-" if before is None else "%g" % (gap_before / site), "-" if after is None else "%g" % (gap_after / site)))
    return short, padded_total, site / unit


def audit(args):
    lefs = read_lefs(args.lef)
    layers, _, masters = lefs
    settings = read_settings(args.settings)
    for key in ("reserved_layers", "reserved_period", "reserved_index", "clock_trunk_layers"):
        if key not in settings:
            raise AuditError("setting %s not found in %s" % (key, " ".join(args.settings)))
    routing = [name for name, layer in layers.items() if layer.kind == "ROUTING"]
    low, high = settings["clock_trunk_layers"].split("-")
    trunk_layers = set(routing[routing.index(low):routing.index(high) + 1])
    left, right, threshold = read_padding(args.padding)
    ports = read_clock_ports(args.sdc)

    design, router, tracks, track_hits, track_examples = count_tracks(args, lefs, settings)
    trunk, leaves = clock_tree(design, masters, ports, args.clock_gate)
    wires, vias, length, trunk_examples, trunk_summary = count_trunk(args, design, masters, router, trunk, trunk_layers)
    short, padded_total, site = count_padding(design, masters, left, right, threshold)
    on_tracks = sum(track_hits[layer] for layer in tracks.bands)

    print("clock ports %s: %d non-leaf clock nets (%d of them also reach registers), %d leaf nets" % (
        " ".join(ports), len(trunk), sum(1 for count in trunk.values() if count), len(leaves)))
    print(trunk_summary)
    print("clock-trunk wire off %s: %d  (%d wire segments, %.3f um, and %d vias beyond %.2f um of a pin of the net)" % (
        settings["clock_trunk_layers"], wires + vias, wires, length, vias, args.pin_access))
    for line in trunk_examples:
        print("    " + line)
    print("padded cells missing their padding: %d  (%d cells with %d or more signal pins, padding %d left and %d right of %.3f um sites)" % (
        len(short), padded_total, threshold, left, right, site))
    for line in short[:5]:
        print("    " + line)
    print("block shapes on reserved tracks: %d  (%s, %d of them on the track's own wire)" % (
        on_tracks, ", ".join("%s %d" % (layer, track_hits[layer]) for layer in tracks.bands), track_hits["own wire"]))
    for line in track_examples:
        print("    " + line)

    failures = sum(1 for count in (wires + vias, len(short), on_tracks) if count)
    unrouted = sorted(net for net in trunk if net not in design.routed)
    if unrouted:
        print("FAIL %d of %d non-leaf clock nets carry no routing (%s), so the trunk count is void" % (
            len(unrouted), len(trunk), " ".join(unrouted[:5])))
        failures += 1
    print("rule audit: %s" % ("pass" if not failures else "FAIL"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+", required=True, help="flow settings with the reserved tracks and trunk layers")
    parser.add_argument("--padding", required=True, help="the flow script that sets the placement padding")
    parser.add_argument("--sdc", required=True, help="constraints whose create_clock names the clock ports")
    parser.add_argument("--pin-access", type=float, default=PIN_ACCESS, help="um around a pin where a trunk may leave its layers")
    parser.add_argument("--clock-gate", default=r"^ICG", help="master names of clock gates")
    args = parser.parse_args()
    try:
        return audit(args)
    except (AuditError, OSError, ValueError, IndexError, KeyError) as error:
        print("FAIL rule audit could not read its inputs: %s: %s" % (type(error).__name__, error))
        return 2


if __name__ == "__main__":
    sys.exit(main())
