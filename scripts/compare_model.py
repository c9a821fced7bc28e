#!/usr/bin/env python3
import argparse
import bisect
import fnmatch
import re
import sys

from check_views import ViewError, cell_pins, read_library

NUMBERS = re.compile(r"^\s*((?:-?\d+(?:\.\d+)?\s+)+)(?:([\^v])\s+)?(\S.*)$")
HEADER = re.compile(r"^timing of (\S+) in mode (\S+) at (\S+),")


# timing reports

def read_report(path):
    sections = {}
    header = None
    title = None
    with open(path) as stream:
        for line in stream.read().splitlines():
            if header is None:
                header = HEADER.match(line)
            if line.startswith("== "):
                title = line[3:].strip()
                sections[title] = []
            elif title is not None:
                sections[title].append(line)
    if header is None:
        raise ViewError(f"{path}: no title line")
    return header.group(2), header.group(3), sections


def read_paths(lines, label):
    paths = []
    path = None
    for line in lines:
        if line.startswith("Startpoint:"):
            match = re.match(r"Startpoint: (\S+) \((.*)\)", line)
            if not match:
                raise ViewError(f"{label}: startpoint not understood: {line}")
            path = {"start": match.group(1), "start_kind": match.group(2), "part": "data",
                    "data": [], "required": [], "arrival": None, "required_time": None, "slack": None}
            paths.append(path)
            continue
        if path is None:
            continue
        if line.startswith("Endpoint:"):
            match = re.match(r"Endpoint: (\S+) \((.*)\)", line)
            if not match:
                raise ViewError(f"{label}: endpoint not understood: {line}")
            path["end"], path["end_kind"] = match.groups()
            continue
        if line.startswith("Path Type:"):
            path["type"] = line.split()[-1]
            continue
        match = NUMBERS.match(line)
        if not match:
            continue
        numbers = [float(value) for value in match.group(1).split()]
        description = match.group(3).strip()
        if description == "data arrival time" and path["arrival"] is None:
            path["arrival"] = numbers[-1]
            path["part"] = "required"
        elif description == "data required time" and path["required_time"] is None:
            path["required_time"] = numbers[-1]
            path["part"] = "done"
        elif re.match(r"slack \((MET|VIOLATED)\)", description):
            path["slack"] = numbers[-1]
        elif path["part"] in ("data", "required"):
            path[path["part"]].append((numbers, description))
    for path in paths:
        if path["arrival"] is None or path["required_time"] is None or path["slack"] is None or "type" not in path:
            raise ViewError(f"{label}: incomplete path from {path['start']}")
    if not paths:
        raise ViewError(f"{label}: no path")
    return paths


def clock_pin(part, label):
    """Clock port, its arrival after the clock edge and its slew."""
    edge = None
    for numbers, description in part:
        match = re.match(r"clock (\S+) \((rise|fall) edge\)", description)
        if match and edge is None:
            edge = numbers[-1]
        elif description.endswith(" (in)") and edge is not None:
            if len(numbers) < 3:
                raise ViewError(f"{label}: no slew at {description}")
            return description[:-5], numbers[-1], numbers[-1] - edge, numbers[-3]
    raise ViewError(f"{label}: no clock port in the path")


def port_point(part, port, direction, label):
    for numbers, description in part:
        if description == f"{port} ({direction})":
            if len(numbers) < 3:
                raise ViewError(f"{label}: no slew at {description}")
            return numbers[-1], numbers[-3]
    raise ViewError(f"{label}: no point at port {port}")


def boundary(path, direction, check, label):
    """Block figure at the pins, as a timing model states it."""
    if direction == "in":
        port_time, data_slew = port_point(path["data"], path["start"], "in", label)
        clock, clock_time, _, clock_slew = clock_pin(path["required"], label)
        inside = path["arrival"] - port_time
        capture = path["required_time"] - clock_time
        value = inside - capture if check == "setup" else capture - inside
        return clock, value, {"clock": clock_slew, "data": data_slew}
    clock, clock_time, _, clock_slew = clock_pin(path["data"], label)
    return clock, path["arrival"] - clock_time, {"clock": clock_slew}


def read_latency(lines, label):
    latency = {}
    clock = None
    edge = None
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[0] == "Clock":
            clock = words[1]
        elif len(words) == 3 and words[1] == "->":
            edge = words[0]
        elif len(words) == 3 and words[2] == "latency" and clock and edge == "rise":
            latency[clock] = (float(words[0]), float(words[1]))
    if not latency:
        raise ViewError(f"{label}: no clock latency")
    return latency


# timing model

def numbers_of(text):
    return [float(value) for value in text.replace('"', " ").replace(",", " ").split()]


