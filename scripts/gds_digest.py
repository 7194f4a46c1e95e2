#!/usr/bin/env python3
# ============================================================================
# gds_digest.py : SHA-256 of a GDS file without its date fields
# ============================================================================
# A GDS file records the time of its writing in the header of the library
# (BGNLIB) and of each structure (BGNSTR), so two streams of the same layout
# differ in those bytes alone. This digest reads the file record by record
# and hashes it with those two records' dates set to zero, so that it is
# equal for equal layouts.
#
# Usage: scripts/gds_digest.py FILE.gds  (prints the digest)

import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def digest(path):
    data = open(path, "rb").read()
    sha = hashlib.sha256()
    position = 0
    while position < len(data):
        if len(data) - position < 4:
            sys.exit(f"{path}: a record header is cut short at byte {position}")
        length, record = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            sys.exit(f"{path}: a record of {length} bytes at byte {position} does not fit")
        body = data[position:position + length]
        if record in (BGNLIB, BGNSTR):
            body = body[:4] + bytes(length - 4)
        sha.update(body)
        position += length
        if record == ENDLIB:
            # some writers pad the file with zeros after the last record
            sha.update(data[position:])
            break
    return sha.hexdigest()


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: gds_digest.py FILE.gds")
    print(digest(sys.argv[1]))
