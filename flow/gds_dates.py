#!/usr/bin/env python3
"""Zero the dates of a GDS file's library and structures in place."""

import sys
from pathlib import Path

BGNLIB = 0x0102
BGNSTR = 0x0502


def zero_dates(path):
    data = bytearray(Path(path).read_bytes())
    position = 0
    changed = 0
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        kind = int.from_bytes(data[position + 2:position + 4], "big")
        if length < 4 or position + length > len(data):
            raise SystemExit(f"gds dates: bad record at byte {position} of {path}")
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise SystemExit(f"gds dates: date record of {length} bytes at byte {position} of {path}")
            data[position + 4:position + 28] = bytes(24)
            changed += 1
        if kind == 0x0400:
            break
        position += length
    else:
        raise SystemExit(f"gds dates: {path} has no end of library")
    Path(path).write_bytes(data)
    print(f"gds dates: {changed} dates zeroed in {path}")


if __name__ == "__main__":
    for name in sys.argv[1:]:
        zero_dates(name)
