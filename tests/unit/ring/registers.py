#!/usr/bin/env python3
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from wdn.registers import REGISTERS  # noqa: E402

ACCESS = {"R": 0, "RW": 1, "W": 2, "R/W1C": 3}


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    lines = [f"{row.address:03x}{ACCESS[row.access]:01x}{row.bits:02x}{row.reset:08x}" for row in REGISTERS]
    (out / "registers.hex").write_text("\n".join(lines) + "\n")
    (out / "register_count.txt").write_text(f"{len(lines)}\n")


if __name__ == "__main__":
    main()
