#!/usr/bin/env python3
# GDS comparison without time stamps

import struct
import sys

# Library and cell headers carry the write time, which is all that two writes of one layout may differ in
STAMPED = {0x0102, 0x0502}


def records(path):
    data = open(path, "rb").read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise SystemExit(f"compare_gds: {path} ends inside a record header")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise SystemExit(f"compare_gds: {path} has a bad record length at byte {position}")
        body = data[position + 4:position + length]
        yield position, kind, (b"" if kind in STAMPED else body)
        position += length
        if kind == 0x0400:
            return
    raise SystemExit(f"compare_gds: {path} has no end of library record")


# Compare record by record and stop at the first difference
first, second = sys.argv[1:3]
count = 0
for (offset, kind_a, body_a), (_, kind_b, body_b) in zip(records(first), records(second), strict=True):
    if kind_a != kind_b or body_a != body_b:
        print(f"compare_gds: record {count} at byte {offset} differs (type {kind_a:04x} against {kind_b:04x})")
        sys.exit(1)
    count += 1
print(f"compare_gds: {first} and {second} are equal in all {count} records apart from their time stamps")
