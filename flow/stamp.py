#!/usr/bin/env python3
import argparse
import glob
import hashlib
import re
import sys
from pathlib import Path


def sections(text, names):
    """The lines before the first section and those of the named sections, without comments."""
    kept = []
    current = None
    for line in text.splitlines():
        heading = re.match(r"#\s+([A-Z][A-Z0-9 ]+)$", line)
        if heading:
            current = heading.group(1).strip()
        elif line.lstrip().startswith("#"):
            continue
        if current is None or current in names:
            kept.append(line)
    return "\n".join(kept).encode()


def digest(items):
    """Hash of the settings and of the content of every file, in a fixed order.

    An item FILE@A,B counts only the head of FILE and its sections A and B.
    """
    sha = hashlib.sha256()
    for item in items:
        sha.update(item.encode() + b"\0")
        path_part, _, section_part = item.partition("@")
        names = set(section_part.split(",")) if section_part else None
        paths = sorted(glob.glob(path_part)) if any(c in path_part for c in "*?[") else [path_part]
        for name in paths:
            path = Path(name)
            if path.is_file():
                content = path.read_bytes() if names is None else sections(path.read_text(), names)
                sha.update(name.encode() + b"\0" + content + b"\0")
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["check", "write"])
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="+", help="files, globs or settings")
    args = parser.parse_args()

    stamp = Path(args.stamp)
    value = digest(args.inputs)
    if args.command == "check":
        sys.exit(0 if stamp.is_file() and stamp.read_text().strip() == value else 1)
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value + "\n")


if __name__ == "__main__":
    main()
