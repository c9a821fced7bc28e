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
    parser.add_argument("views", nargs="+", help="FILE:VIEW:CORNER")
    arguments = parser.parse_args()

    folder = os.path.dirname(os.path.abspath(arguments.out))
    rows = []
    for entry in arguments.views:
        path, view, corner = entry.rsplit(":", 2)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print(f"ERROR view {view} ({corner}) is missing or empty: {path}")
            return 1
        if os.path.dirname(os.path.abspath(path)) != folder:
            print(f"ERROR {path} is not beside the manifest")
            return 1
        rows.append((os.path.basename(path), view, corner, digest(path)))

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
