#!/usr/bin/env python3
import argparse
import re
import sys


class ViewError(Exception):
    pass


def expand(name, msb=None, lsb=None):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# abstract

def read_lef(path, top):
    pins = {}
    obstructions = {}
    with open(path) as stream:
        lines = stream.read().splitlines()
    in_macro = False
    section = None
    pin = None
    layer = None
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        if not in_macro:
            if keyword == "MACRO":
                if words[1] != top:
                    raise ViewError(f"{path}:{number}: macro {words[1]}, expected {top}")
                in_macro = True
            continue
        if section is None:
            if keyword == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": {}}
                section = "pin"
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "END" and len(words) > 1 and words[1] == top:
                return pins, obstructions
            elif keyword not in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PROPERTY"):
                raise ViewError(f"{path}:{number}: unexpected line in macro: {line}")
        elif section in ("pin", "port"):
            if keyword == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif keyword == "USE":
                pins[pin]["use"] = words[1]
            elif keyword == "PORT":
                section = "port"
            elif keyword == "LAYER":
                layer = words[1]
                pins[pin]["shapes"].setdefault(layer, [])
            elif keyword == "RECT":
                pins[pin]["shapes"][layer].append(tuple(float(value) for value in words[1:5]))
            elif keyword == "END" and section == "port":
                section = "pin"
            elif keyword == "END" and words[1:] == [pin]:
                section = None
            elif keyword not in ("SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA"):
                raise ViewError(f"{path}:{number}: unexpected line in pin {pin}: {line}")
        elif section == "obs":
            if keyword == "LAYER":
                layer = words[1]
                obstructions.setdefault(layer, [])
            elif keyword == "RECT":
                obstructions[layer].append(tuple(float(value) for value in words[1:5]))
            elif keyword == "END":
                section = None
            else:
                raise ViewError(f"{path}:{number}: unexpected line in obstructions: {line}")
    raise ViewError(f"{path}: no complete macro {top}")


# netlist

DECLARATION = re.compile(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+|\\\S+)\s*;$")


def read_verilog(path, top):
    ports = {}
    buses = {}
    header = None
    with open(path) as stream:
        for number, raw in enumerate(stream, 1):
            line = raw.strip()
            if header is None:
                match = re.match(r"module\s+(\S+)\s*\(", line)
                if match:
                    if match.group(1) != top:
                        raise ViewError(f"{path}:{number}: module {match.group(1)}, expected {top}")
                    header = []
                    line = line[match.end():]
                else:
                    continue
            if isinstance(header, list):
                header.extend(name.strip() for name in line.replace(");", ",").split(",") if name.strip())
                if ");" in line:
                    header = set(header)
                continue
            if not line or line.startswith("//"):
                continue
            match = DECLARATION.match(line)
            if not match:
                if re.match(r"(input|output|inout)\b", line):
                    raise ViewError(f"{path}:{number}: port declaration not understood: {line}")
                break
            direction, msb, lsb, name = match.groups()
            if name not in header:
                raise ViewError(f"{path}:{number}: {name} is declared but not in the port list")
            if msb is not None:
                buses[name] = (int(msb), int(lsb))
                bits = expand(name, int(msb), int(lsb))
            else:
                bits = [name]
            for bit in bits:
                ports[bit] = direction
    if header is None or isinstance(header, list):
        raise ViewError(f"{path}: no complete header of module {top}")
    missing = header - {name.split("[")[0] for name in ports}
    if missing:
        raise ViewError(f"{path}: ports without a declaration: {' '.join(sorted(missing))}")
    return ports, buses


# timing model

