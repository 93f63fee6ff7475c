#!/usr/bin/env python3
"""Write the SHA-256 of the input files to a stamp, touching it only when the digest changes.

Make then reruns a step whose stamp is newer than its outputs, so a step follows the content of
its inputs and not their dates.
"""
import hashlib
import os
import sys


def digest(paths):
    total = hashlib.sha256()
    for path in paths:
        if not os.path.isfile(path):
            sys.exit(f"content_stamp: missing input {path}")
        total.update(path.encode() + b"\0")
        with open(path, "rb") as source:
            for block in iter(lambda: source.read(1 << 20), b""):
                total.update(block)
    return total.hexdigest()


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: content_stamp.py STAMP INPUT..")
    stamp, inputs = sys.argv[1], sys.argv[2:]
    value = digest(inputs) + "\n"
    if os.path.isfile(stamp):
        with open(stamp) as old:
            if old.read() == value:
                return
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as new:
        new.write(value)


if __name__ == "__main__":
    main()
