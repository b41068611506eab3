#!/usr/bin/env python3
"""sha256 of a GDS stream with the dates of its library and structure headers blanked.

The stream writer stamps BGNLIB and BGNSTR with the time of writing, so two streams of the same
layout differ there and nowhere else.
"""
import hashlib
import struct
import sys

DATED = {0x0102, 0x0502}


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"gds_digest: FAIL {path} ends inside a record header at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            if length == 0 and not data[offset:].strip(b"\0"):
                break
            sys.exit(f"gds_digest: FAIL {path} has a record of {length} bytes at byte {offset}")
        record = data[offset:offset + length]
        if kind in DATED:
            record = record[:4] + bytes(length - 4)
        hasher.update(record)
        offset += length
    return hasher.hexdigest()


for path in sys.argv[1:]:
    print(f"{digest(path)}  {path}")
