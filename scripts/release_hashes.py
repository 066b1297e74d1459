"""Check built files against the SHA-256 list of a release record"""

import argparse
import hashlib
import re
import sys


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--record", required=True, help="release record with a SHA-256 list")
    parser.add_argument("files", nargs="+", help="NAME=PATH, NAME as the list gives it")
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # Read the list: lines of 64 hex digits and a file name
    listed = {}
    try:
        with open(arguments.record, encoding="utf-8") as handle:
            for line in handle:
                found = re.fullmatch(r"\s*([0-9a-f]{64})\s+(\S+)\s*", line)
                if found:
                    listed[found.group(2)] = found.group(1)
    except OSError as error:
        sys.exit(f"FAIL release hashes: {arguments.record}: {error.strerror}")
    if not listed:
        sys.exit(f"FAIL release hashes: {arguments.record} lists no SHA-256")

    # Hash each built file and compare
    failed = 0
    for pair in arguments.files:
        name, _, path = pair.partition("=")
        if name not in listed:
            print(f"release hashes: {name} is not in {arguments.record}")
            failed += 1
            continue
        try:
            with open(path, "rb") as handle:
                digest = hashlib.sha256(handle.read()).hexdigest()
        except OSError as error:
            print(f"release hashes: {path}: {error.strerror}")
            failed += 1
            continue
        same = digest == listed[name]
        print(f"release hashes: {name} {'equals' if same else 'differs from'} the release ({path}, {digest[:16]})")
        failed += not same
    if failed:
        sys.exit(f"FAIL release hashes: {failed} of {len(arguments.files)} files differ from {arguments.record}")
    print(f"PASS release hashes: {len(arguments.files)} files equal {arguments.record}")


if __name__ == "__main__":
    main()
