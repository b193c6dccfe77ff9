"""Put the routed entries of the changed nets into the patched DEF, in place of their unrouted ones."""

import argparse
import sys


def net_entries(lines):
    """Yields (name, first line index, last line index) for each entry of the NETS section."""
    inside = False
    start = None
    name = None
    for index, line in enumerate(lines):
        words = line.split()
        if not inside:
            inside = len(words) >= 2 and words[0] == "NETS"
            continue
        if words[:2] == ["END", "NETS"]:
            return
        if start is None and words and words[0] == "-":
            start = index
            name = words[1]
        if start is not None and line.rstrip().endswith(";"):
            yield name, start, index
            start = None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="patched DEF, changed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the route session")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.nets) as names:
        changed = {line.strip() for line in names if line.strip()}
    with open(arguments.routed) as routed_file:
        routed_lines = routed_file.readlines()
    routed = {}
    for name, first, last in net_entries(routed_lines):
        if name in changed:
            routed[name] = routed_lines[first:last + 1]
    missing = sorted(changed - set(routed))
    if missing:
        sys.exit(f"splice: {len(missing)} changed nets are not in {arguments.routed}, such as {missing[0]}")

    with open(arguments.base) as base_file:
        base_lines = base_file.readlines()
    replaced = 0
    output = []
    position = 0
    for name, first, last in net_entries(base_lines):
        if name not in routed:
            continue
        output.extend(base_lines[position:first])
        output.extend(routed[name])
        position = last + 1
        replaced += 1
    output.extend(base_lines[position:])
    if replaced != len(routed):
        sys.exit(f"splice: {len(routed) - replaced} routed nets have no entry in {arguments.base}")

    with open(arguments.out, "w") as out_file:
        out_file.writelines(output)
    print(f"splice: {replaced} nets routed into {arguments.out}")


if __name__ == "__main__":
    main()
