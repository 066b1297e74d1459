#!/usr/bin/env python3
"""Compare a product's layout files with those of the release that it must reproduce"""

import argparse
import hashlib
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()


def read_reference(path):
    """Return the SHA-256 of each file named in the reference list."""
    reference = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 2 or len(words[0]) != 64:
                sys.exit(f"FAIL release compare: line {number} of {path} is not a SHA-256 and a file name")
            reference[words[1]] = words[0]
    return reference


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="SHA-256 list of the release's files")
    parser.add_argument("--release", required=True, help="name of that release, for the messages")
    parser.add_argument("--results", required=True, help="layout folder of the product")
    parser.add_argument("files", nargs="+", help="files of the folder to compare")
    args = parser.parse_args()

    reference = read_reference(args.reference)
    failed = 0
    for name in args.files:
        path = os.path.join(args.results, name)
        if name not in reference:
            print(f"release compare: {name} has no line in {args.reference}")
            failed += 1
            continue
        if not os.path.isfile(path):
            print(f"release compare: {path} is missing")
            failed += 1
            continue
        found = digest(path)
        same = found == reference[name]
        print(f"release compare: {name} {'equals' if same else 'differs from'} {args.release}'s ({found[:16]})")
        failed += not same
    if failed:
        print(f"FAIL release compare: {failed} of {len(args.files)} files differ from {args.release}'s or could not be read")
        sys.exit(1)
    print(f"PASS release compare: {len(args.files)} of {len(args.files)} files equal {args.release}'s")


if __name__ == "__main__":
    main()
