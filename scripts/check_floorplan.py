#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from layout_view import (box_of, is_physical, macro_names, near, overlap, read_def, read_lefs,
                         read_settings, special_boxes)

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


class Checks:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, what, detail=""):
        print("%s  %s%s" % ("pass" if condition else "FAIL", what, ("  (%s)" % detail) if detail else ""))
        if not condition:
            self.failures += 1


def layer_range(text):
    low, high = text.split("-")
    return LAYER_ORDER.index(low), LAYER_ORDER.index(high)


def check_outline(checks, design, masters, settings, synth):
    margin = settings["core_margin"]
    x0, y0, x1, y1 = design.die
    checks.expect(x0 == 0 and y0 == 0 and near(x1, settings["die_width"]) and near(y1, settings["die_height"]),
                  "die %.3f x %.3f um" % (x1 - x0, y1 - y0),
                  "frozen outline %.3f x %.3f um" % (settings["die_width"], settings["die_height"]))
    width = x1 - x0 - 2 * margin
    height = y1 - y0 - 2 * margin
    used = synth["cell_area_um2"] + synth["macro_area_um2"]
    utilization = used / (width * height)
    checks.expect(abs(utilization - settings["utilization"]) <= 0.005, "starting utilization %.2f %%" % (100 * utilization),
                  "target %.0f %% of the core, cells and macros" % (100 * settings["utilization"]))
    checks.expect(abs(width / height - settings["aspect"]) <= 0.03, "outline %.3f x %.3f um, %.3f:1" % (width, height, width / height))
    placed = 0.0
    for component in design.components.values():
        master = masters.get(component.master)
        if master is not None:
            placed += master.width * master.height
    print("      placed utilization %.1f %% of the core, cells, taps and macros" % (100 * placed / (width * height)))
    unplaced = [name for name, component in design.components.items() if component.status == "UNPLACED"]
    checks.expect(not unplaced, "every instance placed", ", ".join(unplaced[:5]))


def check_macros(checks, design, masters, settings):
    macros = macro_names(design, masters, settings["macro_master"])
    names = ["n%d" % index for index in range(24)] + ["s%d" % index for index in range(12)]
    missing = [name for name in names if len(macros.get(name, [])) != 1]
    checks.expect(not missing, "36 macros found by map name", "missing or repeated: " + " ".join(missing))
    if missing:
        return None
    margin = settings["core_margin"]
    core = (design.die[0] + margin, design.die[1] + margin, design.die[2] - margin, design.die[3] - margin)
    box = {name: box_of(macros[name][0], masters) for name in names}
    orient = {name: macros[name][0].orient for name in names}

    north = ["n%d" % index for index in range(24)]
    south = ["s%d" % index for index in range(12)]
    inset = settings["field_inset"]
    checks.expect(all(near(box[name][3], core[3] - inset) for name in north), "north field %.2f um below the north core edge" % inset)
    checks.expect(all(near(box[name][1], core[1] + inset) for name in south), "south field %.2f um above the south core edge" % inset)
    checks.expect(all(box[north[index]][0] < box[north[index + 1]][0] for index in range(23)), "N0 to N23 from west to east")
    checks.expect(all(box[south[index]][0] < box[south[index + 1]][0] for index in range(11)), "S0 to S11 from west to east")
    wrong = [name for index, name in enumerate(north + south)
             if orient[name] != ("N" if int(name[1:]) % 2 == 0 else "FN")]
    checks.expect(not wrong, "even macros R0 and odd macros MY", " ".join(wrong))
    apart = [name for name in north[0::2] + south[0::2]
             if not near(box[name][2], box[name[0] + str(int(name[1:]) + 1)][0])]
    checks.expect(not apart, "pairs stand back to back", " ".join(apart))

    middle = (core[0] + core[2]) / 2
    west_group = box["s5"][2] <= middle
    east_group = box["s6"][0] >= middle
    checks.expect(west_group and east_group, "S0 to S5 west and S6 to S11 east of mid-south")
    field = (box["s0"][0] + box["s11"][2]) / 2
    checks.expect(abs(field - middle) <= 1.0, "south field centred on the core", "centre %.2f um, core %.2f um" % (field, middle))
    print("      south field %.1f to %.1f um of %.1f um, clock entry %.2f um wide" % (
        box["s0"][0], box["s11"][2], core[2], box["s6"][0] - box["s5"][2]))

    outside = [name for name in names if not (box[name][0] >= core[0] - 1e-6 and box[name][2] <= core[2] + 1e-6
                                               and box[name][1] >= core[1] - 1e-6 and box[name][3] <= core[3] + 1e-6)]
    checks.expect(not outside, "macros inside the core", " ".join(outside))
    inner = {name: (x0 + 1e-3, y0 + 1e-3, x1 - 1e-3, y1 - 1e-3) for name, (x0, y0, x1, y1) in box.items()}
    crossing = [(first, second) for index, first in enumerate(names) for second in names[index + 1:]
                if overlap(inner[first], inner[second])]
    checks.expect(not crossing, "macros do not overlap", str(crossing[:3]))
    return box


