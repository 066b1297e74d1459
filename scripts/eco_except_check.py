"""Check that the frozen exceptions of an ECO configuration name exactly what the ECO removed and added"""

import argparse
import fnmatch
import sys
import tomllib


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="sign-off configuration with a [frozen] table")
    parser.add_argument("--removed", required=True, help="cells that the ECO removed, one a line")
    parser.add_argument("--difference", required=True, help="report of the netlist difference")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    try:
        with open(arguments.config, "rb") as handle:
            frozen = tomllib.load(handle).get("frozen")
        with open(arguments.removed, encoding="utf-8") as handle:
            removed = {line.strip() for line in handle if line.strip()}
        with open(arguments.difference, encoding="utf-8") as handle:
            added = {line.split()[1] for line in handle if line.startswith("added ") and len(line.split()) == 3}
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"FAIL eco except: {error}")
    if not frozen or "except" not in frozen:
        sys.exit(f"FAIL eco except: {arguments.config} has no [frozen] except list")
    if not added:
        sys.exit(f"FAIL eco except: {arguments.difference} lists no added register")

    # Names are the removed cells, patterns the added registers
    names = {entry for entry in frozen["except"] if "*" not in entry}
    patterns = [entry for entry in frozen["except"] if "*" in entry]
    unlisted = sorted(removed - names)
    stale = sorted(names - removed)
    uncovered = sorted(name for name in added if not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns))
    idle = sorted(pattern for pattern in patterns if not any(fnmatch.fnmatchcase(name, pattern) for name in added))
    print(f"eco except: {len(removed)} removed cells, {len(names)} listed; {len(added)} added registers, "
          f"{len(patterns)} patterns")
    for words, items in (("removed but not listed", unlisted), ("listed but not removed", stale),
                         ("added and matched by no pattern", uncovered), ("patterns that match no added register", idle)):
        if items:
            print(f"eco except: {len(items)} {words}: {' '.join(items[:8])}")
    if unlisted or stale or uncovered or idle:
        sys.exit(f"FAIL eco except: {arguments.config} does not name what the ECO changed")
    print(f"PASS eco except: {arguments.config} names every removed cell and added register")


if __name__ == "__main__":
    main()
