#!/usr/bin/env python3
import argparse
import re
import sys

from layout_view import is_physical, read_lefs

# kit cell names end in the threshold flavour
FLAVOURS = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT"}


class ShareError(Exception):
    pass


def components(path):
    """(name, master) of every statement in the DEF's COMPONENTS section."""
    found = []
    declared = None
    section = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if not section:
                match = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    section = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                raise ShareError("unparsed component statement: %s" % statement.strip()[:80])
            found.append((words[1], words[2]))
            statement = ""
    if declared is None:
        raise ShareError("%s: no COMPONENTS section" % path)
    if len(found) != declared:
        raise ShareError("%s: %d components read, %d declared" % (path, len(found), declared))
    return found


def flavour(master):
    for suffix, name in FLAVOURS.items():
        if master.endswith("_ASAP7_75t" + suffix):
            return name
    raise ShareError("cell %s has no threshold flavour in its name" % master)


def main():
    parser = argparse.ArgumentParser(description="threshold flavours of the logic cells in a DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--slvt-limit", type=float, required=True, help="percent of logic instances")
    args = parser.parse_args()

    try:
        masters, _ = read_lefs(args.lef)
        counts = {name: 0 for name in FLAVOURS.values()}
        macros = physical = 0
        for name, master_name in components(args.def_file):
            master = masters.get(master_name)
            if master is None:
                raise ShareError("component %s: master %s is in no LEF" % (name, master_name))
            if not master.kind.startswith("CORE"):
                macros += 1
            elif is_physical(master):
                physical += 1
            else:
                counts[flavour(master_name)] += 1
        logic = sum(counts.values())
        if logic == 0:
            raise ShareError("%s: no logic cells" % args.def_file)
    except (OSError, ShareError) as error:
        print("FAIL: %s" % error)
        return 1

    # fill, tap and decap cells and the macros are left out of the count
    print("%s: %d logic instances, %d physical cells and %d macros left out" % (
        args.def_file, logic, physical, macros))
    for name in ("SLVT", "LVT", "RVT"):
        print("%-5s %8d %6.2f %%" % (name, counts[name], 100.0 * counts[name] / logic))
    share = 100.0 * counts["SLVT"] / logic
    if share > args.slvt_limit:
        print("FAIL: SLVT %.2f %% of logic instances, above %.1f %%" % (share, args.slvt_limit))
        return 1
    print("PASS: SLVT %.2f %% of logic instances, at most %.1f %%" % (share, args.slvt_limit))
    return 0


if __name__ == "__main__":
    sys.exit(main())
