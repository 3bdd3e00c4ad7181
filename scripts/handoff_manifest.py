#!/usr/bin/env python3
"""List the hand-off files with their size, checksum and contents, and fail on a missing or empty one."""

import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--file", nargs=2, action="append", required=True, metavar=("NAME", "CONTENTS"))
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    rows = []
    missing = []
    for name, contents in args.file:
        path = os.path.join(args.dir, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            missing.append(name)
            continue
        digest = hashlib.sha256()
        with open(path, "rb") as file:
            for block in iter(lambda: file.read(1 << 20), b""):
                digest.update(block)
        rows.append((name, os.path.getsize(path), digest.hexdigest(), contents))
    if missing:
        sys.exit(f"manifest: missing or empty: {' '.join(missing)}")

    listed = {name for name, _ in args.file}
    unlisted = sorted(name for name in os.listdir(args.dir)
                      if os.path.isfile(os.path.join(args.dir, name)) and name not in listed
                      and name != os.path.basename(args.output))
    if unlisted:
        sys.exit(f"manifest: files in {args.dir} that the manifest does not list: {' '.join(unlisted)}")

    width = max(len(name) for name, *_ in rows)
    with open(args.output, "w") as out:
        for name, size, digest, contents in rows:
            out.write(f"{name:<{width}}  {size:>11}  {digest}  {contents}\n")
    print(f"manifest: {len(rows)} files in {args.output}")


if __name__ == "__main__":
    main()
