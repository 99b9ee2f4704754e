#!/usr/bin/env python3
"""Content stamp of a stage's inputs.

Writes STAMP with one line per input (its SHA-256 and its path), and leaves
the file and its date alone when the content is the same as before, so that
make reruns a stage only when what it reads has changed.
"""

import hashlib
import pathlib
import sys


def digest(path):
    if not path.exists():
        return "absent"
    sha = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    if len(sys.argv) < 2:
        print("usage: stamp.py STAMP [INPUT ...]", file=sys.stderr)
        return 2
    stamp = pathlib.Path(sys.argv[1])
    inputs = [pathlib.Path(name) for name in sys.argv[2:]]
    text = "".join(f"{digest(path)}  {path}\n" for path in inputs)
    if stamp.exists() and stamp.read_text() == text:
        print(f"stamp: {stamp.name} unchanged")
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp: {stamp.name} changed, {len(inputs)} inputs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