def table_value(table, templates, variables, label):
    kind, template, attributes, _ = table
    rows = [numbers_of(row) for row in re.findall(r'"([^"]*)"', attributes.get("values", ""))]
    if not rows:
        raise ViewError(f"{label}: {kind} has no values")
    if template == "scalar":
        return rows[0][0]
    if template not in templates:
        raise ViewError(f"{label}: unknown table template {template}")
    axes = []
    for number in ("1", "2"):
        variable = templates[template].get(f"variable_{number}")
        index = attributes.get(f"index_{number}", templates[template].get(f"index_{number}"))
        if variable is None:
            break
        if variable not in variables:
            raise ViewError(f"{label}: no value for the table variable {variable}")
        axes.append((numbers_of(index), variables[variable]))
    if len(axes) == 1:
        values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return interpolate(axes[0][0], values, axes[0][1])
    first, second = axes
    if len(rows) != len(first[0]) or any(len(row) != len(second[0]) for row in rows):
        raise ViewError(f"{label}: {kind} does not match its indexes")
    return interpolate(first[0], [interpolate(second[0], row, second[1]) for row in rows], first[1])


def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    position = min(max(bisect.bisect_right(index, point) - 1, 0), len(index) - 2)
    low, high = index[position], index[position + 1]
    return values[position] + (values[position + 1] - values[position]) * (point - low) / (high - low)


def model_arcs(pins, port, kinds, early):
    """Timing groups of a pin. Where a pin has both, the groups with an
    sdf_cond hold the early times, as the model's own comment states."""
    found = [timing for timing in pins[port]["timing"] if timing[2].get("timing_type") in kinds]
    if early is None:
        return found
    split = [timing for timing in found if ("sdf_cond" in timing[2]) == early]
    return split or found


def model_figure(pins, templates, names, clock, direction, check, variables, label):
    if direction == "in":
        kinds = {"setup": ("setup_rising",), "hold": ("hold_rising",)}[check]
        tables = ("rise_constraint", "fall_constraint")
        early = None
        pick = max
    else:
        kinds = ("rising_edge",)
        tables = ("cell_rise", "cell_fall")
        early = check == "hold"
        pick = min if early else max
    values = []
    for name in names:
        for timing in model_arcs(pins, name, kinds, early):
            if timing[2].get("related_pin") != clock:
                continue
            arcs = [table_value(table, templates, variables, f"{label} {name}")
                    for table in timing[3] if table[0] in tables]
            if arcs:
                values.append((pick(arcs), name))
    if not values:
        return None, None
    return pick(values)


def output_load(pins, name, arguments):
    """Load on an output pin as the top's timing sees it: the reports' load
    plus the pin's own capacitance, which the model gives the wire inside the
    block and which its tables' load axis counts in."""
    if pins[name]["direction"] != "output":
        return arguments.load
    capacitance = pins[name].get("capacitance")
    if capacitance is None:
        raise ViewError(f"{arguments.liberty}: output pin {name} has no capacitance")
    return arguments.load + float(capacitance)


