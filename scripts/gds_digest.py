#!/usr/bin/env python3
# ======================================================================
# gds_digest.py    sha256 of a GDS with its dates zeroed
# ======================================================================

import argparse
import hashlib
import struct
import sys

HEADER = 0x0002
BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400

# BGNLIB and BGNSTR each hold two dates of six 2-byte fields
DATED = (BGNLIB, BGNSTR)
DATES_LENGTH = 24


def fail(message):
    print(f"gds_digest: {message}")
    sys.exit(1)


def digest(path):
    try:
        with open(path, "rb") as stream:
            data = stream.read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")

    view = memoryview(data)
    sha = hashlib.sha256()
    offset = 0
    hashed = 0
    first = True
    while True:
        if offset + 4 > len(data):
            fail(f"{path}: cut short at byte {offset} of {len(data)}, before ENDLIB")
        length, kind = struct.unpack_from(">HH", data, offset)
        if first and kind != HEADER:
            fail(f"{path}: first record is 0x{kind:04x}, not HEADER, so this is no GDSII stream")
        first = False
        if length < 4 or length % 2:
            fail(f"{path}: record of length {length} at byte {offset}, not a GDSII stream")
        if offset + length > len(data):
            fail(f"{path}: record at byte {offset} runs past the end of the file, which is cut short")

        if kind in DATED:
            if length != 4 + DATES_LENGTH:
                fail(f"{path}: dated record 0x{kind:04x} of length {length} at byte {offset}")
            sha.update(view[hashed:offset + 4])
            sha.update(bytes(DATES_LENGTH))
            hashed = offset + length
        offset += length
        if kind == ENDLIB:
            break

    # Writers pad the stream to whole blocks after ENDLIB
    if any(data[offset:]):
        fail(f"{path}: data after ENDLIB at byte {offset}")
    sha.update(view[hashed:offset])
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="sha256 of each GDS with the dates of BGNLIB and BGNSTR zeroed")
    parser.add_argument("gds", nargs="+")
    args = parser.parse_args()
    for path in args.gds:
        print(f"{digest(path)}  {path}")


if __name__ == "__main__":
    main()