def parse_groups(text, path):
    """Liberty as nested (kind, argument, attributes, children) tuples."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'\s*(?:([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*(\{|;)?|([A-Za-z_][\w.]*)\s*:\s*("(?:[^"\\]|\\.)*"|[^;]*?)\s*;|(\}))', re.S)
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while position < len(text):
        if text[position:].strip() == "":
            break
        match = token.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ViewError(f"{path}: Liberty not understood near line {line}")
        position = match.end()
        if match.group(6):
            stack.pop()
            if not stack:
                raise ViewError(f"{path}: unbalanced braces")
        elif match.group(4):
            stack[-1][2][match.group(4)] = match.group(5).strip().strip('"')
        elif match.group(3) == "{":
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        else:
            stack[-1][2][match.group(1)] = match.group(2).strip()
    if len(stack) != 1:
        raise ViewError(f"{path}: unbalanced braces")
    return root


def read_library(path, top):
    with open(path) as stream:
        root = parse_groups(stream.read(), path)
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise ViewError(f"{path}: expected one library group")
    library = libraries[0]
    cells = [group for group in library[3] if group[0] == "cell" and group[1] == top]
    if len(cells) != 1:
        raise ViewError(f"{path}: no cell {top}")
    return library, cells[0]


def read_liberty(path, top):
    library, cell = read_library(path, top)
    nominal = (float(library[2].get("nom_voltage", "nan")), float(library[2].get("nom_temperature", "nan")))
    pins, buses, supplies = cell_pins(path, library, cell)
    return pins, buses, supplies, nominal


def cell_pins(path, library, cell):
    widths = {}
    for group in library[3]:
        if group[0] == "type":
            attributes = group[2]
            widths[group[1]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
    pins = {}
    buses = {}
    supplies = set()
    for group in cell[3]:
        kind, name, attributes, children = group
        if kind == "pg_pin":
            supplies.add(name)
        elif kind == "pin":
            pins[name] = {"direction": attributes.get("direction"),
                          "clock": attributes.get("is_clock", attributes.get("clock")) == "true",
                          "capacitance": attributes.get("capacitance"),
                          "timing": [child for child in children if child[0] == "timing"]}
        elif kind == "bus":
            if attributes.get("bus_type") not in widths:
                raise ViewError(f"{path}: bus {name} has no known bus_type")
            msb, lsb = widths[attributes["bus_type"]]
            buses[name] = (msb, lsb)
            shared = [child for child in children if child[0] == "timing"]
            bits = {child[1]: child for child in children if child[0] == "pin"}
            for bit in expand(name, msb, lsb):
                own = bits.get(bit, (None, None, {}, []))
                pins[bit] = {"direction": own[2].get("direction", attributes.get("direction")),
                             "clock": False,
                             "capacitance": own[2].get("capacitance", attributes.get("capacitance")),
                             "timing": shared + [child for child in own[3] if child[0] == "timing"]}
            extra = set(bits) - set(expand(name, msb, lsb))
            if extra:
                raise ViewError(f"{path}: bus {name} holds bits outside its range: {' '.join(sorted(extra))}")
    return pins, buses, supplies


CHECKS = ("setup_", "hold_", "recovery_", "removal_")


def check_arcs(path, pins, clocks, errors):
    for clock in clocks:
        if clock not in pins:
            errors.append(f"{path}: no clock pin {clock}")
        elif not pins[clock]["clock"]:
            errors.append(f"{path}: pin {clock} is not marked as a clock")
    related = set()
    for name, pin in pins.items():
        for timing in pin["timing"]:
            related.update(timing[2].get("related_pin", "").split())
    for name, pin in sorted(pins.items()):
        if name in clocks:
            continue
        kinds = {timing[2].get("timing_type", "combinational") for timing in pin["timing"]}
        sources = {source for timing in pin["timing"] for source in timing[2].get("related_pin", "").split()}
        if pin["direction"] == "input":
            setup = any(kind.startswith(("setup_", "recovery_")) for kind in kinds)
            hold = any(kind.startswith(("hold_", "removal_")) for kind in kinds)
            if not ((setup and hold and sources <= set(clocks)) or name in related):
                errors.append(f"{path}: input {name} has no setup and hold arcs to a clock")
        elif pin["direction"] == "output":
            edges = {kind for kind in kinds if not kind.startswith(CHECKS)}
            if not edges:
                errors.append(f"{path}: output {name} has no arc")
            elif not sources <= set(pins):
                errors.append(f"{path}: output {name} has arcs from unknown pins {' '.join(sorted(sources - set(pins)))}")


# agreement

def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def compare(reference, other, label, errors, limit=20):
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    if missing:
        errors.append(f"{label}: {len(missing)} ports missing: {' '.join(missing[:limit])}")
    if extra:
        errors.append(f"{label}: {len(extra)} ports extra: {' '.join(extra[:limit])}")
    wrong = sorted(name for name in set(reference) & set(other) if reference[name] != other[name])
    if wrong:
        errors.append(f"{label}: {len(wrong)} ports differ in direction: "
                      + " ".join(f"{name} ({reference[name]}/{other[name]})" for name in wrong[:limit]))


def main():
    parser = argparse.ArgumentParser(description="agreement of a block's abstract, netlists and timing models")
    parser.add_argument("--top", default="azolla_wdn")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--verilog", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--nominal", nargs="+", required=True,
                        help="VOLTAGE:TEMPERATURE of each timing model, in the order of --liberty")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--obstruction-layers", nargs="+", required=True)
    parser.add_argument("--supply-layers", nargs="+", required=True)
    arguments = parser.parse_args()

    errors = []
    lef_pins, obstructions = read_lef(arguments.lef, arguments.top)
    supplies = {name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
    signals = {name: pin for name, pin in lef_pins.items() if name not in supplies}
    directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    reference = {}
    for name, pin in signals.items():
        reference[name] = directions.get(pin["direction"], pin["direction"])
        if not any(pin["shapes"].values()):
            errors.append(f"{arguments.lef}: pin {name} has no shape")
    lef_buses = {}
    for name in reference:
        match = re.match(r"(.+)\[(\d+)\]$", name)
        if match:
            low, high = lef_buses.get(match.group(1), (None, None))
            index = int(match.group(2))
            lef_buses[match.group(1)] = (index if low is None else min(low, index),
                                         index if high is None else max(high, index))
    print(f"abstract: {len(reference)} signal pins, {len(lef_buses)} buses, supplies {' '.join(sorted(supplies))}")

    # abstract layers
    if not supplies:
        errors.append(f"{arguments.lef}: no supply pins")
    for name in sorted(supplies):
        layers = {layer for layer, rects in lef_pins[name]["shapes"].items() if rects}
        if layers != set(arguments.supply_layers):
            errors.append(f"{arguments.lef}: supply {name} on {' '.join(sorted(layers))}, "
                          f"expected {' '.join(arguments.supply_layers)}")
    for layer in sorted(set(obstructions) - set(arguments.obstruction_layers)):
        errors.append(f"{arguments.lef}: obstruction on {layer}")
    for layer in arguments.obstruction_layers:
        if not obstructions.get(layer):
            errors.append(f"{arguments.lef}: no obstruction on {layer}")
    for name, pin in sorted(signals.items()):
        for layer, rects in pin["shapes"].items():
            if layer not in arguments.obstruction_layers:
                errors.append(f"{arguments.lef}: pin {name} on {layer}")
            for rect in rects:
                if any(overlaps(rect, block) for block in obstructions.get(layer, [])):
                    errors.append(f"{arguments.lef}: pin {name} is covered by an obstruction on {layer}")

    # netlists
    for path in arguments.verilog:
        ports, buses = read_verilog(path, arguments.top)
        power = {name for name in ports if name in supplies}
        compare(reference, {name: direction for name, direction in ports.items() if name not in power},
                f"{path} against {arguments.lef}", errors)
        for name, (msb, lsb) in buses.items():
            if lef_buses.get(name) != (min(msb, lsb), max(msb, lsb)):
                errors.append(f"{path}: bus {name}[{msb}:{lsb}] against {lef_buses.get(name)} in the abstract")
        print(f"netlist {path}: {len(ports) - len(power)} signal ports, {len(buses)} buses"
              + (f", supplies {' '.join(sorted(power))}" if power else ""))

    # timing models
    if len(arguments.nominal) != len(arguments.liberty):
        raise ViewError("give one --nominal for each --liberty")
    for path, expected in zip(arguments.liberty, arguments.nominal):
        pins, buses, pg_pins, nominal = read_liberty(path, arguments.top)
        voltage, temperature = (float(value) for value in expected.split(":"))
        if abs(nominal[0] - voltage) > 1e-6 or abs(nominal[1] - temperature) > 1e-6:
            errors.append(f"{path}: nominal {nominal[0]} V, {nominal[1]} C, expected {voltage} V, {temperature} C")
        compare(reference, {name: pin["direction"] for name, pin in pins.items()},
                f"{path} against {arguments.lef}", errors)
        for name, (msb, lsb) in buses.items():
            if lef_buses.get(name) != (min(msb, lsb), max(msb, lsb)):
                errors.append(f"{path}: bus {name}[{msb}:{lsb}] against {lef_buses.get(name)} in the abstract")
        if pg_pins and pg_pins != supplies:
            errors.append(f"{path}: supply pins {' '.join(sorted(pg_pins))} against {' '.join(sorted(supplies))}")
        check_arcs(path, pins, arguments.clocks, errors)
        arcs = sum(len(pin["timing"]) for pin in pins.values())
        print(f"timing model {path}: {len(pins)} pins, {len(buses)} buses, {arcs} timing groups")

    for error in errors:
        print(f"ERROR {error}")
    if errors:
        print(f"views disagree: {len(errors)} errors")
        return 1
    print("views agree")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ViewError, ValueError, KeyError, IndexError) as error:
        print(f"ERROR {error}")
        print("views not checked")
        sys.exit(1)
