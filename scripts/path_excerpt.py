import argparse
import re
import sys
from pathlib import Path

HEAD = re.compile(r"timing of (\S+) in mode (\S+) at (\S+), times in ps")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")
ARRIVAL = re.compile(r"^\s*(-?\d+\.\d+)\s+data arrival time")
REQUIRED = re.compile(r"^\s*(-?\d+\.\d+)\s+data required time")


def paths(text):
    block = None
    for line in text.splitlines():
        if line.startswith("Startpoint: "):
            if block is not None:
                raise ValueError(f"path from {block['start']} has no slack line")
            block = {"start": line[12:]}
        elif block is None:
            continue
        elif line.startswith("Endpoint: "):
            block["end"] = line[10:]
        elif line.startswith("Path Group: "):
            block["group"] = line[12:]
        elif line.startswith("Path Type: "):
            block["type"] = line[11:]
        elif (m := ARRIVAL.match(line)) and "arrival" not in block:
            block["arrival"] = float(m.group(1))
        elif (m := REQUIRED.match(line)) and "required" not in block:
            block["required"] = float(m.group(1))
        elif m := SLACK.match(line):
            block["slack"] = float(m.group(1))
            missing = {"end", "group", "type", "arrival", "required"} - block.keys()
            if missing:
                raise ValueError(f"path from {block['start']} lacks {sorted(missing)}")
            yield block
            block = None
    if block is not None:
        raise ValueError(f"path from {block['start']} has no slack line")


def excerpt(report, label, scale):
    text = report.read_text()
    if label is None:
        head = HEAD.search(text)
        if not head:
            raise ValueError(f"{report}: no report heading")
        label = f"{head.group(2)} {head.group(3)}"
    found = list(paths(text))
    lines = []
    for kind, check in (("max", "setup"), ("min", "hold")):
        chosen = [p for p in found if p["type"] == kind]
        if not chosen:
            raise ValueError(f"{report}: no {check} path")
        worst = min(chosen, key=lambda p: p["slack"])
        lines.append(f"{label} {check}: slack {worst['slack'] * scale:+.2f} ps ({worst['group']})")
        lines.append(f"  from {worst['start']}")
        lines.append(f"  to   {worst['end']}")
        lines.append(f"  arrival {worst['arrival'] * scale:.2f} ps, required {worst['required'] * scale:.2f} ps")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", type=Path)
    parser.add_argument("--title", required=True)
    parser.add_argument("--labels", nargs="+",
                        help="one label a report, for reports without the heading of make reports")
    parser.add_argument("--ns", action="store_true", help="the reports give times in ns")
    args = parser.parse_args()
    scale = 1000.0 if args.ns else 1.0
    labels = args.labels or [None] * len(args.reports)
    if len(labels) != len(args.reports):
        print("path_excerpt: one label a report is needed", file=sys.stderr)
        return 1
    out = [f"# {args.title}",
           "# written by scripts/path_excerpt.py",
           ""]
    try:
        for report, label in zip(args.reports, labels):
            out += excerpt(report, label, scale)
            out.append("")
    except (OSError, ValueError) as error:
        print(f"path_excerpt: {error}", file=sys.stderr)
        return 1
    print("\n".join(out).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
