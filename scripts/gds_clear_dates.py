#!/usr/bin/env python3
"""Clears the creation and access dates of a GDS file's library and structures, in place.

The stream writer stamps each BGNLIB and BGNSTR record with the time of writing, so the same DEF gave
GDS files of different checksums. The dates are set to zero, as the writer itself does when told to
leave them out.
"""
import os
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def clear_dates(path):
    data = bytearray(open(path, "rb").read())
    position = 0
    cleared = 0
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            raise SystemExit(f"{path}: record header cut at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        kind = data[position + 2]
        if length < 4 or position + length > len(data):
            raise SystemExit(f"{path}: bad record length {length} at byte {position}")
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise SystemExit(f"{path}: date record of {length} bytes at byte {position}")
            data[position + 4:position + 28] = bytes(24)
            cleared += 1
        position += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        raise SystemExit(f"{path}: no ENDLIB record")
    temporary = path + ".dates"
    with open(temporary, "wb") as out:
        out.write(data)
    os.replace(temporary, path)
    print(f"{path}: dates cleared in {cleared} records")


if __name__ == "__main__":
    for name in sys.argv[1:]:
        clear_dates(name)
