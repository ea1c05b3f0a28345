#!/usr/bin/env python3
"""Rewrite a stage's stamp only when the content of its inputs changes.

Make then reruns a stage when its scripts, settings, sources or upstream
stamps differ in content, not when a file was merely touched. A stage can
take one section of a settings file (the lines from its "# NAME" heading to
the next heading), so that a clock-tree setting does not rerun placement.
"""
import argparse
import hashlib
import pathlib
import sys


def read_section(path, heading):
    """Lines of one section. A heading is a comment line after a blank one."""
    if not path.is_file():
        sys.exit(f"stamp: settings file {path} is missing")
    lines = []
    inside = False
    found = False
    previous = ""
    for line in path.read_text().splitlines():
        if line.startswith("#") and previous.strip() == "":
            inside = line.lstrip("#").strip() == heading
            found = found or inside
        if inside:
            lines.append(line)
        previous = line
    if not found:
        sys.exit(f"stamp: no section '{heading}' in {path}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp", type=pathlib.Path)
    parser.add_argument("inputs", nargs="*", type=pathlib.Path)
    parser.add_argument("--value", action="append", default=[],
                        help="a setting that is hashed with the files, such as NAME=VALUE")
    parser.add_argument("--section", action="append", default=[],
                        help="one section of a settings file, as FILE:HEADING")
    arguments = parser.parse_args()

    digest = hashlib.sha256()
    for value in arguments.value:
        digest.update(f"value {value}\n".encode())
    for section in arguments.section:
        path, _, heading = section.partition(":")
        digest.update(f"section {section}\n".encode())
        digest.update(read_section(pathlib.Path(path), heading).encode())
    for path in arguments.inputs:
        if not path.is_file():
            sys.exit(f"stamp: input {path} is missing")
        digest.update(f"file {path}\n".encode())
        digest.update(hashlib.sha256(path.read_bytes()).hexdigest().encode())
    text = digest.hexdigest() + "\n"

    if arguments.stamp.is_file() and arguments.stamp.read_text() == text:
        return
    arguments.stamp.parent.mkdir(parents=True, exist_ok=True)
    arguments.stamp.write_text(text)
    print(f"stamp: {arguments.stamp.name} changed")


if __name__ == "__main__":
    main()
