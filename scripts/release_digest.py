#!/usr/bin/env python3
"""Digests of a level's released files, to compare a rebuild with a release."""
import argparse
import hashlib
import pathlib
import struct
import sys

# GDS records whose payload is a date: BGNLIB and BGNSTR hold two each.
DATED_RECORDS = {0x0102, 0x0502}


def gds_digest(path):
    # The stream writer stamps the library and every structure with the time
    # of writing, so the dates are zeroed and the rest is hashed as it is.
    data = path.read_bytes()
    digest = hashlib.sha256()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        offset += length
        if kind == 0x0400:
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    return digest.hexdigest()


def spef_digest(path):
    # The extractor writes the time of writing on the *DATE line.
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for line in stream:
            digest.update(b"*DATE\n" if line.startswith(b"*DATE ") else line)
    return digest.hexdigest()


def file_digest(path):
    if path.suffix == ".gds":
        return gds_digest(path)
    if path.suffix == ".spef":
        return spef_digest(path)
    return hashlib.sha256(path.read_bytes()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", required=True, help="folder of the flow's results by variant")
    parser.add_argument("--write", help="write the digests to this file")
    parser.add_argument("--compare", help="compare with the digests in this file")
    parser.add_argument("names", nargs="+", help="files as VARIANT/NAME")
    arguments = parser.parse_args()

    lines = []
    for name in arguments.names:
        path = pathlib.Path(arguments.results) / name
        if not path.is_file():
            sys.exit(f"FAIL  {name}: {path} does not exist")
        try:
            lines.append(f"{file_digest(path)}  {name}")
        except ValueError as error:
            sys.exit(f"FAIL  {name}: {error}")

    if arguments.write:
        pathlib.Path(arguments.write).write_text("\n".join(lines) + "\n")
    if arguments.compare:
        expected = {}
        for line in pathlib.Path(arguments.compare).read_text().splitlines():
            if line.startswith("#") or not line.strip():
                continue
            value, name = line.split()
            expected[name] = value
        status = 0
        for line in lines:
            value, name = line.split()
            if name not in expected:
                print(f"FAIL  {name}: not in {arguments.compare}")
                status = 1
            elif expected[name] != value:
                print(f"FAIL  {name}: differs from {arguments.compare}")
                status = 1
            else:
                print(f"PASS  {name}: equal to {arguments.compare}")
        missing = sorted(set(expected) - {line.split()[1] for line in lines})
        for name in missing:
            print(f"FAIL  {name}: listed in {arguments.compare} but not compared")
            status = 1
        sys.exit(status)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
