#!/usr/bin/env python3
import argparse
import collections
import re
import sys

REGISTER = re.compile(r"(DFF|SDF|DHL|DLL)")
TIE = re.compile(r"TIE(HI|LO)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
INSTANCE = re.compile(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)\s*;$")
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
OUTPUT = re.compile(r"^output\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;")
TOP = "top level"
SYNCHRONIZERS = ("u_core_reset_sync", "u_ring_reset_sync")

# parts of the largest units, first match wins, an empty pattern takes the rest
PARTS = [
    ("Detail store word buffers", r"u_store_l\d$",
     r"\.g_(read|write)\.u_port\.(current_q|next_q|pack_q|pending_q)\["),
    ("Detail store addressing and arbitration", r"u_store_l\d$", ""),
    ("Shrinkage dividers", r"u_shrink_", r"\.u_core\.u_divide\."),
    ("Shrinkage square roots", r"u_shrink_", r"\.u_core\.u_isqrt\."),
    ("Shrinkage multipliers and squares", r"u_shrink_",
     r"\.u_core\.(u_window\.g_row\[\d+\]\.u_square|u_parent_product|u_parent_square|u_mantissa_product)\."
     r"|\.u_core\.(high_high_q|high_low_q|low_high_q|low_low_q)\["),
    ("Shrinkage delay lines", r"u_shrink_",
     r"\.u_core\.(u_y1_s35|u_centre_square|u_half_exponent|u_first_s37|u_valid_s\d+|g_set\.u_set_s\d+|u_cancel)\."),
    ("Shrinkage window sums, normalization, parameters and jobs", r"u_shrink_", ""),
    ("Line store word registers", r"u_lift_lines$", r"\.(head_q|pack_q)\["),
    ("Line store addressing", r"u_lift_lines$", ""),
    ("Stabilizer and destabilizer multiplier trees", r"u_(de)?stabilizer$",
     r"\.g_lane\[\d+\]\.(u_multiply|u_square)\."),
    ("Other stabilizer and destabilizer logic", r"u_(de)?stabilizer$", ""),
    ("Sequencer frame table", r"u_sequencer$", r"\.g_entry\["),
    ("Ring node and crossing register banks", r"u_ring$|u_config_cdc$",
     r"^u_ring\.(staging|committed)\[|^u_config_cdc\.(transfer_data|core_config)\["),
]

LAYOUT_KINDS = [
    ("Clock tree buffers", r"^(clkbuf_|clock_entry$|clock_trunk_|clock_sram_|clock_pad_)"),
    ("Clock gate copies", r"\.u_icg_tap\d+$"),
    ("Hold buffers", r"^hold\d+$"),
    ("Timing repair buffers", r"^rebuffer\d+$"),
    ("Gates rebuilt by timing repair", r"^remap\d+$"),
    ("Load and slew buffers", r"^load_slew\d+$"),
    ("Scan enable tree", r"^scan_en_tree_\d+_\d+$"),
    ("Port buffers", r"^(input|output)\d+$"),
]


def fail(message):
    print("size_table: %s" % message, file=sys.stderr)
    sys.exit(1)


def read_lef(paths):
    sizes = {}
    outputs = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs[macro] = set()
            elif macro and words[0] == "SIZE" and len(words) >= 4:
                sizes[macro] = float(words[1]) * float(words[3].rstrip(";"))
            elif macro and words[0] == "PIN":
                pin = re.sub(r"\[.*", "", words[1])
            elif macro and pin and words[0] == "DIRECTION" and words[1].startswith("OUTPUT"):
                outputs[macro].add(pin)
    return sizes, outputs


def read_netlist(path):
    names = []
    masters = []
    connections = []
    outports = set()
    statement = []
    ended = False
    for line in open(path):
        text = line.strip()
        if not text or text.startswith("/*") or text.startswith("//"):
            continue
        if text == "endmodule":
            ended = True
            continue
        statement.append(text)
        if not text.endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        words = text.split(None, 1)
        if words[0] == "output":
            match = OUTPUT.match(text)
            if match.group(1):
                low, high = sorted((int(match.group(1)), int(match.group(2))))
                outports.update("%s[%d]" % (match.group(3), bit) for bit in range(low, high + 1))
            else:
                outports.add(match.group(3))
        if words[0] in KEYWORDS:
            continue
        match = INSTANCE.match(text)
        if not match:
            fail("cannot read %r in %s" % (text[:60], path))
        name = match.group(2)
        pins = []
        for pin in CONNECTION.finditer(match.group(3)):
            nets = pin.group(2)
            nets = [net.strip() for net in nets.strip("{}").split(",")] if nets.startswith("{") else [nets]
            pins.append((pin.group(1), [net for net in nets if net and not net[0].isdigit()]))
        names.append(name[1:] if name.startswith("\\") else name)
        masters.append(match.group(1))
        connections.append(pins)
    if statement or not ended:
        fail("%s ends inside a statement or a module" % path)
    return names, masters, connections, outports


def unit_of(name):
    return name.split(".")[0] if "." in name else None


def part_of(name):
    unit = unit_of(name)
    for label, unit_pattern, pattern in PARTS:
        if re.match(unit_pattern, unit) and (not pattern or re.search(pattern, name)):
            return label
    return None


def cone_masks(count, seeds, edges):
    # a named instance keeps its seed, a gate takes the union over its edges
    masks = list(seeds)
    done = [seed is not None for seed in seeds]
    for start in range(count):
        if done[start]:
            continue
        stack = [(start, False)]
        while stack:
            index, expanded = stack.pop()
            if done[index]:
                continue
            if not expanded:
                stack.append((index, True))
                stack.extend((other, False) for other in edges[index] if not done[other])
                continue
            mask = 0
            for other in edges[index]:
                mask |= masks[other]
            masks[index] = mask
            done[index] = True
    return masks


def single(mask):
    return mask != 0 and mask & (mask - 1) == 0


def assign_cells(names, masters, connections, outputs, outports):
    count = len(names)
    units = [unit_of(name) for name in names]
    unit_list = sorted(set(unit for unit in units if unit))
    unit_bit = {unit: 1 << index for index, unit in enumerate(unit_list)}

    drivers = {}
    loads = collections.defaultdict(list)
    for index, pins in enumerate(connections):
        for pin, nets in pins:
            for net in nets:
                if pin in outputs[masters[index]]:
                    drivers[net] = index
                else:
                    loads[net].append(index)

    fanout = [[] for _ in range(count)]
    fanin = [[] for _ in range(count)]
    feeds_port = [False] * count
    for index, pins in enumerate(connections):
        for pin, nets in pins:
            for net in nets:
                if pin in outputs[masters[index]]:
                    fanout[index].extend(loads.get(net, ()))
                    feeds_port[index] |= net in outports
                elif net in drivers:
                    fanin[index].append(drivers[net])

    seeds = [unit_bit[unit] if unit else None for unit in units]
    forward = cone_masks(count, seeds, fanout)
    backward = cone_masks(count, seeds, fanin)

    synchronizers = sum(unit_bit.get(unit, 0) for unit in SYNCHRONIZERS)
    bit_unit = {bit: unit for unit, bit in unit_bit.items()}
    assigned = list(units)
    rules = collections.Counter()
    for index in range(count):
        if units[index]:
            continue
        ahead = forward[index]
        behind = backward[index]
        drivers_only = behind & ~synchronizers if behind & ~synchronizers else behind
        if single(ahead):
            assigned[index] = bit_unit[ahead]
            rules["feeds one unit"] += 1
        elif single(ahead & behind):
            assigned[index] = bit_unit[ahead & behind]
            rules["feeds several, driven by one of them"] += 1
        elif single(drivers_only):
            assigned[index] = bit_unit[drivers_only]
            rules["driven by one unit"] += 1
        elif behind == 0 and (ahead or feeds_port[index]):
            assigned[index] = TOP
            rules["driven by no register"] += 1
        else:
            unit = nearest_unit(index, fanout, units)
            if unit is None:
                fail("cannot assign %s (%s) to a unit" % (names[index], masters[index]))
            assigned[index] = unit
            rules["nearest register"] += 1
    return assigned, fanout, rules


def nearest_unit(start, fanout, units):
    seen = {start}
    frontier = [start]
    while frontier:
        hits = collections.Counter()
        following = []
        for index in frontier:
            for other in fanout[index]:
                if units[other]:
                    hits[units[other]] += 1
                elif other not in seen:
                    seen.add(other)
                    following.append(other)
        if hits:
            return min(hits, key=lambda unit: (-hits[unit], unit))
        frontier = following
    return None


def assign_parts(names, assigned, fanout):
    count = len(names)
    labels = [part_of(name) if unit_of(name) else None for name in names]
    keys = sorted(set((unit_of(name), label) for name, label in zip(names, labels) if unit_of(name)),
                  key=lambda key: (key[0], key[1] or ""))
    key_bit = {key: 1 << index for index, key in enumerate(keys)}
    seeds = [key_bit[(unit_of(name), label)] if unit_of(name) else None for name, label in zip(names, labels)]
    forward = cone_masks(count, seeds, fanout)

    parts = list(labels)
    for index in range(count):
        if unit_of(names[index]) or assigned[index] == TOP:
            continue
        own = [key for key in keys if key[0] == assigned[index] and forward[index] & key_bit[key]]
        if len(own) == 1:
            parts[index] = own[0][1]
        else:
            parts[index] = part_of(assigned[index] + ".")
    return parts


def read_def(path):
    components = []
    declared = None
    inside = False
    pending = []
    for line in open(path):
        if not inside:
            if line.startswith("COMPONENTS "):
                declared = int(line.split()[1])
                inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        pending.extend(line.split())
        if pending and pending[-1] == ";":
            if pending[0] != "-":
                fail("cannot read the component %r" % " ".join(pending[:4]))
            components.append((re.sub(r"\\(.)", r"\1", pending[1]), pending[2]))
            pending = []
    if declared is None:
        fail("%s has no COMPONENTS section" % path)
    if len(components) != declared:
        fail("%s declares %d components and holds %d" % (path, declared, len(components)))
    return components


def layout_kind(name, master):
    if master.startswith("FILLER"):
        return "Filler cells"
    if master.startswith("TAPCELL"):
        return "Tap cells"
    if TIE.match(master):
        return "Tie cells"
    for label, pattern in LAYOUT_KINDS:
        if re.search(pattern, name):
            return label
    return None


def hold_targets(path, outputs):
    names, masters, connections, _ = read_netlist(path)
    loads = collections.defaultdict(list)
    for index, pins in enumerate(connections):
        for pin, nets in pins:
            if pin not in outputs.get(masters[index], ()):
                for net in nets:
                    loads[net].append((index, pin))
    hold = re.compile(dict(LAYOUT_KINDS)["Hold buffers"])
    targets = collections.Counter()
    for start, name in enumerate(names):
        if not hold.search(name):
            continue
        kinds = set()
        stack = [start]
        while stack:
            index = stack.pop()
            for pin, nets in connections[index]:
                if pin not in outputs.get(masters[index], ()):
                    continue
                for net in nets:
                    for other, other_pin in loads.get(net, ()):
                        master = masters[other]
                        if hold.search(names[other]):
                            stack.append(other)
                        elif master.startswith("fakeram"):
                            kinds.add("SRAM inputs")
                        elif REGISTER.match(master):
                            kinds.add("scan inputs of flops" if other_pin == "SI" else "data inputs of flops")
                        else:
                            kinds.add("gate inputs")
        targets[kinds.pop() if len(kinds) == 1 else "several kinds of pin or a port"] += 1
    return targets


def number(value):
    return "{:,}".format(value)


def area(value):
    return "{:,.1f}".format(value)


def table(title, header, rows, widths):
    lines = [".. list-table:: %s" % title, "   :header-rows: 1", "   :widths: %s" % " ".join(map(str, widths)), ""]
    for row in [header] + rows:
        lines.append("   * - %s" % row[0])
        lines.extend(("     - %s" % cell).rstrip() for cell in row[1:])
    return "\n".join(lines) + "\n"


def read_modules(path):
    text = open(path).read()
    modules = {}
    for match in re.finditer(r"\b(wdn_\w+)\s*(?:#\s*\(.*?\)\s*)?(u_\w+)\s*\(", text, re.DOTALL):
        modules[match.group(2)] = match.group(1)
    return modules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--rtl", help="top-level RTL, for the module of each unit")
    parser.add_argument("--routed-netlist", help="netlist of the routed layout, for what the hold buffers feed")
    parser.add_argument("--expect-cells", type=int)
    parser.add_argument("--expect-placed", type=int)
    parser.add_argument("--output")
    args = parser.parse_args()

    sizes, outputs = read_lef(args.lef)
    names, masters, connections, outports = read_netlist(args.netlist)
    unknown = sorted(set(master for master in masters if master not in sizes))
    if unknown:
        fail("%d masters have no LEF view, such as %s" % (len(unknown), unknown[0]))
    macro_names = set(name for name, master in zip(names, masters) if master.startswith("fakeram"))

    assigned, fanout, rules = assign_cells(names, masters, connections, outputs, outports)
    parts = assign_parts(names, assigned, fanout)

    cells = collections.Counter()
    registers = collections.Counter()
    cell_area = collections.Counter()
    macros = 0
    for name, master, unit in zip(names, masters, assigned):
        if name in macro_names:
            macros += 1
            continue
        cells[unit] += 1
        cell_area[unit] += sizes[master]
        if REGISTER.match(master):
            registers[unit] += 1
    total = len(names) - macros
    register_total = sum(registers.values())
    if args.expect_cells is not None and total != args.expect_cells:
        fail("%d synthesized cells, %d expected" % (total, args.expect_cells))
    buffers = sum(1 for name, master in zip(names, masters) if master.startswith("BUF"))
    ties = sum(1 for master in masters if TIE.match(master))

    modules = read_modules(args.rtl) if args.rtl else {}
    unit_rows = []
    for unit in sorted(cells, key=lambda unit: (-cells[unit], unit)):
        label = "``%s``" % unit if unit != TOP else "top level"
        row = [label]
        if modules:
            row.append("``%s``" % modules[unit] if unit in modules else "")
        row += [number(cells[unit]), number(registers[unit]), area(cell_area[unit]),
                "%.1f%%" % (100.0 * cells[unit] / total)]
        unit_rows.append(row)
    total_row = ["Total"] + ([""] if modules else []) + [
        number(total), number(register_total), area(sum(cell_area.values())), "100.0%"]
    header = ["Unit"] + (["Module"] if modules else []) + ["Cells", "Registers", "Cell area (µm²)", "Share"]
    widths = [24] + ([22] if modules else []) + [12, 12, 14, 10]
    out = [table("Synthesized cells by unit", header, unit_rows + [total_row], widths)]

    part_cells = collections.Counter()
    part_registers = collections.Counter()
    part_units = collections.defaultdict(set)
    for name, master, unit, part in zip(names, masters, assigned, parts):
        if part is None or name in macro_names:
            continue
        part_cells[part] += 1
        part_units[part].add(unit)
        if REGISTER.match(master):
            part_registers[part] += 1
    part_rows = []
    for label, _, _ in PARTS:
        part_rows.append([label, number(len(part_units[label])), number(part_cells[label]),
                          number(part_registers[label]), "%.1f%%" % (100.0 * part_cells[label] / total)])
    out.append(table("Parts of the largest units", ["Part", "Units", "Cells", "Registers", "Share"],
                     part_rows, [44, 8, 12, 12, 10]))

    counting_rows = [
        ["Instances in the synthesized netlist", number(len(names))],
        ["SRAM macros", number(macros)],
        ["Standard cells (sign-off's synthesized cells)", number(total)],
        ["Buffers", number(buffers)],
        ["Tie cells", number(ties)],
        ["Standard cells without buffers and ties", number(total - buffers - ties)],
    ]
    out.append(table("Counts of the synthesized netlist", ["Count", "Cells"], counting_rows, [60, 14]))

    if args.def_file:
        synthesized = dict(zip(names, masters))
        kinds = collections.Counter()
        kind_area = collections.Counter()
        kept = 0
        kept_area = 0.0
        swapped = 0
        placed_macros = 0
        present = set()
        placements = read_def(args.def_file)
        components = len(placements)
        for name, master in placements:
            if master not in sizes:
                fail("master %s of %s has no LEF view" % (master, name))
            if name in synthesized:
                present.add(name)
                if name in macro_names:
                    placed_macros += 1
                    continue
                kept += 1
                kept_area += sizes[master]
                if REGISTER.match(synthesized[name]) and master.startswith("SDF"):
                    swapped += 1
                continue
            kind = layout_kind(name, master)
            if kind is None:
                fail("cannot tell what added %s (%s)" % (name, master))
            kinds[kind] += 1
            kind_area[kind] += sizes[master]
        removed = total - kept
        if placed_macros != macros:
            fail("%d of %d macros placed" % (placed_macros, macros))
        lost = [name for name in synthesized if name not in present and REGISTER.match(synthesized[name])]
        if lost:
            fail("%d synthesized registers are missing from the layout, such as %s" % (len(lost), lost[0]))
        added_labels = [label for label, _ in LAYOUT_KINDS] + ["Tie cells"]
        added = sum(kinds[label] for label in added_labels)
        placed = kept + added
        if placed + kinds["Tap cells"] + kinds["Filler cells"] + placed_macros != components:
            fail("placed cells, taps, fillers and macros add up to %d of %d components"
                 % (placed + kinds["Tap cells"] + kinds["Filler cells"] + placed_macros, components))
        if args.expect_placed is not None and placed != args.expect_placed:
            fail("%d placed logic cells, %d expected" % (placed, args.expect_placed))
        layout_rows = [
            ["Synthesized cells", number(total), ""],
            ["Removed or rebuilt by repair", "−" + number(removed), ""],
            ["Kept, with %s registers swapped to scan flops in place" % number(swapped), number(kept), area(kept_area)],
        ]
        for label in added_labels:
            layout_rows.append([label, number(kinds[label]), area(kind_area[label])])
        layout_rows.append(["Placed logic cells", number(placed), area(kept_area + sum(kind_area[label] for label in added_labels))])
        layout_rows.append(["Tap cells", number(kinds["Tap cells"]), area(kind_area["Tap cells"])])
        layout_rows.append(["Filler cells", number(kinds["Filler cells"]), area(kind_area["Filler cells"])])
        layout_rows.append(["SRAM macros", number(placed_macros), ""])
        out.append(table("From synthesized to placed cells", ["Cells", "Count", "Area (µm²)"], layout_rows, [56, 14, 14]))

    if args.routed_netlist:
        targets = hold_targets(args.routed_netlist, outputs)
        labels = ["scan inputs of flops", "data inputs of flops", "SRAM inputs", "gate inputs",
                  "several kinds of pin or a port"]
        if set(targets) - set(labels) or sum(targets.values()) == 0:
            fail("hold buffers of the routed netlist not classified: %s" % dict(targets))
        if args.def_file and sum(targets.values()) != kinds["Hold buffers"]:
            fail("%d hold buffers in the routed netlist, %d in the DEF" % (sum(targets.values()), kinds["Hold buffers"]))
        rows = [[label[0].upper() + label[1:], number(targets[label])] for label in labels]
        rows.append(["Hold buffers", number(sum(targets.values()))])
        out.append(table("Hold buffers by the pins that their chain ends on", ["Pins", "Buffers"], rows, [56, 14]))

    text = "\n".join(out)
    if args.output:
        open(args.output, "w").write(text)
    else:
        sys.stdout.write(text)
    for rule, value in sorted(rules.items()):
        print("%s: %d gates" % (rule, value), file=sys.stderr)


if __name__ == "__main__":
    main()