def main():
    parser = argparse.ArgumentParser(description="a timing model against the block's own boundary timing")
    parser.add_argument("--top", default="azolla_wdn")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--corner", required=True, help="corner of the model and of the reports, such as SS")
    parser.add_argument("--reports", nargs="+", required=True, help="timing reports of that corner, one a mode")
    parser.add_argument("--load", type=float, required=True, help="load on every output in the reports, fF")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference, ps")
    arguments = parser.parse_args()

    library, cell = read_library(arguments.liberty, arguments.top)
    if not library[1].lower().endswith("_" + arguments.corner.lower()):
        raise ViewError(f"{arguments.liberty}: library {library[1]} is not of the corner {arguments.corner}")
    pins, _, _ = cell_pins(arguments.liberty, library, cell)
    templates = {group[1]: group[2] for group in library[3] if group[0] == "lu_table_template"}

    rows = []
    compared = set()
    failures = []
    for path in arguments.reports:
        mode, corner, sections = read_report(path)
        if corner.lower() != arguments.corner.lower():
            raise ViewError(f"{path}: corner {corner}, expected {arguments.corner}")
        groups = {}
        for line in sections.get("port groups", []):
            if line.strip():
                words = line.split()
                groups[words[0]] = words[1:]
        if not groups:
            raise ViewError(f"{path}: no port groups")

        # clock ports and their early and late arrival, from the boundary paths
        arrivals = {}
        entries = []
        for title, lines in sections.items():
            words = title.split()
            if words[0] != "boundary" or words[1] == "latency":
                continue
            if len(words) != 5 or words[1] not in groups or words[2] not in ("in", "out") or words[4] not in ("setup", "hold"):
                raise ViewError(f"{path}: section not understood: {title}")
            group, direction, clock_name, check = words[1:]
            label = f"{path}: {title}"
            path_list = read_paths(lines, label)
            for item in path_list:
                late = item["type"] == "max"
                for part, is_late in (("data", late), ("required", not late)):
                    port, _, arrival, slew = clock_pin(item[part], label)
                    arrivals[(clock_name, is_late)] = (port, arrival, slew)
            entries.append((group, direction, clock_name, check, path_list[0], label))
        if not entries:
            raise ViewError(f"{path}: no boundary sections")

        # each pin's model arc at the clock and data transitions of the block's
        # own worst path from or to that pin. The group's row gives the worst
        # figure of the block and of the model, and the pin with the largest
        # difference between them.
        for group, direction, clock_name, check, _, label in entries:
            names = [name for name, pin in pins.items()
                     if pin["direction"] == ("input" if direction == "in" else "output")
                     and any(fnmatch.fnmatchcase(name, pattern) for pattern in groups[group])]
            if not names:
                raise ViewError(f"{arguments.liberty}: no {direction}put pins in {group}")
            title = f"pins {group} {direction} {clock_name} {check}"
            if title not in sections:
                raise ViewError(f"{path}: no section {title}")
            figure = {("in", "setup"): "setup", ("in", "hold"): "hold",
                      ("out", "setup"): "output max", ("out", "hold"): "output min"}[(direction, check)]
            largest = None
            blocked = set()
            models = []
            blocks = []
            pick = min if (direction, check) == ("out", "hold") else max
            for item in read_paths(sections[title], f"{path}: {title}"):
                name = item["start"] if direction == "in" else item["end"]
                if name not in names:
                    raise ViewError(f"{path}: {title}: {name} is no {direction}put pin of {group} in the model")
                port, block, slews = boundary(item, direction, check, f"{path}: {title}")
                variables = {"related_pin_transition": slews["clock"], "input_net_transition": slews["clock"],
                             "constrained_pin_transition": slews.get("data", 0.0),
                             "total_output_net_capacitance": output_load(pins, name, arguments)}
                model, _ = model_figure(pins, templates, [name], port, direction, check, variables,
                                        arguments.liberty)
                blocked.add(name)
                compared.add((name, port))
                blocks.append(block)
                if model is not None:
                    models.append(model)
                difference = float("inf") if model is None else abs(model - block)
                if largest is None or difference > largest[0]:
                    largest = (difference, block, model, name)
            # a model arc that the block has no path for is a disagreement too
            for name in names:
                if name in blocked:
                    continue
                model, _ = model_figure(pins, templates, [name], port, direction, check,
                                        {"related_pin_transition": 0.0, "input_net_transition": 0.0,
                                         "constrained_pin_transition": 0.0,
                                         "total_output_net_capacitance": output_load(pins, name, arguments)},
                                        arguments.liberty)
                if model is not None:
                    failures.append(f"{mode} {group} {clock_name} {figure}: {name} has an arc in the model "
                                    f"and no path in the block")
            block_worst = pick(blocks)
            model_worst = pick(models) if models else None
            rows.append((mode, group, direction, clock_name, figure, block_worst, model_worst,
                         largest[3], largest[1], largest[2]))

        latency = read_latency(sections.get("boundary latency", []), f"{path}: boundary latency")
        for clock_name, (least, most) in sorted(latency.items()):
            for figure, value, is_late, kind in (("insertion max", most, True, "max_clock_tree_path"),
                                                 ("insertion min", least, False, "min_clock_tree_path")):
                if (clock_name, is_late) not in arrivals:
                    raise ViewError(f"{path}: no boundary path shows the clock port of {clock_name}")
                port, arrival, slew = arrivals[(clock_name, is_late)]
                if port not in pins:
                    raise ViewError(f"{arguments.liberty}: no clock pin {port}")
                tables = [table for timing in model_arcs(pins, port, (kind,), None)
                          for table in timing[3] if table[0] == "cell_rise"]
                model = None
                if tables:
                    model = table_value(tables[0], templates, {"input_net_transition": slew},
                                        f"{arguments.liberty} {port}")
                rows.append((mode, port, "in", clock_name, figure, value - arrival, model,
                             port, value - arrival, model))

    print(f"timing model {arguments.liberty} against the block's own timing at {arguments.corner.upper()}, "
          f"in ps, tolerance {arguments.tolerance:.1f} ps")
    print(f"{'mode':<6} {'ports':<10} {'dir':<4} {'clock':<9} {'figure':<14} {'block':>9} {'model':>9} "
          f"{'difference':>10}  pin of the largest difference")
    for mode, group, direction, clock_name, figure, block, model, pin, pin_block, pin_model in rows:
        if model is None or pin_model is None:
            failures.append(f"{mode} {group} {clock_name} {figure}: no arc in the model for {pin}")
            print(f"{mode:<6} {group:<10} {direction:<4} {clock_name:<9} {figure:<14} {block:9.2f} {'-':>9} {'-':>10}")
            continue
        difference = pin_model - pin_block
        print(f"{mode:<6} {group:<10} {direction:<4} {clock_name:<9} {figure:<14} {block:9.2f} {model:9.2f} "
              f"{difference:10.2f}  {pin}")
        if abs(difference) > arguments.tolerance:
            failures.append(f"{mode} {group} {clock_name} {figure}: {pin}: model {pin_model:.2f} ps, "
                            f"block {pin_block:.2f} ps")

    timed = sorted({name for name, pin in pins.items() for timing in pin["timing"]
                    if not pin["clock"] and timing[2].get("related_pin")}
                   - {name for name, _ in compared})
    if timed:
        print(f"pins with arcs outside the port groups, not compared: {' '.join(timed)}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"model disagrees: {len(failures)} figures outside the tolerance")
        return 1
    print(f"model agrees: {len(rows)} figures")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ViewError, ValueError, KeyError, IndexError, ZeroDivisionError) as error:
        print(f"ERROR {error}")
        print("model not compared")
        sys.exit(1)
