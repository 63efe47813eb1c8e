#!/usr/bin/env python3
"""Write a content hash of files and words to a stamp file, touching it only when the hash changes."""
import argparse
import hashlib
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("stamp")
parser.add_argument("files", nargs="*")
parser.add_argument("--word", action="append", default=[])
arguments = parser.parse_args()

digest = hashlib.sha256()
for word in arguments.word:
    digest.update(b"word\0" + word.encode() + b"\0")
for name in arguments.files:
    path = pathlib.Path(name)
    if not path.is_file():
        sys.exit(f"stamp: {name} does not exist")
    digest.update(b"file\0" + name.encode() + b"\0")
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)

stamp = pathlib.Path(arguments.stamp)
value = digest.hexdigest() + "\n"
if not stamp.is_file() or stamp.read_text() != value:
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value)
