#!/usr/bin/env python3
"""Copies a GDS file with the first point of its first shape moved by one database unit in x."""
import sys

source, target = sys.argv[1:3]
data = bytearray(open(source, "rb").read())
offset = 0
while offset + 4 <= len(data):
    length = int.from_bytes(data[offset:offset + 2], "big")
    if length < 4:
        sys.exit(f"{source}: no shape")
    if data[offset + 2] == 0x10:
        x = int.from_bytes(data[offset + 4:offset + 8], "big", signed=True)
        data[offset + 4:offset + 8] = (x + 1).to_bytes(4, "big", signed=True)
        open(target, "wb").write(data)
        sys.exit(0)
    offset += length
sys.exit(f"{source}: no shape")
