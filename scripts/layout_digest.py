#!/usr/bin/env python3
"""Digests of layouts that leave out what changes from one build to the next: the dates of a GDS file's library
and cell records, and the comment lines of a DEF file."""
import argparse
import hashlib
import sys
from pathlib import Path

GDS_DATED_RECORDS = {0x01, 0x05}
GDS_DATE_BYTES = 24


def gds_digest(path):
    digest = hashlib.sha256()
    data = path.read_bytes()
    offset = 0
    records = 0

    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut short at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = data[offset + 2]
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record of {length} bytes at byte {offset} does not fit the file")
        record = data[offset:offset + length]
        if kind in GDS_DATED_RECORDS:
            if length < 4 + GDS_DATE_BYTES:
                raise ValueError(f"{path}: dated record at byte {offset} holds no dates")
            record = record[:4] + bytes(GDS_DATE_BYTES) + record[4 + GDS_DATE_BYTES:]
        digest.update(record)
        records += 1
        offset += length

        # ENDLIB; what follows is padding
        if kind == 0x04:
            break

    if records == 0 or kind != 0x04:
        raise ValueError(f"{path}: no end-of-library record")
    if any(data[offset:]):
        raise ValueError(f"{path}: data after the end-of-library record")
    return digest.hexdigest()


def def_digest(path):
    digest = hashlib.sha256()
    lines = 0

    with path.open("rb") as text:
        for line in text:
            if line.lstrip().startswith(b"#"):
                continue
            digest.update(line)
            lines += 1
    if lines == 0:
        raise ValueError(f"{path}: empty DEF")
    return digest.hexdigest()


def digest_of(path):
    if path.suffix == ".gds":
        return gds_digest(path)
    if path.suffix == ".def":
        return def_digest(path)
    raise ValueError(f"{path}: neither GDS nor DEF")


def read_manifest(path):
    wanted = {}

    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or len(fields[0]) != 64:
            raise ValueError(f"{path}:{number}: not a digest and a path")
        wanted[fields[1]] = fields[0]
    if not wanted:
        raise ValueError(f"{path}: no digests")
    return wanted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="*", type=Path)
    parser.add_argument("--check", type=Path, help="manifest to compare every listed layout with")
    parser.add_argument("--read", action="append", default=[], metavar="LISTED=FILE",
                        help="read FILE in place of the listed path")
    arguments = parser.parse_args()

    try:
        if arguments.check is None:
            for path in arguments.files:
                print(f"{digest_of(path)}  {path}")
            return 0

        wanted = read_manifest(arguments.check)
        replaced = dict(entry.split("=", 1) for entry in arguments.read)
        for listed in replaced:
            if listed not in wanted:
                raise ValueError(f"{listed} is not listed in {arguments.check}")
        differ = 0
        for listed, digest in wanted.items():
            path = Path(replaced.get(listed, listed))
            if not path.is_file():
                raise ValueError(f"{path}: missing")
            if digest_of(path) == digest:
                print(f"layouts: {listed} equals the recorded layout")
            else:
                print(f"layouts: FAILED, {listed} ({path}) differs from the recorded layout")
                differ += 1
        return 1 if differ else 0
    except (OSError, ValueError) as problem:
        print(f"layouts: FAILED, {problem}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
