#!/usr/bin/env python3
# Repository file names and contents

import subprocess
import sys

# Lists that may be empty
MAY_BE_EMPTY = {"signoff/pending", "tb/pending"}
SPECIAL = set("*?[]{}$`\\\"' \t")


def main():
    root = sys.argv[1] if len(sys.argv) > 1 else "."
    print(f"repo_files: reading the files tracked in {root}")
    names = subprocess.run(["git", "-C", root, "ls-files", "-z"], check=True,
                           capture_output=True).stdout.decode().split("\0")
    names = [name for name in names if name]
    if not names:
        print("repo_files: MISS no tracked files")
        return 1

    # Refuse names with shell specials and empty files
    faults = []
    for name in names:
        if SPECIAL & set(name):
            faults.append(f"{name!r} has a shell special character in its name")
        path = f"{root}/{name}"
        try:
            with open(path, "rb") as handle:
                empty = handle.read(1) == b""
        except OSError as error:
            faults.append(f"{name!r} cannot be read ({error.strerror})")
            continue
        if empty and name not in MAY_BE_EMPTY:
            faults.append(f"{name!r} is empty")

    for fault in faults:
        print(f"repo_files: MISS {fault}")
    print(f"repo_files: {len(names)} files, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
