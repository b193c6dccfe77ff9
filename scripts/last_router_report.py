#!/usr/bin/env python3
"""Stop a layout on the last detailed router report: the first of the given reports that exists must be empty."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="router reports, the latest stage first")
    arguments = parser.parse_args()

    for path in arguments.reports:
        try:
            with open(path) as handle:
                text = handle.read()
        except FileNotFoundError:
            continue
        markers = len(re.findall(r"^\s*violation type:", text, re.MULTILINE))
        if text.strip():
            print(f"FAIL {path}: the router left {markers} violations" + ("" if markers else " (report not read)"))
            return 1
        print(f"router: {path} is empty")
        return 0
    print("FAIL no router report: " + ", ".join(arguments.reports))
    return 1


if __name__ == "__main__":
    sys.exit(main())
