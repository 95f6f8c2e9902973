#!/usr/bin/env python3
# GDSII dates set to zero

import os
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
DATES_LENGTH = 4 + 24


def fail(message):
    print(f"gds_dates: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: gds_dates.py IN OUT")
    source, target = sys.argv[1], sys.argv[2]
    try:
        with open(source, "rb") as stream:
            data = bytearray(stream.read())
    except OSError as error:
        fail(f"cannot read {source}: {error.strerror}")
    offset = 0
    libraries = structures = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            fail(f"{source}: record header cut at byte {offset}")
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4 or length % 2 or offset + length > len(data):
            fail(f"{source}: bad record length {length} at byte {offset}")
        # Clear the write dates, so that every stream of one layout has one checksum
        if kind in (BGNLIB, BGNSTR):
            if length != DATES_LENGTH:
                fail(f"{source}: date record of {length} bytes at byte {offset}")
            data[offset + 4:offset + DATES_LENGTH] = bytes(24)
            libraries += kind == BGNLIB
            structures += kind == BGNSTR
        offset += length
        if kind == ENDLIB:
            ended = True
            break
    if libraries != 1 or not ended:
        fail(f"{source}: {libraries} BGNLIB records and {'an' if ended else 'no'} ENDLIB record")
    # Anything after ENDLIB is padding and must be zero
    if any(data[offset:]):
        fail(f"{source}: data after ENDLIB at byte {offset}")
    with open(target + ".new", "wb") as stream:
        stream.write(data)
    os.replace(target + ".new", target)
    print(f"gds_dates: {structures} structures in {source}, dates set to zero in {target}")


if __name__ == "__main__":
    main()
