#!/usr/bin/env python3
"""Stage stamps by content."""

import hashlib
import os
import sys

USAGE = "usage: stamp.py STAMP [--set NAME=VALUE ...] FILE ..."


def file_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main(argv):
    # The stamp is rewritten only when a sum changes, so that make, which
    # compares dates, redoes a stage only when an input's content changes.
    if len(argv) < 2:
        sys.exit(USAGE)
    stamp = argv[1]
    settings = []
    files = []
    words = iter(argv[2:])
    for word in words:
        if word == "--set":
            settings.append(next(words))
        else:
            files.append(word)

    lines = []
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        sys.exit("stamp: missing input " + " ".join(missing))
    for path in sorted(set(files)):
        lines.append(f"file {file_sum(path)} {path}")
    for setting in settings:
        digest = hashlib.sha256(setting.encode()).hexdigest()
        lines.append(f"set {digest} {setting.split('=', 1)[0]}")
    text = "\n".join(lines) + "\n"

    name = os.path.basename(stamp)
    old = ""
    if os.path.isfile(stamp):
        with open(stamp) as handle:
            old = handle.read()
    if old == text:
        print(f"stamp: {name} unchanged")
        return
    changed = sorted(set(text.splitlines()) ^ set(old.splitlines()))
    names = sorted({line.split(" ", 2)[2] for line in changed})
    print(f"stamp: {name} changed: {' '.join(names)}")
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp + ".tmp", "w") as handle:
        handle.write(text)
    os.replace(stamp + ".tmp", stamp)


if __name__ == "__main__":
    main(sys.argv)