def check_keepouts(checks, design, masters, settings, box):
    halo = settings["halo"]
    zones = [(name, (x0 - halo, y0 - halo, x1 + halo, y1 + halo)) for name, (x0, y0, x1, y1) in box.items()]
    inside = []
    for component in design.components.values():
        master = masters.get(component.master)
        if master is None or not master.kind.startswith("CORE"):
            continue
        cell = box_of(component, masters)
        shrunk = (cell[0] + 1e-4, cell[1] + 1e-4, cell[2] - 1e-4, cell[3] - 1e-4)
        for name, zone in zones:
            if overlap(shrunk, zone):
                inside.append(component.name)
                break
    checks.expect(not inside, "no cell within %.2f um of a macro" % halo, " ".join(inside[:5]))


def check_pins(checks, design, settings):
    x0, y0, x1, y1 = design.die
    middle = (x0 + x1) / 2
    sides = collections.defaultdict(list)
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["box"] is None:
            sides["unplaced"].append(name)
            continue
        left, bottom, right, top = pin["box"]
        if near(left, x0, 0.5):
            sides["west"].append(name)
        elif near(right, x1, 0.5):
            sides["east"].append(name)
        elif near(bottom, y0, 0.5):
            sides["south"].append(name)
        else:
            sides["other"].append(name)
    want = {
        "west": r"^(s_axis_|ring_in_)",
        "east": r"^(m_axis_|ring_out_)",
        "south": r"^(clk|ring_clk|rst_n|ring_rst_n|scan_en|scan_in|scan_out)(\[|$)",
    }
    for side, pattern in want.items():
        wrong = [name for name in sides[side] if not re.match(pattern, name)]
        misplaced = [name for other, names in sides.items() if other != side for name in names if re.match(pattern, name)]
        checks.expect(not wrong and not misplaced, "%s edge holds exactly its ports (%d)" % (side, len(sides[side])),
                      " ".join((wrong + misplaced)[:5]))
    layers = {"west": settings["side_pin_layer"], "east": settings["side_pin_layer"], "south": settings["south_pin_layer"]}
    off_layer = [name for side, layer in layers.items() for name in sides[side] if design.pins[name]["layer"] != layer]
    checks.expect(not off_layer, "signal pins on %s (west, east) and %s (south)" % (settings["side_pin_layer"], settings["south_pin_layer"]),
                  " ".join(off_layer[:5]))
    clock = design.pins.get("clk")
    checks.expect(clock is not None and abs(clock["x"] - middle) <= settings["south_pin_pitch"],
                  "clk at mid-south", "x %.3f um, middle %.3f um" % (clock["x"], middle) if clock else "missing")
    supplies = [pin for pin in design.pins.values() if pin["use"] in ("POWER", "GROUND")]
    checks.expect(supplies and all(pin["layer"] == "M9" for pin in supplies), "supply pins on the M9 straps")


def check_padding(checks, design, masters):
    site = min(row[3] for row in design.rows)
    rows = collections.defaultdict(list)
    for component in design.components.values():
        master = masters.get(component.master)
        if master is None or not master.kind.startswith("CORE"):
            continue
        padded = len(master.signal_pins) >= 5 and not is_physical(master)
        cell = box_of(component, masters)
        rows[round(cell[1], 3)].append((cell[0], cell[2], padded, component.name))
    padded_count = 0
    short = []
    for cells in rows.values():
        cells.sort()
        for index, (left, right, padded, name) in enumerate(cells):
            if not padded:
                continue
            padded_count += 1
            before = cells[index - 1] if index > 0 else None
            after = cells[index + 1] if index + 1 < len(cells) else None
            gap_before = left - before[1] if before else site
            gap_after = after[0] - right if after else site
            need_before = site * (2 if before and before[2] else 1)
            need_after = site * (2 if after and after[2] else 1)
            if gap_before < need_before - 1e-4 or gap_after < need_after - 1e-4:
                short.append(name)
    checks.expect(padded_count > 0 and not short,
                  "one free site each side of %d cells with five or more signal pins" % padded_count,
                  "%d without: %s" % (len(short), " ".join(short[:5])))


