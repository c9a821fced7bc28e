#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="manifest of the hand-off views")
    parser.add_argument("--out", required=True)
    parser.add_argument("--root", help="folder that the files are named from; default the manifest's own, "
                        "which then holds every file")
    parser.add_argument("views", nargs="+", help="FILE:VIEW:CORNER")
    arguments = parser.parse_args()

    folder = os.path.abspath(arguments.root or os.path.dirname(os.path.abspath(arguments.out)))
    rows = []
    for entry in arguments.views:
        path, view, corner = entry.rsplit(":", 2)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print(f"ERROR view {view} ({corner}) is missing or empty: {path}")
            return 1
        name = os.path.relpath(os.path.abspath(path), folder)
        if name.startswith(os.pardir) or (arguments.root is None and os.path.dirname(name)):
            print(f"ERROR {path} is not {'under ' + folder if arguments.root else 'beside the manifest'}")
            return 1
        if any(name == row[0] for row in rows):
            print(f"ERROR {name} is listed twice")
            return 1
        rows.append((name, view, corner, digest(path)))

    with open(arguments.out + ".tmp", "w") as stream:
        stream.write("file\tview\tcorner\tsha256\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")
    os.replace(arguments.out + ".tmp", arguments.out)
    with open(arguments.out) as stream:
        print(stream.read(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
