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


def excerpt(report):
    text = report.read_text()
    head = HEAD.search(text)
    if not head:
        raise ValueError(f"{report}: no report heading")
    found = list(paths(text))
    lines = []
    for kind, check in (("max", "setup"), ("min", "hold")):
        chosen = [p for p in found if p["type"] == kind]
        if not chosen:
            raise ValueError(f"{report}: no {check} path")
        worst = min(chosen, key=lambda p: p["slack"])
        lines.append(f"{head.group(2)} {head.group(3)} {check}: slack {worst['slack']:+.2f} ps ({worst['group']})")
        lines.append(f"  from {worst['start']}")
        lines.append(f"  to   {worst['end']}")
        lines.append(f"  arrival {worst['arrival']:.2f}, required {worst['required']:.2f}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", type=Path)
    parser.add_argument("--title", required=True)
    args = parser.parse_args()
    out = [f"# {args.title}",
           "# written by scripts/path_excerpt.py from the timing reports of make reports",
           ""]
    try:
        for report in args.reports:
            out += excerpt(report)
            out.append("")
    except (OSError, ValueError) as error:
        print(f"path_excerpt: {error}", file=sys.stderr)
        return 1
    print("\n".join(out).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
