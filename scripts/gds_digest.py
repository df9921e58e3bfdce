#!/usr/bin/env python3
"""SHA-256 of a GDS file with its library and structure dates zeroed.

The GDS writer stamps the time of the run into every BGNLIB and BGNSTR
record, so two streams of the same layout differ in those bytes alone.
"""
import hashlib
import struct
import sys

DATED = {0x0102, 0x0502}  # BGNLIB, BGNSTR


def digest(path):
    data = bytearray(open(path, "rb").read())
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4:
            sys.exit(f"gds_digest: {path}: record of length {length} at byte {offset}")
        if kind in DATED:
            data[offset + 4:offset + length] = bytes(length - 4)
        offset += length
        if kind == 0x0400:  # ENDLIB
            break
    else:
        sys.exit(f"gds_digest: {path}: no ENDLIB record")
    return hashlib.sha256(data).hexdigest()


for path in sys.argv[1:]:
    print(f"{digest(path)}  {path} (dates zeroed)")