def check_tracks(checks, design, layers, settings):
    period = int(settings["reserved_period"])
    reserved = int(settings["reserved_index"])
    unit = design.units
    for name in settings["reserved_layers"]:
        layer = layers[name]
        axis = "Y" if layer.direction == "HORIZONTAL" else "X"
        patterns = design.tracks.get((name, axis), [])
        pitch = round(layer.pitch * unit)
        origin = min(start for start, _, _ in patterns) if patterns else 0
        indexes = set()
        for start, count, step in patterns:
            for position in range(start, start + count * step, step):
                indexes.add((position - origin) // pitch)
        span = (design.die[3] if axis == "Y" else design.die[2]) * unit
        expected = {index for index in range(int((span - origin) // pitch) + 1) if index % period != reserved}
        checks.expect(patterns and not [index for index in indexes if index % period == reserved] and expected <= indexes,
                      "%s tracks of index %d mod %d removed, the others kept" % (name, reserved, period),
                      "%d tracks, pitch %.3f um" % (len(indexes), layer.pitch))

        half = layer.width / 2
        first = origin / unit
        step = period * layer.pitch
        covered = 0
        wanted = 0
        blocks = [box for blocked, box in design.blockages if blocked == name]
        center = first + reserved * layer.pitch
        while center < span / unit:
            wanted += 1
            for x0, y0, x1, y1 in blocks:
                low, high, start, end = (y0, y1, x0, x1) if axis == "Y" else (x0, x1, y0, y1)
                length = design.die[2] - design.die[0] if axis == "Y" else design.die[3] - design.die[1]
                if low <= center - half + 1e-4 and high >= center + half - 1e-4 and end - start >= length - 1e-3:
                    covered += 1
                    break
            center += step
        checks.expect(covered == wanted, "%s reserved tracks blocked over the whole die" % name, "%d of %d" % (covered, wanted))

        touching = 0
        for x0, y0, x1, y1 in special_boxes(design, name):
            low, high = (y0, y1) if axis == "Y" else (x0, x1)
            index = int((low - first - reserved * layer.pitch - half - layer.spacing) // step)
            for near_index in (index, index + 1, index + 2):
                track = first + (near_index * period + reserved) * layer.pitch
                if track - half - layer.spacing < high - 1e-4 and track + half + layer.spacing > low + 1e-4:
                    touching += 1
                    break
        checks.expect(touching == 0, "%s supply shapes keep off reserved tracks" % name, "%d shapes" % touching)


def check_layers(checks, design, settings):
    low, high = layer_range(settings["signal_layers"])
    checks.expect(low >= 0 and LAYER_ORDER[high] == "M7", "signal layers %s, none above M7" % settings["signal_layers"])
    checks.expect(settings["clock_trunk_layers"] == "M6-M7", "clock trunk layer range %s" % settings["clock_trunk_layers"])
    high_pins = [name for name, pin in design.pins.items()
                 if pin["use"] not in ("POWER", "GROUND") and pin["layer"] and LAYER_ORDER.index(pin["layer"]) > high]
    checks.expect(not high_pins, "no signal pin above %s" % LAYER_ORDER[high], " ".join(high_pins[:5]))


def check_chains(checks, design, masters, chains_file):
    chains = collections.defaultdict(list)
    domain = {}
    with open(chains_file) as handle:
        for line in handle:
            chain, index, clock, name = line.split()
            name = name.replace("\\", "")
            chains[int(chain)].append(name)
            domain[name] = clock
    checks.expect(sorted(chains) == list(range(16)), "16 scan chains", "%d found" % len(chains))
    wrong = [chain for chain, members in chains.items()
             if {domain[name] for name in members} != {"ring_clk" if chain == 15 else "clk"}]
    checks.expect(not wrong, "chains 0 to 14 on the core clock, chain 15 on the ring clock", str(wrong))

    scan_flops = {name for name, component in design.components.items() if re.match(r"SDF[HL]x", component.master)}
    listed = [name for members in chains.values() for name in members]
    checks.expect(set(listed) == scan_flops and len(listed) == len(scan_flops),
                  "every scan flop in exactly one chain (%d)" % len(scan_flops))
    plain = [name for name, component in design.components.items() if re.match(r"(DFF|ASYNC_DFF)", component.master)]
    checks.expect(not plain, "no flop left without scan", " ".join(plain[:5]))

    net_of = {}
    loads = collections.defaultdict(list)
    driver = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                if pin.startswith(("scan_out", "m_axis", "ring_out")):
                    loads[net].append((inst, pin))
                else:
                    driver[net] = (inst, pin)
                continue
            master = masters.get(design.components[inst].master) if inst in design.components else None
            if master is not None and master.direction(pin) == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    def upstream(net):
        """Driver of a net, through buffers and inverters that repair may add."""
        for _ in range(64):
            if net not in driver:
                return None
            inst, pin = driver[net]
            if inst == "PIN":
                return (inst, pin)
            master = masters[design.components[inst].master]
            inputs = [other for other in master.signal_pins if master.direction(other) == "INPUT"]
            if not re.match(r"(BUF|INV|HB)", master.name) or len(inputs) != 1 or (inst, inputs[0]) not in net_of:
                return (inst, pin)
            net = net_of[(inst, inputs[0])]
        return None

    broken = []
    for chain, members in sorted(chains.items()):
        previous = ("PIN", "scan_in[%d]" % chain)
        for name in members:
            if upstream(net_of.get((name, "SI"))) != previous:
                broken.append("%d:%s" % (chain, name))
                break
            previous = (name, "QN")
        if upstream(net_of.get(("PIN", "scan_out[%d]" % chain))) != previous:
            broken.append("%d:scan_out" % chain)
    checks.expect(not broken, "chains connected from scan_in to scan_out in the listed order", " ".join(broken[:5]))

    def sources(net, depth):
        if net not in driver:
            return []
        inst, pin = driver[net]
        if inst == "PIN":
            return [("PIN", pin)]
        master = masters[design.components[inst].master]
        if re.match(r"(SDF|DFF|ICG)", master.name) or master.kind.startswith("BLOCK"):
            return [(inst, pin)]
        inputs = [other for other in master.signal_pins if master.direction(other) == "INPUT" and (inst, other) in net_of]
        if re.match(r"(BUF|INV|HB)", master.name) and len(inputs) == 1:
            return sources(net_of[(inst, inputs[0])], depth)
        if depth == 0:
            return [(inst, pin)]
        found = []
        for other in inputs:
            found.extend(sources(net_of[(inst, other)], depth - 1))
        return found

    ending = []
    for chain, members in chains.items():
        last = members[-1]
        for inst, pin in sources(net_of.get((last, "D"), ""), 3):
            if (inst == "PIN" and pin in ("rst_n", "ring_rst_n")) or (inst in domain and domain[inst] != domain[last]):
                ending.append("%d:%s" % (chain, last))
                break
    checks.expect(not ending, "no chain ends on a synchronizer first stage", " ".join(ending))
    print("      chain lengths %d to %d flops" % (min(len(members) for members in chains.values()),
                                               max(len(members) for members in chains.values())))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--synth-cells", required=True, help="cell and macro areas of the synthesized netlist")
    args = parser.parse_args()

    masters, layers = read_lefs(args.lef)
    settings = read_settings(args.settings)
    design = read_def(args.def_file)
    synth = {}
    with open(args.synth_cells) as handle:
        for line in handle:
            key, value = line.split()
            synth[key] = float(value)

    checks = Checks()
    check_outline(checks, design, masters, settings, synth)
    box = check_macros(checks, design, masters, settings)
    if box is not None:
        check_keepouts(checks, design, masters, settings, box)
    check_pins(checks, design, settings)
    check_padding(checks, design, masters)
    check_tracks(checks, design, layers, settings)
    check_layers(checks, design, settings)
    check_chains(checks, design, masters, args.chains)
    print("%d checks failed" % checks.failures if checks.failures else "all checks passed")
    return 1 if checks.failures else 0


if __name__ == "__main__":
    sys.exit(main())
