#!/usr/bin/env python3
import argparse
import hashlib
import os
import pathlib
import re
import sys

HEADER = re.compile(r"^# [A-Z][A-Z0-9 ,/-]*$")


def config_section(path, name):
    lines = []
    inside = False
    for line in pathlib.Path(path).read_text().splitlines():
        if HEADER.match(line):
            inside = line[2:].strip() == name
        if inside:
            lines.append(line)
    if not lines:
        sys.exit(f"error: no section {name} in {path}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Rewrite a stamp file only when its inputs change")
    parser.add_argument("stamp")
    parser.add_argument("--config", help="settings file whose sections are hashed")
    parser.add_argument("--section", action="append", default=[])
    parser.add_argument("--config-section", nargs=2, action="append", default=[],
                        metavar=("FILE", "SECTION"), help="a section of another settings file")
    parser.add_argument("--text", action="append", default=[])
    parser.add_argument("--after", action="append", default=[], help="stamp of an earlier stage")
    parser.add_argument("files", nargs="*")
    arguments = parser.parse_intermixed_args()

    digest = hashlib.sha256()
    for name in arguments.section:
        digest.update(config_section(arguments.config, name).encode())
    for path, name in arguments.config_section:
        digest.update(config_section(path, name).encode())
    for text in arguments.text:
        digest.update(text.encode())
    # A missing input is hashed as missing, so the stage runs and the tool reports it.
    # Names count from the checkout, so that a clean clone elsewhere matches.
    for name in arguments.after + arguments.files:
        path = pathlib.Path(name)
        digest.update(os.path.relpath(os.path.abspath(name)).encode())
        digest.update(path.read_bytes() if path.is_file() else b"missing")

    stamp = pathlib.Path(arguments.stamp)
    value = digest.hexdigest() + "\n"
    if not stamp.is_file() or stamp.read_text() != value:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(value)
    print(stamp)


if __name__ == "__main__":
    main()
